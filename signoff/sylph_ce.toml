include = ["signoff/sylph_ce.limits.toml", "signoff/sylph_ce.power.toml"]
design = "design.json"

# The power workload is the full-load run; the idle and fifth-load power runs swap it with -D load=NAME.
[vars]
load = "full_load"

[files]
synth = "build/flow/results/asap7/sylph_ce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sylph_ce/base/6_final.odb"
gds = "build/flow/results/asap7/sylph_ce/base/6_final.gds"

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
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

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
workload = "test=$load"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# BENCHES
# The gate bench runs the main bench with a probe bound to the kit's clock-gate cell, so a coarse gate
# that passes a clock edge while the block is drained fails it.
[[extra_bench]]
top = "gate_idle_tb"
files = ["tests/bench/sylph_ce_tb.sv", "tests/bench/gate_idle_tb.sv"]
plusargs = ["+test=fifth_load", "+test=reset_core"]

# HAND-OFF VIEWS
# make views builds these, and make views-commit copies them to the committed ones.
[[rebuilt]]
committed = "views/sylph_ce.lef"
built = "build/views/sylph_ce.lef"

[[rebuilt]]
committed = "views/sylph_ce_slow.lib"
built = "build/views/sylph_ce_slow.lib"

[[rebuilt]]
committed = "views/sylph_ce_fast.lib"
built = "build/views/sylph_ce_fast.lib"

[[rebuilt]]
committed = "views/sylph_ce_scan.txt"
built = "build/views/sylph_ce_scan.txt"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/views/pin_order.rst"

# FAULTS
# Each brings back the failure of one serious finding of the design review.
[[fault]]
patch = "tests/faults/reach_back_any_port.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_at_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/one_group_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_ack_in_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_write_at_once.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/group_sum_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_not_flagged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credits_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/est_gate_closed_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/prev_outside_range.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/replay_takes_new_pins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_write_survives_cfg_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_needs_first_mark.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_group_sixteen.patch"
fails = "bench"

# A register fault that sign-off's mutant draw does not hold: a clear of STATUS.perr by write data
# alone. The repairs run reads STATUS after writes of all ones to other registers.
[[fault]]
patch = "tests/faults/status_clear_any_write.patch"
fails = "bench"
