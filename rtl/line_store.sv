// Line store

module line_store (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] lw_req,
  input  logic [3:0] lw_buffer,
  input  logic [3:0][9:0] lw_x,
  input  logic [3:0][127:0] lw_data,
  output logic [3:0] lw_grant,
  input  logic lr_en,
  input  logic lr_buffer,
  input  logic [4:0] lr_col,
  input  logic [2:0] lr_step,
  output logic [3:0][127:0] lr_data
);

  logic gclk;
  logic unit_enable;

  logic [7:0][3:0] write_hit;
  logic [7:0][1:0] winner;
  logic [3:0] write_blocked;
  logic [7:0] read_here;
  logic [7:0] ram_ce;
  logic [7:0] ram_we;
  logic [7:0][7:0] ram_addr;
  logic [7:0][127:0] ram_wdata;
  logic [7:0][127:0] ram_rdata;
  logic [7:0] read_addr;
  logic read_done;
  logic read_buffer;

  // Gate the unit clock
  assign unit_enable = rst | (|lw_req) | lr_en | read_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Match each write to its macro
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int e = 0; e < 4; e++) begin
        write_hit[m][e] = lw_req[e] & (lw_buffer[e] == m[2]) & (lw_x[e][1:0] == m[1:0]);
      end
    end
  end

  // Encode the lowest engine on each macro
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      winner[m][1] = ~write_hit[m][0] & ~write_hit[m][1];
      winner[m][0] = ~write_hit[m][0] & (write_hit[m][1] | ~write_hit[m][2]);
    end
  end

  // Let reads win over writes
  assign read_addr = {lr_col, lr_step};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read_here[m] = lr_en & (lr_buffer == m[2]);
    end
  end

  // Grant writes that no read or lower engine blocks
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      write_blocked[e] = lr_en & (lr_buffer == lw_buffer[e]);
      for (int o = 0; o < e; o++) begin
        write_blocked[e] = write_blocked[e] | lw_req[o] & (lw_buffer[o] == lw_buffer[e]) & (lw_x[o][1:0] == lw_x[e][1:0]);
      end
      lw_grant[e] = lw_req[e] & ~write_blocked[e];
    end
  end

  // Drive the macro pins
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      ram_ce[m] = read_here[m] | (|write_hit[m]);
      ram_we[m] = ~read_here[m] & (|write_hit[m]);
      ram_addr[m] = read_here[m] ? read_addr : lw_x[winner[m]][9:2];
      ram_wdata[m] = lw_data[winner[m]];
    end
  end

  sram_256x128 u_bank0_buf0 (
    .clk(gclk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  sram_256x128 u_bank1_buf0 (
    .clk(gclk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  sram_256x128 u_bank2_buf0 (
    .clk(gclk),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[2]),
    .wdata(ram_wdata[2]),
    .rdata(ram_rdata[2])
  );

  sram_256x128 u_bank3_buf0 (
    .clk(gclk),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[3]),
    .wdata(ram_wdata[3]),
    .rdata(ram_rdata[3])
  );

  sram_256x128 u_bank0_buf1 (
    .clk(gclk),
    .ce(ram_ce[4]),
    .we(ram_we[4]),
    .addr(ram_addr[4]),
    .wdata(ram_wdata[4]),
    .rdata(ram_rdata[4])
  );

  sram_256x128 u_bank1_buf1 (
    .clk(gclk),
    .ce(ram_ce[5]),
    .we(ram_we[5]),
    .addr(ram_addr[5]),
    .wdata(ram_wdata[5]),
    .rdata(ram_rdata[5])
  );

  sram_256x128 u_bank2_buf1 (
    .clk(gclk),
    .ce(ram_ce[6]),
    .we(ram_we[6]),
    .addr(ram_addr[6]),
    .wdata(ram_wdata[6]),
    .rdata(ram_rdata[6])
  );

  sram_256x128 u_bank3_buf1 (
    .clk(gclk),
    .ce(ram_ce[7]),
    .we(ram_we[7]),
    .addr(ram_addr[7]),
    .wdata(ram_wdata[7]),
    .rdata(ram_rdata[7])
  );

  // Register the four banks of the read buffer
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_done <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      read_done <= lr_en;
      if (lr_en)
        read_buffer <= lr_buffer;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_done) begin
      for (int b = 0; b < 4; b++) begin
        lr_data[b] <= read_buffer ? ram_rdata[b + 4] : ram_rdata[b];
      end
    end
  end

endmodule
