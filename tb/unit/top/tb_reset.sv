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

  int          fences_delivered = 0;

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
      end else if (addr[15:14] == CFG_FENCE) begin
        fences_delivered = fences_delivered + 1;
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

  // FIRST COMMAND AFTER A FABRIC RESET
  // A ROOT, NODE_HI or FENCE write is the master's first transfer after a
  // fabric reset alone, with the slave's reset synchroniser taking the
  // release at the edge at which the master sees it (slip 0) or one edge
  // later (slip 1), at six phases of the release within the hclk cycle.
  // The write must get OKAY and take effect: the node or root command
  // reaches the partitions, and the fence reaches them and FENCE_BUSY reads
  // 1 in the STATUS read behind it.
  localparam int W_ROOT    = 0;
  localparam int W_NODE_HI = 1;
  localparam int W_FENCE   = 2;
  localparam int W_READ    = 3;   // an ID read
  int first_in_reset = 0;   // first writes whose data phase began with the slave in reset

  // One transfer of a kind; seq is the command's sequence number, or -1.
  task automatic add_kind(input int what, output int id, output int seq);
    logic [31:0] high;
    seq = -1;
    case (what)
      W_ROOT: begin
        seq = seq_next;
        add_root();
        id = seq_id[seq];
      end
      W_NODE_HI: begin
        // The NODE_LO word was cleared by the reset, so the command's low word is 0.
        seq = seq_next;
        seq_next = seq_next + 1;
        high = 32'h5000_0000 | 32'(seq);
        id = bus.add(node_lo_haddr(seq % 4, (seq / 4) % 2047) + 4, 1, high);
        seq_id[seq] = id;
        is_command[id] = 1;
      end
      W_FENCE: begin
        id = bus.add(A_FENCE, 1, 0);
        is_command[id] = 1;
      end
      default: id = bus.add(A_ID, 0, 0);
    endcase
  endtask

  // The fabric reset's edges as the runs below make them: the master stops
  // issuing at the fall and resumes at the rise
  task automatic fabric_fall();
    fabric_used   = 1;
    fabric_assert = $realtime;
    hresetn       = 0;
    bus.enable    = 0;
  endtask

  task automatic fabric_rise();
    hresetn        = 1;
    fabric_release = $realtime;
    bus.enable     = 1;
  endtask

  // A quiet start for a run: the core out of reset, no fence pending, 20
  // clk cycles of idle
  task automatic settle();
    fabric_used = 0;
    core_used   = 0;
    wait_core_ready();
    while (dut.u_fe.fence_pending != 0) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  task automatic run_first_write(input int what, input int slip, input int phase);
    int id;
    int seq;
    int status_id;
    int fences_before;
    settle();
    first_id = bus.count;
    fences_before = fences_delivered;
    @(posedge hclk);
    #(0.2 + phase * 0.4);
    dut.u_fabric_reset_sync.slip = slip;
    fabric_fall();
    #(20.0);
    add_kind(what, id, seq);
    status_id = bus.add(A_STATUS, 0, 0);
    fabric_rise();
    // The first data phase: is the slave still in reset in its first cycle?
    wait (bus.d_id == id);
    #0.1;
    if (dut.u_ahb.hresetn === 1'b0) first_in_reset = first_in_reset + 1;
    wait_bus_idle();
    wait_core_ready();
    repeat (60) @(posedge clk);
    dut.u_fabric_reset_sync.slip = 2;
    last_id = bus.count;

    if (bus.t_state[id] != 1 || bus.t_resp[id]) begin
      fail($sformatf("first write (%0d) after the fabric reset, slip %0d, got no OKAY", what, slip));
    end else if (bus.t_start[id] > fabric_release + 5.01) begin
      fail("first write not in the first cycle after the fabric reset");
    end
    if (seq >= 0 && !delivered_seq[seq]) begin
      fail($sformatf("first write (%0d) after the fabric reset, slip %0d, got OKAY and never arrived", what, slip));
    end
    if (what == W_FENCE) begin
      if (fences_delivered != fences_before + 1) begin
        fail($sformatf("first FENCE after the fabric reset, slip %0d: %0d fences arrived", slip,
                       fences_delivered - fences_before));
      end
      if (bus.t_state[status_id] != 1 || bus.t_rdata[status_id][0] !== 1'b1) begin
        fail($sformatf("first FENCE after the fabric reset, slip %0d: FENCE_BUSY read 0 behind it", slip));
      end
    end
    iterations = iterations + 1;
  endtask

  // CORE RESET LEVEL SEEN BY THE SLAVE
  // In the middle of each hclk cycle: the level of CORE_RESET, and the
  // windows in which it must be 1, from 4 hclk cycles after each fall to that
  // reset's release.
  localparam int RMAX = 4;
  // The interface's bound: CORE_RESET falls at most 15 hclk cycles after
  // rst_n rises, the second of two close resets included.
  localparam int CLEAR_CYCLES = 15;
  realtime falls    [RMAX];
  realtime releases [RMAX];
  realtime cleared  [RMAX];       // middle of the first hclk cycle after the release with CORE_RESET 0
  int      resets   = 0;          // core resets of this iteration so far
  bit      watch    = 0;
  int      worst_clear = 0;       // hclk cycles from a release to CORE_RESET 0

  always @(negedge hclk) begin
    if (watch) begin
      for (int i = 0; i < resets; i++) begin
        if ($realtime >= falls[i] + 10.0 && (releases[i] == 0.0 || $realtime <= releases[i]) &&
            dut.queue_core_reset !== 1'b1) begin
          fail($sformatf("CORE_RESET 0 at %t, %t after core reset %0d fell", $realtime,
                         $realtime - falls[i], i + 1));
        end
        if (releases[i] != 0.0 && cleared[i] == 0.0 && $realtime > releases[i] &&
            dut.queue_core_reset === 1'b0) begin
          cleared[i] = $realtime;
        end
      end
    end
  end

  task automatic core_fall();
    falls[resets]    = $realtime;
    releases[resets] = 0.0;
    cleared[resets]  = 0.0;
    resets           = resets + 1;
    core_used        = 1;
    core_assert      = $realtime;
    rst_n            = 0;
  endtask

  task automatic core_rise();
    releases[resets - 1] = $realtime;
    core_release         = $realtime;
    rst_n                = 1;
  endtask

  // TWO CORE RESETS
  // A second core reset falls OFFSET clk cycles after the first is released,
  // each of the minimum length (16 clk cycles), the second 20 ns longer at
  // odd offsets, with STATUS reads and ROOT, NODE and FENCE writes back to
  // back through both. CORE_RESET must read 1 from 4 hclk cycles after each
  // fall until that reset's release, every command write whose data phase
  // starts from then until CORE_RESET falls again must get ERROR, and no
  // command accepted before that must reach the partitions after the fall.
  task automatic run_two_core(input int offset);
    int d_first;
    realtime window_end;
    settle();
    first_id = bus.count;
    d_first  = d_count;
    resets   = 0;
    watch    = 1;
    @(posedge hclk);
    #0.3;
    for (int k = 0; k < 16; k++) begin
      void'(bus.add(A_STATUS, 0, 0));
      add_root();
      if (k == 4 || k == 11) begin
        int id;
        id = bus.add(A_FENCE, 1, 0);
        is_command[id] = 1;
      end
      add_node_pair();
    end
    #(3.0 + ($urandom % 10) * 0.25);
    core_fall();
    #(14.3);
    core_rise();
    #(offset * 0.889 + ($urandom % 4) * 0.2);
    core_fall();
    #(14.3 + (offset % 2) * 20.0);
    core_rise();
    wait_bus_idle();
    wait_core_ready();
    repeat (40) @(posedge clk);
    watch   = 0;
    last_id = bus.count;

    for (int i = 0; i < resets; i++) begin
      int cycles;
      if (cleared[i] == 0.0) begin
        fail($sformatf("CORE_RESET never fell after core reset %0d", i + 1));
        continue;
      end
      // Where the next reset fell before this one's clearing, the clearing is the next one's.
      cycles = int'((cleared[i] - releases[i]) / 2.5 + 0.999);
      if (i + 1 == resets || falls[i + 1] > cleared[i]) begin
        if (cycles > worst_clear) worst_clear = cycles;
        if (cycles > CLEAR_CYCLES) begin
          fail($sformatf("CORE_RESET fell %0d hclk cycles after core reset %0d rose", cycles, i + 1));
        end
      end
    end
    // An OKAY is decided in the last cycle of the data phase; where that
    // cycle lies from 4 hclk cycles after a fall to CORE_RESET's fall after
    // the release, the write should have got ERROR. (Where the second reset
    // fell before CORE_RESET fell after the first, both windows end at the
    // same clearing.)
    for (int id = first_id; id < last_id; id++) begin
      if (!is_command[id] || bus.t_state[id] != 1) continue;
      for (int i = 0; i < resets; i++) begin
        window_end = cleared[i];
        if (!bus.t_resp[id] && bus.t_end[id] - 2.5 >= falls[i] + 10.0 && bus.t_end[id] - 1.25 < window_end) begin
          fail($sformatf("command %0d accepted %t after core reset %0d fell, before CORE_RESET fell",
                         id, bus.t_end[id] - falls[i], i + 1));
        end
      end
    end
    for (int k = d_first; k < d_count; k++) begin
      int seq;
      int id;
      seq = -1;
      if (d_addr[k][15:14] == CFG_NODE) seq = int'(d_wdata[k][47:32]);
      else if (d_addr[k][15:14] == CFG_ROOT) seq = int'(d_wdata[k][15:0]);
      if (seq < 0 || seq >= seq_next) continue;
      id = seq_id[seq];
      for (int i = 0; i < resets; i++) begin
        if (bus.t_end[id] < cleared[i] && d_time[k] > falls[i] + 2.0) begin
          fail($sformatf("command %0d, accepted %t after core reset %0d fell, reached the partitions %t after it",
                         seq, bus.t_end[id] - falls[i], i + 1, d_time[k] - falls[i]));
        end
      end
    end
    // Every command accepted once CORE_RESET fell for the last time arrives.
    for (int seq = 1; seq < seq_next; seq++) begin
      int id;
      id = seq_id[seq];
      if (id < first_id) continue;
      if (bus.t_state[id] == 1 && !bus.t_resp[id] && !delivered_seq[seq] && bus.t_start[id] > cleared[resets - 1]) begin
        fail($sformatf("command %0d accepted after the resets never arrived", seq));
      end
    end
    iterations = iterations + 1;
  endtask

  // TWO FABRIC RESETS
  // The mirror: a second fabric reset (8 hclk cycles) falls OFFSET hclk
  // cycles after the first is released, while the queue's fabric side may
  // still wait for the acknowledge to fall. A ROOT write is the first
  // transfer after each release. Each must get OKAY and arrive, with at most
  // FIRST_WAITS wait states; the common checks hold the bus rules in reset
  // and the order, and nothing written before the second reset may arrive
  // 10 ns after it.
  localparam int FIRST_WAITS = 8;
  int worst_first_waits = 0;

  task automatic run_two_fabric(input int offset);
    int firsts [2];
    fabric_used = 0;
    core_used   = 0;
    wait_core_ready();
    first_id = bus.count;
    @(posedge hclk);
    #(0.3 + ($urandom % 10) * 0.23);
    add_burst(8);
    for (int r = 0; r < 2; r++) begin
      // Steps of 0.23 ns, so that no edge of hresetn falls on an hclk edge
      if (r == 1) #(offset * 2.5 + ($urandom % 10) * 0.23);
      fabric_fall();
      #(20.0);
      firsts[r] = seq_next;
      add_root();
      add_burst(4);
      fabric_rise();
    end
    wait_bus_idle();
    wait_core_ready();
    repeat (40) @(posedge clk);
    last_id = bus.count;
    for (int r = 0; r < 2; r++) begin
      int id;
      id = seq_id[firsts[r]];
      // The first after the first reset is aborted when the second falls in its data phase.
      if (r == 0 && bus.t_state[id] != 1) continue;
      if (bus.t_state[id] != 1 || bus.t_resp[id] || !delivered_seq[firsts[r]]) begin
        fail($sformatf("first write after fabric reset %0d (offset %0d) not served", r + 1, offset));
      end
      if (bus.t_waits[id] > worst_first_waits) worst_first_waits = bus.t_waits[id];
      if (bus.t_waits[id] > FIRST_WAITS) begin
        fail($sformatf("first write after fabric reset %0d (offset %0d) held %0d wait states", r + 1, offset,
                       bus.t_waits[id]));
      end
    end
    for (int seq = firsts[1]; seq < seq_next; seq++) begin
      int id;
      id = seq_id[seq];
      if (bus.t_state[id] == 1 && !bus.t_resp[id] && !delivered_seq[seq]) begin
        fail($sformatf("command %0d accepted after the second fabric reset never arrived", seq));
      end
    end
    iterations = iterations + 1;
  endtask

  // A FABRIC RESET IN THE FIRST TRANSFERS AFTER A RELEASE
  // A fabric reset of 8 hclk cycles ends 0.56 ns after an edge, with a ROOT,
  // NODE_HI or FENCE write or an ID read as the master's first transfer and
  // a STATUS read and a ROOT write behind it; the slave's reset synchroniser
  // takes the release at the edge at which the master sees it (slip 0) or
  // one edge later (slip 1). A second fabric reset of 8 hclk cycles falls
  // OFFSET (0 to 9) hclk cycles and PHASE ns after the first edge at which
  // the master sees hresetn high: at offset 0 in the first transfer's
  // address phase, from 1 on in its data phase for as long as its wait
  // states last (the synchroniser's release, the queue's clearing), then in
  // the transfers behind it. At offset 1 the slave holds address_taken at 1.
  // The master shows IDLE from the fall on. The common check holds hreadyout
  // high at every edge of the second reset.
  // A transfer in its data phase at the fall, or completed before it, may or
  // may not take effect (the order and the 10 ns bound of the delivery check
  // hold); one still in its address phase must not. After the second release
  // a transfer of the first transfer's kind and a STATUS read follow: every
  // transfer from then on gets OKAY with at most FIRST_WAITS wait states, the
  // first of them in the first cycle, each command arrives, and a FENCE
  // reads FENCE_BUSY 1 in the STATUS read behind it.
  localparam int NEAR = 3;          // transfers queued before the second reset
  localparam int NEAR_OFFSETS = 10;
  real     near_phases [4] = '{0.3, 0.9, 1.7, 2.2};
  string   near_names  [4] = '{"ROOT", "NODE_HI", "FENCE", "ID read"};
  int      near_in_data  = 0;       // second resets in the first transfer's data phase
  int      near_taken    = 0;       // second resets with address_taken 1 at the fall
  int      near_worst_waits = 0;    // wait states of a transfer after the second release

  task automatic run_near_release(input int what, input int slip, input int offset, input int phase);
    int      ids   [NEAR];
    int      seqs  [NEAR];
    int      where [NEAR];            // at the fall: 0 not issued, 1 address phase, 2 data phase, 3 done
    int      id;
    int      seq;
    int      status_id;
    int      fences_before;
    int      fences_must;
    int      fences_may;
    int      first;
    int      seq_first;
    settle();
    first_id      = bus.count;
    seq_first     = seq_next;
    fences_before = fences_delivered;
    bus.idle_in_reset = 1;
    dut.u_fabric_reset_sync.slip = slip;

    // FIRST RESET
    @(posedge hclk);
    #0.3;
    fabric_fall();
    #(20.0);
    add_kind(what, ids[0], seqs[0]);
    ids[1]  = bus.add(A_STATUS, 0, 0);
    seqs[1] = -1;
    add_kind(W_ROOT, ids[2], seqs[2]);
    @(posedge hclk);
    #0.56;
    fabric_rise();

    // SECOND RESET
    @(posedge hclk);
    repeat (offset) @(posedge hclk);
    #(near_phases[phase]);
    for (int k = 0; k < NEAR; k++) begin
      where[k] = (bus.t_state[ids[k]] == 1) ? 3 : (bus.d_id == ids[k]) ? 2 : (bus.a_id == ids[k]) ? 1 : 0;
    end
    if (where[0] == 2) near_in_data = near_in_data + 1;
    if (dut.u_ahb.address_taken === 1'b1) near_taken = near_taken + 1;
    fabric_fall();
    #(20.0);
    add_kind(what, id, seq);
    status_id = bus.add(A_STATUS, 0, 0);
    fabric_rise();
    wait_bus_idle();
    wait_core_ready();
    repeat (60) @(posedge clk);
    bus.idle_in_reset = 0;
    dut.u_fabric_reset_sync.slip = 2;
    last_id = bus.count;

    // BEFORE THE SECOND RESET
    fences_must = 0;
    fences_may  = 0;
    for (int k = 0; k < NEAR; k++) begin
      if (where[k] == 1 && seqs[k] >= 0 && delivered_seq[seqs[k]]) begin
        fail($sformatf("command %0d in its address phase at a fabric reset took effect", seqs[k]));
      end
      if (is_command[ids[k]] && bus.t_addr[ids[k]] == A_FENCE && where[k] >= 2) fences_may = fences_may + 1;
      if (bus.t_state[ids[k]] == 1 && bus.t_resp[ids[k]]) begin
        fail($sformatf("transfer %0d before the second fabric reset got ERROR", ids[k]));
      end
      if (bus.t_state[ids[k]] == 1 && bus.t_addr[ids[k]] == A_ID && bus.t_rdata[ids[k]] !== ID_VALUE) begin
        fail("ID read wrong");
      end
    end

    // AFTER THE SECOND RESET
    first = -1;
    for (int k = first_id; k < last_id; k++) begin
      if (bus.t_state[k] != 1 || bus.t_start[k] < fabric_release) continue;
      if (first < 0) first = k;
      if (bus.t_resp[k]) fail($sformatf("transfer %0d after the second fabric reset got ERROR", k));
      if (bus.t_waits[k] > near_worst_waits) near_worst_waits = bus.t_waits[k];
      if (bus.t_waits[k] > FIRST_WAITS) begin
        fail($sformatf("transfer %0d after the second fabric reset held %0d wait states", k, bus.t_waits[k]));
      end
      if (!bus.t_write[k] && bus.t_addr[k] == A_ID && bus.t_rdata[k] !== ID_VALUE) fail("ID read wrong");
      if (bus.t_write[k] && bus.t_addr[k] == A_FENCE) fences_must = fences_must + 1;
    end
    if (first < 0 || bus.t_start[first] > fabric_release + 5.01) begin
      fail("no transfer in the first cycle after the second fabric reset");
    end
    for (int k = 0; k < NEAR; k++) begin
      if (where[k] == 0 && bus.t_state[ids[k]] != 1) fail($sformatf("transfer %0d never served", ids[k]));
    end
    if (bus.t_state[id] != 1 || bus.t_state[status_id] != 1) fail("transfers after the second fabric reset not served");
    for (int k = seq_first; k < seq_next; k++) begin
      if (bus.t_state[seq_id[k]] == 1 && bus.t_start[seq_id[k]] > fabric_release && !delivered_seq[k]) begin
        fail($sformatf("command %0d accepted after the second fabric reset never arrived", k));
      end
    end
    if (fences_delivered < fences_before + fences_must || fences_delivered > fences_before + fences_must + fences_may) begin
      fail($sformatf("%0d fences arrived, %0d to %0d expected", fences_delivered - fences_before, fences_must,
                     fences_must + fences_may));
    end
    if (what == W_FENCE && bus.t_rdata[status_id][0] !== 1'b1) fail("FENCE_BUSY read 0 behind a FENCE");
    iterations = iterations + 1;
  endtask

  // POWER-UP
  // hresetn is low from time 0 (tb_common.svh). The slave's address and data
  // phase registers that have no reset start from values drawn from the
  // seed, and address_taken from 1, where only the port's reset keeps
  // hreadyout high; the common check takes hreadyout at every edge from the
  // first on.
  logic first_hreadyout;

  task automatic power_up_state(input int seed);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E37_79B1;
    dut.u_ahb.address_taken = 1'b1;
    dut.u_ahb.reset_last    = state[31];
    dut.u_ahb.data_valid    = state[30];
    dut.u_ahb.data_write    = state[29];
    dut.u_ahb.data_address  = state[27:14];
    #1.0;
    if (dut.u_ahb.address_taken !== 1'b1) fail("address_taken not 1 before the first edge");
    @(posedge hclk);
    first_hreadyout = hreadyout;
  endtask

  // TEST
  int base;
  string names [4] = '{"fabric", "core", "both", "staggered"};

  initial begin
    if (!$value$plusargs("seed=%d", base)) base = 1;
    power_up_state(base);
    #(2.0 - $realtime);
    void'($urandom(base));
    repeat (20) @(posedge hclk);
    rst_n = 1;
    hresetn = 1;
    $display("%t: power-up with address_taken 1, hreadyout %b at the first edge: %0d errors", $realtime,
             first_hreadyout, errors);
    iterations = iterations + 1;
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

    begin
      int before_errors;
      string what_names [3] = '{"ROOT", "NODE_HI", "FENCE"};
      for (int what = 0; what < 3; what++) begin
        for (int slip = 0; slip < 2; slip++) begin
          before_errors = errors;
          for (int phase = 0; phase < 6; phase++) run_first_write(what, slip, phase);
          $display("%t: %s first after a fabric reset, release taken %s, 6 phases: %0d errors", $realtime,
                   what_names[what], slip ? "one edge late" : "at once", errors - before_errors);
        end
      end
      if (first_in_reset == 0) fail("no first write began its data phase with the slave in reset");
      $display("first writes whose data phase began with the slave in reset: %0d of 36", first_in_reset);
      before_errors = errors;
      for (int offset = 0; offset <= 24; offset++) run_two_core(offset);
      $display("%t: two core resets, offsets 0 to 24 clk cycles: %0d errors", $realtime, errors - before_errors);
      $display("worst hclk cycles from a core reset's release to CORE_RESET 0: %0d", worst_clear);
      before_errors = errors;
      for (int offset = 0; offset <= 16; offset++) run_two_fabric(offset);
      $display("%t: two fabric resets, offsets 0 to 16 hclk cycles: %0d errors", $realtime, errors - before_errors);
      $display("worst wait states of the first write after a fabric reset: %0d", worst_first_waits);
      for (int what = 0; what < 4; what++) begin
        for (int slip = 0; slip < 2; slip++) begin
          before_errors = errors;
          for (int offset = 0; offset < NEAR_OFFSETS; offset++) begin
            for (int phase = 0; phase < 4; phase++) run_near_release(what, slip, offset, phase);
          end
          $display("%t: %s first, a fabric reset 0 to %0d hclk cycles after a release taken %s, 4 phases: %0d errors",
                   $realtime, near_names[what], NEAR_OFFSETS - 1, slip ? "one edge late" : "at once",
                   errors - before_errors);
        end
      end
      if (near_in_data == 0) fail("no fabric reset fell in the data phase of the first transfer after a release");
      if (near_taken == 0) fail("no fabric reset fell with address_taken at 1");
      $display("fabric resets in the first transfer's data phase: %0d of %0d, with address_taken 1: %0d", near_in_data,
               4 * 2 * NEAR_OFFSETS * 4, near_taken);
      $display("worst wait states of a transfer after such a reset: %0d", near_worst_waits);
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
