// Result register of one lane at the east edge.
module lpm_result
  import lpm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rec_vld,
  input  logic [TAG_W-1:0]    rec_tag,
  input  logic [NODE_W-1:0]   rec_node,
  input  logic [LEAF_W-1:0]   rec_leaf,
  output logic                res_vld,
  output logic [TAG_W-1:0]    res_tag,
  output logic [LEAF_W-1:0]   res_leaf,
  output logic [STATUS_W-1:0] res_status
);

  logic                done;
  logic [STATUS_W-1:0] status;

  assign done = rec_vld && (rec_node == NODE_NONE);

  // Status from the leaf code
  always_comb begin
    if (rec_leaf == LEAF_NONE) begin
      status = ST_MISS;
    end else if (rec_leaf >= LEAF_ERR) begin
      status = ST_ERR | {1'b0, rec_leaf[2:0]};
    end else begin
      status = ST_HIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_vld <= 1'b0;
    end else begin
      res_vld <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      res_tag    <= rec_tag;
      res_leaf   <= rec_leaf;
      res_status <= status;
    end
  end

endmodule
