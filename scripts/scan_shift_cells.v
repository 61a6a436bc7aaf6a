// Scan flop for the zero-delay shift simulation, with the function of the kit's SDFHx1.
`timescale 1ns/1ps

// A rising edge from or to an unknown level keeps the state only where it equals the data.
primitive scan_flop_state (state, clock, data);
  output state;
  reg state;
  input clock, data;

  table
  // clock  data : state : next
     (01)   0    : ?     : 0;
     (01)   1    : ?     : 1;
     (0x)   0    : 0     : 0;
     (0x)   1    : 1     : 1;
     (x1)   0    : 0     : 0;
     (x1)   1    : 1     : 1;
     (?0)   ?    : ?     : -;
     (1x)   ?    : ?     : -;
     ?      *    : ?     : -;
  endtable
endprimitive

// Every SDFHx* of the netlist is mapped to this cell. The kit's own model runs several times
// slower in Icarus and has no delay outside its specify block, so a flop behind more clock
// buffers would sample its neighbour's new state. QN is therefore delayed by 10 ps, longer than
// any run of zero-delay events through a clock tree. scan_shift.py compares this cell with the
// kit's SDFHx1 model before every shift.
module scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire data;
  wire state;

  assign data = SE ? ~SI : ~D;

  scan_flop_state u_state (state, CLK, data);

  buf #0.01 (QN, state);

  // SNAPSHOT
  always @(scan_shift_tb.snapshot)
    $fwrite(scan_shift_tb.snapshot_file, "%m %b\n", QN);
endmodule
