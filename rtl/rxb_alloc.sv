// ============================================================================
// rxb_alloc.sv : free-slot bitmap and per-bank prefetch lists
// ============================================================================

module rxb_alloc
  import rxb_pkg::*;
(
  input  logic  clk,
  input  logic  rst,

  // I1: the accepted flit takes both candidates
  input  logic  take,

  // I2: candidates and the final choice
  output logic  write_single,
  output logic  candidate_a_valid,
  output slot_t candidate_a,
  output logic  candidate_b_valid,
  output slot_t candidate_b,
  input  logic  write_valid,
  input  logic  write_use_b,

  // R1: slot freed by a pool read
  input  logic  free_valid,
  input  slot_t free_slot
);

  localparam int COUNT_BITS    = $clog2(BANK_SLOTS + 1);
  localparam int POSITION_BITS = $clog2(PREFETCH);
  localparam int GROUP_SIZE    = 16;
  localparam int GROUPS        = BANK_SLOTS / GROUP_SIZE;
  localparam int MEMBER_BITS   = $clog2(GROUP_SIZE);
  localparam int PAIRS         = BANKS * (BANKS - 1) / 2;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [GROUP_SIZE-1:0] lowest16(input logic [GROUP_SIZE-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      lowest16[i] = request[i] & ~seen;
      seen        = seen | request[i];
    end
  endfunction

  function automatic logic [MEMBER_BITS-1:0] encode16(input logic [GROUP_SIZE-1:0] onehot);
    encode16 = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      if (onehot[i]) begin
        encode16 = encode16 | MEMBER_BITS'(i);
      end
    end
  endfunction

  function automatic int pair_of(input int low, input int high);
    pair_of = low * (2 * BANKS - low - 1) / 2 + (high - low - 1);
  endfunction

  function automatic logic [PREFETCH-1:0] lowest_entry(input logic [PREFETCH-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < PREFETCH; i++) begin
      lowest_entry[i] = request[i] & ~seen;
      seen            = seen | request[i];
    end
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [BANK_SLOTS-1:0]  bitmap_q       [BANKS];
  logic [PREFETCH-1:0]    list_valid_q   [BANKS];
  logic [INDEX_BITS-1:0]  list_index_q   [BANKS][PREFETCH];
  logic [COUNT_BITS-1:0]  free_count_q   [BANKS];
  logic [PAIRS-1:0]       prefer_low_q;

  logic                   a_valid_q;
  slot_t                  a_slot_q;
  logic                   b_valid_q;
  slot_t                  b_slot_q;

  assign candidate_a_valid = a_valid_q;
  assign candidate_a       = a_slot_q;
  assign candidate_b_valid = b_valid_q;
  assign candidate_b       = b_slot_q;

  // The write at I2 found only one bank with a slot, so the read meeting it
  // must wait.
  assign write_single      = a_valid_q & ~b_valid_q;

  // --------------------------------------------------------------------------
  // Candidate banks, emptiest first
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] available;
  logic [BANKS-1:0] first_bank;
  logic [BANKS-1:0] second_bank;

  // Bank i is preferred to bank j when it held more free slots last cycle,
  // the lower number winning a tie. One bit per pair of banks.
  logic [BANKS-1:0] prefer [BANKS];

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      for (int j = 0; j < BANKS; j++) begin
        if (i < j) begin
          prefer[i][j] = prefer_low_q[pair_of(i, j)];
        end else if (i > j) begin
          prefer[i][j] = ~prefer_low_q[pair_of(j, i)];
        end else begin
          prefer[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      available[i] = list_valid_q[i] != '0;
    end
    for (int i = 0; i < BANKS; i++) begin
      logic beats_all;
      beats_all = 1'b1;
      for (int j = 0; j < BANKS; j++) begin
        if (j != i) begin
          beats_all = beats_all & (~available[j] | prefer[i][j]);
        end
      end
      first_bank[i] = available[i] & beats_all;
    end
    for (int i = 0; i < BANKS; i++) begin
      logic beats_rest;
      beats_rest = 1'b1;
      for (int j = 0; j < BANKS; j++) begin
        if (j != i) begin
          beats_rest = beats_rest & (~available[j] | first_bank[j] | prefer[i][j]);
        end
      end
      second_bank[i] = available[i] & ~first_bank[i] & beats_rest;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        if (rst) begin
          prefer_low_q[pair_of(i, j)] <= 1'b1;
        end else begin
          prefer_low_q[pair_of(i, j)] <= free_count_q[i] >= free_count_q[j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Take at I1
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]        pop;
  logic [PREFETCH-1:0]     pop_entry [BANKS];
  logic [INDEX_BITS-1:0]   head_index [BANKS];
  logic [BANK_BITS-1:0]    first_number;
  logic [BANK_BITS-1:0]    second_number;

  always_comb begin
    first_number  = '0;
    second_number = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop_entry[b]  = lowest_entry(list_valid_q[b]);
      head_index[b] = '0;
      for (int e = 0; e < PREFETCH; e++) begin
        if (pop_entry[b][e]) begin
          head_index[b] = head_index[b] | list_index_q[b][e];
        end
      end
      pop[b] = take & (first_bank[b] | second_bank[b]);
      if (first_bank[b]) begin
        first_number = first_number | BANK_BITS'(b);
      end
      if (second_bank[b]) begin
        second_number = second_number | BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      a_valid_q <= take & (first_bank != '0);
      b_valid_q <= take & (second_bank != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_slot_q <= {first_number, head_index[first_number]};
      b_slot_q <= {second_number, head_index[second_number]};
    end
  end

  // --------------------------------------------------------------------------
  // Return of the unused candidate at I2
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      give_back;
  logic [INDEX_BITS-1:0] give_back_index [BANKS];
  logic [BANKS-1:0]      reserved;
  logic [BANKS-1:0]      written;
  logic                  return_a;
  logic                  return_b;

  assign return_a = a_valid_q & (~write_valid | write_use_b);
  assign return_b = b_valid_q & (~write_valid | ~write_use_b);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic a_here;
      logic b_here;
      a_here             = a_slot_q[SLOT_BITS-1 -: BANK_BITS] == BANK_BITS'(b);
      b_here             = b_slot_q[SLOT_BITS-1 -: BANK_BITS] == BANK_BITS'(b);
      reserved[b]        = (a_valid_q & a_here) | (b_valid_q & b_here);
      give_back[b]       = (return_a & a_here) | (return_b & b_here);
      give_back_index[b] = (return_a & a_here) ? a_slot_q[INDEX_BITS-1:0] : b_slot_q[INDEX_BITS-1:0];
      written[b]         = write_valid &
                           ((write_use_b ? b_slot_q[SLOT_BITS-1 -: BANK_BITS] : a_slot_q[SLOT_BITS-1 -: BANK_BITS])
                            == BANK_BITS'(b));
    end
  end

  // --------------------------------------------------------------------------
  // Refill from the bitmap
  // --------------------------------------------------------------------------

  // A list is refilled while its entries plus a candidate that may come back
  // leave room, so a return never finds the list full.
  logic [BANKS-1:0]        refill;
  logic [INDEX_BITS-1:0]   refill_index [BANKS];
  logic [BANK_SLOTS-1:0]   refill_clear [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [GROUPS-1:0]        group_any;
      logic [GROUPS-1:0]        group_first;
      logic [GROUP_SIZE-1:0]    member_first [GROUPS];
      logic [MEMBER_BITS-1:0]  member_index [GROUPS];
      logic [MEMBER_BITS-1:0]  group_index;
      logic [MEMBER_BITS-1:0]  low_index;
      logic [POSITION_BITS:0]   held;

      for (int g = 0; g < GROUPS; g++) begin
        group_any[g]    = bitmap_q[b][g*GROUP_SIZE +: GROUP_SIZE] != '0;
        member_first[g] = lowest16(bitmap_q[b][g*GROUP_SIZE +: GROUP_SIZE]);
        member_index[g] = encode16(member_first[g]);
      end
      group_first = lowest16(group_any);
      group_index = encode16(group_first);
      low_index   = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[g]) begin
          low_index = low_index | member_index[g];
        end
      end

      held = '0;
      for (int e = 0; e < PREFETCH; e++) begin
        held = held + (POSITION_BITS+1)'(list_valid_q[b][e]);
      end
      held = held + (POSITION_BITS+1)'(reserved[b]);

      refill[b]       = (group_any != '0) & (held < (POSITION_BITS+1)'(PREFETCH));
      refill_index[b] = {group_index, low_index};
      for (int g = 0; g < GROUPS; g++) begin
        refill_clear[b][g*GROUP_SIZE +: GROUP_SIZE] =
          (refill[b] & group_first[g]) ? member_first[g] : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // List update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [PREFETCH-1:0] empty_entries;
      logic [PREFETCH-1:0] return_entry;
      logic [PREFETCH-1:0] refill_entry;

      empty_entries = ~list_valid_q[b];
      return_entry  = give_back[b] ? lowest_entry(empty_entries) : '0;
      refill_entry  = refill[b] ? lowest_entry(empty_entries & ~return_entry) : '0;

      if (rst) begin
        list_valid_q[b] <= '0;
      end else begin
        list_valid_q[b] <= (list_valid_q[b] & ~(pop[b] ? pop_entry[b] : '0)) | return_entry | refill_entry;
      end
      for (int e = 0; e < PREFETCH; e++) begin
        if (return_entry[e]) begin
          list_index_q[b][e] <= give_back_index[b];
        end else if (refill_entry[e]) begin
          list_index_q[b][e] <= refill_index[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bitmap and free counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic freed_here;
      freed_here = free_valid & (free_slot[SLOT_BITS-1 -: BANK_BITS] == BANK_BITS'(b));
      if (rst) begin
        bitmap_q[b]     <= '1;
        free_count_q[b] <= COUNT_BITS'(BANK_SLOTS);
      end else begin
        for (int i = 0; i < BANK_SLOTS; i++) begin
          if (freed_here && free_slot[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
            bitmap_q[b][i] <= 1'b1;
          end else if (refill_clear[b][i]) begin
            bitmap_q[b][i] <= 1'b0;
          end
        end
        case ({freed_here, written[b]})
          2'b10:   free_count_q[b] <= free_count_q[b] + 1'b1;
          2'b01:   free_count_q[b] <= free_count_q[b] - 1'b1;
          default: free_count_q[b] <= free_count_q[b];
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      take_finds_slot: assert (!take || first_bank != '0);
      for (int b = 0; b < BANKS; b++) begin
        freed_slot_was_used: assert (!(free_valid && free_slot[SLOT_BITS-1 -: BANK_BITS] == BANK_BITS'(b)
                                      && bitmap_q[b][free_slot[INDEX_BITS-1:0]]));
      end
    end
  end

endmodule
