// Lane walker of a stage: node read and bitmap counts, then one trie step.
module lpm_stage_walk
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  node_word_t [BANKS-1:0]       bank_rdata,
  input  logic                         lane_grant,
  input  logic [2:0]                   lane_bank,
  input  logic [63:0]                  lane_nibbles,  // key[127:64]
  input  logic [LVL_W-1:0]             lane_lvl,
  input  logic                         read_grant,
  input  logic                         step_grant,
  input  logic [LVL_W-1:0]             step_lvl,
  input  logic [NODE_W-1:0]            step_node,
  input  logic [LEAF_W-1:0]            step_leaf,
  output logic [LVL_W-1:0]             next_lvl,
  output logic [NODE_W-1:0]            next_node,
  output logic [LEAF_W-1:0]            next_leaf
);

  // A sum adds the counts to the low five bits of its base and only their carry to the rest. The check
  // adds them to base + 8 (leaf) or base + 1 (node) the same way and takes the carry at the reserved
  // range, so it does not wait for the whole sum.
  typedef struct packed {
    logic              bad;
    logic [LEAF_W-1:0] value;
  } leaf_sum_t;

  typedef struct packed {
    logic              bad;
    logic [NODE_W-1:0] value;
  } node_sum_t;

  function automatic leaf_sum_t leaf_sum(input logic [LEAF_W:0] base, input logic [3:0] count_a, input logic [3:0] count_b);
    leaf_sum_t         sum;
    logic [4:0]        count;
    logic [5:0]        low;
    logic [8:0]        high;
    logic [8:0]        high_next;
    logic [LEAF_W+1:0] limit;
    logic              limit_carry;
    logic              reserved;
    logic              zero;
    count = 5'(count_a) + 5'(count_b);
    low = 6'(base[4:0]) + 6'(count);
    high = base[LEAF_W-1:5];
    high_next = high + 9'd1;
    sum.value = {low[5] ? high_next : high, low[4:0]};
    limit = {1'b0, base} + (LEAF_W + 2)'(8);
    limit_carry = (6'(limit[4:0]) + 6'(count)) >= 6'd32;
    reserved = (limit[LEAF_W+1:LEAF_W] != 2'd0) || ((&limit[LEAF_W-1:5]) && limit_carry);
    zero = (base == '0) && (count_a == '0) && (count_b == '0);
    sum.bad = reserved || zero;
    return sum;
  endfunction

  function automatic node_sum_t node_sum(input logic [NODE_W-1:0] base, input logic [3:0] count_a, input logic [3:0] count_b);
    node_sum_t       sum;
    logic [4:0]      count;
    logic [5:0]      low;
    logic [5:0]      high;
    logic [5:0]      high_next;
    logic [NODE_W:0] limit;
    logic            limit_carry;
    count = 5'(count_a) + 5'(count_b);
    low = 6'(base[4:0]) + 6'(count);
    high = base[NODE_W-1:5];
    high_next = high + 6'd1;
    sum.value = {low[5] ? high_next : high, low[4:0]};
    limit = {1'b0, base} + (NODE_W + 1)'(1);
    limit_carry = (6'(limit[4:0]) + 6'(count)) >= 6'd32;
    sum.bad = limit[NODE_W] || ((&limit[NODE_W-1:5]) && limit_carry);
    return sum;
  endfunction

  // NIBBLE AND BANK SELECT
  // Both are taken from the ring-in register, so that the read cycle starts with them in flops.
  logic [3:0]       nibble_index;
  logic [3:0]       nibble_q;
  logic [BANKS-1:0] bank_select_q;

  assign nibble_index = ~lane_lvl;

  always_ff @(posedge clk) begin
    if (lane_grant) begin
      nibble_q <= lane_nibbles[4 * nibble_index +: 4];
      for (int b = 0; b < BANKS; b++) begin
        bank_select_q[b] <= lane_bank == 3'(b);
      end
    end
  end

  // MASKS
  // Prefix length j of the nibble sits at bitmap index 2^j - 1 + nibble[3:4-j].
  logic [15:0] ext_below_mask;
  logic [15:0] ext_select;
  logic [3:0]  int_index [4];
  logic [14:0] int_select [4];
  logic [14:0] int_below_mask [4];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      ext_below_mask[k] = 4'(k) < nibble_q;
      ext_select[k] = 4'(k) == nibble_q;
    end
    int_index[0] = 4'd0;
    int_index[1] = 4'd1 + 4'(nibble_q[3]);
    int_index[2] = 4'd3 + 4'(nibble_q[3:2]);
    int_index[3] = 4'd7 + 4'(nibble_q[3:1]);
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 15; k++) begin
        int_below_mask[j][k] = 4'(k) < int_index[j];
        int_select[j][k] = 4'(k) == int_index[j];
      end
    end
  end

  // READ MUX
  node_word_t  word;
  logic [14:0] int_map;
  logic [15:0] ext_map;

  always_comb begin
    word = '0;
    for (int b = 0; b < BANKS; b++) begin
      word = word | ({WORD_W{bank_select_q[b]}} & bank_rdata[b]);
    end
  end

  assign int_map = word.int_map;
  assign ext_map = word.ext_map;

  // READ COUNTS
  // Half counts and byte parities are formed in the read cycle, where the macro leaves time, and are
  // finished in the step cycle. The spare bits hold the stored count and are left out of the parity.
  logic [7:0]  parity_byte;
  logic        ext_hit;
  logic [3:0]  int_hit;
  logic [15:0] ext_below;
  logic [3:0]  ext_low;
  logic [3:0]  ext_high;
  logic [15:0] int_below [4];
  logic [3:0]  int_low [4];
  logic [3:0]  int_high [4];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      parity_byte[i] = ^word[8 * i +: 8];
    end
    parity_byte[7] = word.parity ^ word.valid ^ word.end_node;
    ext_hit = |(ext_map & ext_select);
    ext_below = ext_map & ext_below_mask;
    ext_low = count8(ext_below[7:0]);
    ext_high = count8(ext_below[15:8]);
    for (int j = 0; j < 4; j++) begin
      int_hit[j] = |(int_map & int_select[j]);
      int_below[j] = {1'b0, int_map & int_below_mask[j]};
      int_low[j] = count8(int_below[j][7:0]);
      int_high[j] = count8(int_below[j][15:8]);
    end
  end

  // FIRST END LEAF
  // The leaf of an end node's first full-length prefix is leaf_base + popcount(int_map), with the count
  // read from spare bits 61:58. Its low part is added per bank ahead of the read mux, which shortens the
  // path from the macro, and the lanes share these adders after flattening.
  logic [BANKS-1:0][5:0] bank_end_low;
  logic [5:0]            end_low;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [4:0] leaf_low;
    logic [3:0] count;

    assign leaf_low = bank_rdata[b].leaf_base[4:0];
    assign count = bank_rdata[b].spare[3:0];
    assign bank_end_low[b] = 6'(leaf_low) + 6'(count);
  end

  always_comb begin
    end_low = '0;
    for (int b = 0; b < BANKS; b++) begin
      end_low = end_low | ({6{bank_select_q[b]}} & bank_end_low[b]);
    end
  end

  logic [9:0]      end_high;
  logic [9:0]      end_high_next;
  logic [LEAF_W:0] end_base;

  assign end_high = {1'b0, word.leaf_base[LEAF_W-1:5]};
  assign end_high_next = end_high + 10'd1;
  assign end_base = {end_low[5] ? end_high_next : end_high, end_low[4:0]};

  // NODE REGISTER
  logic [7:0]        parity_byte_q;
  logic              valid_q;
  logic              end_node_q;
  logic [NODE_W-1:0] child_base_q;
  logic [LEAF_W-1:0] leaf_base_q;
  logic              ext_hit_q;
  logic [3:0]        int_hit_q;
  logic [3:0]        ext_low_q;
  logic [3:0]        ext_high_q;
  logic [LEAF_W:0]   end_base_q;
  logic [3:1][3:0]   int_low_q;
  logic [3:1][3:0]   int_high_q;

  always_ff @(posedge clk) begin
    if (read_grant) begin
      parity_byte_q <= parity_byte;
      valid_q <= word.valid;
      end_node_q <= word.end_node;
      child_base_q <= word.child_base;
      leaf_base_q <= word.leaf_base;
      ext_hit_q <= ext_hit;
      int_hit_q <= int_hit;
      ext_low_q <= ext_low;
      ext_high_q <= ext_high;
      end_base_q <= end_base;
      for (int j = 1; j < 4; j++) begin
        int_low_q[j] <= int_low[j];
        int_high_q[j] <= int_high[j];
      end
    end
  end

  // SUMS
  logic       int_match;
  logic [3:0] int_offset_low;
  logic [3:0] int_offset_high;
  leaf_sum_t  int_leaf;
  leaf_sum_t  end_leaf;
  node_sum_t  child;

  always_comb begin
    int_match = |int_hit_q;
    int_offset_low = 4'd0;
    int_offset_high = 4'd0;
    if (int_hit_q[3]) begin
      int_offset_low = int_low_q[3];
      int_offset_high = int_high_q[3];
    end else if (int_hit_q[2]) begin
      int_offset_low = int_low_q[2];
      int_offset_high = int_high_q[2];
    end else if (int_hit_q[1]) begin
      int_offset_low = int_low_q[1];
      int_offset_high = int_high_q[1];
    end
  end

  assign int_leaf = leaf_sum({1'b0, leaf_base_q}, int_offset_low, int_offset_high);
  assign end_leaf = leaf_sum(end_base_q, ext_low_q, ext_high_q);
  assign child = node_sum(child_base_q, ext_low_q, ext_high_q);

  // STEP
  // The pointer error arrives last and only selects between finished results. It wins over the depth error.
  logic       parity_error;
  logic       early_error;
  logic [2:0] early_cause;
  logic       last_level;
  logic       take_end;
  logic       take_int;
  logic       take_child;
  logic       depth_error;
  logic       pointer_error;

  always_comb begin
    parity_error = ^parity_byte_q;
    early_error = parity_error || !valid_q;
    early_cause = parity_error ? ERR_PARITY : ERR_UNALLOC;
    last_level = step_lvl == LVL_W'(15);
    take_end = end_node_q && ext_hit_q;
    take_int = int_match && !take_end;
    take_child = !end_node_q && ext_hit_q && !last_level;
    depth_error = !end_node_q && ext_hit_q && last_level;
    pointer_error = !early_error && ((take_end && end_leaf.bad) || (take_int && int_leaf.bad) || (take_child && child.bad));
  end

  // NEXT RECORD
  logic [LEAF_W-1:0] leaf_unchecked;
  logic [NODE_W-1:0] node_unchecked;
  logic [LVL_W-1:0]  lvl_unchecked;

  always_comb begin
    lvl_unchecked = step_lvl;
    node_unchecked = NODE_NONE;
    if (early_error) begin
      leaf_unchecked = LEAF_ERR | LEAF_W'(early_cause);
    end else if (depth_error) begin
      leaf_unchecked = LEAF_ERR | LEAF_W'(ERR_DEPTH);
    end else if (take_end) begin
      leaf_unchecked = end_leaf.value;
    end else if (take_int) begin
      leaf_unchecked = int_leaf.value;
    end else begin
      leaf_unchecked = step_leaf;
    end
    if (!early_error && take_child) begin
      lvl_unchecked = step_lvl + LVL_W'(1);
      node_unchecked = child.value;
    end
  end

  always_comb begin
    next_lvl = step_lvl;
    next_node = step_node;
    next_leaf = step_leaf;
    if (step_grant && pointer_error) begin
      next_node = NODE_NONE;
      next_leaf = LEAF_ERR | LEAF_W'(ERR_POINTER);
    end else if (step_grant) begin
      next_lvl = lvl_unchecked;
      next_node = node_unchecked;
      next_leaf = leaf_unchecked;
    end
  end

endmodule
