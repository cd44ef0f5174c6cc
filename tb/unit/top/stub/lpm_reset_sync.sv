// Bench model of the reset synchroniser: asserted at once; a release in the last cycle may be taken one edge late.
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta_n;
  logic released;   // rst_n was high at the last edge
  // 0: the first stage takes the release at the first edge after it; 1: one
  // edge later, as when the release reaches it in its recovery window or
  // after that edge over the untimed wire; 2: either, at random.
  int   slip = 2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n     <= 1'b0;
      rst_sync_n <= 1'b0;
      released   <= 1'b0;
    end else begin
      if (!released && (slip == 1 || (slip == 2 && ($urandom % 2) == 1))) meta_n <= 1'b0;
      else meta_n <= 1'b1;
      released   <= 1'b1;
      rst_sync_n <= meta_n;
    end
  end

endmodule
