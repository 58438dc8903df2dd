source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds scan_en at 1 on the scan flops' own enable pins. The clock gates' test pins stay
# free, because a gate whose test pin is held at 1 passes no edge in the timer and the registers
# behind it would lose their clock.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# The scan port gates are open for the whole shift, as the flops' enables are.
set_case_analysis 1 [get_pins {scan_in_gate_*/B scan_out_gate_*/B}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE_CLK PORTS
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 330 [get_ports pil_*]
set_input_delay {*}$core_outside -min 0 [get_ports pil_*]
set_input_delay {*}$core_outside -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

set_output_delay {*}$core_outside -max 375 [get_ports {crd_* est_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {crd_* est_*}]

# CFG_CLK PORTS
set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay {*}$cfg_outside -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata* cfg_rst_n}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata* cfg_rst_n}]

set_output_delay {*}$cfg_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Chains 0 to 22 shift on core_clk, chain 23 on cfg_clk. scan_en still reaches the clock gates of
# both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}

set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[23]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[23]}]

# CROSSINGS
# The register port is the only crossing. Request and acknowledge pass two-flop synchronizers,
# and the captured access and the read data are held until the synchronized handshake has moved
# on. Each crossing is bounded to one core_clk period whatever the clock latencies, and has no
# hold check.
set sync_inputs [get_pins {u_reg_if.u_request_sync.stage1*/D u_reg_if.u_ack_sync.stage1*/D}]
set cfg_held [get_cells {u_reg_if.write_pin* u_reg_if.addr_pin* u_reg_if.wdata_pin*}]
set core_capture [get_cells {u_reg_if.access_write* u_reg_if.access_addr* u_reg_if.access_wdata*}]
set core_held [get_cells u_reg_if.rdata_hold*]
set cfg_capture [get_cells u_reg_if.reg_rdata*]

# Each synchronizer's first stage samples a flop of the other clock.
set_max_delay -ignore_clock_latency 941 -to $sync_inputs
# A synchronizer's first stage may go metastable, so it has no hold check.
set_false_path -hold -to $sync_inputs
# The cfg side holds the access stable until the synchronized request has been taken.
set_max_delay -ignore_clock_latency 941 -from $cfg_held -to $core_capture
# Held access bits are stable whenever the core captures them.
set_false_path -hold -from $cfg_held -to $core_capture
# The core holds the read data while its acknowledge crosses back.
set_max_delay -ignore_clock_latency 941 -from $core_held -to $cfg_capture
# Held read data is stable whenever the cfg side captures it.
set_false_path -hold -from $core_held -to $cfg_capture
