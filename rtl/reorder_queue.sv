// Reorder queue

module reorder_queue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic qw_req,
  input  logic [8:0] qw_index,
  input  logic [127:0] qw_data,
  output logic qw_grant,
  input  logic qr_en0,
  input  logic qr_en1,
  input  logic [7:0] qr_addr0,
  input  logic [7:0] qr_addr1,
  output logic [127:0] qr_data0,
  output logic [127:0] qr_data1
);

  logic gclk;
  logic ram_gclk;
  logic unit_enable;

  logic [1:0] write_sel;
  logic [1:0] read_sel;
  logic [1:0] read_done;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [7:0] ram_addr [2];
  logic [127:0] ram_rdata [2];

  // Gate the unit clock
  assign unit_enable = rst | qw_req | qr_en0 | qr_en1 | (|read_done);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Clock the macros from a clone of the unit gate
  // The clone has the unit's enable, and the layout hangs it on an early
  // branch of the tree, so that the write data meets the macros' hold
  // without delay cells.
  clock_gate u_ram_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(ram_gclk)
  );

  // Steer the write by entry parity, reads first
  assign read_sel = {qr_en1, qr_en0};
  assign write_sel = {qw_req & qw_index[0], qw_req & ~qw_index[0]};
  assign qw_grant = |(write_sel & ~read_sel);

  assign ram_ce = read_sel | write_sel;
  assign ram_we = write_sel & ~read_sel;
  assign ram_addr[0] = qr_en0 ? qr_addr0 : qw_index[8:1];
  assign ram_addr[1] = qr_en1 ? qr_addr1 : qw_index[8:1];

  sram_256x128 u_ram0 (
    .clk(ram_gclk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(qw_data),
    .rdata(ram_rdata[0])
  );

  sram_256x128 u_ram1 (
    .clk(ram_gclk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(qw_data),
    .rdata(ram_rdata[1])
  );

  // Register read data beside the macros
  always_ff @(posedge gclk) begin
    if (rst)
      read_done <= 2'b00;
    else
      read_done <= read_sel;
  end

  always_ff @(posedge gclk) begin
    if (read_done[0])
      qr_data0 <= ram_rdata[0];
    if (read_done[1])
      qr_data1 <= ram_rdata[1];
  end

endmodule
