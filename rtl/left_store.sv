// Left store

module left_store (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] rw_req,
  input  logic [3:0][3:0] rw_slot,
  input  logic [3:0][4:0] rw_y,
  input  logic [3:0][127:0] rw_data,
  output logic [3:0] rw_grant,
  input  logic rr_en,
  input  logic [3:0] rr_slot,
  input  logic [3:0] rr_step,
  output logic [1:0][127:0] rr_data
);

  logic gclk;
  logic unit_enable;

  logic [1:0][3:0] write_hit;
  logic [1:0][1:0] winner;
  logic [3:0] write_blocked;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [1:0][127:0] ram_wdata;
  logic [1:0][127:0] ram_rdata;
  logic read_done;

  // Gate the unit clock
  assign unit_enable = rst | (|rw_req) | rr_en | read_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Match each write to its macro by row parity
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int e = 0; e < 4; e++) begin
        write_hit[m][e] = rw_req[e] & (rw_y[e][0] == m[0]);
      end
    end
  end

  // Encode the lowest engine on each macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      winner[m][1] = ~write_hit[m][0] & ~write_hit[m][1];
      winner[m][0] = ~write_hit[m][0] & (write_hit[m][1] | ~write_hit[m][2]);
    end
  end

  // Grant writes that no read or lower engine blocks
  // A read takes both macros.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      write_blocked[e] = rr_en;
      for (int o = 0; o < e; o++) begin
        write_blocked[e] = write_blocked[e] | rw_req[o] & (rw_y[o][0] == rw_y[e][0]);
      end
      rw_grant[e] = rw_req[e] & ~write_blocked[e];
    end
  end

  // Drive the macro pins
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_ce[m] = rr_en | (|write_hit[m]);
      ram_we[m] = ~rr_en & (|write_hit[m]);
      ram_addr[m] = rr_en ? {rr_slot, rr_step} : {rw_slot[winner[m]], rw_y[winner[m]][4:1]};
      ram_wdata[m] = rw_data[winner[m]];
    end
  end

  sram_256x128 u_ram0 (
    .clk(gclk),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  sram_256x128 u_ram1 (
    .clk(gclk),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  // Register read data beside the macros
  always_ff @(posedge gclk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= rr_en;
  end

  always_ff @(posedge gclk) begin
    if (read_done)
      rr_data <= ram_rdata;
  end

endmodule
