`verilator_config

// Each lane's own signals, without the multipliers' internals
tracing_off -scope "lane_dump.bench*"
tracing_on -scope "lane_dump.bench.dut.g_lane*.u_lane" -levels 1
