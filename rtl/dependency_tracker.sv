// Dependency tracker

module dependency_tracker
  import collector_pkg::*;
(
  input  logic clk, rst, scan_en,
  // configuration
  input  logic cfg_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  collector_pkg::config_transfer_t cfg,  // monitor fields go to monitor_ctrl
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] set_valid,
  output logic ptr_parity,
  // admission
  input  logic [3:0] adm_req,
  input  logic [3:0][5:0] adm_row,
  input  logic [3:0][4:0] adm_col,
  input  logic [3:0] adm_parity,
  input  logic [3:0][2:0] adm_slot,
  output logic [3:0] adm_grant, adm_drop, adm_last_row, adm_last_col,
  output logic [3:0][15:0] adm_seq,
  // arrivals and ownership
  input  logic [3:0] arr_rec, arr_bot, arr_right,
  output logic [3:0] bot_allowed, right_allowed,
  // release
  output logic rel_valid,
  input  logic rel_ready,
  output collector_pkg::release_t rel,
  input  logic read_out,
  // errors
  input  logic [3:0] format_error,
  output logic [8:0] error_flags
);

  // An engine may run at most this many rows past the pointer, so that the
  // scoreboard rows span the row above the pointer and the six below it.
  localparam int LEAD_ROWS = WINDOW_ROWS - 2;

  // gate the unit clock
  logic gclk;
  logic gate_enable;
  logic activity;
  logic settle;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // release pointer
  logic [15:0] pointer_seq;
  logic [15:0] picture_base;
  logic [5:0] pointer_row;
  logic [4:0] pointer_col;
  logic [31:0] pointer_column;
  logic [2:0] pointer_window_row;
  logic [2:0] picture_window_row;
  logic first_row;
  logic first_col;
  logic last_row;
  logic last_col;
  logic fire;
  logic flip;
  logic halted;

  // scoreboard by global row mod 8 and column
  logic [7:0][31:0] claimed;
  logic [7:0][31:0] record_in;
  logic [7:0][31:0] bottom_in;
  logic [7:0][31:0] right_in;

  // engine state
  logic [3:0] recent;
  logic [3:0] ahead;
  logic [3:0] waiting;
  logic [3:0] held;
  logic [3:0][15:0] engine_seq;
  logic [3:0][2:0] engine_window_row;
  logic [3:0][4:0] engine_col;
  logic [3:0][5:0] engine_width;
  logic [3:0] engine_first_row;
  logic [3:0] engine_last_row;
  logic [3:0][15:0] engine_picture_base;

  // per-engine queues of unreleased CTUs, head at entry 0
  logic [3:0][4:0][15:0] queue_seq;
  logic [3:0][4:0][2:0] queue_slot;
  logic [3:0][2:0] queue_count;

  // load the configuration sets
  config_set_t config_set [2];
  config_set_t current_set;
  logic load_set;

  assign current_set = config_set[ptr_parity];
  assign load_set = cfg_load && cfg.commit && !set_valid[cfg.parity];

  always_ff @(posedge gclk) begin
    if (load_set) begin
      config_set[cfg.parity] <= cfg.set;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      set_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (load_set && cfg.parity == 1'(p)) begin
          set_valid[p] <= 1'b1;
        end else if (flip && ptr_parity == 1'(p)) begin
          set_valid[p] <= 1'b0;
        end
      end
    end
  end

  // pick a request
  logic [3:0] request_next;
  logic [3:0] request_allowed;
  logic [3:0] request_ready;
  logic [3:0] pick_select;
  logic pick_open;
  logic [5:0] picked_row;
  logic [4:0] picked_col;
  logic [2:0] picked_slot;
  logic picked_parity;
  logic picked_next;
  logic check_valid;

  // classify the requests
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      request_next[e] = adm_parity[e] != ptr_parity;
      if (request_next[e]) begin
        request_allowed[e] = set_valid[0] && set_valid[1];
      end else begin
        request_allowed[e] = set_valid[ptr_parity] && !ahead[e] && !waiting[e];
      end
    end
  end

  // A just-granted engine still requests in the grant cycle.
  assign request_ready = adm_req & request_allowed & ~held & ~adm_grant;

  // pick the lowest ready engine
  assign pick_select = request_ready & (~request_ready + 4'd1);

  always_comb begin
    picked_row = '0;
    picked_col = '0;
    picked_slot = '0;
    picked_parity = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      picked_row |= adm_row[e] & {6{pick_select[e]}};
      picked_col |= adm_col[e] & {5{pick_select[e]}};
      picked_slot |= adm_slot[e] & {3{pick_select[e]}};
      picked_parity |= adm_parity[e] & pick_select[e];
    end
  end

  assign picked_next = (pick_select & request_next) != '0;
  assign picture_window_row = pointer_window_row - pointer_row[2:0];

  logic pick_valid;
  logic [3:0] pick_engine;
  logic [5:0] pick_row;
  logic [4:0] pick_col;
  logic [2:0] pick_slot;
  logic pick_parity;
  logic pick_next;
  logic [5:0] pick_width;
  logic [6:0] pick_height;
  logic [5:0] pick_current_width;
  logic [6:0] pick_current_height;
  logic [15:0] pick_base;
  logic [5:0] pick_pointer_row;
  logic [2:0] pick_window_base;
  logic pick_seen;
  logic pick_finished;
  logic pick_moved;

  assign pick_open = !pick_valid && !check_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_open && request_ready != '0;
    end
  end

  // Bases and engine status are captured with the pick, so the HEAD is judged
  // in the picture that its parity chose even if the pointer enters a new
  // picture meanwhile.
  always_ff @(posedge gclk) begin
    if (pick_open) begin
      pick_engine <= pick_select;
      pick_row <= picked_row;
      pick_col <= picked_col;
      pick_slot <= picked_slot;
      pick_parity <= picked_parity;
      pick_next <= picked_next;
      pick_width <= config_set[picked_parity].width;
      pick_height <= config_set[picked_parity].height;
      pick_current_width <= current_set.width;
      pick_current_height <= current_set.height;
      pick_base <= picture_base;
      pick_pointer_row <= pointer_row;
      pick_window_base <= picked_next ? picture_window_row + current_set.height[2:0] : picture_window_row;
      pick_seen <= (pick_select & recent) != '0;
      pick_finished <= !picked_next && (pick_select & recent & ~ahead & engine_last_row) != '0;
      pick_moved <= fire;
    end
  end

  // check the picked request
  logic [15:0] last_seq;
  logic [11:0] row_offset;
  logic [11:0] picture_size;
  logic [15:0] seq_partial;
  logic [15:0] last_gap;
  logic [15:0] pointer_gap;
  logic [7:0] lead;
  logic pick_outside;
  logic hold;
  logic [2:0] window_row;
  logic [3:0] hold_engines;

  always_comb begin
    last_seq = '0;
    for (int e = 0; e < ENGINES; e++) begin
      last_seq |= engine_seq[e] & {16{pick_engine[e]}};
    end
  end

  assign row_offset = pick_row * pick_width;
  assign picture_size = pick_next ? pick_current_width * pick_current_height : '0;
  assign seq_partial = pick_base + 16'(pick_col);
  assign last_gap = seq_partial + ~last_seq;
  assign pointer_gap = seq_partial - pointer_seq;

  // measure the lead over the pointer row
  assign lead = 8'(pick_row) + (pick_next ? 8'(pick_current_height) : 8'd0) - 8'(pick_pointer_row);
  assign pick_outside = 7'(pick_row) >= pick_height || 6'(pick_col) >= pick_width;

  // A HEAD outside its picture is not held, so that it is dropped at once.
  // Its row may never come within the window.
  assign hold = $signed(lead) > $signed(8'(LEAD_ROWS)) && !pick_outside;
  assign window_row = pick_window_base + pick_row[2:0];

  // A hold whose pointer snapshot is already stale is retried at once
  // instead of parking the engine until the next release.
  assign hold_engines = (pick_valid && hold && !pick_moved) ? pick_engine : '0;

  logic [3:0] check_engine;
  logic [2:0] check_slot;
  logic check_parity;
  logic [11:0] check_row_offset;
  logic [11:0] check_picture_size;
  logic [15:0] check_seq_partial;
  logic [15:0] check_last_gap;
  logic [15:0] check_pointer_gap;
  logic [15:0] check_base;
  logic check_outside;
  logic check_seen;
  logic check_finished;
  logic check_claimed;
  logic check_last_row;
  logic check_last_col;
  logic check_first_row;
  logic [2:0] check_window_row;
  logic [4:0] check_col;
  logic [5:0] check_width;

  always_ff @(posedge gclk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= pick_valid && !hold;
    end
  end

  // The claimed bit and S_ptr are sampled in the same cycle, so a CTU that
  // is released meanwhile is still seen as claimed.
  always_ff @(posedge gclk) begin
    if (pick_valid) begin
      check_engine <= pick_engine;
      check_slot <= pick_slot;
      check_parity <= pick_parity;
      check_row_offset <= row_offset;
      check_picture_size <= picture_size;
      check_seq_partial <= seq_partial;
      check_last_gap <= last_gap;
      check_pointer_gap <= pointer_gap;
      check_base <= pick_base;
      check_outside <= pick_outside;
      check_seen <= pick_seen;
      check_finished <= pick_finished;
      check_claimed <= claimed[window_row][pick_col];
      check_last_row <= 7'(pick_row) + 7'd1 == pick_height;
      check_last_col <= 6'(pick_col) + 6'd1 == pick_width;
      check_first_row <= pick_row == '0;
      check_window_row <= window_row;
      check_col <= pick_col;
      check_width <= pick_width;
    end
  end

  // decide the grant
  logic [15:0] seq_offset;
  logic [15:0] admit_seq;
  logic not_after_last;
  logic before_pointer;
  logic decide_drop;
  logic decide_wait;
  logic [3:0] wait_engines;

  assign seq_offset = 16'(check_row_offset) + 16'(check_picture_size);
  assign admit_seq = check_seq_partial + seq_offset;
  assign not_after_last = $signed(check_last_gap + seq_offset) < 16'sd0;
  assign before_pointer = $signed(check_pointer_gap + seq_offset) < 16'sd0;
  assign decide_drop = check_outside || (check_seen && not_after_last) || before_pointer || check_claimed;

  // An engine that has reached the last row of the current picture has
  // finished it, so a HEAD of the same parity that is not after its last CTU
  // belongs to the picture after next. It waits for the pointer to leave the
  // current picture. If the pointer has changed picture since the pick, the
  // HEAD is simply picked again. The picture base tells any change apart from
  // none, where the parity is the same again after two.
  assign decide_wait = check_valid && check_finished && not_after_last;
  assign wait_engines = (decide_wait && check_base == picture_base) ? check_engine : '0;

  logic [15:0] grant_seq;
  logic grant_last_row;
  logic grant_last_col;
  logic [2:0] commit_slot;
  logic commit_parity;
  logic [2:0] commit_window_row;
  logic [4:0] commit_col;
  logic [5:0] commit_width;
  logic commit_first_row;
  logic [15:0] commit_picture_base;
  logic [3:0] commit_engine;

  always_ff @(posedge gclk) begin
    if (rst) begin
      adm_grant <= '0;
      adm_drop <= '0;
      grant_seq <= '0;
      grant_last_row <= 1'b0;
      grant_last_col <= 1'b0;
    end else begin
      adm_grant <= (check_valid && !decide_wait) ? check_engine : '0;
      adm_drop <= (check_valid && !decide_wait && decide_drop) ? check_engine : '0;
      if (check_valid) begin
        grant_seq <= admit_seq;
        grant_last_row <= check_last_row;
        grant_last_col <= check_last_col;
      end
    end
  end

  assign adm_seq = {ENGINES{grant_seq}};
  assign adm_last_row = {ENGINES{grant_last_row}};
  assign adm_last_col = {ENGINES{grant_last_col}};

  always_ff @(posedge gclk) begin
    if (check_valid) begin
      commit_slot <= check_slot;
      commit_parity <= check_parity;
      commit_window_row <= check_window_row;
      commit_col <= check_col;
      commit_width <= check_width;
      commit_first_row <= check_first_row;
      commit_picture_base <= check_base + 16'(check_picture_size);
    end
  end

  // commit the admitted CTU in the grant cycle
  assign commit_engine = adm_grant & ~adm_drop;

  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (commit_engine[e]) begin
        engine_seq[e] <= grant_seq;
        engine_window_row[e] <= commit_window_row;
        engine_col[e] <= commit_col;
        engine_width[e] <= commit_width;
        engine_first_row[e] <= commit_first_row;
        engine_last_row[e] <= grant_last_row;
        engine_picture_base[e] <= commit_picture_base;
      end
    end
  end

  // An engine is recent while its last CTU lies in the current or the next
  // picture, and ahead while it lies in the next one. Older sequence numbers
  // are never compared, because S wraps. The HEADs of the current parity from
  // an engine that is ahead or waiting belong to the picture after next.
  always_ff @(posedge gclk) begin
    if (rst) begin
      recent <= '0;
      ahead <= '0;
      waiting <= '0;
      held <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (commit_engine[e]) begin
          recent[e] <= 1'b1;
          ahead[e] <= commit_parity != (ptr_parity ^ flip);
        end else if (flip) begin
          recent[e] <= ahead[e];
          ahead[e] <= 1'b0;
        end
        if (flip) begin
          waiting[e] <= 1'b0;
        end else if (wait_engines[e]) begin
          waiting[e] <= 1'b1;
        end
      end
      if (fire) begin
        held <= '0;
      end else begin
        held <= held | hold_engines;
      end
    end
  end

  // test the release condition
  logic [2:0] window_row_above;
  logic record_here;
  logic right_left;
  logic bottom_above;
  logic claimed_here;
  logic [3:0] head_match;
  logic release_ready;

  assign window_row_above = pointer_window_row - 3'd1;
  assign record_here = (record_in[pointer_window_row] & pointer_column) != '0;
  assign right_left = (right_in[pointer_window_row] & (pointer_column >> 1)) != '0;
  assign bottom_above = (bottom_in[window_row_above] & pointer_column) != '0;
  assign claimed_here = (claimed[pointer_window_row] & pointer_column) != '0;
  assign first_row = pointer_row == '0;
  assign first_col = pointer_column[0];
  assign last_row = 7'(pointer_row) + 7'd1 == current_set.height;
  assign last_col = 6'(pointer_col) + 6'd1 == current_set.width;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      head_match[e] = queue_count[e] != '0 && queue_seq[e][0] == pointer_seq;
    end
  end

  assign release_ready = head_match != '0 && record_here && (first_col || right_left) && (first_row || bottom_above) && set_valid[ptr_parity] && !halted;
  assign fire = release_ready && (!rel_valid || rel_ready);
  assign flip = fire && last_col && last_row;

  // build the release fields
  release_t release_next;

  always_comb begin
    release_next = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (head_match[e]) begin
        release_next.engine |= 2'(e);
        release_next.slot |= queue_slot[e][0];
      end
    end
    release_next.seq = pointer_seq;
    release_next.row = pointer_row;
    release_next.col = pointer_col;
    release_next.parity = ptr_parity;
    release_next.has_left = !first_col;
    release_next.has_top = !first_row;
    release_next.left_slot = pointer_seq[3:0] - 4'd1;
    release_next.top_buffer = !pointer_row[0];
    release_next.left_edge.picture = first_col;
    release_next.left_edge.tile = !first_col && (current_set.tile_cols & pointer_column) != '0;
    release_next.left_edge.subpic = !first_col && (current_set.subpic_cols & pointer_column) != '0;
    release_next.top_edge.picture = first_row;
    release_next.top_edge.tile = !first_row && current_set.tile_rows[pointer_row];
    release_next.top_edge.subpic = !first_row && current_set.subpic_rows[pointer_row];
    release_next.across_tiles = current_set.across_tiles;
    release_next.across_subpics = current_set.across_subpics;
    release_next.across_slices = current_set.across_slices;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel <= '0;
    end else begin
      if (fire) begin
        rel_valid <= 1'b1;
        rel <= release_next;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  // advance the pointer in raster order
  always_ff @(posedge gclk) begin
    if (rst) begin
      ptr_parity <= 1'b0;
      pointer_seq <= '0;
      picture_base <= '0;
      pointer_row <= '0;
      pointer_col <= '0;
      pointer_column <= 32'd1;
      pointer_window_row <= '0;
    end else if (fire) begin
      pointer_seq <= pointer_seq + 16'd1;
      if (last_col) begin
        pointer_col <= '0;
        pointer_column <= 32'd1;
        pointer_window_row <= pointer_window_row + 3'd1;
        if (last_row) begin
          ptr_parity <= !ptr_parity;
          picture_base <= pointer_seq + 16'd1;
          pointer_row <= '0;
        end else begin
          pointer_row <= pointer_row + 6'd1;
        end
      end else begin
        pointer_col <= pointer_col + 5'd1;
        pointer_column <= pointer_column << 1;
      end
    end
  end

  // Released cells are cleared one cycle later. The pointer has moved on by
  // then, and none of these bits is read again before the row is reused.
  logic clear_pending;
  logic [2:0] clear_window_row;
  logic [2:0] clear_window_row_above;
  logic [31:0] clear_column;
  logic clear_has_top;

  always_ff @(posedge gclk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= fire;
    end
  end

  always_ff @(posedge gclk) begin
    if (fire) begin
      clear_window_row <= pointer_window_row;
      clear_column <= pointer_column;
      clear_has_top <= !first_row;
    end
  end

  assign clear_window_row_above = clear_window_row - 3'd1;

  // decode the scoreboard writes
  logic [7:0][31:0] claim_set;
  logic [7:0][31:0] record_set;
  logic [7:0][31:0] bottom_set;
  logic [7:0][31:0] right_set;
  logic [7:0][31:0] clear_here;
  logic [7:0][31:0] clear_left;
  logic [7:0][31:0] clear_above;

  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      claim_set[row] = '0;
      record_set[row] = '0;
      bottom_set[row] = '0;
      right_set[row] = '0;
      clear_here[row] = '0;
      clear_left[row] = '0;
      clear_above[row] = '0;

      // mark a new claim
      if (commit_engine != '0 && commit_window_row == 3'(row)) begin
        claim_set[row] = 32'd1 << commit_col;
      end

      // mark arrivals at each engine's current CTU
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_window_row[e] == 3'(row)) begin
          record_set[row] |= {32{arr_rec[e]}} & (32'd1 << engine_col[e]);
          bottom_set[row] |= {32{arr_bot[e]}} & (32'd1 << engine_col[e]);
          right_set[row] |= {32{arr_right[e]}} & (32'd1 << engine_col[e]);
        end
      end

      // clear the released CTU and the neighbour edges that it used
      if (clear_pending && clear_window_row == 3'(row)) begin
        clear_here[row] = clear_column;
        clear_left[row] = clear_column >> 1;
      end
      if (clear_pending && clear_has_top && clear_window_row_above == 3'(row)) begin
        clear_above[row] = clear_column;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      claimed <= '0;
      record_in <= '0;
      bottom_in <= '0;
      right_in <= '0;
    end else begin
      claimed <= (claimed | claim_set) & ~clear_here;
      record_in <= (record_in | record_set) & ~clear_here;
      bottom_in <= (bottom_in | bottom_set) & ~clear_above;
      right_in <= (right_in | right_set) & ~clear_left;
    end
  end

  // shift and fill the engine queues
  always_ff @(posedge gclk) begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < QUEUE_SLOTS; k++) begin
        if (commit_engine[e] && queue_count[e] - 3'(fire && head_match[e]) == 3'(k)) begin
          queue_seq[e][k] <= grant_seq;
          queue_slot[e][k] <= commit_slot;
        end else if (fire && head_match[e] && k < QUEUE_SLOTS - 1) begin
          queue_seq[e][k] <= queue_seq[e][k + 1];
          queue_slot[e][k] <= queue_slot[e][k + 1];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        queue_count[e] <= queue_count[e] + 3'(commit_engine[e]) - 3'(fire && head_match[e]);
      end
    end
  end

  // track the arrivals that each engine owes
  logic [3:0] owe_record;
  logic [3:0] owe_bottom;
  logic [3:0] owe_right;

  always_ff @(posedge gclk) begin
    if (rst) begin
      owe_record <= '0;
      owe_bottom <= '0;
      owe_right <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (commit_engine[e]) begin
          owe_record[e] <= 1'b1;
          owe_bottom[e] <= !grant_last_row;
          owe_right[e] <= !grant_last_col;
        end else begin
          owe_record[e] <= owe_record[e] && !arr_rec[e];
          owe_bottom[e] <= owe_bottom[e] && !arr_bot[e];
          owe_right[e] <= owe_right[e] && !arr_right[e];
        end
      end
    end
  end

  // count read-out CTUs
  logic [15:0] read_count;
  logic [3:0][15:0] bottom_mark;
  logic [3:0][15:0] right_mark;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_count <= '0;
    end else if (read_out) begin
      read_count <= read_count + 16'd1;
    end
  end

  // compare the read-out count with a mark
  function automatic logic read_count_before(logic [15:0] mark);
    return $signed(read_count - mark) < 16'sd0;
  endfunction

  // The bottom row of (r, c) waits for (r - 1, c) to be read out, or in row 0
  // for the whole previous picture. The right column of S reuses the left
  // slot of S - 16, which the reader of S - 15 needs.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_first_row[e]) begin
        bottom_mark[e] = engine_picture_base[e];
      end else begin
        bottom_mark[e] = engine_seq[e] - 16'(engine_width[e]) + 16'd1;
      end
      right_mark[e] = engine_seq[e] - 16'(LEFT_SLOTS - 2);
    end
  end

  // The outputs follow a grant or a read-out two cycles later.
  always_ff @(posedge gclk) begin
    if (rst) begin
      bot_allowed <= '0;
      right_allowed <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        bot_allowed[e] <= recent[e] && !read_count_before(bottom_mark[e]);
        right_allowed[e] <= recent[e] && !read_count_before(right_mark[e]);
      end
    end
  end

  // detect a missing supplier
  logic [3:0] engine_beyond;
  logic no_supplier;

  // A HEAD held at the window, or held for the picture after next, also puts
  // its engine past the pointer. A HEAD that waits for a queue slot or for its
  // set is never picked, so it does not count.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_beyond[e] = held[e] || waiting[e] || (recent[e] && $signed(pointer_seq - engine_seq[e]) < 16'sd0);
    end
  end

  assign no_supplier = engine_beyond == '1 && !claimed_here && !halted;

  always_ff @(posedge gclk) begin
    if (rst) begin
      halted <= 1'b0;
    end else if (no_supplier) begin
      halted <= 1'b1;
    end
  end

  // A flag set in the cycle of its clear stays set.
  logic [8:0] error_set;
  logic [8:0] error_clear;

  assign error_set = {no_supplier, format_error, adm_grant & adm_drop};
  assign error_clear = cfg_load ? cfg.error_clear : '0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // Gate enable. Every change of state is followed by one more clocked cycle,
  // in which the release, the no-supplier check and the ownership outputs
  // see the new state. The arrival pulses come late from the write
  // arbitration and the enable is needed ahead of the gated clock tree, so
  // the gate is held open by the arrivals still owed instead.
  assign activity = cfg_load || adm_req != '0 || (owe_record | owe_bottom | owe_right) != '0 || read_out || format_error != '0 || (rel_valid && rel_ready) || pick_valid || check_valid || adm_grant != '0 || clear_pending;
  assign gate_enable = rst || activity || settle;

  always_ff @(posedge gclk) begin
    if (rst) begin
      settle <= 1'b0;
    end else begin
      settle <= activity;
    end
  end

endmodule
