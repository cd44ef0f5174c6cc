// Front-end partition: key ports, root table, lane arbiter, reissue FIFOs, side tables and fence.
module lpm_fe
  import lpm_pkg::*;
#(
  parameter int AGE_NEW    = 32,
  parameter int AGE_RE     = 32,
  parameter int PASS_SOLO  = 8,
  parameter int PASS_LIMIT = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // key port 0
  input  logic                  key0_vld,
  input  logic [KEY_W-1:0]      key0_key,
  input  logic [TAG_W-1:0]      key0_tag,
  input  logic [TSEL_W-1:0]     key0_tsel,
  input  logic [AF_W-1:0]       key0_af,
  output logic                  key0_crd,
  output logic                  key0_rdy,

  // key port 1
  input  logic                  key1_vld,
  input  logic [KEY_W-1:0]      key1_key,
  input  logic [TAG_W-1:0]      key1_tag,
  input  logic [TSEL_W-1:0]     key1_tsel,
  input  logic [AF_W-1:0]       key1_af,
  output logic                  key1_crd,
  output logic                  key1_rdy,

  // ring
  output logic [RING_W-1:0]     lane_out,
  input  logic [RING_W-1:0]     ret_in,

  // config bus; only root writes and fences concern the front end
  input  logic                  cfg_vld,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [WORD_W-1:0]     cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            fence_done,

  // scan, stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  scan_out
);

  localparam int PASS_W  = $clog2(PASS_LIMIT);
  localparam int STAMP_W = 16;

  assign scan_out = 1'b0;

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // CONFIG INPUT REGISTER
  logic              cfg_vld_q;
  logic [1:0]        cfg_command_q;
  logic [TSEL_W-1:0] cfg_entry_q;
  root_entry_t       cfg_root_q;
  logic              root_write;
  logic              fence;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cfg_vld_q <= 1'b0;
    end else begin
      cfg_vld_q <= cfg_vld;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_vld) begin
      cfg_command_q <= cfg_addr[CFG_ADDR_W-1 -: 2];
      cfg_entry_q   <= cfg_addr[TSEL_W-1:0];
      cfg_root_q    <= cfg_wdata[$bits(root_entry_t)-1:0];
    end
  end

  assign root_write = cfg_vld_q && cfg_command_q == CFG_ROOT;
  assign fence      = cfg_vld_q && cfg_command_q == CFG_FENCE;

  // STAMP CLOCK
  logic [STAMP_W-1:0] cycle_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  // KEY PORTS AND ROOT TABLE
  logic                  epoch;
  logic [1:0]            take;
  lane_rec_t [1:0]       cand_rec;
  logic [1:0]            cand_fresh;
  logic [1:0]            cand_aged;
  logic [1:0]            cand_family;
  logic [1:0]            cand_epoch;
  logic [TSEL_W-1:0]     root_tsel0;
  logic [TSEL_W-1:0]     root_tsel1;
  root_entry_t           root_entry0;
  root_entry_t           root_entry1;

  lpm_fe_port #(
    .AGE_NEW (AGE_NEW)
  ) u_port0 (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .key_vld     (key0_vld),
    .key_key     (key0_key),
    .key_tag     (key0_tag),
    .key_tsel    (key0_tsel),
    .key_af      (key0_af),
    .key_crd     (key0_crd),
    .key_rdy     (key0_rdy),
    .root_tsel   (root_tsel0),
    .root_entry  (root_entry0),
    .epoch       (epoch),
    .cand_rec    (cand_rec[0]),
    .cand_fresh  (cand_fresh[0]),
    .cand_aged   (cand_aged[0]),
    .cand_family (cand_family[0]),
    .cand_epoch  (cand_epoch[0]),
    .take        (take[0])
  );

  lpm_fe_port #(
    .AGE_NEW (AGE_NEW)
  ) u_port1 (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .key_vld     (key1_vld),
    .key_key     (key1_key),
    .key_tag     (key1_tag),
    .key_tsel    (key1_tsel),
    .key_af      (key1_af),
    .key_crd     (key1_crd),
    .key_rdy     (key1_rdy),
    .root_tsel   (root_tsel1),
    .root_entry  (root_entry1),
    .epoch       (epoch),
    .cand_rec    (cand_rec[1]),
    .cand_fresh  (cand_fresh[1]),
    .cand_aged   (cand_aged[1]),
    .cand_family (cand_family[1]),
    .cand_epoch  (cand_epoch[1]),
    .take        (take[1])
  );

  lpm_fe_root u_root (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .write       (root_write),
    .write_entry (cfg_entry_q),
    .write_data  (cfg_root_q),
    .read_tsel0  (root_tsel0),
    .read_tsel1  (root_tsel1),
    .read_entry0 (root_entry0),
    .read_entry1 (root_entry1)
  );

  // ARBITER
  lane_rec_t [LANES-1:0]             head_rec;
  logic [LANES-1:0]                  head_aged;
  logic [LANES-1:0]                  head_solo;
  logic [LANES-1:0]                  head_family;
  logic [LANES-1:0]                  head_epoch;
  logic [LANES-1:0][PASS_W-1:0]      head_passes;
  logic [LANES-1:0]                  pop;
  logic [LANES-1:0]                  drop;
  logic [LANES-1:0]                  drop_epoch;
  logic [LANES-1:0]                  issue_vld;
  logic [LANES-1:0]                  issue_family;
  logic [LANES-1:0]                  issue_epoch;
  logic [LANES-1:0][PASS_W-1:0]      issue_passes;

  lpm_fe_arb #(
    .PASS_W (PASS_W)
  ) u_arb (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .cand_rec     (cand_rec),
    .cand_fresh   (cand_fresh),
    .cand_aged    (cand_aged),
    .cand_family  (cand_family),
    .cand_epoch   (cand_epoch),
    .take         (take),
    .head_rec     (head_rec),
    .head_aged    (head_aged),
    .head_solo    (head_solo),
    .head_family  (head_family),
    .head_epoch   (head_epoch),
    .head_passes  (head_passes),
    .pop          (pop),
    .drop         (drop),
    .lane_out     (lane_out),
    .issue_vld    (issue_vld),
    .issue_family (issue_family),
    .issue_epoch  (issue_epoch),
    .issue_passes (issue_passes)
  );

  // LANES
  // One side table and one reissue FIFO per lane; the partition is built for
  // the four lanes of lpm_pkg.
  lane_rec_t [LANES-1:0]             ret_rec;
  lane_rec_t [LANES-1:0]             push_rec;
  logic [LANES-1:0]                  push_family;
  logic [LANES-1:0]                  push_epoch;
  logic [LANES-1:0]                  push_solo;
  logic [LANES-1:0][PASS_W-1:0]      push_passes;

  assign ret_rec = ret_in;

  lpm_fe_side #(
    .PASS_SOLO  (PASS_SOLO),
    .PASS_LIMIT (PASS_LIMIT),
    .PASS_W     (PASS_W)
  ) u_side0 (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .issue_vld    (issue_vld[0]),
    .issue_family (issue_family[0]),
    .issue_epoch  (issue_epoch[0]),
    .issue_passes (issue_passes[0]),
    .ret_in       (ret_rec[0]),
    .push_rec     (push_rec[0]),
    .push_family  (push_family[0]),
    .push_epoch   (push_epoch[0]),
    .push_solo    (push_solo[0]),
    .push_passes  (push_passes[0]),
    .drop         (drop[0]),
    .drop_epoch   (drop_epoch[0])
  );

  lpm_fe_side #(
    .PASS_SOLO  (PASS_SOLO),
    .PASS_LIMIT (PASS_LIMIT),
    .PASS_W     (PASS_W)
  ) u_side1 (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .issue_vld    (issue_vld[1]),
    .issue_family (issue_family[1]),
    .issue_epoch  (issue_epoch[1]),
    .issue_passes (issue_passes[1]),
    .ret_in       (ret_rec[1]),
    .push_rec     (push_rec[1]),
    .push_family  (push_family[1]),
    .push_epoch   (push_epoch[1]),
    .push_solo    (push_solo[1]),
    .push_passes  (push_passes[1]),
    .drop         (drop[1]),
    .drop_epoch   (drop_epoch[1])
  );

  lpm_fe_side #(
    .PASS_SOLO  (PASS_SOLO),
    .PASS_LIMIT (PASS_LIMIT),
    .PASS_W     (PASS_W)
  ) u_side2 (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .issue_vld    (issue_vld[2]),
    .issue_family (issue_family[2]),
    .issue_epoch  (issue_epoch[2]),
    .issue_passes (issue_passes[2]),
    .ret_in       (ret_rec[2]),
    .push_rec     (push_rec[2]),
    .push_family  (push_family[2]),
    .push_epoch   (push_epoch[2]),
    .push_solo    (push_solo[2]),
    .push_passes  (push_passes[2]),
    .drop         (drop[2]),
    .drop_epoch   (drop_epoch[2])
  );

  lpm_fe_side #(
    .PASS_SOLO  (PASS_SOLO),
    .PASS_LIMIT (PASS_LIMIT),
    .PASS_W     (PASS_W)
  ) u_side3 (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .issue_vld    (issue_vld[3]),
    .issue_family (issue_family[3]),
    .issue_epoch  (issue_epoch[3]),
    .issue_passes (issue_passes[3]),
    .ret_in       (ret_rec[3]),
    .push_rec     (push_rec[3]),
    .push_family  (push_family[3]),
    .push_epoch   (push_epoch[3]),
    .push_solo    (push_solo[3]),
    .push_passes  (push_passes[3]),
    .drop         (drop[3]),
    .drop_epoch   (drop_epoch[3])
  );

  lpm_fe_fifo #(
    .AGE_RE  (AGE_RE),
    .PASS_W  (PASS_W),
    .STAMP_W (STAMP_W)
  ) u_fifo0 (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .cycle       (cycle_q),
    .push_rec    (push_rec[0]),
    .push_family (push_family[0]),
    .push_epoch  (push_epoch[0]),
    .push_solo   (push_solo[0]),
    .push_passes (push_passes[0]),
    .pop         (pop[0]),
    .head_rec    (head_rec[0]),
    .head_aged   (head_aged[0]),
    .head_family (head_family[0]),
    .head_epoch  (head_epoch[0]),
    .head_solo   (head_solo[0]),
    .head_passes (head_passes[0])
  );

  lpm_fe_fifo #(
    .AGE_RE  (AGE_RE),
    .PASS_W  (PASS_W),
    .STAMP_W (STAMP_W)
  ) u_fifo1 (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .cycle       (cycle_q),
    .push_rec    (push_rec[1]),
    .push_family (push_family[1]),
    .push_epoch  (push_epoch[1]),
    .push_solo   (push_solo[1]),
    .push_passes (push_passes[1]),
    .pop         (pop[1]),
    .head_rec    (head_rec[1]),
    .head_aged   (head_aged[1]),
    .head_family (head_family[1]),
    .head_epoch  (head_epoch[1]),
    .head_solo   (head_solo[1]),
    .head_passes (head_passes[1])
  );

  lpm_fe_fifo #(
    .AGE_RE  (AGE_RE),
    .PASS_W  (PASS_W),
    .STAMP_W (STAMP_W)
  ) u_fifo2 (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .cycle       (cycle_q),
    .push_rec    (push_rec[2]),
    .push_family (push_family[2]),
    .push_epoch  (push_epoch[2]),
    .push_solo   (push_solo[2]),
    .push_passes (push_passes[2]),
    .pop         (pop[2]),
    .head_rec    (head_rec[2]),
    .head_aged   (head_aged[2]),
    .head_family (head_family[2]),
    .head_epoch  (head_epoch[2]),
    .head_solo   (head_solo[2]),
    .head_passes (head_passes[2])
  );

  lpm_fe_fifo #(
    .AGE_RE  (AGE_RE),
    .PASS_W  (PASS_W),
    .STAMP_W (STAMP_W)
  ) u_fifo3 (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .cycle       (cycle_q),
    .push_rec    (push_rec[3]),
    .push_family (push_family[3]),
    .push_epoch  (push_epoch[3]),
    .push_solo   (push_solo[3]),
    .push_passes (push_passes[3]),
    .pop         (pop[3]),
    .head_rec    (head_rec[3]),
    .head_aged   (head_aged[3]),
    .head_family (head_family[3]),
    .head_epoch  (head_epoch[3]),
    .head_solo   (head_solo[3]),
    .head_passes (head_passes[3])
  );

  // FENCE
  lpm_fe_fence u_fence (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .fence       (fence),
    .admit       (cand_fresh),
    .admit_epoch (cand_epoch),
    .drop        (drop),
    .drop_epoch  (drop_epoch),
    .epoch       (epoch),
    .fence_done  (fence_done)
  );

endmodule
