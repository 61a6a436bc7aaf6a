`timescale 1ns / 1ps

module lopperblade_tb;

  // LIMITS
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_CYCLES = 4;
  localparam int RELEASE_CYCLES = 4;
  localparam int GRACE_CYCLES = 6;
  localparam int LATENCY_LIMIT = 400;
  localparam int CROSSING_CYCLES = 64;
  localparam int FRAME_WORDS = 512;
  localparam int SECTION_WORDS = 513;
  localparam int WORKLOAD_FRAMES = 24;
  localparam longint STALL_CYCLES = 50000;
  localparam int QUIET_CYCLES = 1500;
  localparam int TAIL_CYCLES = 1500;
  localparam int CLEAR_CYCLES = 300;
  localparam int PAUSE_CYCLES = 1;
  localparam int STIMULUS_DEPTH = 1 << 18;
  localparam int RESULT_DEPTH = 1 << 17;

  // INPUT WORDS
  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_STATUS = 4'd4;
  localparam logic [3:0] OP_START = 4'd5;
  localparam logic [3:0] OP_STOP = 4'd6;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RUN_FRAMES = 8'h01;
  localparam logic [7:0] REG_PRODUCT_SHIFT = 8'h03;
  localparam logic [31:0] PRODUCT_SHIFT_RESET = 32'd16;

  // RESULT PACKETS
  localparam logic [3:0] TYPE_REPLY = 4'd1;
  localparam logic [3:0] TYPE_STATUS = 4'd2;
  localparam logic [3:0] TYPE_REPORT = 4'd3;
  localparam logic [3:0] TYPE_READOUT = 4'd4;
  localparam logic [3:0] TYPE_COUNT = 4'd5;
  localparam logic [3:0] TYPE_ABORT = 4'd7;
  localparam logic [63:0] ABORT_WORD = {TYPE_ABORT, 60'd0};
  localparam logic [63:0] READOUT_BUSY_BIT = 64'd1 << 58;
  localparam logic [63:0] READOUT_LOST_BIT = 64'd1 << 56;

  // STIMULUS OPERATIONS
  localparam logic [3:0] STEP_WORD = 4'd0;
  localparam logic [3:0] STEP_IDLE = 4'd1;
  localparam logic [3:0] STEP_WAIT = 4'd2;
  localparam logic [3:0] STEP_CORE_RESET = 4'd3;
  localparam logic [3:0] STEP_FABRIC_RESET = 4'd4;
  localparam logic [3:0] STEP_MARKER = 4'd5;
  localparam logic [3:0] STEP_END = 4'd15;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_FABRIC = 1;
  localparam int DOMAIN_BOTH = 2;

  typedef struct {
    logic [63:0] data;
    logic last;
  } result_word_t;

  // PLUSARGS
  function automatic real plusarg_real(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return fallback;
  endfunction

  function automatic string plusarg_string(string name, string fallback);
    string value;
    if ($value$plusargs({name, "=%s"}, value)) return value;
    return fallback;
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  real core_period = plusarg_real("period_ns", 0.9765625);
  real fabric_period = plusarg_real("fabric_ns", 1.25);
  real slow_fabric_period = plusarg_real("slow_fabric_ns", 0.0);
  string test_name = plusarg_string("test", "workload");
  string cases_dir = plusarg_string("cases", "tests/cases");
  string source_name = plusarg_string("source", "readout");
  int seed = plusarg_int("seed", 1);
  int limit_us = plusarg_int("limit_us", 400);

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic px_valid = 1'b0;
  logic [17:0] px_data = 18'd0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic res_last;

  lopperblade dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last)
  );

  // STATE
  longint core_cycle = 0;
  bit failed = 1'b0;
  string step_note = "";
  bit checking = 1'b0;
  bit comparing = 1'b0;

  logic [31:0] stimulus [STIMULUS_DEPTH];
  logic [67:0] expected [RESULT_DEPTH];
  logic [67:0] mask [RESULT_DEPTH];
  int stimulus_length = 0;
  int expected_count = 0;
  longint marker_cycle [int];

  logic [31:0] ready_state = 32'd0;
  logic [31:0] point_state = 32'd0;
  bit ready_random = 1'b0;
  bit ready_level = 1'b1;
  int ready_left = 0;
  bit ready_hold = 1'b0;
  int ready_hold_after = -1;
  int ready_pause = 0;                  // low cycles before each single high one
  int pause_left = 0;

  bit frame_open = 1'b0;                // as driven, for report timing and status
  int frame_words = 0;
  int frames_complete = 0;
  int frames_truncated = 0;
  real frame_end_time [int];
  bit run_open = 1'b0;
  int runs_started = 0;
  logic [31:0] product_shift = PRODUCT_SHIFT_RESET;

  int fabric_reset_wait = 0;
  int fabric_reset_left = 0;
  int fabric_reset_cycles = 0;
  real core_reset_time = 0.0;
  bit core_quiet = 1'b1;                // no request since the last core reset
  bit grace_pending = 1'b0;
  bit late_word_allowed = 1'b0;
  bit abort_allowed = 1'b0;
  bit abort_required = 1'b0;

  bit offered_before = 1'b0;
  logic [63:0] offered_data = 64'd0;
  logic offered_last = 1'b0;
  real offered_time = 0.0;
  int compare_index = 0;
  int received = 0;                     // since the case started or a reset was released
  int total_received = 0;
  bit core_reset_window = 1'b0;
  longint last_word_cycle = 0;
  result_word_t captured [$];

  int packet_position = 0;
  int packet_length = 0;
  logic [3:0] packet_type = 4'd0;
  int readout_channels = 0;

  int reports = 0;
  int worst_latency = -1;
  int first_latency = -1;
  int last_readout_accepted = -1;
  real report_present_time = 0.0;

  int lag_channels = 0;
  int sweep_points = 0;
  int end_cuts = 0;
  int settled = 0;
  bit status_lost = 1'b0;
  int status_words_lost = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // CLOCKS
  // Each edge is placed from the start time rather than from the previous
  // edge, so the 1 ps rounding of a half period does not build up.
  initial begin
    longint edges;
    edges = 0;
    forever begin
      #(0.317 + edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
      edges++;
    end
  end

  real fabric_next_period = 0.0;

  // A new fabric period takes effect at a falling edge, from which the
  // following edges are then placed.
  initial begin
    real origin;
    longint edges;
    origin = 0.771;
    edges = 0;
    forever begin
      #(origin + edges * fabric_period / 2.0 - $realtime);
      clk_fabric = ~clk_fabric;
      edges++;
      if (!clk_fabric && fabric_next_period > 0.0) begin
        fabric_period = fabric_next_period;
        fabric_next_period = 0.0;
        origin = $realtime;
        edges = 1;
      end
    end
  end

  function automatic int core_reset_length();
    int cycles = $rtoi($ceil(RESET_CYCLES * fabric_period / core_period));
    return cycles > RESET_CYCLES ? cycles : RESET_CYCLES;
  endfunction

  function automatic int fabric_reset_length();
    int cycles = $rtoi($ceil(RESET_CYCLES * core_period / fabric_period));
    return cycles > RESET_CYCLES ? cycles : RESET_CYCLES;
  endfunction

  // VERDICT
  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      if (step_note != "") $display("BENCH FAIL %s: %s, in %s", test_name, reason, step_note);
      else $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
    forever #1000;
  endtask

  initial begin
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0d us of simulated time passed", limit_us));
  end

  // PSEUDO-RANDOM SEQUENCES
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state == 32'd0 ? 32'h6d2b79f5 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int pick(int range);
    point_state = next_random(point_state);
    return int'(point_state % range);
  endfunction

  // Ready alternates between low stretches of 300 to 3,000 cycles and high
  // stretches of 50 to 1,500, and one cycle in sixteen of a high stretch is
  // low as well.
  function automatic bit next_ready();
    if (ready_pause > 0) begin
      if (pause_left == 0) begin
        pause_left = ready_pause;
        return 1'b1;
      end
      pause_left--;
      return 1'b0;
    end
    if (!ready_random) return 1'b1;
    ready_state = next_random(ready_state);
    if (ready_left == 0) begin
      ready_level = !ready_level;
      if (ready_level) ready_left = 50 + int'(ready_state[31:8] % 1451);
      else ready_left = 300 + int'(ready_state[31:8] % 2701);
    end
    ready_left--;
    return ready_level && ready_state[3:0] != 4'd0;
  endfunction

  // CASE FILES
  task automatic require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(string name, bit with_results);
    string folder = {cases_dir, "/", name, "/"};
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = 32'he000_0000;
    require_file({folder, "stimulus.hex"});
    $readmemh({folder, "stimulus.hex"}, stimulus);
    stimulus_length = -1;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_length < 0; i++) begin
      if (stimulus[i][31:28] == STEP_END) stimulus_length = i;
    end
    if (stimulus_length < 0) fail($sformatf("%sstimulus.hex has no end word", folder));
    if (with_results) begin
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        expected[i] = {2'b11, 66'd0};
        mask[i] = {2'b11, 66'd0};
      end
      require_file({folder, "expected.hex"});
      require_file({folder, "mask.hex"});
      $readmemh({folder, "expected.hex"}, expected);
      $readmemh({folder, "mask.hex"}, mask);
      expected_count = 0;
      while (expected_count < RESULT_DEPTH && expected[expected_count][67:66] == 2'b00) expected_count++;
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        if ((mask[i][67:66] == 2'b00) != (i < expected_count)) begin
          fail($sformatf("%smask.hex and expected.hex differ in length", folder));
          break;
        end
      end
    end
  endtask

  // INPUT TRACKING
  task automatic note_input(logic [17:0] word);
    real sample_time = $realtime + core_period / 2.0;
    if (!rst_core_n) return;
    case (word[17:16])
      KIND_FIRST: begin
        if (frame_open) frames_truncated++;
        frame_open = 1'b1;
        frame_words = 1;
      end
      KIND_PIXEL: begin
        if (frame_open) begin
          frame_words++;
          if (frame_words == FRAME_WORDS) begin
            frame_end_time[frames_complete % 65536] = sample_time;
            frames_complete++;
            frame_open = 1'b0;
          end
        end
      end
      KIND_HEADER: begin
        core_quiet = 1'b0;
        if (word[15:12] == OP_START) run_open = 1'b1;
        if (word[15:12] == OP_STOP && run_open) begin
          run_open = 1'b0;
          runs_started++;
        end
      end
      default: ;
    endcase
  endtask

  // RESET DRIVERS
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    core_quiet = 1'b1;
    grace_pending = 1'b1;
    late_word_allowed = 1'b0;
    abort_allowed = rst_fabric_n;
    frame_open = 1'b0;
    frame_words = 0;
    frames_complete = 0;
    frames_truncated = 0;
    frame_end_time.delete();
    runs_started = 0;
    run_open = 1'b0;
    product_shift = PRODUCT_SHIFT_RESET;
    status_lost = 1'b0;
    status_words_lost = 0;
  endtask

  task automatic fabric_reset_begin();
    fabric_reset_cycles = 0;
    packet_position = 0;
    abort_allowed = 1'b0;
    abort_required = 1'b0;
    late_word_allowed = 1'b0;
    offered_before = 1'b0;
  endtask

  // Only this process drives rst_fabric_n and res_ready, on the falling edge,
  // and it judges a transfer with the values the next rising edge will see.
  always @(negedge clk_fabric) begin
    if (fabric_reset_wait > 0) begin
      fabric_reset_wait--;
    end else if (fabric_reset_left > 0) begin
      if (rst_fabric_n) fabric_reset_begin();
      rst_fabric_n = 1'b0;
      fabric_reset_left--;
      fabric_reset_cycles++;
    end else if (!rst_fabric_n) begin
      rst_fabric_n = 1'b1;
      ready_hold = 1'b0;
      checking = 1'b1;
    end

    if (ready_hold_after >= 0 && captured.size() >= ready_hold_after) begin
      ready_hold = 1'b1;
      ready_hold_after = -1;
    end
    res_ready = next_ready() && !ready_hold;

    if (checking && !failed) check_port();
  end

  // RESULT PORT
  task automatic check_port();
    real present_time = offered_before ? offered_time : $realtime - fabric_period / 2.0;

    if (offered_before) begin
      if (!res_valid) fail("res_valid fell before its word was taken");
      else if (res_data != offered_data || res_last != offered_last)
        fail($sformatf("word changed while waiting for res_ready: %h_%016h became %h_%016h",
                       offered_last, offered_data, res_last, res_data));
    end

    if (!rst_fabric_n && fabric_reset_cycles > SYNC_CYCLES && res_valid)
      fail($sformatf("res_valid high %0d cycles into a fabric reset", fabric_reset_cycles));

    if (grace_pending && $realtime >= core_reset_time + GRACE_CYCLES * fabric_period) begin
      grace_pending = 1'b0;
      late_word_allowed = rst_fabric_n && res_valid;
      if (!late_word_allowed && packet_position != 0 && abort_allowed) abort_required = 1'b1;
    end

    if (rst_fabric_n && res_valid && res_ready) take_word(res_data, res_last, present_time);

    offered_before = rst_fabric_n && res_valid && !res_ready;
    offered_data = res_data;
    offered_last = res_last;
    offered_time = present_time;
  endtask

  // PACKET RULES
  function automatic int section_lag(int section, int channels);
    if (section >= channels) return 0;
    if (section < 4) return section + 1;
    return 2 * (section - 1);
  endfunction

  function automatic int readout_length(int channels);
    return 1 + (channels + 1) * SECTION_WORDS;
  endfunction

  task automatic check_packet(logic [63:0] data, logic last);
    string where = $sformatf("result word %0d (%h_%016h)", total_received, last, data);
    bit is_abort = data == ABORT_WORD && last;

    if (packet_position != 0 && is_abort) begin
      if (!abort_allowed) fail({where, ": abort word without a core reset"});
      abort_allowed = 1'b0;
      abort_required = 1'b0;
      packet_position = 0;
      return;
    end
    if (abort_required) fail({where, ": packet cut by a core reset does not end with an abort word"});

    if (packet_position == 0) begin
      packet_type = data[63:60];
      case (packet_type)
        TYPE_REPLY: begin
          packet_length = 1;
          if (data[59:56] != 4'd0 || data[47:32] != 16'd0) fail({where, ": register reply with bits set outside its fields"});
        end
        TYPE_STATUS: begin
          packet_length = 3;
          if (data[57]) fail({where, ": reserved status bit 57 set"});
        end
        TYPE_REPORT: begin
          packet_length = 1;
          check_report(data, where);
        end
        TYPE_READOUT: begin
          readout_channels = int'(data[59:56]);
          packet_length = readout_length(readout_channels);
          if (readout_channels < 6 || readout_channels > 8) fail({where, ": readout header with a channel count outside 6 to 8"});
          if (data[39:32] != 8'd0) fail({where, ": readout header with bits 39:32 set"});
          last_readout_accepted = int'(data[15:0]);
        end
        TYPE_ABORT: fail({where, ": abort word with no packet open"});
        default: fail({where, ": unknown packet type"});
      endcase
    end else if (packet_type == TYPE_READOUT && (packet_position - 1) % SECTION_WORDS == 0) begin
      int section = (packet_position - 1) / SECTION_WORDS;
      int channel = section < readout_channels ? section : 15;
      if (data[63:60] != TYPE_COUNT || int'(data[59:56]) != channel || int'(data[55:48]) != section_lag(section, readout_channels))
        fail($sformatf("%s: count word of section %0d should be type 5, channel %0d, lag %0d",
                       where, section, channel, section_lag(section, readout_channels)));
    end else if (packet_type == TYPE_STATUS && packet_position == 2 && data[63:48] != 16'd0) begin
      fail({where, ": status word 2 with bits 63:48 set"});
    end

    packet_position++;
    if (packet_position == packet_length) begin
      if (!last) fail($sformatf("%s: res_last missing on the last word of a type %0d packet", where, packet_type));
      packet_position = 0;
      if (!grace_pending) abort_allowed = 1'b0;
    end else if (last) begin
      fail($sformatf("%s: res_last on word %0d of a %0d-word type %0d packet",
                     where, packet_position, packet_length, packet_type));
    end
  endtask

  // RESET RULES
  // A core reset reaches the read side of the FIFO through its synchronizer,
  // so words may still pass for GRACE_CYCLES. After that only the word on
  // offer may finish, then the abort word, then nothing until a request.
  task automatic check_quiet(logic [63:0] data, logic last, output bit late);
    late = 1'b0;
    if (grace_pending) return;
    if (data == ABORT_WORD && last && packet_position != 0) return;
    if (late_word_allowed) begin
      late_word_allowed = 1'b0;
      late = 1'b1;
    end else if (core_quiet) begin
      fail($sformatf("result word %0d (%h_%016h) after a reset, before any request", total_received, last, data));
    end
  endtask

  // DRIFT REPORTS
  task automatic check_report(logic [63:0] data, string where);
    int index = int'(data[57:42]);
    int latency = int'(data[41:32]);
    int row_shift = int'(signed'(data[31:24]));
    int column_shift = int'(signed'(data[23:16]));
    int row_lag = int'(signed'(data[15:8]));
    int column_lag = int'(signed'(data[7:0]));

    if (row_shift < -64 || row_shift > 64 || column_shift < -64 || column_shift > 64)
      fail({where, ": drift report shift outside -64 to 64"});
    if (row_lag < -32 || row_lag > 31 || column_lag < -32 || column_lag > 31)
      fail({where, ": drift report peak lag outside -32 to 31"});
    if (latency > LATENCY_LIMIT) fail($sformatf("%s: latency %0d above %0d", where, latency, LATENCY_LIMIT));

    reports++;
    if (latency > worst_latency) worst_latency = latency;
    if (first_latency < 0) first_latency = latency;
    else if (test_name == "workload" && latency > first_latency + 1)
      fail($sformatf("%s: latency grew from %0d to %0d by frame %0d", where, first_latency, latency, index));

    if (frame_end_time.exists(index)) begin
      real delay = (report_present_time - frame_end_time[index]) / core_period;
      if (delay < real'(latency))
        fail($sformatf("%s: report of frame %0d at the port %.1f cycles after its last word, before its latency of %0d",
                       where, index, delay, latency));
      if (test_name == "workload" && delay > real'(latency + CROSSING_CYCLES))
        fail($sformatf("%s: report of frame %0d at the port %.1f cycles after its last word, its latency is %0d",
                       where, index, delay, latency));
    end else if (!core_quiet) begin
      fail($sformatf("%s: drift report of frame %0d, which has not been completed", where, index));
    end
  endtask

  task automatic take_word(logic [63:0] data, logic last, real present_time);
    logic [67:0] got = {3'b000, last, data};
    bit late;
    last_word_cycle = core_cycle;
    report_present_time = present_time;
    check_quiet(data, last, late);
    check_packet(data, last);
    if (late && packet_position != 0 && abort_allowed) abort_required = 1'b1;
    captured.push_back('{data, last});

    if (comparing && !(core_reset_window && data == ABORT_WORD && last)) begin
      if (compare_index >= expected_count) begin
        fail($sformatf("extra word %0d: got %017h", compare_index, got));
      end else if (((got ^ expected[compare_index]) & mask[compare_index] & {3'b000, {65{1'b1}}}) != 68'd0) begin
        $display("mask     %017h", mask[compare_index]);
        fail($sformatf("word %0d: expected %017h got %017h", compare_index, expected[compare_index] & {3'b000, {65{1'b1}}}, got));
      end
      compare_index++;
    end
    received++;
    total_received++;
  endtask

  // CORE-SIDE STEPS
  // The main thread stands on a falling edge of clk_core between steps, and
  // each step drives the inputs that the next rising edge takes.
  task automatic drive(logic [17:0] word);
    px_valid = 1'b1;
    px_data = word;
    note_input(word);
    @(negedge clk_core);
  endtask

  task automatic idle(int cycles);
    px_valid = 1'b0;
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic logic [17:0] header(logic [3:0] opcode, logic [11:0] argument);
    return {KIND_HEADER, opcode, argument};
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    if (address == REG_PRODUCT_SHIFT) product_shift = {27'd0, value[4:0]};
    drive(header(OP_WRITE, {4'd0, address}));
    drive({KIND_DATA, value[15:0]});
    drive({KIND_DATA, value[31:16]});
  endtask

  // Requests driven while the core reset is low must be ignored, so the
  // bench offers some.
  task automatic hold_core_reset(int cycles);
    core_reset_begin();
    for (int i = 0; i < cycles; i++) begin
      px_valid = 1'b1;
      px_data = header(i % 2 == 0 ? OP_READ : OP_STATUS, {4'd0, REG_ID});
      @(negedge clk_core);
    end
    px_valid = 1'b0;
    rst_core_n = 1'b1;
  endtask

  // The synchronizer and the two flops behind it keep the core in reset for
  // RELEASE_CYCLES after the pin rises, and the next cycle is the first in
  // which an input word is taken.
  task automatic reset_core(int cycles);
    hold_core_reset(cycles);
    idle(RELEASE_CYCLES);
  endtask

  task automatic schedule_fabric_reset(int delay, int cycles);
    fabric_reset_wait = delay;
    fabric_reset_left = cycles;
  endtask

  task automatic wait_fabric_release();
    px_valid = 1'b0;
    while (fabric_reset_wait > 0 || fabric_reset_left > 0 || !rst_fabric_n) @(negedge clk_core);
  endtask

  task automatic wait_captured(int count, string what);
    longint start = core_cycle;
    px_valid = 1'b0;
    while (captured.size() < count) begin
      if (core_cycle - start > STALL_CYCLES && core_cycle - last_word_cycle > STALL_CYCLES)
        fail($sformatf("time-out waiting for %s: %0d of %0d words", what, captured.size(), count));
      @(negedge clk_core);
    end
  endtask

  task automatic wait_quiet(int cycles);
    longint start = core_cycle;
    px_valid = 1'b0;
    while (core_cycle - (last_word_cycle > start ? last_word_cycle : start) < longint'(cycles) || res_valid) begin
      if (core_cycle - start > 8 * STALL_CYCLES) fail("time-out waiting for the result stream to fall quiet");
      @(negedge clk_core);
    end
  endtask

  // CASE PLAYBACK
  task automatic wait_received(int count);
    longint start = core_cycle;
    px_valid = 1'b0;
    while (received < count) begin
      if (core_cycle - start > STALL_CYCLES && core_cycle - last_word_cycle > STALL_CYCLES)
        fail($sformatf("time-out: %0d of %0d words received", received, count));
      @(negedge clk_core);
    end
  endtask

  // Words that were in flight at a reset stand flagged in bit 65 of the
  // expected words. Those not received by the release are passed over.
  task automatic skip_lost_words();
    while (compare_index < expected_count && expected[compare_index][65]) compare_index++;
    received = 0;
  endtask

  // Plays the case from its first step, and returns at step stop_at (or at
  // its end word) without acting on it.
  task automatic play(int stop_at);
    int position = 0;
    logic [31:0] step;
    while (position != stop_at) begin
      step = stimulus[position];
      case (step[31:28])
        STEP_WORD: drive(step[17:0]);
        STEP_IDLE: idle(int'(step[23:0]));
        STEP_WAIT: wait_received(int'(step[23:0]));
        STEP_CORE_RESET: begin
          core_reset_window = rst_fabric_n;
          hold_core_reset(int'(step[23:0]));
          core_reset_window = 1'b0;
          if (packet_position != 0) fail($sformatf("no abort word before the release of the core reset at step %0d", position));
          skip_lost_words();
        end
        STEP_FABRIC_RESET: begin
          schedule_fabric_reset(0, int'(step[23:0]));
          wait_fabric_release();
          skip_lost_words();
        end
        STEP_MARKER: marker_cycle[int'(step[7:0])] = core_cycle;
        STEP_END: return;
        default: fail($sformatf("stimulus step %0d has unknown operation %h", position, step));
      endcase
      position++;
    end
  endtask

  task automatic finish_case();
    longint start = core_cycle;
    px_valid = 1'b0;
    while (compare_index < expected_count) begin
      if (core_cycle - start > STALL_CYCLES && core_cycle - last_word_cycle > STALL_CYCLES)
        fail($sformatf("time-out at the end: %0d of %0d expected words received", compare_index, expected_count));
      @(negedge clk_core);
    end
    idle(TAIL_CYCLES);
    if (packet_position != 0) fail($sformatf("a type %0d packet is still open at the end", packet_type));
  endtask

  task automatic report_figures();
    if (test_name == "workload") begin
      if (frames_complete < WORKLOAD_FRAMES)
        fail($sformatf("the workload sends %0d complete frames, fewer than %0d", frames_complete, WORKLOAD_FRAMES));
      if (!marker_cycle.exists(1) || !marker_cycle.exists(2) || marker_cycle[2] <= marker_cycle[1])
        fail("the workload has no markers 1 and 2 to time its frames");
      if (last_readout_accepted <= 0) fail("the workload gives no readout with accepted frames");
      if (reports == 0) fail("the workload gives no drift report");
      $display("FIGURE frame_cycles %0d",
               (marker_cycle[2] - marker_cycle[1] + longint'(last_readout_accepted) / 2) / longint'(last_readout_accepted));
    end
    if (reports > 0) $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // RESET SWEEP
  typedef logic [63:0] word_list_t [$];

  function automatic logic [63:0] reply_word(logic [7:0] address, logic [31:0] value);
    return {TYPE_REPLY, 4'd0, address, 16'd0, value};
  endfunction

  // The bench's own traffic completes no frame, so it knows every field.
  function automatic word_list_t status_words();
    logic [63:0] first = {TYPE_STATUS, 3'b000, status_lost, 8'd0, 16'(frames_truncated), 32'(frames_complete)};
    logic [63:0] second = {48'd0, 16'(status_words_lost)};
    logic [63:0] third = {48'd0, 16'(runs_started)};
    return {first, second, third};
  endfunction

  function automatic word_list_t readout_words(int run_number);
    word_list_t words;
    words.push_back({TYPE_READOUT, 4'(lag_channels), 16'(run_number), 40'd0});
    for (int section = 0; section <= lag_channels; section++) begin
      words.push_back({TYPE_COUNT, 4'(section < lag_channels ? section : 15), 8'(section_lag(section, lag_channels)), 48'd0});
      for (int i = 0; i < FRAME_WORDS; i++) words.push_back(64'd0);
    end
    return words;
  endfunction

  task automatic expect_words(int from, word_list_t words, int count, string what);
    for (int i = 0; i < count; i++) begin
      if (from + i >= captured.size()) begin
        fail($sformatf("%s: word %0d missing", what, i));
        return;
      end
      if (captured[from + i].data != words[i] || captured[from + i].last != (i == words.size() - 1)) begin
        fail($sformatf("%s: word %0d expected %h_%016h got %h_%016h", what, i, i == words.size() - 1, words[i],
                       captured[from + i].last, captured[from + i].data));
        return;
      end
    end
  endtask

  task automatic wait_reply(int search_from, logic [7:0] address, string what, output int reply_at);
    longint start = core_cycle;
    px_valid = 1'b0;
    reply_at = search_from;
    forever begin
      while (reply_at < captured.size() && captured[reply_at].data[63:48] != {TYPE_REPLY, 4'd0, address}) reply_at++;
      if (reply_at < captured.size()) break;
      if (core_cycle - start > STALL_CYCLES) fail($sformatf("%s: time-out waiting for the register reply", what));
      @(negedge clk_core);
    end
  endtask

  // Reads PRODUCT_SHIFT from the cycle it is called, then the status, and
  // returns where the reply stands in the captured words.
  task automatic check_next_replies(int search_from, string what, output int reply_at);
    word_list_t words;
    drive(header(OP_READ, {4'd0, REG_PRODUCT_SHIFT}));
    wait_reply(search_from, REG_PRODUCT_SHIFT, what, reply_at);
    expect_words(reply_at, {reply_word(REG_PRODUCT_SHIFT, product_shift)}, 1, {what, ", register reply"});
    words = status_words();
    status_lost = 1'b0;
    status_words_lost = 0;
    drive(header(OP_STATUS, 12'd0));
    wait_captured(reply_at + 4, {what, ", status"});
    expect_words(reply_at + 1, words, 3, {what, ", status"});
    settled = reply_at + 4;
  endtask

  task automatic check_settled(string what);
    if (captured.size() != settled)
      fail($sformatf("%s: %0d words after the expected replies", what, captured.size() - settled));
  endtask

  task automatic start_readout();
    drive(header(OP_START, 12'd0));
    idle(12);
    drive(header(OP_STOP, 12'd0));
  endtask

  function automatic string domain_name(int domain);
    string name;
    case (domain)
      DOMAIN_CORE: name = "core";
      DOMAIN_FABRIC: name = "fabric";
      default: name = "double";
    endcase
    return name;
  endfunction

  // One reset in one cycle around a register reply or a status packet. The
  // stream must give a prefix of the packet, ended by an abort word if a core
  // reset cut it, and then correct replies to the next requests.
  task automatic sweep_point(int domain, bit status_packet, int offset, bit hold_ready, int lead);
    word_list_t swept;
    logic [31:0] frames = 32'd256 + 32'(sweep_points);
    string what = $sformatf("%s reset %0d cycles after a %0s request", domain_name(domain), offset,
                            status_packet ? "status" : "register");
    int prefix = 0;
    int after;
    int reply_at;
    bit core_leads = domain == DOMAIN_CORE || (domain == DOMAIN_BOTH && lead > 0);

    if (hold_ready) what = {what, " with res_ready low"};
    if (lead != 0) what = $sformatf("%s, fabric reset %0d cycles later", what, lead);
    sweep_points++;
    step_note = what;
    write_register(REG_RUN_FRAMES, frames);
    write_register(REG_PRODUCT_SHIFT, 32'd1 + 32'(sweep_points % 15));
    idle(16);
    check_settled(what);
    captured.delete();

    if (status_packet) swept = status_words();
    else swept = {reply_word(REG_RUN_FRAMES, frames)};
    ready_hold = hold_ready;
    drive(header(status_packet ? OP_STATUS : OP_READ, {4'd0, REG_RUN_FRAMES}));
    if (status_packet) begin
      status_lost = 1'b0;
      status_words_lost = 0;
    end

    if (domain == DOMAIN_FABRIC) begin
      schedule_fabric_reset(offset, fabric_reset_length());
      wait_fabric_release();
      if (captured.size() < swept.size()) idle(40);
    end else begin
      idle(offset);
      if (domain == DOMAIN_BOTH) schedule_fabric_reset(lead < 0 ? 0 : lead, fabric_reset_length());
      if (lead < 0) idle(-lead);
      reset_core(core_reset_length());
      ready_hold = 1'b0;
      if (domain == DOMAIN_BOTH) wait_fabric_release();
    end

    check_next_replies(0, what, reply_at);
    while (prefix < reply_at && prefix < swept.size() && captured[prefix].data == swept[prefix] &&
           captured[prefix].last == (prefix == swept.size() - 1)) prefix++;
    after = prefix;
    if (after < reply_at && captured[after].data == ABORT_WORD && captured[after].last) begin
      if (!core_leads || prefix == 0 || prefix == swept.size())
        fail($sformatf("%s: abort word after %0d of %0d words", what, prefix, swept.size()));
      after++;
    end else if (domain == DOMAIN_CORE && prefix > 0 && prefix < swept.size()) begin
      fail($sformatf("%s: %0d of %0d words and no abort word", what, prefix, swept.size()));
    end
    if (after != reply_at)
      fail($sformatf("%s: %0d words of the cut packet, then %0d others before the next reply (first %h_%016h)",
                     what, prefix, reply_at - after, captured[after].last, captured[after].data));
  endtask

  // A reset in the middle of a readout packet, then a complete readout.
  task automatic readout_point(int domain, int cut);
    int length = readout_length(lag_channels);
    string what = $sformatf("%s reset after readout word %0d", domain_name(domain), cut);
    int run_number;
    int reply_at;
    int from;

    step_note = what;
    idle(CLEAR_CYCLES);
    check_settled(what);
    captured.delete();
    settled = 0;
    start_readout();
    run_number = runs_started - 1;
    if (domain == DOMAIN_CORE) begin
      wait_captured(cut, what);
      reset_core(core_reset_length());
      check_next_replies(0, what, reply_at);
      if (reply_at <= cut || reply_at >= length || captured[reply_at - 1].data != ABORT_WORD)
        fail($sformatf("%s: %0d words before the next reply, and the last is no abort word", what, reply_at));
      expect_words(0, readout_words(run_number), reply_at - 1, what);
    end else begin
      ready_hold_after = cut;
      wait_captured(cut, what);
      idle(8);
      schedule_fabric_reset(0, fabric_reset_length());
      wait_fabric_release();
      wait_quiet(CLEAR_CYCLES);
      status_lost = 1'b1;
      status_words_lost = length - cut;
      check_next_replies(cut, what, reply_at);
      if (reply_at != cut) fail($sformatf("%s: %0d words passed with res_ready low", what, reply_at - cut));
    end

    idle(CLEAR_CYCLES);
    check_settled(what);
    from = captured.size();
    start_readout();
    wait_captured(from + length, {what, ", next readout"});
    expect_words(from, readout_words(runs_started - 1), length, {what, ", next readout"});
    settled = from + length;
  endtask

  // A fabric reset while the final reads of a readout return, with a STATUS
  // that takes effect around the cut. Depending on the cycle the readout is
  // cut or already written, and exactly one of the two status packets that
  // follow reports the cut, with the word count of the interface note.
  task automatic readout_end_point(int delay, int status_delay);
    int length = readout_length(lag_channels);
    int held = length - 34;             // 32 in the FIFO, 2 for the final read
    string what = $sformatf("fabric reset %0d cycles after the final reads of a readout, status %0d cycles later",
                            delay, status_delay);
    int run_number;
    int reply_at;
    int exact;
    int lost [2];
    int counts [2];
    word_list_t expected_status;

    step_note = what;
    idle(CLEAR_CYCLES);
    check_settled(what);
    captured.delete();
    settled = 0;

    // FIFO full, final read waiting for room
    ready_hold_after = held;
    start_readout();
    run_number = runs_started - 1;
    wait_captured(held, what);
    idle(40);
    expect_words(0, readout_words(run_number), held, what);

    // two words out, then the reset
    ready_hold_after = held + 2;
    ready_hold = 1'b0;
    wait_captured(held + 2, what);
    idle(delay);
    schedule_fabric_reset(0, fabric_reset_length());
    idle(status_delay);
    drive(header(OP_STATUS, 12'd0));
    wait_fabric_release();
    wait_quiet(CLEAR_CYCLES);
    if (captured.size() != held + 5)
      fail($sformatf("%s: %0d words after the reset, not the 3 of the status packet", what, captured.size() - held - 2));

    expected_status = status_words();
    status_lost = 1'b0;
    status_words_lost = 0;
    drive(header(OP_READ, {4'd0, REG_PRODUCT_SHIFT}));
    wait_reply(held + 5, REG_PRODUCT_SHIFT, what, reply_at);
    drive(header(OP_STATUS, 12'd0));
    wait_captured(reply_at + 4, {what, ", second status"});
    settled = reply_at + 4;

    // CUT REPORTED ONCE
    for (int packet = 0; packet < 2; packet++) begin
      int first = packet == 0 ? held + 2 : reply_at + 1;
      logic [63:0] free_bits = packet == 0 ? READOUT_BUSY_BIT | READOUT_LOST_BIT : READOUT_LOST_BIT;
      lost[packet] = int'(captured[first].data[56]);
      counts[packet] = int'(captured[first + 1].data[15:0]);
      if (((captured[first].data ^ expected_status[0]) & ~free_bits) != 64'd0 ||
          captured[first + 1].data[63:16] != expected_status[1][63:16] || captured[first + 2].data != expected_status[2])
        fail($sformatf("%s: status packet %0d is %016h %016h %016h", what, packet, captured[first].data,
                       captured[first + 1].data, captured[first + 2].data));
    end
    exact = length - held - 2;
    if (lost[0] + lost[1] > 1 || (lost[0] == 0 && counts[0] != 0) || (lost[1] == 0 && counts[1] != 0))
      fail($sformatf("%s: readout_lost %0d and %0d with %0d and %0d words lost", what, lost[0], lost[1], counts[0], counts[1]));
    if (lost[0] + lost[1] == 1 && (counts[0] + counts[1] < exact - 3 || counts[0] + counts[1] > exact + 4))
      fail($sformatf("%s: %0d words lost, expected %0d", what, counts[0] + counts[1], exact));
    if (lost[0] + lost[1] == 1) end_cuts++;
  endtask

  task automatic run_reset_sweep();
    logic [31:0] identity;
    longint request_cycle;
    int reply_cycles;
    int status_cycles;

    // CHANNEL COUNT AND REPLY TIME
    request_cycle = core_cycle;
    drive(header(OP_READ, {4'd0, REG_ID}));
    wait_captured(1, "identity reply");
    reply_cycles = int'(core_cycle - request_cycle);
    identity = captured[0].data[31:0];
    lag_channels = int'(identity[7:0]);
    if (captured[0].data[63:32] != {TYPE_REPLY, 4'd0, REG_ID, 16'd0} || identity[31:8] != 24'h4c5801 ||
        lag_channels < 6 || lag_channels > 8)
      fail($sformatf("identity reply %016h", captured[0].data));
    request_cycle = core_cycle;
    drive(header(OP_STATUS, 12'd0));
    wait_captured(4, "first status");
    status_cycles = int'(core_cycle - request_cycle);
    expect_words(1, status_words(), 3, "first status");
    settled = 4;
    $display("register reply after %0d core cycles, status after %0d", reply_cycles, status_cycles);

    // EACH CYCLE OF A TRANSFER
    for (int hold = 0; hold < 2; hold++) begin
      for (int offset = 0; offset <= reply_cycles + 2; offset++)
        sweep_point(DOMAIN_CORE, 1'b0, offset, hold == 1, 0);
      for (int offset = 0; offset <= status_cycles + 2; offset++)
        sweep_point(DOMAIN_CORE, 1'b1, offset, hold == 1, 0);
      for (int offset = 0; offset <= $rtoi(reply_cycles * core_period / fabric_period) + 2; offset++)
        sweep_point(DOMAIN_FABRIC, 1'b0, offset, hold == 1, 0);
      for (int offset = 0; offset <= $rtoi(status_cycles * core_period / fabric_period) + 2; offset++)
        sweep_point(DOMAIN_FABRIC, 1'b1, offset, hold == 1, 0);
    end

    // BOTH RESETS
    for (int offset = 0; offset <= status_cycles; offset += 3) begin
      sweep_point(DOMAIN_BOTH, 1'b1, offset, 1'b0, 0);
      sweep_point(DOMAIN_BOTH, 1'b1, offset, 1'b0, 3);
      sweep_point(DOMAIN_BOTH, 1'b1, offset, 1'b0, -3);
    end

    // END OF A READOUT
    for (int delay = 0; delay < 8; delay++) readout_end_point(delay, delay % 3);

    // MIDDLE OF A READOUT
    readout_point(DOMAIN_CORE, 700);
    readout_point(DOMAIN_FABRIC, 1900);
    idle(TAIL_CYCLES);
    check_settled("end of the sweep");
    $display("%0d reset points around transfers, 8 at the end of a readout (%0d cut it), 2 in readouts",
             sweep_points, end_cuts);
  endtask

  // FABRIC RESETS AT THE END OF A READOUT
  longint fabric_fall_cycle = 0;

  always @(negedge rst_fabric_n) fabric_fall_cycle = core_cycle;

  task automatic identify();
    drive(header(OP_READ, {4'd0, REG_ID}));
    wait_captured(1, "identity reply");
    lag_channels = int'(captured[0].data[7:0]);
    if (captured[0].data[63:8] != {TYPE_REPLY, 4'd0, REG_ID, 16'd0, 24'h4c5801} || lag_channels < 6 || lag_channels > 8)
      fail($sformatf("identity reply %016h", captured[0].data));
    drive(header(OP_STATUS, 12'd0));
    wait_captured(4, "first status");
    expect_words(1, status_words(), 3, "first status");
    settled = 4;
  endtask

  task automatic complete_readout(string what);
    int length = readout_length(lag_channels);
    int from;
    idle(CLEAR_CYCLES);
    check_settled(what);
    from = captured.size();
    start_readout();
    wait_captured(from + length, what);
    expect_words(from, readout_words(runs_started - 1), length, what);
    settled = from + length;
    idle(TAIL_CYCLES);
    check_settled(what);
  endtask

  // The last words of a readout can still wait in the result FIFO after the
  // core side has written them all. res_ready is held low for 30 fabric
  // cycles before the reset, so every unsent word must be counted exactly.
  task automatic readout_tail_point(int left);
    int length = readout_length(lag_channels);
    int sent = length - left;
    int held = $rtoi($ceil(30.0 * fabric_period / core_period));
    word_list_t expected_status;
    int reply_at;

    step_note = $sformatf("fabric reset with %0d of %0d readout words left and res_ready low", left, length);
    idle(CLEAR_CYCLES);
    check_settled("before the readout");
    captured.delete();
    settled = 0;

    ready_hold_after = sent;
    start_readout();
    wait_captured(sent, "readout words");
    idle(held);
    expect_words(0, readout_words(runs_started - 1), sent, "readout");
    schedule_fabric_reset(0, fabric_reset_length());
    wait_fabric_release();
    wait_quiet(CLEAR_CYCLES);

    status_lost = left > 0;
    status_words_lost = left;
    expected_status = status_words();
    status_lost = 1'b0;
    status_words_lost = 0;
    drive(header(OP_READ, {4'd0, REG_PRODUCT_SHIFT}));
    wait_reply(sent, REG_PRODUCT_SHIFT, "register reply", reply_at);
    if (reply_at != sent) fail($sformatf("%0d words after the release", reply_at - sent));
    expect_words(reply_at, {reply_word(REG_PRODUCT_SHIFT, product_shift)}, 1, "register reply");
    drive(header(OP_STATUS, 12'd0));
    wait_captured(reply_at + 4, "status");
    if (captured[reply_at + 1].data[56] != (left > 0) || int'(captured[reply_at + 2].data[15:0]) != left)
      fail($sformatf("status shows readout_lost %0d and readout_words_lost %0d, expected %0d and %0d",
                     captured[reply_at + 1].data[56], captured[reply_at + 2].data[15:0], left > 0, left));
    expect_words(reply_at + 1, expected_status, 3, "status");
    settled = reply_at + 4;
  endtask

  // Remainders inside the FIFO and its output stage, around its depth, and
  // with the core side still writing. With none left the readout is
  // complete and nothing may be reported lost.
  task automatic run_readout_tail();
    int lefts [] = '{0, 3, 12, 25, 1, 8, 17, 31, 32, 33, 34, 64};
    foreach (lefts[i]) readout_tail_point(lefts[i]);
    step_note = "readout after the cuts";
    complete_readout("complete readout");
    $display("%0d fabric resets with res_ready low near the end of a readout", lefts.size());
  endtask

  // A STATUS takes effect while a fabric reset cuts a readout. The status
  // packet must show the cut whole (readout_busy 0 with readout_lost and the
  // words) or not at all (readout_busy 1), and the next one then shows it.
  // The reset is placed first and the header is moved in whole core cycles,
  // because moving the reset would step in fabric cycles and could skip the
  // one core cycle in which the cut and the status meet.
  task automatic status_cut_point(int sent, int lead, inout int whole, inout int late);
    int length = readout_length(lag_channels);
    int ahead = $rtoi($ceil(16.0 * core_period / fabric_period));
    longint header_cycle;
    word_list_t expected_status;
    int run_number;
    int cut;
    int reply_at;
    int exact;
    int lost [2];
    int counts [2];
    bit busy;

    step_note = $sformatf("STATUS header %0d core cycles after a fabric reset was set %0d fabric cycles ahead", lead, ahead);
    idle(CLEAR_CYCLES);
    check_settled("before the readout");
    captured.delete();
    settled = 0;
    start_readout();
    run_number = runs_started - 1;
    wait_captured(sent, "readout words");

    schedule_fabric_reset(ahead, fabric_reset_length());
    idle(lead);
    header_cycle = core_cycle;
    drive(header(OP_STATUS, 12'd0));
    wait_fabric_release();
    step_note = $sformatf("rst_fabric_n falling %0d core cycles after a STATUS header, %0d readout words sent first",
                          fabric_fall_cycle - header_cycle, sent);
    wait_quiet(CLEAR_CYCLES);

    // CUT READOUT, THEN THE STATUS
    cut = captured.size() - 3;
    if (cut < sent || cut >= length)
      fail($sformatf("%0d words in all, not a cut readout and a status packet", captured.size()));
    expect_words(0, readout_words(run_number), cut, "cut readout");
    if (captured[cut].data[63:60] != TYPE_STATUS)
      fail($sformatf("word %0d after the readout words is %016h, not a status packet", cut, captured[cut].data));

    expected_status = status_words();
    drive(header(OP_READ, {4'd0, REG_PRODUCT_SHIFT}));
    wait_reply(cut + 3, REG_PRODUCT_SHIFT, "register reply", reply_at);
    drive(header(OP_STATUS, 12'd0));
    wait_captured(reply_at + 4, "second status");
    settled = reply_at + 4;

    // CUT SHOWN WHOLE, ONCE
    for (int packet = 0; packet < 2; packet++) begin
      int first = packet == 0 ? cut : reply_at + 1;
      logic [63:0] free_bits = packet == 0 ? READOUT_BUSY_BIT | READOUT_LOST_BIT : READOUT_LOST_BIT;
      lost[packet] = int'(captured[first].data[56]);
      counts[packet] = int'(captured[first + 1].data[15:0]);
      if (((captured[first].data ^ expected_status[0]) & ~free_bits) != 64'd0 ||
          captured[first + 1].data[63:16] != expected_status[1][63:16] || captured[first + 2].data != expected_status[2])
        fail($sformatf("status packet %0d is %016h %016h %016h", packet, captured[first].data,
                       captured[first + 1].data, captured[first + 2].data));
    end
    busy = captured[cut].data[58];
    if (busy == lost[0])
      fail($sformatf("status after %0d of %0d readout words shows readout_busy %0d with readout_lost %0d and %0d words lost",
                     cut, length, busy, lost[0], counts[0]));
    exact = length - cut;
    if (lost[0] + lost[1] != 1 || (lost[0] == 0 && counts[0] != 0) || (lost[1] == 0 && counts[1] != 0))
      fail($sformatf("readout_lost %0d and %0d with %0d and %0d words lost", lost[0], lost[1], counts[0], counts[1]));
    if (counts[0] + counts[1] < exact - 3 || counts[0] + counts[1] > exact + 4)
      fail($sformatf("%0d words lost, expected %0d", counts[0] + counts[1], exact));
    if (busy) late++;
    else whole++;
  endtask

  // The header goes from about 16 core cycles before the reset to about 16
  // after it, well past both edges of the cycle in which the cut meets the
  // status, so both outcomes must appear.
  task automatic run_status_cut();
    int whole = 0;
    int late = 0;
    for (int lead = 0; lead <= 32; lead++) status_cut_point(100, lead, whole, late);
    step_note = "";
    if (whole == 0 || late == 0)
      fail($sformatf("of the statuses around a cut %0d show it whole and %0d leave it to the next, so the window misses the cut",
                     whole, late));
    step_note = "readout after the cuts";
    complete_readout("complete readout");
    $display("%0d statuses around a fabric reset in a readout: %0d show the cut, %0d leave it to the next", whole + late,
             whole, late);
  endtask

  // RESETS AT RANDOM POINTS
  // The source case is cut by a drawn reset at a drawn step and replayed
  // from its start each time. Only the last, uncut pass is compared with
  // its expected words.
  task automatic random_reset(int kind);
    int lead = 1 + pick(12);
    string what = $sformatf("reset kind %0d at core cycle %0d", kind, core_cycle);
    int reply_at;
    int from;
    case (kind)
      0: reset_core(core_reset_length());
      1: begin
        schedule_fabric_reset(0, fabric_reset_length());
        wait_fabric_release();
        wait_quiet(QUIET_CYCLES);
        from = captured.size();
        drive(header(OP_READ, {4'd0, REG_ID}));
        wait_reply(from, REG_ID, what, reply_at);
        if (reply_at != from || captured[from].data[63:8] != {TYPE_REPLY, 4'd0, REG_ID, 16'd0, 24'h4c5801})
          fail($sformatf("%s: identity reply %016h at word %0d of %0d", what, captured[reply_at].data,
                         reply_at - from, captured.size() - from));
        drive(header(OP_STATUS, 12'd0));
        wait_captured(from + 4, what);
        if (captured[from + 1].data[63:60] != TYPE_STATUS ||
            captured[from + 1].data[47:0] != {16'(frames_truncated), 32'(frames_complete)})
          fail($sformatf("%s: status word 0 %016h after %0d complete and %0d truncated frames",
                         what, captured[from + 1].data, frames_complete, frames_truncated));
        schedule_fabric_reset(pick(8), fabric_reset_length());
        reset_core(core_reset_length());
        wait_fabric_release();
      end
      2: begin
        schedule_fabric_reset(0, fabric_reset_length());
        reset_core(core_reset_length());
        wait_fabric_release();
      end
      3: begin
        schedule_fabric_reset(lead, fabric_reset_length());
        reset_core(core_reset_length());
        wait_fabric_release();
      end
      default: begin
        schedule_fabric_reset(0, fabric_reset_length());
        idle(lead);
        reset_core(core_reset_length());
        wait_fabric_release();
      end
    endcase
  endtask

  task automatic run_reset_random();
    load_case(source_name, 1'b1);
    for (int cut = 0; cut < 5; cut++) begin
      int stop_at = pick(stimulus_length);
      int kind = (cut + seed) % 5;
      $display("pass %0d: reset kind %0d at step %0d of %0d", cut, kind, stop_at, stimulus_length);
      received = 0;
      compare_index = 0;
      play(stop_at);
      random_reset(kind);
    end
    received = 0;
    compare_index = 0;
    comparing = 1'b1;
    play(-1);
    finish_case();
  endtask

  // CASE MATERIAL
  // The decision and reference tests reuse the reference words and the first
  // frame of a case, so registration works on real data.
  localparam logic [3:0] OP_REF = 4'd3;
  localparam logic [7:0] REG_REF_SLOT = 8'h02;
  localparam logic [7:0] REG_REPORT_ENABLE = 8'h04;
  localparam int REFERENCE_WORDS = 128;
  localparam int REFERENCE_PACKET = 32;

  logic [63:0] case_reference [REFERENCE_WORDS];
  logic [63:0] reference_image [REFERENCE_WORDS];
  logic [17:0] case_frame [FRAME_WORDS];

  task automatic take_case_material(string name);
    bit loaded [REFERENCE_WORDS];
    int references_left = 0;
    int address = 0;
    int quarter = 0;
    int words = -1;
    logic [63:0] value = 64'd0;

    load_case(name, 1'b0);
    for (int i = 0; i < stimulus_length; i++) begin
      logic [17:0] word = stimulus[i][17:0];
      if (stimulus[i][31:28] != STEP_WORD) continue;
      case (word[17:16])
        KIND_HEADER: begin
          references_left = word[15:12] == OP_REF ? int'(word[11:7]) + 1 : 0;
          address = int'(word[6:0]);
          quarter = 0;
        end
        KIND_DATA: begin
          if (references_left > 0) begin
            value[16 * quarter +: 16] = word[15:0];
            quarter++;
            if (quarter == 4) begin
              case_reference[address] = value;
              loaded[address] = 1'b1;
              address = (address + 1) % REFERENCE_WORDS;
              quarter = 0;
              references_left--;
            end
          end
        end
        KIND_FIRST: if (words < FRAME_WORDS) begin
          case_frame[0] = word;
          words = 1;
        end
        default: if (words > 0 && words < FRAME_WORDS) begin
          case_frame[words] = word;
          words++;
        end
      endcase
    end
    if (words < FRAME_WORDS) fail($sformatf("case %s has no complete frame", name));
    for (int a = 0; a < REFERENCE_WORDS; a++)
      if (!loaded[a]) fail($sformatf("case %s does not write reference word %0d", name, a));
    reference_image = case_reference;
  endtask

  task automatic send_references(int address, int count);
    drive(header(OP_REF, {5'(count - 1), 7'(address)}));
    for (int i = 0; i < count; i++)
      for (int quarter = 0; quarter < 4; quarter++)
        drive({KIND_DATA, reference_image[(address + i) % REFERENCE_WORDS][16 * quarter +: 16]});
  endtask

  task automatic send_reference_memory();
    for (int address = 0; address < REFERENCE_WORDS; address += REFERENCE_PACKET)
      send_references(address, REFERENCE_PACKET);
  endtask

  task automatic send_frame();
    for (int i = 0; i < FRAME_WORDS; i++) drive(case_frame[i]);
  endtask

  task automatic read_channel_count();
    int from = captured.size();
    drive(header(OP_READ, {4'd0, REG_ID}));
    wait_captured(from + 1, "identity reply");
    lag_channels = int'(captured[from].data[7:0]);
    if (captured[from].data[63:8] != {TYPE_REPLY, 4'd0, REG_ID, 16'd0, 24'h4c5801} || lag_channels < 6 || lag_channels > 8)
      fail($sformatf("identity reply %016h", captured[from].data));
  endtask

  // RUN DECISION
  // Identical frames give identical resampled pixels, so every accumulator
  // is its product count times the product of one frame's pixels, taken from
  // the sums of a calm run. A command near a frame's decision may land on
  // either side of it, and the readout, both status packets and the refused
  // count must all agree on the side.
  localparam int DECISION_FIRST_OFFSET = 219;
  localparam int DECISION_LAST_OFFSET = 233;
  localparam int HISTORY_FRAMES = 4;

  string decision_commands = plusarg_string("command", "all");
  int resampled [2 * FRAME_WORDS];
  int decision_runs = 0;
  int decision_refused = 0;
  int decision_skipped = 0;             // since the last run ended
  bit frame_taken [int];                // accept flag by frame index
  int command_first = 0;
  int decision_first = 0;

  // Raw lag k takes a product when frame t - k exists since the reset,
  // binned lag k on the second frame of pair j when the whole pair was
  // accepted, in this run or the last, and pair j - k exists.
  function automatic int product_count(int section, int first, int accepted);
    int count = 0;
    if (section >= lag_channels) return accepted;
    for (int frame = first; frame < first + accepted; frame++) begin
      if (section < 4) begin
        if (frame - section - 1 >= 0) count++;
      end else if (frame % 2 == 1 && (frame - 1 >= first || (frame_taken.exists(frame - 1) && frame_taken[frame - 1])) && frame / 2 - (section - 1) >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic note_accepted(int first, int sent, int accepted);
    for (int frame = first; frame < first + sent; frame++) frame_taken[frame] = frame < first + accepted;
  endtask

  task automatic check_decision_readout(int at, int first, int accepted, string what);
    for (int section = 0; section <= lag_channels; section++) begin
      int base = at + 1 + section * SECTION_WORDS;
      int count = product_count(section, first, accepted);
      if (captured[base].data[31:0] != 32'(count))
        fail($sformatf("%s: readout section %0d counts %0d, expected %0d with %0d accepted frames",
                       what, section, captured[base].data[31:0], count, accepted));
      for (int word = 0; word < FRAME_WORDS; word++) begin
        logic [63:0] want;
        for (int half = 0; half < 2; half++) begin
          longint pixel = longint'(resampled[2 * word + half]);
          longint value;
          if (section >= lag_channels) value = count * pixel;
          else if (section < 4) value = count * pixel * pixel;
          else value = 4 * count * pixel * pixel;
          want[32 * half +: 32] = 32'(value);
        end
        if (captured[base + 1 + word].data != want)
          fail($sformatf("%s: readout section %0d (count %0d) data word %0d expected %016h got %016h",
                         what, section, count, word, want, captured[base + 1 + word].data));
      end
    end
  endtask

  task automatic check_decision_status(int at, int accepted, string what);
    logic [63:0] first = captured[at].data;
    logic [63:0] second = captured[at + 1].data;
    logic [63:0] third = captured[at + 2].data;
    if (first[63:60] != TYPE_STATUS || first[59] || first[58] || first[56] || first[55:48] != 8'(decision_refused) ||
        first[47:0] != {16'd0, 32'(frames_complete)} || second != 64'd0 ||
        third != {16'd0, 16'(decision_skipped), 16'(accepted), 16'(decision_runs)})
      fail($sformatf("%s: status %016h %016h %016h, expected run_active 0, readout_busy 0, %0d refused, %0d frames, %0d skipped, %0d accepted, %0d runs",
                     what, first, second, third, decision_refused, frames_complete, decision_skipped, accepted, decision_runs));
  endtask

  task automatic find_packets(int from, string what, output int readout_at, output int status_first, output int status_last);
    int at = from;
    readout_at = -1;
    status_first = -1;
    status_last = -1;
    while (at < captured.size()) begin
      case (captured[at].data[63:60])
        TYPE_STATUS: begin
          if (status_first < 0) status_first = at;
          status_last = at;
          at += 3;
        end
        TYPE_READOUT: begin
          if (readout_at >= 0) fail({what, ": two readout packets"});
          readout_at = at;
          at += readout_length(lag_channels);
        end
        default: fail($sformatf("%s: unexpected packet %016h", what, captured[at].data));
      endcase
    end
    if (readout_at < 0 || status_first == status_last) fail({what, ": readout or status missing"});
  endtask

  // One run of one or two frames, ended by a command sent offset cycles
  // after the last frame's last input word, with a STATUS right behind it.
  task automatic decision_point(string decision_command, int offset);
    bit stop_command = decision_command != "run_frames";
    int sent = decision_command == "stop" ? 1 : 2;
    int length = readout_length(lag_channels);
    string what;
    int from;
    int first;
    int accepted;
    int readout_at;
    int status_first;
    int status_last;
    logic [63:0] readout_header;
    logic [63:0] early;
    int early_accepted;

    if (stop_command) what = $sformatf("STOP header %0d cycles after the last input word", offset);
    else what = $sformatf("RUN_FRAMES = 1 written %0d cycles after the last input word", offset);
    what = {what, sent == 1 ? ", one frame in the run" : ", two frames in the run"};
    step_note = what;

    write_register(REG_RUN_FRAMES, decision_command == "stop" ? 32'd1 : 32'd16384);
    drive(header(OP_START, 12'd0));
    idle(8);
    from = captured.size();
    first = frames_complete;
    send_frame();
    if (decision_command == "run_frames") idle(QUIET_CYCLES);
    if (sent == 2) send_frame();
    if (stop_command) begin
      idle(offset - 1);
      drive(header(OP_STOP, 12'd0));
    end else begin
      idle(offset - 3);
      write_register(REG_RUN_FRAMES, 32'd1);
    end
    drive(header(OP_STATUS, 12'd0));
    wait_captured(from + length + 3, what);
    drive(header(OP_STATUS, 12'd0));
    wait_captured(from + length + 6, what);
    idle(100);
    if (captured.size() != from + length + 6)
      fail($sformatf("%s: %0d words, expected a readout and two status packets", what, captured.size() - from));

    // READOUT
    find_packets(from, what, readout_at, status_first, status_last);
    readout_header = captured[readout_at].data;
    accepted = int'(readout_header[15:0]);
    if (accepted != sent && accepted != sent - 1)
      fail($sformatf("%s: readout counts %0d accepted frames of the %0d sent", what, accepted, sent));
    if (readout_header[55:40] != 16'(decision_runs) || readout_header[31:16] != 16'(decision_skipped))
      fail($sformatf("%s: readout header %016h, expected run %0d and %0d frames skipped", what, readout_header,
                     decision_runs, decision_skipped));
    check_decision_readout(readout_at, first, accepted, what);
    note_accepted(first, sent, accepted);
    if (accepted == sent) decision_first++;
    else command_first++;

    // STATUS BEHIND THE COMMAND
    // A STOP has acted when this status is formed. A status that shows the
    // run ended must show its final count.
    early = captured[status_first].data;
    early_accepted = int'(captured[status_first + 2].data[31:16]);
    if (stop_command && early[59])
      fail($sformatf("%s: status formed after the STOP acted shows run_active", what));
    if (!early[59] && early_accepted != accepted)
      fail($sformatf("%s: status shows the run ended with %0d accepted frames, the readout header counts %0d",
                     what, early_accepted, accepted));
    if (early[59] && early_accepted > accepted)
      fail($sformatf("%s: status shows %0d accepted frames, the readout header counts %0d", what, early_accepted, accepted));

    // SETTLED STATUS
    decision_runs++;
    if (decision_command == "stop" && accepted == sent) decision_refused++;
    decision_skipped = sent - accepted;
    check_decision_status(status_last, accepted, what);
  endtask

  task automatic run_decision();
    int length;
    int from;
    int first;
    bit lit = 1'b0;

    string commands [$];

    if (decision_commands == "all") commands = '{"stop", "stop_status", "run_frames"};
    else if (decision_commands == "stop" || decision_commands == "stop_status" || decision_commands == "run_frames")
      commands = '{decision_commands};
    else fail({"unknown +command=", decision_commands});
    take_case_material(source_name);
    read_channel_count();
    length = readout_length(lag_channels);
    send_reference_memory();
    repeat (HISTORY_FRAMES) send_frame();
    idle(TAIL_CYCLES);

    // CALM RUN
    step_note = "calm run";
    from = captured.size();
    write_register(REG_RUN_FRAMES, 32'd1);
    drive(header(OP_START, 12'd0));
    idle(8);
    first = frames_complete;
    send_frame();
    wait_captured(from + length, "readout of the calm run");
    if (captured[from].data[63:60] != TYPE_READOUT || captured[from].data[55:40] != 16'd0 || captured[from].data[31:0] != 32'd1)
      fail($sformatf("readout header %016h, expected run 0 with one frame", captured[from].data));
    for (int pixel = 0; pixel < 2 * FRAME_WORDS; pixel++) begin
      resampled[pixel] = int'(captured[from + 1 + lag_channels * SECTION_WORDS + 1 + pixel / 2].data[32 * (pixel % 2) +: 32]);
      if (resampled[pixel] != 0) lit = 1'b1;
    end
    if (!lit) fail("the calm run's sums are all 0");
    check_decision_readout(from, first, 1, "calm run");
    note_accepted(first, 1, 1);
    decision_runs = 1;
    drive(header(OP_STATUS, 12'd0));
    wait_captured(from + length + 3, "status after the calm run");
    check_decision_status(from + length, 1, "calm run");

    // OFFSET SWEEP
    foreach (commands[index])
      for (int offset = DECISION_FIRST_OFFSET; offset <= DECISION_LAST_OFFSET; offset++) decision_point(commands[index], offset);
    step_note = "";
    $display("%0d command offsets, %0d with the command first, %0d with the decision first",
             command_first + decision_first, command_first, decision_first);
  endtask

  // REFERENCE WRITES ACROSS A CORE RESET
  // A slot is first measured as loaded. Each point then writes old words
  // (the loaded ones with their correlation peak moved, or one loud word),
  // rewrites the loaded words around a core reset and measures again. A lost
  // word leaves an old word behind, and the bench first makes sure that this
  // changes the report.
  localparam int REFERENCE_LAG = 5;
  localparam int REFERENCE_FIRST = 64;
  localparam int REFERENCE_COUNT = 16;
  localparam int SINGLE_WORD = 65;
  localparam int HEADER_OFFSET = 29;
  localparam int RESET_FIRST_OFFSET = 94;
  localparam int RESET_LAST_OFFSET = 104;

  string reference_words = plusarg_string("words", "both");

  function automatic logic [63:0] moved_word(logic [63:0] word, int address);
    logic [63:0] moved;
    for (int half = 0; half < 2; half++) begin
      int bin = address % 32 + 32 * half;
      real real_part = real'(signed'(word[32 * half +: 16]));
      real imaginary_part = real'(signed'(word[32 * half + 16 +: 16]));
      real angle = -6.283185307179586 * bin * REFERENCE_LAG / 64.0;
      int rotated_real = $rtoi($floor(real_part * $cos(angle) - imaginary_part * $sin(angle) + 0.5));
      int rotated_imaginary = $rtoi($floor(real_part * $sin(angle) + imaginary_part * $cos(angle) + 0.5));
      if (rotated_real > 32767) rotated_real = 32767;
      if (rotated_real < -32768) rotated_real = -32768;
      if (rotated_imaginary > 32767) rotated_imaginary = 32767;
      if (rotated_imaginary < -32768) rotated_imaginary = -32768;
      moved[32 * half +: 32] = {16'(rotated_imaginary), 16'(rotated_real)};
    end
    return moved;
  endfunction

  // A single old word must outweigh the others, so both of its bins are
  // inverted and raised to nearly full scale.
  function automatic logic [63:0] loud_word(logic [63:0] word);
    logic [63:0] loud;
    for (int half = 0; half < 2; half++) begin
      real real_part = real'(signed'(word[32 * half +: 16]));
      real imaginary_part = real'(signed'(word[32 * half + 16 +: 16]));
      real magnitude = $sqrt(real_part * real_part + imaginary_part * imaginary_part);
      if (magnitude == 0.0) begin
        real_part = -1.0;
        magnitude = 1.0;
      end
      loud[32 * half +: 16] = 16'($rtoi(-30000.0 * real_part / magnitude));
      loud[32 * half + 16 +: 16] = 16'($rtoi(-30000.0 * imaginary_part / magnitude));
    end
    return loud;
  endfunction

  task automatic write_old_words(int address, int count);
    for (int i = 0; i < count; i++)
      reference_image[address + i] = count == 1 ? loud_word(case_reference[address])
                                                : moved_word(case_reference[address + i], address + i);
    send_references(address, count);
    for (int i = 0; i < count; i++) reference_image[address + i] = case_reference[address + i];
  endtask

  // Slot 1 for one frame with reports on, and back to slot 0.
  task automatic measure_report(string what, output logic [31:0] fields);
    int from;
    write_register(REG_REF_SLOT, 32'd1);
    write_register(REG_REPORT_ENABLE, 32'd1);
    idle(4);
    from = captured.size();
    send_frame();
    wait_captured(from + 1, {what, ", drift report"});
    write_register(REG_REPORT_ENABLE, 32'd0);
    write_register(REG_REF_SLOT, 32'd0);
    idle(600);
    if (captured.size() != from + 1 || captured[from].data[63:60] != TYPE_REPORT)
      fail($sformatf("%s: %0d words, expected one drift report", what, captured.size() - from));
    fields = captured[from].data[31:0];
  endtask

  task automatic run_ref_reset();
    logic [31:0] loaded_report;
    logic [31:0] old_report;
    logic [31:0] single_report;
    logic [31:0] fields;
    string what;

    take_case_material(source_name);
    send_reference_memory();
    measure_report("slot 1 as loaded", loaded_report);

    // SENSITIVITY
    // The report must change when only the last 13 words of the block, or
    // only the single word, are old.
    write_old_words(REFERENCE_FIRST + 3, REFERENCE_COUNT - 3);
    measure_report("slot 1 with 13 old words", old_report);
    send_references(REFERENCE_FIRST + 3, REFERENCE_COUNT - 3);
    write_old_words(SINGLE_WORD, 1);
    measure_report("slot 1 with one old word", single_report);
    send_references(SINGLE_WORD, 1);
    if (old_report == loaded_report || single_report == loaded_report)
      fail($sformatf("old reference words leave the drift report unchanged (%08h, %08h, %08h)",
                     loaded_report, old_report, single_report));
    $display("drift report %08h as loaded, %08h with 13 old words, %08h with word %0d old",
             loaded_report, old_report, single_report, SINGLE_WORD);

    if (reference_words != "queued" && reference_words != "single" && reference_words != "both")
      fail({"unknown +words=", reference_words});

    // WORDS QUEUED BEHIND A READ WINDOW
    if (reference_words != "single") for (int offset = RESET_FIRST_OFFSET; offset <= RESET_LAST_OFFSET; offset++) begin
      what = $sformatf("core reset %0d cycles after the last input word, REF words %0d to %0d in its read window",
                       offset, REFERENCE_FIRST, REFERENCE_FIRST + REFERENCE_COUNT - 1);
      step_note = what;
      write_old_words(REFERENCE_FIRST, REFERENCE_COUNT);
      idle(16);
      send_frame();
      idle(HEADER_OFFSET - 1);
      send_references(REFERENCE_FIRST, REFERENCE_COUNT);
      idle(offset - HEADER_OFFSET - 1 - 4 * REFERENCE_COUNT);
      reset_core(core_reset_length());
      idle(CLEAR_CYCLES);
      send_references(REFERENCE_FIRST + REFERENCE_COUNT, REFERENCE_COUNT);
      measure_report(what, fields);
      if (fields != loaded_report)
        fail($sformatf("%s: drift report %08h, expected %08h as loaded (%08h with 13 old words)",
                       what, fields, loaded_report, old_report));
    end

    // ONE WORD AT THE RESET
    // At -1 the last data word is at the pins as the reset falls, so it is
    // ignored and the old word stays.
    if (reference_words != "queued") for (int delay = -1; delay <= 3; delay++) begin
      logic [63:0] word = case_reference[SINGLE_WORD];
      what = $sformatf("core reset %0d cycles after the edge that takes the last data word of a one-word REF", delay);
      step_note = what;
      write_old_words(SINGLE_WORD, 1);
      idle(600);
      drive(header(OP_REF, {5'd0, 7'(SINGLE_WORD)}));
      for (int quarter = 0; quarter < 3; quarter++) drive({KIND_DATA, word[16 * quarter +: 16]});
      if (delay < 0) begin
        core_reset_begin();
        drive({KIND_DATA, word[63:48]});
        reset_core(core_reset_length() - 1);
      end else begin
        drive({KIND_DATA, word[63:48]});
        idle(delay);
        reset_core(core_reset_length());
      end
      idle(CLEAR_CYCLES);
      measure_report(what, fields);
      if (fields != (delay < 0 ? single_report : loaded_report))
        fail($sformatf("%s: drift report %08h, expected %08h (%08h with the old word)", what, fields,
                       delay < 0 ? single_report : loaded_report, single_report));
      send_references(SINGLE_WORD, 1);
    end
    step_note = "";
    if (reference_words != "single")
      $display("%0d core reset offsets behind a read window", RESET_LAST_OFFSET - RESET_FIRST_OFFSET + 1);
    if (reference_words != "queued")
      $display("5 core reset offsets around a one-word REF");
  endtask

  // SLOW FABRIC CLOCK
  // The case is played once more after both resets, with clk_fabric slowed
  // and single words taken between pauses. At 800 MHz the read side takes
  // each entry before the write side can refill the result FIFO, so only a
  // slow fabric clock shows a refill that lands in an entry not yet sent.
  task automatic run_slow_fabric();
    fabric_next_period = slow_fabric_period;
    while (fabric_period != slow_fabric_period) @(negedge clk_core);
    $display("second pass with clk_fabric at %.3f ns", fabric_period);

    ready_pause = PAUSE_CYCLES;
    schedule_fabric_reset(0, fabric_reset_length());
    reset_core(core_reset_length());
    wait_fabric_release();
    grace_pending = 1'b0;

    received = 0;
    compare_index = 0;
    play(-1);
    finish_case();
  endtask

  // MAIN
  string then_name = plusarg_string("then", "");

  initial begin
    ready_state = 32'(seed) * 32'h9e3779b9;
    point_state = 32'(seed) * 32'h85ebca6b + 32'd1;
    ready_random = test_name == "backpressure";

    // POWER-UP RESET
    schedule_fabric_reset(0, fabric_reset_length());
    @(negedge clk_core);
    reset_core(core_reset_length());
    wait_fabric_release();
    grace_pending = 1'b0;

    case (test_name)
      "reset_sweep": begin
        run_reset_sweep();
        run_readout_tail();
        run_status_cut();
      end
      "reset_tail": begin
        identify();
        run_readout_tail();
      end
      "reset_status": begin
        identify();
        run_status_cut();
      end
      "reset_random": run_reset_random();
      "run_decision": run_decision();
      "ref_reset": run_ref_reset();
      default: begin
        load_case(test_name, 1'b1);
        comparing = 1'b1;
        play(-1);
        finish_case();
        if (slow_fabric_period > 0.0) run_slow_fabric();
      end
    endcase

    // FOLLOWING TEST
    // The bench has at most twelve runs, so a bench-made test can follow a
    // case in the same run, after a core reset.
    if (then_name != "") begin
      comparing = 1'b0;
      reset_core(core_reset_length());
      idle(CLEAR_CYCLES);
      case (then_name)
        "run_decision": run_decision();
        "ref_reset": run_ref_reset();
        default: fail({"unknown +then=", then_name});
      endcase
    end

    report_figures();
    $display("%0d result words, %0d drift reports, %0d core cycles", total_received, reports, core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
