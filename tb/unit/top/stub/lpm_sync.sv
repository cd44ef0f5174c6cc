// Bench model of the two-flop synchroniser: a bit that changed in the last cycle may be taken one cycle late.
module lpm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last;
  bit               jitter = 1;

  // Each bit resolves on its own, as in silicon, so a multi-bit change can
  // be seen in any mixture of old and new bits for one cycle.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (jitter && d[i] !== last[i] && ($urandom % 2) == 1) meta[i] <= meta[i];
      else meta[i] <= d[i];
    end
    last <= d;
    q    <= meta;
  end

endmodule
