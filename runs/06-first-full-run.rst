First full run
==============

Run F is the first build of the frozen RTL to GDS and the first whole sign-off. The databases were
built into an empty folder by ``make route`` and ``make final`` with the stage inputs of commit
49e8917 (unchanged since commit e26f912 except for the ECO stage, which is not in the chain), on 8
threads. ``make signoff SIGNOFF_ARGS=--record`` then ran twice from a clean clone, which found
every stage up to date: first at commit 49e8917, and again at commit 3975e5d, after the power
programs were fixed and the misses listed. The verdicts below are sign-off's. The lock check reads
N/A in a clone outside the work area and was run separately in the work area (pass).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 13 min
     - 56,539 cells from synthesis, 24 chains of 387 to 388 and 78 flops, 54.1% at floorplan
   * - Clock tree
     - 6 min
     - 148 clock gates, 2,247 clock buffers and inverters; setup met after repair; 6,537 hold buffers
       (6,557 endpoints, worst -131.6 ps before repair)
   * - Global route
     - 13 min
     - no overflow, 18.2% of tracks; repair to WNS -5.2 ps, TNS -27 ps; 343 hold buffers more
   * - Detailed route
     - 67 min, 26 GB
     - 0 violations after the fourth pass, 398,641 um of wire, 701,670 vias
   * - Final
     - 10 min
     - GDS merged; the SRAMs have no layout and stay empty cells

Sign-off of the first pass
--------------------------

::

    SIGNOFF FAIL sylph_ce (not signed off): 21 passed; failed: rtl, power, ir, slack, clocks,
      electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail hold/shift/SS: -0.099855 ns (at least 0), scan_en to _100569_/SE; 22 of 18829 endpoints miss
    fail port_skew/func/SS/core_clk: 0.075765 ns (at most 0.04705), u_sched.lane_en[2]$_SDFF_PN1_/CLK
      at 0.5537, mean 0.478; 443 of 584 port registers over
    fail slew/func/TT: 201.84 ps (at most 60), u_store.u_sram1.read_q$_DFF_P_/CLK; 20 of 8982 pins over
    fail period/cfg_clk: the workload test=full_load runs cfg_clk at 3 ns, and the mode func signs it
      off at 10 ns; pass the bench that period in power.workload

Passed: design, bench, coverage, mutants, gatesim (the bench on both netlists from four starts),
size, equiv, structure, crossings, placement, macros, grid, routing (no router marker, no open or
short), DRC (0 violations), LVS, corners, parasitics, constrained, exceptions, sdc and goals.

The second run, at commit 3975e5d::

    SIGNOFF OPEN sylph_ce (not signed off): 23 passed; open: rtl, slack, clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Power and drop pass there too, mutants catch 27 of 30 and 18 of 20, and every other figure equals
the first run's. It wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ps)
     - +2.0
     - +131.4
     - +177.1
   * - Hold slack, func (ps)
     - +16.1
     - +10.3
     - +1.2
   * - Hold slack, shift (ps)
     - -99.9
     - -66.9
     - -49.4
   * - Mean register clock arrival, core_clk (ps)
     - 478
     - 352
     - 280

The worst functional setup path at SS is a Booth product of lane 2, launched and captured behind
the lane's coarse gate and a synthesized gate (sign-off's timing/func/SS/setup.rpt)::

    Startpoint: g_lane[2].u_lane.wi_op[11]$_DFFE_PP_
    Endpoint: g_lane[2].u_lane.prod_ii[14]$_DFFE_PP_
        0.5284 ^ g_lane[2].u_lane.wi_op[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.6417 v place13544/Y (BUFx8_ASAP7_75t_SL)      fanout 47
        1.3972   data arrival time
        0.0020   slack (MET)

Other figures: 70,642 placed cells (51,583 logic cells), 9,627 um2 of cell area, 58.7% final
utilization, SLVT 11.35% of cells, 95.0% of flip-flops gated, clock skew 170 ps, wire on M2 to M7
only (M7 726 um).

Diagnosis
---------

- Power and drop: the power runs clocked the register port at 3 ns, faster than signed off. The
  fifth-load, idle and full-load programs now run it at 10 ns (commit 0bb1d24), which
  changes only their cfg programs. Their power and drop then pass, see below.
- rtl: register matching fails around the schedule's segment state, which synthesis recodes
  (u_sched.seg[3] and seg[4] exist only in the netlist), and around est_win. The unmatched registers
  start from unrelated states in the check's random runs, so everything that they feed differs.
  The bench passes on both netlists from random starts, and equiv proves the final netlist equal
  to the synthesized one, so we read it as a matching failure, not yet proved. Synthesis is to keep
  register names and state encodings.
- Shift hold: the 22 endpoints are the enable pins of synthesized clock gates, reached from
  scan_en. The flow times scan_en against core_clk from the tree's mean arrival, while the gates
  sit 100 to 400 ps up the tree, so its hold repair did not see these paths as shift mode does.
- Port skew: the reset pin has a budget, so every register that it resets synchronously is a port
  register, 584 in all, and the tree spreads them over about 130 ps at SS.
- Clock slew: the SRAM clock pins are hung after the tree on the leaf net of their nearest register,
  and the added wire slows that net's edges to 202 ps.
- Port buffers: the scan stitch rewires the scan inputs after the flow buffered the ports, so 32
  ports reach logic without a buffer, and two scan inputs exceed the slew limit.
- The ECO stage (flow/eco/eco.tcl) found setup met (+2.0 ps) and hold 6.4 ps short at its 10 ps
  margin, inserted 13 hold buffers, tore up 1,377 nets and crashed with a segmentation fault in the
  incremental detailed route, after connectivity breaks. It is left out of the chain to the final
  stage.

Power and drop at TT
--------------------

``signoff run --only power,ir -D load=NAME`` for each workload, on the same database (commit
0bb1d24, programs at 10 ns on the register port). scripts/power_ratios.py and
scripts/ir_regions.py read the reports.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - SRAMs (mW)
     - Standard cells (mW)
     - Share of full load
     - Worst drop
   * - Full load
     - 62.56
     - 36.73
     - 25.83
     - 100%
     - 1.79% (12.5 mV)
   * - Fifth load
     - 36.98
     - 29.20
     - 7.78
     - 30.1% (at most 35%)
     - 1.11%
   * - Idle
     - 29.12
     - 26.88
     - 2.25
     - 8.7% (at most 15%)
     - 0.94%

The ratios compare standard-cell power, as the idle target states. On total power, which is mostly
the SRAM models' own clock power, fifth load is 59% and idle 47% of full load. The SRAM views are
typical-only models, so their share is an estimate. The drop at full load by region, worst of VDD
and VSS: SRAM row 1.79%, pilot side 1.21%, lanes 0.91%, east end 0.86%.

Own checks
----------

scripts/own_checks.sh, the last step of the second ``make signoff`` run::

    pass  scan_shift  24 passed, 0 failed
    pass  gating_share  gating_share: 95.00% of 8982 flip-flops gated, limit at least 92.0%: PASS
    pass  vt_share  vt_share: 11.35% of 70642 standard cells are SLVT, limit at most 35.0%: PASS
    pass  floorplan  check_floorplan: all 194 rules pass
    pass  xreset  8 passed, 0 failed
    pass  fifth_load_vcd  fifth_load_vcd: .../own/isolation/lanes.vcd
    pass  operand_isolation  operand_isolation: 0 operand changes in idle lane cycles, limit 0: PASS
    pass  power_ratios  idle 2.246 mW standard cells, 29.124 mW in all, 8.7% of full load (at most 15%) pass
    pass  ir_regions  pass: 0 regions over the limit
    9 passed, 0 failed

Before the scan tracer followed more than 8 buffers on a link, five chains shifted with the right
length but could not be traced in the netlist, and scan_shift failed on them.

What was not run
----------------

The ECO did not complete, so hold at FF rests on the flow's repair alone. The hand-off views were
written (``make views``, check passed) but not compared with anything at a chip level. Hold in
shift mode, port skew, clock slew, port buffers and the RTL comparison stay open in signoff/pending.
