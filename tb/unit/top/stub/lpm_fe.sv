// Bench model of the front end: records from the key ports, and a fence counter.
module lpm_fe
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  key0_vld,
  input  logic [KEY_W-1:0]      key0_key,
  input  logic [TAG_W-1:0]      key0_tag,
  input  logic [TSEL_W-1:0]     key0_tsel,
  input  logic [AF_W-1:0]       key0_af,
  output logic                  key0_crd,
  output logic                  key0_rdy,
  input  logic                  key1_vld,
  input  logic [KEY_W-1:0]      key1_key,
  input  logic [TAG_W-1:0]      key1_tag,
  input  logic [TSEL_W-1:0]     key1_tsel,
  input  logic [AF_W-1:0]       key1_af,
  output logic                  key1_crd,
  output logic                  key1_rdy,
  output logic [RING_W-1:0]     lane_out,
  input  logic [RING_W-1:0]     ret_in,
  input  logic                  cfg_vld,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [WORD_W-1:0]     cfg_wdata,
  output logic [1:0]            fence_done,
  input  logic                  scan_en,
  input  logic                  scan_in,
  output logic                  scan_out
);

  logic   reset_q;
  integer fence_delay = 20;     // cycles from arrival (or previous completion) to completion
  integer fence_pending = 0;
  integer fence_timer = 0;
  integer fence_max_pending = 0;
  logic [1:0] done_count;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Lanes 0 and 2 from key port 0, lanes 1 and 3 from key port 1.
  function automatic lane_rec_t record(input logic vld, input logic [KEY_W-1:0] key,
                                       input logic [TAG_W-1:0] tag, input int upper);
    lane_rec_t r;
    r.key  = key;
    r.tag  = tag ^ TAG_W'(upper);
    r.vld  = vld;
    r.lvl  = key[64*upper +: 4];
    r.node = key[64*upper + 4 +: NODE_W];
    r.leaf = key[64*upper + 16 +: LEAF_W];
    return r;
  endfunction

  always_ff @(posedge clk) begin
    lane_out[0*REC_W +: REC_W] <= record(key0_vld, key0_key, key0_tag, 0);
    lane_out[1*REC_W +: REC_W] <= record(key1_vld, key1_key, key1_tag, 0);
    lane_out[2*REC_W +: REC_W] <= record(key0_vld, key0_key, key0_tag, 1);
    lane_out[3*REC_W +: REC_W] <= record(key1_vld, key1_key, key1_tag, 1);
  end

  // Fences complete in order, one every fence_delay cycles.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      fence_pending <= 0;
      fence_timer   <= 0;
      done_count    <= 2'd0;
    end else begin
      if (fence_pending > 0 && fence_timer >= fence_delay) begin
        fence_pending <= fence_pending - 1 + ((cfg_vld && cfg_addr[15:14] == CFG_FENCE) ? 1 : 0);
        fence_timer   <= 0;
        done_count    <= done_count + 2'd1;
      end else begin
        fence_pending <= fence_pending + ((cfg_vld && cfg_addr[15:14] == CFG_FENCE) ? 1 : 0);
        fence_timer   <= (fence_pending > 0) ? fence_timer + 1 : 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fence_pending > fence_max_pending) begin
      fence_max_pending <= fence_pending;
    end
  end

  always_ff @(posedge clk) begin
    fence_done <= done_count ^ (done_count >> 1);
  end

  assign key0_crd = 1'b0;
  assign key1_crd = 1'b0;
  assign key0_rdy = reset_q;
  assign key1_rdy = reset_q;
  assign scan_out = scan_in ^ scan_en ^ ^{key0_tsel, key0_af, key1_tsel, key1_af, ret_in, cfg_wdata};

endmodule
