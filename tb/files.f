+define+BENCH_INTERNAL_CHECKS
rtl/collector_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/engine_ingress.sv
rtl/reorder_queue.sv
rtl/line_store.sv
rtl/left_store.sv
rtl/dependency_tracker.sv
rtl/bs_lane.sv
rtl/ctu_readout.sv
rtl/output_stage.sv
rtl/apb_regs.sv
rtl/cdc_config.sv
rtl/cdc_code.sv
rtl/monitor_ctrl.sv
rtl/collector.sv
views/droop_monitor_env.sv
views/droop_monitor.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/dff.v
tb/cells/fakeram_256x128.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/collector_model_pkg.sv
tb/collector_stimulus_pkg.sv
tb/collector_tb.sv
