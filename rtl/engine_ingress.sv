// Engine ingress

module engine_ingress
  import collector_pkg::*;
(
  input  logic clk,
  input  logic rst_early,
  input  logic rst,
  input  logic scan_en,
  input  logic eng_valid,
  input  logic [3:0] eng_type,
  input  logic [127:0] eng_data,
  output logic eng_ready,
  output logic adm_req,
  output logic [5:0] adm_row,
  output logic [4:0] adm_col,
  output logic adm_parity,
  output logic [2:0] adm_slot,
  input  logic adm_grant,
  input  logic adm_drop,
  input  logic adm_last_row,
  input  logic adm_last_col,
  input  logic [15:0] adm_seq,
  output logic qw_req,
  output logic [8:0] qw_index,
  output logic [127:0] qw_data,
  input  logic qw_grant,
  input  logic q_free,
  output logic lw_req,
  output logic lw_buffer,
  output logic [9:0] lw_x,
  output logic [127:0] lw_data,
  input  logic lw_grant,
  input  logic bot_allowed,
  output logic rw_req,
  output logic [3:0] rw_slot,
  output logic [4:0] rw_y,
  output logic [127:0] rw_data,
  input  logic rw_grant,
  input  logic right_allowed,
  output logic arr_rec,
  output logic arr_bot,
  output logic arr_right,
  output logic format_error
);

  localparam logic [7:0] LAST_BEAT = 8'(CTU_BEATS - 1);
  localparam logic [7:0] LAST_RECORD = 8'(FIRST_BOTTOM - 1);
  localparam logic [7:0] LAST_BOTTOM = 8'(FIRST_RIGHT - 1);

  logic gclk;
  logic unit_enable;

  logic ready_q;
  logic ready_next;
  logic [2:0] held;

  logic port_valid;
  logic [3:0] port_type;
  logic [127:0] port_data;
  logic data_gclk;

  logic [3:0] beat_type [3];
  logic [127:0] beat_data [3];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] beat_count;

  logic write_valid;
  logic write_done;
  logic [3:0] write_type;
  logic [127:0] write_data;
  logic discard;
  logic store_beat;

  logic [7:0] beat_index;
  logic [7:0] step_index;
  logic last_beat;
  logic beat_head;
  logic beat_queue;
  logic beat_bottom;
  logic beat_right;
  logic step_queue;
  logic step_bottom;
  logic step_right;

  logic next_valid;
  logic [7:0] next_index;
  logic next_head;
  logic next_queue;
  logic next_bottom;
  logic next_right;
  logic next_admitted;
  logic drop_next;
  logic bottom_write_next;
  logic right_write_next;

  logic admit;
  logic head_admitted;
  logic ctu_drop;
  logic ctu_last_row;
  logic ctu_last_col;
  logic [4:0] ctu_col;
  logic [4:0] edge_pos;

  logic [2:0] slot_ptr;
  logic [2:0] slot_count;
  logic [8:0] slot_base;
  logic slot_free;
  logic slot_taken;

  logic [3:0] expected_type;
  logic type_mismatch;

  // Gate the unit clock
  assign unit_enable = rst | rst_early | eng_valid | port_valid | write_valid | ~ready_q | q_free | format_error;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Clock the port and beat registers from a clone of the unit gate
  // The clone has the unit's enable, and the layout hangs it on an early
  // branch of the tree, so that the inputs meet hold at their first
  // registers without delay cells. The beat registers follow the port
  // registers onto it, so that the path between them keeps its hold; the
  // macros that they write are clocked earlier still.
  clock_gate u_data_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gclk(data_gclk)
  );

  // Register the port
  assign eng_ready = ready_q;

  always_ff @(posedge data_gclk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= eng_valid & eng_ready;
  end

  always_ff @(posedge data_gclk) begin
    port_type <= eng_type;
    port_data <= eng_data;
  end

  // Bound the beats held or in flight
  // The count includes one more beat for a ready that stays high. Ready stays
  // high while at most two remain after this cycle's write, so the write stage
  // and its two-entry skid never overflow.
  assign held = 3'(beat_count) + 3'(port_valid) + 3'(ready_q);
  assign ready_next = (held <= 3'd2) | (held == 3'd3) & write_done;

  always_ff @(posedge gclk) begin
    if (rst | rst_early)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // Store every port beat
  // The write stage and the skid share three entries, and the head entry
  // drives the write. The grant only moves the pointers, so it never reaches
  // the enables of the wide data registers.
  always_ff @(posedge data_gclk) begin
    if (port_valid) begin
      beat_type[write_ptr] <= port_type;
      beat_data[write_ptr] <= port_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      beat_count <= 2'd0;
    end else begin
      if (port_valid)
        write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
      if (write_done)
        read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
      beat_count <= beat_count + 2'(port_valid) - 2'(write_done);
    end
  end

  // Hand the head beat to the writes
  assign write_valid = beat_count != 2'd0;
  assign write_done = write_valid & (discard | qw_req & qw_grant | lw_req & lw_grant | rw_req & rw_grant);
  assign write_type = (read_ptr == 2'd2) ? beat_type[2] : (read_ptr == 2'd1) ? beat_type[1] : beat_type[0];
  assign write_data = (read_ptr == 2'd2) ? beat_data[2] : (read_ptr == 2'd1) ? beat_data[1] : beat_data[0];
  assign next_valid = port_valid | beat_count[1] | write_valid & ~write_done;

  // Hold the store buses at zero between store beats, so that these long
  // wires only toggle for the beats that they carry.
  assign qw_data = write_data;
  assign lw_data = write_data & {128{store_beat}};
  assign rw_data = write_data & {128{store_beat}};

  // Decode the beat index
  assign last_beat = beat_index == LAST_BEAT;
  assign step_index = last_beat ? 8'd0 : beat_index + 8'd1;
  assign beat_head = beat_index == 8'd0;
  assign beat_queue = beat_index < 8'(FIRST_BOTTOM);
  assign beat_bottom = ~beat_queue & (beat_index < 8'(FIRST_RIGHT));
  assign beat_right = beat_index >= 8'(FIRST_RIGHT);
  assign step_queue = (beat_index < LAST_RECORD) | last_beat;
  assign step_bottom = (beat_index >= LAST_RECORD) & (beat_index < LAST_BOTTOM);
  assign step_right = (beat_index >= LAST_BOTTOM) & ~last_beat;

  assign next_index = write_done ? step_index : beat_index;
  assign next_head = write_done ? last_beat : beat_head;
  assign next_queue = write_done ? step_queue : beat_queue;
  assign next_bottom = write_done ? step_bottom : beat_bottom;
  assign next_right = write_done ? step_right : beat_right;

  // Admit the HEAD beat
  assign slot_free = slot_count < 3'(QUEUE_SLOTS);
  assign adm_req = write_valid & beat_head & ~head_admitted & slot_free;
  assign adm_row = write_data[13:8];
  assign adm_col = write_data[4:0];
  assign adm_parity = write_data[16];
  assign adm_slot = slot_ptr;
  assign admit = adm_req & adm_grant;
  assign next_admitted = head_admitted | admit;
  assign drop_next = admit ? adm_drop : ctu_drop;
  assign bottom_write_next = next_valid & next_bottom & ~ctu_drop & ~ctu_last_row;
  assign right_write_next = next_valid & next_right & ~ctu_drop & ~ctu_last_col;

  // Update the write stage
  // The ownership inputs go through the request registers. They only rise
  // while a CTU is current, so a cycle of lag is safe, and the tracker's wires
  // stay off the path to the store macros.
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_index <= 8'd0;
      head_admitted <= 1'b0;
      discard <= 1'b0;
      store_beat <= 1'b0;
      qw_req <= 1'b0;
      lw_req <= 1'b0;
      rw_req <= 1'b0;
    end else begin
      beat_index <= next_index;
      head_admitted <= next_valid & next_head & next_admitted;
      discard <= next_valid & (next_head ? next_admitted & drop_next : drop_next | next_bottom & ctu_last_row | next_right & ctu_last_col);
      store_beat <= bottom_write_next | right_write_next;
      qw_req <= next_valid & next_queue & ~drop_next & (~next_head | next_admitted);
      lw_req <= bottom_write_next & bot_allowed;
      rw_req <= right_write_next & right_allowed;
    end
  end

  // Rotate the queue slots
  always_comb begin
    case (slot_ptr)
      3'd1: slot_base = 9'(SLOT_ENTRIES);
      3'd2: slot_base = 9'(2 * SLOT_ENTRIES);
      3'd3: slot_base = 9'(3 * SLOT_ENTRIES);
      3'd4: slot_base = 9'(4 * SLOT_ENTRIES);
      default: slot_base = 9'd0;
    endcase
  end

  assign slot_taken = admit & ~adm_drop;

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_ptr <= 3'd0;
      slot_count <= 3'd0;
    end else begin
      if (slot_taken)
        slot_ptr <= (slot_ptr == 3'(QUEUE_SLOTS - 1)) ? 3'd0 : slot_ptr + 3'd1;
      slot_count <= slot_count + 3'(slot_taken) - 3'(q_free);
    end
  end

  // Keep the CTU fields at admission
  always_ff @(posedge gclk) begin
    if (rst) begin
      ctu_drop <= 1'b0;
      ctu_last_row <= 1'b0;
      ctu_last_col <= 1'b0;
      ctu_col <= 5'd0;
      lw_buffer <= 1'b0;
      rw_slot <= 4'd0;
    end else if (admit) begin
      ctu_drop <= adm_drop;
      ctu_last_row <= adm_last_row;
      ctu_last_col <= adm_last_col;
      ctu_col <= adm_col;
      lw_buffer <= adm_row[0];
      rw_slot <= adm_seq[3:0];
    end
  end

  // Step the write addresses
  always_ff @(posedge gclk) begin
    if (rst) begin
      qw_index <= 9'd0;
      edge_pos <= 5'd0;
    end else begin
      if (admit)
        qw_index <= slot_base;
      else if (write_done & beat_queue)
        qw_index <= qw_index + 9'd1;
      if (write_done)
        edge_pos <= (beat_index == LAST_RECORD) ? 5'd0 : edge_pos + 5'd1;
    end
  end

  assign lw_x = {ctu_col, edge_pos};
  assign rw_y = edge_pos;

  // Report arrivals with the last grants
  assign arr_rec = qw_req & qw_grant & (beat_index == LAST_RECORD);
  assign arr_bot = lw_req & lw_grant & (beat_index == LAST_BOTTOM);
  assign arr_right = rw_req & rw_grant & last_beat;

  // Check the beat type
  // The error pulse is registered, which keeps the late grants away from the
  // tracker's clock gate enable.
  always_comb begin
    if (beat_head)
      expected_type = TYPE_HEAD;
    else if (beat_index < 8'(FIRST_TOP))
      expected_type = TYPE_RECORD;
    else if (beat_index < 8'(FIRST_LEFT))
      expected_type = TYPE_TOP;
    else if (beat_queue)
      expected_type = TYPE_LEFT;
    else if (beat_bottom)
      expected_type = TYPE_BOTTOM;
    else
      expected_type = TYPE_RIGHT;
  end

  assign type_mismatch = write_type != expected_type;

  always_ff @(posedge gclk) begin
    if (rst)
      format_error <= 1'b0;
    else
      format_error <= write_done & type_mismatch;
  end

endmodule
