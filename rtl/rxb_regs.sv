// ============================================================================
// rxb_regs.sv : AXI4-Lite register file and event counters
// ============================================================================

module rxb_regs #(
  parameter int BUCKETS = 16
) (
  // configuration domain
  input  logic            clk_cfg,
  input  logic            rst_cfg,

  // AXI4-Lite write
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  // protection attributes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]      axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            axi_wvalid,
  output logic            axi_wready,
  // data bits outside the register fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,

  // AXI4-Lite read
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]      axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,

  // core domain events, one-cycle pulses
  input  logic            clk,
  input  logic            rst,
  input  logic            ev_flit_in,
  input  logic            ev_flit_out,
  input  logic            ev_packet_out,
  input  logic            ev_no_credit,
  input  logic            ev_orphan,
  input  logic            ev_head_on_open,
  input  logic            ev_overlong,
  input  logic            ev_class_mismatch,
  input  logic            ev_bank_hold,

  // class status, core domain
  input  logic [3:0][9:0] occupancy,
  input  logic [3:0][9:0] average,
  input  logic [3:0][1:0] level,
  input  logic [3:0]      hold_class,

  // settings, configuration domain
  output logic [3:0][7:0] class_weight,
  output logic [3:0][9:0] level_t1,
  output logic [3:0][9:0] level_t2,
  output logic [3:0][9:0] level_t3,
  output logic [3:0][9:0] hold_th,
  output logic [3:0]      avg_shift
);

  localparam int          CLASSES        = 4;
  localparam int          COUNTERS       = 9;

  // register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONFIG    = 12'h004;
  localparam logic [11:0] ADDR_AVG_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_CLASS     = 12'h010;
  localparam logic [11:0] ADDR_COUNTER   = 12'h100;
  localparam int          CLASS_STRIDE   = 16;
  localparam int          OFFSET_WEIGHT  = 0;
  localparam int          OFFSET_LEVEL   = 4;
  localparam int          OFFSET_HOLD    = 8;
  localparam int          OFFSET_STATUS  = 12;

  // fixed values
  localparam logic [31:0] ID_VALUE       = 32'h5258_4201;
  localparam logic [31:0] CONFIG_VALUE   = {8'd0, 8'd32, 8'd23, 8'(BUCKETS)};

  // defaults
  localparam logic [3:0]  SHIFT_DEFAULT  = 4'd4;
  localparam logic [7:0]  WEIGHT_DEFAULT = 8'd1;
  localparam logic [9:0]  T1_DEFAULT     = 10'd64;
  localparam logic [9:0]  T2_DEFAULT     = 10'd96;
  localparam logic [9:0]  T3_DEFAULT     = 10'd128;
  localparam logic [9:0]  THOLD_DEFAULT  = 10'd1023;

  logic [COUNTERS-1:0]            events;
  logic [COUNTERS-1:0][31:0]      counter_q;

  logic [3:0]                     avg_shift_q;
  logic [CLASSES-1:0][7:0]        weight_q;
  logic [CLASSES-1:0][9:0]        t1_q;
  logic [CLASSES-1:0][9:0]        t2_q;
  logic [CLASSES-1:0][9:0]        t3_q;
  logic [CLASSES-1:0][9:0]        thold_q;

  logic                           write_ready_q;
  logic                           write_fire;
  logic                           write_mapped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                    byte_mask;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                           bvalid_q;
  logic                           write_error_q;

  logic                           read_fire;
  logic                           read_mapped;
  logic [31:0]                    read_word;
  logic                           rvalid_q;
  logic [31:0]                    rdata_q;
  logic                           read_error_q;

  // ------------------------------------------------------------------------
  // Event counters (core domain)
  // ------------------------------------------------------------------------

  assign events = {ev_bank_hold,
                   ev_class_mismatch,
                   ev_overlong,
                   ev_head_on_open,
                   ev_orphan,
                   ev_no_credit,
                   ev_packet_out,
                   ev_flit_out,
                   ev_flit_in};

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_q[i] <= counter_q[i] + 32'(events[i]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  function automatic logic address_mapped(input logic [11:0] address);
    address_mapped = (address == ADDR_ID)
                   | (address == ADDR_CONFIG)
                   | (address == ADDR_AVG_SHIFT);
    for (int c = 0; c < CLASSES; c++) begin
      for (int r = 0; r < 4; r++) begin
        if (address == ADDR_CLASS + 12'(CLASS_STRIDE * c + 4 * r)) begin
          address_mapped = 1'b1;
        end
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (address == ADDR_COUNTER + 12'(4 * i)) begin
        address_mapped = 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------

  // Ready is raised for one cycle once both AW and W are valid, so the two
  // are always accepted together and no input reaches an output unregistered.
  assign write_fire   = write_ready_q & axi_awvalid & axi_wvalid;
  assign write_mapped = address_mapped(axi_awaddr);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{axi_wstrb[b]}};
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_fire) begin
        bvalid_q      <= 1'b1;
        write_error_q <= ~write_mapped;
      end else if (axi_bready) begin
        bvalid_q      <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Settings (configuration domain)
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      avg_shift_q <= SHIFT_DEFAULT;
      weight_q    <= {CLASSES{WEIGHT_DEFAULT}};
      t1_q        <= {CLASSES{T1_DEFAULT}};
      t2_q        <= {CLASSES{T2_DEFAULT}};
      t3_q        <= {CLASSES{T3_DEFAULT}};
      thold_q     <= {CLASSES{THOLD_DEFAULT}};
    end else if (write_fire) begin
      if (axi_awaddr == ADDR_AVG_SHIFT) begin
        avg_shift_q <= (avg_shift_q & ~byte_mask[3:0]) | (axi_wdata[3:0] & byte_mask[3:0]);
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (axi_awaddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_WEIGHT)) begin
          weight_q[c] <= (weight_q[c] & ~byte_mask[7:0]) | (axi_wdata[7:0] & byte_mask[7:0]);
        end
        if (axi_awaddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_LEVEL)) begin
          t1_q[c]     <= (t1_q[c] & ~byte_mask[9:0]) | (axi_wdata[9:0] & byte_mask[9:0]);
          t2_q[c]     <= (t2_q[c] & ~byte_mask[25:16]) | (axi_wdata[25:16] & byte_mask[25:16]);
        end
        if (axi_awaddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_HOLD)) begin
          t3_q[c]     <= (t3_q[c] & ~byte_mask[9:0]) | (axi_wdata[9:0] & byte_mask[9:0]);
          thold_q[c]  <= (thold_q[c] & ~byte_mask[25:16]) | (axi_wdata[25:16] & byte_mask[25:16]);
        end
      end
    end
  end

  assign avg_shift    = avg_shift_q;
  assign class_weight = weight_q;
  assign level_t1     = t1_q;
  assign level_t2     = t2_q;
  assign level_t3     = t3_q;
  assign hold_th      = thold_q;

  // ------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------

  // Counters and class status come straight from clk_core registers with no
  // synchronizer. This rests on clk_cfg being divided from clk_core inside
  // the block, so every clk_cfg edge is also a clk_core edge. The address
  // terms are ORed, not chained, to keep the AR-to-rdata path short.
  always_comb begin
    read_word = '0;
    read_word |= {32{axi_araddr == ADDR_ID}} & ID_VALUE;
    read_word |= {32{axi_araddr == ADDR_CONFIG}} & CONFIG_VALUE;
    read_word |= {32{axi_araddr == ADDR_AVG_SHIFT}} & {28'd0, avg_shift_q};
    for (int c = 0; c < CLASSES; c++) begin
      read_word |= {32{axi_araddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_WEIGHT)}}
                 & {24'd0, weight_q[c]};
      read_word |= {32{axi_araddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_LEVEL)}}
                 & {6'd0, t2_q[c], 6'd0, t1_q[c]};
      read_word |= {32{axi_araddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_HOLD)}}
                 & {6'd0, thold_q[c], 6'd0, t3_q[c]};
      read_word |= {32{axi_araddr == ADDR_CLASS + 12'(CLASS_STRIDE * c + OFFSET_STATUS)}}
                 & {hold_class[c], 1'b0, level[c], 2'd0, average[c], 6'd0, occupancy[c]};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_word |= {32{axi_araddr == ADDR_COUNTER + 12'(4 * i)}} & counter_q[i];
    end
  end

  assign read_mapped = address_mapped(axi_araddr);
  assign read_fire   = axi_arvalid & ~rvalid_q;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      rvalid_q     <= 1'b0;
      rdata_q      <= '0;
      read_error_q <= 1'b0;
    end else if (read_fire) begin
      rvalid_q     <= 1'b1;
      rdata_q      <= read_word;
      read_error_q <= ~read_mapped;
    end else if (axi_rready) begin
      rvalid_q     <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Handshake outputs, low in cfg reset
  // ------------------------------------------------------------------------

  // responses are OKAY (00) or SLVERR (10)
  assign axi_awready = write_ready_q & ~rst_cfg;
  assign axi_wready  = write_ready_q & ~rst_cfg;
  assign axi_bvalid  = bvalid_q & ~rst_cfg;
  assign axi_bresp   = {write_error_q, 1'b0};
  assign axi_arready = ~rvalid_q & ~rst_cfg;
  assign axi_rvalid  = rvalid_q & ~rst_cfg;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = {read_error_q, 1'b0};

endmodule
