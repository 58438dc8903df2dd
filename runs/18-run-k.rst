Run K: the grid above the SRAMs
===============================

Run J, the first candidate for release 1.2 (runs/17-run-j.rst), met every recovery bar against
run I and every sign-off check except the static drop: 3.08% (21.5 mV) on VDD against 2.5%. Run K
is run J's flow with one change in the power grid. Synthesis is the same; the floorplan differs
only in the grid; every later stage was run again, with the flow of commit 4c10901 and 8 threads. Run K is
signed off and is release 1.2 (Sign-off and Release run, below).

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

The first sign-off run, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit
5fad903 (build/ holding run K's databases, every stage up to date), ran with signoff/pending still
holding run J's drop row:

- Static drop: VDD 1.31% (9.2 mV), VSS 1.43% (10.0 mV), within 2.5% (run J: VDD 3.08%). By region
  (scripts/ir_regions.py): VDD 1.31% SRAM row, 0.76% pilot side, 0.80% lanes, 0.84% east end; VSS
  1.43%, 0.69%, 0.89%, 0.87%. Both ir items pass.
- Verdict SIGNOFF FAIL, 28 pass, on one item: "nothing fails under the pending row
  sylph_ce:ir:drop/VDD: remove the row". The row was removed in commit 2bef19f.
- Own checks: 10 of 10 pass.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean checkout at commit 2bef19f, with
signoff/pending empty and build/ holding run K's databases (every flow stage read up to date; the
views were written again and equalled the committed ones):

::

    SIGNOFF PASS sylph_ce: 29 passed; not applicable: lock, frozen, antenna, levels, record

Not applicable: lock (the lock's source is not part of the checkout), frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), levels (no hardened block), and record,
which wrote 20 figures to runs/signoff.csv; they equal the figures of the run at 5fad903, so the
committed file did not change. The fifth-load and idle power runs passed (4 of 4 items each), and
the project's own checks passed 10 of 10 (scan_shift 24 of 24 chains, gating_share 94.97%,
vt_share 14.15%, floorplan 196 rules, xreset 12 of 12, fifth_load_vcd, operand isolation on the
RTL and on the final netlist, power_ratios 0 of 3 over, ir_regions 0 regions over).

Release run
-----------

``signoff run signoff/sylph_ce.toml --release -j 6 --out build/signoff/release`` on the same clean
checkout, beside the sign-off run:

::

    SIGNOFF PASS sylph_ce: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.2 is run K at commit 2bef19f.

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
   * - hold buffers, of them on scan links (final database, scripts/hold_buffers.tcl)
     - 11,854, 8,476
     - 1,991, 19
     - 2,020, 20
   * - tree, delay and balance buffers (final database)
     - 1,718 (1,263 + 228 + 227)
     - 1,511 (1,011 + 2 + 498)
     - 1,511 (1,011 + 2 + 498)

Tool lines (flow logs of run K): global route 0 overflow, setup -27.0 ps at SS after its repair
(run J -26.8 ps); detailed route 0 violations in 93 minutes; ECO before setup -10.1 ps at SS, hold
+8.7 / +2.7 ps (slow / fast), 14 setup swaps to SLVT and 85 hold swaps to RVT, after setup +10.3 ps,
hold +17.6 / +10.0 ps.

Recovery bars
-------------

Release 1.2 is judged on run K against run I, the signed-off release 1.1:

.. list-table::
   :header-rows: 1

   * - Bar
     - Run I
     - Run K
     - Result
   * - hold buffers in the final database, at most 5,000 (aim 3,000)
     - 11,854
     - 2,020
     - met, and the aim
   * - of them on scan links, at most 1,500 (aim 500)
     - 8,476
     - 20
     - met, and the aim
   * - mean core_clk arrival at the port registers at SS, at most 450 ps (aim 400)
     - 547 ps
     - 393 ps
     - met, and the aim
   * - tree, delay and balance buffers, fewer than run I's
     - 1,718
     - 1,511
     - met
   * - standard-cell power at full load, at least 5% below run I's (aim 10%)
     - 26.51 mW
     - 25.07 mW, 5.4% below
     - met; the aim of 10% is missed
   * - standard-cell power at fifth load and idle, below run I's
     - 7.98 and 2.30 mW
     - 7.21 and 1.74 mW
     - met
   * - fifth-load and idle ratios
     - 30.1% and 8.7%
     - 28.8% and 6.9% (at most 35% and 15%)
     - met
   * - setup at SS, TT and FF (aim +10 ps at SS)
     - +1.2 / +252.9 / +308.8 ps
     - +10.3 / +260.9 / +330.8 ps
     - met, and the aim
   * - hold, func and shift, at SS, TT and FF
     - worst +6.1 ps (shift FF)
     - worst +8.1 ps (shift FF)
     - met
   * - cells placed, cell area, below run I's
     - 72,891, 9,802 um2
     - 61,907, 8,902 um2
     - met
   * - clock slew, skew, port registers, IR drop, DRC, LVS, gatesim, equivalence, rebuilt views, lock
     - pass
     - pass, as sign-off checks them (lock not applicable in the checkout)
     - met

Standard-cell power by class
----------------------------

scripts/power_classes.tcl on run K's final database with the activity and the TT parasitics of
the sign-off runs at 2bef19f, one session for each workload. Its totals equal sign-off's
standard-cell power. Dynamic power is internal plus switching; leakage is given for all standard
cells together. Run I's and run J's columns are from runs/17-run-j.rst.

.. list-table::
   :header-rows: 1

   * - Class (instances, run I / run K)
     - Full load, I / J / K (mW)
     - Fifth load, I / J / K (mW)
     - Idle, I / J / K (mW)
   * - clock tree (2,644 / 1,676)
     - 7.64 / 6.67 / 6.67
     - 2.96 / 2.27 / 2.27
     - 1.52 / 0.91 / 0.91
   * - registers (8,992 / 8,992)
     - 6.02 / 6.08 / 6.08
     - 1.87 / 1.89 / 1.89
     - 0.55 / 0.55 / 0.55
   * - hold buffers on scan links (8,476 / 20)
     - 0.32 / 0.00 / 0.00
     - 0.08 / 0.00 / 0.00
     - 0.00 / 0.00 / 0.00
   * - hold buffers, functional (2,129 / 2,000)
     - 0.10 / 0.12 / 0.12
     - 0.02 / 0.03 / 0.03
     - 0.00 / 0.00 / 0.00
   * - hold buffers, mixed (1,249 / 0)
     - 0.13 / 0.00 / 0.00
     - 0.03 / 0.00 / 0.00
     - 0.00 / 0.00 / 0.00
   * - other logic (49,401 / 49,219)
     - 12.15 / 12.01 / 12.01
     - 2.85 / 2.82 / 2.82
     - 0.03 / 0.03 / 0.03
   * - leakage, all standard cells
     - 0.15 / 0.18 / 0.18
     - 0.17 / 0.21 / 0.21
     - 0.21 / 0.25 / 0.25
   * - standard cells (72,891 / 61,907)
     - 26.51 / 25.06 / 25.07
     - 7.98 / 7.21 / 7.21
     - 2.30 / 1.74 / 1.74

The saving against run I is the one that run J showed: at full load 0.97 mW in the clock tree and
0.43 mW in the hold buffers, less 0.06 mW more in the registers and 0.03 mW more leakage. The grid
fix changed no class by more than 0.01 mW.

Where the 10% aim stops
~~~~~~~~~~~~~~~~~~~~~~~

The aim of 10% at full load (23.86 mW) is missed by 1.21 mW. After the recovery, the hold buffers
hold 0.12 mW and the clock tree above the registers 6.67 mW; the rest is the registers' own clock
pins and internal power (6.08 mW) and the datapath (12.01 mW), which the recovery's fixes (scan
order, hold margins, tree) do not touch. Reaching 10% would take another 1.2 mW out of the tree,
half again of what its recovery saved, or changes to the registers and the datapath, which the
frozen RTL excludes. The 10% is an aim, not a bar; no run after run J was made for it, and run K
keeps run J's figure.

What was not checked
--------------------

- The drop at fifth load and idle.
- The scan-link wire was not brought back near run I's: the tree stage's restitch logged 18,097 um
  before and 28,080 um after in run K (FLW-0438), as in run J.
