// Unit bench of the top's AHB slave, command queue, config stations, fence count and result lanes.
`timescale 1ns/1ps

module tb_queue;

`include "tb_common.svh"

  // EXPECTED COMMANDS
  logic [15:0] e_addr  [DMAX];
  logic [63:0] e_wdata [DMAX];
  int          e_count = 0;

  task automatic expect_cmd(input logic [15:0] addr, input logic [63:0] wdata);
    e_addr[e_count]  = addr;
    e_wdata[e_count] = wdata;
    e_count = e_count + 1;
  endtask

  task automatic check_delivered(input string name, input int limit = 200);
    int i;
    for (i = 0; i < limit && d_count < e_count; i++) @(posedge clk);
    repeat (20) @(posedge clk);
    if (d_count != e_count) fail($sformatf("%s: %0d commands delivered, %0d expected", name, d_count, e_count));
    for (i = 0; i < e_count && i < d_count; i++) begin
      if (d_addr[i] !== e_addr[i] || d_wdata[i] !== e_wdata[i]) begin
        fail($sformatf("%s: command %0d is %h %h, expected %h %h", name, i, d_addr[i], d_wdata[i], e_addr[i], e_wdata[i]));
      end
    end
  endtask

  task automatic check_resp(input string name, input int id, input logic resp, input int max_waits = -1);
    if (bus.t_state[id] != 1) fail($sformatf("%s: transfer not completed", name));
    else if (bus.t_resp[id] !== resp) fail($sformatf("%s: response %0d, expected %0d", name, bus.t_resp[id], resp));
    if (max_waits >= 0 && bus.t_waits[id] > max_waits) fail($sformatf("%s: %0d wait states", name, bus.t_waits[id]));
    if (resp && bus.t_waits[id] != 1) fail($sformatf("%s: ERROR took %0d cycles", name, bus.t_waits[id] + 1));
  endtask

  task automatic check_read(input string name, input logic [16:0] addr, input logic [31:0] value);
    int id;
    xfer(addr, 0, 0, id);
    check_resp(name, id, 0, 0);
    if (bus.t_rdata[id] !== value) fail($sformatf("%s: read %h, expected %h", name, bus.t_rdata[id], value));
  endtask

  task automatic check_error(input string name, input logic [16:0] addr, input logic write,
                             input logic [2:0] size = 3'd2);
    int id;
    int previous;
    previous = d_count;
    xfer(addr, write, 32'hDEAD_BEEF, id, size);
    check_resp(name, id, 1);
    repeat (20) @(posedge clk);
    if (d_count != previous) fail($sformatf("%s: refused transfer produced a command", name));
  endtask

  // RESULT LANES
  localparam int SMAX = 8192;
  lane_rec_t   sent [4*SMAX];
  int          sent_head [4] = '{0, 0, 0, 0};
  int          sent_tail [4] = '{0, 0, 0, 0};
  int          results = 0;
  bit          result_gate = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (res_vld[lane] === 1'b1) begin
        lane_rec_t r;
        logic [3:0] status;
        results = results + 1;
        if (sent_head[lane] == sent_tail[lane]) begin
          fail($sformatf("lane %0d: unexpected result", lane));
        end else begin
          r = sent[lane*SMAX + sent_head[lane]];
          sent_head[lane] = sent_head[lane] + 1;
          status = (r.leaf == 0) ? 4'h0 : (r.leaf >= 14'h3FF8) ? {1'b1, r.leaf[2:0]} : 4'h1;
          if (res_tag[lane] !== r.tag || res_leaf[lane] !== r.leaf || res_status[lane] !== status) begin
            fail($sformatf("lane %0d: result %h %h %h, expected %h %h %h", lane, res_tag[lane], res_leaf[lane],
                           res_status[lane], r.tag, r.leaf, status));
          end
        end
      end else if (res_vld[lane] !== 1'b0 && dut.core_rst_n === 1'b1) begin
        fail("result valid unknown");
      end
    end
  end

  // Done records that leave stage 3 while the top is out of reset give results.
  always @(posedge clk) begin
    logic [RING_W-1:0] east;
    east = dut.u_stage3.ring_out;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rec_t r;
      r = east[REC_W*lane +: REC_W];
      if (dut.core_rst_n === 1'b1 && r.vld === 1'b1 && r.node === 11'h7FF) begin
        sent[lane*SMAX + sent_tail[lane]] = r;
        sent_tail[lane] = sent_tail[lane] + 1;
      end
    end
  end

  // RETURN BUS
  // With one register a bench stage, a record reaches the front end's
  // return input eight cycles after it leaves on lane_out.
  logic [RING_W-1:0] lane_history [9];
  int                ring_checked = 0;

  always @(posedge clk) begin
    for (int k = 8; k > 0; k--) lane_history[k] = lane_history[k-1];
    lane_history[0] = dut.u_fe.lane_out;
    if (dut.u_fe.ret_in !== lane_history[8] && !$isunknown(lane_history[8])) fail("return bus wiring");
    else if (!$isunknown(lane_history[8])) ring_checked = ring_checked + 1;
  end

  // SCAN
  always @(posedge clk) begin
    scan_in = 7'($urandom);
    #0.1;
    if (scan_out[1:0] !== 2'b00) fail("top scan outputs not tied low");
    for (int k = 0; k < 4; k++) begin
      if (scan_out[3 + k] !== (scan_in[3 + k] ^ scan_en ^ ^2'(k))) fail($sformatf("scan chain %0d wiring", 3 + k));
    end
  end

  task automatic send_keys(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++) begin
        key_vld[port] = ($urandom % 4) != 0;
        key_key[port] = {$urandom, $urandom, $urandom, $urandom};
        key_tag[port] = 10'($urandom);
        // Mostly done records, with every leaf class
        if ($urandom % 4 != 0) begin
          key_key[port][4 +: 11] = 11'h7FF;
          key_key[port][68 +: 11] = 11'h7FF;
        end
        case ($urandom % 4)
          0: key_key[port][16 +: 14] = 14'h0000;
          1: key_key[port][16 +: 14] = 14'h3FF8 + 14'($urandom % 8);
          default: ;
        endcase
        case ($urandom % 4)
          0: key_key[port][80 +: 14] = 14'h0000;
          1: key_key[port][80 +: 14] = 14'h3FF8 + 14'($urandom % 8);
          default: ;
        endcase
      end
    end
    @(negedge clk);
    key_vld[0] = 0;
    key_vld[1] = 0;
  endtask

  // TEST
  int id;
  int ids [16];
  logic [31:0] value;
  int base;

  initial begin
    #2;
    if (!$value$plusargs("seed=%d", base)) base = 1;
    void'($urandom(base));

    // Both resets from time zero
    repeat (20) @(posedge hclk);
    rst_n = 1;
    hresetn = 1;
    wait_core_ready();

    // KNOWN STATE AFTER RESET
    if ($isunknown({hreadyout, hresp, hrdata, res_vld[0], res_vld[1], res_vld[2], res_vld[3], scan_out[1:0]})) begin
      fail("output unknown after reset");
    end
    if ($isunknown({dut.u_queue.write_phase, dut.u_queue.read_phase, dut.u_queue.write_gray, dut.u_queue.read_gray,
                    dut.u_queue.write_ack, dut.u_queue.read_ack, dut.trunk_vld, dut.fence_pending,
                    dut.fence_kept_gray, dut.fence_forgotten_gray, dut.u_ahb.fence_issued, dut.u_ahb.node_low,
                    dut.u_ahb.error_second, dut.u_ahb.data_valid})) begin
      fail("control state unknown after reset");
    end
    if (dut.u_stage0.stage_id !== 2'd0 || dut.u_stage1.stage_id !== 2'd1 || dut.u_stage2.stage_id !== 2'd2 ||
        dut.u_stage3.stage_id !== 2'd3) begin
      fail("stage_id straps");
    end

    // REGISTER READS
    $display("%t: %s", $realtime, "register reads");
    check_read("ID", A_ID, ID_VALUE);
    check_read("VERSION", A_VERSION, 32'h0001_0000);
    check_read("STATUS", A_STATUS, 32'h0);

    // ERROR RESPONSES
    $display("%t: %s", $realtime, "error responses");
    check_error("read FENCE", A_FENCE, 0);
    check_error("read ROOT", 17'h00104, 0);
    check_error("read NODE_LO", 17'h10000, 0);
    check_error("read NODE_HI", 17'h1FFFC, 0);
    check_error("read unmapped 0x10", 17'h00010, 0);
    check_error("read unmapped 0x140", 17'h00140, 0);
    check_error("read unmapped 0xFFFC", 17'h0FFFC, 0);
    check_error("write ID", A_ID, 1);
    check_error("write VERSION", A_VERSION, 1);
    check_error("write STATUS", A_STATUS, 1);
    check_error("write unmapped 0x200", 17'h00200, 1);
    check_error("write unmapped 0xFC", 17'h000FC, 1);
    check_error("write unmapped 0x140", 17'h00140, 1);
    check_error("byte read ID", A_ID, 0, 3'd0);
    check_error("halfword read ID", A_ID, 0, 3'd1);
    check_error("doubleword read ID", A_ID, 0, 3'd3);
    check_error("byte write ROOT", 17'h00100, 1, 3'd0);
    check_error("misaligned read", 17'h00002, 0);
    check_error("misaligned write NODE_LO", 17'h10001, 1);
    check_error("misaligned write FENCE", 17'h0000E, 1);
    check_read("STATUS after errors", A_STATUS, 32'h0);

    // Back-to-back mixed transfers: error, read, error, read
    ids[0] = bus.add(17'h00010, 0, 0);
    ids[1] = bus.add(A_ID, 0, 0);
    ids[2] = bus.add(A_ID, 1, 0);
    ids[3] = bus.add(A_VERSION, 0, 0);
    wait_bus_idle();
    check_resp("pipelined error 0", ids[0], 1);
    check_resp("pipelined read 1", ids[1], 0, 0);
    check_resp("pipelined error 2", ids[2], 1);
    check_resp("pipelined read 3", ids[3], 0, 0);
    if (bus.t_rdata[ids[1]] !== ID_VALUE || bus.t_rdata[ids[3]] !== 32'h0001_0000) fail("pipelined read data");

    // COMMANDS IN ORDER
    base = bus.count;
    $display("%t: %s", $realtime, "commands in order");
    for (int e = 0; e < 16; e++) begin
      ids[e] = bus.add(17'h00100 + 17'(4 * e), 1, 32'hF000_0000 | 32'(e * 32'h0111_1111));
      expect_cmd({CFG_ROOT, 10'd0, 4'(e)}, {36'd0, 28'(32'hF000_0000 | 32'(e * 32'h0111_1111))});
    end
    wait_bus_idle();
    for (int e = 0; e < 16; e++) check_resp("ROOT write", ids[e], 0);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 6; k++) begin
        int node;
        node = (k == 5) ? 2047 : 337 * k + s;
        void'(bus.add(node_lo_haddr(s, node), 1, 32'(node * 7 + s)));
        void'(bus.add(node_lo_haddr(s, node) + 4, 1, 32'hA000_0000 | 32'(node)));
        expect_cmd(node_addr(s, node), {32'hA000_0000 | 32'(node), 32'(node * 7 + s)});
      end
    end
    // NODE_HI alone uses the held low word
    void'(bus.add(node_lo_haddr(2, 5) + 4, 1, 32'h1234_5678));
    expect_cmd(node_addr(2, 5), {32'h1234_5678, 32'(2047 * 7 + 3)});
    void'(bus.add(node_lo_haddr(1, 9) + 4, 1, 32'h8765_4321));
    expect_cmd(node_addr(1, 9), {32'h8765_4321, 32'(2047 * 7 + 3)});
    // A NODE_LO for one node and a NODE_HI for another commit together
    void'(bus.add(node_lo_haddr(0, 1), 1, 32'h0BAD_F00D));
    void'(bus.add(node_lo_haddr(3, 100) + 4, 1, 32'h600D_F00D));
    expect_cmd(node_addr(3, 100), {32'h600D_F00D, 32'h0BAD_F00D});
    wait_bus_idle();
    for (int t = base; t < bus.count; t++) begin
      if (bus.t_state[t] == 1 && bus.t_write[t] && bus.t_addr[t] >= 17'h100 && bus.t_resp[t]) fail("command write refused");
    end
    check_delivered("in order");

    // WAIT STATES WHILE FULL
    $display("%t: %s", $realtime, "wait states while full");
    // The core clock stops, so the queue fills after eight commands.
    @(posedge clk);
    clk_run = 0;
    for (int k = 0; k < 10; k++) begin
      ids[k] = bus.add(node_lo_haddr(k % 4, 500 + k) + 4, 1, 32'(k));
      expect_cmd(node_addr(k % 4, 500 + k), {32'(k), 32'h0BAD_F00D});
    end
    repeat (60) @(posedge hclk);
    for (int k = 0; k < 8; k++) begin
      if (bus.t_state[ids[k]] != 1 || bus.t_waits[ids[k]] != 0) fail($sformatf("queue entry %0d did not complete at once", k));
    end
    if (bus.t_state[ids[8]] == 1) fail("ninth command completed with the queue full");
    if (bus.t_waits[ids[8]] < 40) fail($sformatf("ninth command shows %0d wait states", bus.t_waits[ids[8]]));
    clk_run = 1;
    wait_bus_idle();
    check_resp("ninth command", ids[8], 0);
    check_resp("tenth command", ids[9], 0);
    check_delivered("after full queue");

    // NODE_LO and reads do not wait behind a full queue
    @(posedge clk);
    clk_run = 0;
    for (int k = 0; k < 8; k++) begin
      void'(bus.add(node_lo_haddr(0, 600 + k) + 4, 1, 32'(k)));
      expect_cmd(node_addr(0, 600 + k), {32'(k), 32'h0BAD_F00D});
    end
    ids[0] = bus.add(node_lo_haddr(1, 1), 1, 32'h1111_2222);
    ids[1] = bus.add(A_STATUS, 0, 0);
    ids[2] = bus.add(A_ID, 0, 0);
    ids[3] = bus.add(node_lo_haddr(1, 1) + 4, 1, 32'h3333_4444);
    expect_cmd(node_addr(1, 1), {32'h3333_4444, 32'h1111_2222});
    repeat (40) @(posedge hclk);
    check_resp("NODE_LO with the queue full", ids[0], 0, 0);
    check_resp("STATUS with the queue full", ids[1], 0, 0);
    check_resp("ID with the queue full", ids[2], 0, 0);
    if (bus.t_state[ids[3]] == 1) fail("NODE_HI completed with the queue full");
    clk_run = 1;
    wait_bus_idle();
    check_resp("NODE_HI after the queue drained", ids[3], 0);
    check_delivered("NODE_LO while full");

    // FENCES
    $display("%t: %s", $realtime, "fences");
    dut.u_fe.fence_delay = 300;
    xfer(A_FENCE, 1, 0, id);
    check_resp("FENCE", id, 0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    read_status(value);
    if (value !== 32'h1) fail($sformatf("STATUS %h after FENCE, expected busy", value));
    xfer(A_FENCE, 1, 0, id);
    check_resp("second FENCE", id, 0);
    xfer(A_FENCE, 1, 0, id);
    check_resp("third FENCE", id, 0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    xfer(A_FENCE, 1, 0, id);
    check_resp("fourth FENCE refused", id, 1);
    check_delivered("fences");
    value = 1;
    for (int k = 0; k < 2000 && value[0]; k++) read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after the fences completed", value));
    xfer(A_FENCE, 1, 0, id);
    check_resp("FENCE after completion", id, 0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    value = 1;
    for (int k = 0; k < 2000 && value[0]; k++) read_status(value);
    if (value !== 32'h0) fail("FENCE_BUSY stuck");

    // Fabric reset forgets two outstanding fences; they still complete in
    // the front end and must not end the next fence's wait.
    dut.u_fe.fence_delay = 400;
    xfer(A_FENCE, 1, 0, id);
    xfer(A_FENCE, 1, 0, id);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    repeat (20) @(posedge hclk);
    hresetn = 0;
    repeat (8) @(posedge hclk);
    hresetn = 1;
    read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after fabric reset, expected 0", value));
    xfer(A_FENCE, 1, 0, id);
    check_resp("FENCE after fabric reset", id, 0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    xfer(A_FENCE, 1, 0, id);
    check_resp("FENCE beyond the limit with two forgotten", id, 1);
    read_status(value);
    if (value !== 32'h1) fail("FENCE_BUSY clear with a new fence outstanding");
    // The forgotten fences complete after about 800 core cycles, the new one after 1200.
    while (dut.u_fe.fence_pending > 1) @(posedge hclk);
    repeat (20) @(posedge hclk);
    read_status(value);
    if (value !== 32'h1) fail("FENCE_BUSY cleared by a forgotten fence");
    value = 1;
    for (int k = 0; k < 2000 && value[0]; k++) read_status(value);
    if (value !== 32'h0) fail("FENCE_BUSY stuck after fabric reset");
    check_delivered("fences across fabric reset");
    if (dut.u_fe.fence_max_pending > 3) fail($sformatf("front end held %0d fences", dut.u_fe.fence_max_pending));

    // CORE RESET
    $display("%t: %s", $realtime, "core reset");
    dut.u_fe.fence_delay = 400;
    xfer(A_FENCE, 1, 0, id);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    check_delivered("fence before core reset");
    @(negedge clk);
    rst_n = 0;
    repeat (8) @(posedge hclk);
    read_status(value);
    if (value !== 32'h2) fail($sformatf("STATUS %h in core reset, expected CORE_RESET only", value));
    ids[0] = bus.add(A_FENCE, 1, 0);
    ids[1] = bus.add(17'h00104, 1, 32'h1);
    ids[2] = bus.add(node_lo_haddr(0, 3), 1, 32'h5555_0000);
    ids[3] = bus.add(node_lo_haddr(0, 3) + 4, 1, 32'h1);
    ids[4] = bus.add(A_ID, 0, 0);
    wait_bus_idle();
    check_resp("FENCE in core reset", ids[0], 1);
    check_resp("ROOT in core reset", ids[1], 1);
    check_resp("NODE_LO in core reset", ids[2], 0, 0);
    check_resp("NODE_HI in core reset", ids[3], 1);
    check_resp("ID in core reset", ids[4], 0, 0);
    repeat (40) @(posedge clk);
    rst_n = 1;
    wait_core_ready();
    read_status(value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after core reset", value));
    xfer(node_lo_haddr(0, 3) + 4, 1, 32'h6666_0000, id);
    check_resp("NODE_HI after core reset", id, 0);
    expect_cmd(node_addr(0, 3), {32'h6666_0000, 32'h5555_0000});
    xfer(A_FENCE, 1, 0, id);
    check_resp("FENCE after core reset", id, 0);
    expect_cmd({CFG_FENCE, 14'd0}, 64'd0);
    check_delivered("after core reset");
    dut.u_fe.fence_delay = 20;
    value = 1;
    for (int k = 0; k < 2000 && value[0]; k++) read_status(value);
    if (value !== 32'h0) fail("FENCE_BUSY stuck after core reset");

    // RESULTS
    $display("%t: %s", $realtime, "results");
    send_keys(400);
    repeat (20) @(posedge clk);
    @(negedge clk);
    fork
      send_keys(60);
      begin
        repeat (20) @(negedge clk);
        rst_n = 0;
        repeat (20) @(negedge clk);
        rst_n = 1;
      end
    join
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (sent_head[lane] != sent_tail[lane]) fail($sformatf("lane %0d: %0d results missing", lane, sent_tail[lane] - sent_head[lane]));
    end
    if (results < 400) fail($sformatf("only %0d results", results));
    wait_core_ready();

    if (ring_checked < 1000) fail("return bus not checked");
    if (errors == 0) $display("PASS tb_queue: %0d commands, %0d results", d_count, results);
    else $display("FAILED tb_queue: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("timeout");
    $display("FAILED tb_queue: timeout");
    $finish;
  end

endmodule
