// Run state, frame acceptance and the readout request.
module run_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_request,
  input  logic        stop_request,
  input  logic [14:0] run_frames,
  input  logic        frame_decided,
  input  logic        frame_accepted,
  input  logic        first_write,
  input  logic        accept_frame,
  input  logic        pipe_busy,
  input  logic        readout_start,
  input  logic        readout_active,
  input  logic        clearing,
  output logic        accept_request,
  output logic        run_active,
  output logic        readout_pending,
  output logic        readout_ready,
  output logic [15:0] run_accepted,
  output logic [15:0] frames_skipped,
  output logic [15:0] runs_completed,
  output logic [15:0] header_run_number,
  output logic [15:0] header_skipped,
  output logic        start_refused,
  output logic        stop_refused
);

  logic       pipe_busy_seen;
  logic [1:0] frames_in_flight;

  // COMMANDS
  logic start_taken;
  logic stop_taken;
  logic run_full;
  logic run_open;

  // A STOP that meets the acceptance filling the run is refused, because the
  // run has already ended on RUN_FRAMES in that cycle.
  assign run_open    = run_accepted[14:0] < run_frames;
  assign run_full    = frame_accepted & ({1'b0, run_accepted[14:0]} + 16'd1 >= {1'b0, run_frames});
  assign start_taken = start_request & ~run_active & ~readout_pending & ~readout_active;
  assign stop_taken  = stop_request & run_active & ~run_full;

  assign start_refused = start_request & ~start_taken;
  assign stop_refused  = stop_request & ~stop_taken;

  // RUN STATE
  // A run ends at its last accepted frame, or at once when RUN_FRAMES is
  // rewritten below the count already reached.
  logic run_end;

  assign run_end = run_active & ~start_taken & (stop_taken | run_full | ~run_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active      <= 1'b0;
      readout_pending <= 1'b0;
    end else if (start_taken) begin
      run_active <= 1'b1;
    end else if (run_end) begin
      run_active      <= 1'b0;
      readout_pending <= 1'b1;
    end else if (readout_start) begin
      readout_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      run_accepted <= 16'd0;
    else if (start_taken)
      run_accepted <= 16'd0;
    else if (frame_accepted)
      run_accepted <= run_accepted + 16'd1;
  end

  // ACCEPTANCE
  // The resampler samples accept_request in the cycle in which a STOP or a
  // RUN_FRAMES write can end the run, so the register is gated by both there.
  // stop_request replaces stop_taken to keep the adder of run_full off this
  // path. That is safe because accept_ready implies an active run and
  // run_full never falls in a decision cycle.
  logic accept_ready;

  always_ff @(posedge clk) begin
    if (rst)
      accept_ready <= 1'b0;
    else
      accept_ready <= run_active & ~run_full & run_open & ~stop_taken
                      & ~readout_pending & ~readout_active & ~clearing;
  end

  assign accept_request = accept_ready & ~stop_request & run_open;

  // SKIPPED FRAMES AND RUN NUMBER
  // The readout counts as started when its run ends, so its header takes
  // the frames skipped up to then, although its first word may wait.
  logic frame_skipped;

  assign frame_skipped = frame_decided & ~frame_accepted & (readout_pending | readout_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_skipped    <= 16'd0;
      runs_completed    <= 16'd0;
      header_run_number <= 16'd0;
      header_skipped    <= 16'd0;
    end else if (run_end) begin
      frames_skipped    <= 16'd0;
      runs_completed    <= runs_completed + 16'd1;
      header_run_number <= runs_completed;
      header_skipped    <= frames_skipped;
    end else if (frame_skipped) begin
      frames_skipped <= frames_skipped + 16'd1;
    end
  end

  // DRAIN BEFORE READOUT
  // pipe_busy rises only when an accepted frame's first word reaches the
  // history, some cycles after the frame was accepted. Accepted frames are
  // therefore counted from their frame_accepted cycle, which frames_in_flight
  // does not yet include, until their first accumulator write, so that a
  // run's last frame cannot be overtaken by its readout.
  always_ff @(posedge clk) begin
    if (rst)
      frames_in_flight <= 2'd0;
    else
      frames_in_flight <= frames_in_flight + {1'b0, frame_accepted} - {1'b0, first_write & accept_frame};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_busy_seen <= 1'b1;
      readout_ready  <= 1'b0;
    end else begin
      pipe_busy_seen <= pipe_busy;
      readout_ready  <= readout_pending & ~readout_start & ~clearing & ~pipe_busy & ~pipe_busy_seen
                        & ~frame_accepted & (frames_in_flight == 2'd0);
    end
  end

endmodule
