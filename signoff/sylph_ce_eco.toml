# Revision 2, built as a functional ECO on release 1.2's routed database. Design, bench, cases and
# model are the patched copy under build/eco/src (make eco-src). From this commit only its lock,
# design and bench checks run (make lint-signoff-eco): the layout that [files], the goals and the
# rebuilt views judge is built by the Makefile of commit dc0dbfd (make signoff-eco there).
include = ["signoff/sylph_ce_eco.limits.toml", "signoff/sylph_ce.power.toml", "signoff/sylph_ce_eco.frozen.toml"]
name = "sylph_ce_eco"
design = "eco/design.json"

# The power workload is the full-load run; the idle and fifth-load power runs swap it with -D load=NAME,
# and the full-load run with FIX set reads its case from -D cases=DIR (make eco-power-fixed).
[vars]
load = "full_load"
cases = "build/eco/src/tests/cases"

[files]
synth = "build/flow/results/asap7/sylph_ce/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/sylph_ce/eco/6_final.odb"
gds = "build/flow/results/asap7/sylph_ce/eco/6_final.gds"

# ECO TARGETS
# Set from the patch before routing. The new netlist's cones hold 712 cells, with 26 added
# registers and 7 cells of D-side enables: 745 cells. The routed repair only swaps Vt, and 40 cells
# are left for hold buffers. The sweep removes the 458 gates of the old cones that drive nothing.
# Routing rewires the 1,178 nets of the patch (114 of them only lost a pin to the sweep), drops the
# nets of removed cells and tears held nets over added cells or named by the router, and no other
# net: 2,400 in all.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 785

[[goal]]
figure = "cells_removed"
max = 458

[[goal]]
figure = "nets_rerouted"
max = 2400

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tests/models/fakeram_256x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request"]
to = ["u_reg_if.u_request_sync.stage1"]
reason = "register port request, raised and lowered by cfg_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.core_ack"]
to = ["u_reg_if.u_ack_sync.stage1"]
reason = "register port acknowledge, raised and lowered by a core_clk flop"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.write_pin", "u_reg_if.addr_pin", "u_reg_if.wdata_pin"]
to = ["u_reg_if.access_write", "u_reg_if.access_addr", "u_reg_if.access_wdata"]
reason = "captured once per request and held until the core's acknowledge has fallen; the core takes them behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.rdata_hold"]
to = ["u_reg_if.reg_rdata"]
reason = "held by the core while its acknowledge is high; the cfg side takes it behind the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; the RTL drives scan_out low"

# POWER
[power]
workload = "+test=$load +cases=$cases"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# BENCHES
# The gate bench runs the main bench with a probe bound to the kit's clock-gate cell, so a coarse gate
# that passes a clock edge while the block is drained fails it.
[[extra_bench]]
top = "gate_idle_tb"
files = ["build/eco/src/tests/bench/sylph_ce_tb.sv", "build/eco/src/tests/bench/gate_idle_tb.sv"]
plusargs = ["+test=fifth_load +cases=build/eco/src/tests/cases", "+test=reset_core +cases=build/eco/src/tests/cases"]

# HAND-OFF VIEWS
# make eco-views builds these, and make eco-views-commit copies them to the committed ones.
[[rebuilt]]
committed = "views/sylph_ce.lef"
built = "build/eco/views/sylph_ce.lef"

[[rebuilt]]
committed = "views/eco/sylph_ce_slow.lib"
built = "build/eco/views/sylph_ce_slow.lib"

[[rebuilt]]
committed = "views/eco/sylph_ce_fast.lib"
built = "build/eco/views/sylph_ce_fast.lib"

[[rebuilt]]
committed = "views/eco/sylph_ce_scan.txt"
built = "build/eco/views/sylph_ce_scan.txt"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/eco/views/pin_order.rst"

# FAULTS
# Each brings back the failure of one serious finding of the design review. The fault is planted in
# rtl/, and make eco-src builds the patched copy from it again, so that the ECO's bench sees it.
[[fault]]
patch = "tests/faults/reach_back_any_port.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_at_start.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/one_group_short.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_ack_in_core_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/held_write_at_once.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/group_sum_wraps.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_not_flagged.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/credits_kept_in_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/est_gate_closed_in_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/prev_outside_range.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/replay_takes_new_pins.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/held_write_survives_cfg_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/start_needs_first_mark.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/first_group_sixteen.patch"
build = "make eco-src"
fails = "bench"
