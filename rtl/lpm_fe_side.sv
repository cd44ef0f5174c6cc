// Per-lane side table and return handling: drop done walks, end over-long walks, push the rest.
module lpm_fe_side
  import lpm_pkg::*;
#(
  parameter int PASS_SOLO,
  parameter int PASS_LIMIT,
  parameter int PASS_W
) (
  input  logic              clk,
  input  logic              rst_n,

  // walk issued on this lane, aligned with the lane-out register
  input  logic              issue_vld,
  input  logic              issue_family,
  input  logic              issue_epoch,
  input  logic [PASS_W-1:0] issue_passes,

  // return bus slice
  input  lane_rec_t         ret_in,

  // to the reissue FIFO
  output lane_rec_t         push_rec,
  output logic              push_family,
  output logic              push_epoch,
  output logic              push_solo,
  output logic [PASS_W-1:0] push_passes,

  // dropped walks
  output logic              drop,
  output logic              drop_epoch
);

  localparam logic [LVL_W-1:0] V4_LAST_LEVEL = 4'd7;

  typedef struct packed {
    logic              vld;
    logic              family;
    logic              epoch;
    logic [PASS_W-1:0] passes;
  } side_t;

  // DELAY LINE
  // Stage k holds the metadata of the walk issued k cycles ago, so the last
  // stage lines up with the return register.
  localparam int LINE_W = 2 + PASS_W;

  logic [RING_CYCLES:0]             line_vld;
  logic [RING_CYCLES:0][LINE_W-1:0] line_data;

  assign line_vld[0]  = issue_vld;
  assign line_data[0] = {issue_family, issue_epoch, issue_passes};

  for (genvar k = 1; k <= RING_CYCLES; k++) begin : g_line
    logic              vld_q;
    logic [LINE_W-1:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vld_q <= 1'b0;
      end else begin
        vld_q <= line_vld[k-1];
      end
    end

    always_ff @(posedge clk) begin
      if (line_vld[k-1]) begin
        data_q <= line_data[k-1];
      end
    end

    assign line_vld[k]  = vld_q;
    assign line_data[k] = data_q;
  end

  // RETURN REGISTER
  lane_rec_t ret_q;

  always_ff @(posedge clk) begin
    if (ret_in.vld) begin
      ret_q <= ret_in;
    end
    if (!rst_n || !ret_in.vld) begin
      ret_q.vld <= 1'b0;
    end
  end

  // The ring never stalls, so every issued walk is back after RING_CYCLES.
  aligned: assert property (@(posedge clk) disable iff (!rst_n) ##3 (~line_vld[RING_CYCLES] || ret_q.vld));

  // RETURN CHECKS
  // Returns with no side-table entry are ignored, which covers stale ring
  // contents after a reset.
  side_t             meta;
  logic              slot;
  logic              done;
  logic [PASS_W:0]   passes_next;
  logic              depth_error;
  logic              lifetime_error;

  assign meta           = {line_vld[RING_CYCLES], line_data[RING_CYCLES]};
  assign slot           = ret_q.vld && meta.vld;
  assign done           = ret_q.node == NODE_NONE;
  assign passes_next    = {1'b0, meta.passes} + 1'b1;
  assign depth_error    = meta.family == AF_IPV4[0] && ret_q.lvl > V4_LAST_LEVEL;
  assign lifetime_error = passes_next == (PASS_W+1)'(PASS_LIMIT);

  // PUSH
  always_comb begin
    push_rec     = ret_q;
    push_rec.vld = slot && !done;
    if (depth_error) begin
      push_rec.node = NODE_NONE;
      push_rec.leaf = {LEAF_ERR[LEAF_W-1:3], ERR_DEPTH};
    end else if (lifetime_error) begin
      push_rec.node = NODE_NONE;
      push_rec.leaf = {LEAF_ERR[LEAF_W-1:3], ERR_LIFETIME};
    end
  end

  assign push_family = meta.family;
  assign push_epoch  = meta.epoch;
  assign push_passes = passes_next[PASS_W-1:0];
  assign push_solo   = !depth_error && !lifetime_error && passes_next >= (PASS_W+1)'(PASS_SOLO);

  // DROP
  logic drop_q;
  logic drop_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= slot && done;
    end
  end

  always_ff @(posedge clk) begin
    if (slot && done) begin
      drop_epoch_q <= meta.epoch;
    end
  end

  assign drop       = drop_q;
  assign drop_epoch = drop_epoch_q;

endmodule
