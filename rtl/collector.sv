// Filter parameter collector

module collector
  import collector_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  // engine 0
  input  logic eng0_valid,
  output logic eng0_ready,
  input  logic [3:0] eng0_type,
  input  logic [127:0] eng0_data,
  // engine 1
  input  logic eng1_valid,
  output logic eng1_ready,
  input  logic [3:0] eng1_type,
  input  logic [127:0] eng1_data,
  // engine 2
  input  logic eng2_valid,
  output logic eng2_ready,
  input  logic [3:0] eng2_type,
  input  logic [127:0] eng2_data,
  // engine 3
  input  logic eng3_valid,
  output logic eng3_ready,
  input  logic [3:0] eng3_type,
  input  logic [127:0] eng3_data,
  // filter pipeline
  output logic flt_valid,
  input  logic flt_ready,
  output logic [143:0] flt_data,
  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  // monitor
  output logic mon_alert,
  // test
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // resets
  logic core_rst_early;
  logic core_rst;
  logic apb_rst_early;
  logic apb_rst;

  // admission
  logic [3:0] adm_req;
  logic [3:0][5:0] adm_row;
  logic [3:0][4:0] adm_col;
  logic [3:0] adm_parity;
  logic [3:0][2:0] adm_slot;
  logic [3:0] adm_grant;
  logic [3:0] adm_drop;
  logic [3:0] adm_last_row;
  logic [3:0] adm_last_col;
  logic [3:0][15:0] adm_seq;

  // queue writes and reads
  logic [3:0] qw_req;
  logic [3:0][8:0] qw_index;
  logic [3:0][127:0] qw_data;
  logic [3:0] qw_grant;
  logic [3:0] qw_odd;
  logic [3:0] q_free;
  logic [3:0] qr_en0;
  logic [3:0] qr_en1;
  logic [3:0][7:0] qr_addr0;
  logic [3:0][7:0] qr_addr1;
  logic [3:0][127:0] qr_data0;
  logic [3:0][127:0] qr_data1;

  // macro of each queue write, for the readout
  for (genvar e = 0; e < 4; e++) begin : g_qw_odd
    assign qw_odd[e] = qw_index[e][0];
  end

  // line store
  logic [3:0] lw_req;
  logic [3:0] lw_buffer;
  logic [3:0][9:0] lw_x;
  logic [3:0][127:0] lw_data;
  logic [3:0] lw_grant;
  logic [3:0] bot_allowed;
  logic lr_en;
  logic lr_buffer;
  logic [4:0] lr_col;
  logic [2:0] lr_step;
  logic [3:0][127:0] lr_data;

  // left store
  logic [3:0] rw_req;
  logic [3:0][3:0] rw_slot;
  logic [3:0][4:0] rw_y;
  logic [3:0][127:0] rw_data;
  logic [3:0] rw_grant;
  logic [3:0] right_allowed;
  logic rr_en;
  logic [3:0] rr_slot;
  logic [3:0] rr_step;
  logic [1:0][127:0] rr_data;

  // arrivals, release and errors
  logic [3:0] arr_rec;
  logic [3:0] arr_bot;
  logic [3:0] arr_right;
  logic [3:0] format_error;
  logic rel_valid;
  logic rel_ready;
  release_t rel;
  logic read_out;
  logic [1:0] set_valid;
  logic ptr_parity;
  logic [8:0] error_flags;

  // output buffer
  logic ob_valid;
  logic [143:0] ob_data;
  logic [3:0] ob_free;

  // configuration and monitor
  logic send;
  logic send_busy;
  config_transfer_t send_data;
  logic cfg_load;
  config_transfer_t cfg;
  logic settings_lost;
  logic monitor_enable;
  logic [7:0] monitor_threshold;
  logic [9:0] sensor_code;
  logic sensor_alert;
  logic [9:0] monitor_code;
  logic [9:0] held_code;
  logic held_alert;

  // Synchronize resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_early(core_rst_early),
    .rst(core_rst)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_early(apb_rst_early),
    .rst(apb_rst)
  );

  // Engine ingress
  engine_ingress u_ingress0 (
    .clk(clk),
    .rst_early(core_rst_early),
    .rst(core_rst),
    .scan_en(scan_en),
    .eng_valid(eng0_valid),
    .eng_type(eng0_type),
    .eng_data(eng0_data),
    .eng_ready(eng0_ready),
    .adm_req(adm_req[0]),
    .adm_row(adm_row[0]),
    .adm_col(adm_col[0]),
    .adm_parity(adm_parity[0]),
    .adm_slot(adm_slot[0]),
    .adm_grant(adm_grant[0]),
    .adm_drop(adm_drop[0]),
    .adm_last_row(adm_last_row[0]),
    .adm_last_col(adm_last_col[0]),
    .adm_seq(adm_seq[0]),
    .qw_req(qw_req[0]),
    .qw_index(qw_index[0]),
    .qw_data(qw_data[0]),
    .qw_grant(qw_grant[0]),
    .q_free(q_free[0]),
    .lw_req(lw_req[0]),
    .lw_buffer(lw_buffer[0]),
    .lw_x(lw_x[0]),
    .lw_data(lw_data[0]),
    .lw_grant(lw_grant[0]),
    .bot_allowed(bot_allowed[0]),
    .rw_req(rw_req[0]),
    .rw_slot(rw_slot[0]),
    .rw_y(rw_y[0]),
    .rw_data(rw_data[0]),
    .rw_grant(rw_grant[0]),
    .right_allowed(right_allowed[0]),
    .arr_rec(arr_rec[0]),
    .arr_bot(arr_bot[0]),
    .arr_right(arr_right[0]),
    .format_error(format_error[0])
  );

  engine_ingress u_ingress1 (
    .clk(clk),
    .rst_early(core_rst_early),
    .rst(core_rst),
    .scan_en(scan_en),
    .eng_valid(eng1_valid),
    .eng_type(eng1_type),
    .eng_data(eng1_data),
    .eng_ready(eng1_ready),
    .adm_req(adm_req[1]),
    .adm_row(adm_row[1]),
    .adm_col(adm_col[1]),
    .adm_parity(adm_parity[1]),
    .adm_slot(adm_slot[1]),
    .adm_grant(adm_grant[1]),
    .adm_drop(adm_drop[1]),
    .adm_last_row(adm_last_row[1]),
    .adm_last_col(adm_last_col[1]),
    .adm_seq(adm_seq[1]),
    .qw_req(qw_req[1]),
    .qw_index(qw_index[1]),
    .qw_data(qw_data[1]),
    .qw_grant(qw_grant[1]),
    .q_free(q_free[1]),
    .lw_req(lw_req[1]),
    .lw_buffer(lw_buffer[1]),
    .lw_x(lw_x[1]),
    .lw_data(lw_data[1]),
    .lw_grant(lw_grant[1]),
    .bot_allowed(bot_allowed[1]),
    .rw_req(rw_req[1]),
    .rw_slot(rw_slot[1]),
    .rw_y(rw_y[1]),
    .rw_data(rw_data[1]),
    .rw_grant(rw_grant[1]),
    .right_allowed(right_allowed[1]),
    .arr_rec(arr_rec[1]),
    .arr_bot(arr_bot[1]),
    .arr_right(arr_right[1]),
    .format_error(format_error[1])
  );

  engine_ingress u_ingress2 (
    .clk(clk),
    .rst_early(core_rst_early),
    .rst(core_rst),
    .scan_en(scan_en),
    .eng_valid(eng2_valid),
    .eng_type(eng2_type),
    .eng_data(eng2_data),
    .eng_ready(eng2_ready),
    .adm_req(adm_req[2]),
    .adm_row(adm_row[2]),
    .adm_col(adm_col[2]),
    .adm_parity(adm_parity[2]),
    .adm_slot(adm_slot[2]),
    .adm_grant(adm_grant[2]),
    .adm_drop(adm_drop[2]),
    .adm_last_row(adm_last_row[2]),
    .adm_last_col(adm_last_col[2]),
    .adm_seq(adm_seq[2]),
    .qw_req(qw_req[2]),
    .qw_index(qw_index[2]),
    .qw_data(qw_data[2]),
    .qw_grant(qw_grant[2]),
    .q_free(q_free[2]),
    .lw_req(lw_req[2]),
    .lw_buffer(lw_buffer[2]),
    .lw_x(lw_x[2]),
    .lw_data(lw_data[2]),
    .lw_grant(lw_grant[2]),
    .bot_allowed(bot_allowed[2]),
    .rw_req(rw_req[2]),
    .rw_slot(rw_slot[2]),
    .rw_y(rw_y[2]),
    .rw_data(rw_data[2]),
    .rw_grant(rw_grant[2]),
    .right_allowed(right_allowed[2]),
    .arr_rec(arr_rec[2]),
    .arr_bot(arr_bot[2]),
    .arr_right(arr_right[2]),
    .format_error(format_error[2])
  );

  engine_ingress u_ingress3 (
    .clk(clk),
    .rst_early(core_rst_early),
    .rst(core_rst),
    .scan_en(scan_en),
    .eng_valid(eng3_valid),
    .eng_type(eng3_type),
    .eng_data(eng3_data),
    .eng_ready(eng3_ready),
    .adm_req(adm_req[3]),
    .adm_row(adm_row[3]),
    .adm_col(adm_col[3]),
    .adm_parity(adm_parity[3]),
    .adm_slot(adm_slot[3]),
    .adm_grant(adm_grant[3]),
    .adm_drop(adm_drop[3]),
    .adm_last_row(adm_last_row[3]),
    .adm_last_col(adm_last_col[3]),
    .adm_seq(adm_seq[3]),
    .qw_req(qw_req[3]),
    .qw_index(qw_index[3]),
    .qw_data(qw_data[3]),
    .qw_grant(qw_grant[3]),
    .q_free(q_free[3]),
    .lw_req(lw_req[3]),
    .lw_buffer(lw_buffer[3]),
    .lw_x(lw_x[3]),
    .lw_data(lw_data[3]),
    .lw_grant(lw_grant[3]),
    .bot_allowed(bot_allowed[3]),
    .rw_req(rw_req[3]),
    .rw_slot(rw_slot[3]),
    .rw_y(rw_y[3]),
    .rw_data(rw_data[3]),
    .rw_grant(rw_grant[3]),
    .right_allowed(right_allowed[3]),
    .arr_rec(arr_rec[3]),
    .arr_bot(arr_bot[3]),
    .arr_right(arr_right[3]),
    .format_error(format_error[3])
  );

  // Reorder queues
  reorder_queue u_queue0 (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .qw_req(qw_req[0]),
    .qw_index(qw_index[0]),
    .qw_data(qw_data[0]),
    .qw_grant(qw_grant[0]),
    .qr_en0(qr_en0[0]),
    .qr_en1(qr_en1[0]),
    .qr_addr0(qr_addr0[0]),
    .qr_addr1(qr_addr1[0]),
    .qr_data0(qr_data0[0]),
    .qr_data1(qr_data1[0])
  );

  reorder_queue u_queue1 (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .qw_req(qw_req[1]),
    .qw_index(qw_index[1]),
    .qw_data(qw_data[1]),
    .qw_grant(qw_grant[1]),
    .qr_en0(qr_en0[1]),
    .qr_en1(qr_en1[1]),
    .qr_addr0(qr_addr0[1]),
    .qr_addr1(qr_addr1[1]),
    .qr_data0(qr_data0[1]),
    .qr_data1(qr_data1[1])
  );

  reorder_queue u_queue2 (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .qw_req(qw_req[2]),
    .qw_index(qw_index[2]),
    .qw_data(qw_data[2]),
    .qw_grant(qw_grant[2]),
    .qr_en0(qr_en0[2]),
    .qr_en1(qr_en1[2]),
    .qr_addr0(qr_addr0[2]),
    .qr_addr1(qr_addr1[2]),
    .qr_data0(qr_data0[2]),
    .qr_data1(qr_data1[2])
  );

  reorder_queue u_queue3 (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .qw_req(qw_req[3]),
    .qw_index(qw_index[3]),
    .qw_data(qw_data[3]),
    .qw_grant(qw_grant[3]),
    .qr_en0(qr_en0[3]),
    .qr_en1(qr_en1[3]),
    .qr_addr0(qr_addr0[3]),
    .qr_addr1(qr_addr1[3]),
    .qr_data0(qr_data0[3]),
    .qr_data1(qr_data1[3])
  );

  // Edge stores
  line_store u_line_store (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .lw_req(lw_req),
    .lw_buffer(lw_buffer),
    .lw_x(lw_x),
    .lw_data(lw_data),
    .lw_grant(lw_grant),
    .lr_en(lr_en),
    .lr_buffer(lr_buffer),
    .lr_col(lr_col),
    .lr_step(lr_step),
    .lr_data(lr_data)
  );

  left_store u_left_store (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .rw_req(rw_req),
    .rw_slot(rw_slot),
    .rw_y(rw_y),
    .rw_data(rw_data),
    .rw_grant(rw_grant),
    .rr_en(rr_en),
    .rr_slot(rr_slot),
    .rr_step(rr_step),
    .rr_data(rr_data)
  );

  // Admission and release
  dependency_tracker u_tracker (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg_load(cfg_load),
    .cfg(cfg),
    .set_valid(set_valid),
    .ptr_parity(ptr_parity),
    .adm_req(adm_req),
    .adm_row(adm_row),
    .adm_col(adm_col),
    .adm_parity(adm_parity),
    .adm_slot(adm_slot),
    .adm_grant(adm_grant),
    .adm_drop(adm_drop),
    .adm_last_row(adm_last_row),
    .adm_last_col(adm_last_col),
    .adm_seq(adm_seq),
    .arr_rec(arr_rec),
    .arr_bot(arr_bot),
    .arr_right(arr_right),
    .bot_allowed(bot_allowed),
    .right_allowed(right_allowed),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel(rel),
    .read_out(read_out),
    .format_error(format_error),
    .error_flags(error_flags)
  );

  // Readout and strengths
  ctu_readout #(
    .LANES(LANES)
  ) u_readout (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel(rel),
    .read_out(read_out),
    .q_free(q_free),
    .qr_en0(qr_en0),
    .qr_en1(qr_en1),
    .qw_req(qw_req),
    .qw_odd(qw_odd),
    .qr_addr0(qr_addr0),
    .qr_addr1(qr_addr1),
    .qr_data0(qr_data0),
    .qr_data1(qr_data1),
    .lr_en(lr_en),
    .lr_buffer(lr_buffer),
    .lr_col(lr_col),
    .lr_step(lr_step),
    .lr_data(lr_data),
    .rr_en(rr_en),
    .rr_slot(rr_slot),
    .rr_step(rr_step),
    .rr_data(rr_data),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .ob_free(ob_free)
  );

  // Filter port
  output_stage u_output (
    .clk(clk),
    .rst_early(core_rst_early),
    .rst(core_rst),
    .scan_en(scan_en),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .ob_free(ob_free),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_data(flt_data)
  );

  // APB registers
  apb_regs u_apb (
    .pclk(pclk),
    .rst_early(apb_rst_early),
    .rst(apb_rst),
    .scan_en(scan_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .send(send),
    .send_data(send_data),
    .send_busy(send_busy),
    .core_reset(core_rst),
    .set_valid(set_valid),
    .ptr_parity(ptr_parity),
    .error_flags(error_flags),
    .settings_lost(settings_lost),
    .held_code(held_code),
    .held_alert(held_alert)
  );

  // Domain crossings
  cdc_config u_cdc_config (
    .pclk(pclk),
    .prst(apb_rst),
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .send(send),
    .send_data(send_data),
    .busy(send_busy),
    .cfg_load(cfg_load),
    .cfg(cfg)
  );

  cdc_code u_cdc_code (
    .clk(clk),
    .rst(core_rst),
    .pclk(pclk),
    .prst(apb_rst),
    .scan_en(scan_en),
    .code(monitor_code),
    .alert(mon_alert),
    .held_code(held_code),
    .held_alert(held_alert)
  );

  // Monitor
  monitor_ctrl u_monitor_ctrl (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg_load(cfg_load),
    .cfg_enable(cfg.mon_enable),
    .cfg_threshold(cfg.mon_threshold),
    .settings_lost(settings_lost),
    .enable(monitor_enable),
    .threshold(monitor_threshold),
    .sensor_code(sensor_code),
    .sensor_alert(sensor_alert),
    .code(monitor_code),
    .mon_alert(mon_alert)
  );

  droop_monitor u_monitor (
    .clk(clk),
    .enable(monitor_enable),
    .threshold(monitor_threshold),
    .code(sensor_code),
    .alert(sensor_alert)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
