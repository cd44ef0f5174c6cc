// Fence sequencing with the epoch bit and the count of walks in flight in each epoch.
module lpm_fe_fence
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fence,

  // root reads of the last cycle and walks dropped on return
  input  logic [1:0]       admit,
  input  logic [1:0]       admit_epoch,
  input  logic [LANES-1:0] drop,
  input  logic [LANES-1:0] drop_epoch,

  output logic             epoch,
  output logic [1:0]       fence_done
);

  localparam int WAIT_CYCLES = 3;    // node writes reach their banks
  localparam int COUNT_W     = 9;    // 4 x 64 walks and two candidates
  localparam int HELD_W      = 3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    GUARD,
    DRAIN
  } state_t;

  function automatic logic [1:0] gray_next(input logic [1:0] gray);
    return {gray[0], !gray[1]};
  endfunction

  // IN-FLIGHT COUNTS
  logic [1:0][COUNT_W-1:0] count_q;
  logic [1:0][COUNT_W-1:0] count_next;
  logic [1:0][1:0]         admitted;
  logic [1:0][2:0]         dropped;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      admitted[e] = '0;
      dropped[e]  = '0;
      for (int p = 0; p < 2; p++) begin
        admitted[e] = admitted[e] + 2'(admit[p] && admit_epoch[p] == e[0]);
      end
      for (int l = 0; l < LANES; l++) begin
        dropped[e] = dropped[e] + 3'(drop[l] && drop_epoch[l] == e[0]);
      end
      count_next[e] = count_q[e] + COUNT_W'(admitted[e]) - COUNT_W'(dropped[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // FENCE SEQUENCE
  // A fence waits WAIT_CYCLES, flips the epoch, spends one GUARD cycle while
  // the last old-epoch root reads reach the count, then drains the old epoch.
  // Fences that arrive meanwhile are held; held_wait_q times the newest one.
  state_t            state_q;
  logic [1:0]        wait_q;
  logic [HELD_W-1:0] held_q;
  logic [1:0]        held_wait_q;
  logic              epoch_q;
  logic [1:0]        done_q;
  logic              complete;
  logic              held_start;
  logic              held_arrive;

  assign complete    = state_q == DRAIN && count_q[!epoch_q] == '0;
  assign held_start  = complete && held_q != '0;
  assign held_arrive = fence && state_q != IDLE && !(complete && held_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q  <= '0;
      epoch_q <= 1'b0;
      done_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (fence) begin
            state_q <= WAIT;
            wait_q  <= 2'(WAIT_CYCLES - 1);
          end
        end
        WAIT: begin
          if (wait_q == '0) begin
            state_q <= GUARD;
            epoch_q <= !epoch_q;
          end else begin
            wait_q <= wait_q - 1'b1;
          end
        end
        GUARD: begin
          state_q <= DRAIN;
        end
        DRAIN: begin
          if (complete) begin
            done_q <= gray_next(done_q);
            if (held_start && held_wait_q == '0) begin
              state_q <= GUARD;
              epoch_q <= !epoch_q;
            end else if (held_start) begin
              state_q <= WAIT;
              wait_q  <= held_wait_q - 1'b1;
            end else if (fence) begin
              state_q <= WAIT;
              wait_q  <= 2'(WAIT_CYCLES - 1);
            end else begin
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q      <= '0;
      held_wait_q <= '0;
    end else begin
      held_q <= held_q + HELD_W'(held_arrive) - HELD_W'(held_start);
      if (held_arrive) begin
        held_wait_q <= 2'(WAIT_CYCLES - 1);
      end else if (held_wait_q != '0) begin
        held_wait_q <= held_wait_q - 1'b1;
      end
    end
  end

  no_held_overflow: assert property (@(posedge clk) disable iff (!rst_n) ##3 (
    (held_arrive && ~held_start && held_q == '1) == 1'b0));

  assign epoch      = epoch_q;
  assign fence_done = done_q;

endmodule
