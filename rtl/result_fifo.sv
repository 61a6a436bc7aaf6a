// Result FIFO from clk_core to clk_fabric with Gray pointers.
module result_fifo #(
  parameter int DEPTH = 32
) (
  input  logic                      clk_core,
  input  logic                      scan_en,
  input  logic                      core_reset,
  input  logic                      write_valid,
  input  logic [64:0]               write_word,
  output logic [$clog2(DEPTH):0]    level,
  input  logic                      clk_fabric,
  input  logic                      fabric_reset,
  output logic                      read_valid,
  output logic [64:0]               read_word,
  input  logic                      read_take,
  input  logic                      read_release
);

  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return binary;
  endfunction

  logic [DEPTH-1:0][64:0] entries;
  pointer_t               write_pointer;
  pointer_t               write_gray;
  pointer_t               read_pointer;
  pointer_t               read_gray;
  pointer_t               release_pointer;
  pointer_t               release_gray;

  // POINTER CLEAR
  // Each side stops at once when its reset arrives, but clears its pointer
  // only two cycles later. The other side has stopped by then, so it never
  // reads the jump of a pointer while it still moves its own.
  logic [1:0] core_reset_age;
  logic [1:0] fabric_reset_age;
  logic       core_clear;
  logic       fabric_clear;

  always_ff @(posedge clk_core) begin
    core_reset_age <= {core_reset_age[0], core_reset};
  end

  always_ff @(posedge clk_fabric) begin
    fabric_reset_age <= {fabric_reset_age[0], fabric_reset};
  end

  assign core_clear   = core_reset & core_reset_age[1];
  assign fabric_clear = fabric_reset & fabric_reset_age[1];

  // WRITE SIDE
  pointer_t release_gray_core;
  pointer_t write_pointer_step;
  pointer_t write_pointer_next;
  logic     write_taken;

  assign write_taken        = write_valid & ~core_reset;
  assign write_pointer_step = write_pointer + pointer_t'(write_taken);

  // The write pointer has no reset, so its clear is a module of its own and
  // synthesis keeps it as the last gate before the flops. Merged into the
  // adder, it left the pointer unknown in the four-state netlist check,
  // although every start value clears in silicon.
  pointer_clear #(
    .WIDTH (POINTER_BITS)
  ) u_write_clear (
    .clear   (core_clear),
    .step    (write_pointer_step),
    .pointer (write_pointer_next)
  );

  always_ff @(posedge clk_core) begin
    write_pointer <= write_pointer_next;
    write_gray    <= to_gray(write_pointer_next);
  end

  // Every entry has its own clock gate, so an entry is written by its gated
  // clock alone and needs no enable multiplexer. These gates alone leave the
  // reset out of their enable: the entries have no reset to see, and an
  // entry clocked during a reset would overwrite a word that the read side,
  // not yet stopped, may still be sending.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [64:0] stored;

    clock_gate u_gate (
      .clk     (clk_core),
      .enable  (write_taken & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_word;
    end

    assign entries[entry] = stored;
  end

  // The write side sees the release pointer, which counts a word only once
  // it has left the port, so level includes the words still waiting in the
  // output stage.
  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_release_sync (
    .clk (clk_core),
    .d   (release_gray),
    .q   (release_gray_core)
  );

  // The level is registered together with the Gray decode and the subtract,
  // to keep both out of the read issue loop. It takes the next write pointer,
  // so only the release pointer lags and the room it gives is never too large.
  always_ff @(posedge clk_core) begin
    level <= write_pointer_next - from_gray(release_gray_core);
  end

  // READ SIDE
  pointer_t write_gray_fabric;

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk (clk_fabric),
    .d   (write_gray),
    .q   (write_gray_fabric)
  );

  assign read_valid = ~fabric_reset & (read_gray != write_gray_fabric);
  assign read_word  = entries[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge clk_fabric) begin
    if (fabric_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_take & read_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_clear) begin
      release_pointer <= '0;
      release_gray    <= '0;
    end else if (read_release & ~fabric_reset) begin
      release_pointer <= release_pointer + 1'b1;
      release_gray    <= to_gray(release_pointer + 1'b1);
    end
  end

endmodule
