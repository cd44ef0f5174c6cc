// Bench AHB-Lite master: issues queued transfers back to back and records each response.
`timescale 1ns/1ps
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [16:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int N = 32768;

  // Transfer states
  localparam int QUEUED  = 0;
  localparam int DONE    = 1;
  localparam int ABORTED = 2;

  logic [16:0] t_addr   [N];
  logic        t_write  [N];
  logic [2:0]  t_size   [N];
  logic [31:0] t_wdata  [N];
  int          t_state  [N];
  logic        t_resp   [N];
  logic [31:0] t_rdata  [N];
  int          t_waits  [N];
  realtime     t_start  [N];     // address phase sampled
  realtime     t_end    [N];     // data phase completed

  int count;        // transfers queued so far
  int next_id;      // next to issue
  int a_id;         // in address phase, -1 none
  int d_id;         // in data phase, -1 none
  bit enable;       // issue queued transfers
  bit idle_in_reset;  // show IDLE from the fall of hresetn on, not from the next edge

  logic       hsel_q;
  logic [1:0] htrans_q;

  // The transfers in flight are aborted at the first edge with hresetn low
  // either way; with idle_in_reset, hsel and htrans show IDLE from the fall.
  assign hsel   = hsel_q && !(idle_in_reset && !hresetn);
  assign htrans = (idle_in_reset && !hresetn) ? 2'b00 : htrans_q;

  initial begin
    count         = 0;
    next_id       = 0;
    a_id          = -1;
    d_id          = -1;
    enable        = 1;
    idle_in_reset = 0;
    hsel_q        = 0;
    htrans_q      = 0;
    haddr         = 0;
    hwrite        = 0;
    hsize         = 2;
    hwdata        = 0;
  end

  function automatic int add(input logic [16:0] addr, input logic write, input logic [31:0] data,
                             input logic [2:0] size = 3'd2);
    if (count >= N) $fatal(1, "transfer table full");
    t_addr[count]  = addr;
    t_write[count] = write;
    t_size[count]  = size;
    t_wdata[count] = data;
    t_state[count] = QUEUED;
    t_waits[count] = 0;
    t_resp[count]  = 0;
    count          = count + 1;
    return count - 1;
  endfunction

  function automatic bit idle();
    return (next_id == count) && (a_id < 0) && (d_id < 0);
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (a_id >= 0) t_state[a_id] = ABORTED;
      if (d_id >= 0) t_state[d_id] = ABORTED;
      a_id   = -1;
      d_id   = -1;
      hsel_q   <= 0;
      htrans_q <= 0;
    end else if (hready) begin
      if (d_id >= 0) begin
        t_state[d_id] = DONE;
        t_resp[d_id]  = hresp;
        t_rdata[d_id] = hrdata;
        t_end[d_id]   = $realtime;
      end
      d_id = a_id;
      if (a_id >= 0) begin
        t_start[a_id] = $realtime;
        hwdata <= t_wdata[a_id];
      end
      if (enable && next_id < count) begin
        a_id = next_id;
        next_id = next_id + 1;
        hsel_q   <= 1;
        htrans_q <= 2'b10;
        haddr    <= t_addr[a_id];
        hwrite   <= t_write[a_id];
        hsize    <= t_size[a_id];
      end else begin
        a_id = -1;
        hsel_q   <= 0;
        htrans_q <= 0;
      end
    end else begin
      if (d_id >= 0) t_waits[d_id] = t_waits[d_id] + 1;
    end
  end

endmodule
