// Unit bench of the command queue across fabric and core resets at swept offsets.
`timescale 1ns/1ps

module tb_reset;

`include "tb_common.svh"

  localparam int OFFSETS = 24;
  localparam int MAX_WAITS = 64;

  // Reset kinds
  localparam int FABRIC    = 0;
  localparam int CORE      = 1;
  localparam int BOTH      = 2;
  localparam int STAGGERED = 3;   // fabric, then core 5.3 ns later

  // COMMANDS
  // Every command carries a sequence number; seq_id maps it to its transfer.
  localparam int SMAX = 16384;
  int          seq_id   [SMAX];
  int          seq_next = 1;
  int          seq_last = 0;      // last sequence number delivered
  int          checked  = 0;      // deliveries checked so far
  int          delivered_seq [SMAX];
  bit          is_command [32768];

  task automatic add_node_pair();
    int seq;
    logic [31:0] high;
    seq = seq_next;
    seq_next = seq_next + 1;
    high = 32'h5000_0000 | 32'(seq);
    void'(bus.add(node_lo_haddr(seq % 4, (seq / 4) % 2047), 1, ~high));
    seq_id[seq] = bus.add(node_lo_haddr(seq % 4, (seq / 4) % 2047) + 4, 1, high);
    is_command[seq_id[seq]] = 1;
  endtask

  task automatic add_root();
    int seq;
    seq = seq_next;
    seq_next = seq_next + 1;
    seq_id[seq] = bus.add(17'h00100 + 17'(4 * (seq % 16)), 1, {4'($urandom), 12'hB00, 16'(seq)});
    is_command[seq_id[seq]] = 1;
  endtask

  task automatic add_burst(input int count);
    for (int k = 0; k < count; k++) begin
      case ($urandom % 5)
        0: add_root();
        1: void'(bus.add(A_STATUS, 0, 0));
        default: add_node_pair();
      endcase
    end
  endtask

  // RESET TIMES OF THE CURRENT ITERATION
  realtime fabric_assert;
  realtime fabric_release;
  realtime core_assert;
  realtime core_release;
  bit      fabric_used;
  bit      core_used;
  int      stale_checked = 0;

  // Deliveries are checked in order as they arrive.
  always @(posedge clk) begin
    while (checked < d_count) begin
      logic [15:0] addr;
      logic [63:0] wdata;
      int seq;
      int id;
      addr  = d_addr[checked];
      wdata = d_wdata[checked];
      seq   = -1;
      if (addr[15:14] == CFG_NODE) begin
        seq = int'(wdata[47:32]);
        if (wdata[63:48] !== 16'h5000 || addr[13] !== 1'b0 || addr[12:11] !== 2'(seq % 4) ||
            addr[10:0] !== 11'((seq / 4) % 2047) || (wdata[31:0] !== ~wdata[63:32] && wdata[31:0] !== 32'd0)) begin
          fail($sformatf("node command %h %h is not one that was written", addr, wdata));
          seq = -1;
        end
      end else if (addr[15:14] == CFG_ROOT) begin
        seq = int'(wdata[15:0]);
        if (wdata[63:16] !== 48'h0B00 || addr[13:4] !== 10'd0 || addr[3:0] !== 4'(seq % 16)) begin
          fail($sformatf("root command %h %h is not one that was written", addr, wdata));
          seq = -1;
        end
      end else begin
        fail($sformatf("unexpected command %h %h", addr, wdata));
      end
      if (seq >= 0) begin
        if (seq <= seq_last) fail($sformatf("command %0d delivered after %0d (twice or out of order)", seq, seq_last));
        if (seq >= seq_next) fail($sformatf("command %0d never written", seq));
        if (seq > seq_last) seq_last = seq;
        if (seq < seq_next) begin
          id = seq_id[seq];
          delivered_seq[seq] = 1;
          if (bus.t_state[id] == 0) fail($sformatf("command %0d delivered before it was issued", seq));
          if (bus.t_state[id] == 1 && bus.t_resp[id]) fail($sformatf("command %0d delivered after an ERROR response", seq));
          // Nothing written before a fabric reset may arrive once the flush has stopped the core side.
          if (fabric_used && d_time[checked] > fabric_assert + 10.0 && bus.t_start[id] < fabric_assert &&
              bus.t_state[id] != 0) begin
            fail($sformatf("command %0d from before the fabric reset delivered %t after it", seq,
                           d_time[checked] - fabric_assert));
          end
        end
      end
      if (core_used && d_time[checked] > core_assert + 2.0 && d_time[checked] <= core_release) begin
        fail("command delivered during core reset");
      end
      checked = checked + 1;
    end
  end

  // ITERATION
  int      first_id;
  int      last_id;
  realtime start;
  realtime step;
  int      iterations = 0;
  int      lost = 0;
  int      refused = 0;
  int      worst_waits = 0;
  int      worst_after_fabric = 0;   // wait states of a command started right after a fabric reset
  int      delivered = 0;

  task automatic run_iteration(input int kind, input bit hold, input int offset);
    realtime reset_at;
    realtime settle;
    int probe;

    fabric_used = 0;
    core_used   = 0;
    wait_core_ready();
    first_id = bus.count;

    // Traffic, with the core clock stopped at first so the queue fills
    @(posedge hclk);
    #0.3;
    start = $realtime;
    if (hold) begin
      clk_run = 0;
      for (int k = 0; k < 10; k++) add_node_pair();
    end
    add_burst(16 + $urandom % 14);
    if (hold) begin
      #(80.0);
      clk_run = 1;
      start = $realtime;
      reset_at = start + offset * 0.71;
    end else begin
      reset_at = start + offset * 2.71;
    end
    #(reset_at - $realtime);

    // RESET
    if (kind == FABRIC || kind == BOTH || kind == STAGGERED) begin
      fabric_used = 1;
      fabric_assert = $realtime;
      hresetn = 0;
      bus.enable = 0;
    end
    if (kind == CORE || kind == BOTH) begin
      core_used = 1;
      core_assert = $realtime;
      rst_n = 0;
    end
    fork
      if (fabric_used) begin
        // Eight hclk cycles, the minimum, or 30 ns more at odd offsets
        #(20.0 + (offset % 2) * 30.0);
        // Probe for the first cycle after the reset: the master starts at the next edge.
        probe = bus.add(A_ID, 0, 0);
        add_node_pair();
        hresetn = 1;
        fabric_release = $realtime;
        bus.enable = 1;
      end
      begin
        if (kind == STAGGERED) begin
          #(5.3);
          core_used = 1;
          core_assert = $realtime;
          rst_n = 0;
        end
        if (core_used) begin
          // Sixteen clk cycles, the minimum, or 50 ns more at odd offsets
          #(14.3 + (offset % 2) * 50.0);
          if (!fabric_used) begin
            probe = bus.add(A_ID, 0, 0);
            add_node_pair();
          end
          rst_n = 1;
          core_release = $realtime;
        end
      end
    join

    // SETTLE
    wait_bus_idle();
    wait_core_ready();
    repeat (40) @(posedge clk);
    last_id = bus.count;
    settle = fabric_used ? fabric_release : 0.0;
    if (core_used && core_release > settle) settle = core_release;

    // CHECK RESPONSES
    for (int id = first_id; id < last_id; id++) begin
      if (bus.t_waits[id] > worst_waits) worst_waits = bus.t_waits[id];
      if (bus.t_waits[id] > MAX_WAITS) fail($sformatf("transfer %0d held for %0d wait states", id, bus.t_waits[id]));
      if (bus.t_state[id] == 0) fail($sformatf("transfer %0d never issued", id));
      if (bus.t_state[id] != 1) continue;
      if (!bus.t_write[id] && bus.t_resp[id]) fail($sformatf("read %0d got ERROR", id));
      if (!bus.t_write[id] && bus.t_addr[id] == A_ID && bus.t_rdata[id] !== ID_VALUE) fail("ID read wrong");
      if (bus.t_write[id] && !is_command[id] && bus.t_resp[id]) fail($sformatf("NODE_LO write %0d got ERROR", id));
      if (is_command[id] && bus.t_resp[id]) begin
        refused = refused + 1;
        if (!core_used) begin
          fail($sformatf("command %0d refused with no core reset", id));
        end else if (bus.t_end[id] < core_assert || bus.t_start[id] > core_release + 40.0) begin
          fail($sformatf("command %0d refused outside the core reset", id));
        end
      end
      // A data phase with a whole cycle from 8 hclk after the core reset to its end must be refused.
      if (is_command[id] && !bus.t_resp[id] && core_used &&
          ((bus.t_start[id] > core_assert + 20.0) ? bus.t_start[id] : core_assert + 20.0) + 2.5 <=
          ((bus.t_end[id] < core_release) ? bus.t_end[id] : core_release)) begin
        fail($sformatf("command %0d accepted during core reset", id));
      end
    end

    // The probe in the first cycle after the reset
    if (bus.t_state[probe] != 1 || bus.t_resp[probe] || bus.t_rdata[probe] !== ID_VALUE) begin
      fail("first access after the reset failed");
    end
    // The master drives its first address phase after the first edge with hresetn high.
    if (fabric_used) begin
      int first;
      first = -1;
      for (int id = first_id; id < last_id && first < 0; id++) begin
        if (bus.t_state[id] == 1 && bus.t_start[id] > fabric_release) first = id;
      end
      for (int id = first; id >= 0 && id < last_id; id++) begin
        if (is_command[id] && bus.t_start[id] < fabric_release + 10.0 && bus.t_waits[id] > worst_after_fabric &&
            !(core_used && core_release + 40.0 > bus.t_start[id])) begin
          worst_after_fabric = bus.t_waits[id];
        end
      end
      if (first < 0 || bus.t_start[first] > fabric_release + 5.01) begin
        fail("no transfer in the first cycle after the fabric reset");
      end else if (bus.t_write[first] && bus.t_resp[first] && !core_used) begin
        fail("first write after the fabric reset refused");
      end
    end

    // Every command accepted after the resets ended arrives.
    for (int seq = 1; seq < seq_next; seq++) begin
      int id;
      id = seq_id[seq];
      if (id < first_id) continue;
      if (delivered_seq[seq]) delivered = delivered + 1;
      if (bus.t_state[id] == 1 && !bus.t_resp[id] && !delivered_seq[seq]) begin
        if (bus.t_start[id] > settle) fail($sformatf("command %0d accepted after the resets never arrived", seq));
        else lost = lost + 1;
      end
    end
    if (dut.u_queue.read_gray !== dut.u_queue.write_gray) fail("queue pointers differ when idle");
    if (hold) begin
      int most;
      most = 0;
      for (int id = first_id; id < last_id; id++) if (bus.t_waits[id] > most) most = bus.t_waits[id];
      if (most < 8) fail("queue did not fill while the core clock was stopped");
    end
    iterations = iterations + 1;
  endtask

  // TEST
  int base;
  string names [4] = '{"fabric", "core", "both", "staggered"};

  initial begin
    #2;
    if (!$value$plusargs("seed=%d", base)) base = 1;
    void'($urandom(base));
    repeat (20) @(posedge hclk);
    rst_n = 1;
    hresetn = 1;
    wait_core_ready();

    for (int kind = 0; kind < 4; kind++) begin
      for (int hold = 0; hold < 2; hold++) begin
        int before_errors;
        before_errors = errors;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          run_iteration(kind, hold, offset);
        end
        $display("%t: %s reset, %s queue, %0d offsets: %0d errors", $realtime, names[kind],
                 hold ? "full" : "flowing", OFFSETS, errors - before_errors);
      end
    end

    $display("iterations %0d, commands delivered %0d, accepted and lost in a reset %0d, refused %0d, worst wait %0d",
             iterations, delivered, lost, refused, worst_waits);
    $display("worst wait of a command started within 10 ns after a fabric reset alone: %0d", worst_after_fabric);
    if (errors == 0) $display("PASS tb_reset: %0d iterations", iterations);
    else $display("FAILED tb_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    fail("timeout");
    $display("FAILED tb_reset: timeout");
    $finish;
  end

endmodule
