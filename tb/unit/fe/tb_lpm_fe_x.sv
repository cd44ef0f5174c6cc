// Four-state check that no control output of the front end is unknown after reset.
module tb_lpm_fe_x;
  import lpm_pkg::*;

  localparam int DELAY = RING_CYCLES - 1;

  logic                  clk;
  logic                  rst_n;
  logic                  key0_vld;
  logic [KEY_W-1:0]      key0_key;
  logic [TAG_W-1:0]      key0_tag;
  logic [TSEL_W-1:0]     key0_tsel;
  logic [AF_W-1:0]       key0_af;
  logic                  key0_crd;
  logic                  key0_rdy;
  logic                  key1_crd;
  logic                  key1_rdy;
  logic [RING_W-1:0]     lane_out;
  logic [RING_W-1:0]     ring [DELAY];
  logic                  cfg_vld;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [WORD_W-1:0]     cfg_wdata;
  logic [1:0]            fence_done;
  logic                  scan_out;
  logic [LANES-1:0]      lane_vld;
  integer                errors;
  integer                results;

  lpm_fe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .key0_vld   (key0_vld),
    .key0_key   (key0_key),
    .key0_tag   (key0_tag),
    .key0_tsel  (key0_tsel),
    .key0_af    (key0_af),
    .key0_crd   (key0_crd),
    .key0_rdy   (key0_rdy),
    .key1_vld   (1'b0),
    .key1_key   ('0),
    .key1_tag   ('0),
    .key1_tsel  ('0),
    .key1_af    ('0),
    .key1_crd   (key1_crd),
    .key1_rdy   (key1_rdy),
    .lane_out   (lane_out),
    .ret_in     (ring[DELAY-1]),
    .cfg_vld    (cfg_vld),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .fence_done (fence_done),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  always #1 clk = !clk;

  // ring of plain registers; a record comes back unchanged, so only done walks finish
  always @(posedge clk) begin
    ring[0] <= lane_out;
    for (int k = 1; k < DELAY; k++) begin
      ring[k] <= ring[k-1];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_vld[l] = lane_out[l*REC_W + 29];
    end
  end

  // control outputs after the reset register has been loaded
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ((^{key0_crd, key0_rdy, key1_crd, key1_rdy, fence_done, scan_out, lane_vld}) === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0t: unknown control output", $time);
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_vld[l] === 1'b1 && lane_out[l*REC_W + 14 +: NODE_W] === NODE_NONE) begin
          results = results + 1;
        end
      end
    end
  end

  initial begin
    clk       = 1'b0;
    rst_n     = 1'b0;
    key0_vld  = 1'b0;
    key0_key  = '0;
    key0_tag  = '0;
    key0_tsel = '0;
    key0_af   = '0;
    cfg_vld   = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    errors    = 0;
    results   = 0;
    for (int k = 0; k < DELAY; k++) begin
      ring[k] = '0;
    end
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // a fence, then a key for an empty root entry, which is issued done
    cfg_vld  <= 1'b1;
    cfg_addr <= {CFG_FENCE, 14'd0};
    @(posedge clk);
    cfg_vld  <= 1'b0;
    key0_vld <= 1'b1;
    key0_tag <= 10'd5;
    @(posedge clk);
    key0_vld <= 1'b0;
    repeat (60) @(posedge clk);

    if (fence_done !== 2'b01) begin
      errors = errors + 1;
      $display("ERROR: fence_done %b", fence_done);
    end
    if (results != 1) begin
      errors = errors + 1;
      $display("ERROR: %0d done issues, expected 1", results);
    end
    if (errors == 0) begin
      $display("fe four-state: 1 passed, 0 failed");
    end else begin
      $display("fe four-state: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
