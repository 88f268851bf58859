// ============================================================================
// rxb_model.sv : transaction-level reference model of the receive buffer
// ============================================================================

package rxb_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int VCS         = 32;
  localparam int CLASSES     = 4;
  localparam int CREDITS     = 23;
  localparam int MAX_PACKET  = 16;
  localparam int MAX_BUCKETS = 24;

  // Flits that may have left the pool (and returned their credit) but not yet
  // reached the host: the egress FIFO holds the read pipeline depth plus two.
  localparam int EGRESS_SLACK = 8;

  // Cycles between a packet closing at the west ports and its VOQ join, as an
  // upper bound used only by the bucket round-robin check.
  localparam int JOIN_MARGIN = 64;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID                 = 12'h000;
  localparam logic [11:0] ADDR_CONFIG             = 12'h004;
  localparam logic [11:0] ADDR_AVG_SHIFT          = 12'h008;
  localparam logic [11:0] ADDR_CLASS_BASE         = 12'h010;
  localparam logic [11:0] ADDR_FLITS_IN           = 12'h100;
  localparam logic [11:0] ADDR_FLITS_OUT          = 12'h104;
  localparam logic [11:0] ADDR_PACKETS_OUT        = 12'h108;
  localparam logic [11:0] ADDR_ERR_NO_CREDIT      = 12'h10C;
  localparam logic [11:0] ADDR_ERR_ORPHAN         = 12'h110;
  localparam logic [11:0] ADDR_ERR_HEAD_ON_OPEN   = 12'h114;
  localparam logic [11:0] ADDR_ERR_OVERLONG       = 12'h118;
  localparam logic [11:0] ADDR_ERR_CLASS_MISMATCH = 12'h11C;
  localparam logic [11:0] ADDR_BANK_HOLDS         = 12'h120;

  localparam logic [31:0] ID_VALUE = 32'h5258_4201;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // per-class registers at ADDR_CLASS_BASE + 0x10 * class
  localparam int CLASS_WEIGHT   = 0;
  localparam int CLASS_LEVEL_TH = 1;
  localparam int CLASS_HOLD_TH  = 2;
  localparam int CLASS_STATUS   = 3;

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_CONFIG,
    REG_AVG_SHIFT,
    REG_WEIGHT,
    REG_LEVEL_TH,
    REG_HOLD_TH,
    REG_STATUS,
    REG_COUNTER
  } register_kind_t;

  // ==========================================================================
  // Flit outcomes
  // ==========================================================================

  typedef enum int {
    FLIT_ACCEPTED,
    FLIT_NO_CREDIT,
    FLIT_ORPHAN
  } flit_outcome_t;

  function automatic logic [11:0] class_address(int class_id, int offset);
    return ADDR_CLASS_BASE + 12'(16 * class_id + 4 * offset);
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  class rxb_packet;
    int           serial;
    int           vc;
    int           class_id;
    int           bucket;
    int           voq;
    longint       close_cycle;
    logic [255:0] flits[$];

    function new(int serial, int vc, int class_id, int bucket, int buckets);
      this.serial   = serial;
      this.vc       = vc;
      this.class_id = class_id;
      this.bucket   = bucket;
      this.voq      = class_id * buckets + bucket;
      close_cycle   = 0;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class rxb_model;

    // parameters read from the CONFIG register
    int buckets;

    // current cycle, set by the testbench
    longint now;

    // failures seen by the model
    int errors;
    int error_limit;

    // reassembly contexts
    bit        context_open[VCS];
    rxb_packet context_packet[VCS];
    int        next_serial;

    // Queued packets in join order, keyed by VOQ. An associative array,
    // because one simulator loses pushes into a fixed array of queues that
    // is a class member.
    rxb_packet voq[int][$];

    // packet on the host stream
    rxb_packet current;
    int        current_index;
    bit        current_lost;

    // bucket last served in each class, -1 when unknown
    int last_bucket[CLASSES];

    // cycles of the last EGRESS_SLACK host transfers
    longint transfer_cycle[$];

    // per-VC credit accounting since core reset: flits taken (accepted or
    // orphans) and in_credit pulses seen
    int orphans[VCS];
    int taken[VCS];
    int pulses[VCS];
    int delivered[VCS];

    // counters as the registers hold them
    logic [31:0] flits_in;
    logic [31:0] flits_out;
    logic [31:0] packets_out;
    logic [31:0] err_no_credit;
    logic [31:0] err_orphan;
    logic [31:0] err_head_on_open;
    logic [31:0] err_overlong;
    logic [31:0] err_class_mismatch;

    // configuration registers
    logic [3:0] avg_shift;
    logic [7:0] weight[CLASSES];
    logic [9:0] level_t1[CLASSES];
    logic [9:0] level_t2[CLASSES];
    logic [9:0] level_t3[CLASSES];
    logic [9:0] hold_th[CLASSES];

    // per-class flits delivered, for share measurements
    longint class_flits[CLASSES];

    function new(int buckets);
      this.buckets = buckets;
      now          = 0;
      errors       = 0;
      error_limit  = 20;
      next_serial  = 0;
      reset_core();
      reset_cfg();
    endfunction

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR: cycle %0d: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int v = 0; v < VCS; v++) begin
        context_open[v]     = 0;
        context_packet[v]   = null;
        orphans[v]          = 0;
        taken[v]            = 0;
        pulses[v]           = 0;
        delivered[v]        = 0;
      end
      voq.delete();
      for (int c = 0; c < CLASSES; c++) begin
        last_bucket[c] = -1;
        class_flits[c] = 0;
      end
      transfer_cycle.delete();
      current            = null;
      current_index      = 0;
      current_lost       = 0;
      flits_in           = 0;
      flits_out          = 0;
      packets_out        = 0;
      err_no_credit      = 0;
      err_orphan         = 0;
      err_head_on_open   = 0;
      err_overlong       = 0;
      err_class_mismatch = 0;
    endfunction

    function void reset_cfg();
      avg_shift = 4'd4;
      for (int c = 0; c < CLASSES; c++) begin
        weight[c]   = 8'd1;
        level_t1[c] = 10'd64;
        level_t2[c] = 10'd96;
        level_t3[c] = 10'd128;
        hold_th[c]  = 10'd1023;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sideband and hashing
    // ------------------------------------------------------------------------

    function int bucket_of(logic [9:0] source_group);
      logic [4:0] folded;
      folded = source_group[9:5] ^ source_group[4:0];
      return int'(folded) % buckets;
    endfunction

    static function logic [39:0] sideband(int vc, int class_field, logic [9:0] source_group,
                                          logic [20:0] sequence_number, bit head, bit tail);
      logic [39:0] value;
      value        = '0;
      value[4:0]   = 5'(vc);
      value[6:5]   = 2'(class_field);
      value[16:7]  = source_group;
      value[37:17] = sequence_number;
      value[38]    = head;
      value[39]    = tail;
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // West port: one flit as the router sent it
    // ------------------------------------------------------------------------

    // A flit in cycle c finds its VC full when the flits taken on the VC since
    // the core reset equal the pulses of cycles up to c + 1, so the bench
    // calls this once it has counted the pulses of the next cycle.
    function bit has_credit(int vc);
      return taken[vc] < pulses[vc];
    endfunction

    function flit_outcome_t flit_in(logic [39:0] sideband, logic [255:0] data, bit has_credit);
      int vc;
      int class_field;
      bit head;
      bit tail;
      rxb_packet packet;

      vc          = int'(sideband[4:0]);
      class_field = int'(sideband[6:5]);
      head        = sideband[38];
      tail        = sideband[39];

      // no credit: dropped, nothing returned
      if (!has_credit) begin
        err_no_credit++;
        return FLIT_NO_CREDIT;
      end

      // head on an open packet closes it as it stands
      if (head && context_open[vc]) begin
        err_head_on_open++;
        close_packet(vc);
      end

      // orphan body or tail: dropped, credit returned at once
      if (!head && !context_open[vc]) begin
        err_orphan++;
        orphans[vc]++;
        taken[vc]++;
        return FLIT_ORPHAN;
      end

      // accepted
      if (head) begin
        packet = new(next_serial, vc, vc / 8, bucket_of(sideband[16:7]), buckets);
        next_serial++;
        context_packet[vc] = packet;
        context_open[vc]   = 1;
      end
      packet = context_packet[vc];
      packet.flits.push_back(data);
      flits_in++;
      taken[vc]++;
      if (class_field != vc / 8)
        err_class_mismatch++;

      if (tail) begin
        close_packet(vc);
      end else if (packet.flits.size() == MAX_PACKET) begin
        err_overlong++;
        close_packet(vc);
      end
      return FLIT_ACCEPTED;
    endfunction

    function void close_packet(int vc);
      rxb_packet packet;
      packet             = context_packet[vc];
      packet.close_cycle = now;
      voq[packet.voq].push_back(packet);
      context_open[vc]   = 0;
      context_packet[vc] = null;
    endfunction

    // ------------------------------------------------------------------------
    // East port: one host transfer
    // ------------------------------------------------------------------------

    function void host_flit(int class_id, int bucket, bit last, logic [255:0] data);
      int queue;
      longint pick_after;
      rxb_packet packet;

      pick_after = (transfer_cycle.size() == EGRESS_SLACK) ? transfer_cycle[0] - 1 : -1;
      transfer_cycle.push_back(now);
      if (transfer_cycle.size() > EGRESS_SLACK)
        void'(transfer_cycle.pop_front());
      flits_out++;
      if (last)
        packets_out++;
      if (class_id < CLASSES)
        class_flits[class_id]++;

      // continuing a packet that could not be matched
      if (current_lost) begin
        if (last)
          current_lost = 0;
        return;
      end

      // first flit of a packet
      if (current == null) begin
        if (bucket >= buckets) begin
          fail($sformatf("host bucket %0d out of range (BUCKETS %0d)", bucket, buckets));
          current_lost = !last;
          return;
        end
        queue = class_id * buckets + bucket;
        if (voq_size(queue) == 0) begin
          fail($sformatf("host packet on class %0d bucket %0d, whose VOQ holds no closed packet (flit tag %h)",
                         class_id, bucket, data[31:0]));
          current_lost = !last;
          return;
        end
        // Taken by index: one simulator pops null from a queue of handles
        // in an array indexed by a variable.
        packet = voq[queue][0];
        voq[queue].delete(0);
        check_bucket_order(packet, pick_after);
        current       = packet;
        current_index = 0;
      end

      // every flit
      packet = current;
      if (class_id != packet.class_id || bucket != packet.bucket)
        fail($sformatf("host packet changed VOQ in flight: class %0d bucket %0d, expected %0d %0d",
                       class_id, bucket, packet.class_id, packet.bucket));
      if ($isunknown(data))
        fail($sformatf("host data unknown in flit %0d of packet %0d", current_index, packet.serial));
      else if (data !== packet.flits[current_index])
        fail($sformatf("host data of packet %0d (VC %0d, VOQ %0d/%0d) flit %0d: tag %h, expected %h",
                       packet.serial, packet.vc, packet.class_id, packet.bucket, current_index,
                       data[31:0], packet.flits[current_index][31:0]));
      if (last != (current_index == packet.flits.size() - 1))
        fail($sformatf("host_last %0d on flit %0d of packet %0d of %0d flits",
                       last, current_index, packet.serial, packet.flits.size()));
      delivered[packet.vc]++;
      current_index++;
      if (last || current_index == packet.flits.size()) begin
        current      = null;
        current_lost = !last;
      end
    endfunction

    // Inside a class the next non-empty bucket after the last one served wins.
    // The pick came after the host took all but EGRESS_SLACK of the flits ahead
    // of the packet, and a bucket counts as non-empty then only if its packet
    // closed JOIN_MARGIN cycles before that, since joins wait in the
    // completion FIFO.
    function void check_bucket_order(rxb_packet packet, longint pick_after);
      int class_id;
      int previous;
      int candidate;
      int queue;
      class_id = packet.class_id;
      previous = last_bucket[class_id];
      last_bucket[class_id] = packet.bucket;
      if (previous < 0 || pick_after < 0)
        return;
      candidate = (previous + 1) % buckets;
      while (candidate != packet.bucket) begin
        queue = class_id * buckets + candidate;
        if (voq_size(queue) > 0 && voq[queue][0].close_cycle + JOIN_MARGIN < pick_after)
          fail($sformatf("class %0d served bucket %0d after bucket %0d, skipping bucket %0d (packet %0d closed at cycle %0d)",
                         class_id, packet.bucket, previous, candidate, voq[queue][0].serial, voq[queue][0].close_cycle));
        candidate = (candidate + 1) % buckets;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // A credit comes back only for a slot that was read or a dropped orphan.
    function void credit_pulse(int vc);
      pulses[vc]++;
      if (pulses[vc] > CREDITS + orphans[vc] + delivered[vc] + EGRESS_SLACK)
        fail($sformatf("VC %0d got %0d credits back, but only %0d initial, %0d orphans and %0d delivered flits (slack %0d)",
                       vc, pulses[vc], CREDITS, orphans[vc], delivered[vc], EGRESS_SLACK));
    endfunction

    function int open_flits(int vc);
      if (!context_open[vc])
        return 0;
      return context_packet[vc].flits.size();
    endfunction

    // ------------------------------------------------------------------------
    // Queue state
    // ------------------------------------------------------------------------

    function int voq_size(int queue);
      return voq.exists(queue) ? voq[queue].size() : 0;
    endfunction

    function int queued_packets();
      int total;
      total = 0;
      for (int q = 0; q < CLASSES * buckets; q++)
        total += voq_size(q);
      return total;
    endfunction

    // flits of closed packets not yet delivered, per class
    function int queued_flits(int class_id);
      int total;
      total = 0;
      for (int q = class_id * buckets; q < (class_id + 1) * buckets; q++)
        for (int i = 0; i < voq_size(q); i++)
          total += voq[q][i].flits.size();
      if (current != null && current.class_id == class_id)
        total += current.flits.size() - current_index;
      return total;
    endfunction

    function int queued_flits_of_vc(int vc);
      int total;
      total = 0;
      for (int q = 0; q < CLASSES * buckets; q++)
        for (int i = 0; i < voq_size(q); i++)
          if (voq[q][i].vc == vc)
            total += voq[q][i].flits.size();
      if (current != null && current.vc == vc)
        total += current.flits.size() - current_index;
      return total;
    endfunction

    function bit idle();
      return queued_packets() == 0 && current == null && !current_lost;
    endfunction

    // ------------------------------------------------------------------------
    // Occupancy estimator
    // ------------------------------------------------------------------------

    function int shift_in_use();
      return (avg_shift > 4'd8) ? 8 : int'(avg_shift);
    endfunction

    // one update of the 18-bit average (10 integer, 8 fraction bits)
    static function int average_step(int average, int occupancy, int shift);
      int difference;
      difference = (occupancy << 8) - average;
      return average + (difference >>> shift);
    endfunction

    function int level_of(int class_id, int average_integer);
      int level;
      level = 0;
      if (average_integer >= int'(level_t1[class_id])) level++;
      if (average_integer >= int'(level_t2[class_id])) level++;
      if (average_integer >= int'(level_t3[class_id])) level++;
      return level;
    endfunction

    function bit hold_of(int class_id, int average_integer);
      return average_integer >= int'(hold_th[class_id]);
    endfunction

    // A class status read after the occupancy has been steady long enough for
    // the average to settle: from below it stops one short of the occupancy.
    function void check_settled_status(int class_id, logic [31:0] value, int occupancy_low, int occupancy_high);
      int occupancy;
      int average;
      int level;
      bit hold;
      occupancy = int'(value[9:0]);
      average   = int'(value[25:16]);
      level     = int'(value[29:28]);
      hold      = value[31];
      if (occupancy < occupancy_low || occupancy > occupancy_high)
        fail($sformatf("class %0d occupancy %0d outside %0d..%0d", class_id, occupancy, occupancy_low, occupancy_high));
      if (average != occupancy && average != occupancy - 1)
        fail($sformatf("class %0d settled average %0d for occupancy %0d", class_id, average, occupancy));
      if (level != level_of(class_id, average))
        fail($sformatf("class %0d level %0d for average %0d (thresholds %0d %0d %0d)", class_id, level, average,
                       level_t1[class_id], level_t2[class_id], level_t3[class_id]));
      if (hold != hold_of(class_id, average))
        fail($sformatf("class %0d hold %0d for average %0d (threshold %0d)", class_id, hold, average, hold_th[class_id]));
      if (value[15:10] != 0 || value[27:26] != 0 || value[30] != 0)
        fail($sformatf("class %0d status has unused bits set: %h", class_id, value));
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function register_kind_t register_kind(logic [11:0] address, output int class_id);
      class_id = 0;
      if (address[1:0] != 2'b00)
        return REG_NONE;
      if (address == ADDR_ID)        return REG_ID;
      if (address == ADDR_CONFIG)    return REG_CONFIG;
      if (address == ADDR_AVG_SHIFT) return REG_AVG_SHIFT;
      if (address >= ADDR_CLASS_BASE && address < ADDR_CLASS_BASE + 12'h040) begin
        class_id = int'((address - ADDR_CLASS_BASE) >> 4);
        case (int'(address[3:2]))
          CLASS_WEIGHT:   return REG_WEIGHT;
          CLASS_LEVEL_TH: return REG_LEVEL_TH;
          CLASS_HOLD_TH:  return REG_HOLD_TH;
          default:        return REG_STATUS;
        endcase
      end
      if (address >= ADDR_FLITS_IN && address <= ADDR_BANK_HOLDS)
        return REG_COUNTER;
      return REG_NONE;
    endfunction

    function logic [31:0] config_value();
      return {8'd0, 8'(VCS), 8'(CREDITS), 8'(buckets)};
    endfunction

    function logic [31:0] counter_value(logic [11:0] address);
      case (address)
        ADDR_FLITS_IN:           return flits_in;
        ADDR_FLITS_OUT:          return flits_out;
        ADDR_PACKETS_OUT:        return packets_out;
        ADDR_ERR_NO_CREDIT:      return err_no_credit;
        ADDR_ERR_ORPHAN:         return err_orphan;
        ADDR_ERR_HEAD_ON_OPEN:   return err_head_on_open;
        ADDR_ERR_OVERLONG:       return err_overlong;
        ADDR_ERR_CLASS_MISMATCH: return err_class_mismatch;
        default:                 return 32'd0;
      endcase
    endfunction

    // Value a read must return. exact is 0 for status registers, whose value
    // depends on timing. Counters are exact once the bench has let them settle.
    function logic [31:0] expected_read(logic [11:0] address, output logic [1:0] response, output bit exact);
      int class_id;
      response = RESP_OKAY;
      exact    = 1;
      case (register_kind(address, class_id))
        REG_ID:        return ID_VALUE;
        REG_CONFIG:    return config_value();
        REG_AVG_SHIFT: return {28'd0, avg_shift};
        REG_WEIGHT:    return {24'd0, weight[class_id]};
        REG_LEVEL_TH:  return {6'd0, level_t2[class_id], 6'd0, level_t1[class_id]};
        REG_HOLD_TH:   return {6'd0, hold_th[class_id], 6'd0, level_t3[class_id]};
        REG_STATUS: begin
          exact = 0;
          return 32'd0;
        end
        REG_COUNTER:   return counter_value(address);
        default: begin
          response = RESP_SLVERR;
          return 32'd0;
        end
      endcase
    endfunction

    static function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8*b +: 8] = data[8*b +: 8];
      return value;
    endfunction

    // Applies a write and returns the response the block must give
    function logic [1:0] register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int class_id;
      logic [31:0] value;
      case (register_kind(address, class_id))
        REG_AVG_SHIFT: begin
          value     = merge({28'd0, avg_shift}, data, strobe);
          avg_shift = value[3:0];
        end
        REG_WEIGHT: begin
          value            = merge({24'd0, weight[class_id]}, data, strobe);
          weight[class_id] = value[7:0];
        end
        REG_LEVEL_TH: begin
          value              = merge({6'd0, level_t2[class_id], 6'd0, level_t1[class_id]}, data, strobe);
          level_t1[class_id] = value[9:0];
          level_t2[class_id] = value[25:16];
        end
        REG_HOLD_TH: begin
          value              = merge({6'd0, hold_th[class_id], 6'd0, level_t3[class_id]}, data, strobe);
          level_t3[class_id] = value[9:0];
          hold_th[class_id]  = value[25:16];
        end
        REG_NONE:
          return RESP_SLVERR;
        default:
          ;
      endcase
      return RESP_OKAY;
    endfunction

    // ------------------------------------------------------------------------
    // Scheduler shares
    // ------------------------------------------------------------------------

    // Share of flits a backlogged class gets: quanta of 16 x weight, 0 taken as 1.
    function real expected_share(int class_id);
      real total;
      total = 0.0;
      for (int c = 0; c < CLASSES; c++)
        total += (weight[c] == 0) ? 1.0 : real'(weight[c]);
      return ((weight[class_id] == 0) ? 1.0 : real'(weight[class_id])) / total;
    endfunction

  endclass

endpackage
