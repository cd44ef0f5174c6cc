// Shift-mode bench for the scan flush: scan_en high, every clock at the shift period.

// scan_flush.py writes dut_instance.svh (the netlist's top, its clocks on
// shift_clock, scan_en high, other inputs low) and the stimulus file, one
// scan_in vector a cycle. scan_out is printed each cycle just before the
// rising edge.
module scan_flush_tb;

  parameter int CYCLES = 1;
  parameter int WIDTH = 1;
  localparam int PERIOD = 10000;  // shift period in ps

  logic             shift_clock;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [CYCLES];
  string            stimulus_file;

  `include "dut_instance.svh"

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "scan_flush_tb: give +stimulus=FILE");
    end
    $readmemb(stimulus_file, stimulus);
    shift_clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      $display("%b", scan_out);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
    end
    $finish;
  end

endmodule
