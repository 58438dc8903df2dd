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
