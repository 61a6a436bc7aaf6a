`timescale 1ps / 1fs

module four_state_tb #(
  parameter int LAG_CHANNELS = 6,
  parameter bit GATE_LEVEL = 1'b0
);

  // CLOCKS AND LENGTHS
  localparam realtime CORE_HALF_PS = 488.28125;
  localparam realtime FABRIC_HALF_PS = 625.0;
  localparam realtime FABRIC_OFFSET_PS = 317.0;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int GAP_CYCLES = 100;
  localparam int TAIL_CYCLES = 400;

  // INPUT WORDS
  localparam logic [17:0] STATUS_REQUEST = {2'd2, 4'd4, 12'd0};
  localparam logic [17:0] ID_READ = {2'd2, 4'd2, 12'd0};
  localparam logic [17:0] IDLE_WORD = 18'd0;

  // EXPECTED WORDS
  // A status packet with every counter at 0, then the ID reply.
  localparam int EXPECTED_WORDS = 4;

  function automatic logic [64:0] expected_word(int index);
    case (index)
      0:       return {1'b0, 64'h2000_0000_0000_0000};
      1:       return {1'b0, 64'h0};
      2:       return {1'b1, 64'h0};
      default: return {1'b1, 32'h1000_0000, 32'h4C58_0100 + LAG_CHANNELS};
    endcase
  endfunction

  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        px_valid;
  logic [17:0] px_data;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  // A netlist has no parameters, so it is connected by its ports only.
  if (GATE_LEVEL) begin : g_netlist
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
  end else begin : g_rtl
    lopperblade #(
      .LAG_CHANNELS (LAG_CHANNELS)
    ) dut (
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
  end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #(FABRIC_OFFSET_PS);
    forever #(FABRIC_HALF_PS) clk_fabric = ~clk_fabric;
  end

  // FAULTS
  // Only the first fault of each output is printed.
  int    failures;
  int    received;
  string reported [$];

  task automatic fault(string name, string text);
    failures++;
    foreach (reported[index])
      if (reported[index] == name)
        return;
    reported.push_back(name);
    $display("FAIL %s %s at %.3f ns", name, text, $realtime / 1000.0);
  endtask

  bit port_reset_seen;
  bit core_judged;
  bit fabric_judged;

  // The fabric reset reaches the port flops on the third fabric edge, so
  // res_valid must read 0 from the fourth edge while the pin is low.
  initial begin
    port_reset_seen = 1'b0;
    repeat (RELEASE_CYCLES) @(posedge clk_fabric);
    port_reset_seen = 1'b1;
  end

  // Outputs are judged on falling edges, half a cycle after the flops load.
  // res_data has no reset and is judged only with res_valid high.
  always @(negedge clk_fabric) begin
    if (port_reset_seen) begin
      if (^res_valid === 1'bx)
        fault("res_valid", $sformatf("is %b", res_valid));
      if (^res_last === 1'bx)
        fault("res_last", $sformatf("is %b", res_last));
      if (!rst_fabric_n && res_valid === 1'b1)
        fault("res_valid", "is 1 during the fabric reset");
    end

    if (fabric_judged) begin
      if (^scan_out === 1'bx)
        fault("scan_out", $sformatf("is %b", scan_out));
      if (res_valid === 1'b1 && ^res_data === 1'bx)
        fault("res_data", $sformatf("is %h with res_valid high", res_data));
    end

    if (fabric_judged && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (received >= EXPECTED_WORDS)
        fault("res_data", $sformatf("carries an unexpected word %h", res_data));
      else if ({res_last, res_data} !== expected_word(received))
        fault("res_data", $sformatf("word %0d is %b %h, expected %b %h", received, res_last, res_data,
                                    expected_word(received) >> 64, expected_word(received) & {64{1'b1}}));
      received++;
    end
  end

  always @(negedge clk_core) begin
    if (core_judged && ^scan_out === 1'bx)
      fault("scan_out", $sformatf("is %b", scan_out));
  end

  // RESETS AND STIMULUS
  // The design starts with every flop and memory word unknown. Both resets
  // are held over 16 rising edges of each clock, the minimum length, and
  // released on falling edges away from the synchronizer clocks.
  initial begin
    failures = 0;
    received = 0;
    core_judged = 1'b0;
    fabric_judged = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    px_valid = 1'b0;
    px_data = IDLE_WORD;
    res_ready = 1'b1;

    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_fabric);
    join

    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (RELEASE_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        core_judged = 1'b1;
      end
      begin
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        repeat (RELEASE_CYCLES) @(posedge clk_fabric);
        @(negedge clk_fabric);
        fabric_judged = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(negedge clk_core);
    send(STATUS_REQUEST);
    repeat (GAP_CYCLES) @(negedge clk_core);
    send(ID_READ);
    repeat (TAIL_CYCLES) @(negedge clk_core);

    if (received != EXPECTED_WORDS)
      fault("res_valid", $sformatf("gave %0d result words, expected %0d", received, EXPECTED_WORDS));
    $display("%s with %0d faults and %0d result words at %.3f ns", failures == 0 ? "PASS" : "FAIL", failures, received,
             $realtime / 1000.0);
    $finish;
  end

  task automatic send(logic [17:0] word);
    px_valid = 1'b1;
    px_data = word;
    @(negedge clk_core);
    px_valid = 1'b0;
    px_data = IDLE_WORD;
  endtask

endmodule
