// Filter port output stage

module output_stage (
  input  logic clk,
  input  logic rst_early,
  input  logic rst,
  input  logic scan_en,
  input  logic ob_valid,
  input  logic [143:0] ob_data,
  output logic [3:0] ob_free,
  output logic flt_valid,
  input  logic flt_ready,
  output logic [143:0] flt_data
);

  localparam int DEPTH = 8;

  logic gclk;
  logic [143:0] buffer [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic buffer_empty;
  logic advance;
  logic from_buffer;
  logic from_input;
  logic load;
  logic push;
  logic [143:0] next_data;

  assign buffer_empty = ob_free == 4'(DEPTH);

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst_early | rst | ob_valid | flt_valid | ~buffer_empty),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Load the port register from the buffer, or straight from the readout.
  // The data select does not depend on flt_ready, which arrives late and
  // drives only the load enable.
  assign advance = ~flt_valid | flt_ready;
  assign from_buffer = advance & ~buffer_empty;
  assign from_input = advance & buffer_empty & ob_valid;
  assign load = advance & (~buffer_empty | ob_valid);
  assign push = ob_valid & ~from_input;
  assign next_data = buffer_empty ? ob_data : buffer[read_pointer];

  always_ff @(posedge gclk) begin
    if (rst_early | rst)
      flt_valid <= 1'b0;
    else if (advance)
      flt_valid <= ~buffer_empty | ob_valid;
  end

  always_ff @(posedge gclk) begin
    if (load)
      flt_data <= next_data;
  end

  // Queue beats that cannot go straight out
  always_ff @(posedge gclk) begin
    if (push)
      buffer[write_pointer] <= ob_data;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ob_free <= 4'(DEPTH);
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (from_buffer)
        read_pointer <= read_pointer + 1'b1;
      if (push & ~from_buffer)
        ob_free <= ob_free - 1'b1;
      else if (from_buffer & ~push)
        ob_free <= ob_free + 1'b1;
    end
  end

endmodule
