// Unit testbench of the walk stage against a cycle reference model.
module lpm_stage_tb;
  import lpm_pkg::*;

  localparam int RANDOM_CYCLES = 4000;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [1:0]            stage_id;
  logic [RING_W-1:0]     ring_in;
  logic [RING_W-1:0]     ring_out;
  logic [RING_W-1:0]     ret_in;
  logic [RING_W-1:0]     ret_out;
  logic                  cfg_vld;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [WORD_W-1:0]     cfg_wdata;
  logic                  scan_out;

  always #5 clk = ~clk;

  lpm_stage dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .stage_id  (stage_id),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .ret_in    (ret_in),
    .ret_out   (ret_out),
    .cfg_vld   (cfg_vld),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .scan_en   (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out)
  );

  // REFERENCE STATE
  logic [WORD_W-1:0] model_mem [2048];
  int                model_last [BANKS];
  int                cycle;
  int                errors;
  int                checks;
  int                served;
  int                lost;
  int                merged;
  int                outcome [9];
  bit                checking;

  typedef struct packed {
    int                due;
    lane_rec_t [LANES-1:0] rec;
  } expect_t;

  expect_t ring_expect [$];
  expect_t ret_expect [$];

  // NODE WORDS
  function automatic logic [63:0] make_word(input logic [15:0] ext_map, input logic [14:0] int_map,
                                            input logic [10:0] child_base, input logic [13:0] leaf_base,
                                            input bit end_node, input bit valid, input logic [4:0] spare = '0);
    node_word_t word;
    word = '0;
    word.spare = spare;
    word.ext_map = ext_map;
    word.int_map = int_map;
    word.child_base = child_base;
    word.leaf_base = leaf_base;
    word.end_node = end_node;
    word.valid = valid;
    word.parity = ^word;
    return word;
  endfunction

  function automatic logic [15:0] bits(input int a = -1, input int b = -1, input int c = -1, input int d = -1);
    logic [15:0] value;
    value = '0;
    if (a >= 0) value[a] = 1'b1;
    if (b >= 0) value[b] = 1'b1;
    if (c >= 0) value[c] = 1'b1;
    if (d >= 0) value[d] = 1'b1;
    return value;
  endfunction

  function automatic logic [127:0] key_for(input int lvl, input logic [3:0] nibble, input logic [127:0] fill);
    logic [127:0] key;
    key = fill;
    key[127 - 4 * lvl -: 4] = nibble;
    return key;
  endfunction

  // STEP REFERENCE
  function automatic lane_rec_t ref_step(input lane_rec_t rec, input logic [63:0] raw);
    node_word_t word;
    lane_rec_t  next;
    int         lvl;
    int         nibble;
    int         best;
    int         int_leaf;
    int         end_leaf;
    int         child;
    int         ext_below;
    int         int_all;
    bit         ext_hit;
    int         cause;
    word = raw;
    next = rec;
    lvl = rec.lvl;
    nibble = rec.key[127 - 4 * lvl -: 4];
    cause = -1;

    best = -1;
    for (int j = 3; j >= 0; j--) begin
      int index;
      index = (1 << j) - 1 + (nibble >> (4 - j));
      if (best < 0 && word.int_map[index]) best = index;
    end
    int_leaf = word.leaf_base;
    for (int k = 0; k < best; k++) int_leaf += word.int_map[k];
    int_all = 0;
    for (int k = 0; k < 15; k++) int_all += word.int_map[k];
    ext_below = 0;
    for (int k = 0; k < nibble; k++) ext_below += word.ext_map[k];
    ext_hit = word.ext_map[nibble];
    end_leaf = word.leaf_base + int_all + ext_below;
    child = word.child_base + ext_below;

    if (^raw) begin
      cause = ERR_PARITY;
    end else if (!word.valid) begin
      cause = ERR_UNALLOC;
    end else if (word.end_node) begin
      if (ext_hit) begin
        if (end_leaf == 0 || end_leaf >= 'h3FF8) cause = ERR_POINTER;
        else next.leaf = end_leaf;
      end else if (best >= 0) begin
        if (int_leaf == 0 || int_leaf >= 'h3FF8) cause = ERR_POINTER;
        else next.leaf = int_leaf;
      end
      next.node = NODE_NONE;
    end else begin
      if (best >= 0) begin
        if (int_leaf == 0 || int_leaf >= 'h3FF8) cause = ERR_POINTER;
        else next.leaf = int_leaf;
      end
      next.node = NODE_NONE;
      if (ext_hit) begin
        if (lvl == 15) begin
          if (cause < 0) cause = ERR_DEPTH;
        end else if (child >= 'h7FF) begin
          cause = ERR_POINTER;
        end else begin
          next.node = child;
          next.lvl = lvl + 1;
        end
      end
    end

    if (cause >= 0) begin
      next.lvl = rec.lvl;
      next.node = NODE_NONE;
      next.leaf = LEAF_ERR | cause;
    end
    return next;
  endfunction

  // CYCLE MODEL
  // Inputs change on the falling edge, so the model samples them on the rising edge like the design.
  always @(posedge clk) begin
    lane_rec_t [LANES-1:0] rec;
    lane_rec_t [LANES-1:0] next;
    expect_t               item;
    bit                    request [LANES];
    bit                    win [LANES];
    bit                    cfg_write;
    int                    cfg_node;
    cycle++;
    rec = ring_in;
    next = rec;
    cfg_write = cfg_vld && cfg_addr[15:14] == CFG_NODE && cfg_addr[12:11] == stage_id;
    cfg_node = cfg_addr[10:0];

    for (int l = 0; l < LANES; l++) begin
      request[l] = rec[l].vld && rec[l].node != NODE_NONE && rec[l].lvl[1:0] == stage_id;
      win[l] = 1'b0;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (!(cfg_write && cfg_node % BANKS == b)) begin
        for (int k = 1; k <= LANES; k++) begin
          int l;
          l = (model_last[b] + k) % LANES;
          if (request[l] && rec[l].node % BANKS == b) begin
            win[l] = 1'b1;
            model_last[b] = l;
            break;
          end
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      bit hit;
      hit = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (win[m] && request[l] && rec[m].node == rec[l].node) hit = 1'b1;
      end
      if (hit) begin
        next[l] = ref_step(rec[l], model_mem[rec[l].node]);
        served++;
        if (next[l].leaf >= LEAF_ERR && next[l].leaf != rec[l].leaf) outcome[next[l].leaf[2:0]]++;
        else if (next[l].node != NODE_NONE) outcome[8]++;
        else outcome[7]++;
        if (!win[l]) merged++;
      end else if (request[l]) begin
        lost++;
      end
    end

    if (cfg_write) model_mem[cfg_node] = cfg_wdata;

    item.due = cycle + STAGE_CYCLES;
    item.rec = next;
    ring_expect.push_back(item);
    item.due = cycle;
    item.rec = ret_in;
    ret_expect.push_back(item);
  end

  // OUTPUT CHECKS
  // An empty slot must hold the data of the register, which is loaded only for valid slots.
  lane_rec_t [LANES-1:0] ring_before;
  lane_rec_t [LANES-1:0] ret_before;
  bit                    have_before;

  function automatic bit same(input lane_rec_t expected, input lane_rec_t actual);
    if (expected.vld !== actual.vld) return 1'b0;
    if (!expected.vld) return 1'b1;
    return expected === actual;
  endfunction

  function automatic bit held(input lane_rec_t earlier, input lane_rec_t actual);
    earlier.vld = 1'b0;
    actual.vld = 1'b0;
    return earlier === actual;
  endfunction

  always @(negedge clk) begin
    lane_rec_t [LANES-1:0] actual;
    while (ring_expect.size() > 0 && ring_expect[0].due <= cycle) begin
      actual = ring_out;
      if (checking && ring_expect[0].due == cycle) begin
        for (int l = 0; l < LANES; l++) begin
          checks++;
          if (!same(ring_expect[0].rec[l], actual[l])) begin
            errors++;
            $display("ERROR cycle %0d ring lane %0d expected %h got %h", cycle, l, ring_expect[0].rec[l], actual[l]);
          end
          if (have_before && !actual[l].vld && !held(ring_before[l], actual[l])) begin
            errors++;
            $display("ERROR cycle %0d ring lane %0d empty slot did not hold its data", cycle, l);
          end
        end
      end
      void'(ring_expect.pop_front());
    end
    while (ret_expect.size() > 0 && ret_expect[0].due <= cycle) begin
      actual = ret_out;
      if (checking && ret_expect[0].due == cycle) begin
        for (int l = 0; l < LANES; l++) begin
          checks++;
          if (!same(ret_expect[0].rec[l], actual[l])) begin
            errors++;
            $display("ERROR cycle %0d return lane %0d expected %h got %h", cycle, l, ret_expect[0].rec[l], actual[l]);
          end
          if (have_before && !actual[l].vld && !held(ret_before[l], actual[l])) begin
            errors++;
            $display("ERROR cycle %0d return lane %0d empty slot did not hold its data", cycle, l);
          end
        end
      end
      void'(ret_expect.pop_front());
    end
    ring_before = ring_out;
    ret_before = ret_out;
    have_before = checking;
    if (checking && scan_out !== 1'b0) begin
      errors++;
      $display("ERROR scan_out not 0");
    end
  end

  // DRIVERS
  lane_rec_t [LANES-1:0] drive;

  task automatic idle();
    cfg_vld = 1'b0;
    drive = '0;
    ring_in = drive;
    ret_in = '0;
  endtask

  task automatic step_cycle();
    @(negedge clk);
    idle();
  endtask

  function automatic lane_rec_t walk(input int lvl, input int node, input int leaf, input logic [3:0] nibble);
    lane_rec_t rec;
    rec.key = key_for(lvl, nibble, {$urandom, $urandom, $urandom, $urandom});
    rec.tag = 10'($urandom);
    rec.vld = 1'b1;
    rec.lvl = 4'(lvl);
    rec.node = 11'(node);
    rec.leaf = 14'(leaf);
    return rec;
  endfunction

  task automatic write_node(input int stage, input int node, input logic [63:0] word);
    cfg_vld = 1'b1;
    cfg_addr = {CFG_NODE, 1'b0, 2'(stage), 11'(node)};
    cfg_wdata = word;
  endtask

  // Checks one lane three cycles after the records were driven, against values worked out by hand.
  lane_rec_t hand [LANES];
  bit        hand_check [LANES];

  task automatic expect_lane(input int l, input lane_rec_t rec);
    hand[l] = rec;
    hand_check[l] = 1'b1;
  endtask

  task automatic one_shot();
    @(negedge clk);
    ring_in = drive;
    @(negedge clk);
    idle();
    repeat (STAGE_CYCLES) @(negedge clk);
    begin
      lane_rec_t [LANES-1:0] actual;
      actual = ring_out;
      for (int l = 0; l < LANES; l++) begin
        if (hand_check[l]) begin
          checks++;
          if (!same(hand[l], actual[l])) begin
            errors++;
            $display("ERROR hand check lane %0d expected lvl %h node %h leaf %h got lvl %h node %h leaf %h",
                     l, hand[l].lvl, hand[l].node, hand[l].leaf, actual[l].lvl, actual[l].node, actual[l].leaf);
          end
        end
        hand_check[l] = 1'b0;
      end
    end
  endtask

  function automatic lane_rec_t moved(input lane_rec_t rec, input int lvl, input int node, input int leaf);
    lane_rec_t next;
    next = rec;
    next.lvl = 4'(lvl);
    next.node = 11'(node);
    next.leaf = 14'(leaf);
    return next;
  endfunction

  // NODES OF THE DIRECTED TESTS
  localparam int NODE_A   = 'h010;   // row 2, bank 0
  localparam int NODE_B   = 'h0A0;   // row 20, bank 0
  localparam int NODE_E   = 'h031;   // end node
  localparam int NODE_M   = 'h03A;   // end node, no internal prefix of length 0
  localparam int NODE_P   = 'h042;   // bad parity
  localparam int NODE_U   = 'h053;   // not valid
  localparam int NODE_C1  = 'h064;   // child sum carries
  localparam int NODE_C2  = 'h075;   // child sum is 0x7FF
  localparam int NODE_L0  = 'h086;   // leaf sum 0
  localparam int NODE_L1  = 'h097;   // leaf sum 0x3FF8
  localparam int NODE_L2  = 'h0C0;   // end leaf sum carries
  localparam int NODE_D   = 'h0B5;   // child at level 15
  localparam int NODE_W   = 'h0D0;   // rewritten in place
  localparam int NODE_S   = 'h0E4;   // end node written with spare bits set

  task automatic load(input int stage, input int node, input logic [63:0] word);
    @(negedge clk);
    idle();
    write_node(stage, node, word);
  endtask

  task automatic load_directed(input int stage);
    load(stage, NODE_A, make_word(bits(3, 5, 9), 15'(bits(0, 1, 4, 12)), 'h020, 'h100, 0, 1));
    load(stage, NODE_B, make_word(bits(), 15'(bits(0)), 'h300, 'h500, 0, 1));
    load(stage, NODE_E, make_word(bits(0, 7, 15), 15'(bits(0, 2)), 'h040, 'h200, 1, 1));
    load(stage, NODE_M, make_word(bits(0), 15'(bits(2)), 'h040, 'h210, 1, 1));
    load(stage, NODE_P, make_word(bits(1), 15'(bits(0)), 'h040, 'h220, 0, 1) ^ 64'h1);
    load(stage, NODE_U, make_word(bits(1), 15'(bits(0)), 'h040, 'h230, 0, 0));
    load(stage, NODE_C1, make_word(bits(1, 2, 3), 15'(bits()), 'h7FE, 'h240, 0, 1));
    load(stage, NODE_C2, make_word(bits(0, 1, 2, 3), 15'(bits()), 'h7FD, 'h250, 0, 1));
    load(stage, NODE_L0, make_word(bits(), 15'(bits(0)), 'h040, 'h000, 0, 1));
    load(stage, NODE_L1, make_word(bits(), 15'(bits(0, 1, 2)), 'h040, 'h3FF6, 0, 1));
    load(stage, NODE_L2, make_word(16'hFFFF, 15'(bits(0, 1)), 'h040, 'h3FFE, 1, 1));
    load(stage, NODE_D, make_word(bits(6), 15'(bits(0)), 'h060, 'h260, 0, 1));
    load(stage, NODE_W, make_word(bits(), 15'(bits(0)), 'h040, 'h270, 0, 1));
    load(stage, NODE_S, make_word(bits(7), 15'(bits(0, 2)), 'h040, 'h2F0, 1, 1, 5'h1F));
    step_cycle();
  endtask

  // DIRECTED TESTS
  task automatic directed(input int stage);
    lane_rec_t rec [LANES];
    int        s0;
    s0 = stage;

    // The first conflict after reset goes to lane 0
    if (stage == 3) begin
      rec[0] = walk(s0, NODE_A, 'h0AB, 4'd5);
      rec[1] = walk(s0, NODE_B, 'h0AB, 4'd0);
      rec[2] = walk(s0, NODE_E, 'h0AB, 4'd7);
      rec[3] = walk(s0, NODE_M, 'h0AB, 4'd0);
      foreach (rec[l]) drive[l] = rec[l];
      expect_lane(0, moved(rec[0], s0 + 1, 'h021, 'h102));
      expect_lane(1, rec[1]);
      expect_lane(2, moved(rec[2], s0, NODE_NONE, 'h203));
      expect_lane(3, moved(rec[3], s0, NODE_NONE, 'h211));
      one_shot();
    end

    // Steps at a node
    idle();
    rec[0] = walk(s0, NODE_A, 'h0AB, 4'd5);
    rec[1] = walk(s0 + 4, NODE_A, 'h0AB, 4'd9);
    rec[2] = walk(s0 + 8, NODE_A, 'h0AB, 4'd10);
    rec[3] = walk(s0, NODE_A, 'h0AB, 4'd0);
    foreach (rec[l]) drive[l] = rec[l];
    expect_lane(0, moved(rec[0], s0 + 1, 'h021, 'h102));
    expect_lane(1, moved(rec[1], s0 + 5, 'h022, 'h100));
    expect_lane(2, moved(rec[2], s0 + 8, NODE_NONE, 'h103));
    expect_lane(3, moved(rec[3], s0, NODE_NONE, 'h101));
    one_shot();

    // End node: external hit, internal hit, miss
    rec[0] = walk(s0, NODE_E, 'h0AB, 4'd7);
    rec[1] = walk(s0, NODE_E, 'h0AB, 4'd8);
    rec[2] = walk(s0, NODE_M, 'h0AB, 4'd4);
    rec[3] = walk(s0 + 4, NODE_M, 'h0AB, 4'd0);
    foreach (rec[l]) drive[l] = rec[l];
    expect_lane(0, moved(rec[0], s0, NODE_NONE, 'h203));
    expect_lane(1, moved(rec[1], s0, NODE_NONE, 'h201));
    expect_lane(2, moved(rec[2], s0, NODE_NONE, 'h0AB));
    expect_lane(3, moved(rec[3], s0 + 4, NODE_NONE, 'h211));
    one_shot();

    // Spare bits set by software are ignored but count in the parity
    rec[0] = walk(s0, NODE_S, 'h0AB, 4'd7);
    rec[1] = walk(s0, NODE_S, 'h0AB, 4'd8);
    rec[2] = walk(s0, NODE_M, 'h0AB, 4'd0);
    rec[3] = walk(s0, NODE_S, 'h0AB, 4'd7);
    rec[3].vld = 1'b0;
    foreach (rec[l]) drive[l] = rec[l];
    expect_lane(0, moved(rec[0], s0, NODE_NONE, 'h2F2));
    expect_lane(1, moved(rec[1], s0, NODE_NONE, 'h2F1));
    expect_lane(2, moved(rec[2], s0, NODE_NONE, 'h211));
    expect_lane(3, rec[3]);
    one_shot();

    // Errors: parity, unallocated, child carry, child 0x7FF
    rec[0] = walk(s0, NODE_P, 'h0AB, 4'd1);
    rec[1] = walk(s0, NODE_U, 'h0AB, 4'd1);
    rec[2] = walk(s0, NODE_C1, 'h0AB, 4'd3);
    rec[3] = walk(s0, NODE_C2, 'h0AB, 4'd2);
    foreach (rec[l]) drive[l] = rec[l];
    expect_lane(0, moved(rec[0], s0, NODE_NONE, LEAF_ERR + ERR_PARITY));
    expect_lane(1, moved(rec[1], s0, NODE_NONE, LEAF_ERR + ERR_UNALLOC));
    expect_lane(2, moved(rec[2], s0, NODE_NONE, LEAF_ERR + ERR_POINTER));
    expect_lane(3, moved(rec[3], s0, NODE_NONE, LEAF_ERR + ERR_POINTER));
    one_shot();

    // Errors: leaf sum 0, leaf sum 0x3FF8, end leaf carry; child 0x7FC is allowed
    rec[0] = walk(s0, NODE_L0, 'h0AB, 4'd6);
    rec[1] = walk(s0, NODE_L1, 'h0AB, 4'd8);
    rec[2] = walk(s0, NODE_L2, 'h0AB, 4'd5);
    rec[3] = walk(s0, NODE_C2, 'h0AB, 4'd1);
    foreach (rec[l]) drive[l] = rec[l];
    expect_lane(0, moved(rec[0], s0, NODE_NONE, LEAF_ERR + ERR_POINTER));
    expect_lane(1, moved(rec[1], s0, NODE_NONE, LEAF_ERR + ERR_POINTER));
    expect_lane(2, moved(rec[2], s0, NODE_NONE, LEAF_ERR + ERR_POINTER));
    expect_lane(3, moved(rec[3], s0 + 1, 'h7FE, 'h0AB));
    one_shot();

    // Depth error at level 15 only when the stage serves it
    if (stage == 3) begin
      rec[0] = walk(15, NODE_D, 'h0AB, 4'd6);
      rec[1] = walk(11, NODE_D, 'h0AB, 4'd6);
      rec[2] = walk(15, NODE_D, 'h0AB, 4'd7);
      rec[3] = walk(7, NODE_E, 'h0AB, 4'd15);
      foreach (rec[l]) drive[l] = rec[l];
      expect_lane(0, moved(rec[0], 15, NODE_NONE, LEAF_ERR + ERR_DEPTH));
      expect_lane(1, moved(rec[1], 12, 'h060, 'h260));
      expect_lane(2, moved(rec[2], 15, NODE_NONE, 'h260));
      expect_lane(3, moved(rec[3], 7, NODE_NONE, 'h204));
      one_shot();
    end

    // Other stages, done walks and empty slots pass unchanged
    rec[0] = walk((s0 + 1) % 16, NODE_A, 'h0AB, 4'd5);
    rec[1] = walk((s0 + 2) % 16, NODE_E, 'h0AB, 4'd7);
    rec[2] = walk(s0, NODE_NONE, 'h123, 4'd5);
    rec[3] = walk(s0, NODE_A, 'h0AB, 4'd5);
    rec[3].vld = 1'b0;
    foreach (rec[l]) drive[l] = rec[l];
    expect_lane(0, rec[0]);
    expect_lane(1, rec[1]);
    expect_lane(2, rec[2]);
    expect_lane(3, rec[3]);
    one_shot();

    // Same node in all lanes: one read serves all
    for (int l = 0; l < LANES; l++) begin
      rec[l] = walk(s0 + 4 * (l % 2), NODE_A, 'h0AB, 4'd5);
      drive[l] = rec[l];
      expect_lane(l, moved(rec[l], s0 + 4 * (l % 2) + 1, 'h021, 'h102));
    end
    one_shot();

    // Two rows of bank 0 in back-to-back cycles: the winner alternates
    begin
      int first;
      int second;
      first = -1;
      for (int k = 1; k <= LANES && first < 0; k++) begin
        if ((model_last[0] + k) % LANES == 1 || (model_last[0] + k) % LANES == 3) first = (model_last[0] + k) % LANES;
      end
      second = (first == 1) ? 3 : 1;
      @(negedge clk);
      drive = '0;
      rec[1] = walk(s0, NODE_A, 'h0AB, 4'd5);
      rec[3] = walk(s0, NODE_B, 'h0AB, 4'd0);
      drive[1] = rec[1];
      drive[3] = rec[3];
      ring_in = drive;
      @(negedge clk);
      rec[1].tag = 10'h155;
      rec[3].tag = 10'h2AA;
      drive[1] = rec[1];
      drive[3] = rec[3];
      ring_in = drive;
      @(negedge clk);
      idle();
      repeat (STAGE_CYCLES - 1) @(negedge clk);
      begin
        lane_rec_t [LANES-1:0] actual;
        lane_rec_t             expected [LANES];
        expected[1] = moved(rec[1], s0 + 1, 'h021, 'h102);
        expected[3] = moved(rec[3], s0, NODE_NONE, 'h500);
        expected[1].tag = 10'h155;
        expected[3].tag = 10'h2AA;
        actual = ring_out;
        checks++;
        // First cycle: the lane after the last winner is served and the other passes.
        if (!(first == 1 ? (actual[1].node == 'h021 && actual[3].node == NODE_B)
                         : (actual[3].node == NODE_NONE && actual[1].node == NODE_A))) begin
          errors++;
          $display("ERROR round robin first cycle, winner should be lane %0d", first);
        end
        @(negedge clk);
        actual = ring_out;
        checks++;
        if (!(second == 1 ? same(expected[1], actual[1]) && actual[3].node == NODE_B
                          : same(expected[3], actual[3]) && actual[1].node == NODE_A)) begin
          errors++;
          $display("ERROR round robin second cycle, winner should be lane %0d", second);
        end
      end
    end

    // Merge with the winner only: lanes 0 and 2 share a row, lane 1 asks another row of the bank
    begin
      int winner;
      winner = -1;
      for (int k = 1; k <= LANES && winner < 0; k++) begin
        if ((model_last[0] + k) % LANES <= 2) winner = (model_last[0] + k) % LANES;
      end
      rec[0] = walk(s0, NODE_A, 'h0AB, 4'd9);
      rec[1] = walk(s0, NODE_B, 'h0AB, 4'd0);
      rec[2] = walk(s0, NODE_A, 'h0AB, 4'd5);
      rec[3] = walk(s0, NODE_E, 'h0AB, 4'd7);
      foreach (rec[l]) drive[l] = rec[l];
      if (winner == 1) begin
        expect_lane(0, rec[0]);
        expect_lane(1, moved(rec[1], s0, NODE_NONE, 'h500));
        expect_lane(2, rec[2]);
      end else begin
        expect_lane(0, moved(rec[0], s0 + 1, 'h022, 'h100));
        expect_lane(1, rec[1]);
        expect_lane(2, moved(rec[2], s0 + 1, 'h021, 'h102));
      end
      expect_lane(3, moved(rec[3], s0, NODE_NONE, 'h203));
      one_shot();
    end

    // Config write beats the lanes of its bank, and a read after the write sees the new word
    @(negedge clk);
    drive = '0;
    rec[0] = walk(s0, NODE_W, 'h0AB, 4'd5);
    rec[1] = walk(s0, NODE_A, 'h0AB, 4'd5);
    rec[2] = walk(s0, NODE_E, 'h0AB, 4'd7);
    drive[0] = rec[0];
    drive[1] = rec[1];
    drive[2] = rec[2];
    write_node(stage, 'h1F0, make_word(bits(), 15'(bits(0)), 'h040, 'h280, 0, 1));
    ring_in = drive;
    @(negedge clk);
    idle();
    write_node(stage, NODE_W, make_word(bits(5), 15'(bits(1)), 'h011, 'h290, 0, 1));
    @(negedge clk);
    idle();
    rec[3] = walk(s0, NODE_W, 'h0AB, 4'd5);
    drive[0] = rec[3];
    ring_in = drive;
    @(negedge clk);
    idle();
    @(negedge clk);
    begin
      lane_rec_t [LANES-1:0] actual;
      actual = ring_out;
      checks++;
      if (!(same(rec[0], actual[0]) && same(rec[1], actual[1]) && same(moved(rec[2], s0, NODE_NONE, 'h203), actual[2]))) begin
        errors++;
        $display("ERROR config write did not win bank 0");
      end
      repeat (2) @(negedge clk);
      actual = ring_out;
      checks++;
      if (!same(moved(rec[3], s0 + 1, 'h011, 'h290), actual[0])) begin
        errors++;
        $display("ERROR rewritten node not read back: leaf %h node %h", actual[0].leaf, actual[0].node);
      end
    end

    // Writes for other stages and other commands leave the banks alone
    @(negedge clk);
    write_node((stage + 1) % 4, NODE_A, make_word(bits(), 15'(bits()), 'h0, 'h3FF0, 0, 0));
    @(negedge clk);
    cfg_vld = 1'b1;
    cfg_addr = {CFG_ROOT, 3'b0, 11'(NODE_A)};
    cfg_wdata = '1;
    @(negedge clk);
    cfg_vld = 1'b1;
    cfg_addr = {2'd3, 1'b0, 2'(stage), 11'(NODE_A)};
    cfg_wdata = '0;
    @(negedge clk);
    cfg_vld = 1'b1;
    cfg_addr = {CFG_FENCE, 1'b0, 2'(stage), 11'(NODE_A)};
    @(negedge clk);
    idle();
    rec[0] = walk(s0, NODE_A, 'h0AB, 4'd5);
    drive[0] = rec[0];
    expect_lane(0, moved(rec[0], s0 + 1, 'h021, 'h102));
    one_shot();
  endtask

  // RANDOM TRAFFIC
  int pool [16];

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    int          pick;
    pick = $urandom_range(0, 19);
    word = make_word(16'($urandom), 15'($urandom), 11'($urandom), 14'($urandom), $urandom_range(0, 3) == 0, pick != 0,
                     ($urandom_range(0, 3) == 0) ? 5'($urandom) : 5'd0);
    case ($urandom_range(0, 7))
      0: word = make_word(16'($urandom), 15'($urandom), 11'($urandom_range('h7F0, 'h7FF)), 14'($urandom), 0, 1);
      1: word = make_word(16'($urandom), 15'($urandom), 11'($urandom), 14'($urandom_range('h3FE0, 'h3FFF)), $urandom_range(0, 1), 1);
      2: word = make_word(16'($urandom), 15'($urandom), 11'($urandom), 14'($urandom_range(0, 2)), $urandom_range(0, 1), 1);
      default: ;
    endcase
    if (pick == 1 || (pick == 0 && $urandom_range(0, 1) == 0)) begin
      int flip;
      flip = $urandom_range(0, 63);
      word[flip] = !word[flip];
    end
    return word;
  endfunction

  task automatic random_traffic(input int stage, input int count);
    for (int i = 0; i < 16; i++) begin
      pool[i] = $urandom_range(0, 2046);
      if (i < 6) pool[i] = (pool[i] & ~7) | (i % 2);
      if (pool[i] == NODE_NONE) pool[i] = 0;
      @(negedge clk);
      idle();
      write_node(stage, pool[i], random_word());
    end
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      idle();
      for (int l = 0; l < LANES; l++) begin
        int lvl;
        lvl = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 15) : 4 * $urandom_range(0, 3) + stage;
        drive[l] = walk(lvl, pool[$urandom_range(0, 15)], $urandom, 4'($urandom));
        drive[l].key = {$urandom, $urandom, $urandom, $urandom};
        drive[l].vld = $urandom_range(0, 9) != 0;
        if ($urandom_range(0, 15) == 0) drive[l].node = NODE_NONE;
      end
      ring_in = drive;
      for (int i = 0; i < RING_W; i += 32) begin
        ret_in[i +: 32] = $urandom;
      end
      if ($urandom_range(0, 9) == 0) begin
        write_node($urandom_range(0, 5) == 0 ? $urandom_range(0, 3) : stage, pool[$urandom_range(0, 15)], random_word());
      end
    end
    repeat (STAGE_CYCLES + 2) step_cycle();
  endtask

  task automatic set_stage(input int stage);
    @(negedge clk);
    idle();
    stage_id = 2'(stage);
    repeat (3) step_cycle();
  endtask

  // SEQUENCE
  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    checking = 1'b0;
    have_before = 1'b0;
    for (int b = 0; b < BANKS; b++) model_last[b] = LANES - 1;
    for (int n = 0; n < 2048; n++) model_mem[n] = '0;
    foreach (hand_check[l]) hand_check[l] = 1'b0;
    rst_n = 1'b0;
    stage_id = 2'd3;
    cfg_addr = '0;
    cfg_wdata = '0;
    idle();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;

    // Every node is written once so that no read returns an unknown word.
    for (int n = 0; n < 2048; n++) begin
      @(negedge clk);
      write_node(3, n, '0);
    end
    step_cycle();

    for (int stage = 3; stage >= 0; stage--) begin
      set_stage(stage);
      load_directed(stage);
      directed(stage);
      random_traffic(stage, RANDOM_CYCLES / 4);
    end

    repeat (4) step_cycle();
    $display("lanes served %0d, lost to a conflict %0d, served by a merged read %0d", served, lost, merged);
    $display("steps: child %0d, ended %0d, depth %0d, pointer %0d, parity %0d, unallocated %0d",
             outcome[8], outcome[7], outcome[ERR_DEPTH], outcome[ERR_POINTER], outcome[ERR_PARITY], outcome[ERR_UNALLOC]);
    if (errors == 0 && checks > 0) begin
      $display("PASS lpm_stage_tb: %0d checks", checks);
    end else begin
      $display("FAIL lpm_stage_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
