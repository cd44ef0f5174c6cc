// Walk stage partition: four lanes over eight node banks, with the return-bus feedthrough.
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

  // RESET AND STRAP
  // The strap is registered so that the arbiter path starts at a flop and not at a port.
  logic       rst_q;
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    stage_q <= stage_id;
  end

  // SCAN
  // Chains are stitched after placement.
  logic unused_scan;

  assign unused_scan = scan_en ^ scan_in;
  assign scan_out = 1'b0;

  // CONFIG INPUT REGISTER
  logic                  cfg_vld_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [WORD_W-1:0]     cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_vld_q <= 1'b0;
    end else begin
      cfg_vld_q <= cfg_vld;
    end
    if (cfg_vld) begin
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // NODE WORD AS STORED
  // The banks keep popcount(int_map) in spare bits 61:58 for the walkers. The parity bit takes over the
  // parity of the written spare bits, and the walkers leave the spare bits out of their check, so the check
  // sees the parity of the word as written.
  node_word_t written_word;
  node_word_t stored_word;
  logic [3:0] int_total;

  assign written_word = cfg_wdata_q;
  assign int_total = count8(written_word.int_map[7:0]) + count8({1'b0, written_word.int_map[14:8]});

  always_comb begin
    stored_word = written_word;
    stored_word.spare = {1'b0, int_total};
    stored_word.parity = written_word.parity ^ (^written_word.spare);
  end

  // RETURN-BUS FEEDTHROUGH
  lane_rec_t [LANES-1:0] ret_rec;
  lane_rec_t [LANES-1:0] ret_q;

  assign ret_rec = ret_in;

  for (genvar l = 0; l < LANES; l++) begin : g_ret
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ret_q[l].vld <= 1'b0;
      end else begin
        ret_q[l].vld <= ret_rec[l].vld;
      end
      if (ret_rec[l].vld) begin
        ret_q[l].key <= ret_rec[l].key;
        ret_q[l].tag <= ret_rec[l].tag;
        ret_q[l].lvl <= ret_rec[l].lvl;
        ret_q[l].node <= ret_rec[l].node;
        ret_q[l].leaf <= ret_rec[l].leaf;
      end
    end
  end

  assign ret_out = ret_q;

  // RING-IN REGISTER (R)
  lane_rec_t [LANES-1:0] ring_rec;
  lane_rec_t [LANES-1:0] ring_r;

  assign ring_rec = ring_in;

  for (genvar l = 0; l < LANES; l++) begin : g_ring_r
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ring_r[l].vld <= 1'b0;
      end else begin
        ring_r[l].vld <= ring_rec[l].vld;
      end
      if (ring_rec[l].vld) begin
        ring_r[l].key <= ring_rec[l].key;
        ring_r[l].tag <= ring_rec[l].tag;
        ring_r[l].lvl <= ring_rec[l].lvl;
        ring_r[l].node <= ring_rec[l].node;
        ring_r[l].leaf <= ring_rec[l].leaf;
      end
    end
  end

  // BANK ARBITER
  logic [LANES-1:0]             lane_vld;
  logic [LANES-1:0][1:0]        lane_stage;
  logic [LANES-1:0][NODE_W-1:0] lane_node;
  logic [LANES-1:0]             lane_grant;
  logic [BANKS-1:0]             bank_ce;
  logic [BANKS-1:0]             bank_we;
  logic [BANKS-1:0][ROW_W-1:0]  bank_addr;
  logic [BANKS-1:0][WORD_W-1:0] bank_wdata;
  logic [BANKS-1:0][WORD_W-1:0] bank_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign lane_vld[l] = ring_r[l].vld;
    assign lane_stage[l] = ring_r[l].lvl[1:0];
    assign lane_node[l] = ring_r[l].node;
  end

  lpm_stage_arb u_arb (
    .clk        (clk),
    .rst_q      (rst_q),
    .stage_id   (stage_q),
    .lane_vld   (lane_vld),
    .lane_stage (lane_stage),
    .lane_node  (lane_node),
    .cfg_vld    (cfg_vld_q),
    .cfg_addr   (cfg_addr_q),
    .cfg_wdata  (stored_word),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .lane_grant (lane_grant)
  );

  // NODE BANKS
  lpm_ram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  lpm_ram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  lpm_ram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  lpm_ram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  lpm_ram_256x64 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  lpm_ram_256x64 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  lpm_ram_256x64 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  lpm_ram_256x64 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // READ REGISTER (P1)
  lane_rec_t [LANES-1:0] ring_p1;
  logic [LANES-1:0]      grant_p1;

  for (genvar l = 0; l < LANES; l++) begin : g_ring_p1
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ring_p1[l].vld <= 1'b0;
        grant_p1[l] <= 1'b0;
      end else begin
        ring_p1[l].vld <= ring_r[l].vld;
        grant_p1[l] <= lane_grant[l];
      end
      if (ring_r[l].vld) begin
        ring_p1[l].key <= ring_r[l].key;
        ring_p1[l].tag <= ring_r[l].tag;
        ring_p1[l].lvl <= ring_r[l].lvl;
        ring_p1[l].node <= ring_r[l].node;
        ring_p1[l].leaf <= ring_r[l].leaf;
      end
    end
  end

  // STEP REGISTER (P2)
  lane_rec_t [LANES-1:0] ring_p2;
  logic [LANES-1:0]      grant_p2;

  for (genvar l = 0; l < LANES; l++) begin : g_ring_p2
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ring_p2[l].vld <= 1'b0;
        grant_p2[l] <= 1'b0;
      end else begin
        ring_p2[l].vld <= ring_p1[l].vld;
        grant_p2[l] <= grant_p1[l];
      end
      if (ring_p1[l].vld) begin
        ring_p2[l].key <= ring_p1[l].key;
        ring_p2[l].tag <= ring_p1[l].tag;
        ring_p2[l].lvl <= ring_p1[l].lvl;
        ring_p2[l].node <= ring_p1[l].node;
        ring_p2[l].leaf <= ring_p1[l].leaf;
      end
    end
  end

  // LANE WALKERS
  logic [LANES-1:0][LVL_W-1:0]  next_lvl;
  logic [LANES-1:0][NODE_W-1:0] next_node;
  logic [LANES-1:0][LEAF_W-1:0] next_leaf;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] lane_nibbles;

    assign lane_nibbles = ring_r[l][REC_W-1 -: 64];   // key[127:64]

    lpm_stage_walk u_walk (
      .clk          (clk),
      .bank_rdata   (bank_rdata),
      .lane_grant   (lane_grant[l]),
      .lane_bank    (ring_r[l].node[2:0]),
      .lane_nibbles (lane_nibbles),
      .lane_lvl     (ring_r[l].lvl),
      .read_grant   (grant_p1[l]),
      .step_grant   (grant_p2[l]),
      .step_lvl     (ring_p2[l].lvl),
      .step_node    (ring_p2[l].node),
      .step_leaf    (ring_p2[l].leaf),
      .next_lvl     (next_lvl[l]),
      .next_node    (next_node[l]),
      .next_leaf    (next_leaf[l])
    );
  end

  // RING-OUT REGISTER (O)
  lane_rec_t [LANES-1:0] ring_o;

  for (genvar l = 0; l < LANES; l++) begin : g_ring_o
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ring_o[l].vld <= 1'b0;
      end else begin
        ring_o[l].vld <= ring_p2[l].vld;
      end
      if (ring_p2[l].vld) begin
        ring_o[l].key <= ring_p2[l].key;
        ring_o[l].tag <= ring_p2[l].tag;
        ring_o[l].lvl <= next_lvl[l];
        ring_o[l].node <= next_node[l];
        ring_o[l].leaf <= next_leaf[l];
      end
    end
  end

  assign ring_out = ring_o;

endmodule
