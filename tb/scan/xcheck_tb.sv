// Four-state check of lpm_top from an all-X start: resets for their minimum lengths, then idle.

// Every register starts X. Both resets are asserted at time 0 and released
// after their minimum lengths (16 clk, 8 hclk cycles); the bench then idles
// for IDLE_CYCLES clk cycles. Data inputs stay X throughout (key fields,
// AHB address, write data, size and direction, scan_in); valids and selects
// are low. From each reset's release, every control output is sampled on
// each falling edge of its clock and must be 0 or 1.
`timescale 1ps/1ps

module xcheck_tb;

  import lpm_pkg::*;

  parameter int IDLE_CYCLES = 300;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  logic                clk;
  logic                hclk;
  logic                rst_n;
  logic                hresetn;
  logic [6:0]          scan_out;
  logic                key0_crd;
  logic                key0_rdy;
  logic                key1_crd;
  logic                key1_rdy;
  logic [LANES-1:0]    res_vld;
  logic [TAG_W-1:0]    res_tag    [4];
  logic [LEAF_W-1:0]   res_leaf   [4];
  logic [STATUS_W-1:0] res_status [4];
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;

  lpm_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out),
    .key0_vld      (1'b0),
    .key0_key      ('x),
    .key0_tag      ('x),
    .key0_tsel     ('x),
    .key0_af       ('x),
    .key0_crd      (key0_crd),
    .key0_rdy      (key0_rdy),
    .key1_vld      (1'b0),
    .key1_key      ('x),
    .key1_tag      ('x),
    .key1_tsel     ('x),
    .key1_af       ('x),
    .key1_crd      (key1_crd),
    .key1_rdy      (key1_rdy),
    .res0_vld      (res_vld[0]),
    .res0_tag      (res_tag[0]),
    .res0_leaf     (res_leaf[0]),
    .res0_status   (res_status[0]),
    .res1_vld      (res_vld[1]),
    .res1_tag      (res_tag[1]),
    .res1_leaf     (res_leaf[1]),
    .res1_status   (res_status[1]),
    .res2_vld      (res_vld[2]),
    .res2_tag      (res_tag[2]),
    .res2_leaf     (res_leaf[2]),
    .res2_status   (res_status[2]),
    .res3_vld      (res_vld[3]),
    .res3_tag      (res_tag[3]),
    .res3_leaf     (res_leaf[3]),
    .res3_status   (res_status[3]),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('x),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     ('x),
    .ahb_hwdata    ('x),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // CLOCKS
  // clk 889 ps, hclk 2.5 ns, hclk offset so that the edges do not line up
  initial begin
    clk = 1'b0;
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #317;
    forever begin
      #1250 hclk = 1'b1;
      #1250 hclk = 1'b0;
    end
  end

  // RESETS
  logic core_released;
  logic fabric_released;
  int   failures;

  initial begin
    rst_n = 1'b0;
    core_released = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    fabric_released = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #100 hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  // CHECKS
  // One message for the first unknown value of each output
  logic [15:0] reported;

  // Credits returned after the release, to show that the core came out of reset
  int credits [2];

  task automatic check(input int index, input string name, input logic [6:0] value, input int width);
    logic [6:0] bits;
    bits = value & ((7'd1 << width) - 7'd1);
    if ($isunknown(bits) && !reported[index]) begin
      reported[index] = 1'b1;
      failures++;
      $display("XCHECK FAIL %s = %b at %0t ps", name, bits, $time);
    end
  endtask

  initial begin
    failures = 0;
    reported = '0;
    credits = '{0, 0};
  end

  always @(negedge clk) begin
    if (core_released) begin
      credits[0] += (key0_crd === 1'b1);
      credits[1] += (key1_crd === 1'b1);
      check(0, "key0_crd", {6'd0, key0_crd}, 1);
      check(1, "key0_rdy", {6'd0, key0_rdy}, 1);
      check(2, "key1_crd", {6'd0, key1_crd}, 1);
      check(3, "key1_rdy", {6'd0, key1_rdy}, 1);
      check(4, "res0_vld", {6'd0, res_vld[0]}, 1);
      check(5, "res1_vld", {6'd0, res_vld[1]}, 1);
      check(6, "res2_vld", {6'd0, res_vld[2]}, 1);
      check(7, "res3_vld", {6'd0, res_vld[3]}, 1);
      check(8, "scan_out", scan_out, 7);
    end
  end

  always @(negedge hclk) begin
    if (fabric_released) begin
      check(9, "ahb_hreadyout", {6'd0, ahb_hreadyout}, 1);
      check(10, "ahb_hresp", {6'd0, ahb_hresp}, 1);
    end
  end

  initial begin
    wait (core_released && fabric_released);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("XCHECK INFO key0_rdy %b key1_rdy %b, credits returned %0d and %0d, ahb_hreadyout %b",
             key0_rdy, key1_rdy, credits[0], credits[1], ahb_hreadyout);
    if (failures == 0) begin
      $display("XCHECK PASS %0d idle clk cycles, key0/1 crd and rdy, res0-3 vld, ahb_hreadyout, ahb_hresp, scan_out known", IDLE_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
