// Key port with its input register, ingress buffer, credit return and admission candidate.
module lpm_fe_port
  import lpm_pkg::*;
#(
  parameter int AGE_NEW
) (
  input  logic              clk,
  input  logic              rst_n,

  // key port
  input  logic              key_vld,
  input  logic [KEY_W-1:0]  key_key,
  input  logic [TAG_W-1:0]  key_tag,
  input  logic [TSEL_W-1:0] key_tsel,
  input  logic [AF_W-1:0]   key_af,
  output logic              key_crd,
  output logic              key_rdy,

  // root table read
  output logic [TSEL_W-1:0] root_tsel,
  input  root_entry_t       root_entry,
  input  logic              epoch,

  // candidate to the arbiter
  output lane_rec_t         cand_rec,
  output logic              cand_fresh,
  output logic              cand_aged,
  output logic              cand_family,
  output logic              cand_epoch,
  input  logic              take
);

  localparam int SLOTS   = 7;   // the candidate register is the eighth entry
  localparam int CREDITS = 8;
  localparam int AGE_W   = $clog2(AGE_NEW + 1);

  typedef struct packed {
    logic [KEY_W-1:0]  key;
    logic [TAG_W-1:0]  tag;
    logic [TSEL_W-1:0] tsel;
    logic [AF_W-1:0]   af;
  } key_entry_t;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(SLOTS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // KEY INPUT REGISTER
  logic       rdy_q;
  logic       in_vld_q;
  key_entry_t in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vld_q <= 1'b0;
    end else begin
      in_vld_q <= key_vld && rdy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (key_vld) begin
      in_q <= {key_key, key_tag, key_tsel, key_af};
    end
  end

  // INGRESS BUFFER
  key_entry_t slot_q [SLOTS];
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] count_q;
  lane_rec_t  cand_q;
  logic       cand_free;
  logic       from_buffer;
  logic       load;
  logic       buffer_push;
  logic       buffer_pop;
  key_entry_t source;

  assign cand_free   = !cand_q.vld || take;
  assign from_buffer = count_q != 4'd0;
  assign load        = cand_free && (from_buffer || in_vld_q);
  assign buffer_pop  = cand_free && from_buffer;
  assign buffer_push = in_vld_q && !(cand_free && !from_buffer);
  assign source      = from_buffer ? slot_q[read_ptr_q] : in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (buffer_push) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (buffer_pop) begin
        read_ptr_q <= advance(read_ptr_q);
      end
      count_q <= count_q + 4'(buffer_push) - 4'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      slot_q[write_ptr_q] <= in_q;
    end
  end

  // The sender holds at most CREDITS keys, so the buffer cannot overflow.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ##3 (
    (buffer_push && ~buffer_pop && count_q == 4'(SLOTS)) == 1'b0));

  // ROOT READ
  logic      family_ok;
  lane_rec_t walk;

  assign root_tsel = source.tsel;
  assign family_ok = !source.af[1] && source.af == root_entry.af;

  always_comb begin
    walk.key = source.key;
    walk.tag = source.tag;
    walk.vld = 1'b1;
    walk.lvl = '0;
    if (!root_entry.valid) begin
      walk.node = NODE_NONE;
      walk.leaf = {LEAF_ERR[LEAF_W-1:3], ERR_TSEL};
    end else if (!family_ok) begin
      walk.node = NODE_NONE;
      walk.leaf = {LEAF_ERR[LEAF_W-1:3], ERR_FAMILY};
    end else begin
      walk.node = root_entry.root;
      walk.leaf = root_entry.dflt;
    end
  end

  // CANDIDATE REGISTER
  logic             cand_family_q;
  logic             cand_epoch_q;
  logic             cand_fresh_q;
  logic             cand_aged_q;
  logic [AGE_W-1:0] cand_age_q;

  always_ff @(posedge clk) begin
    if (load) begin
      cand_q <= walk;
    end
    if (!rst_n || (take && !load)) begin
      cand_q.vld <= 1'b0;
    end
  end

  // The epoch is sampled in the cycle of the root read.
  always_ff @(posedge clk) begin
    if (load) begin
      cand_family_q <= source.af[0];
      cand_epoch_q  <= epoch;
    end
  end

  // HEAD AGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_fresh_q <= 1'b0;
      cand_age_q   <= '0;
      cand_aged_q  <= 1'b0;
    end else begin
      cand_fresh_q <= load;
      if (load) begin
        cand_age_q  <= '0;
        cand_aged_q <= 1'b0;
      end else if (!cand_aged_q) begin
        cand_age_q  <= cand_age_q + 1'b1;
        cand_aged_q <= cand_age_q == AGE_W'(AGE_NEW - 1);
      end
    end
  end

  assign cand_rec    = cand_q;
  assign cand_fresh  = cand_fresh_q;
  assign cand_aged   = cand_aged_q;
  assign cand_family = cand_family_q;
  assign cand_epoch  = cand_epoch_q;

  // READY AND CREDITS
  logic       crd_q;
  logic [3:0] owed_q;
  logic       credit_fire;

  assign credit_fire = rdy_q && (owed_q != 4'd0 || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdy_q  <= 1'b0;
      crd_q  <= 1'b0;
      owed_q <= 4'(CREDITS);
    end else begin
      rdy_q  <= 1'b1;
      crd_q  <= credit_fire;
      owed_q <= owed_q + 4'(take) - 4'(credit_fire);
    end
  end

  assign key_crd = crd_q;
  assign key_rdy = rdy_q;

endmodule
