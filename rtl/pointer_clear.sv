// Pointer clear gate kept apart from the pointer logic in synthesis.
module pointer_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clear,
  input  logic [WIDTH-1:0] step,
  output logic [WIDTH-1:0] pointer
);

  assign pointer = clear ? '0 : step;

endmodule
