// Pending reference writes and the port schedule of the reference macro, where product reads win.
module reference_queue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic read_next,  // a product read is due at the macro in the next cycle
  input  logic [6:0] read_address,
  input  logic write_valid,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  output logic macro_enable,
  output logic macro_write,
  output logic [6:0] macro_address,
  output logic [63:0] macro_data
);

  // Words that complete four cycles apart during the 64 read cycles, with one more just before and
  // one just after, leave 17 words unwritten at the end of the read window. Slot 0 drives the
  // write data, and every pop moves the others down by one.
  localparam int SLOTS = 17;

  logic [70:0] slot [SLOTS];
  logic [SLOTS-1:0] valid;  // thermometer from slot 0
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] load_input;
  logic [SLOTS-1:0] load_shift;
  logic [SLOTS-1:0] valid_next;
  logic read_due;
  logic drain;
  logic pop;
  logic [6:0] head_address_next;

  // RESET
  // The queue has no reset, because a core reset must not drop a word that has reached it. Reads
  // stop while rst is high, so from the second cycle of a reset the macro writes slot 0 whenever
  // it holds a word. Popping slot 0 in every such cycle changes nothing for a valid queue and
  // clears the valid bits of a power-up state within 17 cycles, before rst is released.
  assign read_due = read_next && !rst;

  always_ff @(posedge clk) begin
    drain <= rst;
  end

  // QUEUE CONTROL
  // A word goes to the lowest slot left free after the pop, so a word that finds the queue empty
  // is written in the cycle after it arrives.
  assign pop = macro_write || drain;
  assign kept = pop ? (valid >> 1) : valid;

  for (genvar index = 0; index < SLOTS; index++) begin : g_control
    if (index == 0) begin : g_bottom
      assign load_input[index] = write_valid && !kept[index];
    end else begin : g_upper
      assign load_input[index] = write_valid && !kept[index] && kept[index - 1];
    end

    if (index == SLOTS - 1) begin : g_top
      assign load_shift[index] = 1'b0;
    end else begin : g_lower
      assign load_shift[index] = pop && valid[index + 1];
    end
  end

  assign valid_next = kept | load_input;

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  // SLOTS
  // Each slot has its own clock gate in place of a hold multiplexer on every bit. The gates leave
  // rst out of their enable, since a slot clocked in reset would lose its word.
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic slot_clk;
    logic [70:0] stored;
    logic [70:0] above;

    if (index == SLOTS - 1) begin : g_top
      assign above = '0;
    end else begin : g_lower
      assign above = slot[index + 1];
    end

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load_input[index] || load_shift[index]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= load_input[index] ? {write_address, write_data} : above;
    end

    assign slot[index] = stored;
  end

  assign macro_data = slot[0][63:0];

  // MACRO PORT
  always_comb begin
    if (load_input[0]) begin
      head_address_next = write_address;
    end else if (load_shift[0]) begin
      head_address_next = slot[1][70:64];
    end else begin
      head_address_next = slot[0][70:64];
    end
  end

  always_ff @(posedge clk) begin
    macro_enable <= read_due || valid_next[0];
    macro_write <= !read_due && valid_next[0];
    macro_address <= read_due ? read_address : head_address_next;
  end

endmodule
