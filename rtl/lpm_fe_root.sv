// Root table of 16 entries in flops with one write port and a read port for each key port.
module lpm_fe_root
  import lpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // root write command
  input  logic              write,
  input  logic [TSEL_W-1:0] write_entry,
  input  root_entry_t       write_data,

  // admission reads
  input  logic [TSEL_W-1:0] read_tsel0,
  input  logic [TSEL_W-1:0] read_tsel1,
  output root_entry_t       read_entry0,
  output root_entry_t       read_entry1
);

  localparam int ENTRIES = 2 ** TSEL_W;

  logic [ENTRIES-1:0] valid_q;
  logic [AF_W-1:0]    af_q   [ENTRIES];
  logic [NODE_W-1:0]  root_q [ENTRIES];
  logic [LEAF_W-1:0]  dflt_q [ENTRIES];

  // ENTRY VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (write) begin
      valid_q[write_entry] <= write_data.valid;
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    if (write) begin
      af_q[write_entry]   <= write_data.af;
      root_q[write_entry] <= write_data.root;
      dflt_q[write_entry] <= write_data.dflt;
    end
  end

  // READ PORTS
  assign read_entry0 = {valid_q[read_tsel0], af_q[read_tsel0], root_q[read_tsel0], dflt_q[read_tsel0]};
  assign read_entry1 = {valid_q[read_tsel1], af_q[read_tsel1], root_q[read_tsel1], dflt_q[read_tsel1]};

endmodule
