Run K: the grid above the SRAMs
===============================

Run J, the first candidate for release 1.2 (runs/17-run-j.rst), met every recovery bar against
run I and every sign-off check except the static drop: 3.08% (21.5 mV) on VDD against 2.5%. Run K
is run J's flow with one change in the power grid. Synthesis is the same; the floorplan differs
only in the grid; every later stage was run again, with the flow of commit 4c10901 and 8 threads.

Cause
-----

Sign-off's drop analysis (its VDD voltage map, read around the worst node) puts run J's worst drop
at the west end of row 163 (x = 100.44 um, y = 46.17 um), the first row above coefficient bank 0,
and shows the rail's voltage rising steadily towards the east: 678.5 mV at x = 100.4 um, 687.6 mV
at x = 114.7 um. A read of the grid's shapes on run J's final database gave the reason:

- The SRAM grid's halo (2.0 um on every side) is where the core grid stops around an SRAM. The rows
  above an SRAM start 2.0 um (2.01 um) above its edge, so the first row's lower rail lies on the
  halo's edge. The core's M5 straps above the SRAM stopped at y = 46.232 um, 0.06 um above that
  rail (46.161 to 46.179 um), and pdngen placed no via stack from the rail to them.
- That rail was therefore fed only where a full-height strap crossed it, between the banks: the
  rail of row 163 from x = 100.386 um reached its first via stack at x = 122.748 um, 22.4 um away.
- The tree builder had placed two clock buffers, clkbuf_1_1_0_core_clk_regs (BUFx12, 10.5 uW) and
  its wire repair buffer wire17791 (BUFx16f, 27.4 uW), at that rail's unfed end. Run I had no clock
  buffer there and read 2.19% worst.

So the fault was in the grid, and the buffers only showed it. Moving the buffers (the cure named
in run J's record) would have left every first rail above an SRAM fed from its ends.

Fix
---

flow/floorplan/pdn.tcl: the SRAM grid's halo is 1.5 um above and below each SRAM (left and right
stay 2.0 um, the width of the cut rows). The core's M5 straps above an SRAM now start at
y = 46.113 um and reach the first rail, which gets a via stack at each strap (every 5.4 um).

scripts/check_floorplan.py gained a rule: no point of an M2 rail of VDD or VSS may be more than
6.0 um from a via stack up to the straps (a little over the M5 pitch, since the short rails in the
channels between the SRAMs end up to 5.45 um from their one strap). On run J's floorplan it fails
(VDD, 22.36 um, rail at y = 46.170 um from x = 100.386 um); on run K's it passes (VDD 5.45 um,
VSS 5.11 um).

Before the run, an analysis of the drop with OpenROAD's analyze_power_grid on the two tree
databases (default activity, the M9 pins as sources, so only the difference counts) read the
worst node near the hotspot at 1.57 mV below the supply with run J's grid and 1.05 mV with run K's,
and the row end was no longer the worst node of its row.

The placement of run K is the same as run J's (every one of the 61,455 instances at the same
location), and the tree stage gave the same figures as in run J (core_clk 422.7 to 451.4 ps on the
placement estimate, 498 balance buffers, the same restitch, 579 + 19 hold buffers).

Result
------

`make signoff SIGNOFF_ARGS=--record` from a clean checkout at commit 5fad903 (build/ holding run
K's databases, every stage up to date), with signoff/pending still holding the drop row of run J:

- Static drop: VDD 1.31% (9.2 mV), VSS 1.43% (10.0 mV), within 2.5% (run J: VDD 3.08%). By region
  (scripts/ir_regions.py): VDD 1.31% SRAM row, 0.76% pilot side, 0.80% lanes, 0.84% east end; VSS
  1.43%, 0.69%, 0.89%, 0.87%. Both ir items pass.
- Verdict SIGNOFF FAIL, 28 pass, on one item: "nothing fails under the pending row
  sylph_ce:ir:drop/VDD: remove the row". The row was removed in the next commit. The sign-off run
  and the release run with an empty pending list were not run in this session, so run K is
  **not signed off**, and release 1.1 stays current.
- Own checks: 10 of 10 pass (ir_regions, power_ratios and the floorplan rules among them).

Run K against run J and run I (sign-off figures of each run's closing sign-off run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - Run J
     - Run K
   * - static drop, worst
     - 2.19%
     - 3.08% (VDD)
     - 1.43% (VSS), VDD 1.31%
   * - setup, func, SS / TT / FF
     - +1.2 / +252.9 / +308.8 ps
     - +11.0 / +258.2 / +330.5 ps
     - +10.3 / +260.9 / +330.8 ps
   * - hold, func, SS / TT / FF
     - +15.1 / +14.4 / +10.1 ps
     - +22.9 / +17.4 / +10.0 ps
     - +22.9 / +16.5 / +10.0 ps
   * - hold, shift, SS / TT / FF
     - +15.1 / +8.8 / +6.1 ps
     - +6.6 / +4.7 / +5.2 ps
     - +10.5 / +8.4 / +8.1 ps
   * - mean core_clk arrival at the port registers, SS / TT / FF
     - 547 / 400 / 317 ps
     - 393 / 301 / 249 ps
     - 393 / 301 / 249 ps
   * - clock skew, port registers, clock slew (TT)
     - 51.4, 17.9, 44.6 ps
     - 56.0, 34.5, 49.9 ps
     - 57.7, 34.9, 50.0 ps
   * - standard-cell power, full / fifth / idle
     - 26.51 / 7.98 / 2.30 mW
     - 25.06 / 7.21 / 1.74 mW
     - 25.07 / 7.21 / 1.74 mW
   * - cells placed, cell area
     - 72,891, 9,802 um2
     - 61,877, 8,901 um2
     - 61,907, 8,902 um2
   * - SLVT share
     - 11.87%
     - 14.27%
     - 14.15%
   * - routed wire, DRC
     - 401,478 um, 0
     - 402,147 um, 0
     - 402,259 um, 0

Tool lines (flow logs of run K): global route 0 overflow, setup -27.0 ps at SS after its repair
(run J -26.8 ps); detailed route 0 violations in 93 minutes; ECO before setup -10.1 ps at SS, hold
+8.7 / +2.7 ps (slow / fast), 14 setup swaps to SLVT and 85 hold swaps to RVT, after setup +10.3 ps,
hold +17.6 / +10.0 ps.

What was not checked
--------------------

- The sign-off run and the release run with the pending list empty.
- Hold buffers by class (scripts/hold_buffers.tcl) and power by class (scripts/power_classes.tcl)
  were not run on run K. The tree stage inserted the same hold buffers as in run J (579 + 19), and
  the standard-cell power equals run J's to 0.01 mW.
- The drop at fifth load and idle.
