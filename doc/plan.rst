Sylph-CE plan
=============

Sylph-CE interpolates the DMRS channel estimates of one receive antenna. LS pilot estimates of one
DMRS symbol of one port arrive from the west as a burst and are written to a pilot store. Eight
tap-serial complex MAC lanes then run two passes over each group of RBs. Pass 1 predicts every pilot
from its neighbours with each of four candidate filters and keeps the candidate with the least
squared error. Pass 2 computes the 12 resource elements of every RB with the winning filter and
sends them east. The block is closed flat on ASAP7 at 1.0625 GHz with four 256x128 and three
256x64 SRAM macros. Ports, registers and the handshake rules are in doc/interface.rst, the
multiplier in doc/multiplier.rst, and the results of the design review in doc/design_review.rst.

Release 1.4 is revision 1 of the block. Revision 2 adds a fixed-candidate mode, in which firmware
pins the filter choice for lab bring-up and conformance testing (section Groups and selection), and
reads a new value from the ``ID`` register. It is kept as patches over revision 1's RTL with a
sign-off configuration of its own, and has no layout of release 1.4. The rest of this plan holds
for both revisions.

.. include:: multiplier.rst

Numbers
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Pilot ``x``
     - 12-bit I and Q, two's complement, integer units
   * - Coefficient ``w``
     - 12-bit I and Q, two's complement, value ``w / 2^10``
   * - Product ``p``
     - ``booth_fw(x, w)``, 16 bits, about ``x w / 2^8``, so four units per pilot unit
   * - Accumulator ``acc``
     - 20 bits per component, sum of 8 complex taps, no overflow possible
   * - Estimate
     - ``sat16((acc + 2) >>> 2)`` per component
   * - Prediction error
     - ``e = x - ((acc + 2) >>> 2)``, 19 bits per component
   * - Group error
     - unsigned 32 bits, saturating at ``2^32 - 1``

The complex tap product is formed from four real products,
``re = booth_fw(xr, wr) - booth_fw(xi, wi)`` and ``im = booth_fw(xr, wi) + booth_fw(xi, wr)``,
and ``acc`` is the sum of the eight tap results. Each product lies within ``+-2^14``, so a tap result
lies within ``+-2^15`` and ``acc`` within ``+-2^18``, which 20 bits hold. ``>>>`` is an arithmetic
shift, so ``(acc + 2) >>> 2`` rounds half up. ``sat16`` clamps to ``[-32768, 32767]``.

The squared error of one pilot is ``er^2 + ei^2``. A component with ``|e| >= 2^16`` alone exceeds
``2^32``, so the hardware squares only the low 16 bits of ``|e|`` and forces saturation otherwise.
The group sum adds each pilot's squared error and saturates at ``2^32 - 1``. A 16-RB group of 96
full-scale errors reaches about ``2^37``, so saturation is a normal case. Candidates that saturate
tie, and the lowest candidate index wins every tie.

Pilot storage
-------------

A pilot is addressed by its absolute index ``g = 6 rb + k`` (``k`` the pilot within the RB, 0 to 5),
which runs to 1,637 at 273 RBs. A store word holds four pilots, ``g = 4 a + m`` at address ``a`` and
lane ``m``, each pilot as 12-bit I in the low and 12-bit Q in the high half of its 32 bits. A store
is two ``fakeram_256x128`` macros: addresses 0 to 255 in the first and 256 to 511 in the second, of
which 410 are used. Store 0 is SRAMs 0 and 1, store 1 is SRAMs 2 and 3.

Symbols are written alternately to store 0 and store 1, starting with store 0 after reset. A word
that the allocation only partly covers is written with zeros in the other lanes. Each store has a
tag written at the symbol's first pilot and completed at its last position: port, symbol count,
first RB, RB count, written since reset, and error.

Windows
-------

Within a symbol, pilots are numbered by their allocation index ``n = g - 6 first_rb``, from 0 to
``N - 1`` with ``N = 6 R``. ``cur[n]`` is the current symbol's pilot. ``prev[n]`` is the previous
symbol's pilot at the same absolute index if reach-back holds for the symbol (interface, section
Reach-back) and the index lies in the stored allocation, and zero otherwise. Every filter has eight
complex taps, and tap ``t`` multiplies slot ``t`` of the item's window.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Pass
     - Centre
     - Slots 0 to 7
   * - 1, pilot ``n``
     - ``c = clamp(n, 2, N - 3)``
     - ``cur[c-2]`` to ``cur[c+2]``, then ``prev[c-1]``, ``prev[c]``, ``prev[c+1]``. Slot
       ``n - c + 2`` is forced to zero.
   * - 2, RE ``s``
     - ``c = clamp(floor((s - 1) / 2), 2, N - 4)``
     - ``cur[c-2]`` to ``cur[c+3]``, then ``prev[c]``, ``prev[c+1]``

``s = 12 r + j`` is the allocation index of resource element ``j`` of the allocation's RB ``r``, and
``floor((0 - 1) / 2)`` is -1. Pass 1 thus predicts each pilot from seven neighbours, four in the
current symbol and three in the previous one, and never from itself. Pass 2 centres six current
pilots on the resource element where it can, and the two previous pilots nearest to it.

Filters
-------

The coefficient store holds eight candidate sets of 32 filters. The address is
``{set[2:0], filter[4:0]}``. Each filter word is 192 bits, tap ``t`` in bits ``[24 t + 23 : 24 t]``,
and the three ``fakeram_256x64`` macros hold bits 0 to 63, 64 to 127 and 128 to 191.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Filter
     - Kind
     - Used for
   * - 0 to 5
     - interior
     - pass 1, pilot ``n`` with ``2 <= n <= N - 3``, filter ``n mod 6``
   * - 6 to 17
     - interior
     - pass 2, RE ``s`` with ``5 <= s <= 2 N - 6``, filter ``6 + (s mod 12)``
   * - 18, 19
     - band edge
     - pass 1, ``n = 0, 1``
   * - 20, 21
     - band edge
     - pass 1, ``n = N - 2, N - 1``
   * - 22 to 26
     - band edge
     - pass 2, ``s = 0`` to ``4``
   * - 27 to 31
     - band edge
     - pass 2, ``s = 2 N - 5`` to ``2 N - 1``

That gives 18 interior and 14 band-edge filters. Edge filters exist because the clamped window no
longer sits symmetrically around the target. A one-RB allocation (``N = 6``) uses one window for
every pass-2 item and two for pass 1 (centres 2 and 3).

Groups and selection
--------------------

An allocation of ``R`` RBs is split into ``G`` groups of consecutive RBs:

- ``G = 1`` for ``R <= 3``, else ``G = max(2, ceil((R + 1) / 16))``;
- with ``q = floor(R / G)`` and ``u = R mod G``, the first ``G - u`` groups have ``q`` RBs and the
  last ``u`` have ``q + 1``.

No group exceeds 16 RBs, and the first group never exceeds 15. At 273 RBs this gives 15 groups of
15 RBs and 3 of 16.

Pass 1 of a group runs the four active candidates over every pilot of the group and adds each
pilot's squared error to the candidate's group sum. The winner is the candidate with the least sum,
the lowest index on a tie. ``est_win`` is the winner's set number from the latched ``ACTIVE``
register and ``est_err`` its sum. Pass 2 of the group computes every RE of the group's RBs with
the winner's filters.

In revision 2 a symbol can run with a fixed candidate instead. If the symbol latched ``ACTIVE``
with ``FIX`` set, every RB group of the symbol takes candidate ``FIX_CAND`` as its winner, whatever
the group sums. Pass 1 still runs all four candidates and forms their sums, so the schedule,
the credits, the latency and the switching activity are those of free selection. ``est_win``,
``est_err`` and pass 2 then follow the fixed winner as above. With ``FIX`` clear, revision 2 is
bit-exact with revision 1.

The winner is resolved in two steps, candidate 0 against 1 and 2 against 3, then the two pair
winners against each other, and is kept in one register for even and one for odd groups, because
pass 2 of a group still runs while the next group resolves. In revision 2 the register file
(``reg_file``) keeps ``FIX`` and ``FIX_CAND`` in ``ACTIVE``. The schedule (``sched``) stores them in
each symbol's context beside the latched candidate sets and hands them on with every finishing
item. For a group of a fixed symbol the error select (``err_select``) takes both pair picks and the
final pick from ``FIX_CAND``, so the set and the sum of that candidate pass through the same
multiplexers as a free winner. The fixed winner is therefore what both winner registers hold, and
it reaches the pass-2 filter address, ``est_win`` and ``est_err`` alike. The change adds about 26
flip-flops, 3 in the register file, 9 in the schedule and 14 in the error select.

Schedule
--------

The work of a symbol is a sequence of items, one filter applied to one window. An item occupies one
lane for eight cycles, one tap per cycle. Lanes start one item per cycle in turn, so each cycle is a
slot in which at most one item starts and reads one filter word.

``P1(g)`` is the list of pass-1 items of group ``g``: for each pilot in ascending order, candidates
0 to 3. ``P2(g)`` is the list of pass-2 items: each RE in ascending order. With ``D = 20``, the
sequence is

- for ``G = 1``: ``P1(0)``, then ``D`` empty slots, then ``P2(0)``;
- for ``G >= 2``: ``P1(0)``, then for each ``g`` from 0 to ``G - 2``: the first ``D`` items of
  ``P1(g+1)``, ``P2(g)`` without its last ``D`` items, the rest of ``P1(g+1)``, the last ``D``
  items of ``P2(g)``; and finally ``P2(G-1)``.

At least ``D`` slots thus separate the last pass-1 item of a group from its first pass-2 item
(exactly ``D`` for the first group and the last, ``2 D`` for the others), which covers the time the
hardware takes to resolve the winner. A group of at least two RBs has 24 or more
pass-2 items, so the split always exists. The sequence has ``L = 36 R`` slots for ``G >= 2`` and
``36 R + D`` for ``G = 1``. The lanes are therefore full on every allocation of four RBs or more. A
one-RB symbol takes 56 slots, two RBs 92 and three RBs 128.

Slot ``j`` of a symbol is the ``core_clk`` edge ``S + j``. A symbol whose first pilot is sampled at
edge ``t0`` starts at ``S = max(t0 + F, S_prev + L_prev)`` with ``F = 12``, where ``S_prev`` and
``L_prev`` belong to the symbol before it. In slot ``j`` the item's filter word is read. The
estimate of a pass-2 item in slot ``j`` is sampled at the ``est_`` pins at edge ``S + j + K`` with
``K = 15``.

The credit of a symbol is sent so that the neighbor's next first pilot lands at
``S + L - F``: ``crd_valid`` is high for the edge ``S + L - F - 4``. The next symbol then starts at
``S + L`` and the lanes never idle between back-to-back symbols, so a sustained stream of 273-RB
symbols runs at 36 cycles per RB, which is ``288 / 8``.

The next symbol writes the store that holds the previous symbol, whose pilots the running symbol may
still read through reach-back. The window logic reads every store word at least 6 cycles before the slot of
the first item that uses it, and keeps it while later items need it. The only exceptions are the
first words of each pass in a symbol, which are read as soon as they are written and the store is
free, at the latest one cycle before their slot. None of them is a word that the next symbol can
overwrite in time, so the rule below holds. The first write of the
next symbol comes no earlier than ``S + L - F + 1``, and the last store word a symbol's pass 2 first
uses belongs to an item no earlier than slot ``L - 7``, read by ``S + L - 13`` at the latest, so the
writer never overtakes the reader. The reference model checks this rule for every allocation size
and RB offset of both symbols.

Latency
-------

The first estimate of a symbol belongs to the first item of ``P2(0)``, which sits in slot
``24 R0 + D`` when the first group has ``R0`` RBs. Its latency from the first pilot is
``F + 24 R0 + D + K``. The cycle-by-cycle budget for the worst first group of 15 RBs is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - First pilot sampled to slot 0 (``F``): pilot word filled, written and read back, window
       assembled
     - 12
   * - Pass 1 of the first group, 15 RBs of 24 items
     - 360
   * - Winner resolution (``D``): lane drain, error, square, group sum, compare
     - 20
   * - Slot to ``est_`` pins (``K``): filter word read and registered, broadcast, load, eight
       taps, product, accumulate, round and saturate, output register
     - 15
   * - Total
     - 407

The limit is ``3072 / 8 + 48 = 432`` cycles, so 25 cycles are left. A symbol that starts late because
its first pilot came early adds that wait to its latency.

Lanes
-----

Each lane holds a filter register and a window register of eight complex entries, loaded from the
broadcast filter word and window in the slot's load cycle with the lane's own enable. A tap counter
selects one tap per cycle into the operand isolation registers, which hold their value whenever the
lane has no item. Four ``booth_fw`` multipliers feed four product registers, and the complex
accumulate is the only one-cycle loop.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - Memory
     - Macro
     - Count
     - Access
   * - Pilot stores
     - ``fakeram_256x128``
     - 4
     - Writes of completed words at most one in four cycles, window reads by schedule. A read wins
       a collision and the write waits in the write buffer.
   * - Coefficient store
     - ``fakeram_256x64``
     - 3
     - One read in each occupied slot, commits of held writes only while the engine is drained.

The macros have only a typical timing view and their read data is unknown after a cycle without a
read, so every wrapper registers the word it returns, in the cycle after the read only.

Clocks and resets
-----------------

``core_clk`` is timed at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup and 8 ps hold uncertainty,
and for hold also at FF. The SRAMs carry a 10% derate because they have only a typical view.
``cfg_clk`` (100 MHz) is asynchronous to ``core_clk``.

Every ``reg_`` input is registered in ``cfg_clk`` flip-flops cleared by ``cfg_rst_n``, and
``reg_ack`` and ``reg_rdata`` come from ``cfg_clk`` flip-flops. The request crosses to the core and
the core's acknowledge crosses back through two-flop synchronizers. Address, direction and write
data are captured once per request and held until the core's acknowledge has fallen. Read data is
held in a core register without reset while the acknowledge is high. Every crossing has a
``set_max_delay`` of one ``core_clk`` period and no hold check.

The cfg side of the handshake raises a new request only when the synchronized core acknowledge is
low, and keeps ``reg_ack`` as its own state. A request that is still high when a core reset ends is
therefore performed again with the captured address and data, and its second acknowledge cannot
end the next transfer. This replay argument needs ``cfg_clk`` to be at least four times slower
than ``core_clk``. The nominal ratio is 10.6. The reset lengths are in the interface note.

Sign-off's clocks check counts every register on a path from or to a port as a port register, and
holds each within 47 ps of the mean clock arrival. A reset pin that fans out to every reset
register makes all of them port registers, 584 in all, of which 443 lay further out (First full
run, Sign-off of the first pass). ``core_rst_n`` is therefore captured beside its pin in a
flip-flop of its own on ``core_clk``, which has no reset, and every ``core_clk`` unit takes the
registered reset. Only the interface registers are then port registers. The reset acts and
releases one edge after the pin, and ``cfg_rst_n`` still goes to its registers directly. The
ingest's input register ``in_valid`` has no reset, because a pilot that it samples while the pin
is low meets a receiver that the registered reset still holds at the next edge.

While the registered reset is low every coarse clock-gate enable is forced on, so that gated
registers see the reset. The force is the synchronous reset of the schedule's enable registers,
which reset to 1. The gates therefore open from the third edge at which the pin is low, the gated
registers clear at that edge (a register whose gate is already open clears one edge earlier), and the minimum core reset includes this two-edge lead. The reset
does not reach the enables, because each gate takes its enable against the early clock near the
root of the tree.

Each coarse gate's enable comes straight from its own register, clocked at the leaves of the free
tree. The path from that register to the gate's enable pin is a wire, so it fits in the cycle less
the gate's early arrival, about 400 ps, which the logic of a wider enable would not.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - ``core_clk`` at 941 ps, ``cfg_clk`` at 10 ns, ``scan_en`` held at 0
   * - ``shift``
     - both clocks at 10 ns from the tester, ``scan_en`` held at 1 on the scan flip-flops' enable
       pins, chains never mix clock domains

The flow's own SDC leaves ``scan_en`` free, so that shift paths get hold repair.

Clock gating and power
----------------------

Coarse ``clk_gate`` instances near the root cut the clock of the ingest, window, lanes, error and
output units whenever the schedule has no work for them, with enables registered one cycle ahead.
Synthesis adds fine gates for every register group with an enable. At least 92% of the flip-flops
sit behind a gate.

Each SRAM has its own ``clk_gate`` inside its wrapper, enabled by the macro's access (``ce``), so
the macro sees a rising edge only in a cycle in which it is read or written. Clocked every cycle,
the seven macros draw 36.7 mW at full load, 29.2 mW at fifth load and 26.9 mW idle in their
typical models (First full run, Power and drop at TT). The enable is formed in the same cycle from
registers, which is the normal case for an integrated gate. Each gate is a sink of the clock tree, so
the pin hangs on the gate's output and not on a register leaf net, where it slowed the edges to
201.8 ps against the 60 ps slew limit (First full run, Sign-off of the first pass). The macro's
clock pin loads its gate with 25 fF, which an ICGx1 would drive with about 200 ps of slew, so the
flow puts a tree buffer beside each SRAM clock pin, between the gate and the pin. The wrapper's read-valid and
read-data registers stay on the wrapper's clock. A cycle without an access leaves the macro's
output as it was, and the wrapper still captures only in the cycle after a read. ``scan_en`` holds
the SRAM gates open in shift mode, as it does the coarse gates.

The power runs are defined by the testbench:

- full load: the heaviest carrier configuration, back-to-back 273-RB symbols of several ports with
  the block about 85% busy over the measured window;
- fifth load: one port, 273-RB symbols at a fifth of the full pilot rate;
- idle: clocks running, no pilots.

Idle standard-cell power must stay under 15% of full load, and fifth-load power under 35% of full
load on total power as on standard cells. The SRAMs' share of the totals is an estimate: the
requirements give 3.0 mW for each 256x128 and 1.8 mW for each 256x64 SRAM as full-load figures for
IR, and an SRAM whose gated clock is stopped draws almost nothing. For the ratios each SRAM counts
at its figure scaled by its access rate in the workload over its access rate in the full-load run,
an access being one pulse of its gated clock in that workload's own activity on the final netlist.
The same estimate stands in the full-load denominator, where it equals the figure, and in the
fifth-load and idle numerators. scripts/power_ratios.py makes the estimate, prints each SRAM's
accesses and power in each workload, and fails where an SRAM has no accesses at full load or its
activity is missing; sign-off's own totals, which add the full figures to every workload, are
printed beside them as reported only. In the fifth-load run no multiplier operand of an idle lane toggles, which means that a lane's operand
registers change only at edges where the lane holds an item, over the whole run. The gating share
counts the flip-flops of both clocks whose clock is reached through at least one clock gate, tracing
through buffers and inverters to the port. SLVT cells may be at most 35% of the standard cells,
counted without taps, fill and decap. scripts/gating_share.py, scripts/vt_share.py and
scripts/operand_isolation.py measure these three. The isolation is measured on the RTL and again
on the final netlist's fifth-load run (scripts/fifth_load_netlist.sh), since synthesis can
restructure it.

Floorplan
---------

The outline is a rectangle of aspect 1.6:1 with the long axis west to east, sized for 54%
utilization of standard cells (scan flip-flops included), taps and the macros' LEF footprints.
The estimate before synthesis was 48,000 cells of about 0.11 um2 (5,300 um2) and 7,725 um2 of
SRAM footprint, a core of about 24,100 um2 or 196 x 123 um.

The RTL is frozen at commit "Freeze the RTL and the outline" (the RTL as it stands after the
clock-gate enable change). flow/floorplan/outline.py derived the outline from the frozen netlist:
8,256 um2 of standard cells with the 8,982 flip-flops at their scan size, 112 um2 of taps and
7,725 um2 of SRAM footprint give a core of 218.160 x 136.350 um (54.1%, 1.600:1) inside a die of
225.072 x 140.670 um. These figures are fixed in flow/config.mk. The margins of 3.456 um west and
east and 2.16 um south and north are the smallest that keep the core on the row and track grid.
After the freeze an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

- The seven SRAMs stand upright along the south edge, flush with the core edge. From the west: the
  two pilot stores as facing pairs with a channel of about 12 um between their pins, then the
  coefficient store as a facing pair and a single SRAM with its own channel.
- Pilot pins lie on the west edge, estimate pins on the east edge, the register port, scan, clocks
  and resets on the north edge. The south edge has no pins.
- Ingest and window logic sit north of the pilot stores, the eight lanes in two rows of four north
  of the coefficient store, the error and output units east of the lanes, the register interface
  in the middle of the north edge.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, M7 straps and M8 and M9 straps in the chip's direction, with a
macro grid joining the SRAMs' M4 supply pins. Signals route on M7 and below. The static drop is at
most 2.5% per rail at full load, with 3.0 mW per 256x128 and 1.8 mW per 256x64 SRAM added.

The core grid stops 2.0 um beside each SRAM and 1.5 um above it, so that its M5 straps reach the
rails of the first row above the SRAM, which starts 2.0 um from the SRAM's edge. Every rail is fed
by a via stack up to the straps within 6.0 um of each of its points, a little over the M5 strap
pitch of 5.4 um (scripts/check_floorplan.py holds every floorplan to this).

We assume, until the chip publishes its bump map, that each rail is fed from bumps on a 50 um pitch
in both directions, the two rails offset by 25 um, and that each bump is a 16 um pad feeding every
M9 strap crossing under it. The integration notes repeat this assumption.

Scan
----

Full scan with ASAP7 ``SDFH`` flip-flops, swapped in after floorplan and stitched by placement after
global placement. ``SDFH`` has only ``QN``, so chains invert. 24 chains of at most about 400
flip-flops, chain 23 for ``cfg_clk`` and the others for ``core_clk``. No chain ends on a
synchronizer's first stage.

Verification
------------

The Python model in ``model/`` is the reference for every estimate, winner, group error, flag and
counter, and for the schedule's slots. The SystemVerilog testbench is written from this
specification and checks the design against vectors produced by the model. Its runs are the full
load (which prints ``FIGURE rb_cycles``, ``FIGURE lanes`` and ``FIGURE latency_cycles``), fifth
load, idle, register port with coefficient and active-set writes during a symbol, the resets,
band edges and short allocations, interleaved ports, ties and saturated errors, and protocol
errors. ``rb_cycles`` is the cycles between the first estimates of the first and the last symbol of
the back-to-back stretch, divided by the RBs of all symbols but the last. ``latency_cycles`` is the
worst first-estimate latency over every symbol of every run.
