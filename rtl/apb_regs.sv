// APB registers

module apb_regs
  import collector_pkg::*;
(
  input  logic pclk,
  input  logic rst_early,
  input  logic rst,
  input  logic scan_en,
  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  // configuration transfer
  output logic send,
  output config_transfer_t send_data,
  input  logic send_busy,
  // core status, synchronized here
  input  logic core_reset,
  input  logic [1:0] set_valid,
  input  logic ptr_parity,
  input  logic [8:0] error_flags,
  input  logic settings_lost,
  // monitor readback, already in this domain
  input  logic [9:0] held_code,
  input  logic held_alert
);

  localparam logic [31:0] ID_VALUE = 32'h4650_4301;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_CODE = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_ERROR = 10'h005;
  localparam logic [9:0] ADDR_PIC_SIZE = 10'h008;
  localparam logic [9:0] ADDR_FLAGS = 10'h009;
  localparam logic [9:0] ADDR_TILE_COLS = 10'h00a;
  localparam logic [9:0] ADDR_TILE_ROWS_LOW = 10'h00b;
  localparam logic [9:0] ADDR_TILE_ROWS_HIGH = 10'h00c;
  localparam logic [9:0] ADDR_SUBPIC_COLS = 10'h00d;
  localparam logic [9:0] ADDR_SUBPIC_ROWS_LOW = 10'h00e;
  localparam logic [9:0] ADDR_SUBPIC_ROWS_HIGH = 10'h00f;
  localparam logic [9:0] ADDR_COMMIT = 10'h010;

  logic gclk;
  logic pending;
  logic bus_write;
  logic [9:0] bus_addr;
  logic [31:0] bus_wdata;
  logic decide;
  logic write;
  logic error;
  logic staging_hit;
  logic [31:0] read_data;

  logic core_reset_seen;
  logic [1:0] set_valid_seen;
  logic ptr_parity_seen;
  logic [8:0] error_seen;
  logic settings_lost_seen;

  logic mon_enable;
  logic [7:0] threshold;
  config_set_t staging;
  logic commit_pending;
  logic commit_parity;
  logic commit_in_flight;
  logic commit_busy;
  logic monitor_dirty;
  logic [8:0] clear_pending;
  logic work;

  // Synchronize core status
  sync_cell u_core_reset_sync (
    .clk(pclk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  sync_cell u_ptr_parity_sync (
    .clk(pclk),
    .d(ptr_parity),
    .q(ptr_parity_seen)
  );

  sync_cell u_settings_lost_sync (
    .clk(pclk),
    .d(settings_lost),
    .q(settings_lost_seen)
  );

  for (genvar i = 0; i < 2; i++) begin : gen_set_valid
    sync_cell u_sync (
      .clk(pclk),
      .d(set_valid[i]),
      .q(set_valid_seen[i])
    );
  end

  for (genvar i = 0; i < 9; i++) begin : gen_error
    sync_cell u_sync (
      .clk(pclk),
      .d(error_flags[i]),
      .q(error_seen[i])
    );
  end

  // Register the bus at the pins
  always_ff @(posedge pclk) begin
    pending <= psel & (~penable | (pending & ~decide));
    if (psel & ~penable) begin
      bus_write <= pwrite;
      bus_addr <= paddr[11:2];
      bus_wdata <= pwdata;
    end
  end

  // Answer in the first access cycle, giving one wait state. An access held
  // across a reset stays pending and is answered once both resets are low.
  assign decide = pending & ~rst_early & ~rst;
  assign write = decide & bus_write & ~error;

  assign commit_busy = commit_pending | commit_in_flight;
  assign work = commit_pending | monitor_dirty | settings_lost_seen | (|clear_pending);

  clock_gate u_gate (
    .clk(pclk),
    .enable(rst | rst_early | pending | pready | work | commit_in_flight),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Decode the access
  assign staging_hit = (bus_addr >= ADDR_PIC_SIZE) && (bus_addr <= ADDR_SUBPIC_ROWS_HIGH);

  always_comb begin
    read_data = '0;
    error = 1'b0;
    case (bus_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data[0] = mon_enable;
      ADDR_THRESHOLD: read_data[7:0] = threshold;
      ADDR_CODE: begin
        read_data[9:0] = held_code;
        read_data[16] = held_alert;
        error = core_reset_seen;
      end
      ADDR_STATUS: read_data[4:0] = {ptr_parity_seen, core_reset_seen, commit_busy, set_valid_seen};
      ADDR_ERROR: read_data[8:0] = error_seen;
      ADDR_PIC_SIZE: begin
        read_data[5:0] = staging.width;
        read_data[22:16] = staging.height;
      end
      ADDR_FLAGS: read_data[2:0] = {staging.across_slices, staging.across_subpics, staging.across_tiles};
      ADDR_TILE_COLS: read_data = staging.tile_cols;
      ADDR_TILE_ROWS_LOW: read_data = staging.tile_rows[31:0];
      ADDR_TILE_ROWS_HIGH: read_data = staging.tile_rows[63:32];
      ADDR_SUBPIC_COLS: read_data = staging.subpic_cols;
      ADDR_SUBPIC_ROWS_LOW: read_data = staging.subpic_rows[31:0];
      ADDR_SUBPIC_ROWS_HIGH: read_data = staging.subpic_rows[63:32];
      ADDR_COMMIT: error = core_reset_seen | (bus_write & (commit_busy | set_valid_seen[bus_wdata[0]]));
      default: error = 1'b1;
    endcase

    // Keep the staged set unchanged until the core has taken it
    if (staging_hit & bus_write & commit_busy) begin
      error = 1'b1;
    end

    if (error | bus_write) begin
      read_data = '0;
    end
  end

  // Drive the response
  always_ff @(posedge gclk) begin
    pready <= decide;
    if (rst) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else if (decide) begin
      prdata <= read_data;
      pslverr <= error;
    end
  end

  // Write registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      mon_enable <= 1'b0;
      threshold <= 8'hff;
      staging <= '0;
    end else if (write) begin
      case (bus_addr)
        ADDR_CTRL: mon_enable <= bus_wdata[0];
        ADDR_THRESHOLD: threshold <= bus_wdata[7:0];
        ADDR_PIC_SIZE: begin
          staging.width <= bus_wdata[5:0];
          staging.height <= bus_wdata[22:16];
        end
        ADDR_FLAGS: begin
          staging.across_tiles <= bus_wdata[0];
          staging.across_subpics <= bus_wdata[1];
          staging.across_slices <= bus_wdata[2];
        end
        ADDR_TILE_COLS: staging.tile_cols <= bus_wdata;
        ADDR_TILE_ROWS_LOW: staging.tile_rows[31:0] <= bus_wdata;
        ADDR_TILE_ROWS_HIGH: staging.tile_rows[63:32] <= bus_wdata;
        ADDR_SUBPIC_COLS: staging.subpic_cols <= bus_wdata;
        ADDR_SUBPIC_ROWS_LOW: staging.subpic_rows[31:0] <= bus_wdata;
        ADDR_SUBPIC_ROWS_HIGH: staging.subpic_rows[63:32] <= bus_wdata;
        default: ;
      endcase
    end
  end

  // Queue work for the core. Every transfer carries the monitor settings,
  // so a transfer also resends them after a core reset.
  assign send = work & ~send_busy & ~rst;

  always_comb begin
    send_data.commit = commit_pending;
    send_data.parity = commit_parity;
    send_data.set = staging;
    send_data.mon_enable = mon_enable;
    send_data.mon_threshold = threshold;
    send_data.error_clear = clear_pending;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_parity <= 1'b0;
      monitor_dirty <= 1'b0;
      clear_pending <= '0;
    end else begin
      if (write && bus_addr == ADDR_COMMIT) begin
        commit_pending <= 1'b1;
        commit_parity <= bus_wdata[0];
      end else if (send) begin
        commit_pending <= 1'b0;
      end

      if (write && (bus_addr == ADDR_CTRL || bus_addr == ADDR_THRESHOLD)) begin
        monitor_dirty <= 1'b1;
      end else if (send) begin
        monitor_dirty <= 1'b0;
      end

      if (write && bus_addr == ADDR_ERROR) begin
        clear_pending <= (send ? 9'b0 : clear_pending) | bus_wdata[8:0];
      end else if (send) begin
        clear_pending <= '0;
      end
    end
  end

  // Hold commit_busy until the handshake has returned to idle. By then the
  // core's set_valid has passed its synchronizer.
  always_ff @(posedge gclk) begin
    if (rst) begin
      commit_in_flight <= 1'b0;
    end else if (send) begin
      commit_in_flight <= commit_pending;
    end else if (!send_busy) begin
      commit_in_flight <= 1'b0;
    end
  end

endmodule
