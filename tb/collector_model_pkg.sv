// Collector reference model

package collector_model_pkg;

  localparam int ENGINES = 4;
  localparam int CTU_BEATS = 163;
  localparam int RECORD_BEATS = 35;
  localparam int OUT_BEATS = 38;
  localparam int FIRST_TOP = 35;
  localparam int FIRST_LEFT = 67;
  localparam int FIRST_BOTTOM = 99;
  localparam int FIRST_RIGHT = 131;

  localparam bit [3:0] TYPE_HEAD = 4'h1;
  localparam bit [3:0] TYPE_RECORD = 4'h2;
  localparam bit [3:0] TYPE_TOP = 4'h4;
  localparam bit [3:0] TYPE_LEFT = 4'h5;
  localparam bit [3:0] TYPE_BOTTOM = 4'h6;
  localparam bit [3:0] TYPE_RIGHT = 4'h7;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_MON_THRESHOLD = 12'h008;
  localparam bit [11:0] REG_MON_CODE = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_ERROR = 12'h014;
  localparam bit [11:0] REG_PIC_SIZE = 12'h020;
  localparam bit [11:0] REG_FLAGS = 12'h024;
  localparam bit [11:0] REG_TILE_COLS = 12'h028;
  localparam bit [11:0] REG_TILE_ROWS_LOW = 12'h02C;
  localparam bit [11:0] REG_TILE_ROWS_HIGH = 12'h030;
  localparam bit [11:0] REG_SUBPIC_COLS = 12'h034;
  localparam bit [11:0] REG_SUBPIC_ROWS_LOW = 12'h038;
  localparam bit [11:0] REG_SUBPIC_ROWS_HIGH = 12'h03C;
  localparam bit [11:0] REG_COMMIT = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h4650_4301;

  typedef bit [127:0] beat_t;
  typedef bit [143:0] out_beat_t;

  function automatic bit [3:0] beat_type(int index);
    if (index == 0) return TYPE_HEAD;
    if (index < FIRST_TOP) return TYPE_RECORD;
    if (index < FIRST_LEFT) return TYPE_TOP;
    if (index < FIRST_BOTTOM) return TYPE_LEFT;
    if (index < FIRST_RIGHT) return TYPE_BOTTOM;
    return TYPE_RIGHT;
  endfunction

  // summary fields
  function automatic bit is_intra(beat_t s);
    return s[2:1] == 2'd1 || s[2:1] == 2'd3;
  endfunction

  function automatic bit is_ibc(beat_t s);
    return s[2:1] == 2'd2;
  endfunction

  function automatic bit [7:0] ref_code(beat_t s, int list);
    return s[16 + 8 * list +: 8];
  endfunction

  function automatic int mv_x(beat_t s, int list);
    bit [15:0] field = s[32 + 32 * list +: 16];
    return int'($signed(field));
  endfunction

  function automatic int mv_y(beat_t s, int list);
    bit [15:0] field = s[48 + 32 * list +: 16];
    return int'($signed(field));
  endfunction

  function automatic bit far_apart(beat_t p, int p_list, beat_t q, int q_list);
    int dx = mv_x(p, p_list) - mv_x(q, q_list);
    int dy = mv_y(p, p_list) - mv_y(q, q_list);
    return dx >= 8 || dx <= -8 || dy >= 8 || dy <= -8;
  endfunction

  // one CTU as the engine sends it
  class ctu_data;
    int row;
    int col;
    beat_t beat[CTU_BEATS];
    longint taken_head = -1;
    longint taken_record = -1;
    longint taken_bottom = -1;
    longint taken_right = -1;
    longint first_out = -1;

    function new(int row, int col);
      this.row = row;
      this.col = col;
    endfunction

    function ctu_data copy();
      ctu_data other = new(row, col);
      other.beat = beat;
      return other;
    endfunction

    function bit [7:0] slice_idx();
      return beat[0][31:24];
    endfunction

    function bit deblock_off();
      return beat[0][32];
    endfunction
  endclass

  // one picture: configuration set and content
  class picture;
    int index;
    int parity;
    int base_seq;
    int base_row;
    int width;
    int height;
    int width_px;
    int height_px;
    bit [31:0] tile_cols;
    bit [63:0] tile_rows;
    bit [31:0] subpic_cols;
    bit [63:0] subpic_rows;
    bit across_tiles;
    bit across_subpics;
    bit across_slices;
    ctu_data ctu[];
    int ctus_out;
    bit committed;

    function new(int width_px, int height_px);
      this.width_px = width_px;
      this.height_px = height_px;
      width = (width_px + 127) / 128;
      height = (height_px + 127) / 128;
      tile_cols = 32'h1;
      tile_rows = 64'h1;
      subpic_cols = 32'h1;
      subpic_rows = 64'h1;
      ctu = new[width * height];
      for (int r = 0; r < height; r++)
        for (int c = 0; c < width; c++)
          ctu[r * width + c] = new(r, c);
    endfunction

    function ctu_data at(int r, int c);
      return ctu[r * width + c];
    endfunction

    function int count();
      return width * height;
    endfunction

    function bit [31:0] pic_size_reg();
      bit [31:0] value = 0;
      value[5:0] = 6'(width);
      value[22:16] = 7'(height);
      return value;
    endfunction

    function bit [31:0] flags_reg();
      return {29'b0, across_slices, across_subpics, across_tiles};
    endfunction

    // tile columns as first and last CTU column
    function void tile_column_span(int tile, output int first, output int last);
      int found = -1;
      first = -1;
      last = -1;
      for (int c = 0; c < width; c++) begin
        if (c == 0 || tile_cols[c]) found++;
        if (found == tile && first < 0) first = c;
        if (found == tile) last = c;
      end
    endfunction

    function int tile_column_count();
      int n = 0;
      for (int c = 0; c < width; c++)
        if (c == 0 || tile_cols[c]) n++;
      return n;
    endfunction

    function string name();
      return $sformatf("picture %0d (%0dx%0d, parity %0d)", index, width_px, height_px, parity);
    endfunction
  endclass

  // pictures in the order the collector sees them after a core reset
  class picture_stream;
    picture pictures[$];
    int next_seq;
    int next_row;

    function void add(picture pic);
      pic.index = pictures.size();
      pic.parity = pictures.size() % 2;
      pic.base_seq = next_seq;
      pic.base_row = next_row;
      next_seq += pic.count();
      next_row += pic.height;
      pictures.push_back(pic);
    endfunction
  endclass

  // one CTU as the filter port must carry it
  class expected_ctu;
    picture pic;
    int row;
    int col;
    out_beat_t beat[OUT_BEATS];
    int luma_rule[64];
    bit [15:0] sideband;
    longint first_taken = -1;
    longint last_taken = -1;
    real first_ns;
    longint latency = -1;
    bit uncontended;
    string last_needed;
    longint needed_taken = -1;
    longint interval = -1;
    expected_ctu previous;

    function string name();
      return $sformatf("CTU (%0d,%0d) of picture %0d", row, col, pic.index);
    endfunction
  endclass

  // strengths, edge flags and beats by the interface rules
  class reference_model;
    static int luma_rule_hits[11];
    static int chroma_rule_hits[8];
    static int motion_hits[7];
    static int edge_hits[19];

    static function bit motion_strength(beat_t p, beat_t q);
      int p_count = int'(p[10]) + int'(p[11]);
      int q_count = int'(q[10]) + int'(q[11]);
      int p_list;
      int q_list;
      bit [7:0] p0;
      bit [7:0] p1;
      bit [7:0] q0;
      bit [7:0] q1;

      // count of vectors differs
      if (p_count != q_count) begin
        motion_hits[0]++;
        return 1;
      end

      // one vector each
      if (p_count == 1) begin
        p_list = p[10] ? 0 : 1;
        q_list = q[10] ? 0 : 1;
        if (ref_code(p, p_list) != ref_code(q, q_list)) begin
          motion_hits[1]++;
          return 1;
        end
        motion_hits[2]++;
        return far_apart(p, p_list, q, q_list);
      end

      // two vectors each
      p0 = ref_code(p, 0);
      p1 = ref_code(p, 1);
      q0 = ref_code(q, 0);
      q1 = ref_code(q, 1);
      if (!((p0 == q0 && p1 == q1) || (p0 == q1 && p1 == q0))) begin
        motion_hits[3]++;
        return 1;
      end
      if (p0 != p1) begin
        if (p0 == q0) begin
          motion_hits[4]++;
          return far_apart(p, 0, q, 0) || far_apart(p, 1, q, 1);
        end
        motion_hits[5]++;
        return far_apart(p, 0, q, 1) || far_apart(p, 1, q, 0);
      end
      motion_hits[6]++;
      return (far_apart(p, 0, q, 0) || far_apart(p, 1, q, 1)) &&
             (far_apart(p, 0, q, 1) || far_apart(p, 1, q, 0));
    endfunction

    static function bit [1:0] luma_strength(beat_t p, beat_t q, output int rule);
      if (p[3] && q[3]) begin
        rule = 1;
        return 0;
      end
      if (is_intra(p) || is_intra(q)) begin
        rule = 2;
        return 2;
      end
      if (p[5] || q[5]) begin
        rule = 3;
        return 2;
      end
      if (p[6] || q[6]) begin
        rule = 4;
        return 1;
      end
      if (is_ibc(p) != is_ibc(q)) begin
        rule = 8;
        return 1;
      end
      if (is_ibc(p)) begin
        rule = 9;
        return {1'b0, far_apart(p, 0, q, 0)};
      end
      rule = 10;
      return {1'b0, motion_strength(p, q)};
    endfunction

    static function bit [1:0] chroma_strength(beat_t p, beat_t q, int cbf_bit, output int rule);
      if (p[4] && q[4]) begin
        rule = 1;
        return 0;
      end
      if (is_intra(p) || is_intra(q)) begin
        rule = 2;
        return 2;
      end
      if (p[5] || q[5]) begin
        rule = 3;
        return 2;
      end
      if (p[9] || q[9]) begin
        rule = 5;
        return 1;
      end
      if (p[cbf_bit] || q[cbf_bit]) begin
        rule = 6;
        return 1;
      end
      rule = 7;
      return 0;
    endfunction

    // strength of one segment, P the neighbour's summary and Q the own
    static function bit [5:0] segment_strength(beat_t p, beat_t q, bit filtered, output int rule);
      bit [1:0] luma;
      bit [1:0] cb;
      bit [1:0] cr;
      int cb_rule;
      int cr_rule;
      if (!filtered || p[0] || q[0]) begin
        rule = 0;
        return 0;
      end
      luma = luma_strength(p, q, rule);
      cb = chroma_strength(p, q, 7, cb_rule);
      cr = chroma_strength(p, q, 8, cr_rule);
      luma_rule_hits[rule]++;
      chroma_rule_hits[cb_rule]++;
      chroma_rule_hits[cr_rule]++;
      return {cr, cb, luma};
    endfunction

    static function void count_edge(bit [3:0] flags, picture pic);
      if (flags[0]) return;
      if (flags[1]) edge_hits[pic.across_tiles ? 13 : 14]++;
      if (flags[2]) edge_hits[pic.across_subpics ? 15 : 16]++;
      if (flags[3]) edge_hits[pic.across_slices ? 17 : 18]++;
    endfunction

    // sideband bits 15:4: edge flags and filtered bits
    static function bit [15:0] edge_sideband(picture pic, int r, int c);
      ctu_data own = pic.at(r, c);
      bit [15:0] sideband = 0;
      bit [3:0] left;
      bit [3:0] top;
      bit left_filtered;
      bit top_filtered;

      // left edge: picture, tile, subpicture, slice
      left = 0;
      if (c == 0) begin
        left[0] = 1;
      end else begin
        left[1] = pic.tile_cols[c];
        left[2] = pic.subpic_cols[c];
        left[3] = pic.at(r, c - 1).beat[FIRST_RIGHT][109:102] != own.slice_idx();
      end

      // top edge
      top = 0;
      if (r == 0) begin
        top[0] = 1;
      end else begin
        top[1] = pic.tile_rows[r];
        top[2] = pic.subpic_rows[r];
        top[3] = pic.at(r - 1, c).beat[FIRST_BOTTOM][109:102] != own.slice_idx();
      end

      left_filtered = !(left[0] || (left[1] && !pic.across_tiles) ||
                        (left[2] && !pic.across_subpics) ||
                        (left[3] && !pic.across_slices) || own.deblock_off());
      top_filtered = !(top[0] || (top[1] && !pic.across_tiles) ||
                       (top[2] && !pic.across_subpics) ||
                       (top[3] && !pic.across_slices) || own.deblock_off());

      sideband[7:4] = left;
      sideband[11:8] = top;
      sideband[12] = left_filtered;
      sideband[13] = top_filtered;
      count_edge(left, pic);
      count_edge(top, pic);
      for (int i = 0; i < 4; i++) begin
        if (left[i]) edge_hits[i]++;
        if (top[i]) edge_hits[4 + i]++;
      end
      edge_hits[8 + {left_filtered, top_filtered}]++;
      if (own.deblock_off()) edge_hits[12]++;
      return sideband;
    endfunction

    static function expected_ctu expect_ctu(picture pic, int r, int c);
      expected_ctu item = new;
      ctu_data own = pic.at(r, c);
      ctu_data left = null;
      ctu_data upper = null;
      bit [383:0] word = 0;
      bit [15:0] sideband;
      beat_t p;
      beat_t q;

      if (c > 0) left = pic.at(r, c - 1);
      if (r > 0) upper = pic.at(r - 1, c);
      item.pic = pic;
      item.row = r;
      item.col = c;
      sideband = edge_sideband(pic, r, c);
      item.sideband = sideband;

      // left edge segments 0 to 31, top edge 32 to 63
      for (int s = 0; s < 64; s++) begin
        p = '0;
        if (s < 32) begin
          if (left != null) p = left.beat[FIRST_RIGHT + s];
          q = own.beat[FIRST_LEFT + s];
          word[6 * s +: 6] = segment_strength(p, q, sideband[12], item.luma_rule[s]);
        end else begin
          if (upper != null) p = upper.beat[FIRST_BOTTOM + s - 32];
          q = own.beat[FIRST_TOP + s - 32];
          word[6 * s +: 6] = segment_strength(p, q, sideband[13], item.luma_rule[s]);
        end
      end

      // record beats, then strength beats
      for (int k = 0; k < OUT_BEATS; k++) begin
        bit [15:0] bits = sideband;
        bits[0] = (k == 0);
        bits[1] = (k == OUT_BEATS - 1);
        bits[2] = (k >= RECORD_BEATS);
        if (k < RECORD_BEATS)
          item.beat[k] = {bits, own.beat[k]};
        else
          item.beat[k] = {bits, word[128 * (k - RECORD_BEATS) +: 128]};
      end
      return item;
    endfunction

    static function string coverage_line();
      string text = "model luma rules";
      for (int i = 1; i <= 10; i++)
        if (i < 5 || i > 7) text = {text, $sformatf(" %0d:%0d", i, luma_rule_hits[i])};
      text = {text, ", chroma rules"};
      for (int i = 1; i <= 7; i++)
        if (i != 4) text = {text, $sformatf(" %0d:%0d", i, chroma_rule_hits[i])};
      text = {text, ", motion cases"};
      for (int i = 0; i < 7; i++)
        text = {text, $sformatf(" %0d", motion_hits[i])};
      text = {text, ", edges"};
      for (int i = 0; i < 19; i++)
        text = {text, $sformatf(" %0d", edge_hits[i])};
      return text;
    endfunction

    // name the rules and edge cases that no segment reached
    static function string coverage_holes();
      string text = "";
      for (int i = 1; i <= 10; i++)
        if ((i < 5 || i > 7) && luma_rule_hits[i] == 0) text = {text, $sformatf(" luma%0d", i)};
      for (int i = 1; i <= 7; i++)
        if (i != 4 && chroma_rule_hits[i] == 0) text = {text, $sformatf(" chroma%0d", i)};
      for (int i = 0; i < 7; i++)
        if (motion_hits[i] == 0) text = {text, $sformatf(" motion%0d", i)};
      for (int i = 0; i < 19; i++)
        if (edge_hits[i] == 0) text = {text, $sformatf(" edge%0d", i)};
      return text;
    endfunction
  endclass

  // mon_alert from release 1.3 on
  // The unheld alert is mon_alert as release 1.2 drives it. A clear is an
  // edge at which mon_alert must be 0 and after which no earlier alert
  // counts: every edge of a core reset, and every edge from the second one
  // after the enable register loads 0 until it is 1 again. mon_alert is the
  // OR of the unheld alert over the last 17 edges after the last clear.
  // ALERT_EITHER stands for an input that the testbench cannot know at that
  // edge, and the result is ALERT_EITHER unless the known inputs decide it.
  localparam int ALERT_HOLD_EDGES = 16;

  typedef enum bit [1:0] {ALERT_LOW, ALERT_HIGH, ALERT_EITHER} alert_value;

  function automatic alert_value alert_or(alert_value a, alert_value b);
    if (a == ALERT_HIGH || b == ALERT_HIGH) return ALERT_HIGH;
    if (a == ALERT_LOW && b == ALERT_LOW) return ALERT_LOW;
    return ALERT_EITHER;
  endfunction

  function automatic alert_value alert_of(logic value);
    if (value === 1'b1) return ALERT_HIGH;
    if (value === 1'b0) return ALERT_LOW;
    return ALERT_EITHER;
  endfunction

  function automatic string alert_text(alert_value value);
    case (value)
      ALERT_LOW: return "0";
      ALERT_HIGH: return "1";
      default: return "either";
    endcase
  endfunction

  class alert_hold_model;
    alert_value unheld [ALERT_HOLD_EDGES + 1];
    alert_value clear [ALERT_HOLD_EDGES + 1];

    // nothing is known before the first clear
    function new();
      foreach (unheld[age]) begin
        unheld[age] = ALERT_EITHER;
        clear[age] = ALERT_LOW;
      end
    endfunction

    // take one clk edge and give mon_alert after it
    function alert_value step(alert_value unheld_now, alert_value clear_now);
      alert_value cleared = ALERT_LOW;
      alert_value result = ALERT_LOW;
      for (int age = ALERT_HOLD_EDGES; age > 0; age--) begin
        unheld[age] = unheld[age - 1];
        clear[age] = clear[age - 1];
      end
      unheld[0] = unheld_now;
      clear[0] = clear_now;

      // walk back from this edge, dropping what a clear at or after it removes
      for (int age = 0; age <= ALERT_HOLD_EDGES; age++) begin
        cleared = alert_or(cleared, clear[age]);
        if (cleared == ALERT_LOW)
          result = alert_or(result, unheld[age]);
        else if (cleared == ALERT_EITHER && unheld[age] != ALERT_LOW)
          result = alert_or(result, ALERT_EITHER);
      end
      return result;
    endfunction

    // edges since the unheld alert was last surely 1, for reports
    function int edges_since_alert();
      for (int age = 0; age <= ALERT_HOLD_EDGES; age++)
        if (unheld[age] == ALERT_HIGH) return age;
      return -1;
    endfunction
  endclass

endpackage
