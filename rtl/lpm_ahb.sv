// AHB-Lite register slave that writes node, root and fence commands into the command queue.
module lpm_ahb
  import lpm_pkg::*;
#(
  parameter int CMD_W = 79
) (
  input  logic             hclk,
  input  logic             hresetn,          // synchronised: falls at once, rises behind the synchroniser
  input  logic             hresetn_port,     // the fabric reset at the top's port, unsynchronised
  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [16:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  // COMMAND QUEUE
  output logic             push,
  output logic [CMD_W-1:0] push_data,        // {kind, stage and node or entry, word}
  input  logic             push_space,
  input  logic             queue_stopped,
  input  logic             core_reset,
  // FENCE COUNTS FROM CLK, GRAY CODED
  input  logic [1:0]       fence_done,
  input  logic [1:0]       fence_forgotten
);

  localparam logic [31:0] ID_VALUE      = 32'h4C50_0000 + LANES * 32'h100;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  typedef enum logic [2:0] {
    CLASS_BAD,
    CLASS_ID,
    CLASS_VERSION,
    CLASS_STATUS,
    CLASS_FENCE,
    CLASS_ROOT,
    CLASS_NODE_LO,
    CLASS_NODE_HI
  } access_class_t;

  logic          address_valid;
  logic          address_taken;
  logic          reset_last;
  access_class_t address_class;
  logic          data_valid;
  logic          data_write;
  access_class_t data_class;
  logic [15:2]   data_address;
  logic          active;
  logic          release_wait;
  logic          read_ok;
  logic          write_ok;
  logic          command;
  logic          fence_write;
  logic          refuse;
  logic          stall;
  logic          error_second;
  logic [31:0]   node_low;
  logic          forget;
  logic [1:0]    done_seen;
  logic [1:0]    forgotten_seen;
  logic [1:0]    done_count;
  logic [1:0]    forgotten_count;
  logic [1:0]    fence_issued;
  logic [1:0]    fence_outstanding;
  logic          fence_limit;
  logic          fence_busy;
  logic          unused_htrans;

  // ADDRESS DECODE
  assign address_valid = ahb_hsel && ahb_htrans[1];
  assign unused_htrans = ahb_htrans[0];

  always_comb begin
    address_class = CLASS_BAD;
    if ((ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0)) begin
      if (ahb_haddr[16] && ahb_haddr[2]) begin
        address_class = CLASS_NODE_HI;
      end else if (ahb_haddr[16]) begin
        address_class = CLASS_NODE_LO;
      end else if (ahb_haddr[15:6] == 10'h004) begin
        address_class = CLASS_ROOT;
      end else if (ahb_haddr[15:4] == 12'h000) begin
        case (ahb_haddr[3:2])
          2'd0:    address_class = CLASS_ID;
          2'd1:    address_class = CLASS_VERSION;
          2'd2:    address_class = CLASS_STATUS;
          default: address_class = CLASS_FENCE;
        endcase
      end
    end
  end

  // DATA PHASE REGISTERS
  // The address phase is taken without reset, so that a transfer started in
  // the first cycle after hresetn rises is kept while the synchroniser
  // releases; masters drive IDLE during reset.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_valid <= address_valid;
    end
  end

  // The release can reach the synchroniser one edge after the master has
  // seen it, so that the first transfer's data phase starts while the slave
  // is still in reset; release_wait holds that data phase in wait states
  // until the slave has left reset. address_taken marks an address phase
  // taken at an edge at which the slave was in reset, and at the edge before
  // it too, so not the last one of a master that has yet to see a reset's
  // assertion. Both registers load at every edge. address_taken has no
  // reset and may hold 1 from power-up, or from a data phase in which the
  // reset falls, until the next edge: release_wait is therefore also
  // qualified by the port's reset, so that ahb_hreadyout is high whenever
  // hresetn is low at the port. That reset reaches only this gate outside
  // the synchroniser; its release is not timed against hclk here, since
  // address_taken is 0 at every edge near a release, where masters drive
  // IDLE.
  always_ff @(posedge hclk) begin
    reset_last    <= !hresetn;
    address_taken <= address_valid && ahb_hready && !hresetn && reset_last;
  end

  assign release_wait = address_taken && hresetn_port && !hresetn;

  always_ff @(posedge hclk) begin
    if (ahb_hready && address_valid) begin
      data_write   <= ahb_hwrite;
      data_class   <= address_class;
      data_address <= ahb_haddr[15:2];
    end
  end

  // FENCE COUNTS
  lpm_sync #(
    .WIDTH (2)
  ) u_fence_done_sync (
    .clk (hclk),
    .d   (fence_done),
    .q   (done_seen)
  );

  lpm_sync #(
    .WIDTH (2)
  ) u_fence_forgotten_sync (
    .clk (hclk),
    .d   (fence_forgotten),
    .q   (forgotten_seen)
  );

  assign done_count        = {done_seen[1], ^done_seen};
  assign forgotten_count   = {forgotten_seen[1], ^forgotten_seen};
  assign fence_outstanding = fence_issued - done_count;
  assign fence_limit       = ({1'b0, fence_outstanding} + {1'b0, forgotten_count}) >= 3'd3;
  assign forget            = !hresetn || queue_stopped;
  assign fence_busy        = !forget && (fence_outstanding != 2'd0);

  // Fences outstanding at a reset are dropped by taking the completed count.
  always_ff @(posedge hclk) begin
    if (forget) begin
      fence_issued <= done_count;
    end else if (push && fence_write) begin
      fence_issued <= fence_issued + 2'd1;
    end
  end

  // RESPONSE
  assign active      = data_valid && hresetn;
  assign read_ok     = (data_class == CLASS_ID) || (data_class == CLASS_VERSION) || (data_class == CLASS_STATUS);
  assign write_ok    = (data_class != CLASS_BAD) && !read_ok;
  assign command     = data_write && ((data_class == CLASS_FENCE) || (data_class == CLASS_ROOT) || (data_class == CLASS_NODE_HI));
  assign fence_write = data_write && (data_class == CLASS_FENCE);

  // The fence limit is judged only while the queue runs, since the forgotten
  // count may be rewritten while it is stopped.
  assign refuse = (data_write ? !write_ok : !read_ok)
                || (command && core_reset)
                || (fence_write && !queue_stopped && fence_limit);
  assign stall  = command && !push_space;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= active && !error_second && refuse;
    end
  end

  assign ahb_hreadyout = !release_wait && (!active || error_second || (!refuse && !stall));
  assign ahb_hresp     = active && (error_second || refuse);

  always_comb begin
    ahb_hrdata = '0;
    if (data_valid && !data_write) begin
      case (data_class)
        CLASS_ID:      ahb_hrdata = ID_VALUE;
        CLASS_VERSION: ahb_hrdata = VERSION_VALUE;
        CLASS_STATUS:  ahb_hrdata = {30'd0, core_reset, fence_busy};
        default:       ahb_hrdata = '0;
      endcase
    end
  end

  // NODE LOW WORD
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      node_low <= '0;
    end else if (active && data_write && (data_class == CLASS_NODE_LO)) begin
      node_low <= ahb_hwdata;
    end
  end

  // COMMAND
  // The push is not gated by the reset; the queue holds its pointer instead.
  assign push = data_valid && command && !error_second && !refuse && push_space;

  always_comb begin
    case (data_class)
      CLASS_FENCE: push_data = {CFG_FENCE, 13'd0, 64'd0};
      CLASS_ROOT:  push_data = {CFG_ROOT, 9'd0, data_address[5:2], 36'd0, ahb_hwdata[27:0]};
      default:     push_data = {CFG_NODE, data_address[15:3], ahb_hwdata, node_low};
    endcase
  end

endmodule
