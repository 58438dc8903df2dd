Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. Each finding below was fixed in the plan or the specification. The last column
names the test or run that covers it and its result. A second set of cases (R2) came from a later
reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Ports arriving p0s0, p1s0, p0s1, p1s1 leave p1s1 without its previous symbol, since three
       resident 273-RB symbols need 1,230 words against 1,024.
     - Store tags (port, symbol count, written since reset). Reach-back only when the other store
       holds the same port's previous symbol, zero otherwise. doc/interface.rst publishes the order.
     - Bench run ``ports`` and model tests of the reach-back rule. Passes (bench at commit 26a1354, 339 model tests). Fault ``reach_back_any_port`` fails ``full_load``.
   * - DR-02
     - serious
     - A credit sent at the no-overtaking point lets the next 273-RB symbol arrive 1,600 cycles
       early, about 2,000 cycles of latency against 432.
     - The neighbor starts with one credit. Later credits are sent by the schedule so that the next
       first pilot lands as the lanes come free, and never before the store can be rewritten.
     - Bench run ``full_load`` (latency on every symbol) and the model's overtaking check over all
       allocation sizes. Passes: worst latency 407 cycles, least overtaking margin 2 cycles. Fault ``credit_at_start`` fails the bench.
   * - DR-03
     - serious
     - Nothing fills the winner resolution after the last group's pass 1, so 273 RBs take 36.06
       cycles per RB and a one-group symbol 37.
     - Pass-2 items of the previous group are held back to fill the winner resolution of every
       group. Short allocations are split into at least two groups from four RBs on.
     - ``FIGURE rb_cycles`` of ``full_load`` against 36, and run ``edges`` for short allocations. Passes: 36.0 cycles per RB. Fault ``one_group_short`` fails ``edges``.
   * - DR-04
     - serious
     - A core reset lets ``reg_ack`` rise with reset read data, a request during a cfg reset is still
       performed, and pin-to-core paths carry 5 ns port delays against a 941 ps bound.
     - Every ``reg_`` pin registered in ``cfg_clk`` flops cleared by ``cfg_rst_n``, ``reg_ack`` and
       ``reg_rdata`` from ``cfg_clk`` flops, read-data holding register without reset, minimum
       core reset of at least three ``cfg_clk`` periods. A request still high after a core reset
       is performed again; the coefficient staging keeps its words until the first transfer after
       the reset completes, so a repeated ``COEF_WRITE`` stores the master's word.
     - Bench runs ``reset_core``, ``reset_cfg``, ``reset_both``, ``repairs`` (a ``COEF_WRITE`` held, and one acknowledged, into a core reset), and the crossing check of sign-off. Bench runs pass, and the crossing check passes on the routed netlist (run G, runs/14-closing-run.rst). Fault ``reg_ack_in_core_reset`` fails ``reset_core``; release 1.2's RTL fails ``repairs``.
   * - DR-05
     - serious
     - A coefficient write meets the one-per-cycle coefficient read of a starting burst, and an
       active-set write between the passes makes ``est_win`` name an unused set.
     - Held writes commit only with the engine drained, credits are held back meanwhile, and the
       active set is latched at each symbol's first pilot.
     - Bench run ``regs`` (writes during a 273-RB symbol). Passes. Fault ``held_write_at_once`` fails ``regs``.
   * - DR-06
     - serious
     - A 16-RB group of full-scale errors passes ``2^32`` and a wrapped sum lets the poor candidate
       win.
     - Saturating 32-bit group sums, the 16-bit clip before squaring, lowest index wins ties.
     - Bench run ``ties`` and the model's saturation test. Passes. Fault ``group_sum_wraps`` fails ``ties``.
   * - DR-07
     - serious
     - A 20-cycle gap in a burst makes the first prediction read stale store words with no flag.
     - ``pil_valid`` must stay high through the burst. A gap stores zero, sets the sticky status bit
       and ``est_flag`` of the groups it reaches, and the schedule keeps its timing.
     - Bench run ``proto`` (gap at RB 0 and mid-burst). Passes. Fault ``gap_not_flagged`` fails ``proto``.
   * - DR-08
     - serious
     - After a core reset alone the block cannot know how many credits the neighbor holds.
     - The neighbor's counter is reset by ``core_rst_n`` and starts at one. Pilots without a credit
       are dropped and counted, and so is the rest of any burst after its receiver closes, so a
       burst returns one credit at most.
     - Bench runs ``reset_core``, ``proto`` and ``repairs`` (600-pilot bursts past RB 272 and on a
       2-RB allocation). Passes. Fault ``credits_kept_in_reset`` fails the bench; the RTL of
       releases 1.2 and 1.3 fails ``repairs``.
   * - DR-09
     - serious
     - From a random start state a coarse gate whose registered enable starts at 0 never opens
       during reset, so ``est_valid`` can stay high after it.
     - Every coarse gate enable is forced on while the registered core reset is low, by the
       synchronous reset of the enable registers to 1. The gates open from the third reset edge
       (one edge in the reset register, one in the enable registers), and the minimum core reset
       covers that lead.
     - Four-state reset simulation (tests/xreset) and sign-off's netlist simulations from random
       starts. The four-state runs pass at the minimum reset and at three edges, and fail as they
       must at two edges and without a core reset. Sign-off's netlist runs (gatesim, the bench from
       three random starts and from all ones on both netlists) pass in run G. Fault
       ``est_gate_closed_in_reset`` fails ``reset_core``.
   * - DR-10
     - serious
     - One feed point per bump gives 2.7% drop at 1.6 W/mm2, and the SRAM row and lanes reach
       2.9 to 4% against 2.5%.
     - Bump map with 16 um pads feeding every M9 strap crossing under them, wide M8 and M9 straps
       over the SRAMs and lanes, drop reported by region.
     - Sign-off ``ir`` at full-load activity with the sources generated from the bump map, and
       scripts/ir_regions.py. Passes in run I: 2.19% worst, in the SRAM row, 0.83% in the lanes (run H: 2.15%).
   * - DR-11
     - serious
     - A one-cycle Booth multiply and accumulate needs about two thirds of the lane cells in SLVT,
       about 40% of all cells against 35%.
     - Registered products, so the one-cycle loop is only the complex accumulate. The latency
       budget carries the added stage.
     - Routed timing at SS and the SLVT share script. Run I: setup +1.2 ps at SS in functional
       mode (run H +3.8 ps), SLVT share in the table of the README.
   * - DR-12
     - minor
     - The outline used the SRAMs' Liberty area and plain flops.
     - Outline from LEF footprints with scan flops, recomputed at first synthesis and fixed at RTL
       freeze.
     - The outline script and the floorplan check on the placed design. Outline 54.1% at floorplan, floorplan check passes.
   * - DR-13
     - minor
     - With ``scan_en`` held in the flow's SDC, shift hold on gated registers is never repaired.
     - The flow's SDC leaves ``scan_en`` free, only the sign-off modes hold it, and it gives
       ``scan_en`` the shift sign-off's hold budget from cfg_clk into the clock gates.
     - Sign-off hold in ``shift`` mode at SS and FF. Run I: met, +15.1 ps at SS and +6.1 ps at FF
       (run H +5.8 and +6.2 ps; run F missed at 22 gate enable pins, runs/10-shift-hold-and-scan-ports.rst).
   * - R2-1
     - serious
     - The shift mode held ``scan_en`` at 1 on the clock gates' test pins, so OpenSTA passed no
       clock to the gated scan flops and their shift paths went unchecked in every mode.
     - The shift SDC applies the case value on the scan flops' enable pins and leaves the gates'
       test pins free.
     - Sign-off setup and hold in ``shift`` mode at SS and FF. Run I: setup met (+724 ps at SS),
       gated scan flops timed, hold met at SS and FF.
   * - R2-2
     - serious
     - A store tag without RB range or error state lets reach-back use stale or shifted pilots
       after a skipped RB or when the allocation grows.
     - Tags hold first RB, RB count and an error bit. Pilots are stored at their absolute RB, and
       reach-back reads zero outside the stored range or after an errored symbol.
     - Bench runs ``proto``, ``edges`` and ``ports`` and the model's reach-back tests. Passes. Fault
       ``prev_outside_range`` fails ``reset_cfg``.
   * - R2-3
     - serious
     - A request replayed after a core reset samples the master's next address and data and writes
       a register that was never requested.
     - Address, data and direction captured once per request and held until the core's
       acknowledge falls. ``reg_ack`` is state of the ``cfg_clk`` side, so a replay cannot end the
       next transfer.
     - Bench run ``reset_core`` and the register unit test. Passes, and the bench catches a wrongly captured replay. Fault ``replay_takes_new_pins`` fails ``reset_core``.
   * - R2-4
     - serious
     - After a cfg reset, a held write still waiting in the core acknowledges the next transfer.
     - The core discards a waiting write when it sees the request fall. The cfg side raises a new
       request only once the core's acknowledge has fallen, and the minimum cfg reset is derived
       from that round trip.
     - Bench run ``reset_cfg`` and the register unit test. Passes. Fault ``held_write_survives_cfg_reset`` fails
       ``reset_cfg``.
   * - R2-5
     - serious
     - A symbol without its first or last mark stops the pilot port until reset, since no credit
       comes back.
     - The burst length comes from ``pil_nrb``. A pilot with a credit in hand starts a symbol even
       without its first mark, and the receiver closes by count. The symbol is flagged and returns
       its credit. A pilot of another port or symbol is never taken for the rest of the burst
       before it.
     - Bench runs ``proto`` and ``repairs`` (a port-symbol without its first mark right after the
       rest of a burst). Passes. Fault ``start_needs_first_mark`` fails ``proto``; the RTL of
       release 1.3 fails ``repairs``.
   * - R2-6
     - serious
     - With two groups the first estimate of a 32-RB symbol leaves near cycle 800.
     - Pass 2 of each group starts as soon as its winner is known, with the last pass-2 items held
       back to cover the next winner. The first group never exceeds 15 RBs.
     - Bench run ``edges`` (32 RBs) with latency asserted on every symbol. Passes: 32 RBs in three groups, latency under 432 on every symbol. Fault ``first_group_sixteen`` fails the bench.

Release 1.2 recovery review
---------------------------

A reading of the requirements, the plan, run I's record and the plan of the recovery work found
five cases, each fixed in that plan before the work started. The runs that cover them are recorded
in runs/17-run-j.rst (run J) and runs/18-run-k.rst (run K, release 1.2, run J's flow with the grid
fixed).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-01
     - serious
     - Sign-off derates clock paths 5% early and late, so a scan link pays about a tenth of the
       clock latency that its two flops do not share. Chains sorted by arrival alone leave links
       across branches failing, and scatter neighbours, adding scan wire on functional QN nets.
     - Each failing link's unshared latency was measured beside its skew and the flow margin. The
       chains are stitched again after the tree in clock-tree order: a leaf's flops in placement
       order, siblings next to each other, later branches first.
     - scripts/scan_links.tcl on the tree databases of runs I and J, with hold buffers removed:
       links failing at FF 2,376 in run I (2,092 from the derate on unshared latency, 284 from
       skew), 8 in run J. Scan link wire 18,097 um in run I and 28,080 um in run J, which misses
       the aim of keeping it near run I's; run K's restitch logged the same 28,080 um. Hold
       buffers on scan links in the final database: 8,476 in run I, 20 in run K
       (scripts/hold_buffers.tcl).
   * - PR-02
     - serious
     - Every scan flop inverts, so a restitch changes the value that each flop takes from
       ``scan_in``, and patterns made from release 1.1 load wrong values.
     - Each chain's order and polarity is a hand-off view (views/sylph_ce_scan.txt) written by
       ``make views``, checked against the database and held by sign-off's rebuilt check.
       Synchronizer pairs and scan-port gates keep their stitch rules.
     - Sign-off's rebuilt check on the view: pass (5 of 5 views, the scan view among them, runs J
       and K). scripts/scan_shift.sh on the final netlist: 24 of 24 chains pass (runs J and K), with
       every flop's state checked against the view's polarity.
   * - PR-03
     - serious
     - A clock gate moved towards its loads gets its clock later, while ``scan_en`` reaches every
       ``core_clk`` gate's test pin from ``cfg_clk``'s mean arrival. That path was the worst hold
       after the tree in runs H and I, and the tree above a moved gate toggles in idle.
     - No clock gate is moved. The latency comes out of the padding and the depth of the tree
       below the gates, and the core_clk pin keeps its place in the pin order.
     - Sign-off hold in ``shift`` mode at FF, worst at a clock gate's test pin: +20.7 ps in run J
       and +19.2 ps in run K, the worst of the 157 gates (the worst shift hold at FF is +5.2 ps in
       run J and +8.1 ps in run K, from a ``scan_in`` port to its first flop). Idle power by class
       (runs/17-run-j.rst, runs/18-run-k.rst): clock tree 0.91 mW dynamic in runs J and K against
       1.52 mW in run I.
   * - PR-04
     - serious
     - A fallback that lets a missed bar go pending would let a release 1.2 that is not signed off
       replace a signed-off 1.1.
     - Release 1.2 is made only at SIGNOFF PASS with signoff/pending empty, otherwise 1.1 stays
       current. A missed recovery figure goes into the run record and the README.
     - The release run on run J: SIGNOFF FAIL, 29 checks pass and the static drop fails (3.08%
       against 2.5%), so run J was not released and 1.1 stayed current. Run K, with the grid
       fixed: ``make signoff SIGNOFF_ARGS=--record`` and the release run from a clean checkout at
       2bef19f with signoff/pending empty, SIGNOFF PASS in both, so run K is release 1.2. The
       10% power aim, missed at 5.4%, is in runs/18-run-k.rst and the README.
   * - PR-05
     - serious
     - Global route read -25.6 ps at SS in run I against +1.2 ps at sign-off, and run I's tree
       database holds the tree stage's hold repair, so ideas judged on absolute figures, or link
       slack read from that database, mislead.
     - Each idea is judged against run I's figures at the same stage. Link slack is read with the
       hold buffers removed in the session. Power before routing is estimated with run I's
       activity carried onto the new nets.
     - The stage-by-stage table of runs/17-run-j.rst (tree database and global route, run I
       against run J, with the global-route power estimate). Run K's tree stage gave run J's
       figures (runs/18-run-k.rst).

Revision 2 ECO review
---------------------

A reading of the requirements, the specification, the RTL of ``reg_file``, ``sched`` and
``err_select``, release 1.2's sign-off configuration, the routed ECO stage's record
(runs/12-eco-stage.rst) and the plan of the revision 2 ECO found five serious cases, each fixed in
that plan before the work started. The runs that cover them are recorded in runs/19-eco-rev2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER-01
     - serious
     - Routing the patch incrementally on the database crashed twice on this design (run F: a
       connectivity break on ``est_err[4]``; run G: 52 torn nets, 7,541 broken nets, 30 GB and a
       segmentation fault), which is why the routed ECO stage adds and moves no cell.
     - A routing method is proved first on release 1.2's database with a one-buffer patch: a
       scratch session from the DEF in which every other net is held as special wiring, only the
       changed nets are routed, and their wires are copied back into the patched database.
       Held nets with wires over an added cell, and those the router names in a violation, are
       torn and routed again with the changed nets.
     - ``make eco-trial`` (Makefile of commit dc0dbfd) on release 1.2's database: 2 nets routed in 44 s, 0 violations, only the
       two trial nets rewired. The ECO's route logs (runs/19-eco-rev2.rst): 1,692 nets, then 2 torn
       nets, routed clean by the router. The sign-off of the ECO's first database still fails
       routing (377 corner-spacing markers between ECO wires and held wires, which the scratch
       session's router does not check against special wiring) and DRC and LVS (stubs of nets
       that lost a pin to the sweep). With those nets routed again, LVS passes on the second
       database and 406 corner-spacing markers remain. Open, in signoff/pending.
   * - ER-02
     - serious
     - The ``regs`` case writes 0xFFFF_FFFF to ``ACTIVE`` and expects 0x7777 back. Revision 2
       reads 0x0031_7777, so ``regs`` would fail on every netlist and no review fault could be
       caught over a failing bench.
     - The test patch changes the model's ``ACTIVE`` mask and ID, and with them the ``regs``
       read-back and the ID reads of ``regs``, ``reset_core`` and ``reset_both``. No other line
       of the existing cases changes.
     - ``regs`` in the ECO's sign-off: bench on the patched RTL and gate simulation on both
       netlists pass (clean checkout at 5d48a79). On revision 1's RTL the patched ``regs``,
       ``reset_core`` and ``reset_both`` fail on exactly their ID and ``ACTIVE`` reads.
   * - ER-03
     - serious
     - ``est_win`` carries the winner's set number, not its index. With sets (6, 4, 5, 7) and
       ``FIX_CAND`` 2, RTL that overrides the picks sends 5, while a model written from the
       winner's index expects 2. With the reset ``ACTIVE`` of 0x3210 the two agree, so a test
       on reset sets would not see it.
     - Fixed mode sends the set of candidate ``FIX_CAND`` as latched and that candidate's group
       error. The ``fixed`` case runs with sets 6, 4, 5 and 7.
     - ``fixed`` (sets 6, 4, 5, 7; each ``FIX_CAND``; a fixed candidate that is not the minimum;
       a saturated group error; free, fixed, free with two ports interleaved; a core reset) passes
       on the patched RTL and in gate simulation on both netlists. On revision 1's RTL it fails at
       the first fixed symbol (``est_win`` 5 seen, 4 expected).
   * - ER-04
     - serious
     - Synthesis puts every group of four or more flops with one enable behind its own gate and
       drops the enable from their D logic. A new flop copied with its D cone but clocked like its
       unit loads at every edge, and equivalence fails at it. New flops beside ``r1_par`` make a
       new gate, which frozen ``clock_tree`` fails.
     - Each new flop hangs on the leaf of release 1.2's gate for its group, found by comparing the
       gates' enables between the netlists. The three new flops of the ``r1`` group, which release
       1.2 clocks freely, take their enable as a D-side multiplexer, so no gate is added.
     - ECO sign-off: equiv 6 of 6 and frozen 7 of 7 pass (clock_tree allows the 26 added flops,
       no gate added); gated flops 94.97% or more (own check ``gating_share``).
   * - ER-05
     - serious
     - The review faults patch rtl/ in a copy of the project, but the ECO's bench reads the
       patched copy already built under build/eco/, so every fault would leave the bench passing.
     - Each fault of the ECO configuration runs ``make eco-src``, which copies the faulted rtl/
       and applies eco/rtl.patch over it with relative paths. eco/rtl.patch applies over each of
       the 14 fault patches.
     - ECO sign-off: faults 14 of 14 caught, each after ``make eco-src`` on the faulted copy.

The minor points were folded into the job: the ECO configuration has its own locked limits file
with the block's limits; the registers to patch come from a register-by-register comparison of the
two netlists (``reg_if``'s ``rdata_hold`` changes through the ID and ``ACTIVE`` read-back); new flops
join ``core_clk`` chains near their unit and never the ``cfg_clk`` chain; the ECO's synthesis writes
a flow variant of its own; ``make signoff`` covered the ECO while its layout was built (up to
commit dc0dbfd); new cells may be resized and buffered
while start cells take only Vt swaps; the rerouted-net bound allows for torn neighbours; the
documents describe both revisions; ``fixed`` is the bench's twelfth and last run.
