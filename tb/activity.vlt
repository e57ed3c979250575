`verilator_config
// Only the design is dumped, without the bench, its packages and the SRAM
// models' arrays
tracing_off -scope "hj_activity_tb.*"
tracing_off -scope "hj_ref_model*"
tracing_on -scope "hj_activity_tb.bench.dut*"
tracing_off -scope "*.u_macro*"
