// Resampler under ingest's phase register, with the accept flag carried by each word.
module accept_flag (
  input logic        clk,
  input logic        rst,
  input logic        shift_valid,
  input logic [7:0]  shift_x,
  input logic [7:0]  shift_y,
  input logic [5:0]  lag_x,
  input logic [5:0]  lag_y,
  input logic        tag,
  input logic        gap,
  input logic [15:0] index,
  input logic [31:0] buf_data,
  input logic        accept_request
);
  // PHASE
  logic phase;
  always_ff @(posedge clk) begin
    if (rst) phase <= 1'b0;
    else phase <= ~phase;
  end

  // RESAMPLER
  logic buf_read, buf_tag, frame_decided, frame_accepted, accept_frame, valid_frame;
  logic [7:0] buf_addr, latched_shift_x, latched_shift_y, word_addr;
  logic [15:0] latched_index;
  logic [5:0] latched_lag_x, latched_lag_y;
  logic word_valid, word_first, word_last, word_accept, word_ok, word_gap;
  logic [31:0] word_pixels;

  resampler u_resampler (.*);

  // PROPERTIES
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (rst);
    if (started) begin
      assert (!word_valid || word_accept == accept_frame);
      assert (!word_valid || !phase);
      assert (!u_resampler.frame_decision || !phase);
    end
  end
endmodule
