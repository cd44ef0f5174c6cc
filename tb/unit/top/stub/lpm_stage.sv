// Bench model of a stage: one register on the ring and on the return bus.
module lpm_stage
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            stage_id,
  input  logic [RING_W-1:0]     ring_in,
  output logic [RING_W-1:0]     ring_out,
  input  logic [RING_W-1:0]     ret_in,
  output logic [RING_W-1:0]     ret_out,
  input  logic                  cfg_vld,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [WORD_W-1:0]     cfg_wdata,
  input  logic                  scan_en,
  input  logic                  scan_in,
  output logic                  scan_out
);

  // Records pass whatever the reset, so the bench can check the result gate.
  always_ff @(posedge clk) begin
    ring_out <= ring_in;
    ret_out  <= ret_in;
  end

  assign scan_out = scan_in ^ scan_en ^ ^stage_id;

endmodule
