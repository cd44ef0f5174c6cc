// Top level of the lookup coprocessor: partitions, ring wiring, config bus, results and resets.
module lpm_top
  import lpm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                scan_en,
  input  logic [6:0]          scan_in,
  output logic [6:0]          scan_out,
  // KEY PORT 0
  input  logic                key0_vld,
  input  logic [KEY_W-1:0]    key0_key,
  input  logic [TAG_W-1:0]    key0_tag,
  input  logic [TSEL_W-1:0]   key0_tsel,
  input  logic [AF_W-1:0]     key0_af,
  output logic                key0_crd,
  output logic                key0_rdy,
  // KEY PORT 1
  input  logic                key1_vld,
  input  logic [KEY_W-1:0]    key1_key,
  input  logic [TAG_W-1:0]    key1_tag,
  input  logic [TSEL_W-1:0]   key1_tsel,
  input  logic [AF_W-1:0]     key1_af,
  output logic                key1_crd,
  output logic                key1_rdy,
  // RESULT LANE 0
  output logic                res0_vld,
  output logic [TAG_W-1:0]    res0_tag,
  output logic [LEAF_W-1:0]   res0_leaf,
  output logic [STATUS_W-1:0] res0_status,
  // RESULT LANE 1
  output logic                res1_vld,
  output logic [TAG_W-1:0]    res1_tag,
  output logic [LEAF_W-1:0]   res1_leaf,
  output logic [STATUS_W-1:0] res1_status,
  // RESULT LANE 2
  output logic                res2_vld,
  output logic [TAG_W-1:0]    res2_tag,
  output logic [LEAF_W-1:0]   res2_leaf,
  output logic [STATUS_W-1:0] res2_status,
  // RESULT LANE 3
  output logic                res3_vld,
  output logic [TAG_W-1:0]    res3_tag,
  output logic [LEAF_W-1:0]   res3_leaf,
  output logic [STATUS_W-1:0] res3_status,
  // AHB-LITE
  input  logic                ahb_hsel,
  input  logic [16:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp
);

  localparam int CMD_W      = 2 + 13 + WORD_W;   // {kind, stage and node or entry, word}
  localparam int PARTITIONS = 5;                 // front end, stages 0 to 3

  // Lane record fields on the ring
  localparam int REC_LEAF = 0;
  localparam int REC_NODE = LEAF_W;
  localparam int REC_VLD  = LEAF_W + NODE_W + LVL_W;
  localparam int REC_TAG  = REC_VLD + 1;

  logic                  core_rst_n;
  logic                  fabric_rst_n;

  logic                  push;
  logic [CMD_W-1:0]      push_data;
  logic                  push_space;
  logic                  queue_stopped;
  logic                  queue_core_reset;
  logic                  pop;
  logic [CMD_W-1:0]      pop_data;
  logic                  queue_core_clear;
  logic                  queue_core_flush;

  logic                  trunk_vld;
  logic [CMD_W-1:0]      trunk_cmd;
  logic [CFG_ADDR_W-1:0] trunk_addr;
  logic [WORD_W-1:0]     trunk_wdata;
  logic                  trunk_fence;
  logic [PARTITIONS-1:0]                  station_vld;
  logic [PARTITIONS-1:0][CFG_ADDR_W-1:0] station_addr;
  logic [PARTITIONS-1:0][WORD_W-1:0]     station_wdata;

  logic [1:0]            fe_fence_done;
  logic [1:0]            fence_done_count;
  logic [1:0]            fence_done_last;
  logic [1:0]            fence_completions;
  logic [1:0]            fence_pending;
  logic [1:0]            fence_pending_next;
  logic [1:0]            fence_kept_gray;
  logic [1:0]            fence_kept_count;
  logic [1:0]            fence_kept_next;
  logic [1:0]            fence_forgotten_gray;
  logic [1:0]            fence_forgotten_count;
  logic [1:0]            fence_forgotten_used;
  logic [1:0]            fence_forgotten_next;

  logic [RING_W-1:0]     fe_lane_out;
  logic [RING_W-1:0]     fe_ret_in;
  logic [RING_W-1:0]     stage_ring_out [4];
  logic [RING_W-1:0]     stage_ret_out  [4];
  logic [LANES-1:0]      res_vld;
  logic [TAG_W-1:0]      res_tag    [LANES];
  logic [LEAF_W-1:0]     res_leaf   [LANES];
  logic [STATUS_W-1:0]   res_status [LANES];
  logic                  unused_scan;

  // RESETS
  lpm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  lpm_reset_sync u_fabric_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_sync_n (fabric_rst_n)
  );

  // AHB SLAVE
  lpm_ahb #(
    .CMD_W (CMD_W)
  ) u_ahb (
    .hclk            (hclk),
    .hresetn         (fabric_rst_n),
    .hresetn_port    (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .push            (push),
    .push_data       (push_data),
    .push_space      (push_space),
    .queue_stopped   (queue_stopped),
    .core_reset      (queue_core_reset),
    .fence_done      (fence_kept_gray),
    .fence_forgotten (fence_forgotten_gray)
  );

  // COMMAND QUEUE
  lpm_cdc_fifo #(
    .WIDTH (CMD_W)
  ) u_queue (
    .hclk         (hclk),
    .hresetn      (fabric_rst_n),
    .push         (push),
    .push_data    (push_data),
    .push_space   (push_space),
    .push_stopped (queue_stopped),
    .core_reset   (queue_core_reset),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pop          (pop),
    .pop_data     (pop_data),
    .core_clear   (queue_core_clear),
    .core_flush   (queue_core_flush)
  );

  // CONFIG TRUNK
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      trunk_vld <= 1'b0;
    end else begin
      trunk_vld <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      trunk_cmd <= pop_data;
    end
  end

  assign trunk_addr  = {trunk_cmd[CMD_W-1 -: 2], 1'b0, trunk_cmd[WORD_W +: 13]};
  assign trunk_wdata = trunk_cmd[WORD_W-1:0];
  assign trunk_fence = trunk_vld && (trunk_cmd[CMD_W-1 -: 2] == CFG_FENCE);

  // CONFIG STATIONS
  // One station per partition, placed at its south edge. They hold the same
  // value, so the top's synthesis keeps them apart.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_station
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        station_vld[p] <= 1'b0;
      end else begin
        station_vld[p] <= trunk_vld;
      end
    end

    always_ff @(posedge clk) begin
      if (trunk_vld) begin
        station_addr[p]  <= trunk_addr;
        station_wdata[p] <= trunk_wdata;
      end
    end
  end

  // FENCE ACCOUNTING
  // Fences that a fabric reset made the slave forget still complete in the
  // front end. Their completions are counted apart, in the forgotten count,
  // so that the kept count that the slave compares with stays in step with
  // the fences it still waits for. Both counts cross in Gray code and jump
  // by more than one step only while the fabric side is stopped.
  assign fence_done_count      = {fe_fence_done[1], ^fe_fence_done};
  assign fence_completions     = fence_done_count - fence_done_last;
  assign fence_kept_count      = {fence_kept_gray[1], ^fence_kept_gray};
  assign fence_forgotten_count = {fence_forgotten_gray[1], ^fence_forgotten_gray};
  assign fence_forgotten_used  = (fence_completions > fence_forgotten_count) ? fence_forgotten_count : fence_completions;
  assign fence_pending_next    = fence_pending + {1'b0, trunk_fence} - fence_completions;
  assign fence_kept_next       = fence_kept_count + fence_completions - fence_forgotten_used;
  assign fence_forgotten_next  = queue_core_flush ? fence_pending_next : fence_forgotten_count - fence_forgotten_used;

  always_ff @(posedge clk) begin
    fence_done_last <= fence_done_count;
  end

  // Counts freeze during core reset and clear with the queue pointer.
  always_ff @(posedge clk) begin
    if (queue_core_clear) begin
      fence_pending        <= '0;
      fence_kept_gray      <= '0;
      fence_forgotten_gray <= '0;
    end else if (core_rst_n) begin
      fence_pending        <= fence_pending_next;
      fence_kept_gray      <= fence_kept_next ^ (fence_kept_next >> 1);
      fence_forgotten_gray <= fence_forgotten_next ^ (fence_forgotten_next >> 1);
    end
  end

  // FRONT END
  lpm_fe u_fe (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .key0_vld   (key0_vld),
    .key0_key   (key0_key),
    .key0_tag   (key0_tag),
    .key0_tsel  (key0_tsel),
    .key0_af    (key0_af),
    .key0_crd   (key0_crd),
    .key0_rdy   (key0_rdy),
    .key1_vld   (key1_vld),
    .key1_key   (key1_key),
    .key1_tag   (key1_tag),
    .key1_tsel  (key1_tsel),
    .key1_af    (key1_af),
    .key1_crd   (key1_crd),
    .key1_rdy   (key1_rdy),
    .lane_out   (fe_lane_out),
    .ret_in     (fe_ret_in),
    .cfg_vld    (station_vld[0]),
    .cfg_addr   (station_addr[0]),
    .cfg_wdata  (station_wdata[0]),
    .fence_done (fe_fence_done),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2])
  );

  assign fe_ret_in = stage_ret_out[0];

  // STAGES
  lpm_stage u_stage0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stage_id  (2'd0),
    .ring_in   (fe_lane_out),
    .ring_out  (stage_ring_out[0]),
    .ret_in    (stage_ret_out[1]),
    .ret_out   (stage_ret_out[0]),
    .cfg_vld   (station_vld[1]),
    .cfg_addr  (station_addr[1]),
    .cfg_wdata (station_wdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (scan_out[3])
  );

  lpm_stage u_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stage_id  (2'd1),
    .ring_in   (stage_ring_out[0]),
    .ring_out  (stage_ring_out[1]),
    .ret_in    (stage_ret_out[2]),
    .ret_out   (stage_ret_out[1]),
    .cfg_vld   (station_vld[2]),
    .cfg_addr  (station_addr[2]),
    .cfg_wdata (station_wdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4]),
    .scan_out  (scan_out[4])
  );

  lpm_stage u_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stage_id  (2'd2),
    .ring_in   (stage_ring_out[1]),
    .ring_out  (stage_ring_out[2]),
    .ret_in    (stage_ret_out[3]),
    .ret_out   (stage_ret_out[2]),
    .cfg_vld   (station_vld[3]),
    .cfg_addr  (station_addr[3]),
    .cfg_wdata (station_wdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5]),
    .scan_out  (scan_out[5])
  );

  // Stage 3's ring output turns back into its own return input.
  lpm_stage u_stage3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stage_id  (2'd3),
    .ring_in   (stage_ring_out[2]),
    .ring_out  (stage_ring_out[3]),
    .ret_in    (stage_ring_out[3]),
    .ret_out   (stage_ret_out[3]),
    .cfg_vld   (station_vld[4]),
    .cfg_addr  (station_addr[4]),
    .cfg_wdata (station_wdata[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[6]),
    .scan_out  (scan_out[6])
  );

  // RESULTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    lpm_result u_result (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .rec_vld    (stage_ring_out[3][REC_W*lane + REC_VLD]),
      .rec_tag    (stage_ring_out[3][REC_W*lane + REC_TAG +: TAG_W]),
      .rec_node   (stage_ring_out[3][REC_W*lane + REC_NODE +: NODE_W]),
      .rec_leaf   (stage_ring_out[3][REC_W*lane + REC_LEAF +: LEAF_W]),
      .res_vld    (res_vld[lane]),
      .res_tag    (res_tag[lane]),
      .res_leaf   (res_leaf[lane]),
      .res_status (res_status[lane])
    );
  end

  assign res0_vld    = res_vld[0];
  assign res0_tag    = res_tag[0];
  assign res0_leaf   = res_leaf[0];
  assign res0_status = res_status[0];
  assign res1_vld    = res_vld[1];
  assign res1_tag    = res_tag[1];
  assign res1_leaf   = res_leaf[1];
  assign res1_status = res_status[1];
  assign res2_vld    = res_vld[2];
  assign res2_tag    = res_tag[2];
  assign res2_leaf   = res_leaf[2];
  assign res2_status = res_status[2];
  assign res3_vld    = res_vld[3];
  assign res3_tag    = res_tag[3];
  assign res3_leaf   = res_leaf[3];
  assign res3_status = res_status[3];

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = 1'b0;
  assign unused_scan = ^scan_in[1:0];

endmodule
