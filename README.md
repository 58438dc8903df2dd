# Sylph-CE

Sylph-CE is the DMRS channel interpolator of one receive antenna. LS pilot estimates arrive from
the west, one DMRS symbol per burst, and are kept in two ping-pong pilot stores. Eight tap-serial
complex MAC lanes with fixed-width Booth multipliers pick, for every group of up to 16 RBs, the best
of four filter candidates by leave-one-out prediction error (pass 1), then interpolate the 12
resource elements of every RB with the winner (pass 2) and send them east. The block is closed
flat on ASAP7 at 1.0625 GHz with four 256x128 and three 256x64 SRAM macros.

![Routed design](runs/routed.png)

The picture shows the routed design of run L (runs/20-run-l.rst): the seven SRAMs in grey
along the south edge, flops coloured by unit (lanes blue, window orange, ingest and stores red,
error select green, output cyan, schedule purple), other cells light blue, pilot pins on the west
edge and estimate pins on the east edge.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/multiplier.rst](doc/multiplier.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip needs in
[doc/integration.rst](doc/integration.rst), with the published pin order in
[doc/pin_order.rst](doc/pin_order.rst).

## Status

Release 1.3 is the current release: the database of run L, signed off from commit 519ac6a and
released from commit 183b51b. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 519ac6a
beside the lock read **SIGNOFF PASS** (30 checks pass, the lock among them) with signoff/pending
empty, its idle and fifth-load power runs pass, and all ten own checks pass. The release run
(`signoff run signoff/sylph_ce.toml --release`) on a clean checkout of 183b51b read **SIGNOFF
PASS** (31 checks pass, runs/signoff.csv's figures among them) (runs/20-run-l.rst).

Release 1.3 is release 1.2 (run K, runs/18-run-k.rst) with two repairs in the RTL, built again by
the same flow from synthesis on:

- A `COEF_WRITE` that a core reset interrupts, held while the engine is busy or committed with its
  request still high, is repeated after the reset and now stores the master's word at the
  master's address. Release 1.2 cleared the coefficient staging with the reset, so the repeat wrote
  zeros to coefficient word 0. The staging now reads its reset values after a core reset and takes
  them when the first register transfer after the reset completes.
- The rest of a burst whose allocation does not fit is dropped and counted, up to a cycle without a
  pilot, a pilot with `pil_first` or the pilot with `pil_last`. Release 1.2 started a new one-RB
  symbol, with its credit, each time the credit came back during such a burst.

The interface note states both rules (Resets, Pilot input). The bench's new run `repairs` checks
both, and fails on release 1.2's RTL. The flow changed in one place: the routed repair also swaps
logic cells that drive more than 280 ps of slew at SS (run L's first sign-off failed on one pin at
322.8 ps against 320). Against run K, run L's setup slack at SS is +13.4 ps (+10.3), hold at worst
+7.8 ps (+8.1, shift FF), cell area 8,752 um2 (8,902) and routed wire 396,806 um (402,259).
The hand-off views changed: the scan view (chains restitched in the new tree's order, so patterns
made from release 1.2's view load wrong values), the two models, and the abstract's obstruction;
the pins and the pin order did not.

Revision 2 (fixed-candidate mode, ID 0x5943_0002) is kept as patches in eco/, which now carry the
same repairs; its bench passes and runs in CI. It is **not released** and has no layout of release
1.3. Its layout was a functional ECO on release 1.2's routed database that failed routing and DRC on
corner-to-corner spacing (runs/19-eco-rev2.rst); that job is deferred. Its layout scripts stay in
flow/eco/ (all but repair_routed.tcl and apply_swaps.tcl) and scripts/fixed_load_case.py, outside
the build and CI, and run with the Makefile of commit dc0dbfd (`make signoff-eco` there).

Earlier releases stay buildable: release 1.2 at commit 2bef19f and release 1.1 (run I) at commit
7685888, each with `make signoff` from an empty build/. At an older commit the lock check compares
the project with today's lock, which has revision 2's limits file
(signoff/sylph_ce_eco.limits.toml) as well, so `signoff lock` there reports that file missing until
it is copied in.

Still open: the drop at fifth load and idle is not analysed; the scan-link wire of the chain
order (27,521 um in run L, 28,080 um in run K) was not brought back near run I's 18,097 um; the
aim of 10% less standard-cell power than release 1.1 is still missed (24.20 against 26.51 mW, 8.7%
less); three mutants of sign-off's draw survive the bench (one in the SRAM read register, one in
the ingest's write buffer, one that changes no behaviour), listed in runs/20-run-l.rst with no
better test yet; and the power figures that include the SRAMs are estimates until the SRAMs have
power views.

The targets table gives run L's figures, with run K's (release 1.2) where they differ.

The RTL and the outline are frozen (doc/plan.rst, Floorplan): die 225.072 x 140.670 um, core
218.160 x 136.350 um. Three changes came after the freeze, each with its reason: each SRAM's clock
behind its own gate and the core reset registered beside its pin, from run F's reports
(runs/07-sram-clocks.rst, runs/09-port-registers.rst), and the two repairs of release 1.3
(runs/20-run-l.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per RB x lanes | at most 288 | 36.0 x 8 = 288 | bench `full_load`, run L |
| First-estimate latency | at most 3,072/8 + 48 = 432 cycles | 407 worst over every symbol of every run | bench, run L |
| Bench, mutants, coverage | sign-off bars | pass: 12 runs (`repairs` new), mutants 29 of 30 and 18 of 20 (three survivors, listed in runs/20-run-l.rst), lines 100%, branches 99.4% | run L |
| Review faults | each caught | 14 of 14 | run L |
| Bench on both netlists (gatesim) | sign-off | pass, 24 of 24 | run L |
| Setup slack, func | at least 0 | +13.4 ps SS, +263.9 ps TT, +331.7 ps FF (run K +10.3, +260.9, +330.8 ps) | run L |
| Hold slack, func and shift | at least 0 | func +25.5 ps SS, +12.6 ps TT, +9.1 ps FF; shift +23.2 ps SS, +11.4 ps TT, +7.8 ps FF (run K worst +8.1 ps, shift FF) | run L |
| Port registers near the mean arrival | within 47 ps | 15.2 ps worst, SS (run K 34.9 ps) | run L |
| Mean core_clk arrival at the port registers | | 383 ps SS, 296 ps TT, 247 ps FF (run K 393, 301, 249 ps) | run L |
| Clock slew at registers, TT | at most 60 ps | 45.7 ps worst (run K 50.0 ps) | run L |
| Electrical (signal slew, capacitance, port buffers) | sign-off | pass; worst signal slew 307.6 ps at TT against 320 | run L |
| Final netlist against the RTL (rtl) | matched | pass | run L |
| Equivalence, structure, crossings | sign-off | pass | run L |
| DRC, LVS, routing | sign-off | pass, 0 violations | run L |
| Hand-off views held to the rebuilt ones | sign-off | pass, 5 of 5 (LEF, two Liberty models, scan view, pin order) | run L |
| Static IR drop | at most 2.5% per rail | 1.37% (9.6 mV) on VDD, 1.51% (10.6 mV) on VSS (run K 1.31%, 1.43%) | run L, scripts/ir_regions.py |
| Idle power | standard cells at most 15% of full load | 1.32 of 24.20 mW standard cells, 5.5% (run K 1.74 of 25.07 mW, 6.9%); total with SRAM estimates 1.32 of 41.60 mW, 3.2% (estimate) | run L, scripts/power_ratios.py |
| Fifth-load power | at most 35% of full load | 6.70 of 24.20 mW standard cells, 27.7% (run K 7.21 of 25.07 mW, 28.8%); total with SRAM estimates 10.80 of 41.60 mW, 25.9% (estimate); sign-off's totals with the full SRAM figures in every workload, reported only: 26.84 of 50.34 mW | run L, scripts/power_ratios.py |
| Hold buffers | | 1,858, of them 15 on scan links (run K 2,020 and 20) | run L, scripts/hold_buffers.tcl |
| Operand isolation | no operand toggle in an idle lane, fifth load | 0 changes, on the RTL and on the final netlist | run L, scripts/operand_isolation.py |
| Flops behind clock gates | at least 92% | 97.18% of 8,994 (run K 94.97% of 8,992) | run L, scripts/gating_share.py |
| SLVT share of cells | at most 35% | 13.08% of 59,953 (run K 14.15% of 61,907) | run L, scripts/vt_share.py |
| Utilization at floorplan, outline | 54%, 1.6:1 | 54.0%, 1.600; 196 rules pass | run L, scripts/check_floorplan.py |
| Die area | at most 31,700 um2 | 31,660.9 um2 | run L |
| Cells | 48,000 planned, synthesis at most 1.5 times | 56,054 synthesized (51,384 without buffers and ties, 1.07 times the plan), 59,953 placed with the tree and repair (run K 61,907), cell area 8,752 um2 (run K 8,902) | run L |
| Scan chains | under about 400 flops, one domain | 23 of 382 to 396 (core_clk), 1 of 78 (cfg_clk) | run L, views/sylph_ce_scan.txt |
| Scan shift through every chain | every chain shifts | 24 of 24 on the final netlist, every flop's state as the scan view gives | run L, scripts/scan_shift.sh |
| Four-state reset | no unknown control output after reset | pass at the minimum (41 cycles) and at three edges, fails at two (12 of 12 runs as expected) | run L, tests/xreset |

Run L is the database built by the flow of commit 519ac6a from synthesis on, finished by the routed
repair stage, and checked from a clean checkout of that commit with `make signoff
SIGNOFF_ARGS=--record`; the release run followed on a clean checkout of 183b51b, which adds the
figures that run wrote to runs/signoff.csv. Its record is runs/20-run-l.rst. runs/signoff.csv also
keeps the figures of revision 2's ECO sign-off (rows sylph_ce_eco, runs/19-eco-rev2.rst). Figures
that rest on the SRAMs' typical-only views or on their specification figures (their power, the drop
and the timing around them) are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD-flow-scripts with
the ASAP7 platform under `$FLOW_HOME`, Yosys with its slang front end, OpenROAD, Verilator, Icarus
Verilog and Python 3 with numpy and pytest. Only a SIGNOFF PASS from `signoff` counts as signed off.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `sylph_ce` |
| model/ | bit-exact Python reference model |
| tests/bench/ | self-checking top-level testbench |
| tests/cases/ | bench programs and expected results, generated by tests/gen_cases.py |
| tests/models/ | behavioural models of the two SRAM macros |
| tests/unit/, tests/xreset/ | unit benches and the four-state reset simulation |
| constraints/ | SDC by mode: func.sdc and shift.sdc for sign-off, flow.sdc for the flow |
| flow/ | flow configuration, synthesis script, floorplan, grid, scan, clock-tree and repair hooks, routed repair stage (flow/eco/repair_routed.tcl, apply_swaps.tcl); flow/eco/ also keeps revision 2's comparison, patch, placement, routing and hold steps, which run at commit dc0dbfd |
| eco/ | revision 2's RTL and test patches over rtl/, tests/ and model/, and its design file |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks (floorplan and scan rules, scan shift, shares, power ratios, drop by region), hand-off views, layout picture |
| views/ | the committed hand-off views: LEF abstract, the SS and FF Liberty models and the scan chain order; views/eco/ holds the models and scan chain order of revision 2's ECO on release 1.2, not for tape-out |
| tests/faults/ | patches that bring back the review findings' faults |
| runs/ | run table, run records and the layout picture |

## Build

`make place` runs synthesis, floorplan and placement into `build/` (a stage reruns only when the
content of its inputs changes). `make final` goes on through the clock tree, routing, the ECO
stage and the GDS. `make signoff` builds to GDS and runs the whole sign-off, the idle and
fifth-load power runs and the project's own checks (scripts/own_checks.sh). `make views` writes
the hand-off views (GDS, LEF, netlists, Liberty and SPEF at both corners, mode SDCs, pin order)
into `build/views` and checks them against the database; `make views-commit` copies the LEF, the
two Liberty models, the scan view and the pin order to `views/` and `doc/`, which sign-off holds to the rebuilt
ones. The release run is `signoff run signoff/sylph_ce.toml --release`. `make picture` and
`make picture-routed` redraw the layout pictures.

Revision 2: `make eco-src` copies rtl/, tests/ and model/ to build/eco/src and applies the patches
in eco/, and `make lint-signoff-eco` runs its lock, design and bench checks
(signoff/sylph_ce_eco.toml). Its layout steps are not built from this commit (Status).

## Test

    make ci

runs the model tests, checks that tests/cases is what tests/gen_cases.py generates, runs sign-off's
lock, design, bench, mutants and coverage checks, revision 2's lock, design and bench checks, the
flow through global placement, the early sign-off on that placement, the floorplan check and the
power-source check (16 minutes on a clean clone of commit a851172 with 8 threads).
