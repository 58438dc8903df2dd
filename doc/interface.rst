Sylph-CE interface
==================

Sylph-CE takes LS pilot estimates of one receive antenna from the west, returns one credit per
port-symbol, and sends interpolated channel estimates east. Firmware loads the filter candidates
and the active set through a four-phase register port on the north edge. This note gives every
port and register, and the outcome wherever two requests can meet on one address or resource.
The arithmetic and the schedule are in the plan (doc/plan.rst), the multiplier in
doc/multiplier.rst.

The note covers revisions 1 (release 1.4) and 2 of the block. Revision 2 differs only in the
``ID`` value and in two fields of ``ACTIVE`` that fix the winning candidate (section Registers).
Every port is the same in both.

Ports
-----

All pilot, credit and estimate ports are synchronous to ``core_clk``. The register port is
synchronous to ``cfg_clk``. Every output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 
     - Core clock, 1.0625 GHz (941 ps)
   * - ``cfg_clk``
     - in
     - 
     - Register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - core_clk
     - Core reset, active low, synchronous
   * - ``cfg_rst_n``
     - in
     - cfg_clk
     - Register port reset, active low, synchronous
   * - ``pil_valid``
     - in
     - core_clk
     - A pilot is present in this cycle
   * - ``pil_first``
     - in
     - core_clk
     - First pilot of a port-symbol
   * - ``pil_last``
     - in
     - core_clk
     - Last pilot of a port-symbol
   * - ``pil_port[2:0]``
     - in
     - core_clk
     - DMRS port of the symbol
   * - ``pil_sym[3:0]``
     - in
     - core_clk
     - DMRS symbol count of this port, modulo 16
   * - ``pil_rb[8:0]``
     - in
     - core_clk
     - RB of this pilot (0 to 272)
   * - ``pil_nrb[8:0]``
     - in
     - core_clk
     - Number of RBs in the allocation (1 to 273), the same on every pilot of the symbol
   * - ``pil_i[11:0]``, ``pil_q[11:0]``
     - in
     - core_clk
     - LS pilot estimate, two's complement
   * - ``crd_valid``
     - out
     - core_clk
     - One-cycle pulse, one credit for the next port-symbol
   * - ``est_valid``
     - out
     - core_clk
     - An estimate is present in this cycle
   * - ``est_first``, ``est_last``
     - out
     - core_clk
     - First and last estimate of the port-symbol
   * - ``est_port[2:0]``, ``est_sym[3:0]``
     - out
     - core_clk
     - Port and symbol count, as received with the symbol's first pilot
   * - ``est_rb[8:0]``, ``est_re[3:0]``
     - out
     - core_clk
     - RB and resource element (0 to 11) of the estimate
   * - ``est_i[15:0]``, ``est_q[15:0]``
     - out
     - core_clk
     - Channel estimate, two's complement, same scale as the pilots
   * - ``est_win[2:0]``
     - out
     - core_clk
     - Candidate set that won the estimate's RB group
   * - ``est_err[31:0]``
     - out
     - core_clk
     - Leave-one-out squared error of the winner over the group, saturated at 2^32 - 1
   * - ``est_flag``
     - out
     - core_clk
     - A protocol error of the symbol reaches this estimate's group
   * - ``reg_req``
     - in
     - cfg_clk
     - Four-phase request
   * - ``reg_write``
     - in
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - cfg_clk
     - Register address
   * - ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - out
     - cfg_clk
     - Four-phase acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[23:0]``
     - in
     - 
     - Scan chain inputs
   * - ``scan_out[23:0]``
     - out
     - 
     - Scan chain outputs

Chains 0 to 22 hold ``core_clk`` flip-flops and chain 23 holds the ``cfg_clk`` flip-flops. In the
RTL the scan outputs are driven low; chains are stitched after placement. While ``scan_en`` is low,
``scan_in`` is ignored and ``scan_out`` is held low.

Pilot input
-----------

A port-symbol arrives as a burst of ``6 * nrb`` pilots with ``pil_valid`` high on every cycle,
RB by RB in ascending order and six pilots per RB in ascending subcarrier order (DMRS comb, so
pilot ``k`` of RB ``r`` sits on subcarrier ``12 r + 2 k``). The first pilot carries ``pil_first``,
the last ``pil_last``. ``pil_port``, ``pil_sym`` and ``pil_nrb`` hold their values through the
burst, and ``pil_rb`` gives the RB of each pilot.

The receiver is open for exactly ``6 * nrb`` cycles from the first pilot, where ``nrb`` and the
first RB are taken from the first pilot. Position ``p`` of the burst is the ``p``-th cycle after
the first pilot. At each position the receiver stores the pilot if ``pil_valid`` is high and stores
zero if it is low. A position is a protocol error if any of these holds:

- ``pil_valid`` is low (a gap);
- ``pil_rb`` differs from ``first_rb + floor(p / 6)``;
- ``pil_port``, ``pil_sym`` or ``pil_nrb`` differs from the first pilot's;
- ``pil_first`` is high at ``p > 0``;
- ``pil_last`` is not high at ``p = 6 * nrb - 1``, or is high before it.

A burst may start only with a credit in hand. The block counts credits as the neighbor does: one
after reset, plus one per ``crd_valid`` pulse, less one per symbol start. While the receiver is
closed, a cycle with ``pil_valid`` high starts a symbol if a credit is in hand, unless it is the
rest of a burst (below). If that pilot has no ``pil_first`` the symbol still starts, and position 0
is a protocol error. Without a credit the pilot is dropped and counted in ``DROP_COUNT``, whatever
its marks.

A burst starts one symbol at most and so returns one credit at most, whatever its protocol
errors. After the receiver closes, each pilot
that continues the burst is its rest: no cycle with ``pil_valid`` low since the burst's first
pilot, no ``pil_first``, and the ``pil_port`` and ``pil_sym`` of the burst's first pilot, whatever
its ``pil_rb`` and ``pil_nrb``. The rest is dropped and counted in ``DROP_COUNT``, with or without a
credit in hand, up to and including the pilot with ``pil_last``. A pilot with ``pil_first`` or with
another ``pil_port`` or ``pil_sym`` is not rest: it is handled as the first pilot of the next
burst. While the receiver is open, a cycle with ``pil_valid`` low, a pilot with ``pil_first`` or
the pilot with ``pil_last`` ends the burst there, and the pilots after the close start symbols as
above.

An allocation that does not fit (``pil_nrb`` of 0, or ``pil_rb + pil_nrb > 273`` at the first
pilot) is a protocol error at position 0, and the symbol runs with one RB at
``min(pil_rb, 272)``. Its receiver is then open for six cycles, and the pilots after them are the
rest of the burst.

A symbol with a protocol error is processed on its normal schedule, returns its credit and emits
all its estimates. ``est_flag`` is set on every estimate of each RB group whose last RB is at most
one RB before the first RB that holds an error position, because the group's windows and its
winner reach one RB ahead. The sticky ``STATUS.perr`` bit is set and ``PERR_COUNT`` counts the
symbol once, as the symbol's receiver closes.

Credits
-------

The west neighbor resets its credit counter with ``core_rst_n`` and starts with one credit. The
block sends no pulse for that first credit. For every symbol it starts, the block sends exactly one
``crd_valid`` pulse, at the cycle given in the plan (section Schedule), so that the neighbor's next
first pilot arrives as the lanes come free. The schedule assumes the neighbor samples
``crd_valid`` and presents the first pilot of its next symbol four cycles later
(``t_first = t_credit + 4``, both counted as the ``core_clk`` edges at which the signals are
sampled). A later first pilot costs throughput only. The first pilot must not come earlier,
because the running symbol may still read the store that the new symbol overwrites.

While a register write waits for the engine (see Registers), credits are held back. A held credit
is sent in the cycle after the write commits, or after a ``cfg_rst_n`` discards the write.

Estimate output
---------------

Estimates leave in ascending RB order and, within an RB, for resource elements 0 to 11. There is
no backpressure. Every estimate is sampled at edge ``S + j + 15``, where ``j`` is its slot in the
symbol's item sequence and ``S`` the symbol's start edge (plan, section Schedule). ``S`` is
``t0 + 12`` for a symbol whose first pilot, sampled at edge ``t0``, finds the lanes free. A symbol of ``R`` RBs therefore emits ``12 R``
estimates with gaps that depend only on ``R``.

``est_port``, ``est_sym`` and ``est_rb`` repeat the received tags (``est_rb`` is an absolute RB).
``est_win`` and ``est_err`` are the set number and the group error of the winner of the
estimate's RB group (plan, section Groups and selection). ``est_win`` is the set that the symbol
latched from ``ACTIVE`` for the winning candidate, not the candidate index, also when revision 2
fixes the candidate. Between estimates every ``est_`` output other than ``est_valid`` holds its
last value.

Reach-back
----------

The filters use pilots of the previous DMRS symbol of the same port, kept in the other pilot store.
For a symbol of port ``P`` and count ``S``, the other store is used only if it holds port ``P``,
count ``(S - 1) mod 16``, has been written since reset and has no protocol error. Each previous
pilot is used only if its absolute pilot index lies within the stored symbol's allocation, and reads
as zero otherwise. Reach-back therefore works when a port's DMRS symbols follow each other
directly. With two ports interleaved (``p0 s0, p1 s0, p0 s1``) the other store holds the other port,
and the reach-back taps read zero. A port's first symbol after reset reads zero as well.

Register port
-------------

A transfer is a four-phase handshake. The master drives ``reg_write``, ``reg_addr`` and
``reg_wdata`` and raises ``reg_req``. The block raises ``reg_ack`` once the access is complete, with
``reg_rdata`` valid for a read. The master lowers ``reg_req`` and the block then lowers
``reg_ack``. The master may change address and data in the cycle it lowers ``reg_req``. A new
request is accepted only after ``reg_ack`` has fallen.

The address, data and direction are captured once per request in ``cfg_clk`` flip-flops and held
until the core has seen the request fall. A plain register access takes about 10 ``cfg_clk``
cycles from request to acknowledge.

Registers
---------

Registers are 32 bits, and bits outside the listed fields read as zero. Reads of unlisted
addresses return zero, writes to them and to read-only
registers are acknowledged and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5943_0001, revision 2 0x5943_0002
     - Block identifier and revision
   * - 0x01
     - ``ACTIVE``
     - RW, held
     - 0x0000_3210
     - Candidate sets and, in revision 2, the fixed candidate (table below)
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``busy`` (RO), the engine has not drained, [1] ``perr`` protocol error seen, [2] ``drop`` pilot dropped,
       [3] ``wait`` a held write is waiting (RO)
   * - 0x03
     - ``PERR_COUNT``
     - RO
     - 0
     - [15:0] symbols with a protocol error, saturating
   * - 0x04
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] dropped pilots, saturating
   * - 0x08
     - ``COEF_ADDR``
     - RW
     - 0
     - [7:5] candidate set, [4:0] filter index
   * - 0x09
     - ``COEF_WRITE``
     - WO, held
     - 
     - Any write stores ``COEF_DATA0`` to ``COEF_DATA5`` at ``COEF_ADDR``
   * - 0x10 to 0x15
     - ``COEF_DATA0`` to ``COEF_DATA5``
     - RW
     - 0
     - The 192-bit filter word, ``COEF_DATAk`` holding bits ``[32 k + 31 : 32 k]``

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - ``ACTIVE``
     - Reset
     - Revision
     - Meaning
   * - [2:0]
     - 0
     - 1 and 2
     - Set number of candidate 0
   * - [6:4]
     - 1
     - 1 and 2
     - Set number of candidate 1
   * - [10:8]
     - 2
     - 1 and 2
     - Set number of candidate 2
   * - [14:12]
     - 3
     - 1 and 2
     - Set number of candidate 3
   * - [16]
     - 0
     - 2
     - ``FIX``, fixed-candidate mode (plan, section Groups and selection)
   * - [21:20]
     - 0
     - 2
     - ``FIX_CAND``, the fixed candidate, 0 to 3

In revision 1, bits [21:16] of ``ACTIVE`` read as zero and writes to them are ignored, so the
register reads back under the mask 0x0000_7777. Revision 2 stores and returns ``FIX`` and
``FIX_CAND``, and the mask is 0x0031_7777. A write with bits [21:16] at zero has the same effect in
both revisions.

The filter word holds tap ``t`` (0 to 7) in bits ``[24 t + 23 : 24 t]``, with the real part in the
low 12 bits and the imaginary part in the high 12 bits, both two's complement with 10 fractional
bits. The coefficient store cannot be read back.

Writes to ``ACTIVE`` and ``COEF_WRITE`` are held. The write waits in a core-side holding register
until the engine has drained, which is the case when no symbol is being received, scheduled or
computed and no estimate is in flight. It is then committed, and ``reg_ack`` follows the commit.
While a write waits, no credit is sent, so no new symbol can begin. The longest wait is about one
port-symbol (9,900 cycles at 273 RBs). Every other write and every read completes at once, also
while a symbol runs.

The active set and the coefficients used by a symbol are those committed before its first pilot
is sampled. A symbol latches the whole of ``ACTIVE`` at its first pilot. A commit happens only in
a cycle in which the receiver samples no pilot.

If the request falls before a held write has been committed (only possible through a
``cfg_rst_n``), the core discards the write. The core sees the fall through a two-flop
synchronizer, so a commit within about two ``core_clk`` cycles of the reset edge still takes place. ``STATUS`` bits 1 and 2 are cleared by writing 1. An
event in the same cycle as the clearing write wins, so the bit stays set. ``STATUS.wait`` is visible
only to a second master or a debugger, since the port serves one transfer at a time.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Effect
   * - ``core_rst_n``
     - 41 ``core_clk`` cycles
     - Clears the receiver, the schedule, the lanes, the outputs, the credit count (back to one
       held by the neighbor), the store tags (no reach-back after it), the counters, the status
       bits, the registers (to their reset values) and a waiting held write. The coefficient
       store keeps its contents. Pilots sampled while it is low are ignored, and no estimate or
       credit leaves once it has acted (see below). A register transfer in flight is completed
       after the reset by repeating the access with the same captured address and data. This
       includes a write whose acknowledge the master has seen, if it lowered ``reg_req`` less
       than about two ``cfg_clk`` cycles before the reset ended. ``COEF_ADDR`` and
       ``COEF_DATA0`` to ``COEF_DATA5`` read their reset values from the reset on, and take them
       when the first register transfer after the reset completes. A ``COEF_WRITE`` that is that
       transfer, such as the repeat of one that the reset interrupted, stores the words and the
       address staged before the reset, so the repeat stores what the interrupted write stores
       and changes no other word.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears the register port's handshake and ``reg_ack``. ``reg_rdata`` is not cleared. The
       core sees the request fall, discards a held write that is still waiting, and lowers its
       acknowledge. Pilots and estimates are not affected.

``core_rst_n`` is captured in a register of its own on ``core_clk``, and every core unit takes
the registered reset. Counted in ``core_clk`` edges from the first edge that samples the pin low,
with R the first edge that samples it high again, a core reset runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Effect
   * - 1
     - The reset register takes the pin. The rest of the block still runs normally at this edge.
   * - 2
     - The registers on the root clock take the registered reset, among them the receiver, the
       credit logic, the register file and the core side of the register port. The clock-gate
       enable registers reset to 1 and open every coarse gate. ``crd_valid`` reads zero from the
       output of this edge. A register behind a coarse gate that is open at this edge takes the
       reset too, so the ``est_`` outputs read zero from the output of this edge when their gate
       is open.
   * - 3
     - The registers behind the other coarse gates take the reset. Every ``est_`` output reads
       zero from the output of this edge at the latest.
   * - R
     - The registered reset still acts, so the outputs of this edge are zero as well. A pilot
       sampled at this edge is accepted.
   * - R + 1
     - The registered reset has risen and the block runs.

``crd_valid`` reads zero from the output of edge 2, and every ``est_`` output from the output of
edge 2 or 3, through the output of edge R. A pilot sampled before R is ignored, because the receiver is still
held in reset at the edge after it. A pilot sampled at R or later is accepted and runs on the
normal schedule. While ``core_rst_n`` is low, ``reg_ack`` cannot rise for a new access. While
``cfg_rst_n`` is low, ``reg_req`` is ignored. It is sampled again from the first ``cfg_clk`` edge
that samples ``cfg_rst_n`` high, and a request that is high then, also one held high through the
reset, starts a new transfer. An access may start in the first cycle after either
reset ends.

The minimum core reset is 41 ``core_clk`` cycles. Thirty-nine of them (36.7 ns) cover three
``cfg_clk`` periods with margin, which clears a transfer that the core had acknowledged just
before the reset. The other two are the lead before the gated registers take the reset, one edge
in the reset register and one in the clock-gate enable registers. With a reset of two edges a
register behind a closed gate clears only at edge R, so the outputs sampled at R still hold their values from
before the reset. The registered reset lasts one edge past the pin, but that edge is not counted,
because the neighbor and the register master see the pin. The minimum ``cfg_clk`` reset
covers the core seeing the request fall and its acknowledge falling back through the synchronizer.
