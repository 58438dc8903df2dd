# Sylph-CE

Sylph-CE is the DMRS channel interpolator of one receive antenna. LS pilot estimates arrive from
the west, one DMRS symbol per burst, and are kept in two ping-pong pilot stores. Eight tap-serial
complex MAC lanes with fixed-width Booth multipliers pick, for every group of up to 16 RBs, the best
of four filter candidates by leave-one-out prediction error (pass 1), then interpolate the 12
resource elements of every RB with the winner (pass 2) and send them east. The block is closed
flat on ASAP7 at 1.0625 GHz with four 256x128 and three 256x64 SRAM macros.

![Routed design](runs/routed.png)

The picture shows the routed design of run I (runs/16-run-i.rst): the seven SRAMs in grey
along the south edge, flops coloured by unit (lanes blue, window orange, ingest and stores red,
error select green, output cyan, schedule purple), other cells light blue, pilot pins on the west
edge and estimate pins on the east edge.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/multiplier.rst](doc/multiplier.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip needs in
[doc/integration.rst](doc/integration.rst), with the published pin order in
[doc/pin_order.rst](doc/pin_order.rst).

## Status

Release 1.1 is the database of run I, released from commit 7685888, and it is **signed off**:
`make signoff SIGNOFF_ARGS=--record` from a clean checkout ended in SIGNOFF PASS (29 checks pass;
not applicable: lock, frozen, antenna, levels, record), the release run
`signoff run signoff/sylph_ce.toml --release` on the same checkout in SIGNOFF PASS (30 pass, record
among them), all ten of the project's own checks pass, and [signoff/pending](signoff/pending) is
empty (runs/16-run-i.rst).

Release 1.0 (run H, commit 79a7b13) was not signed off. Run I closes its two items at their
cause:

- Clock slew: in run H one register hung on a branch net of the tree and read 71.2 ps at TT
  against 60 ps. The tree stage now takes every register off branch nets and moves registers to a
  nearer sibling leaf before it centres the leaf buffers (flow/hooks/cts_leaf.tcl). Run I's worst
  register clock pin reads 44.6 ps at TT, and sign-off's clock skew fell from 101.7 to 51.4 ps.
- Power ratios: the SRAMs' figures for IR are full-load figures. scripts/power_ratios.py now
  counts each SRAM at its figure scaled by its accesses in each workload (the pulses of its gated
  clock, from that workload's activity on the final netlist), in the full-load denominator and in
  the fifth-load and idle numerators alike (doc/plan.rst, Clock gating and power). Sign-off's
  totals, which add the full figures to every workload, are printed beside as reported only.

The RTL and the outline are frozen (doc/plan.rst, Floorplan): die 225.072 x 140.670 um, core
218.160 x 136.350 um. Two changes came after the freeze, each with its reason from run F's
reports: each SRAM's clock behind its own gate, and the core reset registered beside its pin
(runs/07-sram-clocks.rst, runs/09-port-registers.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per RB x lanes | at most 288 | 36.0 x 8 = 288 | bench `full_load`, run I |
| First-estimate latency | at most 3,072/8 + 48 = 432 cycles | 407 worst over every symbol of every run | bench, run I |
| Bench, mutants, coverage | sign-off bars | pass: mutants 29 of 30 and 18 of 20, lines 100%, branches 99.4% | run I |
| Review faults | each caught | 14 of 14 | run I |
| Bench on both netlists (gatesim) | sign-off | pass | run I |
| Setup slack, func | at least 0 | +1.2 ps SS, +252.9 ps TT, +308.8 ps FF | run I |
| Hold slack, func and shift | at least 0 | func +15.1 ps SS, +14.4 ps TT, +10.1 ps FF; shift +15.1 ps SS, +8.8 ps TT, +6.1 ps FF | run I |
| Port registers near the mean arrival | within 47 ps | 17.9 ps worst (run H 24.9 ps) | run I |
| Clock skew | | 51.4 ps (run H 101.7 ps, run G 83.6 ps) | run I |
| Clock slew at registers, TT | at most 60 ps | 44.6 ps worst, 0 of 8,992 pins over (run H 71.2 ps at 1 pin) | run I |
| Final netlist against the RTL (rtl) | matched | pass | run I |
| Equivalence, structure, crossings | sign-off | pass | run I |
| DRC, LVS, routing | sign-off | pass, 0 violations | run I |
| Static IR drop | at most 2.5% per rail | 2.19% worst (15.3 mV, SRAM row), 0.70% pilot side, 0.83% lanes, 0.91% east end (estimate: full SRAM figures) | run I, scripts/ir_regions.py |
| Idle power | standard cells at most 15% of full load | 2.30 of 26.51 mW standard cells, 8.7%; total with SRAM estimates 2.30 of 43.91 mW, 5.2% (estimate) | run I, scripts/power_ratios.py |
| Fifth-load power | at most 35% of full load | 7.98 of 26.51 mW standard cells, 30.1%; total with SRAM estimates 12.08 of 43.91 mW, 27.5% (estimate); sign-off's totals with the full SRAM figures in every workload, reported only: 28.13 of 52.64 mW | run I, scripts/power_ratios.py |
| Operand isolation | no operand toggle in an idle lane, fifth load | 0 changes, on the RTL and on the final netlist | run I, scripts/operand_isolation.py |
| Flops behind clock gates | at least 92% | 94.97% of 8,992 | run I, scripts/gating_share.py |
| SLVT share of cells | at most 35% | 11.87% of 72,891 | run I, scripts/vt_share.py |
| Utilization at floorplan, outline | 54%, 1.6:1 | 54.1%, 1.600 | run I, scripts/check_floorplan.py |
| Die area | at most 31,700 um2 | 31,660.9 um2 | run I |
| Cells | 48,000 planned, synthesis at most 1.5 times | 56,453 synthesized (51,562 logic cells, 1.07 times the plan), 72,891 placed with the tree and repair | run I |
| Scan chains | under about 400 flops, one domain | 23 of 387 to 388 (core_clk), 1 of 78 (cfg_clk) | run I |
| Scan shift through every chain | every chain shifts | 24 of 24 on the final netlist | run I, scripts/scan_shift.sh |
| Four-state reset | no unknown control output after reset | pass at the minimum (41 cycles) and at three edges, fails at two | run I, tests/xreset |

Run I is the database built from the clock-tree stage on at commit 0856522 (placement and
everything before it are run H's), finished by the ECO stage, and signed off from a clean checkout
at commit 7685888 with `make signoff SIGNOFF_ARGS=--record`; the release run followed on the same
checkout. Its record is runs/16-run-i.rst, and runs/signoff.csv holds the figures that the
sign-off run wrote. Run H (runs/15-run-h.rst) is the run before it. Figures that rest on the SRAMs'
typical-only views or on their specification figures (their power, the drop and the timing around
them) are estimates.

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
| views/ | the committed hand-off views: LEF abstract and the SS and FF Liberty models |
| tests/faults/ | patches that bring back the review findings' faults |
| runs/ | run table, run records and the layout picture |

## Build

`make place` runs synthesis, floorplan and placement into `build/` (a stage reruns only when the
content of its inputs changes). `make final` goes on through the clock tree, routing, the ECO
stage and the GDS. `make signoff` builds to GDS and runs the whole sign-off, the idle and
fifth-load power runs and the project's own checks (scripts/own_checks.sh). `make views` writes
the hand-off views (GDS, LEF, netlists, Liberty and SPEF at both corners, mode SDCs, pin order)
into `build/views` and checks them against the database; `make views-commit` copies the LEF, the
two Liberty models and the pin order to `views/` and `doc/`, which sign-off holds to the rebuilt
ones. The release run is `signoff run signoff/sylph_ce.toml --release`. `make picture` and
`make picture-routed` redraw the layout pictures.

## Test

    make ci
