// Queue clock gate miter

// Stand in for the queue macro
// Read data is free at every edge. The miter ties the two copies' data only
// where both have read the same word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  (* anyseq *) logic [127:0] any_word;

  always_ff @(posedge clk)
    rd_out <= any_word;

endmodule

module queue_gate_miter (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic qw_req,
  input  logic [8:0] qw_index,
  input  logic [127:0] qw_data,
  input  logic qr_en0,
  input  logic qr_en1,
  input  logic [7:0] qr_addr0,
  input  logic [7:0] qr_addr1
);

  logic grant_orig;
  logic grant_mut;
  logic [127:0] data0_orig;
  logic [127:0] data0_mut;
  logic [127:0] data1_orig;
  logic [127:0] data1_mut;
  logic [1:0] works_orig;
  logic [1:0] works_mut;
  logic first = 1'b1;

  reorder_queue orig (
    .clk, .rst, .scan_en, .qw_req, .qw_index, .qw_data, .qw_grant(grant_orig),
    .qr_en0, .qr_en1, .qr_addr0, .qr_addr1, .qr_data0(data0_orig), .qr_data1(data1_orig)
  );

  reorder_queue_mutant mut (
    .clk, .rst, .scan_en, .qw_req, .qw_index, .qw_data, .qw_grant(grant_mut),
    .qr_en0, .qr_en1, .qr_addr0, .qr_addr1, .qr_data0(data0_mut), .qr_data1(data1_mut)
  );

  // Start both copies in one state
  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (orig.read_done == mut.read_done);
      assume (data0_orig == data0_mut);
      assume (data1_orig == data1_mut);
    end
  end

  // Tie the read data of reads made in both copies
  // This holds for the real macros because every edge at which a macro
  // works has equal pins in both copies, which the checks below prove.
  always_comb begin
    if (orig.read_done[0] && mut.read_done[0])
      assume (orig.ram_rdata[0] == mut.ram_rdata[0]);
    if (orig.read_done[1] && mut.read_done[1])
      assume (orig.ram_rdata[1] == mut.ram_rdata[1]);
  end

  // Compare outputs and read state
  always_comb begin
    assert (grant_orig == grant_mut);
    assert (data0_orig == data0_mut);
    assert (data1_orig == data1_mut);
    assert (orig.read_done == mut.read_done);
  end

  // Compare the edges at which each macro works, and its pins there
  // RAM_GATE names the gate instance that clocks both macros.
  always_comb begin
    works_orig = {2{orig.`RAM_GATE.u_cell.enable}} & orig.ram_ce;
    works_mut = {2{mut.`RAM_GATE.u_cell.enable}} & mut.ram_ce;
  end

  always_ff @(posedge clk) begin
    assert (works_orig == works_mut);
    if (works_orig[0]) begin
      assert (orig.ram_we[0] == mut.ram_we[0]);
      assert (orig.ram_addr[0] == mut.ram_addr[0]);
    end
    if (works_orig[1]) begin
      assert (orig.ram_we[1] == mut.ram_we[1]);
      assert (orig.ram_addr[1] == mut.ram_addr[1]);
    end
  end

  // Reach the edges that the mutant removes, and reads through both macros
  always_ff @(posedge clk) begin
    cover (!first && rst && orig.`RAM_GATE.u_cell.enable && !mut.`RAM_GATE.u_cell.enable);
    cover (!first && works_orig == 2'b11 && orig.ram_we == 2'b00);
    cover (!first && orig.read_done == 2'b11 && data0_orig != data1_orig);
  end

endmodule
