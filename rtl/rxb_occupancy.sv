// ============================================================================
// rxb_occupancy.sv : class occupancy, moving average and back-off
// ============================================================================

module rxb_occupancy (
  input  logic            clk,
  input  logic            rst,

  // queue events
  input  logic            join_valid,
  input  logic [1:0]      join_class,
  input  logic [4:0]      join_length,
  input  logic            dequeue_valid,
  input  logic [1:0]      dequeue_class,

  // settings from the register file
  input  logic [3:0]      avg_shift,
  input  logic [3:0][9:0] level_t1,
  input  logic [3:0][9:0] level_t2,
  input  logic [3:0][9:0] level_t3,
  input  logic [3:0][9:0] hold_th,
  input  logic            settings_valid,

  output logic [7:0]      backoff_level,
  output logic [3:0]      hold_class,

  // status for the register file
  output logic [3:0][9:0] occupancy,
  output logic [3:0][9:0] average,
  output logic [3:0][1:0] level
);

  localparam int CLASSES   = 4;
  localparam int OCC_BITS  = 10;
  localparam int FRAC_BITS = 8;
  localparam int AVG_BITS  = OCC_BITS + FRAC_BITS;

  logic [3:0]                          shift_q;
  logic [CLASSES-1:0][OCC_BITS-1:0]    occupancy_q;
  logic [CLASSES-1:0][OCC_BITS-1:0]    occupancy_next;
  logic [CLASSES-1:0][AVG_BITS-1:0]    average_q;
  logic [CLASSES-1:0][AVG_BITS-1:0]    average_next;
  logic [CLASSES-1:0][AVG_BITS:0]      difference;
  logic [CLASSES-1:0][AVG_BITS:0]      step;
  logic [CLASSES-1:0][OCC_BITS-1:0]    average_int;
  logic [CLASSES-1:0][1:0]             level_q;
  logic [CLASSES-1:0]                  hold_q;

  // ------------------------------------------------------------------------
  // Shift setting
  // ------------------------------------------------------------------------

  // local copy keeps the cfg-domain register off the average loop
  always_ff @(posedge clk) begin
    shift_q <= avg_shift;
  end

  // ------------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      occupancy_next[c] = occupancy_q[c];
      if (join_valid && join_class == 2'(c)) begin
        occupancy_next[c] = occupancy_next[c] + OCC_BITS'(join_length);
      end
      if (dequeue_valid && dequeue_class == 2'(c)) begin
        occupancy_next[c] = occupancy_next[c] - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Moving average, 10.8 fixed point
  // ------------------------------------------------------------------------

  // avg += ((occ << 8) - avg) >>> shift, with shift values above 8 taken as 8.
  // The arithmetic shift rounds toward minus infinity. The settings are still
  // unknown for a few cycles after power-on, while the occupancy is zero, so
  // an unknown shift takes the last arm and the average stays zero.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      difference[c] = {1'b0, occupancy_q[c], {FRAC_BITS{1'b0}}} - {1'b0, average_q[c]};
      case (shift_q)
        4'd0:    step[c] = difference[c];
        4'd1:    step[c] = $signed(difference[c]) >>> 1;
        4'd2:    step[c] = $signed(difference[c]) >>> 2;
        4'd3:    step[c] = $signed(difference[c]) >>> 3;
        4'd4:    step[c] = $signed(difference[c]) >>> 4;
        4'd5:    step[c] = $signed(difference[c]) >>> 5;
        4'd6:    step[c] = $signed(difference[c]) >>> 6;
        4'd7:    step[c] = $signed(difference[c]) >>> 7;
        default: step[c] = $signed(difference[c]) >>> 8;
      endcase
      average_next[c] = average_q[c] + step[c][AVG_BITS-1:0];
      average_int[c]  = average_q[c][AVG_BITS-1:FRAC_BITS];
    end
  end

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q <= '0;
      average_q   <= '0;
    end else begin
      occupancy_q <= occupancy_next;
      average_q   <= average_next;
    end
  end

  // Levels and hold decisions stay at 0 until the thresholds have been reset
  // since power-on, so that no level is shown for an empty class.
  always_ff @(posedge clk) begin
    if (rst || !settings_valid) begin
      level_q <= '0;
      hold_q  <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        level_q[c] <= 2'(average_int[c] >= level_t1[c])
                    + 2'(average_int[c] >= level_t2[c])
                    + 2'(average_int[c] >= level_t3[c]);
        hold_q[c]  <= (average_int[c] >= hold_th[c]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      backoff_level[2*c +: 2] = level_q[c];
      occupancy[c]            = occupancy_q[c];
      average[c]              = average_int[c];
      level[c]                = level_q[c];
    end
  end

  assign hold_class = hold_q;

endmodule
