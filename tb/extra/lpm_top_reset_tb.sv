// Fabric reset release seen by the AHB master one hclk cycle before the
// coprocessor's hresetn port: a bench of the whole top beside the main one.
//
// The master's reset is the port's, one hclk period earlier, as a reset tree
// with that skew gives it. The master's first transfer after a release is
// then sampled by the slave at the edge at which its reset synchroniser has
// yet to release, the case that the slave holds in wait states (Top level,
// AHB slave): the same slave state as a release that its synchroniser takes
// one edge late, which an RTL simulation of the synchroniser cannot give.
// At every hclk edge at which the port's hresetn is low, ahb_hreadyout must
// be high.
//
//   +test=late_release   a FENCE write as the first transfer after a fabric
//                        reset, then a STATUS read: OKAY, and FENCE_BUSY
//                        reads 1 behind the fence
//   +test=reset_in_wait  the same first transfer, with the port's hresetn
//                        falling again 1.7 ns into its held data phase;
//                        after that reset, a FENCE write and a STATUS read
//                        as above
`timescale 1ns/1ps

module lpm_top_reset_tb;

  localparam real HCLK_NS = 2.5;
  localparam int  HCLK_MAX = 4000;

  localparam logic [16:0] A_ID     = 17'h00000;
  localparam logic [16:0] A_STATUS = 17'h00008;
  localparam logic [16:0] A_FENCE  = 17'h0000C;
  localparam logic [31:0] ID_VALUE = 32'h4C50_0400;

  localparam int EXP_OKAY = 0;
  localparam int EXP_ANY  = 2;
  localparam int DONE     = 1;

  // CLOCKS AND RESETS
  // hresetn is the port's reset, m_hresetn the master's, one hclk period
  // earlier.
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic m_hresetn;
  real  clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8889;
    clk = 0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 0;
    #(0.37);
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // DUT
  logic         scan_en = 0;
  logic [6:0]   scan_in = 0;
  wire  [6:0]   scan_out;
  logic         kvld  [2];
  logic [127:0] kkey  [2];
  logic [9:0]   ktag  [2];
  wire          kcrd  [2];
  wire          krdy  [2];
  wire          rvld  [4];
  wire  [9:0]   rtag  [4];
  wire  [13:0]  rleaf [4];
  wire  [3:0]   rstat [4];
  wire          ahb_hsel;
  wire  [16:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  initial begin
    kvld[0] = 0;
    kvld[1] = 0;
    kkey[0] = '0;
    kkey[1] = '0;
    ktag[0] = '0;
    ktag[1] = '0;
  end

  lpm_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .key0_vld (kvld[0]), .key0_key (kkey[0]), .key0_tag (ktag[0]), .key0_tsel (4'd0), .key0_af (2'd0),
    .key0_crd (kcrd[0]), .key0_rdy (krdy[0]),
    .key1_vld (kvld[1]), .key1_key (kkey[1]), .key1_tag (ktag[1]), .key1_tsel (4'd0), .key1_af (2'd0),
    .key1_crd (kcrd[1]), .key1_rdy (krdy[1]),
    .res0_vld (rvld[0]), .res0_tag (rtag[0]), .res0_leaf (rleaf[0]), .res0_status (rstat[0]),
    .res1_vld (rvld[1]), .res1_tag (rtag[1]), .res1_leaf (rleaf[1]), .res1_status (rstat[1]),
    .res2_vld (rvld[2]), .res2_tag (rtag[2]), .res2_leaf (rleaf[2]), .res2_status (rstat[2]),
    .res3_vld (rvld[3]), .res3_tag (rtag[3]), .res3_leaf (rleaf[3]), .res3_status (rstat[3]),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready), .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp)
  );

  lpm_ahb_master u_ahb (
    .hclk (hclk), .hresetn (m_hresetn), .hsel (ahb_hsel), .haddr (ahb_haddr), .htrans (ahb_htrans),
    .hwrite (ahb_hwrite), .hsize (ahb_hsize), .hwdata (ahb_hwdata), .hready (ahb_hready),
    .hrdata (ahb_hrdata), .hreadyout (ahb_hreadyout), .hresp (ahb_hresp)
  );

  // FAILURES
  string test;
  int    errors = 0;

  function automatic void fail(input string message);
    $display("ERROR [%0.3f ns] %s: %s", $realtime, test, message);
    errors++;
  endfunction

  // HREADYOUT IN RESET
  // At every hclk edge, the first included, at which the port's hresetn is
  // low.
  int reset_edges = 0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout %b at an hclk edge in fabric reset", ahb_hreadyout));
    end
  end

  // WATCHDOG
  int hcycles = 0;

  always @(posedge hclk) begin
    hcycles++;
    if (hcycles >= HCLK_MAX) begin
      fail("watchdog: run exceeded its hclk budget");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // BUS HELPERS
  task automatic add(input logic [16:0] addr, input logic write, input int expect_resp,
                     input logic [31:0] rmask, input logic [31:0] rval, output int id);
    u_ahb.push(addr, write, 32'h0, 3'd2, 2'd2, 1'b1, 0, expect_resp, rmask, rval, 1'b0, id);
  endtask

  task automatic read_status(output logic [31:0] value);
    int id;
    add(A_STATUS, 1'b0, EXP_OKAY, 32'h0, 32'h0, id);
    u_ahb.wait_id(id);
    value = u_ahb.rdata_of(id);
  endtask

  // STATUS.CORE_RESET and FENCE_BUSY both 0
  task automatic wait_quiet();
    logic [31:0] value;
    value = 32'h3;
    for (int i = 0; i < 200 && value[1:0] != 2'b00; i++) read_status(value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS stays 0x%08h", value));
  endtask

  // A fabric reset of 10 hclk cycles from now, the master's first and the
  // port's one period later; the master's reset rises 0.56 ns after an
  // edge.
  task automatic skewed_reset();
    m_hresetn = 0;
    #(HCLK_NS);
    hresetn = 0;
    repeat (10) @(posedge hclk);
    #0.56;
    m_hresetn = 1;
    #(HCLK_NS);
    hresetn = 1;
  endtask

  // The same, with the master's reset falling 0.3 ns after the next edge
  task automatic fabric_reset();
    @(posedge hclk);
    #0.3;
    skewed_reset();
  endtask

  // A FENCE write and a STATUS read queued at the master: the write gets OKAY
  // and the read shows FENCE_BUSY 1 behind it
  task automatic fence_and_status(input int fence, input int status, input string what);
    logic [31:0] value;
    u_ahb.wait_id(status);
    value = u_ahb.rdata_of(status);
    if (u_ahb.state_of(fence) != DONE || u_ahb.resp_of(fence)) fail($sformatf("%s: FENCE write not completed with OKAY", what));
    if (u_ahb.state_of(status) != DONE || value[0] !== 1'b1) begin
      fail($sformatf("%s: FENCE_BUSY read %b behind the fence (STATUS 0x%08h)", what, value[0], value));
    end
    $display("[%0.3f ns] %s: %s: FENCE write with %0d wait states, STATUS 0x%08h", $realtime, test, what,
             u_ahb.waits_of(fence), value);
  endtask

  // TEST
  int fence;
  int status;
  int id;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "late_release";
    rst_n     = 1;
    hresetn   = 1;
    m_hresetn = 1;
    #0;
    rst_n     = 0;
    hresetn   = 0;
    m_hresetn = 0;
    repeat (20) @(posedge hclk);
    rst_n     = 1;
    hresetn   = 1;
    m_hresetn = 1;
    wait_quiet();

    // THE FIRST TRANSFER AFTER A RELEASE, HELD
    fork
      fabric_reset();
      begin
        // queued as the master's reset rises: issued at its first edge with
        // m_hresetn high, one period before the port's
        @(posedge m_hresetn);
        add(A_FENCE, 1'b1, (test == "reset_in_wait") ? EXP_ANY : EXP_OKAY, 32'h0, 32'h0, fence);
        add(A_STATUS, 1'b0, (test == "reset_in_wait") ? EXP_ANY : EXP_OKAY, 32'h0, 32'h0, status);
      end
    join

    if (test == "reset_in_wait") begin
      // The fence's address phase is sampled at the first edge after the
      // port's release, 1.94 ns from now; the port's hresetn falls again
      // 1.7 ns after that edge, the master's one period earlier.
      #(1.7 - 0.56);
      skewed_reset();
      u_ahb.wait_id(status);
      add(A_ID, 1'b0, EXP_OKAY, 32'hFFFF_FFFF, ID_VALUE, id);
      add(A_FENCE, 1'b1, EXP_OKAY, 32'h0, 32'h0, fence);
      add(A_STATUS, 1'b0, EXP_OKAY, 32'h0, 32'h0, status);
      fence_and_status(fence, status, "after a reset in the held data phase");
    end else begin
      fence_and_status(fence, status, "first transfer after the release");
      if (u_ahb.waits_of(fence) < 1) fail("the first FENCE write after the release took no wait state");
    end

    wait_quiet();
    u_ahb.wait_all();
    if (reset_edges == 0) fail("no hclk edge with hresetn low");
    errors += u_ahb.errors;
    $display("%s: %0d hclk edges in fabric reset checked, %0d errors", test, reset_edges, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
