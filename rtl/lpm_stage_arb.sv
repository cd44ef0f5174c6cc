// Bank arbiter of a stage: config write first, then round-robin lanes per bank.
module lpm_stage_arb
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_q,
  input  logic [1:0]                   stage_id,
  input  logic [LANES-1:0]             lane_vld,
  input  logic [LANES-1:0][1:0]        lane_stage,    // lvl[1:0]
  input  logic [LANES-1:0][NODE_W-1:0] lane_node,
  input  logic                         cfg_vld,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr,
  input  logic [WORD_W-1:0]            cfg_wdata,
  output logic [BANKS-1:0]             bank_ce,
  output logic [BANKS-1:0]             bank_we,
  output logic [BANKS-1:0][ROW_W-1:0]  bank_addr,
  output logic [BANKS-1:0][WORD_W-1:0] bank_wdata,
  output logic [LANES-1:0]             lane_grant
);

  localparam int LANE_ID_W = (LANES > 1) ? $clog2(LANES) : 1;

  // Lane m is served before lane l when m comes earlier in the order that starts after the last winner.
  function automatic logic ahead(input int m, input int l, input logic [LANE_ID_W-1:0] last);
    logic m_after;
    logic l_after;
    m_after = m > int'(last);
    l_after = l > int'(last);
    return (m_after && !l_after) || ((m_after == l_after) && (m < l));
  endfunction

  function automatic logic [LANE_ID_W-1:0] lane_id(input logic [LANES-1:0] one_hot);
    logic [LANE_ID_W-1:0] id;
    id = '0;
    for (int l = 0; l < LANES; l++) begin
      if (one_hot[l]) begin
        id = id | LANE_ID_W'(l);
      end
    end
    return id;
  endfunction

  // LANE REQUESTS
  logic [LANES-1:0]            request;
  logic [LANES-1:0][ROW_W-1:0] lane_row;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign request[l] = lane_vld[l] && (lane_stage[l] == stage_id) && (lane_node[l] != NODE_NONE);
    assign lane_row[l] = lane_node[l][NODE_W-1:3];
  end

  // CONFIG NODE WRITE
  logic              cfg_write;
  logic [NODE_W-1:0] cfg_node;
  logic              unused_cfg;

  assign cfg_write = cfg_vld && (cfg_addr[15:14] == CFG_NODE) && (cfg_addr[12:11] == stage_id);
  assign cfg_node = cfg_addr[NODE_W-1:0];
  assign unused_cfg = cfg_addr[13];

  // PER BANK
  logic [LANES-1:0][BANKS-1:0] won;   // won[lane][bank]

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 cfg_hit;
    logic [LANES-1:0]     ask;
    logic [LANES-1:0]     take;
    logic [LANE_ID_W-1:0] last_q;
    logic [ROW_W-1:0]     row;

    // Bank requests
    assign cfg_hit = cfg_write && (cfg_node[2:0] == 3'(b));

    for (genvar l = 0; l < LANES; l++) begin : g_ask
      assign ask[l] = request[l] && (lane_node[l][2:0] == 3'(b));
    end

    // Round robin past the last winner
    for (genvar l = 0; l < LANES; l++) begin : g_take
      logic blocked;

      always_comb begin
        blocked = cfg_hit;
        for (int m = 0; m < LANES; m++) begin
          if (m != l && ahead(m, l, last_q)) begin
            blocked = blocked || ask[m];
          end
        end
      end

      assign take[l] = ask[l] && !blocked;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_won
      assign won[l][b] = take[l];
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        last_q <= LANE_ID_W'(LANES - 1);
      end else if (|take) begin
        last_q <= lane_id(take);
      end
    end

    // Bank ports
    // The address is an AND-OR of one-hot selects, so this path stays shallow into the macro pins.
    always_comb begin
      row = {ROW_W{cfg_hit}} & cfg_node[NODE_W-1:3];
      for (int l = 0; l < LANES; l++) begin
        row = row | ({ROW_W{take[l]}} & lane_row[l]);
      end
    end

    assign bank_ce[b] = cfg_hit || (|ask);
    assign bank_we[b] = cfg_hit;
    assign bank_addr[b] = row;
    assign bank_wdata[b] = cfg_wdata;
  end

  // SAME-NODE MERGE
  logic [LANES-1:0] lane_win;

  for (genvar l = 0; l < LANES; l++) begin : g_win
    assign lane_win[l] = |won[l];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    logic served;

    always_comb begin
      served = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        served = served || (lane_win[m] && (lane_node[m] == lane_node[l]));
      end
    end

    assign lane_grant[l] = request[l] && served;
  end

endmodule
