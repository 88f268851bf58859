// ============================================================================
// rxb_pool.sv : four-bank flit pool
// ============================================================================

module rxb_pool
  import rxb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_off,

  // write at I2
  input  logic                             write_valid,
  input  logic [FLIT_BITS-1:0]             write_data,
  input  logic                             candidate_a_valid,
  input  slot_t                            candidate_a,
  input  logic                             candidate_b_valid,
  input  slot_t                            candidate_b,
  output slot_t                            write_slot,
  output logic                             write_use_b,

  // read at R0
  input  logic                             read_valid,
  input  slot_t                            read_slot,

  // read data at R3
  output logic [BANKS-1:0]                 bank_valid,
  output logic [BANKS-1:0][FLIT_BITS-1:0]  bank_data
);

  // --------------------------------------------------------------------------
  // Final write bank
  // --------------------------------------------------------------------------

  logic [BANK_BITS-1:0] read_bank;
  logic [BANK_BITS-1:0] write_bank;
  logic [BANKS-1:0]     read_here;
  logic [BANKS-1:0]     write_here;

  // The read slot leaves the link memory late in the cycle, so only this
  // two-way choice waits for it.
  assign read_bank   = read_slot[SLOT_BITS-1 -: BANK_BITS];
  assign write_use_b = ~candidate_a_valid |
                       (read_valid & (read_bank == candidate_a[SLOT_BITS-1 -: BANK_BITS]));
  assign write_slot  = write_use_b ? candidate_b : candidate_a;
  assign write_bank  = write_slot[SLOT_BITS-1 -: BANK_BITS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_here[b]  = read_valid & (read_bank == BANK_BITS'(b));
      write_here[b] = write_valid & (write_bank == BANK_BITS'(b));
    end
  end

  // --------------------------------------------------------------------------
  // Address registers at each bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                 enable_q;
  logic [BANKS-1:0]                 write_q;
  logic [INDEX_BITS-1:0]            address_q [BANKS];
  logic [FLIT_BITS-1:0]             write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      enable_q <= read_here | write_here;
      write_q  <= write_here & ~read_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_here[b]) begin
        address_q[b] <= read_slot[INDEX_BITS-1:0];
      end else if (write_here[b]) begin
        address_q[b] <= write_slot[INDEX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_data_q <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][FLIT_BITS-1:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rxb_sram_sp256x128 u_low (
      .clk      (clk),
      .test_off (test_off),
      .enable   (enable_q[b]),
      .write    (write_q[b]),
      .address  (address_q[b]),
      .wdata    (write_data_q[HALF_BITS-1:0]),
      .rdata    (read_data[b][HALF_BITS-1:0])
    );

    rxb_sram_sp256x128 u_high (
      .clk      (clk),
      .test_off (test_off),
      .enable   (enable_q[b]),
      .write    (write_q[b]),
      .address  (address_q[b]),
      .wdata    (write_data_q[FLIT_BITS-1:HALF_BITS]),
      .rdata    (read_data[b][FLIT_BITS-1:HALF_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Read data at the mouth of each channel
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                access_q;
  logic [BANKS-1:0]                mouth_valid_q;
  logic [BANKS-1:0][FLIT_BITS-1:0] mouth_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q      <= '0;
      mouth_valid_q <= '0;
    end else begin
      access_q      <= enable_q & ~write_q;
      mouth_valid_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (access_q[b]) begin
        mouth_data_q[b] <= read_data[b];
      end
    end
  end

  assign bank_valid = mouth_valid_q;
  assign bank_data  = mouth_data_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A bank never sees a read and a write at one edge, and a write always has
  // a candidate outside the read bank.
  always_ff @(posedge clk) begin
    if (!rst) begin
      bank_read_write_apart: assert ((read_here & write_here) == '0);
      write_has_bank: assert (!write_valid || !write_use_b || candidate_b_valid);
    end
  end

endmodule
