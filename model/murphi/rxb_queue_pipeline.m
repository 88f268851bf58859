-- ============================================================================
-- rxb_queue_pipeline.m : queue manager pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  VCS         : 2;
  BUCKETS     : 2;
  BANKS       : 2;
  BANK_SLOTS  : 3;
  SLOTS       : 6;
  ROW_ENTRIES : 2;
  CREDITS     : 2;
  MAX_PKT     : 2;
  COMPLETIONS : 2;
  PREFETCH    : 2;
  EXPECTED    : 5;
  ERRORS      : 1;

  -- 0 none, 1 read hold-back off, 2 join not merged with the dequeue of the
  -- last flit, 3 join takes the link port ahead of the intra-packet write,
  -- 4 no credit pulse for the flit read at a VOQ's tail
  FAULT       : 0;

  -- 0 scheduler as decided, 1 precomputed heads from the head registers
  -- alone, 2 a VOQ whose tail was read in the precompute cycle stays
  -- pickable when a join has refilled it
  PLAN        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  vc_t     : scalarset(VCS);
  bucket_t : scalarset(BUCKETS);
  bank_t   : 0..BANKS-1;
  slot_t   : 0..SLOTS-1;
  index_t  : 0..MAX_PKT-1;
  length_t : 1..MAX_PKT;
  count_t  : 0..SLOTS;
  credit_t : 0..CREDITS;
  input_t  : enum { IDLE, HEAD, HEAD_TAIL, BODY, TAIL };

  -- pool contents by identity: VC, head slot of the packet, flit index
  data_t : record
    vc    : vc_t;
    head  : slot_t;
    index : index_t;
  end;

  -- link entry of a slot, written once its successor is known
  entry_t : record
    vc   : vc_t;
    last : boolean;
    next : slot_t;
  end;

  packet_t : record
    vc     : vc_t;
    bucket : bucket_t;
    head   : slot_t;
    tail   : slot_t;
    length : length_t;
  end;

  expect_t : record
    vc     : vc_t;
    head   : slot_t;
    length : length_t;
  end;

  -- ingress register, flit in I1
  stage_i1_t : record
    valid  : boolean;
    vc     : vc_t;
    head   : boolean;
    tail   : boolean;
    bucket : bucket_t;
  end;

  -- I2 register: the I1 decision and the two candidate slots
  stage_i2_t : record
    valid       : boolean;
    vc          : vc_t;
    head        : boolean;
    closes      : boolean;
    closes_open : boolean;
    old_bucket  : bucket_t;
    old_length  : length_t;
    bucket      : bucket_t;
    index       : index_t;
    candidates  : 1..2;
    candidate   : array [0..1] of slot_t;
  end;

  -- reassembly context, logical part kept at I1
  context_t : record
    open   : boolean;
    length : length_t;
    bucket : bucket_t;
  end;

  -- reassembly context, slot part kept at I2
  chain_t : record
    head : slot_t;
    last : slot_t;
  end;

  voq_t : record
    count  : count_t;
    head   : slot_t;
    tail   : slot_t;
    tail_vc : vc_t;
  end;

  -- read issued at R0, in R1 while the macro samples it
  stage_r1_t : record
    valid    : boolean;
    bucket   : bucket_t;
    slot     : slot_t;
    was_tail : boolean;
    tail_vc  : vc_t;
  end;

  pool_write_t : record
    valid : boolean;
    slot  : slot_t;
    data  : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- router and credits
  router_credits : array [vc_t] of credit_t;
  router_open    : array [vc_t] of boolean;
  router_sent    : array [vc_t] of length_t;
  held           : array [vc_t] of credit_t;
  errors_left    : 0..ERRORS;
  drain          : boolean;

  -- ingress pipeline and contexts
  i1             : stage_i1_t;
  i2             : stage_i2_t;
  context        : array [vc_t] of context_t;
  chain          : array [vc_t] of chain_t;

  -- allocator
  free           : array [slot_t] of boolean;
  listed         : array [slot_t] of boolean;
  hold_read      : boolean;

  -- pool and link memory
  pool           : array [slot_t] of data_t;
  pool_write     : pool_write_t;
  link           : array [slot_t] of entry_t;

  -- completion FIFO and VOQs
  completions    : array [0..COMPLETIONS-1] of packet_t;
  completed      : 0..COMPLETIONS;
  voq            : array [bucket_t] of voq_t;

  -- scheduler: eligible VOQs and their heads, computed a cycle ahead (Q)
  q_eligible     : array [bucket_t] of boolean;
  q_head         : array [bucket_t] of slot_t;

  -- read pipeline
  packet_open    : boolean;
  packet_bucket  : bucket_t;
  r1             : stage_r1_t;
  link_data      : entry_t;

  -- checker: packets per VOQ in completion order, position in the current one
  expected       : array [bucket_t] of array [0..EXPECTED-1] of expect_t;
  expected_count : array [bucket_t] of 0..EXPECTED;
  out_index      : index_t;

-- ----------------------------------------------------------------------------
-- Slot geometry
-- ----------------------------------------------------------------------------

function bank_of(s : slot_t) : bank_t;
begin
  return s / BANK_SLOTS;
end;

-- one link macro per bank in the model, ROW_ENTRIES entries a row
function macro_of(s : slot_t) : bank_t;
begin
  return s / BANK_SLOTS;
end;

function row_of(s : slot_t) : 0..BANK_SLOTS;
begin
  return (s % BANK_SLOTS) / ROW_ENTRIES;
end;

function listed_in(k : bank_t) : 0..BANK_SLOTS;
var n : 0..BANK_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if bank_of(s) = k & listed[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_listed(k : bank_t) : slot_t;
begin
  for s : slot_t do
    if bank_of(s) = k & listed[s] then
      return s;
    end;
  end;
  error "no listed slot in bank";
end;

function outstanding_in(s : stage_i2_t; k : bank_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if s.valid then
    for j : 0..1 do
      if j < s.candidates then
        if bank_of(s.candidate[j]) = k then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Router guard
-- ----------------------------------------------------------------------------

-- Legal flits plus the two errors that reach the queue manager: a head on an
-- open packet and an over-long packet. Both come out of a small budget.
function input_allowed(v : vc_t; input : input_t) : boolean;
var fault : boolean;
begin
  if input = IDLE then
    return true;
  end;
  if router_credits[v] = 0 then
    return false;
  end;
  if drain then
    return input = TAIL & router_open[v];
  end;
  switch input
  case HEAD, HEAD_TAIL:
    fault := router_open[v];
  else
    if !router_open[v] then
      return false;
    end;
    fault := input = BODY & router_sent[v] = MAX_PKT - 1;
  end;
  return !fault | errors_left > 0;
end;

-- A VOQ whose tail was read in the Q cycle may have been refilled by a join
-- in that cycle, and its precomputed head is then stale.
function eligible(b : bucket_t) : boolean;
begin
  return q_eligible[b]
         & !(r1.valid & r1.bucket = b & r1.was_tail
             & (PLAN != 2 | voq[b].count = 0));
end;

-- ----------------------------------------------------------------------------
-- Start: reset state, every credit at the router
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for v : vc_t do
    router_credits[v] := CREDITS;
    router_open[v] := false;
    undefine router_sent[v];
    held[v] := 0;
    context[v].open := false;
    undefine context[v].length;
    undefine context[v].bucket;
    undefine chain[v];
  end;
  errors_left := ERRORS;
  drain := false;
  undefine i1;
  i1.valid := false;
  undefine i2;
  i2.valid := false;
  for s : slot_t do
    free[s] := true;
    listed[s] := false;
  end;
  hold_read := false;
  undefine pool;
  undefine pool_write;
  pool_write.valid := false;
  undefine link;
  undefine completions;
  completed := 0;
  for b : bucket_t do
    voq[b].count := 0;
    undefine voq[b].head;
    undefine voq[b].tail;
    undefine voq[b].tail_vc;
    undefine expected[b];
    expected_count[b] := 0;
    q_eligible[b] := false;
    undefine q_head[b];
  end;
  packet_open := false;
  undefine packet_bucket;
  undefine r1;
  r1.valid := false;
  undefine link_data;
  undefine out_index;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: the router's flit (v, input, b), the scheduler's pick
-- among eligible VOQs, an egress stall (FIFO full, host_ready low) and the
-- allocator's preference when neither candidate meets the read's bank.
ruleset v : vc_t; input : input_t; b : bucket_t; pick : bucket_t;
        stall : boolean; prefer : 0..1 do
  rule "cycle"
    input_allowed(v, input)
    & (input = HEAD | input = HEAD_TAIL | b = pick)
    & (eligible(pick) | !exists x : bucket_t do eligible(x) end)
    & (!stall | (!drain & exists x : bucket_t do eligible(x) end))
    & (prefer = 0 | (i2.valid & i2.candidates = 2))
  ==>
  var
    -- R0
    last_read    : stage_r1_t;
    last_link    : entry_t;
    continuing   : boolean;
    read         : boolean;
    read_bucket  : bucket_t;
    read_slot    : slot_t;
    read_tail    : boolean;
    read_tail_vc : vc_t;
    read_bank    : bank_t;
    -- R1
    data         : data_t;
    flit_vc      : vc_t;
    flit_last    : boolean;
    -- I2
    write_slot   : slot_t;
    has_spare    : boolean;
    spare_slot   : slot_t;
    intra        : boolean;
    intra_slot   : slot_t;
    intra_entry  : entry_t;
    packets      : array [0..1] of packet_t;
    packet_count : 0..2;
    -- join
    join         : boolean;
    joining      : packet_t;
    from_fifo    : boolean;
    join_write   : boolean;
    join_slot    : slot_t;
    join_entry   : entry_t;
    -- I1
    next_i2      : stage_i2_t;
    banks_listed : 0..BANKS;
    refilled     : boolean;
    next_head    : array [bucket_t] of slot_t;
  begin
    last_read := r1;
    last_link := link_data;

    -- Q: eligible VOQs and their heads from the registers at this edge. The
    -- head of a VOQ read in the last cycle is still in the link data.
    for x : bucket_t do
      if voq[x].count > 0 then
        if r1.valid & r1.bucket = x & !r1.was_tail & PLAN != 1 then
          next_head[x] := link_data.next;
        else
          next_head[x] := voq[x].head;
        end;
      else
        undefine next_head[x];
      end;
    end;

    -- ------------------------------------------------------------------------
    -- R0: packet boundary, head select with bypass, read issue
    -- ------------------------------------------------------------------------

    if last_read.valid then
      continuing := !(last_read.was_tail | last_link.last);
    else
      continuing := packet_open;
    end;

    read := false;
    if continuing then
      if last_read.valid then
        read_bucket := last_read.bucket;
      else
        read_bucket := packet_bucket;
      end;
      if voq[read_bucket].count = 0 then
        error "packet in progress on an empty VOQ";
      end;
      read := !stall & !(hold_read & FAULT != 1);
    elsif eligible(pick) then
      read_bucket := pick;
      read := !stall & !(hold_read & FAULT != 1);
    else
      undefine read_bucket;
    end;

    if read then
      -- The head register trails a read of its VOQ by one cycle, so a
      -- consecutive pick takes the next head from the link data. After a
      -- read of the tail there is no link data and the register is right.
      if last_read.valid & last_read.bucket = read_bucket & !last_read.was_tail then
        cover true "head bypass on a consecutive pick";
        read_slot := last_link.next;
      elsif continuing then
        read_slot := voq[read_bucket].head;
      else
        read_slot := q_head[read_bucket];
      end;
      if voq[read_bucket].count = 0 then
        error "read of an empty VOQ";
      end;
      read_tail := voq[read_bucket].count = 1;
      if read_tail then
        if read_slot != voq[read_bucket].tail then
          error "last flit of a VOQ is not its tail";
        end;
        read_tail_vc := voq[read_bucket].tail_vc;
      end;
      read_bank := bank_of(read_slot);
    end;

    -- ------------------------------------------------------------------------
    -- R1: the pool macros sample last cycle's read and write, credit pulse
    -- ------------------------------------------------------------------------

    if pool_write.valid & last_read.valid then
      if bank_of(pool_write.slot) = bank_of(last_read.slot) then
        error "read and write on one bank at one edge";
      end;
    end;

    if last_read.valid then
      data := pool[last_read.slot];
      undefine pool[last_read.slot];
      if last_read.was_tail then
        flit_vc := last_read.tail_vc;
        flit_last := true;
      else
        flit_vc := last_link.vc;
        flit_last := last_link.last;
      end;

      -- checker: flits in order, packets whole, VOQ order kept
      if expected_count[last_read.bucket] = 0 then
        error "flit read from a VOQ with no packet expected";
      end;
      if isundefined(out_index) then
        out_index := 0;
      end;
      alias e : expected[last_read.bucket][0] do
        if data.vc != e.vc | data.head != e.head | data.index != out_index then
          error "flit read out of order or from another packet";
        end;
        if flit_vc != data.vc then
          error "credit returned to the wrong VC";
        end;
        if flit_last != (out_index = e.length - 1) then
          error "last flag does not match the packet length";
        end;
      end;
      if flit_last then
        for k : 0..EXPECTED-2 do
          expected[last_read.bucket][k] := expected[last_read.bucket][k+1];
        end;
        undefine expected[last_read.bucket][EXPECTED-1];
        expected_count[last_read.bucket] := expected_count[last_read.bucket] - 1;
        undefine out_index;
      else
        out_index := out_index + 1;
      end;

      if !(FAULT = 4 & last_read.was_tail) then
        held[flit_vc] := held[flit_vc] - 1;
        router_credits[flit_vc] := router_credits[flit_vc] + 1;
      end;
    end;

    if pool_write.valid then
      if !isundefined(pool[pool_write.slot].vc) then
        error "write over a slot still holding a flit";
      end;
      pool[pool_write.slot] := pool_write.data;
    end;
    undefine pool_write;
    pool_write.valid := false;

    -- ------------------------------------------------------------------------
    -- I2: final bank against the read at this edge, pool write, completions
    -- ------------------------------------------------------------------------

    intra := false;
    packet_count := 0;
    has_spare := false;
    if i2.valid then
      alias s : i2 do
        if s.candidates = 2 then
          if read & bank_of(s.candidate[0]) = read_bank then
            write_slot := s.candidate[1];
            spare_slot := s.candidate[0];
          elsif read & bank_of(s.candidate[1]) = read_bank then
            write_slot := s.candidate[0];
            spare_slot := s.candidate[1];
          else
            write_slot := s.candidate[prefer];
            spare_slot := s.candidate[1 - prefer];
          end;
          has_spare := true;
        else
          write_slot := s.candidate[0];
          if read & bank_of(write_slot) = read_bank then
            error "read and write on one bank at one edge";
          end;
        end;

        pool_write.valid := true;
        pool_write.slot := write_slot;
        pool_write.data.vc := s.vc;
        pool_write.data.index := s.index;
        if s.head then
          pool_write.data.head := write_slot;
        else
          pool_write.data.head := chain[s.vc].head;
        end;

        -- head on an open packet: the open one closes as it stands
        if s.closes_open then
          packets[0].vc := s.vc;
          packets[0].bucket := s.old_bucket;
          packets[0].head := chain[s.vc].head;
          packets[0].tail := chain[s.vc].last;
          packets[0].length := s.old_length;
          packet_count := 1;
        end;

        if s.head then
          chain[s.vc].head := write_slot;
        else
          intra := true;
          intra_slot := chain[s.vc].last;
          intra_entry.vc := s.vc;
          intra_entry.last := false;
          intra_entry.next := write_slot;
        end;
        chain[s.vc].last := write_slot;

        if s.closes then
          packets[packet_count].vc := s.vc;
          packets[packet_count].bucket := s.bucket;
          packets[packet_count].head := chain[s.vc].head;
          packets[packet_count].tail := write_slot;
          packets[packet_count].length := s.index + 1;
          packet_count := packet_count + 1;
          undefine chain[s.vc];
        end;
      end;
    end;

    -- checker: closed packets are expected on their VOQ in closing order
    for k : 0..1 do
      if k < packet_count then
        alias p : packets[k] do
          if expected_count[p.bucket] = EXPECTED then
            error "checker queue too small";
          end;
          expected[p.bucket][expected_count[p.bucket]].vc := p.vc;
          expected[p.bucket][expected_count[p.bucket]].head := p.head;
          expected[p.bucket][expected_count[p.bucket]].length := p.length;
          expected_count[p.bucket] := expected_count[p.bucket] + 1;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Join: the oldest completion, once its old tail's link macro is free
    -- ------------------------------------------------------------------------

    join := false;
    from_fifo := completed > 0;
    if from_fifo then
      joining := completions[0];
      join := true;
    elsif packet_count > 0 then
      joining := packets[0];
      join := true;
    end;

    -- the port is claimed from the count at the start of the cycle
    if join & FAULT != 3 then
      if voq[joining.bucket].count > 0 & intra then
        if macro_of(intra_slot) = macro_of(voq[joining.bucket].tail) then
          cover true "join waits for its link macro port";
          join := false;
        end;
      end;
    end;
    cover packet_count = 2 "two completions in one cycle";

    if join & from_fifo then
      for k : 0..COMPLETIONS-1 do
        if k < COMPLETIONS-1 then
          completions[k] := completions[k+1];
        end;
      end;
      undefine completions[COMPLETIONS-1];
      completed := completed - 1;
    end;
    for k : 0..1 do
      if k < packet_count & !(join & !from_fifo & k = 0) then
        if completed = COMPLETIONS then
          error "completion FIFO overflow";
        end;
        completions[completed] := packets[k];
        completed := completed + 1;
        cover completed = COMPLETIONS "completion FIFO full";
      end;
    end;

    -- a join meeting the dequeue of the VOQ's last flit only sets the head
    join_write := false;
    if join then
      alias q : voq[joining.bucket] do
        cover q.count > 0 & read & read_bucket = joining.bucket & read_tail
              "join meets the dequeue of the last flit";
        if q.count > 0
           & !(read & read_bucket = joining.bucket & read_tail & FAULT != 2) then
          join_write := true;
          join_slot := q.tail;
          join_entry.vc := q.tail_vc;
          join_entry.last := true;
          join_entry.next := joining.head;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Link memory: one read, one write port per macro
    -- ------------------------------------------------------------------------

    if intra & join_write then
      if macro_of(intra_slot) = macro_of(join_slot) then
        error "two writes on one link macro port";
      end;
    end;

    if read & !read_tail then
      if (intra & intra_slot = read_slot) | (join_write & join_slot = read_slot) then
        error "link entry read in the cycle it is written";
      end;
      cover (intra & macro_of(intra_slot) = macro_of(read_slot)
             & row_of(intra_slot) = row_of(read_slot))
            | (join_write & macro_of(join_slot) = macro_of(read_slot)
               & row_of(join_slot) = row_of(read_slot))
            "link read and write on one row";
      link_data := link[read_slot];
      undefine link[read_slot];
    else
      undefine link_data;
    end;

    if intra then
      if !isundefined(link[intra_slot].next) then
        error "link entry written twice";
      end;
      link[intra_slot] := intra_entry;
    end;
    if join_write then
      if !isundefined(link[join_slot].next) then
        error "link entry written twice";
      end;
      link[join_slot] := join_entry;
    end;

    -- ------------------------------------------------------------------------
    -- VOQ state: head register from link data, dequeue, join
    -- ------------------------------------------------------------------------

    if last_read.valid & !last_read.was_tail then
      voq[last_read.bucket].head := last_link.next;
    end;

    if read then
      voq[read_bucket].count := voq[read_bucket].count - 1;
      if voq[read_bucket].count = 0 & FAULT != 2 then
        undefine voq[read_bucket].head;
        undefine voq[read_bucket].tail;
        undefine voq[read_bucket].tail_vc;
      end;
    end;

    if join then
      alias q : voq[joining.bucket] do
        if !join_write & (q.count = 0 | FAULT != 2) then
          q.head := joining.head;
        end;
        q.tail := joining.tail;
        q.tail_vc := joining.vc;
        q.count := q.count + joining.length;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- I1: context lookup, two candidates in different banks, read hold
    -- ------------------------------------------------------------------------

    undefine next_i2;
    next_i2.valid := false;
    cover hold_read & !read & (continuing | eligible(pick)) "read held for a single free bank";
    hold_read := false;
    if i1.valid then
      alias f : i1 do
        held[f.vc] := held[f.vc] + 1;
        next_i2.valid := true;
        next_i2.vc := f.vc;
        next_i2.head := f.head;
        next_i2.closes_open := false;
        alias c : context[f.vc] do
          if f.head then
            if c.open then
              next_i2.closes_open := true;
              next_i2.old_bucket := c.bucket;
              next_i2.old_length := c.length;
            end;
            next_i2.index := 0;
            next_i2.bucket := f.bucket;
            next_i2.closes := f.tail;
            if f.tail then
              c.open := false;
              undefine c.length;
              undefine c.bucket;
            else
              c.open := true;
              c.length := 1;
              c.bucket := f.bucket;
            end;
          else
            if !c.open then
              error "body flit with no open packet";
            end;
            next_i2.index := c.length;
            next_i2.bucket := c.bucket;
            next_i2.closes := f.tail | c.length + 1 = MAX_PKT;
            if next_i2.closes then
              c.open := false;
              undefine c.length;
              undefine c.bucket;
            else
              c.length := c.length + 1;
            end;
          end;
        end;

        -- candidates from the prefetch lists as they stood at the edge
        banks_listed := 0;
        for k : bank_t do
          if listed_in(k) > 0 then
            next_i2.candidate[banks_listed] := lowest_listed(k);
            banks_listed := banks_listed + 1;
          end;
        end;
        if banks_listed = 0 then
          error "no free slot for an accepted flit";
        end;
        next_i2.candidates := banks_listed;
        for k : 0..1 do
          if k < banks_listed then
            listed[next_i2.candidate[k]] := false;
          end;
        end;
        hold_read := banks_listed < 2;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Allocator: spare candidate back, refill from the bitmap, freed slot
    -- ------------------------------------------------------------------------

    if has_spare then
      listed[spare_slot] := true;
    end;

    -- A refill counts the bank's candidates still out, so that a returned
    -- spare always finds room in its list.
    for k : bank_t do
      if listed_in(k) + outstanding_in(next_i2, k) < PREFETCH then
        refilled := false;
        for s : slot_t do
          if bank_of(s) = k & free[s] & !refilled then
            free[s] := false;
            listed[s] := true;
            refilled := true;
          end;
        end;
      end;
      if listed_in(k) + outstanding_in(next_i2, k) > PREFETCH then
        error "prefetch list overflow";
      end;
    end;

    if read then
      free[read_slot] := true;
    end;

    -- ------------------------------------------------------------------------
    -- I0: the router's flit is captured by the ingress register
    -- ------------------------------------------------------------------------

    i2 := next_i2;
    undefine i1;
    i1.valid := false;
    if input != IDLE then
      router_credits[v] := router_credits[v] - 1;
      i1.valid := true;
      i1.vc := v;
      i1.head := input = HEAD | input = HEAD_TAIL;
      i1.tail := input = HEAD_TAIL | input = TAIL;
      if i1.head then
        i1.bucket := b;
        if router_open[v] then
          errors_left := errors_left - 1;
        end;
        if input = HEAD then
          router_open[v] := true;
          router_sent[v] := 1;
        else
          router_open[v] := false;
          undefine router_sent[v];
        end;
      elsif input = TAIL | router_sent[v] = MAX_PKT - 1 then
        if input = BODY then
          errors_left := errors_left - 1;
        end;
        router_open[v] := false;
        undefine router_sent[v];
      else
        router_sent[v] := router_sent[v] + 1;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Scheduler state and R1 register
    -- ------------------------------------------------------------------------

    for x : bucket_t do
      q_eligible[x] := !isundefined(next_head[x]);
      if q_eligible[x] then
        q_head[x] := next_head[x];
      else
        undefine q_head[x];
      end;
    end;

    if read then
      packet_open := false;
      undefine packet_bucket;
      r1.valid := true;
      r1.bucket := read_bucket;
      r1.slot := read_slot;
      r1.was_tail := read_tail;
      if read_tail then
        r1.tail_vc := read_tail_vc;
      else
        undefine r1.tail_vc;
      end;
    else
      packet_open := continuing;
      if continuing then
        packet_bucket := read_bucket;
      else
        undefine packet_bucket;
      end;
      undefine r1;
      r1.valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain: the router only finishes its open packets and the host is ready.
-- A drain state whose every move leads back to itself is a deadlock, which
-- the checker's stuttering search reports.
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return !i1.valid & !i2.valid & completed = 0 & !r1.valid & !pool_write.valid
         & !packet_open
         & (forall v : vc_t do !router_open[v] & held[v] = 0 end)
         & (forall x : bucket_t do voq[x].count = 0 end);
end;

rule "drain starts"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & drained()
==>
begin
  drain := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- every slot in exactly one of bitmap, prefetch list, candidate register,
-- open packet's chain, completion or VOQ
function slot_owners_ok() : boolean;
var seen  : array [slot_t] of 0..7;
    s     : slot_t;
    n     : count_t;
begin
  for x : slot_t do
    seen[x] := 0;
    if free[x] then
      seen[x] := seen[x] + 1;
    end;
    if listed[x] then
      seen[x] := seen[x] + 1;
    end;
  end;

  if i2.valid then
    for k : 0..1 do
      if k < i2.candidates then
        seen[i2.candidate[k]] := seen[i2.candidate[k]] + 1;
      end;
    end;
  end;

  for v : vc_t do
    if !isundefined(chain[v].head) then
      s := chain[v].head;
      seen[s] := seen[s] + 1;
      for k : 2..MAX_PKT do
        if s != chain[v].last then
          s := link[s].next;
          seen[s] := seen[s] + 1;
        end;
      end;
      if s != chain[v].last then
        return false;
      end;
    end;
  end;

  for k : 0..COMPLETIONS-1 do
    if k < completed then
      s := completions[k].head;
      seen[s] := seen[s] + 1;
      for i : 2..MAX_PKT do
        if i <= completions[k].length then
          s := link[s].next;
          seen[s] := seen[s] + 1;
        end;
      end;
      if s != completions[k].tail then
        return false;
      end;
    end;
  end;

  for x : bucket_t do
    n := voq[x].count;
    if n > 0 then
      if r1.valid & r1.bucket = x & !r1.was_tail then
        s := link_data.next;
      else
        s := voq[x].head;
      end;
      seen[s] := seen[s] + 1;
      for i : 2..SLOTS do
        if i <= n then
          s := link[s].next;
          seen[s] := seen[s] + 1;
        end;
      end;
      if s != voq[x].tail then
        return false;
      end;
    end;
  end;

  return forall x : slot_t do seen[x] = 1 end;
end;

invariant "slot in exactly one owner"
  slot_owners_ok();

invariant "credits conserved per VC"
  forall v : vc_t do
    router_credits[v] + (i1.valid & i1.vc = v ? 1 : 0) + held[v] = CREDITS
  end;
