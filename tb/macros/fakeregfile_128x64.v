// ============================================================================
// fakeregfile_128x64.v : link memory macro simulation model
// ============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam ROWS        = 128;
  localparam BITS        = 64;
  localparam ENTRY_BITS  = 16;
  localparam ENTRIES     = BITS / ENTRY_BITS;

  reg [BITS-1:0] mem [0:ROWS-1];
  reg [BITS-1:0] write_word;
  reg [BITS-1:0] read_word;
  reg            same_row;
  reg            every_entry_written;
  integer        write_bit;
  integer        write_row;
  integer        read_bit;
  integer        entry;

  // ------------------------------------------------------------------------
  // Write port
  // ------------------------------------------------------------------------

  // Only bits whose mask bit is 1 change. An unknown mask bit or enable leaves
  // the bit unknown, and an unknown address with a possible write corrupts
  // every row.
  always @* begin
    write_word = mem[waddr_in];
    for (write_bit = 0; write_bit < BITS; write_bit = write_bit + 1) begin
      if (wen_in === 1'b1 && wmask_in[write_bit] === 1'b1) begin
        write_word[write_bit] = wdata_in[write_bit];
      end else if (wmask_in[write_bit] !== 1'b0) begin
        write_word[write_bit] = 1'bx;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (write_row = 0; write_row < ROWS; write_row = write_row + 1) begin
          mem[write_row] <= {BITS{1'bx}};
        end
      end else begin
        mem[waddr_in] <= write_word;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read port
  // ------------------------------------------------------------------------

  // Both ports run on one clock, so the write pins seen at the read edge are
  // those the write port samples at the same edge. A write to the row being
  // read makes its masked bits unknown in the read data, and the other bits
  // read their stored value.
  always @* begin
    same_row  = (wen_in !== 1'b0) && (waddr_in === raddr_in || ^waddr_in === 1'bx);
    read_word = mem[raddr_in];
    if (same_row) begin
      for (read_bit = 0; read_bit < BITS; read_bit = read_bit + 1) begin
        if (wmask_in[read_bit] !== 1'b0) begin
          read_word[read_bit] = 1'bx;
        end
      end
    end
    every_entry_written = 1'b1;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (wmask_in[entry*ENTRY_BITS +: ENTRY_BITS] === {ENTRY_BITS{1'b0}}) begin
        every_entry_written = 1'b0;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
      rdata_out <= {BITS{1'bx}};
    end else begin
      // The pins do not show which entry of the row the reader takes, so a
      // read is known to hit a written entry only when every entry is written.
      assert (!(same_row && every_entry_written))
        else $error("fakeregfile_128x64: read of row %0d hits an entry written at the same edge", raddr_in);
      rdata_out <= read_word;
    end
  end

endmodule
