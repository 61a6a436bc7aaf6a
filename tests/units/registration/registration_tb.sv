`timescale 1ns / 10ps

module registration_tb;

  // LIMITS
  localparam int MAX_FRAMES = 64;
  localparam int FRAME_CYCLES = 512;
  localparam int TRANSFORM_LATENCY = 38;
  localparam int SHIFT_CYCLE = 200;
  localparam int BURST_FIRST = 35;
  localparam int BURST_WORDS = 17;
  // The shortest rst of the block, which stays high two cycles longer than the pin's 16. The
  // reference queue needs all of them to clear its power-up state.
  localparam int RESET_CYCLES = 18;
  localparam int ABORT_CYCLE = 120;
  localparam int ABORTED_FRAME = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic proj_valid = 1'b0;
  logic proj_first = 1'b0;
  logic [12:0] proj_data = '0;
  logic proj_tag = 1'b0;
  logic proj_gap = 1'b0;
  logic proj_slot = 1'b0;
  logic [4:0] proj_shift = '0;
  logic [15:0] proj_index = '0;
  logic ref_wr_valid = 1'b0;
  logic [6:0] ref_wr_addr = '0;
  logic [63:0] ref_wr_data = '0;
  logic shift_valid;
  logic [7:0] shift_x;
  logic [7:0] shift_y;
  logic [5:0] lag_x;
  logic [5:0] lag_y;
  logic tag;
  logic gap;
  logic [15:0] index;

  logic [15:0] frame_count [1];
  logic [63:0] reference [128];
  logic [63:0] final_reference [128];
  logic [71:0] burst [BURST_WORDS];
  logic [24:0] configuration [MAX_FRAMES];
  logic [12:0] projection [64 * MAX_FRAMES];
  logic [63:0] transform_in [128 * MAX_FRAMES];
  logic [79:0] transform_out [128 * MAX_FRAMES];
  logic [31:0] result [MAX_FRAMES];

  int errors = 0;
  int checks = 0;
  logic [15:0] held_shift = '0;
  logic outputs_reset = 1'b1;

  always #1 clk = ~clk;

  registration dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .proj_valid   (proj_valid),
    .proj_first   (proj_first),
    .proj_data    (proj_data),
    .proj_tag     (proj_tag),
    .proj_gap     (proj_gap),
    .proj_slot    (proj_slot),
    .proj_shift   (proj_shift),
    .proj_index   (proj_index),
    .ref_wr_valid (ref_wr_valid),
    .ref_wr_addr  (ref_wr_addr),
    .ref_wr_data  (ref_wr_data),
    .shift_valid  (shift_valid),
    .shift_x      (shift_x),
    .shift_y      (shift_y),
    .lag_x        (lag_x),
    .lag_y        (lag_y),
    .tag          (tag),
    .gap          (gap),
    .index        (index)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  function automatic logic [63:0] transform_input_now();
    return {{2{dut.u_fft.upper_real_in[13]}}, dut.u_fft.upper_real_in, {2{dut.u_fft.upper_imag_in[13]}}, dut.u_fft.upper_imag_in,
            {2{dut.u_fft.lower_real_in[13]}}, dut.u_fft.lower_real_in, {2{dut.u_fft.lower_imag_in[13]}}, dut.u_fft.lower_imag_in};
  endfunction

  function automatic logic [79:0] transform_output_now();
    return {dut.u_fft.upper_real_out, dut.u_fft.upper_imag_out, dut.u_fft.lower_real_out, dut.u_fft.lower_imag_out};
  endfunction

  // REFERENCE LOAD
  // No frame is in flight, so every cycle can carry a word.
  task automatic load_reference();
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      ref_wr_valid = 1'b1;
      ref_wr_addr = 7'(address);
      ref_wr_data = reference[address];
    end
    @(negedge clk);
    ref_wr_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // FRAME
  // Drives one frame from its proj_first cycle and checks every transform input and output and the result.
  task automatic run_frame(input int frame);
    logic [24:0] setting;
    logic [63:0] expected_in;
    logic [79:0] expected_out;
    int burst_word;

    setting = configuration[frame];
    burst_word = 0;
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++) begin
      @(negedge clk);
      rst = 1'b0;
      proj_valid = cycle < 64;
      proj_first = cycle == 0;
      proj_data = (cycle < 64) ? projection[64 * frame + cycle] : 13'd0;
      if (cycle == 0) begin
        proj_slot = setting[0];
        proj_shift = setting[5:1];
        proj_tag = setting[6];
        proj_gap = setting[7];
        proj_index = setting[23:8];
      end else begin
        proj_slot = 1'bx;
        proj_shift = 'x;
        proj_tag = 1'bx;
        proj_gap = 1'bx;
        proj_index = 'x;
      end

      // Reference words every four cycles from the cycle before the first read to the last read.
      ref_wr_valid = 1'b0;
      if (setting[24] && cycle >= BURST_FIRST && (cycle - BURST_FIRST) % 4 == 0 && burst_word < BURST_WORDS) begin
        ref_wr_valid = 1'b1;
        ref_wr_addr = burst[burst_word][70:64];
        ref_wr_data = burst[burst_word][63:0];
        burst_word++;
      end
      #0.5;

      if (cycle < 128) begin
        expected_in = transform_in[128 * frame + cycle];
        checks++;
        if (transform_input_now() !== expected_in) begin
          fail($sformatf("frame %0d cycle %0d transform input %h, expected %h", frame, cycle, transform_input_now(), expected_in));
        end
      end
      if (cycle >= TRANSFORM_LATENCY && cycle < TRANSFORM_LATENCY + 128) begin
        expected_out = transform_out[128 * frame + cycle - TRANSFORM_LATENCY];
        checks++;
        if (transform_output_now() !== expected_out) begin
          fail($sformatf("frame %0d output %0d transform output %h, expected %h", frame, cycle - TRANSFORM_LATENCY, transform_output_now(), expected_out));
        end
      end

      if (shift_valid !== (cycle == SHIFT_CYCLE)) begin
        fail($sformatf("frame %0d cycle %0d shift_valid %b", frame, cycle, shift_valid));
      end
      if (cycle == SHIFT_CYCLE) begin
        checks++;
        if ({shift_x, shift_y, {2{lag_x[5]}}, lag_x, {2{lag_y[5]}}, lag_y} !== result[frame]) begin
          fail($sformatf("frame %0d shift x %0d y %0d lag x %0d y %0d, expected %h", frame,
                         $signed(shift_x), $signed(shift_y), $signed(lag_x), $signed(lag_y), result[frame]));
        end
        if ({gap, tag, index} !== {setting[7], setting[6], setting[23:8]}) begin
          fail($sformatf("frame %0d tag %b gap %b index %0d", frame, tag, gap, index));
        end
        held_shift = result[frame][31:16];
        outputs_reset = 1'b0;
      end
      if (cycle < SHIFT_CYCLE && {shift_x, shift_y} !== held_shift) begin
        fail($sformatf("frame %0d cycle %0d: the previous shift is not held", frame, cycle));
      end
      if (outputs_reset && cycle < SHIFT_CYCLE && {lag_x, lag_y, tag, gap, index} !== '0) begin
        fail($sformatf("frame %0d cycle %0d: outputs are not at their reset values", frame, cycle));
      end
    end
  endtask

  // RESET IN A FRAME
  // Starts a frame and resets the unit in the middle of its transforms. The reset ends with the next
  // frame's proj_first, in the first cycle without it. The cut frame gives no shift_valid, and the
  // outputs hold their reset values until the next frame's shift_valid.
  task automatic abort_frame(input int frame);
    for (int cycle = 0; cycle < ABORT_CYCLE + RESET_CYCLES; cycle++) begin
      @(negedge clk);
      proj_valid = cycle < 64;
      proj_first = cycle == 0;
      proj_data = (cycle < 64) ? projection[64 * frame + cycle] : 13'd0;
      proj_slot = configuration[frame][0];
      proj_shift = configuration[frame][5:1];
      rst = cycle >= ABORT_CYCLE;
      #0.5;
      if (shift_valid !== 1'b0) begin
        fail($sformatf("aborted frame cycle %0d shift_valid %b", cycle, shift_valid));
      end
    end
    held_shift = '0;
    outputs_reset = 1'b1;
  endtask

  // BURST CHECK
  task automatic check_reference(input int frame);
    for (int address = 0; address < 128; address++) begin
      checks++;
      if (dut.u_reference.u_macro.memory[address] !== final_reference[address]) begin
        fail($sformatf("after frame %0d reference word %0d is %h, expected %h", frame, address,
                       dut.u_reference.u_macro.memory[address], final_reference[address]));
      end
    end
  endtask

  initial begin
    string directory;
    int frames;
    int burst_frame;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/frame_count.hex"}, frame_count);
    $readmemh({directory, "/reference.hex"}, reference);
    $readmemh({directory, "/final_reference.hex"}, final_reference);
    $readmemh({directory, "/burst.hex"}, burst);
    frames = int'(frame_count[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("FAIL no vectors in %s", directory);
      $finish;
    end
    $readmemh({directory, "/configuration.hex"}, configuration, 0, frames - 1);
    $readmemh({directory, "/projection.hex"}, projection, 0, 64 * frames - 1);
    $readmemh({directory, "/transform_in.hex"}, transform_in, 0, 128 * frames - 1);
    $readmemh({directory, "/transform_out.hex"}, transform_out, 0, 128 * frames - 1);
    $readmemh({directory, "/result.hex"}, result, 0, frames - 1);

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    #0.5;
    if ((^{shift_valid, shift_x, shift_y, lag_x, lag_y, tag, gap, index, dut.u_reference.ce, dut.u_reference.we}) === 1'bx) begin
      fail($sformatf("a control output is unknown after reset: %b %h %h %h %h %b %b %h %b %b", shift_valid, shift_x, shift_y,
                     lag_x, lag_y, tag, gap, index, dut.u_reference.ce, dut.u_reference.we));
    end

    load_reference();

    burst_frame = -1;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame == ABORTED_FRAME) begin
        abort_frame(frame);
      end
      run_frame(frame);
      if (configuration[frame][24]) begin
        burst_frame = frame;
      end
    end
    if (burst_frame < 0) begin
      fail("no frame carried the reference burst");
    end
    check_reference(burst_frame);

    if (errors == 0) begin
      $display("PASS registration: %0d frames, %0d checks", frames, checks);
    end else begin
      $display("FAIL registration: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
