// Collector stimulus

package collector_stimulus_pkg;

  import collector_model_pkg::*;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  typedef class duplicate;

  // one CTU delivery on an engine port
  class delivery;
    picture pic;
    ctu_data ctu;
    bit dropped;
    duplicate pair;
    string pending_stall;
    bit [3:0] type_of[int];
    ctu_data wait_head;
    ctu_data wait_record;
    ctu_data with_head;
    ctu_data wait_out;
    int gap_percent;
    int gap_max = 1;
    int engine = -1;
    bit fault;
    string label;
    longint status_wait_start = -1;
    longint status_wait_end = -1;

    function new(picture pic, ctu_data ctu);
      this.pic = pic;
      this.ctu = ctu;
    endfunction

    function bit [3:0] type_at(int index);
      if (type_of.exists(index)) return type_of[index];
      return beat_type(index);
    endfunction

    function string name();
      string text = $sformatf("CTU (%0d,%0d) of picture %0d", ctu.row, ctu.col, pic.index);
      if (label != "") text = label;
      if (dropped) text = {text, ", to be dropped"};
      return text;
    endfunction
  endclass

  typedef delivery delivery_list[$];

  // one CTU sent by two engines, of which the collector keeps the copy admitted first
  class duplicate;
    delivery copy [2];
    delivery kept;

    function new(delivery first, delivery second);
      copy[0] = first;
      copy[1] = second;
      first.pair = this;
      second.pair = this;
    endfunction

    function bit holds(picture pic, int row, int col);
      return copy[0].pic == pic && copy[0].ctu.row == row && copy[0].ctu.col == col;
    endfunction
  endclass

  // CTUs of one tile column, top to bottom
  function automatic delivery_list tile_column_plan(picture pic, int tile);
    delivery_list plan;
    int first;
    int last;
    pic.tile_column_span(tile, first, last);
    for (int r = 0; r < pic.height; r++)
      for (int c = first; c <= last; c++) begin
        delivery item = new(pic, pic.at(r, c));
        plan.push_back(item);
      end
    return plan;
  endfunction

  // copy of a CTU with new record and summary data, which the collector must drop
  function automatic delivery dropped_copy(picture pic, ctu_data ctu, int row, int col);
    ctu_data data = ctu.copy();
    delivery item;
    beat_t extra;
    for (int k = 1; k < CTU_BEATS; k++)
      data.beat[k] = random_beat();
    data.row = row;
    data.col = col;
    data.beat[0][4:0] = 5'(col);
    data.beat[0][13:8] = 6'(row);
    extra = random_beat();
    data.beat[0][127:33] = extra[94:0];
    item = new(pic, data);
    item.dropped = 1;
    return item;
  endfunction

  // copy of a delivered CTU with new data, sent by a second engine
  function automatic delivery rival_copy(delivery original);
    delivery item = dropped_copy(original.pic, original.ctu, original.ctu.row, original.ctu.col);
    duplicate pair = new(original, item);
    item.dropped = 0;
    return item;
  endfunction

  class picture_builder;
    int pair_percent = 70;
    int slice_percent = 20;
    int deblock_off_percent = 10;

    function void set_vector(inout beat_t s, input int list, input bit [15:0] x, input bit [15:0] y);
      s[32 + 32 * list +: 16] = x;
      s[48 + 32 * list +: 16] = y;
    endfunction

    function void set_ref(inout beat_t s, input int list, input bit [7:0] code);
      s[16 + 8 * list +: 8] = code;
    endfunction

    // two vector components close to the far threshold, now and then at the ends of the range
    function void component_pair(output bit [15:0] a, output bit [15:0] b);
      int deltas[12] = '{0, 1, -1, 4, 7, -7, 8, -8, 9, -9, 16, -40};
      int base = int'($urandom_range(400)) - 200;
      if (chance(4)) begin
        a = 16'(32767 - int'($urandom_range(4)));
        b = 16'(-32768 + int'($urandom_range(4)));
        if (chance(50)) begin
          bit [15:0] swap = a;
          a = b;
          b = swap;
        end
        return;
      end
      a = 16'(base);
      b = 16'(base + deltas[$urandom_range(11)]);
    endfunction

    // vector of list q_list in q placed near vector p_list of p
    function void near_vector(inout beat_t p, input int p_list, inout beat_t q, input int q_list);
      bit [15:0] px;
      bit [15:0] qx;
      bit [15:0] py;
      bit [15:0] qy;
      component_pair(px, qx);
      if (chance(50)) begin
        py = p[48 + 32 * p_list +: 16];
        qy = py;
      end else begin
        component_pair(py, qy);
      end
      if (chance(50)) begin
        set_vector(p, p_list, px, py);
        set_vector(q, q_list, qx, qy);
      end else begin
        set_vector(p, p_list, py, px);
        set_vector(q, q_list, qy, qx);
      end
    endfunction

    function bit [15:0] small_component();
      return 16'(int'($urandom_range(96)) - 48);
    endfunction

    function beat_t random_summary();
      beat_t s = random_beat();
      int pick = $urandom_range(99);
      s[0] = 0;
      s[2:1] = pick < 45 ? 2'd0 : pick < 65 ? 2'd2 : pick < 88 ? 2'd1 : 2'd3;
      s[3] = chance(15);
      s[4] = chance(15);
      s[5] = chance(10);
      s[6] = chance(30);
      s[7] = chance(25);
      s[8] = chance(25);
      s[9] = chance(10);
      set_ref(s, 0, 8'($urandom_range(2)));
      set_ref(s, 1, 8'($urandom_range(2)));
      for (int list = 0; list < 2; list++)
        set_vector(s, list, small_component(), small_component());
      if (s[2:1] == 2'd0) begin
        pick = $urandom_range(2);
        s[10] = pick != 1;
        s[11] = pick != 0;
      end else if (s[2:1] == 2'd2) begin
        s[10] = 1;
        s[11] = 0;
      end
      return s;
    endfunction

    // inter block with one vector and no flags
    function beat_t clean_inter();
      beat_t s = random_beat();
      bit list = $urandom_range(1);
      s[9:0] = 0;
      s[10] = !list;
      s[11] = list;
      set_ref(s, 0, 8'($urandom_range(3)));
      set_ref(s, 1, 8'($urandom_range(3)));
      for (int l = 0; l < 2; l++)
        set_vector(s, l, small_component(), small_component());
      return s;
    endfunction

    function void use_lists(inout beat_t s, input bit l0, input bit l1);
      s[10] = l0;
      s[11] = l1;
    endfunction

    // neighbour and own summary of one segment aimed at one strength rule
    function void make_pair(output beat_t p, output beat_t q);
      int kind = $urandom_range(16);
      bit side = $urandom_range(1);
      int p_list;
      int q_list;
      bit [7:0] a;
      bit [7:0] b;
      p = clean_inter();
      q = clean_inter();
      a = 8'($urandom_range(3));
      b = a + 8'(1 + $urandom_range(2));
      case (kind)
        0: begin
          p[3] = 1;
          q[3] = 1;
          p[2:1] = 2'($urandom_range(3));
          q[2:1] = 2'($urandom_range(3));
          p[4] = chance(50);
          q[6] = chance(50);
        end
        1: begin
          p[4] = 1;
          q[4] = 1;
          p[2:1] = 2'd1;
          q[2:1] = chance(50) ? 2'd1 : 2'd3;
          p[7] = chance(50);
          q[9] = chance(50);
        end
        2: begin
          if (side) p[2:1] = chance(70) ? 2'd1 : 2'd3;
          else q[2:1] = chance(70) ? 2'd1 : 2'd3;
          p[5] = chance(30);
        end
        3: begin
          if (side) p[5] = 1;
          else q[5] = 1;
          q[2:1] = chance(30) ? 2'd2 : 2'd0;
        end
        4: begin
          if (side) p[6] = 1;
          else q[6] = 1;
          p[2:1] = chance(30) ? 2'd2 : 2'd0;
        end
        5: begin
          if (side) p[9] = 1;
          else q[9] = 1;
          p[3] = chance(50);
        end
        6: begin
          p[7] = chance(50);
          q[8] = chance(50);
          if (side) p[8] = 1;
          else q[7] = 1;
        end
        7: begin
          if (side) begin
            p[2:1] = 2'd2;
            use_lists(p, 1, 0);
          end else begin
            q[2:1] = 2'd2;
            use_lists(q, 1, 0);
          end
        end
        8: begin
          p[2:1] = 2'd2;
          q[2:1] = 2'd2;
          use_lists(p, 1, 0);
          use_lists(q, 1, 0);
          near_vector(p, 0, q, 0);
        end
        9: begin
          p_list = $urandom_range(1);
          q_list = $urandom_range(1);
          use_lists(p, p_list == 0, p_list == 1);
          use_lists(q, q_list == 0, q_list == 1);
          set_ref(q, q_list, ref_code(p, p_list));
          near_vector(p, p_list, q, q_list);
        end
        10: begin
          p_list = $urandom_range(1);
          q_list = $urandom_range(1);
          use_lists(p, p_list == 0, p_list == 1);
          use_lists(q, q_list == 0, q_list == 1);
          set_ref(p, p_list, a);
          set_ref(q, q_list, b);
          near_vector(p, p_list, q, q_list);
        end
        11: begin
          if (side) use_lists(p, 1, 1);
          else use_lists(q, 1, 1);
          set_ref(p, 0, a);
          set_ref(q, 0, a);
          set_ref(p, 1, a);
          set_ref(q, 1, a);
        end
        12: begin
          use_lists(p, 1, 1);
          use_lists(q, 1, 1);
          set_ref(p, 0, a);
          set_ref(p, 1, b);
          set_ref(q, 0, a);
          set_ref(q, 1, b);
          near_vector(p, 0, q, 0);
          near_vector(p, 1, q, 1);
        end
        13: begin
          use_lists(p, 1, 1);
          use_lists(q, 1, 1);
          set_ref(p, 0, a);
          set_ref(p, 1, b);
          set_ref(q, 0, b);
          set_ref(q, 1, a);
          near_vector(p, 0, q, 1);
          near_vector(p, 1, q, 0);
        end
        14: begin
          use_lists(p, 1, 1);
          use_lists(q, 1, 1);
          set_ref(p, 0, a);
          set_ref(p, 1, b);
          set_ref(q, side ? 0 : 1, a);
          set_ref(q, side ? 1 : 0, b + 8'd1);
        end
        15: begin
          use_lists(p, 1, 1);
          use_lists(q, 1, 1);
          for (int l = 0; l < 2; l++) begin
            set_ref(p, l, a);
            set_ref(q, l, a);
          end
          near_vector(p, $urandom_range(1), q, 0);
          near_vector(p, $urandom_range(1), q, 1);
        end
        default: begin
          p = random_summary();
          q = random_summary();
        end
      endcase
    endfunction

    // vector of list q_list in q within 7 of vector p_list of p
    function void close_vector(input beat_t p, input int p_list, inout beat_t q, input int q_list);
      int x = mv_x(p, p_list) + int'($urandom_range(14)) - 7;
      int y = mv_y(p, p_list) + int'($urandom_range(14)) - 7;
      set_vector(q, q_list, 16'(x), 16'(y));
    endfunction

    // inter pair whose crossed references differ in one bit only
    function void crossed_pair(output beat_t p, output beat_t q, input int bit_index, input bit p0_q1,
                               input bit q_has_bit, input bit two_each);
      bit [7:0] mask = 8'd1 << bit_index;
      bit [7:0] set_code = 8'($urandom) | mask;
      bit [7:0] clear_code = set_code & ~mask;
      bit [7:0] p_code = q_has_bit ? clear_code : set_code;
      bit [7:0] q_code = q_has_bit ? set_code : clear_code;
      bit [7:0] other;
      int p_list = p0_q1 ? 0 : 1;
      int q_list = 1 - p_list;
      p = clean_inter();
      q = clean_inter();
      set_ref(p, p_list, p_code);
      set_ref(q, q_list, q_code);
      close_vector(p, p_list, q, q_list);

      // Give both blocks the same third code on their other lists, so that only
      // the one-bit difference keeps the reference pairs apart.
      if (two_each) begin
        do other = 8'($urandom);
        while (other == p_code || other == q_code);
        use_lists(p, 1, 1);
        use_lists(q, 1, 1);
        set_ref(p, q_list, other);
        set_ref(q, p_list, other);
        close_vector(p, q_list, q, p_list);
      end else begin
        use_lists(p, p_list == 0, p_list == 1);
        use_lists(q, q_list == 0, q_list == 1);
      end
    endfunction

    // new summary with the outside and slice fields of the old one
    function beat_t replaced(beat_t old, beat_t value);
      value[0] = old[0];
      value[109:102] = old[109:102];
      return value;
    endfunction

    // Put crossed pairs on both edges of every CTU that has two neighbours.
    // Case i (bit, crossed pair, side with the bit) sits on segments 2i and
    // 2i + 1, so that neighbouring lanes both see it. The second and fourth CTU
    // use two vectors per block, and the third and fourth shift the cases by two
    // segments to reach the other lanes of a four-lane build.
    function void place_crossed_pairs(picture pic);
      int placed = 0;
      beat_t p;
      beat_t q;
      for (int r = 1; r < pic.height; r++)
        for (int c = 1; c < pic.width; c++) begin
          ctu_data own = pic.at(r, c);
          ctu_data left = pic.at(r, c - 1);
          ctu_data upper = pic.at(r - 1, c);
          for (int s = 0; s < 64; s++) begin
            int index = ((s + 64 - 2 * ((placed / 2) % 2)) % 64) / 2;
            crossed_pair(p, q, index % 8, (index / 8) % 2, index / 16, placed % 2);
            if (s < 32) begin
              left.beat[FIRST_RIGHT + s] = replaced(left.beat[FIRST_RIGHT + s], p);
              own.beat[FIRST_LEFT + s] = replaced(own.beat[FIRST_LEFT + s], q);
            end else begin
              upper.beat[FIRST_BOTTOM + s - 32] = replaced(upper.beat[FIRST_BOTTOM + s - 32], p);
              own.beat[FIRST_TOP + s - 32] = replaced(own.beat[FIRST_TOP + s - 32], q);
            end
          end
          placed++;
        end
    endfunction

    function picture make(int width_px, int height_px, bit [31:0] tile_cols, bit [63:0] tile_rows);
      picture pic = new(width_px, height_px);
      pic.tile_cols = tile_cols | 32'h1;
      pic.tile_rows = tile_rows | 64'h1;
      pic.subpic_cols = 32'h1;
      pic.subpic_rows = 64'h1;
      pic.across_tiles = $urandom_range(1);
      pic.across_subpics = $urandom_range(1);
      pic.across_slices = $urandom_range(1);
      return pic;
    endfunction

    // fill a picture once its parity is known
    function void fill(picture pic);
      bit [7:0] slice = 8'($urandom);
      bit deblock_off = 0;
      beat_t p;
      beat_t q;

      // headers, records and random summaries
      for (int r = 0; r < pic.height; r++)
        for (int c = 0; c < pic.width; c++) begin
          ctu_data ctu = pic.at(r, c);
          if ((r > 0 || c > 0) && chance(slice_percent)) begin
            slice++;
            deblock_off = chance(deblock_off_percent);
          end
          for (int k = 0; k < RECORD_BEATS; k++)
            ctu.beat[k] = random_beat();
          for (int k = RECORD_BEATS; k < CTU_BEATS; k++)
            ctu.beat[k] = random_summary();
          ctu.beat[0][4:0] = 5'(c);
          ctu.beat[0][13:8] = 6'(r);
          ctu.beat[0][16] = pic.parity[0];
          ctu.beat[0][31:24] = slice;
          ctu.beat[0][32] = deblock_off;
        end

      // pairs across left and top edges
      for (int r = 0; r < pic.height; r++)
        for (int c = 0; c < pic.width; c++)
          for (int i = 0; i < 32; i++) begin
            ctu_data own = pic.at(r, c);
            ctu_data left = null;
            ctu_data upper = null;
            if (c > 0) left = pic.at(r, c - 1);
            if (r > 0) upper = pic.at(r - 1, c);
            if (left != null && chance(pair_percent)) begin
              make_pair(p, q);
              left.beat[FIRST_RIGHT + i] = p;
              own.beat[FIRST_LEFT + i] = q;
            end
            if (upper != null && chance(pair_percent)) begin
              make_pair(p, q);
              upper.beat[FIRST_BOTTOM + i] = p;
              own.beat[FIRST_TOP + i] = q;
            end
          end

      // slice and outside fields
      for (int r = 0; r < pic.height; r++)
        for (int c = 0; c < pic.width; c++) begin
          ctu_data ctu = pic.at(r, c);
          int x0 = 128 * c;
          int y0 = 128 * r;
          for (int i = 0; i < 32; i++) begin
            ctu.beat[FIRST_TOP + i][0] = x0 + 4 * i >= pic.width_px || y0 >= pic.height_px;
            ctu.beat[FIRST_LEFT + i][0] = x0 >= pic.width_px || y0 + 4 * i >= pic.height_px;
            ctu.beat[FIRST_BOTTOM + i][0] = x0 + 4 * i >= pic.width_px || y0 + 124 >= pic.height_px;
            ctu.beat[FIRST_RIGHT + i][0] = x0 + 124 >= pic.width_px || y0 + 4 * i >= pic.height_px;
          end
          for (int k = RECORD_BEATS; k < CTU_BEATS; k++)
            ctu.beat[k][109:102] = ctu.slice_idx();
        end
    endfunction
  endclass

endpackage
