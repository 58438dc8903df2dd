# Sylph-CE

Sylph-CE is the DMRS channel interpolator of one receive antenna. LS pilot estimates arrive from
the west, one DMRS symbol per burst, and are kept in two ping-pong pilot stores. Eight tap-serial
complex MAC lanes with fixed-width Booth multipliers pick, for every group of up to 16 RBs, the best
of four filter candidates by leave-one-out prediction error (pass 1), then interpolate the 12
resource elements of every RB with the winner (pass 2) and send them east. The block is closed
flat on ASAP7 at 1.0625 GHz with four 256x128 and three 256x64 SRAM macros.

![Routed design](runs/routed.png)

The picture shows the routed design of run M (runs/21-run-m.rst): the seven SRAMs in grey
along the south edge, flops coloured by unit (lanes blue, window orange, ingest and stores red,
error select green, output cyan, schedule purple), other cells light blue, pilot pins on the west
edge and estimate pins on the east edge.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/multiplier.rst](doc/multiplier.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip needs in
[doc/integration.rst](doc/integration.rst), with the published pin order in
[doc/pin_order.rst](doc/pin_order.rst).

## Status

Release 1.4 is the current release: the database of run M. It was signed off again at commit
50f1fa4, which adds a test of `STATUS`'s sticky bits to the bench and its fault to sign-off's
faults, on run M built again from an empty build/ (runs/22-status-test.rst). `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 50f1fa4 beside the lock read **SIGNOFF PASS** (30
checks pass, the lock among them) with signoff/pending empty, its idle and fifth-load power runs
pass, and all ten own checks pass. The release run (`signoff run signoff/sylph_ce.toml --release`)
on the same clean checkout read **SIGNOFF PASS** (31 checks pass, runs/signoff.csv's
figures among them). Release 1.4 was first signed off at commit d8f1958 and released at commit
30c046c (runs/21-run-m.rst); the layout, the views and the recorded figures are the same.

What changed for the chip against release 1.3 (run L): the pilot receiver drops the rest of every
burst that runs on past its receiver's close and takes a pilot of another port or symbol as the
next port-symbol, so a burst returns one credit at most (interface note, Pilot input). Firmware,
the pins, the pin order, the outline and the supplies are unchanged. The scan view, the two timing
models and the abstract's obstruction are new: scan patterns and a scan set-up must be made again
from this release's scan view.

Revision 2 (fixed-candidate mode, ID 0x5943_0002) is kept as patches in eco/, which carry the same
repairs; its bench passes and runs in CI. It is **not released** and has no layout of this release.
Its layout scripts (a functional ECO on release 1.2's routed database, runs/19-eco-rev2.rst) stay in
flow/eco/ (all but repair_routed.tcl and apply_swaps.tcl) and scripts/fixed_load_case.py, outside
the build and CI, and run with the Makefile of commit dc0dbfd (`make signoff-eco` there).

Earlier releases stay buildable, each with `make signoff` from an empty build/: release 1.3 (run L)
at commit 183b51b, release 1.2 at commit 2bef19f and release 1.1 (run I) at commit 7685888. At an
older commit the lock check compares the project with today's lock, which has revision 2's limits
file (signoff/sylph_ce_eco.limits.toml) as well, so `signoff lock` there reports that file missing
until it is copied in.

Still open: the drop at fifth load and idle is not analysed; the scan-link wire of the chain
order (27,504 um in run M, 27,521 um in run L) was not brought back near run I's 18,097 um; the
aim of 10% less standard-cell power than release 1.1 is still missed (23.92 against 26.51 mW, 9.8%
less); three mutants of sign-off's draw survive the bench (one in the SRAM read register,
unobservable with the SRAM model; one in the ingest's write buffer, which no legal input reaches;
one that changes no behaviour), listed in runs/21-run-m.rst with no better test; and the power
figures that include the SRAMs are estimates until the SRAMs have power views.

The targets table gives run M's figures, with run L's (release 1.3) where they differ.

The RTL and the outline are frozen (doc/plan.rst, Floorplan): die 225.072 x 140.670 um, core
218.160 x 136.350 um. Four changes came after the freeze, each with its reason: each SRAM's clock
behind its own gate and the core reset registered beside its pin, from run F's reports
(runs/07-sram-clocks.rst, runs/09-port-registers.rst), the two repairs of release 1.3
(runs/20-run-l.rst) and the repair of release 1.4 (runs/21-run-m.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per RB x lanes | at most 288 | 36.0 x 8 = 288 | bench `full_load`, run M |
| First-estimate latency | at most 3,072/8 + 48 = 432 cycles | 407 worst over every symbol of every run | bench, run M |
| Bench, mutants, coverage | sign-off bars | pass: 12 runs, mutants 29 of 30 and 18 of 20 (three survivors, listed in runs/21-run-m.rst), lines 100%, branches 99.4% | run M |
| Faults | each caught | 15 of 15: the 14 review findings' faults and one register fault (runs/22-status-test.rst) | run M, sign-off at 50f1fa4 |
| Bench on both netlists (gatesim) | sign-off | pass, 24 of 24 | run M |
| Setup slack, func | at least 0 | +10.5 ps SS, +254.8 ps TT, +336.3 ps FF (run L +13.4, +263.9, +331.7 ps) | run M |
| Hold slack, func and shift | at least 0 | func and shift alike +25.1 ps SS, +16.6 ps TT, +10.0 ps FF (run L worst +7.8 ps, shift FF) | run M |
| Port registers near the mean arrival | within 47 ps | 21.6 ps worst, SS (run L 15.2 ps) | run M |
| Mean core_clk arrival at the port registers | | 389 ps SS, 298 ps TT, 247 ps FF (run L 383, 296, 247 ps) | run M |
| Clock slew at registers, TT | at most 60 ps | 40.8 ps worst (run L 45.7 ps) | run M |
| Electrical (signal slew, capacitance, port buffers) | sign-off | pass; worst signal slew 289.2 ps at SS against 320 | run M |
| Final netlist against the RTL (rtl) | matched | pass | run M |
| Equivalence, structure, crossings | sign-off | pass | run M |
| DRC, LVS, routing | sign-off | pass, 0 violations | run M |
| Hand-off views held to the rebuilt ones | sign-off | pass, 5 of 5 (LEF, two Liberty models, scan view, pin order) | run M |
| Static IR drop | at most 2.5% per rail | 1.18% (8.3 mV) on VDD, 1.38% (9.7 mV) on VSS (run L 1.37%, 1.51%) | run M, scripts/ir_regions.py |
| Idle power | standard cells at most 15% of full load | 1.34 of 23.92 mW standard cells, 5.6% (run L 1.32 of 24.20 mW, 5.5%); total with SRAM estimates 1.34 of 41.32 mW, 3.2% (estimate) | run M, scripts/power_ratios.py |
| Fifth-load power | at most 35% of full load | 6.64 of 23.92 mW standard cells, 27.8% (run L 6.70 of 24.20 mW, 27.7%); total with SRAM estimates 10.74 of 41.32 mW, 26.0% (estimate); sign-off's totals with the full SRAM figures in every workload, reported only: 26.78 of 50.03 mW | run M, scripts/power_ratios.py |
| Hold buffers | | 1,984, of them 18 on scan links (run L 1,858 and 15) | run M, scripts/hold_buffers.tcl |
| Operand isolation | no operand toggle in an idle lane, fifth load | 0 changes, on the RTL and on the final netlist | run M, scripts/operand_isolation.py |
| Flops behind clock gates | at least 92% | 97.18% of 8,994 | run M, scripts/gating_share.py |
| SLVT share of cells | at most 35% | 14.95% of 58,933 (run L 13.08% of 59,953) | run M, scripts/vt_share.py |
| Utilization at floorplan, outline | 54%, 1.6:1 | 54.0%, 1.600; 196 rules pass | run M, scripts/check_floorplan.py |
| Die area | at most 31,700 um2 | 31,660.9 um2 | run M |
| Cells | 48,000 planned, synthesis at most 1.5 times | 56,184 synthesized (51,514 without buffers and ties, 1.07 times the plan), 58,933 placed with the tree and repair (run L 59,953), cell area 8,659 um2 (run L 8,752) | run M |
| Scan chains | under about 400 flops, one domain | 23 of 379 to 396 (core_clk), 1 of 78 (cfg_clk) | run M, views/sylph_ce_scan.txt |
| Scan shift through every chain | every chain shifts | 24 of 24 on the final netlist, every flop's state as the scan view gives | run M, scripts/scan_shift.sh |
| Four-state reset | no unknown control output after reset | pass at the minimum (41 cycles) and at three edges, fails at two (12 of 12 runs as expected) | run M, tests/xreset |

Run M is the database built by the flow of commit 0eb7f09 from synthesis on, finished by the routed
repair stage, and checked from a clean checkout of d8f1958 with `make signoff
SIGNOFF_ARGS=--record`; the release run followed on a clean checkout of 30c046c, which adds the
figures that run wrote to runs/signoff.csv. Its record is runs/21-run-m.rst. Built again from
commit 50f1fa4 and signed off there, it gave the same views and recorded figures, and the table's
sign-off rows hold at that commit too (runs/22-status-test.rst). runs/signoff.csv also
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
| tests/faults/ | patches that bring back the review findings' faults, and one register fault |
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
