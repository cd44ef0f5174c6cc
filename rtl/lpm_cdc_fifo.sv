// Eight-deep command queue from hclk to clk, with pointers cleared by a reset handshake.
module lpm_cdc_fifo #(
  parameter int WIDTH = 79
) (
  // FABRIC SIDE
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_space,      // running and not full
  output logic             push_stopped,    // stopped for a flush
  output logic             core_reset,      // core reset or its handshake, seen in hclk
  // CORE SIDE
  input  logic             clk,
  input  logic             rst_n,
  output logic             pop,             // head taken at this edge unless in reset
  output logic [WIDTH-1:0] pop_data,
  output logic             core_clear,      // core side clears its pointer after its own reset
  output logic             core_flush       // core side stopped by a fabric flush
);

  // Each side is requester for its own reset and acknowledger for the
  // other's. The request is bit 1 of the phase, so it crosses from a flop.
  typedef enum logic [1:0] {
    IDLE      = 2'b00,
    WAIT_ACK  = 2'b10,
    CLEARED   = 2'b11,
    WAIT_FALL = 2'b01
  } phase_t;

  logic [WIDTH-1:0] memory [8];

  // FABRIC SIDE
  phase_t     write_phase;
  logic       write_request;
  logic       write_ack;
  logic       write_running;
  logic       write_clear;
  logic       write_enable;
  logic       full;
  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic [3:0] write_bin;
  logic       read_request_seen;
  logic       read_ack_seen;
  logic [3:0] read_gray_seen;

  // CORE SIDE
  phase_t     read_phase;
  logic       read_request;
  logic       read_ack;
  logic       read_running;
  logic       read_clear;
  logic       empty;
  logic [3:0] read_gray;
  logic [3:0] read_gray_next;
  logic [3:0] read_bin;
  logic       read_stopped;
  logic       write_request_seen;
  logic       write_ack_seen;
  logic [3:0] write_gray_seen;
  logic       read_stopped_seen;

  // SYNCHRONISERS INTO HCLK
  lpm_sync u_read_request_sync (
    .clk (hclk),
    .d   (read_request),
    .q   (read_request_seen)
  );

  lpm_sync u_read_ack_sync (
    .clk (hclk),
    .d   (read_ack),
    .q   (read_ack_seen)
  );

  lpm_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (hclk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  lpm_sync u_read_stopped_sync (
    .clk (hclk),
    .d   (read_stopped),
    .q   (read_stopped_seen)
  );

  // SYNCHRONISERS INTO CLK
  lpm_sync u_write_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (write_request_seen)
  );

  lpm_sync u_write_ack_sync (
    .clk (clk),
    .d   (write_ack),
    .q   (write_ack_seen)
  );

  lpm_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // FABRIC HANDSHAKE
  assign write_request = write_phase[1];

  // The acknowledge follows the other side's request without reset, so a
  // handshake in progress survives a reset of this side.
  always_ff @(posedge hclk) begin
    write_ack <= read_request_seen;
  end

  always_ff @(posedge hclk) begin
    case (write_phase)
      IDLE: begin
        if (!hresetn) begin
          write_phase <= WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (read_ack_seen) begin
          write_phase <= CLEARED;
        end
      end
      CLEARED: begin
        if (hresetn) begin
          write_phase <= WAIT_FALL;
        end
      end
      WAIT_FALL: begin
        if (!read_ack_seen) begin
          write_phase <= IDLE;
        end
      end
      default: begin
        write_phase <= WAIT_ACK;
      end
    endcase
  end

  // FABRIC PORT
  // The port also stops while the core side is stopped (read_stopped): a
  // core reset that falls while the core side waits in WAIT_FALL raises no
  // new request until the acknowledge has fallen.
  assign write_running = (write_phase == IDLE) && !read_request_seen && !write_ack && !read_stopped_seen;
  // The pointer stays cleared through CLEARED, whose request keeps the other
  // side stopped, so a phase register that powers up in CLEARED still clears.
  assign write_clear   = read_request_seen || ((write_phase == WAIT_ACK) && read_ack_seen) || (write_phase == CLEARED);
  assign full          = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign push_space    = write_running && !full;
  assign push_stopped  = !write_running;
  assign core_reset    = read_request_seen || write_ack || read_stopped_seen;

  // The entry is written whether or not a reset arrives at this edge; only
  // the pointer, which changes in one Gray bit, is held by the reset, so the
  // core side sees either the whole entry or none of it.
  assign write_enable = push && push_space;

  always_ff @(posedge hclk) begin
    if (write_enable) begin
      memory[write_bin[2:0]] <= push_data;
    end
  end

  // Write pointer
  assign write_bin       = {write_gray[3], ^write_gray[3:2], ^write_gray[3:1], ^write_gray};
  assign write_gray_next = (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);

  always_ff @(posedge hclk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (write_enable && hresetn) begin
      write_gray <= write_gray_next;
    end
  end

  // CORE HANDSHAKE
  assign read_request = read_phase[1];

  always_ff @(posedge clk) begin
    read_ack <= write_request_seen;
  end

  always_ff @(posedge clk) begin
    case (read_phase)
      IDLE: begin
        if (!rst_n) begin
          read_phase <= WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (write_ack_seen) begin
          read_phase <= CLEARED;
        end
      end
      CLEARED: begin
        if (rst_n) begin
          read_phase <= WAIT_FALL;
        end
      end
      WAIT_FALL: begin
        if (!write_ack_seen) begin
          read_phase <= IDLE;
        end
      end
      default: begin
        read_phase <= WAIT_ACK;
      end
    endcase
  end

  // The core side is stopped from its reset until its handshake is back in
  // IDLE with no reset pending; one level, seen in hclk as read_stopped_seen.
  always_ff @(posedge clk) begin
    read_stopped <= !rst_n || (read_phase != IDLE);
  end

  // CORE PORT
  assign read_running = (read_phase == IDLE) && !write_request_seen && !read_ack;
  assign core_clear   = ((read_phase == WAIT_ACK) && write_ack_seen) || (read_phase == CLEARED);
  assign read_clear   = write_request_seen || core_clear;
  assign core_flush   = write_request_seen;
  assign empty        = read_gray == write_gray_seen;
  assign pop          = read_running && !empty;
  assign pop_data     = memory[read_bin[2:0]];

  // Read pointer
  assign read_bin       = {read_gray[3], ^read_gray[3:2], ^read_gray[3:1], ^read_gray};
  assign read_gray_next = (read_bin + 4'd1) ^ ((read_bin + 4'd1) >> 1);

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_gray <= '0;
    end else if (pop && rst_n) begin
      read_gray <= read_gray_next;
    end
  end

endmodule
