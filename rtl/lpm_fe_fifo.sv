// Reissue FIFO of one lane: 64 entries in three register-file macros, with the head prefetched into flops.
module lpm_fe_fifo
  import lpm_pkg::*;
#(
  parameter int AGE_RE,
  parameter int PASS_W,
  parameter int STAMP_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STAMP_W-1:0] cycle,

  // push from the return path
  input  lane_rec_t          push_rec,
  input  logic               push_family,
  input  logic               push_epoch,
  input  logic               push_solo,
  input  logic [PASS_W-1:0]  push_passes,

  // head to the arbiter
  input  logic               pop,
  output lane_rec_t          head_rec,
  output logic               head_aged,
  output logic               head_family,
  output logic               head_epoch,
  output logic               head_solo,
  output logic [PASS_W-1:0]  head_passes
);

  localparam int DEPTH   = 64;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int MACRO_W = 64;
  localparam int WORDS   = 3;

  // 168-bit record, 16-bit stamp and 8 bits of metadata fill three macro words
  typedef struct packed {
    logic               solo;
    logic               epoch;
    logic               family;
    logic [PASS_W-1:0]  passes;
    logic [STAMP_W-1:0] stamp;
    lane_rec_t          rec;
  } entry_t;

  // CONTROL
  // The RAM holds the entries behind the head; rd_vld_q marks a word read
  // out of the RAM and not yet moved into the head register. The pointers
  // carry a wrap bit, so the RAM is empty when they are equal and no count
  // sits behind the late write and read selects.
  entry_t             head_q;
  logic               head_aged_q;
  logic [PTR_W:0]     write_ptr_q;
  logic [PTR_W:0]     read_ptr_q;
  logic               ram_empty;
  logic               rd_vld_q;
  entry_t             push_entry;
  entry_t             read_entry;
  logic               push;
  logic               head_free;
  logic               rd_take;
  logic               bypass;
  logic               write;
  logic               read;

  assign push_entry = {push_solo, push_epoch, push_family, push_passes, cycle, push_rec};
  assign push       = push_rec.vld;
  assign head_free  = !head_q.rec.vld || pop;
  assign rd_take    = head_free && rd_vld_q;
  assign ram_empty  = write_ptr_q == read_ptr_q;
  assign bypass     = head_free && !rd_vld_q && ram_empty && push;
  assign write      = push && !bypass;
  assign read       = !ram_empty && (!rd_vld_q || rd_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      rd_vld_q    <= 1'b0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (read) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      rd_vld_q <= read || (rd_vld_q && !rd_take);
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ##3 (
    (write && ~read && write_ptr_q == {~read_ptr_q[PTR_W], read_ptr_q[PTR_W-1:0]}) == 1'b0));

  pop_needs_head: assert property (@(posedge clk) disable iff (!rst_n) ##3 (~pop || head_q.rec.vld));

  // MACROS
  logic [WORDS*MACRO_W-1:0] read_word;

  lpm_rf_64x64 u_rf0 (
    .clk   (clk),
    .ren   (read),
    .raddr (read_ptr_q[PTR_W-1:0]),
    .wen   (write),
    .waddr (write_ptr_q[PTR_W-1:0]),
    .wdata (push_entry[0*MACRO_W +: MACRO_W]),
    .rdata (read_word[0*MACRO_W +: MACRO_W])
  );

  lpm_rf_64x64 u_rf1 (
    .clk   (clk),
    .ren   (read),
    .raddr (read_ptr_q[PTR_W-1:0]),
    .wen   (write),
    .waddr (write_ptr_q[PTR_W-1:0]),
    .wdata (push_entry[1*MACRO_W +: MACRO_W]),
    .rdata (read_word[1*MACRO_W +: MACRO_W])
  );

  lpm_rf_64x64 u_rf2 (
    .clk   (clk),
    .ren   (read),
    .raddr (read_ptr_q[PTR_W-1:0]),
    .wen   (write),
    .waddr (write_ptr_q[PTR_W-1:0]),
    .wdata (push_entry[2*MACRO_W +: MACRO_W]),
    .rdata (read_word[2*MACRO_W +: MACRO_W])
  );

  assign read_entry = read_word;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rd_take) begin
      head_q <= read_entry;
    end else if (bypass) begin
      head_q <= push_entry;
    end
    if (!rst_n || (head_free && !rd_take && !bypass)) begin
      head_q.rec.vld <= 1'b0;
    end
  end

  // HEAD AGE
  // The flag gives the age in the next cycle: a stamp at or before the
  // boundary is AGE_RE - 1 cycles old now. Only the sign of the difference is
  // formed, which keeps the macro read path short; it holds for waits below
  // 2^15 cycles. A bypassed walk is one cycle old when it reaches the head.
  logic [STAMP_W-1:0] boundary;
  logic [STAMP_W-1:0] hold_margin;
  logic [STAMP_W-1:0] read_margin;

  assign boundary    = cycle - STAMP_W'(AGE_RE - 1);
  assign hold_margin = boundary - head_q.stamp;
  assign read_margin = boundary - read_entry.stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_aged_q <= 1'b0;
    end else if (rd_take) begin
      head_aged_q <= !read_margin[STAMP_W-1];
    end else if (head_free) begin
      head_aged_q <= 1'b0;
    end else begin
      head_aged_q <= head_aged_q || !hold_margin[STAMP_W-1];
    end
  end

  assign head_rec    = head_q.rec;
  assign head_aged   = head_aged_q;
  assign head_family = head_q.family;
  assign head_epoch  = head_q.epoch;
  assign head_solo   = head_q.solo;
  assign head_passes = head_q.passes;

endmodule
