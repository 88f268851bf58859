// ============================================================================
// fakeram_256x128.v : pool SRAM macro simulation model
// ============================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  localparam WORDS = 256;

  reg [127:0] mem [0:WORDS-1];
  integer     word;

  // Read data is valid from the edge that samples a read until the next edge.
  // An unknown control that may write corrupts what it may reach.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else if (^addr_in === 1'bx) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < WORDS; word = word + 1) begin
          mem[word] <= {128{1'bx}};
        end
      end
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out       <= mem[addr_in];
    end else begin
      if (we_in !== 1'b0) begin
        mem[addr_in] <= {128{1'bx}};
      end
      rd_out       <= {128{1'bx}};
    end
  end

endmodule
