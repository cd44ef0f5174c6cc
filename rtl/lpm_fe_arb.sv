// Lane arbiter with the admission counts and the lane-out register.
module lpm_fe_arb
  import lpm_pkg::*;
#(
  parameter int PASS_W
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // new-key candidates, one per port
  input  lane_rec_t [1:0]               cand_rec,
  input  logic [1:0]                    cand_fresh,
  input  logic [1:0]                    cand_aged,
  input  logic [1:0]                    cand_family,
  input  logic [1:0]                    cand_epoch,
  output logic [1:0]                    take,

  // reissue FIFO heads
  input  lane_rec_t [LANES-1:0]         head_rec,
  input  logic [LANES-1:0]              head_aged,
  input  logic [LANES-1:0]              head_solo,
  input  logic [LANES-1:0]              head_family,
  input  logic [LANES-1:0]              head_epoch,
  input  logic [LANES-1:0][PASS_W-1:0]  head_passes,
  output logic [LANES-1:0]              pop,

  // walks dropped on return
  input  logic [LANES-1:0]              drop,

  // lane out and the metadata issued with it
  output logic [RING_W-1:0]             lane_out,
  output logic [LANES-1:0]              issue_vld,
  output logic [LANES-1:0]              issue_family,
  output logic [LANES-1:0]              issue_epoch,
  output logic [LANES-1:0][PASS_W-1:0]  issue_passes
);

  localparam int LIMIT   = 64;   // reissue FIFO depth
  localparam int TOTAL_W = $clog2(LIMIT + 1);

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] request);
    logic [LANES-1:0] grant;
    logic             seen;
    seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      grant[l] = request[l] && !seen;
      seen     = seen || request[l];
    end
    return grant;
  endfunction

  // ADMISSION
  // total_q counts the walks of a lane in its FIFO or in flight. New issues
  // reach it one cycle late, so the last cycle's new issue is added here.
  logic [LANES-1:0][TOTAL_W-1:0] total_q;
  logic [LANES-1:0][TOTAL_W-1:0] total_next;
  logic [LANES-1:0]              at_limit_q;
  logic [LANES-1:0]              below_limit_q;
  logic [LANES-1:0]              issued_new_q;
  logic [LANES-1:0]              admit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      total_next[l] = total_q[l] + TOTAL_W'(issued_new_q[l]) - TOTAL_W'(drop[l]);
      admit[l]      = !at_limit_q[l] && !(below_limit_q[l] && issued_new_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q       <= '0;
      at_limit_q    <= '0;
      below_limit_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        total_q[l]       <= total_next[l];
        at_limit_q[l]    <= total_next[l] == TOTAL_W'(LIMIT);
        below_limit_q[l] <= total_next[l] == TOTAL_W'(LIMIT - 1);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_limit
    within_limit: assert property (@(posedge clk) disable iff (!rst_n) ##3 (total_q[l] <= TOTAL_W'(LIMIT)));
  end

  // LANES OPEN TO NEW KEYS
  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      open_aged;
  logic [LANES-1:0]      open_young;
  logic [1:0][LANES-1:0] eligible;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_valid[l] = head_rec[l].vld;
    end
    open_aged  = admit & ~(head_valid & head_aged);
    open_young = admit & ~head_valid;
    for (int p = 0; p < 2; p++) begin
      eligible[p] = cand_rec[p].vld ? (cand_aged[p] ? open_aged : open_young) : '0;
    end
  end

  // PORT ORDER
  // Port 1 goes first only while its key has waited strictly longer.
  logic older1;
  logic older1_q;

  assign older1 = cand_rec[1].vld && !cand_fresh[1] && (cand_fresh[0] || older1_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older1_q <= 1'b0;
    end else begin
      older1_q <= older1;
    end
  end

  // NEW-KEY GRANTS
  // Both port orders are resolved in parallel and picked last.
  logic [LANES-1:0] first0;
  logic [LANES-1:0] first1;
  logic [LANES-1:0] after0;
  logic [LANES-1:0] after1;
  logic [LANES-1:0] grant0;
  logic [LANES-1:0] grant1;

  assign first0 = lowest(eligible[0]);
  assign after1 = lowest(eligible[1] & ~first0);
  assign first1 = lowest(eligible[1]);
  assign after0 = lowest(eligible[0] & ~first1);
  assign grant0 = older1 ? after0 : first0;
  assign grant1 = older1 ? first1 : after1;

  // SOLO ISSUE
  logic [LANES-1:0]       solo_request;
  logic [LANES-1:0]       solo_upper;
  logic [LANES-1:0]       solo_grant;
  logic                   any_solo;
  logic [$clog2(LANES)-1:0] solo_last_q;

  always_comb begin
    solo_request = head_valid & head_solo;
    any_solo     = |solo_request;
    for (int l = 0; l < LANES; l++) begin
      solo_upper[l] = solo_request[l] && l > int'(solo_last_q);
    end
    solo_grant = (|solo_upper) ? lowest(solo_upper) : lowest(solo_request);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solo_last_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (solo_grant[l]) begin
          solo_last_q <= l[$clog2(LANES)-1:0];
        end
      end
    end
  end

  // LANE SELECT
  logic [LANES-1:0] select_new0;
  logic [LANES-1:0] select_new1;
  logic [LANES-1:0] select_head;
  logic [LANES-1:0] select_any;

  assign select_new0 = any_solo ? '0 : grant0;
  assign select_new1 = any_solo ? '0 : grant1;
  assign select_head = any_solo ? solo_grant : head_valid & ~grant0 & ~grant1;
  assign select_any  = select_new0 | select_new1 | select_head;
  assign take        = {|select_new1, |select_new0};
  assign pop         = select_head;

  // LANE-OUT REGISTER
  // The selects are one-hot, so the data mux is a plain AND-OR. Reset clears
  // only the valid bit, which keeps it out of the data enable.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane_rec_t         next_rec;
    lane_rec_t         lane_q;
    logic              family_q;
    logic              epoch_q;
    logic [PASS_W-1:0] passes_q;

    assign next_rec = ({REC_W{select_new0[l]}} & cand_rec[0])
                    | ({REC_W{select_new1[l]}} & cand_rec[1])
                    | ({REC_W{select_head[l]}} & head_rec[l]);

    always_ff @(posedge clk) begin
      if (select_any[l]) begin
        lane_q <= next_rec;
      end
      if (!rst_n || !select_any[l]) begin
        lane_q.vld <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (select_any[l]) begin
        family_q <= (select_new0[l] && cand_family[0]) || (select_new1[l] && cand_family[1]) || (select_head[l] && head_family[l]);
        epoch_q  <= (select_new0[l] && cand_epoch[0]) || (select_new1[l] && cand_epoch[1]) || (select_head[l] && head_epoch[l]);
        passes_q <= {PASS_W{select_head[l]}} & head_passes[l];
      end
    end

    assign lane_out[l*REC_W +: REC_W] = lane_q;
    assign issue_vld[l]               = lane_q.vld;
    assign issue_family[l]            = family_q;
    assign issue_epoch[l]             = epoch_q;
    assign issue_passes[l]            = passes_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_new_q <= '0;
    end else begin
      issued_new_q <= select_new0 | select_new1;
    end
  end

endmodule
