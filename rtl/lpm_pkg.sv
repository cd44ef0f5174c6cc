// Shared sizes, field layouts and codes of the lookup coprocessor.
package lpm_pkg;

  // SIZES
  localparam int LANES        = 4;
  localparam int KEY_W        = 128;
  localparam int TAG_W        = 10;
  localparam int LVL_W        = 4;
  localparam int NODE_W       = 11;   // {row[7:0], bank[2:0]}
  localparam int LEAF_W       = 14;
  localparam int REC_W        = 168;
  localparam int RING_W       = LANES * REC_W;
  localparam int WORD_W       = 64;
  localparam int BANKS        = 8;
  localparam int ROW_W        = 8;
  localparam int TSEL_W       = 4;
  localparam int AF_W         = 2;
  localparam int CFG_ADDR_W   = 16;
  localparam int STATUS_W     = 4;

  // PIPELINE
  localparam int STAGE_CYCLES = 3;                      // ring-in to ring-out in one stage
  localparam int RING_CYCLES  = 4 * STAGE_CYCLES + 9;   // FE lane-out register to FE return register

  // LANE RECORD
  typedef struct packed {
    logic [KEY_W-1:0]  key;
    logic [TAG_W-1:0]  tag;
    logic              vld;
    logic [LVL_W-1:0]  lvl;
    logic [NODE_W-1:0] node;
    logic [LEAF_W-1:0] leaf;
  } lane_rec_t;

  // NODE WORD
  typedef struct packed {
    logic              parity;      // even parity over all 64 bits
    logic [4:0]        spare;       // written as zero, ignored
    logic              valid;       // node allocated
    logic              end_node;    // last level of its family
    logic [LEAF_W-1:0] leaf_base;
    logic [NODE_W-1:0] child_base;
    logic [14:0]       int_map;
    logic [15:0]       ext_map;
  } node_word_t;

  // RESERVED CODES
  localparam logic [NODE_W-1:0] NODE_NONE = '1;         // walk done
  localparam logic [LEAF_W-1:0] LEAF_NONE = '0;         // no match
  localparam logic [LEAF_W-1:0] LEAF_ERR  = 14'h3FF8;   // error codes 0x3FF8-0x3FFF

  // ERROR CAUSES (leaf low bits)
  localparam logic [2:0] ERR_TSEL     = 3'd0;   // root entry not valid
  localparam logic [2:0] ERR_FAMILY   = 3'd1;   // address family differs from the root entry
  localparam logic [2:0] ERR_DEPTH    = 3'd2;   // child past the last level of the family
  localparam logic [2:0] ERR_POINTER  = 3'd3;   // carry or reserved code in a child or leaf sum
  localparam logic [2:0] ERR_PARITY   = 3'd4;   // node word parity
  localparam logic [2:0] ERR_LIFETIME = 3'd5;   // pass limit reached
  localparam logic [2:0] ERR_UNALLOC  = 3'd6;   // node word not valid

  // RESULT STATUS
  localparam logic [STATUS_W-1:0] ST_MISS = 4'h0;
  localparam logic [STATUS_W-1:0] ST_HIT  = 4'h1;
  localparam logic [STATUS_W-1:0] ST_ERR  = 4'h8;       // ORed with the cause

  // ADDRESS FAMILY
  localparam logic [AF_W-1:0] AF_IPV4 = 2'd0;
  localparam logic [AF_W-1:0] AF_IPV6 = 2'd1;

  // CONFIG BUS COMMANDS (cfg_addr[15:14])
  localparam logic [1:0] CFG_NODE  = 2'd0;   // cfg_addr[12:11] stage, [10:0] node
  localparam logic [1:0] CFG_ROOT  = 2'd1;   // cfg_addr[3:0] entry
  localparam logic [1:0] CFG_FENCE = 2'd2;

  // ROOT ENTRY (cfg_wdata[27:0])
  typedef struct packed {
    logic              valid;
    logic [AF_W-1:0]   af;
    logic [NODE_W-1:0] root;
    logic [LEAF_W-1:0] dflt;
  } root_entry_t;

  // POPULATION COUNT
  // Thermometer codes of two nibbles are merged, so the count has no adder chain.
  function automatic logic [4:0] at_least4(input logic [3:0] bits);
    logic [4:0] code;
    code[0] = 1'b1;
    code[1] = |bits;
    code[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    code[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    code[4] = &bits;
    return code;
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [4:0] low;
    logic [4:0] high;
    logic [9:0] code;
    logic [3:0] count;
    low = at_least4(bits[3:0]);
    high = at_least4(bits[7:4]);
    for (int k = 0; k <= 8; k++) begin
      code[k] = 1'b0;
      for (int i = 0; i <= 4; i++) begin
        if (k - i >= 0 && k - i <= 4) begin
          code[k] = code[k] | (low[i] & high[k - i]);
        end
      end
    end
    code[9] = 1'b0;
    count = '0;
    for (int k = 1; k <= 8; k++) begin
      if (code[k] && !code[k + 1]) begin
        count = count | 4'(k);
      end
    end
    return count;
  endfunction

endpackage
