# Sylph-CE

Sylph-CE is the DMRS channel interpolator of one receive antenna. LS pilot estimates arrive from
the west, one DMRS symbol per burst, and are kept in two ping-pong pilot stores. Eight tap-serial
complex MAC lanes with fixed-width Booth multipliers pick, for every group of up to 16 RBs, the best
of four filter candidates by leave-one-out prediction error (pass 1), then interpolate the 12
resource elements of every RB with the winner (pass 2) and send them east. The block is closed
flat on ASAP7 at 1.0625 GHz with four 256x128 and three 256x64 SRAM macros.

![Routed design](runs/routed.png)

The picture shows the routed design of run K (runs/18-run-k.rst): the seven SRAMs in grey
along the south edge, flops coloured by unit (lanes blue, window orange, ingest and stores red,
error select green, output cyan, schedule purple), other cells light blue, pilot pins on the west
edge and estimate pins on the east edge.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/multiplier.rst](doc/multiplier.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and what the chip needs in
[doc/integration.rst](doc/integration.rst), with the published pin order in
[doc/pin_order.rst](doc/pin_order.rst).

## Status

Release 1.2 is the current release: the database of run K, released from commit 2bef19f and
**signed off**. `make signoff SIGNOFF_ARGS=--record` from a clean checkout at 2bef19f read SIGNOFF
PASS (29 checks pass) with signoff/pending empty, the release run on the same checkout read SIGNOFF
PASS (30 checks pass), and all ten own checks pass (runs/18-run-k.rst). Run K is run J's flow
(runs/17-run-j.rst) with one fix in the power grid: the core's M5 straps now reach the first rail
above each SRAM, which in run J was fed only at one end and gave a static drop of 3.08% on VDD.
Against release 1.1 (run I):

- Clock tree: the tree builder padded every branch to its own latency estimate, about 100 ps past
  the deepest branch, and added 762 dummy loads. The tree stage now removes that padding and pads
  from measured arrivals, drives the root from a strong buffer at the core_clk pin, and builds the
  tree of SLVT buffers and SLVT clock gates in larger clusters (flow/hooks/cts_repair.tcl,
  flow/config.mk). The mean core_clk arrival at the port registers at SS fell from 547 to 393 ps,
  and the tree, delay and balance buffers from 1,718 to 1,511.
- Scan chains are stitched again after the tree in clock-tree order, so that a scan link joins
  flops of one leaf, or a later leaf to an earlier one (flow/scan/restitch.tcl). Hold buffers fell
  from 11,854 to 2,020, on scan links from 8,476 to 20. The new order and polarity of every chain
  is a hand-off view, views/sylph_ce_scan.txt: patterns made from release 1.1 load wrong values.
- Hold repair has a margin for each mode (15 ps functional, 5 ps scan links), and the routed ECO
  keeps 10 ps of setup at SS.
- Standard-cell power at full load fell by 5.4% (26.51 to 25.07 mW), which meets the bar of 5% and
  misses the aim of 10%: what is left is mostly the registers and the datapath, which the frozen
  RTL keeps (runs/18-run-k.rst, Where the 10% aim stops). Cells placed fell from 72,891 to 61,907
  and cell area from 9,802 to 8,902 um2.

Release 1.2's sign-off was repeated with the ECO's commits in the tree: `make signoff-base
SIGNOFF_ARGS=--record` from a clean checkout of 5d48a79 beside the lock read SIGNOFF PASS (30 checks,
lock among them) with its figures unchanged, and its power runs and own checks (10 of 10) pass.

Revision 2 (fixed-candidate mode, ID 0x5943_0002) is built as a functional ECO on release 1.2's
routed database and is **not released**: its sign-off fails on routing (runs/19-eco-rev2.rst).
The ECO keeps release 1.2's layout: it adds 752 cells (745 for the patch's cones, its 26 new flops
and their D-side enables, and 7 hold buffers), removes 458, moves none and reroutes 2,228 nets.
The whole sign-off of its first database passed 28 checks (bench with the new `fixed` run,
gate simulation, equivalence, frozen, the 14 faults, timing with setup +11.0 ps at SS and hold
+6.4 ps at worst, power with standard cells within 0.6% of run K's at every load, drop, views). Of the own
checks, seven passed at once and three after the checks themselves were mended (the reset bench's
written-in ID, the floorplan's database, the report's second database). What fails is the routing of the patch: the scratch session that routes only the
changed nets does not hold its wires to corner-to-corner spacing against the held nets (406
markers in the current database, and the deck's M2.S.6 and M3.S.6). The first database also had
stubs of nets that lost a pin to the patch (13 LVS shorts); the flow now routes those nets again,
and LVS passes. Both misses stand in signoff/pending and runs/19-eco-rev2.rst. Release 1.2 stays
the current release, and the views under views/eco are not for tape-out.

Release 1.1 (run I, runs/16-run-i.rst) stays buildable as the earlier release: check out commit
7685888 and run `make signoff`, which builds it from an empty build/ and runs its whole sign-off. Release 1.2 is built and signed off from this commit by the same `make signoff`. At an older commit the lock check compares the project with today's lock, which has the ECO's limits file (signoff/sylph_ce_eco.limits.toml) as well, so `signoff lock` there reports that file missing until it is copied in. Run I was
rebuilt that way, and its ECO result and its three sign-off power runs equalled its record.

Still open: the drop at fifth load and idle is not analysed, the scan-link wire of the new chain
order (28,080 um in run K, as in run J, against 18,097 um in run I) was not brought back near run I's, and the
power figures that include the SRAMs are estimates until the SRAMs have power views.

The targets table gives run K's figures, with run I's where they differ.

The RTL and the outline are frozen (doc/plan.rst, Floorplan): die 225.072 x 140.670 um, core
218.160 x 136.350 um. Two changes came after the freeze, each with its reason from run F's
reports: each SRAM's clock behind its own gate, and the core reset registered beside its pin
(runs/07-sram-clocks.rst, runs/09-port-registers.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per RB x lanes | at most 288 | 36.0 x 8 = 288 | bench `full_load`, run K |
| First-estimate latency | at most 3,072/8 + 48 = 432 cycles | 407 worst over every symbol of every run | bench, run K |
| Bench, mutants, coverage | sign-off bars | pass: mutants 29 of 30 and 18 of 20, lines 100%, branches 99.4% | run K |
| Review faults | each caught | 14 of 14 | run K |
| Bench on both netlists (gatesim) | sign-off | pass | run K |
| Setup slack, func | at least 0 | +10.3 ps SS, +260.9 ps TT, +330.8 ps FF (run I +1.2, +252.9, +308.8 ps) | run K |
| Hold slack, func and shift | at least 0 | func +22.9 ps SS, +16.5 ps TT, +10.0 ps FF; shift +10.5 ps SS, +8.4 ps TT, +8.1 ps FF (run I worst +6.1 ps, shift FF) | run K |
| Port registers near the mean arrival | within 47 ps | 34.9 ps worst (run I 17.9 ps) | run K |
| Mean core_clk arrival at the port registers | | 393 ps SS, 301 ps TT, 249 ps FF (run I 547, 400, 317 ps) | run K |
| Clock skew | | 57.7 ps (run I 51.4 ps) | run K |
| Clock slew at registers, TT | at most 60 ps | 50.0 ps worst (run I 44.6 ps) | run K |
| Final netlist against the RTL (rtl) | matched | pass | run K |
| Equivalence, structure, crossings | sign-off | pass | run K |
| DRC, LVS, routing | sign-off | pass, 0 violations | run K |
| Hand-off views held to the rebuilt ones | sign-off | pass, 5 of 5 (LEF, two Liberty models, scan view, pin order) | run K |
| Static IR drop | at most 2.5% per rail | 1.31% (9.2 mV) on VDD, 1.43% (10.0 mV) on VSS (run I 2.19%; run J 3.08% on VDD at a row end beside an SRAM) | run K, scripts/ir_regions.py |
| Idle power | standard cells at most 15% of full load | 1.74 of 25.07 mW standard cells, 6.9% (run I 2.30 of 26.51 mW, 8.7%); total with SRAM estimates 1.74 of 42.47 mW, 4.1% (estimate) | run K, scripts/power_ratios.py |
| Fifth-load power | at most 35% of full load | 7.21 of 25.07 mW standard cells, 28.8% (run I 7.98 of 26.51 mW, 30.1%); total with SRAM estimates 11.31 of 42.47 mW, 26.6% (estimate); sign-off's totals with the full SRAM figures in every workload, reported only: 27.36 of 51.20 mW | run K, scripts/power_ratios.py |
| Standard-cell power by class | | runs/18-run-k.rst, scripts/power_classes.tcl | runs I, J and K |
| Hold buffers | | 2,020, of them 20 on scan links (run I 11,854 and 8,476) | run K, scripts/hold_buffers.tcl |
| Operand isolation | no operand toggle in an idle lane, fifth load | 0 changes, on the RTL and on the final netlist | run K, scripts/operand_isolation.py |
| Flops behind clock gates | at least 92% | 94.97% of 8,992 | run K, scripts/gating_share.py |
| SLVT share of cells | at most 35% | 14.15% of 61,907 (run I 11.87% of 72,891) | run K, scripts/vt_share.py |
| Utilization at floorplan, outline | 54%, 1.6:1 | 54.1%, 1.600 | run K, scripts/check_floorplan.py |
| Die area | at most 31,700 um2 | 31,660.9 um2 | run K |
| Cells | 48,000 planned, synthesis at most 1.5 times | 56,453 synthesized (51,562 logic cells, 1.07 times the plan), 61,907 placed with the tree and repair (run I 72,891), cell area 8,902 um2 (run I 9,802) | run K |
| Scan chains | under about 400 flops, one domain | 23 of 379 to 395 (core_clk), 1 of 78 (cfg_clk) | run K, views/sylph_ce_scan.txt |
| Scan shift through every chain | every chain shifts | 24 of 24 on the final netlist, every flop's state as the scan view gives | run K, scripts/scan_shift.sh |
| Four-state reset | no unknown control output after reset | pass at the minimum (41 cycles) and at three edges, fails at two (12 of 12 runs as expected) | run K, tests/xreset |

Run K is the database built with the flow of commit 4c10901 from the floorplan on (synthesis is the
same as runs I and J), finished by the ECO stage, and checked from a clean checkout at commit
2bef19f with `make signoff SIGNOFF_ARGS=--record`; the release run followed on the same checkout.
Its record is runs/18-run-k.rst, and runs/signoff.csv holds the figures that the sign-off run
wrote. Figures that rest on the SRAMs' typical-only views or on their specification figures (their
power, the drop and the timing around them) are estimates.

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
| flow/ | flow configuration, synthesis script, floorplan, grid, scan, clock-tree and repair hooks, routed ECO stage; flow/eco/ also holds revision 2's comparison, patch, placement, routing and hold steps |
| eco/ | revision 2's RTL and test patches and its design file |
| signoff/ | sign-off configuration, locked limits and the pending list |
| scripts/ | the project's own checks (floorplan and scan rules, scan shift, shares, power ratios, drop by region), hand-off views, layout picture |
| views/ | the committed hand-off views: LEF abstract, the SS and FF Liberty models and the scan chain order; views/eco/ holds revision 2's models and scan chain order |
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
in eco/. `make eco-final` runs the ECO's chain on release 1.2's final database (eco-synth,
eco-patch, eco-place, eco-route, eco-hold, eco-repair, eco-final, each redone only when its inputs
change), `make eco-views` and `make eco-views-commit` write and commit its views, `make eco-trial`
repeats the routing method's one-buffer trial, and `make picture-eco` draws the layout with the
added cells marked. `make signoff` runs release 1.2's sign-off, then the ECO's
(signoff/sylph_ce_eco.toml), each with its idle and fifth-load power runs and the own checks, and
the full-load power run of revision 2 with FIX set.

## Test

    make ci
