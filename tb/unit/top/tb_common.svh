// Clocks, DUT, bus master and config-bus monitor shared by the top unit benches.

  import lpm_pkg::*;

  localparam logic [16:0] A_ID      = 17'h00000;
  localparam logic [16:0] A_VERSION = 17'h00004;
  localparam logic [16:0] A_STATUS  = 17'h00008;
  localparam logic [16:0] A_FENCE   = 17'h0000C;
  localparam logic [31:0] ID_VALUE  = 32'h4C50_0400;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;

  // Both resets are low from time 0: they fall after the processes have
  // started, so that the synchronisers' asynchronous resets see the fall.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0;
    rst_n = 0;
    hresetn = 0;
  end
  bit   clk_run = 1;

  // clk 888.9 ps as 444 + 445 ps; hclk 2.5 ns
  always begin
    #0.444;
    if (clk_run) clk = ~clk;
    #0.445;
    if (clk_run) clk = ~clk;
  end

  always #1.25 hclk = ~hclk;

  logic              scan_en = 0;
  logic [6:0]        scan_in = 0;
  logic [6:0]        scan_out;
  logic              key_vld [2];
  logic [KEY_W-1:0]  key_key [2];
  logic [TAG_W-1:0]  key_tag [2];
  logic              key_crd [2];
  logic              key_rdy [2];
  logic              res_vld    [4];
  logic [TAG_W-1:0]  res_tag    [4];
  logic [LEAF_W-1:0] res_leaf   [4];
  logic [3:0]        res_status [4];
  logic              hsel;
  logic [16:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  logic [31:0]       hrdata;
  logic              hreadyout;
  logic              hresp;

  initial begin
    key_vld[0] = 0;
    key_vld[1] = 0;
    key_key[0] = 0;
    key_key[1] = 0;
    key_tag[0] = 0;
    key_tag[1] = 0;
  end

  lpm_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .key0_vld (key_vld[0]), .key0_key (key_key[0]), .key0_tag (key_tag[0]), .key0_tsel (4'd0), .key0_af (2'd0),
    .key0_crd (key_crd[0]), .key0_rdy (key_rdy[0]),
    .key1_vld (key_vld[1]), .key1_key (key_key[1]), .key1_tag (key_tag[1]), .key1_tsel (4'd0), .key1_af (2'd0),
    .key1_crd (key_crd[1]), .key1_rdy (key_rdy[1]),
    .res0_vld (res_vld[0]), .res0_tag (res_tag[0]), .res0_leaf (res_leaf[0]), .res0_status (res_status[0]),
    .res1_vld (res_vld[1]), .res1_tag (res_tag[1]), .res1_leaf (res_leaf[1]), .res1_status (res_status[1]),
    .res2_vld (res_vld[2]), .res2_tag (res_tag[2]), .res2_leaf (res_leaf[2]), .res2_status (res_status[2]),
    .res3_vld (res_vld[3]), .res3_tag (res_tag[3]), .res3_leaf (res_leaf[3]), .res3_status (res_status[3]),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite), .ahb_hsize (hsize),
    .ahb_hwdata (hwdata), .ahb_hready (hreadyout), .ahb_hrdata (hrdata), .ahb_hreadyout (hreadyout),
    .ahb_hresp (hresp)
  );

  ahb_master bus (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hreadyout), .hresp (hresp), .hrdata (hrdata)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 40) $display("FAIL %t: %s", $realtime, text);
  endtask

  // AHB RESPONSE PROTOCOL
  // At every hclk edge, the first included: while hresetn is low at the
  // port, hreadyout is high, whatever the power-up values of the slave's
  // registers that have no reset and however close the reset falls to the
  // last release; while hresetn is high, hreadyout is known and an ERROR
  // response takes two cycles.
  logic error_first = 0;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (error_first && !(hresp && hreadyout)) fail("ERROR response not completed in its second cycle");
      if (!error_first && hresp && hreadyout) fail("ERROR response with no first cycle");
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) fail("hreadyout unknown");
      error_first = hresp && !hreadyout;
    end else begin
      error_first = 0;
      if (hreadyout !== 1'b1) fail($sformatf("hreadyout %b in fabric reset", hreadyout));
    end
  end

  // CONFIG BUS MONITOR
  localparam int DMAX = 16384;
  logic [15:0] d_addr  [DMAX];
  logic [63:0] d_wdata [DMAX];
  realtime     d_time  [DMAX];
  int          d_count = 0;

  always @(posedge clk) begin
    if (dut.u_fe.cfg_vld === 1'b1) begin
      d_addr[d_count]  = dut.u_fe.cfg_addr;
      d_wdata[d_count] = dut.u_fe.cfg_wdata;
      d_time[d_count]  = $realtime;
      d_count = d_count + 1;
    end
    if (dut.u_fe.cfg_vld !== dut.u_stage0.cfg_vld || dut.u_fe.cfg_vld !== dut.u_stage1.cfg_vld ||
        dut.u_fe.cfg_vld !== dut.u_stage2.cfg_vld || dut.u_fe.cfg_vld !== dut.u_stage3.cfg_vld) begin
      fail("partitions disagree on cfg_vld");
    end
    if (dut.u_fe.cfg_vld === 1'b1 &&
        ({dut.u_fe.cfg_addr, dut.u_fe.cfg_wdata} !== {dut.u_stage0.cfg_addr, dut.u_stage0.cfg_wdata} ||
         {dut.u_fe.cfg_addr, dut.u_fe.cfg_wdata} !== {dut.u_stage1.cfg_addr, dut.u_stage1.cfg_wdata} ||
         {dut.u_fe.cfg_addr, dut.u_fe.cfg_wdata} !== {dut.u_stage2.cfg_addr, dut.u_stage2.cfg_wdata} ||
         {dut.u_fe.cfg_addr, dut.u_fe.cfg_wdata} !== {dut.u_stage3.cfg_addr, dut.u_stage3.cfg_wdata})) begin
      fail("partitions disagree on a command");
    end
  end

  // BUS HELPERS
  task automatic wait_bus_idle(input int limit = 4000);
    int cycles;
    cycles = 0;
    while (!bus.idle() && cycles < limit) begin
      @(posedge hclk);
      cycles = cycles + 1;
    end
    if (!bus.idle()) fail("bus master did not finish");
  endtask

  task automatic xfer(input logic [16:0] addr, input logic write, input logic [31:0] data,
                      output int id, input logic [2:0] size = 3'd2);
    id = bus.add(addr, write, data, size);
    wait_bus_idle();
  endtask

  task automatic read_status(output logic [31:0] value);
    int id;
    xfer(A_STATUS, 0, 0, id);
    value = bus.t_rdata[id];
  endtask

  task automatic wait_core_ready(input int limit = 400);
    logic [31:0] value;
    int i;
    value = 32'h2;
    for (i = 0; i < limit && value[1]; i++) begin
      read_status(value);
    end
    if (value[1]) fail("STATUS.CORE_RESET stuck at 1");
  endtask

  function automatic logic [15:0] node_addr(input int stage, input int node);
    return {CFG_NODE, 1'b0, 2'(stage), 11'(node)};
  endfunction

  function automatic logic [16:0] node_lo_haddr(input int stage, input int node);
    return 17'h10000 + 17'(8 * (2048 * stage + node));
  endfunction
