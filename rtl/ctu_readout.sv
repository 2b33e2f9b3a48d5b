// CTU readout

module ctu_readout #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic rel_valid,
  output logic rel_ready,
  input  collector_pkg::release_t rel,
  output logic read_out,
  output logic [3:0] q_free,
  output logic [3:0] qr_en0,
  output logic [3:0] qr_en1,
  input  logic [3:0] qw_req,    // each engine's queue write, to macro 1 when qw_odd
  input  logic [3:0] qw_odd,
  output logic [3:0][7:0] qr_addr0,
  output logic [3:0][7:0] qr_addr1,
  input  logic [3:0][127:0] qr_data0,
  input  logic [3:0][127:0] qr_data1,
  output logic lr_en,
  output logic lr_buffer,
  output logic [4:0] lr_col,
  output logic [2:0] lr_step,
  input  logic [3:0][127:0] lr_data,
  output logic rr_en,
  output logic [3:0] rr_slot,
  output logic [3:0] rr_step,
  input  logic [1:0][127:0] rr_data,
  output logic ob_valid,
  output logic [143:0] ob_data,
  input  logic [3:0] ob_free
);

  import collector_pkg::*;

  localparam int EDGE_SEGMENTS = 32;
  localparam int BATCHES = (EDGE_SEGMENTS + LANES - 1) / LANES;
  localparam int SELECT_BITS = 2 * BATCHES;
  localparam int LAST_RECORD = RECORD_BEATS - 1;
  localparam int TOP_OFFSET0 = (FIRST_TOP + 1) / 2;
  localparam int TOP_OFFSET1 = FIRST_TOP / 2;

  // Each macro holds 16 top-row summaries followed by 16 left-column ones
  localparam int MACRO_SUMMARIES = 32;

  typedef enum logic [2:0] {
    WAIT_TOP,
    FEED_TOP,
    FEED_LEFT,
    DRAIN,
    DONE
  } lane_phase_t;

  // summary fields that the lanes read
  typedef struct packed {
    logic [63:0] motion;
    logic [15:0] references;
    logic [11:0] flags;
  } operand_t;

  // tag of each read, with one-hot data sources
  typedef struct packed {
    logic generation;
    logic [1:0][3:0] record_source;
    logic record;
    logic [5:0] record_index;
    logic [3:0] summary_source;
    logic summary0;
    logic [4:0] summary_index0;
    logic summary1;
    logic [4:0] summary_index1;
    logic line;
    logic [2:0] line_step;
    logic left;
    logic [3:0] left_step;
  } read_tag_t;

  // sideband bits 13:4
  typedef struct packed {
    logic top_filtered;
    logic left_filtered;
    logic top_slice;
    logic top_subpic;
    logic top_tile;
    logic top_picture;
    logic left_slice;
    logic left_subpic;
    logic left_tile;
    logic left_picture;
  } edge_flags_t;

  function automatic operand_t operand_of(logic [127:0] summary);
    operand_t operand;
    operand.motion = summary[95:32];
    operand.references = summary[31:16];
    operand.flags = summary[11:0];
    return operand;
  endfunction

  function automatic logic [127:0] summary_of(operand_t operand);
    return {32'd0, operand.motion, operand.references, 4'd0, operand.flags};
  endfunction

  function automatic logic [7:0] slot_base(logic [2:0] slot);
    return 8'(slot) * 8'(SLOT_ENTRIES / 2);
  endfunction

  logic gclk;

  // summary and store reads
  logic queue_open;
  logic stores_open;
  logic read_ahead;
  logic [1:0] read_engine;
  logic [7:0] read_base;
  logic read_has_top;
  logic read_has_left;
  logic read_top_buffer;
  logic [4:0] read_col;
  logic [3:0] read_left_slot;
  edge_map_t read_left_edge;
  edge_map_t read_top_edge;
  logic read_across_tiles;
  logic read_across_subpics;
  logic read_across_slices;
  logic [5:0] summary_count0;
  logic [5:0] summary_count1;
  logic [7:0] summary_address0;
  logic [7:0] summary_address1;
  logic [3:0] line_step;
  logic [4:0] left_step;

  // record reads
  logic record_open;
  logic [1:0] record_engine;
  logic [5:0] record_index;
  logic [7:0] record_address;

  // CTU in the lanes
  logic process_valid;
  logic process_has_top;
  logic process_has_left;
  logic process_summaries_done;
  logic queue_freed;
  lane_phase_t lane_phase;
  logic flags_valid;
  edge_flags_t edge_flags;
  logic records_out;
  logic [1:0] strength_beat;
  logic retire;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | rel_valid | process_valid),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Accept a release once the reads are free and the lanes have left the top edge
  logic top_fed;
  logic left_begun;
  logic accept;
  logic becomes_process;
  logic record_start;
  logic next_process;

  assign top_fed = (lane_phase != WAIT_TOP) & (lane_phase != FEED_TOP);
  assign left_begun = (lane_phase == FEED_LEFT) | (lane_phase == DRAIN) | (lane_phase == DONE);
  assign rel_ready = ~queue_open & ~stores_open & ~read_ahead & (~process_valid | top_fed);
  assign accept = rel_valid & rel_ready;
  assign becomes_process = accept & (~process_valid | retire);
  assign record_start = accept & ~process_valid;
  assign next_process = becomes_process | (retire & read_ahead);

  // Tell the two CTUs in flight apart by a generation bit, which every
  // accepted release toggles
  logic read_generation;
  logic issue_generation;
  logic process_generation;

  assign issue_generation = accept ? ~read_generation : read_generation;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_generation <= 1'b0;
      process_generation <= 1'b0;
    end else begin
      read_generation <= issue_generation;
      if (becomes_process)
        process_generation <= issue_generation;
      else if (retire & read_ahead)
        process_generation <= read_generation;
    end
  end

  // Select the contexts that read in this cycle. A release issues its first
  // reads in the cycle it is accepted, which keeps the HEAD beat 3 cycles
  // behind rel_valid.
  logic issue_queue_open;
  logic issue_stores_open;
  logic issue_ahead;
  logic [1:0] issue_engine;
  logic issue_has_top;
  logic issue_has_left;
  logic issue_top_buffer;
  logic [4:0] issue_col;
  logic [3:0] issue_left_slot;
  logic [5:0] issue_summary_count0;
  logic [5:0] issue_summary_count1;
  logic [7:0] issue_summary_address0;
  logic [7:0] issue_summary_address1;
  logic [3:0] issue_line_step;
  logic [4:0] issue_left_step;
  logic issue_record_open;
  logic [1:0] issue_record_engine;
  logic [5:0] issue_record_index;
  logic [7:0] issue_record_address;

  always_comb begin
    if (accept) begin
      issue_queue_open = 1'b1;
      issue_stores_open = 1'b1;
      issue_ahead = process_valid;
      issue_engine = rel.engine;
      issue_has_top = rel.has_top;
      issue_has_left = rel.has_left;
      issue_top_buffer = rel.top_buffer;
      issue_col = rel.col;
      issue_left_slot = rel.left_slot;
      issue_summary_count0 = '0;
      issue_summary_count1 = '0;
      issue_summary_address0 = slot_base(rel.slot) + 8'(TOP_OFFSET0);
      issue_summary_address1 = slot_base(rel.slot) + 8'(TOP_OFFSET1);
      issue_line_step = '0;
      issue_left_step = '0;
    end else begin
      issue_queue_open = queue_open;
      issue_stores_open = stores_open;
      issue_ahead = read_ahead;
      issue_engine = read_engine;
      issue_has_top = read_has_top;
      issue_has_left = read_has_left;
      issue_top_buffer = read_top_buffer;
      issue_col = read_col;
      issue_left_slot = read_left_slot;
      issue_summary_count0 = summary_count0;
      issue_summary_count1 = summary_count1;
      issue_summary_address0 = summary_address0;
      issue_summary_address1 = summary_address1;
      issue_line_step = line_step;
      issue_left_step = left_step;
    end
  end

  always_comb begin
    if (record_start) begin
      issue_record_open = 1'b1;
      issue_record_engine = rel.engine;
      issue_record_index = '0;
      issue_record_address = slot_base(rel.slot);
    end else begin
      issue_record_open = record_open;
      issue_record_engine = record_engine;
      issue_record_index = record_index;
      issue_record_address = record_address;
    end
  end

  // Decide the reads
  read_tag_t tag_a;
  read_tag_t tag_b;
  logic [1:0] pending_beats;
  logic credit;
  logic left_allowed;
  logic record_go;
  logic record_macro;
  logic record_go0;
  logic record_go1;
  logic same_engine;
  logic write_wait0;
  logic write_wait1;
  logic summary_go0;
  logic summary_go1;
  logic line_go;
  logic left_go;

  // A record read needs a free buffer entry for its beat and for the beats
  // of the two reads before it, which ob_free does not count yet.
  assign pending_beats = 2'(tag_a.record) + 2'(tag_b.record);
  assign credit = ob_free > 4'(pending_beats);

  // Left-edge operands of a CTU that reads ahead wait until the lanes read
  // the older CTU's left edge, which they do in order and faster.
  assign left_allowed = ~issue_ahead | left_begun;

  assign record_go = issue_record_open & credit;
  assign record_macro = issue_record_index[0];
  assign record_go0 = record_go & ~record_macro;
  assign record_go1 = record_go & record_macro;
  assign same_engine = issue_record_engine == issue_engine;
  // The summaries of a CTU that reads ahead are not needed before the CTU in
  // the lanes retires, so they leave a macro to a queue write of the same
  // engine in that cycle. The queue still serves every issued read first.
  assign write_wait0 = issue_ahead & qw_req[issue_engine] & ~qw_odd[issue_engine];
  assign write_wait1 = issue_ahead & qw_req[issue_engine] & qw_odd[issue_engine];
  assign summary_go0 = issue_queue_open & ~issue_summary_count0[5] & (~issue_summary_count0[4] | left_allowed) & ~(record_go0 & same_engine) & ~write_wait0;
  assign summary_go1 = issue_queue_open & ~issue_summary_count1[5] & (~issue_summary_count1[4] | left_allowed) & ~(record_go1 & same_engine) & ~write_wait1;
  assign line_go = issue_stores_open & issue_has_top & ~issue_line_step[3];
  assign left_go = issue_stores_open & issue_has_left & ~issue_left_step[4] & left_allowed;

  // Drive the queue and store reads
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic record_here0;
      logic record_here1;
      record_here0 = record_go0 & (issue_record_engine == 2'(e));
      record_here1 = record_go1 & (issue_record_engine == 2'(e));
      qr_en0[e] = record_here0 | (summary_go0 & (issue_engine == 2'(e)));
      qr_en1[e] = record_here1 | (summary_go1 & (issue_engine == 2'(e)));
      qr_addr0[e] = record_here0 ? issue_record_address : issue_summary_address0;
      qr_addr1[e] = record_here1 ? issue_record_address : issue_summary_address1;
    end
  end

  assign lr_en = line_go;
  assign lr_buffer = issue_top_buffer;
  assign lr_col = issue_col;
  assign lr_step = issue_line_step[2:0];
  assign rr_en = left_go;
  assign rr_slot = issue_left_slot;
  assign rr_step = issue_left_step[3:0];

  // Advance the read context
  logic [5:0] next_summary_count0;
  logic [5:0] next_summary_count1;
  logic [7:0] next_summary_address0;
  logic [7:0] next_summary_address1;
  logic [3:0] next_line_step;
  logic [4:0] next_left_step;
  logic next_queue_open;
  logic next_stores_open;

  assign next_summary_count0 = issue_summary_count0 + 6'(summary_go0);
  assign next_summary_count1 = issue_summary_count1 + 6'(summary_go1);
  assign next_summary_address0 = issue_summary_address0 + 8'(summary_go0);
  assign next_summary_address1 = issue_summary_address1 + 8'(summary_go1);
  assign next_line_step = issue_line_step + 4'(line_go);
  assign next_left_step = issue_left_step + 5'(left_go);
  assign next_queue_open = issue_queue_open & (~next_summary_count0[5] | ~next_summary_count1[5]);
  assign next_stores_open = issue_stores_open & ((issue_has_top & ~next_line_step[3]) | (issue_has_left & ~next_left_step[4]));

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_open <= 1'b0;
      stores_open <= 1'b0;
      summary_count0 <= '0;
      summary_count1 <= '0;
      summary_address0 <= '0;
      summary_address1 <= '0;
      line_step <= '0;
      left_step <= '0;
    end else if (issue_queue_open | issue_stores_open) begin
      queue_open <= next_queue_open;
      stores_open <= next_stores_open;
      summary_count0 <= next_summary_count0;
      summary_count1 <= next_summary_count1;
      summary_address0 <= next_summary_address0;
      summary_address1 <= next_summary_address1;
      line_step <= next_line_step;
      left_step <= next_left_step;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_engine <= '0;
      read_base <= '0;
      read_has_top <= 1'b0;
      read_has_left <= 1'b0;
      read_top_buffer <= 1'b0;
      read_col <= '0;
      read_left_slot <= '0;
      read_left_edge <= '0;
      read_top_edge <= '0;
      read_across_tiles <= 1'b0;
      read_across_subpics <= 1'b0;
      read_across_slices <= 1'b0;
    end else if (accept) begin
      read_engine <= rel.engine;
      read_base <= slot_base(rel.slot);
      read_has_top <= rel.has_top;
      read_has_left <= rel.has_left;
      read_top_buffer <= rel.top_buffer;
      read_col <= rel.col;
      read_left_slot <= rel.left_slot;
      read_left_edge <= rel.left_edge;
      read_top_edge <= rel.top_edge;
      read_across_tiles <= rel.across_tiles;
      read_across_subpics <= rel.across_subpics;
      read_across_slices <= rel.across_slices;
    end
  end

  // Advance the record reads, which a CTU starts when it reaches the lanes
  logic [5:0] next_record_index;

  assign next_record_index = issue_record_index + 6'(record_go);

  always_ff @(posedge gclk) begin
    if (rst) begin
      record_open <= 1'b0;
      record_engine <= '0;
      record_index <= '0;
      record_address <= '0;
    end else if (retire & read_ahead) begin
      record_open <= 1'b1;
      record_engine <= read_engine;
      record_index <= '0;
      record_address <= read_base;
    end else if (accept & retire) begin
      record_open <= 1'b1;
      record_engine <= rel.engine;
      record_index <= '0;
      record_address <= slot_base(rel.slot);
    end else if (issue_record_open) begin
      record_open <= next_record_index != 6'(RECORD_BEATS);
      record_engine <= issue_record_engine;
      record_index <= next_record_index;
      record_address <= issue_record_address + 8'(record_go1);
    end
  end

  // Pulse read_out once the last store read is issued
  always_ff @(posedge gclk) begin
    if (rst)
      read_out <= 1'b0;
    else
      read_out <= issue_stores_open & ~next_stores_open;
  end

  // Pulse q_free once the CTU in the lanes has issued all 99 queue reads
  logic summaries_closing;

  assign summaries_closing = issue_queue_open & ~next_queue_open;

  always_ff @(posedge gclk) begin
    if (rst) begin
      process_summaries_done <= 1'b0;
      queue_freed <= 1'b0;
      q_free <= '0;
    end else begin
      if (becomes_process)
        process_summaries_done <= 1'b0;
      else if (retire & read_ahead)
        process_summaries_done <= ~next_queue_open;
      else if (~issue_ahead & summaries_closing)
        process_summaries_done <= 1'b1;
      if (next_process)
        queue_freed <= 1'b0;
      else if (process_valid & process_summaries_done & ~record_open)
        queue_freed <= 1'b1;
      if (process_valid & ~queue_freed & process_summaries_done & ~record_open)
        q_free <= 4'b0001 << record_engine;
      else
        q_free <= 4'b0000;
    end
  end

  // Track which CTU reads and which one owns the lanes
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_ahead <= 1'b0;
      process_valid <= 1'b0;
      process_has_top <= 1'b0;
      process_has_left <= 1'b0;
    end else begin
      if (accept)
        read_ahead <= process_valid & ~retire;
      else if (retire)
        read_ahead <= 1'b0;
      process_valid <= accept | (process_valid & (~retire | read_ahead));
      if (becomes_process) begin
        process_has_top <= rel.has_top;
        process_has_left <= rel.has_left;
      end else if (retire & read_ahead) begin
        process_has_top <= read_has_top;
        process_has_left <= read_has_left;
      end
    end
  end

  // Carry the read tags alongside the macro latency
  read_tag_t issue_tag;

  always_comb begin
    issue_tag.generation = issue_generation;
    issue_tag.record_source[0] = 4'(record_go0) << issue_record_engine;
    issue_tag.record_source[1] = 4'(record_go1) << issue_record_engine;
    issue_tag.record = record_go;
    issue_tag.record_index = issue_record_index;
    issue_tag.summary_source = 4'b0001 << issue_engine;
    issue_tag.summary0 = summary_go0;
    issue_tag.summary_index0 = issue_summary_count0[4:0];
    issue_tag.summary1 = summary_go1;
    issue_tag.summary_index1 = issue_summary_count1[4:0];
    issue_tag.line = line_go;
    issue_tag.line_step = issue_line_step[2:0];
    issue_tag.left = left_go;
    issue_tag.left_step = issue_left_step[3:0];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_a <= '0;
      tag_b <= '0;
    end else begin
      tag_a <= issue_tag;
      tag_b <= tag_a;
    end
  end

  // Select the returning queue data
  logic [127:0] landed0;
  logic [127:0] landed1;
  logic [127:0] record_data;
  operand_t landed_q [2];
  logic head_landing;
  logic last_record_landing;

  always_comb begin
    landed0 = '0;
    landed1 = '0;
    record_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      landed0 = landed0 | (tag_b.summary_source[e] ? qr_data0[e] : '0);
      landed1 = landed1 | (tag_b.summary_source[e] ? qr_data1[e] : '0);
      record_data = record_data | (tag_b.record_source[0][e] ? qr_data0[e] : '0);
      record_data = record_data | (tag_b.record_source[1][e] ? qr_data1[e] : '0);
    end
  end
  assign landed_q[0] = operand_of(landed0);
  assign landed_q[1] = operand_of(landed1);
  assign head_landing = tag_b.record & (tag_b.record_index == '0);
  assign last_record_landing = tag_b.record & (tag_b.record_index == 6'(LAST_RECORD));

  // Stage the operands of both edges
  operand_t top_q [EDGE_SEGMENTS];
  operand_t left_q [EDGE_SEGMENTS];
  operand_t top_p [EDGE_SEGMENTS];
  operand_t left_p [EDGE_SEGMENTS];
  logic [EDGE_SEGMENTS-1:0] top_q_write;
  logic [EDGE_SEGMENTS-1:0] left_q_write;
  logic [EDGE_SEGMENTS-1:0] top_p_write;
  logic [EDGE_SEGMENTS-1:0] left_p_write;

  // Segment s of either edge is an odd entry (35 + s, 67 + s) when s is even,
  // so it always comes from the same macro.
  always_comb begin
    for (int s = 0; s < EDGE_SEGMENTS; s++) begin
      if (s % 2 == 0) begin
        top_q_write[s] = tag_b.summary1 & (tag_b.summary_index1 == 5'(s / 2));
        left_q_write[s] = tag_b.summary1 & (tag_b.summary_index1 == 5'(MACRO_SUMMARIES / 2 + s / 2));
      end else begin
        top_q_write[s] = tag_b.summary0 & (tag_b.summary_index0 == 5'(s / 2));
        left_q_write[s] = tag_b.summary0 & (tag_b.summary_index0 == 5'(MACRO_SUMMARIES / 2 + s / 2));
      end
      top_p_write[s] = tag_b.line & (tag_b.line_step == 3'(s / 4));
      left_p_write[s] = tag_b.left & (tag_b.left_step == 4'(s / 2));
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < EDGE_SEGMENTS; s++) begin
      if (top_q_write[s])
        top_q[s] <= landed_q[(s + 1) % 2];
      if (left_q_write[s])
        left_q[s] <= landed_q[(s + 1) % 2];
      if (top_p_write[s])
        top_p[s] <= operand_of(lr_data[s % 4]);
      if (left_p_write[s])
        left_p[s] <= operand_of(rr_data[s % 2]);
    end
  end

  // Count the landed operands of each generation. Every source lands in
  // order, so a count tells which segments have landed.
  logic [1:0][5:0] summaries_landed0;
  logic [1:0][5:0] summaries_landed1;
  logic [1:0][3:0] line_landed;
  logic [1:0][4:0] left_landed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      summaries_landed0 <= '0;
      summaries_landed1 <= '0;
      line_landed <= '0;
      left_landed <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (accept & (issue_generation == 1'(g))) begin
          summaries_landed0[g] <= '0;
          summaries_landed1[g] <= '0;
          line_landed[g] <= '0;
          left_landed[g] <= '0;
        end else if (tag_b.generation == 1'(g)) begin
          summaries_landed0[g] <= summaries_landed0[g] + 6'(tag_b.summary0);
          summaries_landed1[g] <= summaries_landed1[g] + 6'(tag_b.summary1);
          line_landed[g] <= line_landed[g] + 4'(tag_b.line);
          left_landed[g] <= left_landed[g] + 5'(tag_b.left);
        end
      end
    end
  end

  // Mark the batches whose operands have all landed for the CTU in the lanes
  logic [5:0] process_landed0;
  logic [5:0] process_landed1;
  logic [3:0] process_line_landed;
  logic [4:0] process_left_landed;
  logic [SELECT_BITS-1:0] batch_ready;

  assign process_landed0 = summaries_landed0[process_generation];
  assign process_landed1 = summaries_landed1[process_generation];
  assign process_line_landed = line_landed[process_generation];
  assign process_left_landed = left_landed[process_generation];

  for (genvar c = 0; c < BATCHES; c++) begin : g_ready
    localparam int FIRST = c * LANES;
    localparam int LAST = (FIRST + LANES - 1 < EDGE_SEGMENTS) ? FIRST + LANES - 1 : EDGE_SEGMENTS - 1;
    localparam int LAST_ODD = (LAST % 2 == 1) ? LAST : LAST - 1;
    localparam int LAST_EVEN = (LAST % 2 == 0) ? LAST : LAST - 1;
    localparam int TOP_NEED0 = (LAST_ODD >= FIRST) ? LAST_ODD / 2 + 1 : 0;
    localparam int TOP_NEED1 = (LAST_EVEN >= FIRST) ? LAST_EVEN / 2 + 1 : 0;
    localparam int LEFT_NEED0 = (LAST_ODD >= FIRST) ? MACRO_SUMMARIES / 2 + LAST_ODD / 2 + 1 : 0;
    localparam int LEFT_NEED1 = (LAST_EVEN >= FIRST) ? MACRO_SUMMARIES / 2 + LAST_EVEN / 2 + 1 : 0;

    assign batch_ready[c] = (process_landed0 >= 6'(TOP_NEED0)) & (process_landed1 >= 6'(TOP_NEED1))
                            & (~process_has_top | (process_line_landed >= 4'(LAST / 4 + 1)));
    assign batch_ready[BATCHES + c] = (process_landed0 >= 6'(LEFT_NEED0)) & (process_landed1 >= 6'(LEFT_NEED1))
                                      & (~process_has_left | (process_left_landed >= 5'(LAST / 2 + 1)));
  end

  // Keep the neighbours' slice of 4x4 row 0 and column 0
  logic top_first_landing;
  logic left_first_landing;
  logic [7:0] top_slice_seen;
  logic [7:0] left_slice_seen;
  logic [7:0] top_neighbour_slice;
  logic [7:0] left_neighbour_slice;

  assign top_first_landing = tag_b.line & (tag_b.line_step == '0);
  assign left_first_landing = tag_b.left & (tag_b.left_step == '0);

  always_ff @(posedge gclk) begin
    if (top_first_landing)
      top_slice_seen <= lr_data[0][109:102];
    if (left_first_landing)
      left_slice_seen <= rr_data[0][109:102];
  end

  assign top_neighbour_slice = top_first_landing ? lr_data[0][109:102] : top_slice_seen;
  assign left_neighbour_slice = left_first_landing ? rr_data[0][109:102] : left_slice_seen;

  // Derive the edge flags from the HEAD as it lands
  edge_flags_t head_flags;
  edge_flags_t beat_flags;
  logic [7:0] head_slice;
  logic deblock_off;

  assign head_slice = record_data[31:24];
  assign deblock_off = record_data[32];

  always_comb begin
    head_flags.left_picture = read_left_edge.picture;
    head_flags.left_tile = ~read_left_edge.picture & read_left_edge.tile;
    head_flags.left_subpic = ~read_left_edge.picture & read_left_edge.subpic;
    head_flags.left_slice = ~read_left_edge.picture & read_has_left & (head_slice != left_neighbour_slice);
    head_flags.top_picture = read_top_edge.picture;
    head_flags.top_tile = ~read_top_edge.picture & read_top_edge.tile;
    head_flags.top_subpic = ~read_top_edge.picture & read_top_edge.subpic;
    head_flags.top_slice = ~read_top_edge.picture & read_has_top & (head_slice != top_neighbour_slice);
    head_flags.left_filtered = ~(head_flags.left_picture
                                 | (head_flags.left_tile & ~read_across_tiles)
                                 | (head_flags.left_subpic & ~read_across_subpics)
                                 | (head_flags.left_slice & ~read_across_slices)
                                 | deblock_off);
    head_flags.top_filtered = ~(head_flags.top_picture
                                | (head_flags.top_tile & ~read_across_tiles)
                                | (head_flags.top_subpic & ~read_across_subpics)
                                | (head_flags.top_slice & ~read_across_slices)
                                | deblock_off);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      edge_flags <= '0;
      flags_valid <= 1'b0;
      records_out <= 1'b0;
    end else begin
      if (head_landing)
        edge_flags <= head_flags;
      if (retire)
        flags_valid <= 1'b0;
      else if (head_landing)
        flags_valid <= 1'b1;
      if (retire)
        records_out <= 1'b0;
      else if (last_record_landing)
        records_out <= 1'b1;
    end
  end

  assign beat_flags = head_landing ? head_flags : edge_flags;

  // Step the lanes through the top edge, then the left edge. The batch is
  // held one-hot, top batches first, because its bits select every operand.
  // A batch is fed once its operands have landed, so the lanes follow the
  // reads of a CTU that the readout took while idle.
  logic [SELECT_BITS-1:0] feed_select;
  logic [SELECT_BITS-1:0] feed_pending;
  logic [SELECT_BITS-1:0] feed_candidate;
  logic [SELECT_BITS-1:0] next_feed_pending;
  logic [SELECT_BITS-1:0] result_select [2];
  logic start_top;
  logic feed_go;
  logic feeding_top;
  logic feed_filtered;

  assign start_top = process_valid & (lane_phase == WAIT_TOP) & flags_valid;
  assign feed_candidate = start_top ? SELECT_BITS'(1) : feed_pending;
  assign feed_go = (feed_candidate & batch_ready) != '0;
  assign feeding_top = |feed_select[BATCHES-1:0];
  assign feed_filtered = feeding_top ? edge_flags.top_filtered : edge_flags.left_filtered;

  always_comb begin
    if (!feed_go)
      next_feed_pending = feed_candidate;
    else if (feed_candidate[SELECT_BITS-1])
      next_feed_pending = '0;
    else
      next_feed_pending = feed_candidate << 1;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_phase <= WAIT_TOP;
      feed_pending <= '0;
      feed_select <= '0;
      result_select[0] <= '0;
      result_select[1] <= '0;
    end else begin
      case (lane_phase)
        WAIT_TOP:
          if (start_top)
            lane_phase <= FEED_TOP;
        FEED_TOP:
          if (feed_go & feed_candidate[BATCHES-1])
            lane_phase <= FEED_LEFT;
        FEED_LEFT:
          if (feed_go & feed_candidate[SELECT_BITS-1])
            lane_phase <= DRAIN;
        DRAIN:
          if (result_select[1][SELECT_BITS-1])
            lane_phase <= DONE;
        DONE:
          if (retire)
            lane_phase <= WAIT_TOP;
        default:
          lane_phase <= WAIT_TOP;
      endcase
      feed_pending <= next_feed_pending;
      feed_select <= feed_go ? feed_candidate : '0;
      result_select[0] <= feed_select;
      result_select[1] <= result_select[0];
    end
  end

  // Feed the lanes from the staged operands
  logic [LANES-1:0] lane_out_valid;
  logic [5:0] lane_strength [LANES];
  logic [2*EDGE_SEGMENTS-1:0] strength_write;
  logic [5:0] strength_source [2*EDGE_SEGMENTS];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    operand_t p_choice [SELECT_BITS];
    operand_t q_choice [SELECT_BITS];
    logic [SELECT_BITS-1:0] used;
    operand_t p_operand;
    operand_t q_operand;
    logic [127:0] p_summary;
    logic [127:0] q_summary;

    for (genvar c = 0; c < BATCHES; c++) begin : g_batch
      localparam int SEGMENT = c * LANES + l;
      if (SEGMENT < EDGE_SEGMENTS) begin : g_used
        assign p_choice[c] = top_p[SEGMENT];
        assign q_choice[c] = top_q[SEGMENT];
        assign p_choice[BATCHES + c] = left_p[SEGMENT];
        assign q_choice[BATCHES + c] = left_q[SEGMENT];
        assign used[c] = 1'b1;
        assign used[BATCHES + c] = 1'b1;
        assign strength_write[SEGMENT] = lane_out_valid[l] & result_select[1][BATCHES + c];
        assign strength_write[EDGE_SEGMENTS + SEGMENT] = lane_out_valid[l] & result_select[1][c];
        assign strength_source[SEGMENT] = lane_strength[l];
        assign strength_source[EDGE_SEGMENTS + SEGMENT] = lane_strength[l];
      end else begin : g_spare
        assign p_choice[c] = '0;
        assign q_choice[c] = '0;
        assign p_choice[BATCHES + c] = '0;
        assign q_choice[BATCHES + c] = '0;
        assign used[c] = 1'b0;
        assign used[BATCHES + c] = 1'b0;
      end
    end

    always_comb begin
      p_operand = '0;
      q_operand = '0;
      for (int k = 0; k < SELECT_BITS; k++) begin
        p_operand = p_operand | (feed_select[k] ? p_choice[k] : '0);
        q_operand = q_operand | (feed_select[k] ? q_choice[k] : '0);
      end
    end

    assign p_summary = summary_of(p_operand);
    assign q_summary = summary_of(q_operand);

    bs_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .valid(|(feed_select & used)),
      .p_summary(p_summary),
      .q_summary(q_summary),
      .filtered(feed_filtered),
      .out_valid(lane_out_valid[l]),
      .strength(lane_strength[l])
    );
  end

  // Collect the 64 strengths
  logic [5:0] strengths [2*EDGE_SEGMENTS];
  logic [383:0] strength_word;
  logic [127:0] strength_payload;
  logic strength_go;

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 2 * EDGE_SEGMENTS; s++) begin
      if (strength_write[s])
        strengths[s] <= strength_source[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 2 * EDGE_SEGMENTS; s++) begin
      strength_word[6*s +: 6] = strengths[s];
    end
  end

  always_comb begin
    case (strength_beat)
      2'd0: strength_payload = strength_word[127:0];
      2'd1: strength_payload = strength_word[255:128];
      default: strength_payload = strength_word[383:256];
    endcase
  end

  // Send the strength beats after the record, then retire the CTU
  assign strength_go = (lane_phase == DONE) & records_out & (ob_free != '0);
  assign retire = strength_go & (strength_beat == 2'd2);

  always_ff @(posedge gclk) begin
    if (rst)
      strength_beat <= '0;
    else if (retire)
      strength_beat <= '0;
    else if (strength_go)
      strength_beat <= strength_beat + 1'b1;
  end

  // Assemble the beats
  assign ob_valid = tag_b.record | strength_go;
  assign ob_data[143:128] = {2'b00, beat_flags, 1'b0, strength_go, retire, head_landing};
  assign ob_data[127:0] = strength_go ? strength_payload : record_data;

endmodule
