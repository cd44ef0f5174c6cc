// Unit testbench of the front end with credit senders, a fixed-latency ring model and a scoreboard.
module tb_lpm_fe;
  import lpm_pkg::*;

  // Two stress builds make new keys win at once. With AGE_RE long, the FIFOs
  // fill up to the admission limit; with it shorter, reissues age.
  parameter int AGE_NEW      = 32;
  parameter int AGE_RE       = 32;
  parameter bit EXPECT_LIMIT = 1'b0;
  parameter bit EXPECT_AGED  = 1'b0;

  localparam int PASS_SOLO  = 8;
  localparam int PASS_LIMIT = 32;
  localparam int CREDITS    = 8;
  localparam int LIMIT      = 64;
  localparam int DELAY      = RING_CYCLES - 1;   // the front end registers ret_in once more
  localparam int TAGS       = 1 << TAG_W;

  // The stand-in stage step reads its orders from key bits the walk ignores:
  // key[4:0] level at which the walk ends, key[12:8] passes lost to bank
  // conflicts first, key[29:16] leaf found at the end (0 keeps the leaf).
  typedef struct {
    logic [KEY_W-1:0]  key;
    logic [TAG_W-1:0]  tag;
    logic [TSEL_W-1:0] tsel;
    logic [AF_W-1:0]   af;
  } key_t;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [1:0]            key_vld;
  logic [1:0]            port_vld;
  logic                  rogue = 1'b0;
  logic [KEY_W-1:0]      key_key [2];
  logic [TAG_W-1:0]      key_tag [2];
  logic [TSEL_W-1:0]     key_tsel [2];
  logic [AF_W-1:0]       key_af [2];
  logic [1:0]            key_crd;
  logic [1:0]            key_rdy;
  logic [RING_W-1:0]     lane_out;
  logic [RING_W-1:0]     ret_in;
  logic                  cfg_vld;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [WORD_W-1:0]     cfg_wdata;
  logic [1:0]            fence_done;
  logic                  scan_out;

  lpm_fe #(
    .AGE_NEW (AGE_NEW),
    .AGE_RE  (AGE_RE)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .key0_vld   (port_vld[0]),
    .key0_key   (key_key[0]),
    .key0_tag   (key_tag[0]),
    .key0_tsel  (key_tsel[0]),
    .key0_af    (key_af[0]),
    .key0_crd   (key_crd[0]),
    .key0_rdy   (key_rdy[0]),
    .key1_vld   (port_vld[1]),
    .key1_key   (key_key[1]),
    .key1_tag   (key_tag[1]),
    .key1_tsel  (key_tsel[1]),
    .key1_af    (key_af[1]),
    .key1_crd   (key_crd[1]),
    .key1_rdy   (key_rdy[1]),
    .lane_out   (lane_out),
    .ret_in     (ret_in),
    .cfg_vld    (cfg_vld),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .fence_done (fence_done),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out)
  );

  // A rogue sender also sends stale keys in every cycle with ready low; the
  // port must drop them.
  assign port_vld = key_vld | ({2{rogue}} & ~key_rdy);

  // ERRORS AND PHASES
  int    errors       = 0;
  int    phase_errors = 0;
  int    phases_passed = 0;
  int    phases_failed = 0;
  string phase_name   = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d [%s]: %s", cycle, phase_name, message);
    end
  endfunction

  task automatic phase_begin(string name);
    phase_name   = name;
    phase_errors = errors;
  endtask

  task automatic phase_end();
    if (errors == phase_errors) begin
      phases_passed++;
      $display("PASS %s", phase_name);
    end else begin
      phases_failed++;
      $display("FAIL %s (%0d errors)", phase_name, errors - phase_errors);
    end
  endtask

  // REFERENCE ROOT TABLE AND SCOREBOARD
  root_entry_t       model_root [16];
  bit                outstanding [TAGS];
  int                serial_of [TAGS];
  key_t              sent [TAGS];
  logic [LEAF_W-1:0] expect_leaf [TAGS];
  int                expect_trips [TAGS];
  int                trips [TAGS];
  bit                in_flight [TAGS];
  int                lane_of [TAGS];
  int                ret_cycle [TAGS];
  bit                serial_done [int];
  int                root_read [int];
  int                next_serial = 0;
  int                open_keys = 0;
  int                results = 0;
  int                lane_total [LANES];
  int                reissue_q [LANES][$];
  int                accept_cycle [TAGS];
  int                min_key_latency = 1 << 30;
  int                min_turnaround = 1 << 30;

  function automatic logic [LEAF_W-1:0] error_leaf(logic [2:0] cause);
    return {LEAF_ERR[LEAF_W-1:3], cause};
  endfunction

  // Result and ring trips of a key under the stand-in step.
  function automatic void reference(input key_t k, output logic [LEAF_W-1:0] leaf, output int passes);
    root_entry_t       root;
    int                finish;
    int                stall;
    int                level;
    logic [LEAF_W-1:0] found;
    root   = model_root[k.tsel];
    finish = int'(k.key[4:0]);
    stall  = int'(k.key[12:8]);
    found  = k.key[29:16];
    passes = 1;
    if (!root.valid) begin
      leaf = error_leaf(ERR_TSEL);
      return;
    end
    if (k.af[1] || k.af != root.af) begin
      leaf = error_leaf(ERR_FAMILY);
      return;
    end
    leaf = root.dflt;
    if (root.root == NODE_NONE) begin
      return;
    end
    level = 0;
    for (int p = 1; p <= PASS_LIMIT; p++) begin
      passes = p;
      if (p > stall) begin
        if (level + 4 >= finish) begin
          if (found != '0) begin
            leaf = found;
          end
          return;
        end
        level = level + 4;
      end
      if (k.af == AF_IPV4 && level > 7) begin
        leaf   = error_leaf(ERR_DEPTH);
        passes = p + 1;
        return;
      end
    end
    leaf   = error_leaf(ERR_LIFETIME);
    passes = PASS_LIMIT + 1;
  endfunction

  function automatic lane_rec_t stage_step(lane_rec_t rec, int pass);
    int                finish;
    int                stall;
    logic [LEAF_W-1:0] found;
    if (!rec.vld || rec.node == NODE_NONE) begin
      return rec;
    end
    finish = int'(rec.key[4:0]);
    stall  = int'(rec.key[12:8]);
    found  = rec.key[29:16];
    if (pass <= stall) begin
      return rec;
    end
    if (int'(rec.lvl) + 4 >= finish) begin
      rec.node = NODE_NONE;
      if (found != '0) begin
        rec.leaf = found;
      end
    end else begin
      rec.lvl  = rec.lvl + 4'd4;
      rec.node = (rec.node + 11'd1) & 11'h3FF;
    end
    return rec;
  endfunction

  function automatic void flush_scoreboard();
    for (int t = 0; t < TAGS; t++) begin
      outstanding[t] = 1'b0;
      in_flight[t]   = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_total[l] = 0;
      reissue_q[l].delete();
    end
    open_keys = 0;
  endfunction

  // SENDERS
  key_t send_q [2][$];
  int   credits [2];
  int   tag_seq [2];
  int   sent_count [2];
  bit   measuring = 1'b0;
  int   window_cycles = 0;
  int   window_full = 0;
  int   window_sent [2];

  function automatic logic [TAG_W-1:0] free_tag(int port);
    logic [TAG_W-1:0] tag;
    for (int i = 0; i < TAGS / 2; i++) begin
      tag         = {port[0], 9'(tag_seq[port])};
      tag_seq[port] = (tag_seq[port] + 1) % (TAGS / 2);
      if (!outstanding[tag]) begin
        return tag;
      end
    end
    fail("no free tag");
    return '0;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (key_crd[p] && !key_rdy[p]) begin
        fail($sformatf("port %0d credit while not ready", p));
      end
      if (!key_rdy[p]) begin
        credits[p] = 0;
      end else if (key_crd[p]) begin
        credits[p]++;
      end
      if (credits[p] > CREDITS) begin
        fail($sformatf("port %0d holds %0d credits", p, credits[p]));
      end
      if (rst_n && key_rdy[p] && credits[p] > 0 && send_q[p].size() != 0) begin
        key_t k;
        k     = send_q[p].pop_front();
        k.tag = free_tag(p);
        outstanding[k.tag] = 1'b1;
        serial_of[k.tag]   = next_serial;
        sent[k.tag]        = k;
        trips[k.tag]       = 0;
        in_flight[k.tag]   = 1'b0;
        reference(k, expect_leaf[k.tag], expect_trips[k.tag]);
        next_serial++;
        open_keys++;
        sent_count[p]++;
        if (measuring) begin
          window_sent[p]++;
        end
        credits[p]--;
        key_vld[p]  <= 1'b1;
        key_key[p]  <= k.key;
        key_tag[p]  <= k.tag;
        key_tsel[p] <= k.tsel;
        key_af[p]   <= k.af;
      end else begin
        key_vld[p] <= 1'b0;
      end
    end
  end

  // RING MODEL AND MONITOR
  lane_rec_t ring_q [LANES][DELAY];
  int        solo_issues = 0;
  int        max_total = 0;
  int        max_occupancy = 0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ret_in[l*REC_W +: REC_W] = ring_q[l][DELAY-1];
    end
  end

  always @(posedge clk) begin
    lane_rec_t rec;
    lane_rec_t stepped [LANES];
    int        t;
    int        busy;

    // keys accepted at the ports
    for (int p = 0; p < 2; p++) begin
      if (port_vld[p] && key_rdy[p]) begin
        accept_cycle[key_tag[p]] = cycle;
      end
    end

    // returns
    for (int l = 0; l < LANES; l++) begin
      rec = ring_q[l][DELAY-1];
      if (rst_n && rec.vld) begin
        t = int'(rec.tag);
        in_flight[t] = 1'b0;
        ret_cycle[t] = cycle;
        if (rec.node != NODE_NONE) begin
          reissue_q[l].push_back(t);
        end
        if (rec.node == NODE_NONE) begin
          if (!outstanding[t]) begin
            fail($sformatf("result for tag %0d that is not outstanding", t));
          end else begin
            if (rec.leaf != expect_leaf[t]) begin
              fail($sformatf("tag %0d leaf %h expected %h", t, rec.leaf, expect_leaf[t]));
            end
            if (trips[t] != expect_trips[t]) begin
              fail($sformatf("tag %0d made %0d trips, expected %0d", t, trips[t], expect_trips[t]));
            end
            if (rec.key != sent[t].key) begin
              fail($sformatf("tag %0d key changed", t));
            end
            outstanding[t] = 1'b0;
            serial_done[serial_of[t]] = 1'b1;
            open_keys--;
            results++;
            lane_total[l]--;
          end
        end
      end
    end

    // issues
    busy = 0;
    for (int l = 0; l < LANES; l++) begin
      rec = lane_out[l*REC_W +: REC_W];
      busy += int'(rec.vld);
    end
    for (int l = 0; l < LANES; l++) begin
      rec        = lane_out[l*REC_W +: REC_W];
      stepped[l] = rec;
      if (rst_n && rec.vld) begin
        t = int'(rec.tag);
        if (!outstanding[t]) begin
          fail($sformatf("lane %0d issues tag %0d that is not outstanding", l, t));
        end
        if (in_flight[t]) begin
          fail($sformatf("tag %0d issued while in flight", t));
        end
        if (trips[t] == 0) begin
          if (rec.lvl != '0 || rec.key != sent[t].key || rec.tag != sent[t].tag) begin
            fail($sformatf("new walk %0d malformed", t));
          end
          lane_of[t] = l;
          lane_total[l]++;
          if (cycle - accept_cycle[t] < min_key_latency) begin
            min_key_latency = cycle - accept_cycle[t];
          end
        end else if (lane_of[t] != l) begin
          fail($sformatf("tag %0d moved from lane %0d to %0d", t, lane_of[t], l));
        end else if (reissue_q[l].size() == 0 || reissue_q[l].pop_front() != t) begin
          fail($sformatf("lane %0d reissues tag %0d out of FIFO order", l, t));
        end else if (cycle - ret_cycle[t] < min_turnaround) begin
          min_turnaround = cycle - ret_cycle[t];
        end
        if (trips[t] >= PASS_SOLO && rec.node != NODE_NONE) begin
          solo_issues++;
          if (busy != 1) begin
            fail($sformatf("tag %0d after %0d passes issued with %0d other lanes", t, trips[t], busy - 1));
          end
        end
        trips[t]++;
        in_flight[t] = 1'b1;
        stepped[l]   = stage_step(rec, trips[t]);
      end
    end
    if (measuring) begin
      window_cycles++;
      window_full += int'(busy == LANES);
    end

    // ring
    for (int l = 0; l < LANES; l++) begin
      for (int k = DELAY - 1; k > 0; k--) begin
        ring_q[l][k] <= ring_q[l][k-1];
        if (!rst_n) begin
          ring_q[l][k].vld <= 1'b0;
        end
      end
      ring_q[l][0] <= stepped[l];
      if (!rst_n) begin
        ring_q[l][0].vld <= 1'b0;
      end
    end

    // admission
    for (int l = 0; l < LANES; l++) begin
      if (lane_total[l] > LIMIT) begin
        fail($sformatf("lane %0d holds %0d walks", l, lane_total[l]));
      end
      if (lane_total[l] > max_total) begin
        max_total = lane_total[l];
      end
    end
  end

  // FIFO OCCUPANCY
  int occupancy [LANES];

  always_comb begin
    occupancy[0] = int'(7'(dut.u_fifo0.write_ptr_q - dut.u_fifo0.read_ptr_q)) + int'(dut.u_fifo0.rd_vld_q) + int'(dut.u_fifo0.head_q.rec.vld);
    occupancy[1] = int'(7'(dut.u_fifo1.write_ptr_q - dut.u_fifo1.read_ptr_q)) + int'(dut.u_fifo1.rd_vld_q) + int'(dut.u_fifo1.head_q.rec.vld);
    occupancy[2] = int'(7'(dut.u_fifo2.write_ptr_q - dut.u_fifo2.read_ptr_q)) + int'(dut.u_fifo2.rd_vld_q) + int'(dut.u_fifo2.head_q.rec.vld);
    occupancy[3] = int'(7'(dut.u_fifo3.write_ptr_q - dut.u_fifo3.read_ptr_q)) + int'(dut.u_fifo3.rd_vld_q) + int'(dut.u_fifo3.head_q.rec.vld);
  end

  // The prefetch keeps the head valid while two or more walks wait behind it.
  logic [LANES-1:0] fifo_head;

  assign fifo_head = {dut.u_fifo3.head_q.rec.vld, dut.u_fifo2.head_q.rec.vld, dut.u_fifo1.head_q.rec.vld, dut.u_fifo0.head_q.rec.vld};

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (occupancy[l] > max_occupancy) begin
        max_occupancy = occupancy[l];
      end
      if (rst_n && occupancy[l] >= 3 && !fifo_head[l]) begin
        fail($sformatf("lane %0d FIFO holds %0d walks with no head", l, occupancy[l]));
      end
    end
  end

  // ARBITER RULES
  logic [1:0]       cand_valid;
  logic [1:0]       cand_aged;
  logic [1:0]       cand_fresh;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_aged;
  logic [LANES-1:0] head_solo;
  logic [LANES-1:0] admit;
  logic [LANES-1:0] new0;
  logic [LANES-1:0] new1;
  logic [LANES-1:0] reissue;
  int               head_start [2];
  int               max_new_wait = 0;
  int               max_head_age = 0;
  int               aged_new_wins = 0;
  int               aged_reissues = 0;

  assign cand_valid = {dut.u_arb.cand_rec[1].vld, dut.u_arb.cand_rec[0].vld};
  assign cand_aged  = dut.u_arb.cand_aged;
  assign cand_fresh = dut.u_arb.cand_fresh;
  assign head_valid = dut.u_arb.head_valid;
  assign head_aged  = dut.u_arb.head_aged;
  assign head_solo  = dut.u_arb.head_solo;
  assign admit      = dut.u_arb.admit;
  assign new0       = dut.u_arb.select_new0;
  assign new1       = dut.u_arb.select_new1;
  assign reissue    = dut.u_arb.select_head;

  function automatic int lane_index(logic [LANES-1:0] onehot);
    for (int l = 0; l < LANES; l++) begin
      if (onehot[l]) begin
        return l;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    logic             any_solo;
    logic [LANES-1:0] other;
    int               wait_cycles;
    int               age;
    int               t;
    int               older;
    if (rst_n && dut.reset_n_q) begin
      any_solo = |(head_valid & head_solo);

      // new-key head age
      for (int p = 0; p < 2; p++) begin
        if (cand_fresh[p]) begin
          head_start[p] = cycle;
          root_read[serial_of[dut.u_arb.cand_rec[p].tag]] = cycle - 1;
        end
        if (cand_valid[p]) begin
          wait_cycles = cycle - head_start[p];
          if (cand_aged[p] != (wait_cycles >= AGE_NEW)) begin
            fail($sformatf("port %0d aged flag %0d after %0d cycles", p, cand_aged[p], wait_cycles));
          end
          if (wait_cycles > max_new_wait) begin
            max_new_wait = wait_cycles;
          end
        end
      end

      // reissue head age, counted from the cycle of the FIFO write
      for (int l = 0; l < LANES; l++) begin
        if (head_valid[l]) begin
          t   = int'(dut.u_arb.head_rec[l].tag);
          age = cycle - (ret_cycle[t] + 1);
          if (head_aged[l] != (age >= AGE_RE)) begin
            fail($sformatf("lane %0d aged flag %0d at age %0d", l, head_aged[l], age));
          end
          if (age > max_head_age) begin
            max_head_age = age;
          end
        end
      end

      if (any_solo) begin
        if ($countones(reissue) != 1 || (reissue & head_valid & head_solo) == '0 || (new0 | new1) != '0) begin
          fail("solo cycle with other lanes");
        end
      end else begin
        for (int l = 0; l < LANES; l++) begin
          // an aged reissue always goes
          if (head_valid[l] && head_aged[l] && !reissue[l]) begin
            fail($sformatf("aged reissue on lane %0d held back", l));
          end
          if (head_valid[l] && head_aged[l]) begin
            aged_reissues++;
          end
          // a new key displaces a reissue only when aged and the reissue is not
          if ((new0[l] || new1[l]) && head_valid[l]) begin
            if ((new0[l] && !cand_aged[0]) || (new1[l] && !cand_aged[1]) || head_aged[l]) begin
              fail($sformatf("new key displaced a reissue on lane %0d", l));
            end
            aged_new_wins++;
          end
          if (!admit[l] && (new0[l] || new1[l])) begin
            fail($sformatf("new key on lane %0d past the admission limit", l));
          end
          if (head_valid[l] && !reissue[l] && !new0[l] && !new1[l]) begin
            fail($sformatf("lane %0d left empty with a reissue", l));
          end
        end
        // a key left waiting had no lane open to it
        for (int p = 0; p < 2; p++) begin
          other = (p == 0) ? new1 : new0;
          if (cand_valid[p] && ((p == 0) ? new0 : new1) == '0) begin
            for (int l = 0; l < LANES; l++) begin
              if (admit[l] && !other[l] && !(head_valid[l] && (head_aged[l] || !cand_aged[p]))) begin
                fail($sformatf("port %0d key waits with lane %0d open", p, l));
              end
            end
          end
        end
        // the key that has waited longer takes the lower lane
        if (new0 != '0 && new1 != '0) begin
          older = (cycle - head_start[1] > cycle - head_start[0]) ? 1 : 0;
          if ((older == 0) != (lane_index(new0) < lane_index(new1))) begin
            fail("port order");
          end
        end
      end
    end
  end

  // READY AND INITIAL CREDITS
  int  reset_fall = -1;
  int  rdy_rise [2];
  logic [1:0] rdy_seen;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n && reset_fall >= 0 && cycle >= reset_fall + 3 && key_rdy[p]) begin
        fail($sformatf("port %0d ready 3 cycles into reset", p));
      end
      if (key_rdy[p] && !rdy_seen[p]) begin
        rdy_rise[p] = cycle;
      end
      if (rdy_rise[p] >= 0 && cycle > rdy_rise[p] && cycle <= rdy_rise[p] + CREDITS && !key_crd[p]) begin
        fail($sformatf("port %0d initial credit missing %0d cycles after ready", p, cycle - rdy_rise[p]));
      end
      rdy_seen[p] = key_rdy[p];
    end
  end

  // FENCE CHECKS
  // A fence on the config bus in cycle f flips the epoch at the end of
  // cycle f + 4, so every walk whose root entry was read by then must end first.
  localparam int FLIP_AFTER = 4;

  typedef struct {
    int fence_cycle;
  } fence_t;

  int fence_floor = 0;

  fence_t fence_q [$];
  logic [1:0] fence_seen;
  int     fences_done = 0;
  int     max_fence_cycles = 0;
  int     min_fence_cycles = 1 << 30;

  function automatic logic [1:0] gray_next(logic [1:0] gray);
    return {gray[0], !gray[1]};
  endfunction

  always @(posedge clk) begin
    fence_t f;
    if (!rst_n) begin
      fence_seen = 2'b00;
      fence_q.delete();
    end else begin
      if (cfg_vld && cfg_addr[CFG_ADDR_W-1 -: 2] == CFG_FENCE) begin
        f.fence_cycle = cycle;
        fence_q.push_back(f);
      end
      if (fence_done != fence_seen) begin
        if (fence_done != gray_next(fence_seen)) begin
          fail($sformatf("fence_done moved from %b to %b", fence_seen, fence_done));
        end
        if (fence_q.size() == 0) begin
          fail("fence completed with none pending");
        end else begin
          f = fence_q.pop_front();
          for (int serial = fence_floor; serial < next_serial; serial++) begin
            if (root_read.exists(serial) && root_read[serial] <= f.fence_cycle + FLIP_AFTER && !serial_done.exists(serial)) begin
              fail($sformatf("fence of cycle %0d completed before key %0d (root read in cycle %0d) ended", f.fence_cycle, serial, root_read[serial]));
            end
          end
          if (cycle - f.fence_cycle > max_fence_cycles) begin
            max_fence_cycles = cycle - f.fence_cycle;
          end
          if (cycle - f.fence_cycle < min_fence_cycles) begin
            min_fence_cycles = cycle - f.fence_cycle;
          end
        end
        fences_done++;
        fence_seen = fence_done;
      end
    end
  end

  // STIMULUS HELPERS
  task automatic step(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic write_root(int entry, bit valid, logic [1:0] af, logic [NODE_W-1:0] root, logic [LEAF_W-1:0] dflt);
    @(posedge clk);
    cfg_vld   <= 1'b1;
    cfg_addr  <= {CFG_ROOT, 10'd0, 4'(entry)};
    cfg_wdata <= {36'd0, valid, af, root, dflt};
    model_root[entry] = '{valid: valid, af: af, root: root, dflt: dflt};
    @(posedge clk);
    cfg_vld <= 1'b0;
  endtask

  task automatic send_fence();
    cfg_vld   <= 1'b1;
    cfg_addr  <= {CFG_FENCE, 14'd0};
    cfg_wdata <= '0;
    @(posedge clk);
    cfg_vld <= 1'b0;
  endtask

  task automatic configure();
    write_root(0, 1'b1, AF_IPV4, 11'h005, 14'h0010);
    write_root(1, 1'b1, AF_IPV6, 11'h009, 14'h0020);
    write_root(2, 1'b1, AF_IPV4, NODE_NONE, 14'h0033);
    write_root(4, 1'b1, 2'd2, 11'h003, 14'h0044);
    write_root(5, 1'b0, AF_IPV4, 11'h006, 14'h0055);
    step(2);
  endtask

  function automatic key_t make_key(int tsel, logic [1:0] af, int finish, int stall, logic [LEAF_W-1:0] found);
    key_t k;
    k.key        = {$urandom, $urandom, $urandom, $urandom};
    k.key[4:0]   = 5'(finish);
    k.key[12:8]  = 5'(stall);
    k.key[29:16] = found;
    k.tag        = '0;
    k.tsel       = 4'(tsel);
    k.af         = af;
    return k;
  endfunction

  function automatic logic [LEAF_W-1:0] some_leaf();
    return LEAF_W'(1 + ($urandom % 32'h3FF0));
  endfunction

  task automatic queue_keys(int port, int count, int tsel, logic [1:0] af, int finish, int stall);
    for (int i = 0; i < count; i++) begin
      send_q[port].push_back(make_key(tsel, af, finish, stall, some_leaf()));
    end
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    while ((open_keys != 0 || send_q[0].size() != 0 || send_q[1].size() != 0 || fence_q.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (open_keys != 0 || fence_q.size() != 0) begin
      fail($sformatf("drain: %0d keys and %0d fences open after %0d cycles", open_keys, fence_q.size(), limit));
    end
    step(30);
  endtask

  task automatic measure(logic [1:0] port_mask, int cycles);
    int seen_full;
    int seen_cycles;
    window_cycles  = 0;
    window_full    = 0;
    window_sent[0] = 0;
    window_sent[1] = 0;
    measuring      = 1'b1;
    step(cycles);
    measuring = 1'b0;
    seen_full   = window_full;
    seen_cycles = window_cycles;
    $display("FIGURE %s: lanes full %0d of %0d cycles, keys sent %0d and %0d", phase_name, seen_full, seen_cycles, window_sent[0], window_sent[1]);
    if (seen_full != seen_cycles) begin
      fail("lanes not all filled");
    end
    for (int p = 0; p < 2; p++) begin
      if (port_mask[p] && window_sent[p] != seen_cycles) begin
        fail($sformatf("port %0d sent %0d keys in %0d cycles", p, window_sent[p], seen_cycles));
      end
    end
  endtask

  task automatic reset_device(int cycles);
    rst_n <= 1'b0;
    @(posedge clk);
    reset_fall = cycle;
    send_q[0].delete();
    send_q[1].delete();
    flush_scoreboard();
    fence_floor = next_serial;
    for (int e = 0; e < 16; e++) begin
      model_root[e].valid = 1'b0;
    end
    rdy_rise[0] = -1;
    rdy_rise[1] = -1;
    step(cycles - 1);
    rst_n <= 1'b1;
    @(posedge clk);
    reset_fall = -1;
  endtask

  function automatic void check_credits();
    for (int p = 0; p < 2; p++) begin
      if (credits[p] != CREDITS) begin
        fail($sformatf("port %0d holds %0d credits at rest", p, credits[p]));
      end
    end
  endfunction

  // TEST SEQUENCE
  initial begin
    key_vld   = '0;
    cfg_vld   = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    credits   = '{0, 0};
    rdy_seen  = '0;
    rdy_rise  = '{-1, -1};
    flush_scoreboard();
    for (int e = 0; e < 16; e++) begin
      model_root[e] = '0;
    end

    // reset, ready and the initial credits
    phase_begin("reset and credits");
    reset_device(16);
    step(20);
    if (key_rdy != 2'b11) begin
      fail("ports not ready after reset");
    end
    check_credits();
    phase_end();

    phase_begin("admission and results");
    configure();
    send_q[0].push_back(make_key(0, AF_IPV4, 8, 0, 14'h0123));
    send_q[0].push_back(make_key(0, AF_IPV4, 8, 0, 14'h0000));
    send_q[0].push_back(make_key(0, AF_IPV4, 4, 0, 14'h0456));
    send_q[1].push_back(make_key(1, AF_IPV6, 16, 0, 14'h0321));
    send_q[1].push_back(make_key(3, AF_IPV4, 8, 0, 14'h0001));
    send_q[1].push_back(make_key(5, AF_IPV4, 8, 0, 14'h0001));
    send_q[0].push_back(make_key(0, AF_IPV6, 8, 0, 14'h0001));
    send_q[0].push_back(make_key(0, 2'd2, 8, 0, 14'h0001));
    send_q[1].push_back(make_key(4, AF_IPV4, 8, 0, 14'h0001));
    send_q[1].push_back(make_key(4, 2'd2, 8, 0, 14'h0001));
    send_q[0].push_back(make_key(2, AF_IPV4, 8, 0, 14'h0777));
    drain(400);
    check_credits();
    phase_end();

    phase_begin("depth error");
    send_q[0].push_back(make_key(0, AF_IPV4, 12, 0, 14'h0123));
    send_q[1].push_back(make_key(0, AF_IPV4, 9, 0, 14'h0124));
    send_q[1].push_back(make_key(1, AF_IPV6, 16, 1, 14'h0125));
    drain(400);
    phase_end();

    phase_begin("solo and lifetime");
    solo_issues = 0;
    send_q[0].push_back(make_key(1, AF_IPV6, 16, 9, 14'h0200));
    send_q[1].push_back(make_key(1, AF_IPV6, 16, 31, 14'h0201));
    send_q[0].push_back(make_key(0, AF_IPV4, 8, 31, 14'h0202));
    send_q[1].push_back(make_key(0, AF_IPV4, 12, 30, 14'h0203));
    queue_keys(0, 300, 0, AF_IPV4, 8, 0);
    queue_keys(1, 300, 1, AF_IPV6, 16, 0);
    drain(3000);
    $display("FIGURE %s: %0d solo issues", phase_name, solo_issues);
    if (solo_issues < 3 * (PASS_LIMIT - PASS_SOLO)) begin
      fail("too few solo issues");
    end
    phase_end();

    phase_begin("full rate IPv4");
    queue_keys(0, 1500, 0, AF_IPV4, 8, 0);
    queue_keys(1, 1500, 0, AF_IPV4, 8, 0);
    step(100);
    measure(2'b11, 1200);
    drain(1000);
    check_credits();
    phase_end();

    phase_begin("full rate IPv6");
    queue_keys(0, 1500, 1, AF_IPV6, 16, 0);
    step(150);
    measure(2'b01, 1200);
    drain(1000);
    check_credits();
    phase_end();

    phase_begin("overload and ages");
    max_new_wait  = 0;
    max_head_age  = 0;
    max_total     = 0;
    aged_new_wins = 0;
    aged_reissues = 0;
    queue_keys(0, 1500, 1, AF_IPV6, 16, 4);
    queue_keys(1, 1500, 1, AF_IPV6, 16, 4);
    drain(20000);
    check_credits();
    $display("FIGURE %s: longest head wait %0d new, %0d reissue; aged new keys won %0d; aged reissue cycles %0d; most walks in a lane %0d; FIFO occupancy %0d",
             phase_name, max_new_wait, max_head_age, aged_new_wins, aged_reissues, max_total, max_occupancy);
    if (aged_new_wins == 0) begin
      fail("no new key aged past a reissue");
    end
    if (EXPECT_LIMIT && max_total != LIMIT) begin
      fail("admission limit never reached");
    end
    if (EXPECT_AGED && aged_reissues == 0) begin
      fail("no reissue aged");
    end
    phase_end();

    phase_begin("fence");
    step(5);
    send_fence();
    step(20);
    if (fences_done != 1) begin
      fail("idle fence did not complete");
    end
    send_q[1].push_back(make_key(1, AF_IPV6, 16, 12, 14'h0300));
    step(40);
    queue_keys(0, 400, 0, AF_IPV4, 8, 0);
    step(20);
    send_fence();
    step(10);
    send_fence();
    send_fence();
    send_fence();
    drain(2000);
    if (fences_done != 5) begin
      fail($sformatf("%0d fences completed, expected 5", fences_done));
    end
    // a lone key whose root read falls on each cycle around the flip
    for (int offset = 0; offset < 8; offset++) begin
      send_fence();
      step(offset);
      send_q[0].push_back(make_key(1, AF_IPV6, 16, 1, 14'h0301));
      drain(400);
    end
    if (fences_done != 13) begin
      fail($sformatf("%0d fences completed, expected 13", fences_done));
    end
    $display("FIGURE %s: fence command to fence_done %0d to %0d cycles", phase_name, min_fence_cycles, max_fence_cycles);
    phase_end();

    phase_begin("reset in traffic");
    queue_keys(0, 400, 0, AF_IPV4, 8, 0);
    queue_keys(1, 400, 1, AF_IPV6, 16, 3);
    step(150);
    rogue = 1'b1;
    reset_device(16);
    step(20);
    rogue = 1'b0;
    if (key_rdy != 2'b11) begin
      fail("ports not ready after reset");
    end
    check_credits();
    send_q[0].push_back(make_key(0, AF_IPV4, 8, 0, 14'h0123));
    drain(200);
    configure();
    queue_keys(0, 300, 0, AF_IPV4, 8, 0);
    queue_keys(1, 300, 1, AF_IPV6, 16, 0);
    drain(2000);
    check_credits();
    phase_end();

    // budgets: key input register plus 2 cycles to the lane-out register, and
    // at most 3 cycles from the return register (one after ret_in) to it
    $display("FIGURE latency: key at the port to lane_out %0d cycles, ret_in to lane_out %0d cycles", min_key_latency, min_turnaround);
    if (min_key_latency > 3 || min_turnaround > 4) begin
      fail("latency budget");
    end
    $display("FIGURE results %0d, keys sent %0d and %0d", results, sent_count[0], sent_count[1]);
    $display("fe: %0d passed, %0d failed", phases_passed, phases_failed);
    if (phases_failed != 0) begin
      $fatal(1, "lpm_fe unit testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
