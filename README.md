# Sylph-CE

Sylph-CE is the DMRS channel interpolator of one receive antenna. LS pilot estimates arrive from
the west, one DMRS symbol per burst, and are kept in two ping-pong pilot stores. Eight tap-serial
complex MAC lanes with fixed-width Booth multipliers pick, for every group of up to 16 RBs, the best
of four filter candidates by leave-one-out prediction error (pass 1), then interpolate the 12
resource elements of every RB with the winner (pass 2) and send them east. The block is closed
flat on ASAP7 at 1.0625 GHz with four 256x128 and three 256x64 SRAM macros.

![Routed design](runs/routed.png)

The picture shows the routed design (runs/06-first-full-run.rst): the seven SRAMs in grey along the
south edge, flops coloured by unit (lanes blue, window orange, ingest and stores red, error select
green, output cyan, schedule purple), other cells light blue, pilot pins on the west edge and
estimate pins on the east edge.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/multiplier.rst](doc/multiplier.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip needs in
[doc/integration.rst](doc/integration.rst).

## Status

The RTL and the outline are frozen (doc/plan.rst, Floorplan): die 225.072 x 140.670 um, core
218.160 x 136.350 um, 54.1% utilized at floorplan. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

The design is routed and streamed to GDS, and has had its first whole sign-off run (run F). It is
not signed off: the verdict is SIGNOFF OPEN, with six sign-off items and the planned cell count in
[signoff/pending](signoff/pending). Functional mode meets setup and hold at SS, TT and FF with
extracted parasitics. Open are hold in shift mode (22 endpoints, scan_en into synthesized clock
gates), the port registers' spread around the mean clock arrival, clock slew beside the SRAMs,
buffers on the scan ports, and the register-by-register comparison with the RTL. The ECO stage on
the routed database crashed in its detailed route and is not yet part of the flow. The block is one
flat level, so sign-off's timing is its flat timing; the project has no second timer. Sign-off's
clocks check measures every port register against the mean arrival at every corner, so the
project has no script of its own for that either.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per RB x lanes | at most 288 | 36.0 x 8 = 288 | bench `full_load`, sign-off run F |
| First-estimate latency | at most 3,072/8 + 48 = 432 cycles | 407 worst over every symbol of every run | bench, run F |
| Bench, mutants, coverage | sign-off bars | pass: mutants 27 of 30 and 18 of 20, lines 100%, branches 99.4% | run F |
| Bench on both netlists (gatesim) | sign-off | pass, four starts each | run F |
| Setup slack, func | at least 0 | +2.0 ps SS, +131.4 ps TT, +177.1 ps FF | run F |
| Hold slack, func | at least 0 | +16.1 ps SS, +10.3 ps TT, +1.2 ps FF | run F |
| Hold slack, shift | at least 0 | -99.9 ps SS, -49.4 ps FF, 22 endpoints (open) | run F |
| Port registers near the mean arrival | within 47 ps | 75.8 ps worst, 443 of 584 over at SS (open) | run F |
| Clock slew at registers, TT | at most 60 ps | 201.8 ps at 20 pins beside the SRAMs (open) | run F |
| Final netlist against the RTL (rtl) | proved or matched | 653 registers unmatched or different (open) | run F |
| Equivalence, structure, crossings | sign-off | pass | run F |
| DRC, LVS, routing | sign-off | pass, 0 violations | run F |
| Static IR drop | at most 2.5% per rail | 1.79% worst (SRAM row), 0.91% lanes | run F power runs, scripts/ir_regions.py |
| Idle standard-cell power | at most 15% of full load | 2.25 of 25.83 mW, 8.7% | run F power runs, scripts/power_ratios.py |
| Fifth-load power | at most 35% of full load | 7.78 of 25.83 mW standard cells, 30.1% (59% with the SRAM models) | run F power runs, scripts/power_ratios.py |
| Operand isolation | no operand toggle in an idle lane, fifth load | 0 changes (RTL simulation) | scripts/operand_isolation.py, run F |
| Flops behind clock gates | at least 92% | 95.0% of 8,982, routed | scripts/gating_share.py on run F |
| SLVT share of cells | at most 35% | 11.35% of 70,642, routed | scripts/vt_share.py on run F |
| Utilization at floorplan, outline | 54%, 1.6:1 | 54.1%, 1.600 | scripts/check_floorplan.py, run F |
| Cells | about 48,000 planned | 56,539 synthesized (51,583 logic cells), 70,642 placed with the tree and repair | run F |
| Scan chains | under about 400 flops, one domain | 23 of 387 to 388 (core_clk), 1 of 78 (cfg_clk) | run F |
| Scan shift through every chain | every chain shifts | 24 of 24 on the final netlist | scripts/scan_shift.sh on run F |
| Four-state reset | no unknown control output after reset | pass at the minimum reset and at two edges | tests/xreset, run F |

Run F is the database built at commit 49e8917 and signed off at commit 3975e5d; its record is
runs/06-first-full-run.rst, and runs/signoff.csv holds the figures that the sign-off run wrote.
Figures that rest on the SRAMs' typical-only views (their power and the timing around them) are
estimates.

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
| flow/ | flow configuration, synthesis script, floorplan, grid, scan, clock-tree and repair hooks, ECO script |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks (floorplan and scan rules, scan shift, shares, power ratios, drop by region), hand-off views, layout picture |
| runs/ | run table, run records and the layout picture |

## Build

`make place` runs synthesis, floorplan and placement into `build/` (a stage reruns only when the
content of its inputs changes). `make signoff` builds to GDS and runs the whole sign-off, the
idle and fifth-load power runs and the project's own checks (scripts/own_checks.sh). `make views`
writes the hand-off views (doc/integration.rst). `make picture` and `make picture-routed` redraw
the layout pictures.

## Test

    make ci
