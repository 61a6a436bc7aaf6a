// Packet priority, drift reports and the word register that feeds the result FIFO.
module packet_former #(
  parameter int         FIFO_DEPTH     = 32,
  parameter logic [9:0] LATENCY_OFFSET = 10'd3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_reset,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_level,
  output logic [$clog2(FIFO_DEPTH):0] room,
  output logic [$clog2(FIFO_DEPTH):0] unread,
  input  logic        status_request,
  output logic        status_formed,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  input  logic [31:0] read_value,
  output logic        read_refused,
  input  logic        frame_done,
  input  logic        first_write,
  input  logic        report_enable,
  input  logic        accept_frame,
  input  logic        valid_frame,
  input  logic [15:0] latched_index,
  input  logic [7:0]  latched_shift_x,
  input  logic [7:0]  latched_shift_y,
  input  logic [5:0]  latched_lag_x,
  input  logic [5:0]  latched_lag_y,
  output logic        report_dropped,
  input  logic        readout_busy,
  input  logic        readout_ready,
  input  logic        readout_active,
  output logic        readout_grant,
  input  logic [1:0]  readout_commit,
  output logic [2:0]  packet_commit,
  input  logic        readout_word_valid,
  input  logic [64:0] readout_word,
  input  logic        run_active,
  input  logic        readout_lost,
  input  logic [7:0]  commands_refused,
  input  logic [15:0] frames_truncated,
  input  logic [31:0] frames_received,
  input  logic [15:0] words_dropped,
  input  logic [15:0] packets_malformed,
  input  logic [15:0] reports_dropped,
  input  logic [15:0] readout_words_lost,
  input  logic [15:0] frames_skipped,
  input  logic [15:0] run_accepted,
  input  logic [15:0] runs_completed,
  output logic        fifo_write,
  output logic [64:0] fifo_word
);

  logic        status_pending;
  logic        reply_pending;
  logic        drift_pending;
  logic [7:0]  reply_address;
  logic [31:0] reply_value;
  logic [63:0] drift_word;
  logic [9:0]  latency;
  logic [58:0] status_first_fields;
  logic [63:0] status_second_word;
  logic [63:0] status_third_word;

  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;

  typedef logic [LEVEL_BITS-1:0] level_t;

  level_t outstanding;

  // FIFO ROOM
  // Words are reserved when a packet or a macro read is decided, so the room
  // already excludes every word still on its way to the FIFO.
  logic [LEVEL_BITS:0] queued;

  assign queued = {1'b0, fifo_level} + {1'b0, outstanding};
  assign room   = (queued >= (LEVEL_BITS + 1)'(FIFO_DEPTH)) ? '0 : level_t'(FIFO_DEPTH) - level_t'(queued);
  assign unread = (queued >= (LEVEL_BITS + 1)'(FIFO_DEPTH)) ? level_t'(FIFO_DEPTH) : level_t'(queued);

  // PRIORITY
  logic status_select;
  logic status_second_select;
  logic status_third_select;
  logic reply_select;
  logic drift_select;
  logic boundary;
  logic start_status;
  logic start_reply;
  logic start_drift;
  logic [2:0] commit;

  assign boundary      = ~fifo_reset & ~readout_active & ~status_select & ~status_second_select;
  assign start_status  = boundary & status_pending & (room >= level_t'(3));
  assign start_reply   = boundary & ~status_pending & reply_pending & (room != '0);
  assign start_drift   = boundary & ~status_pending & ~reply_pending & drift_pending & (room != '0);
  assign readout_grant = boundary & ~status_pending & ~reply_pending & ~drift_pending & readout_ready & (room >= level_t'(2));

  assign commit = {start_status | readout_grant, start_reply | start_drift | start_status}
                + {1'b0, readout_commit};

  assign packet_commit = commit;

  always_ff @(posedge clk) begin
    if (rst | fifo_reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + level_t'(commit) - level_t'(fifo_write);
  end

  // STATUS REQUESTS
  // A status packet is formed when its request takes effect and waits as a
  // copy. A request while one waits adds nothing. A request while the copy
  // is still being sent waits the one or two cycles until it is free.
  logic status_asked;
  logic status_asked_held;

  assign status_asked  = status_request | status_asked_held;
  assign status_formed = status_asked & ~status_pending & ~status_select & ~status_second_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending    <= 1'b0;
      status_asked_held <= 1'b0;
    end else begin
      status_pending    <= status_formed | (status_pending & ~start_status);
      status_asked_held <= status_asked & ~status_formed & ~status_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (status_formed) begin
      status_first_fields <= {run_active, readout_busy, readout_lost, commands_refused, frames_truncated, frames_received};
      status_second_word  <= {words_dropped, packets_malformed, reports_dropped, readout_words_lost};
      status_third_word   <= {16'd0, frames_skipped, run_accepted, runs_completed};
    end
  end

  // REGISTER REPLIES
  assign read_refused = read_valid & reply_pending;

  always_ff @(posedge clk) begin
    if (rst)
      reply_pending <= 1'b0;
    else
      reply_pending <= (read_valid & ~reply_pending) | (reply_pending & ~start_reply);
  end

  always_ff @(posedge clk) begin
    if (read_valid & ~reply_pending) begin
      reply_address <= read_address;
      reply_value   <= read_value;
    end
  end

  // DRIFT REPORTS
  logic report_event;
  logic report_taken;

  assign report_event = first_write & report_enable;
  assign report_taken = report_event & ~drift_pending & ~readout_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      drift_pending  <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      drift_pending  <= report_taken | (drift_pending & ~start_drift);
      report_dropped <= report_event & ~report_taken;
    end
  end

  // The latency counts from frame_done, which ingest gives LATENCY_OFFSET
  // cycles after the frame's last input word reached the pins.
  always_ff @(posedge clk) begin
    if (rst)
      latency <= 10'd1023;
    else if (frame_done)
      latency <= LATENCY_OFFSET + 10'd1;
    else if (latency != 10'd1023)
      latency <= latency + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (report_taken)
      drift_word <= {4'd3, accept_frame, valid_frame, latched_index, latency,
                     latched_shift_y, latched_shift_x,
                     {{2{latched_lag_y[5]}}, latched_lag_y}, {{2{latched_lag_x[5]}}, latched_lag_x}};
  end

  // SELECTS
  // The first status word has its own select flop, so that a later stepping
  // can put a flag into the reserved bit [57] with spare gates.
  always_ff @(posedge clk) begin
    if (rst | fifo_reset) begin
      status_select        <= 1'b0;
      status_second_select <= 1'b0;
      status_third_select  <= 1'b0;
      reply_select         <= 1'b0;
      drift_select         <= 1'b0;
    end else begin
      status_select        <= start_status;
      status_second_select <= status_select;
      status_third_select  <= status_second_select;
      reply_select         <= start_reply;
      drift_select         <= start_drift;
    end
  end

  // STATUS WORDS
  logic [64:0] status_first_word;

  assign status_first_word = {1'b0, 4'd2, status_first_fields[58:57], 1'b0, status_first_fields[56:0]};

  // WORD REGISTER
  logic [64:0] reply_word;
  logic [64:0] word_next;
  logic        word_next_valid;

  assign reply_word = {1'b1, 4'd1, 4'd0, reply_address, 16'd0, reply_value};

  assign word_next = ({65{status_select}} & status_first_word)
                   | ({65{status_second_select}} & {1'b0, status_second_word})
                   | ({65{status_third_select}} & {1'b1, status_third_word})
                   | ({65{reply_select}} & reply_word)
                   | ({65{drift_select}} & {1'b1, drift_word})
                   | readout_word;

  assign word_next_valid = status_select | status_second_select | status_third_select
                         | reply_select | drift_select | readout_word_valid;

  always_ff @(posedge clk) begin
    if (rst | fifo_reset)
      fifo_write <= 1'b0;
    else
      fifo_write <= word_next_valid;
  end

  always_ff @(posedge clk) begin
    fifo_word <= word_next;
  end

endmodule
