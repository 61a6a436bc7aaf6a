// Event counters reported in the status packet.
module status_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_done,
  input  logic        frame_truncated,
  input  logic        pixel_dropped,
  input  logic        data_dropped,
  input  logic [1:0]  malformed_count,
  input  logic        report_dropped,
  input  logic        read_refused,
  input  logic        start_refused,
  input  logic        stop_refused,
  input  logic        readout_cut,
  input  logic [12:0] cut_words,
  input  logic        status_formed,
  output logic [31:0] frames_received,
  output logic [15:0] frames_truncated,
  output logic [15:0] words_dropped,
  output logic [15:0] packets_malformed,
  output logic [15:0] reports_dropped,
  output logic [15:0] readout_words_lost,
  output logic        readout_lost,
  output logic [7:0]  commands_refused
);

  // INPUT EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_received   <= 32'd0;
      frames_truncated  <= 16'd0;
      words_dropped     <= 16'd0;
      packets_malformed <= 16'd0;
    end else begin
      frames_received   <= frames_received + {31'd0, frame_done};
      frames_truncated  <= frames_truncated + {15'd0, frame_truncated};
      words_dropped     <= words_dropped + {15'd0, pixel_dropped} + {15'd0, data_dropped};
      packets_malformed <= packets_malformed + {14'd0, malformed_count};
    end
  end

  // RESULT EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      reports_dropped  <= 16'd0;
      commands_refused <= 8'd0;
    end else begin
      reports_dropped  <= reports_dropped + {15'd0, report_dropped};
      commands_refused <= commands_refused + {7'd0, read_refused} + {7'd0, start_refused} + {7'd0, stop_refused};
    end
  end

  // CUT READOUTS
  // readout_cut follows the cut by one cycle, in which readout_active is
  // already low. A status formed then must take the cut along, or it would
  // show the readout ended but not lost, so both outputs include it.
  logic        lost_seen;
  logic [15:0] lost_words;

  assign readout_lost       = lost_seen | readout_cut;
  assign readout_words_lost = lost_words + (readout_cut ? {3'd0, cut_words} : 16'd0);

  always_ff @(posedge clk) begin
    if (rst | status_formed) begin
      lost_seen  <= 1'b0;
      lost_words <= 16'd0;
    end else begin
      lost_seen  <= readout_lost;
      lost_words <= readout_words_lost;
    end
  end

endmodule
