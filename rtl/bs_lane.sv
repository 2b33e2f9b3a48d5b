// Boundary strength lane

module bs_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic valid,
  input  logic [127:0] p_summary,
  input  logic [127:0] q_summary,
  input  logic filtered,
  output logic out_valid,
  output logic [5:0] strength
);

  // summary bits 11:0
  typedef struct packed {
    logic pred_l1;
    logic pred_l0;
    logic joint_cbcr;
    logic cbf_cr;
    logic cbf_cb;
    logic cbf_y;
    logic ciip;
    logic bdpcm_chroma;
    logic bdpcm_luma;
    logic [1:0] mode;
    logic outside;
  } block_t;

  // one flag per pair of P list and Q list
  typedef struct packed {
    logic p1_q0;
    logic p0_q1;
    logic p1_q1;
    logic p0_q0;
  } pairs_t;

  // Test upper == lower + 1 bit by bit. There is no carry chain, so the
  // vector checks and the operand multiplexer fit in one cycle.
  function automatic logic is_successor(logic [13:0] upper, logic [13:0] lower);
    logic [13:0] match;
    match[0] = upper[0] ^ lower[0];
    for (int i = 1; i < 14; i++) begin
      match[i] = (upper[i] ~^ lower[i]) == (upper[i-1] | ~lower[i-1]);
    end
    return &match;
  endfunction

  // Check |a - b| < 8 from the parts above and below bit 3
  function automatic logic near(logic [15:0] a, logic [15:0] b);
    logic [13:0] a_high;
    logic [13:0] b_high;
    logic same_high;
    logic a_above;
    logic b_above;
    a_high = {a[15], a[15:3]};
    b_high = {b[15], b[15:3]};
    same_high = a[15:3] == b[15:3];
    a_above = is_successor(a_high, b_high) & (a[2:0] < b[2:0]);
    b_above = is_successor(b_high, a_high) & (b[2:0] < a[2:0]);
    return same_high | a_above | b_above;
  endfunction

  logic gclk;
  logic valid_1;
  logic filtered_1;
  block_t p_block_1;
  block_t q_block_1;
  pairs_t far_1;
  pairs_t same_1;
  logic p_single_1;

  // Gate the lane clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | valid | valid_1 | out_valid),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Split the summaries
  block_t p_block;
  block_t q_block;
  logic [7:0] p_ref0;
  logic [7:0] p_ref1;
  logic [7:0] q_ref0;
  logic [7:0] q_ref1;
  logic [15:0] p_mv0_x;
  logic [15:0] p_mv0_y;
  logic [15:0] p_mv1_x;
  logic [15:0] p_mv1_y;
  logic [15:0] q_mv0_x;
  logic [15:0] q_mv0_y;
  logic [15:0] q_mv1_x;
  logic [15:0] q_mv1_y;

  assign p_block = p_summary[11:0];
  assign q_block = q_summary[11:0];
  assign p_ref0 = p_summary[23:16];
  assign p_ref1 = p_summary[31:24];
  assign q_ref0 = q_summary[23:16];
  assign q_ref1 = q_summary[31:24];
  assign p_mv0_x = p_summary[47:32];
  assign p_mv0_y = p_summary[63:48];
  assign p_mv1_x = p_summary[79:64];
  assign p_mv1_y = p_summary[95:80];
  assign q_mv0_x = q_summary[47:32];
  assign q_mv0_y = q_summary[63:48];
  assign q_mv1_x = q_summary[79:64];
  assign q_mv1_y = q_summary[95:80];

  // Compare vectors and references
  pairs_t far;
  pairs_t same;

  assign far.p0_q0 = ~(near(p_mv0_x, q_mv0_x) & near(p_mv0_y, q_mv0_y));
  assign far.p1_q1 = ~(near(p_mv1_x, q_mv1_x) & near(p_mv1_y, q_mv1_y));
  assign far.p0_q1 = ~(near(p_mv0_x, q_mv1_x) & near(p_mv0_y, q_mv1_y));
  assign far.p1_q0 = ~(near(p_mv1_x, q_mv0_x) & near(p_mv1_y, q_mv0_y));
  assign same.p0_q0 = p_ref0 == q_ref0;
  assign same.p1_q1 = p_ref1 == q_ref1;
  assign same.p0_q1 = p_ref0 == q_ref1;
  assign same.p1_q0 = p_ref1 == q_ref0;

  always_ff @(posedge gclk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= valid;
  end

  always_ff @(posedge gclk) begin
    filtered_1 <= filtered;
    p_block_1 <= p_block;
    q_block_1 <= q_block;
    far_1 <= far;
    same_1 <= same;
    p_single_1 <= p_ref0 == p_ref1;
  end

  // Classify the blocks
  logic zero;
  logic intra_or_ciip;
  logic p_ibc;
  logic q_ibc;

  assign zero = ~filtered_1 | p_block_1.outside | q_block_1.outside;
  assign intra_or_ciip = p_block_1.mode[0] | q_block_1.mode[0] | p_block_1.ciip | q_block_1.ciip;
  assign p_ibc = p_block_1.mode == 2'd2;
  assign q_ibc = q_block_1.mode == 2'd2;

  // Apply the motion rule
  logic one_each;
  logic two_each;
  logic used_same;
  logic used_far;
  logic pairs_same;
  logic straight;
  logic far_straight;
  logic far_crossed;
  logic two_far;
  logic motion;

  assign one_each = (p_block_1.pred_l0 ^ p_block_1.pred_l1) & (q_block_1.pred_l0 ^ q_block_1.pred_l1);
  assign two_each = p_block_1.pred_l0 & p_block_1.pred_l1 & q_block_1.pred_l0 & q_block_1.pred_l1;

  always_comb begin
    case ({p_block_1.pred_l0, q_block_1.pred_l0})
      2'b11: begin
        used_same = same_1.p0_q0;
        used_far = far_1.p0_q0;
      end
      2'b10: begin
        used_same = same_1.p0_q1;
        used_far = far_1.p0_q1;
      end
      2'b01: begin
        used_same = same_1.p1_q0;
        used_far = far_1.p1_q0;
      end
      default: begin
        used_same = same_1.p1_q1;
        used_far = far_1.p1_q1;
      end
    endcase
  end

  assign straight = same_1.p0_q0 & same_1.p1_q1;
  assign pairs_same = straight | (same_1.p0_q1 & same_1.p1_q0);
  assign far_straight = far_1.p0_q0 | far_1.p1_q1;
  assign far_crossed = far_1.p0_q1 | far_1.p1_q0;

  always_comb begin
    if (p_single_1)
      two_far = far_straight & far_crossed;
    else if (straight)
      two_far = far_straight;
    else
      two_far = far_crossed;
  end

  always_comb begin
    if (one_each)
      motion = ~used_same | used_far;
    else if (two_each)
      motion = ~pairs_same | two_far;
    else
      motion = 1'b1;
  end

  // Rank the luma rules
  logic [1:0] luma;

  always_comb begin
    if (zero)
      luma = 2'd0;
    else if (p_block_1.bdpcm_luma & q_block_1.bdpcm_luma)
      luma = 2'd0;
    else if (intra_or_ciip)
      luma = 2'd2;
    else if (p_block_1.cbf_y | q_block_1.cbf_y)
      luma = 2'd1;
    else if (p_ibc ^ q_ibc)
      luma = 2'd1;
    else if (p_ibc)
      luma = {1'b0, far_1.p0_q0};
    else
      luma = {1'b0, motion};
  end

  // Rank the chroma rules
  logic [1:0] cb;
  logic [1:0] cr;
  logic chroma_zero;
  logic chroma_joint;

  assign chroma_zero = zero | (p_block_1.bdpcm_chroma & q_block_1.bdpcm_chroma);
  assign chroma_joint = p_block_1.joint_cbcr | q_block_1.joint_cbcr;

  always_comb begin
    if (chroma_zero)
      cb = 2'd0;
    else if (intra_or_ciip)
      cb = 2'd2;
    else
      cb = {1'b0, chroma_joint | p_block_1.cbf_cb | q_block_1.cbf_cb};
  end

  always_comb begin
    if (chroma_zero)
      cr = 2'd0;
    else if (intra_or_ciip)
      cr = 2'd2;
    else
      cr = {1'b0, chroma_joint | p_block_1.cbf_cr | q_block_1.cbf_cr};
  end

  // Register the strengths
  always_ff @(posedge gclk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_1;
  end

  always_ff @(posedge gclk) begin
    strength <= {cr, cb, luma};
  end

endmodule
