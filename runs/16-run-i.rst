Run I: no register on a branch of the clock tree, and SRAM power per workload
============================================================================

Run H (release 1.0) ended with two items open: one register clock pin at 71.2 ps of slew at TT
against 60 ps, and the fifth-load power ratio on the total (runs/15-run-h.rst). Run I is built at
commit 0856522, from the clock-tree stage on, on run H's placement; the design, synthesis and
placement are run H's. All runs of this record were made on one machine with 8 threads.

Clock slew: cause
-----------------

scripts/clock_leaves.tcl lists the tree's nets with the distance from each driver to its loads,
and, new for this run, every register clock pin above a slew at TT on placement parasitics (clock
wires estimated on M5 as in the flow). On run H's tree database (4_cts.odb) and on its global-route
database (5_1_grt.odb) it lists the same single register pin over 50 ps:

::

    register clock pins over 50.0 ps: 1
    g_lane[4].u_lane.filt_q[48]$_DFFE_PP_/CLK 64.8 clknet_2_2_0__052974_ branch

Over 40 ps it adds only a clock gate (``_100272_``, 41.7 ps, on a net that also drives balance
buffers). The register hangs on a branch net: clknet_2_2_0__052974_ drives 12 leaf buffers and
this one register, from a buffer 20.9 um from it and 35 um off the loads' centre. The leaf step of
run H moved only buffers whose loads are all sinks, so it left this net alone. Two more registers
hung on branch nets in run H (``u_ingest.tag_err_rb1[6]`` and ``g_lane[1].u_lane.filt_q[54]``),
with slews under 31 ps.

Moving branch buffers to their loads was not chosen: a branch buffer's loads are the leaf buffers,
which the leaf step then moves again, and a branch buffer moved towards its loads lengthens the
wire from its own parent, whose slew and delay the balance step does not repair. A register on a
branch net is also one buffer level short of its peers.

Clock skew in run H
-------------------

Sign-off's clock skew figure is the spread of core_clk's arrivals over all its register clock pins
at SS (the same in func and shift): 101.7 ps in run H, from 488.995 ps to 590.705 ps. Read from
sign-off's arrival table (timing/func/SS) of run H, its ends are:

.. list-table::
   :header-rows: 1

   * - Register
     - Arrival at SS (ps)
     - Clock net in run H
   * - u_ingest.tag_err_rb1[6]
     - 489.0 (earliest)
     - clknet_2_1__leaf_core_clk_regs, a branch net
   * - g_lane[4].u_lane.filt_q[48]
     - 495.3
     - clknet_2_2_0__052974_, a branch net
   * - g_lane[1].u_lane.filt_q[54]
     - 509.1
     - clknet_2_3_0__052973_, a branch net
   * - u_store.u_sram0.rdata[34] (next)
     - 513.2
     - a leaf net
   * - u_sched.err_tail[1]
     - 587.9
     - clknet_leaf_16_core_clk_regs, 33 um from its buffer
   * - u_reg_if.u_request_sync.stage1 (latest)
     - 590.7
     - clknet_leaf_16_core_clk_regs, 37 um from its buffer

The 1st to 99th percentiles of the 8,914 arrivals lie between 519.9 and 563.7 ps (44 ps). The
three earliest registers are the three on branch nets, one buffer level short of their peers. The
two latest share a leaf net whose three loads lie 68 um apart. Both ends come from the tree
builder's clustering, not from the leaf moves: run G's and run H's tree stages reported the same
arrival range after the balance step (555.9 to 642.7 ps, placement parasitics). The rise from
83.6 ps (run G) to 101.7 ps (run H) came after the tree stage; run G's sign-off arrival table is no
longer on the machine, so its ends could not be read.

Fix
---

flow/hooks/cts_leaf.tcl gains two steps ahead of the leaf move, in the tree stage before the
balance step:

1. A register (a flip-flop; not a clock gate or an SRAM's clock buffer) on a branch net joins the
   leaf net below that branch, reached through tree buffers only, whose loads' centre is nearest,
   where that is within 15 um; otherwise it gets a leaf buffer of its own beside it. It stays
   behind the same clock gates and gains the leaf level of its peers.
2. A register whose leaf's loads' centre lies over 15 um farther than that of a sibling leaf (one
   driven by the same branch net) moves to that sibling, if the sibling has fewer than 24 loads
   and its own leaf keeps one.

::

    [INFO FLW-0614] Register u_ingest.tag_err_rb1\[6\]$_SDFFE_PN1P_ moves from branch net clknet_2_1__leaf_core_clk_regs (13.9 um from its buffer) to leaf net clknet_leaf_8_core_clk_regs (5.6 um from its loads' centre).
    [INFO FLW-0614] Register g_lane\[1\].u_lane.filt_q\[54\]$_DFFE_PP_ moves from branch net clknet_2_3_0__052973_ (15.4 um from its buffer) to leaf net clknet_leaf_19__052973_ (3.5 um from its loads' centre).
    [INFO FLW-0614] Register g_lane\[4\].u_lane.filt_q\[48\]$_DFFE_PP_ moves from branch net clknet_2_2_0__052974_ (20.9 um from its buffer) to leaf net clknet_leaf_28__052974_ (4.9 um from its loads' centre).
    [INFO FLW-0615] Took 3 registers off branch nets (0 with a leaf buffer of their own), and moved 27 registers to a sibling leaf nearer by over 15 um.
    [INFO FLW-0613] Moved 59 leaf buffers to their loads; longest leaf wire 101.4 um before, 39.5 um after.
    [INFO FLW-0611] core_clk sinks 8921, arrival 485.3 to 634.9 ps, target 619.9 ps.
    [INFO FLW-0612] Inserted 227 balance buffers over 20 levels; arrival 596.2 to 634.2 ps, 1% to 99% 601.0 to 631.4 ps.

``u_reg_if.u_request_sync.stage1`` stays on clknet_leaf_16_core_clk_regs, now with one other load
(21 um longest wire, was 43 um); ``u_sched.err_tail[1]`` moved to its sibling leaf beside it.

Judged on the tree database
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (TT, placement parasitics)
     - Run H
     - Run I
   * - Registers on branch nets
     - 3
     - 0
   * - Register clock pins over 50 ps
     - 1: filt_q[48], 64.8 ps
     - 0
   * - Worst register clock pin
     - 64.8 ps (branch net)
     - 48.0 ps, u_sched.tq_rp[1] (leaf clknet_3_7__leaf_clk_dp_regs)
   * - Longest leaf wire
     - 43.1 um
     - 39.5 um
   * - core_clk arrivals after the balance step
     - 555.9 to 642.7 ps
     - 596.2 to 634.2 ps
   * - Balance buffers
     - 244
     - 227

The pins over 40 ps in run I are nine u_sched registers on clknet_3_7__leaf_clk_dp_regs (42.4 to
48.0 ps), whose 11 loads span 57 um, and the clock gate above. The same net read 38.8 ps in run H
with two more loads: step 2 moved u_sched.coef_ce and u_sched.st_v[11] to a sibling leaf, and the
estimate's Steiner tree over the remaining loads, still 57 um apart, reads slower edges at the far
end although the net's capacitance fell from 24.1 to 21.5 fF. In run H the routed slew at its worst pin was 8.7 ps over the estimate (47.5 against
38.8 ps).

SRAM power per workload
-----------------------

The power_ratios row of run H said that the locked SRAM figures misstate the requirements. They
do not: the requirements give 3.0 mW for each 256x128 and 1.8 mW for each 256x64 SRAM as
full-load figures for IR, and sign-off's power check uses them so, on the full-load workload. The
error was in scripts/power_ratios.py, which took sign-off's totals for the fifth-load and idle runs
as well, so that an SRAM whose gated clock was stopped counted at its full-load power.

The script now estimates each SRAM's power in a workload as its figure times its access rate in
that workload over its access rate in the full-load run. An access is one pulse of the SRAM's gated
clock, counted from that workload's own activity on the final netlist (sign-off's
activity/activity.tcl beside each report: toggles per second at the macro's clock pin; half of
them are pulses). Rates, not counts, are compared, since the three workloads' measured windows
differ in length (65.4, 92.5 and 18.9 us in run H). The same estimate stands in the full-load
denominator and in the fifth-load and idle numerators; standard cells are sign-off's total less
its macro and pad power, as before; sign-off's totals are printed beside as reported only. The
limits and sign-off's power check are unchanged.

On run H's three reports, read again at commit d3edcb5:

::

    u_coef.g_bank[0].u_sram.u_ram    fakeram_256x64     1.800  full load         58968     0.8490     1.800
    u_store.u_sram0.u_ram            fakeram_256x128    3.000  full load          3840     0.0553     3.000
    u_coef.g_bank[0].u_sram.u_ram    fakeram_256x64     1.800  fifth load        19656     0.1999     0.424
    u_store.u_sram0.u_ram            fakeram_256x128    3.000  fifth load         1280     0.0130     0.706
    full load     43.958 mW estimated in all =   26.558 standard cells +  17.400 SRAMs (estimate) +  0.000 pads; sign-off's total   52.691 mW with  26.133 mW of macros (reported only)
    fifth load    12.095 mW estimated in all =    7.998 standard cells +   4.097 SRAMs (estimate) +  0.000 pads; sign-off's total   28.143 mW with  20.144 mW of macros (reported only)
    idle           2.307 mW estimated in all =    2.307 standard cells +   0.000 SRAMs (estimate) +  0.000 pads; sign-off's total   20.609 mW with  18.302 mW of macros (reported only)
    fifth load  in all            12.095 of   43.958 mW,  27.5% of full load (at most 35%, pass)
    power_ratios: 0 of 3 ratios over their limit: PASS

(four of the 21 SRAM lines shown; the columns are the figure in mW, the workload, the accesses in
the measured window, the accesses per core_clk cycle and the estimate in mW.) The script was seen
to fail on two bad inputs made from run H's full-load report: with the clock-pin activity of
``u_store.u_sram2.u_ram`` set to zero, and with that pin's line removed.

::

    FAIL the full-load run has no accesses at u_store.u_sram2.u_ram, so its figure cannot be scaled
    power_ratios: cannot run: FAIL
    FAIL /tmp/pr_bad/full/activity/activity.tcl has no activity for the clock pin of u_store.u_sram2.u_ram
    power_ratios: cannot run: FAIL

The estimate leaves out the macros' typical-model power that sign-off also reports (8.7, 2.7 and
0.9 mW in run H's three workloads), since the specification's figure stands for the whole macro.

Global route, route and ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run I
   * - Hold repair after the tree
     - 36 buffers, -22.9 ps at a scan-enable pin (RSZ-0064)
     - +8.96 ps at an ICG scan-enable pin against the 15 ps margin (RSZ-0064); area +5.0%
   * - Global route overflow
     - 0
     - 0
   * - Hold repair at global route
     - 447 buffers, +15.0 ps
     - 278 buffers, +15.0 ps
   * - Setup at global route, flow SDC, SS
     - -26.4 ps, TNS -218.6 ps
     - -25.6 ps, TNS -434.6 ps
   * - Detailed route
     - 78 min, 0 violations
     - 92 min, 0 violations (20,634, 2,942, 2,107, 71, 20, 8, 5, 5, 0)
   * - ECO stage, before (slow / fast)
     - setup -1.9 ps, hold -2.4 / -1.5 ps
     - setup +1.2 ps, hold -10.3 / -3.5 ps
   * - ECO swaps
     - 9 to SLVT (setup), 1 slew, 34 to RVT (hold)
     - 0 to SLVT, 1 slew, 24 to RVT (hold)
   * - ECO stage, after (slow / fast)
     - setup +3.8 ps, hold +10.3 / +7.1 ps
     - setup +1.2 ps, hold +14.0 / +4.5 ps

The tree stage took 20 minutes and global route 26. The final database holds 11,854 hold buffers
(run H 11,810), 1,215 tree buffers, 228 delay buffers of the tree builder and 227 balance buffers.

Hold buffers on scan links
--------------------------

scripts/hold_buffers.tcl follows each hold buffer's fanout through buffers to the pins that end
it. On run I's final database:

::

    hold buffers 11854: on scan links 8476 (71.5%), functional 2129, mixed 1249, unloaded 0

On run H's: 11,810, of them 8,366 on scan links (70.8%), 2,180 functional and 1,264 mixed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone at commit 7685888 (run I's views and
layout picture committed, signoff/pending empty), reusing run I's databases: every stage read up
to date.

::

    SIGNOFF PASS sylph_ce: 29 passed; not applicable: lock, frozen, antenna, levels, record

Not applicable: lock (the lock's source is not part of the checkout), frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), levels, and record, which wrote 20
figures to runs/signoff.csv. The timing probe before it (``--only slack,clocks,electrical`` on
the same database at commit 0856522) failed clocks only on the then-pending row's own item,
"nothing fails under the pending row sylph_ce:clocks:slew/*: remove the row", which is why the row
was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run I
   * - Setup, func (SS / TT / FF, ps)
     - +3.8 / +253.2 / +309.1
     - +1.2 / +252.9 / +308.8
   * - Hold, func (SS / TT / FF, ps)
     - +12.4 / +13.8 / +7.1
     - +15.1 / +14.4 / +10.1
   * - Setup, shift (SS, ps)
     - +735
     - +724
   * - Hold, shift (SS / TT / FF, ps)
     - +5.8 / +6.3 / +6.2
     - +15.1 / +8.8 / +6.1
   * - Worst register clock slew at TT
     - 71.2 ps (filt_q[48]), 1 pin over 60 ps
     - 44.6 ps (u_sched.c1_k[2]), 0 pins over 60 ps
   * - Clock skew (sign-off's figure, SS)
     - 101.7 ps
     - 51.4 ps
   * - Port registers' spread from the mean arrival
     - 24.9 ps
     - 17.9 ps
   * - Mean arrival at the port registers, core_clk (SS / TT / FF)
     - 544.8 / 399.1 / 316.6 ps
     - 546.6 / 400.2 / 317.3 ps
   * - IR drop, worst rail
     - 2.15% (15.1 mV)
     - 2.19% (15.3 mV)
   * - Power at TT, full load (sign-off's total / macros / standard cells, mW)
     - 52.69 / 26.13 / 26.56
     - 52.64 / 26.13 / 26.51
   * - Fifth load
     - 28.14 / 20.14 / 8.00
     - 28.13 / 20.14 / 7.98
   * - Idle
     - 20.61 / 18.30 / 2.31
     - 20.60 / 18.30 / 2.30
   * - Placed cells, cell area
     - 72,893, 9,803 um2
     - 72,891, 9,802 um2
   * - Wire length
     - 401,702 um
     - 401,478 um

The skew's ends in run I, from sign-off's arrival table at SS: earliest
``u_store.u_sram0.rdata[34]`` at 520.2 ps (a group of SRAM read-data registers, which were the
earliest after the three branch registers in run H as well), latest ``u_window.cur_cache[471]`` at
571.5 ps; the 1st to 99th percentiles lie between 526.0 and 567.1 ps (41 ps). No register of run
H's skew ends sets it any more. The worst register clock pins at TT routed are the u_sched
registers of clknet_3_7__leaf_clk_dp_regs that led the estimate (44.6 ps at u_sched.c1_k[2],
43.6 ps at u_sched.tq_rp[1], which the estimate put at 48.0 ps): the routed figure stays under
the 55 ps that the run aimed at.

Setup at SS, +1.2 ps, is 2.6 ps less than run H's, with no setup swap in the ECO stage (the flow's
view read +1.2 ps before it too). The margin is thin: a rebuild that loses more than a ps of setup
at SS misses.

The project's own checks (scripts/own_checks.sh) on the final database, ten of ten pass: scan
shift 24 of 24 chains, gating 94.97% of 8,992 flip-flops, SLVT 11.87% of 72,891 cells, floorplan
rules (194), four-state reset (12 runs as they must), operand isolation with 0 operand changes in
idle lane cycles on the RTL and on the final netlist's fifth-load run, power ratios, and drop by
region (2.19% SRAM row, 0.70% pilot side, 0.83% lanes, 0.91% east end, worst of VDD and VSS).

::

    full load     43.907 mW estimated in all =   26.507 standard cells +  17.400 SRAMs (estimate) +  0.000 pads; sign-off's total   52.640 mW with  26.133 mW of macros (reported only)
    fifth load    12.079 mW estimated in all =    7.982 standard cells +   4.097 SRAMs (estimate) +  0.000 pads; sign-off's total   28.127 mW with  20.144 mW of macros (reported only)
    idle           2.300 mW estimated in all =    2.300 standard cells +   0.000 SRAMs (estimate) +  0.000 pads; sign-off's total   20.603 mW with  18.302 mW of macros (reported only)
    fifth load  standard cells     7.982 of   26.507 mW,  30.1% of full load (at most 35%, pass)
    fifth load  in all            12.079 of   43.907 mW,  27.5% of full load (at most 35%, pass)
    idle        standard cells     2.300 of   26.507 mW,   8.7% of full load (at most 15%, pass)
    idle        in all             2.300 of   43.907 mW,   5.2% of full load (reported only)
    fifth load  sign-off total    28.127 of   52.640 mW,  53.4% of full load (reported only)
    idle        sign-off total    20.603 of   52.640 mW,  39.1% of full load (reported only)
    power_ratios: 0 of 3 ratios over their limit: PASS

The SRAM accesses are the same as in run H's reports (for example 58,968, 19,656 and 0 at each
coefficient SRAM, 3,840, 1,280 and 0 at ``u_store.u_sram0``), as the workloads and the RTL are.

Release run
-----------

``signoff run signoff/sylph_ce.toml --release -j 6 --out build/release`` on the same clean clone,
beside the whole sign-off:

::

    SIGNOFF PASS sylph_ce: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.1 is run I at commit 7685888.

Not checked, and next
---------------------

- The drop of the fifth-load and idle workloads was not analysed in this run (run F: 1.11% and
  0.94%); the drop at full load uses the SRAMs' full figures and is an estimate.
- Run G's sign-off arrival table was gone, so its skew ends are not known; run H's and run I's
  are above.
- The 11,854 hold buffers (8,476 on scan links) and the tree's insertion of about 547 ps at SS
  (mean at the port registers) are the next job, as power and area recovery.
