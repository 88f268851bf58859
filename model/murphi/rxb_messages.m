-- ============================================================================
-- rxb_messages.m : router, buffer and host message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  VCS         : 2;
  BUCKETS     : 2;
  CREDITS     : 3;
  MAX_PKT     : 2;
  SLOTS       : 8;
  COMPLETIONS : 2;
  QUEUE_DEPTH : 6;
  EGRESS      : 1;
  ERRORS      : 1;

  -- credit loans, both 0 in release 1.0
  RESERVE     : 0;
  LOAN_LIMIT  : 0;

  -- free slots that rule out a held read (260 of 1,024 in the block), so
  -- held flits plus credits issued stay within SLOTS - HOLD_FREE
  HOLD_FREE   : 2;

  -- 0 none, 1 freed slot credited twice, 2 first credit before the router
  -- leaves reset, 3 orphan flit dropped without its credit, 4 credits
  -- released only while the VC holds no flit, 5 loan requested while
  -- credits are owed, 6 acceptance blind to loans, 7 repay lost in the
  -- cycle of a grant, 8 owed credits held while the VC is at the loan
  -- threshold, 9 granted VC releases its credit owed in the same cycle
  FAULT       : 0;

  -- 0 as decided, 1 a flit sent without a credit must always be dropped,
  -- 2 rst_core_n may be released before the block's reset has asserted
  PLAN        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  vc_t       : scalarset(VCS);
  bucket_t   : scalarset(BUCKETS);
  count_t    : 0..CREDITS+LOAN_LIMIT+1;
  router_t   : 0..CREDITS+LOAN_LIMIT+ERRORS;
  loan_t     : 0..LOAN_LIMIT;
  reserve_t  : 0..RESERVE;
  excess_t   : 0..ERRORS;
  length_t   : 0..MAX_PKT;
  sent_t     : 1..MAX_PKT;
  slots_t    : 0..SLOTS;
  rank_t     : 0..CREDITS+LOAN_LIMIT;
  fifo_t     : 0..COMPLETIONS;
  depth_t    : 0..QUEUE_DEPTH;
  egress_t   : 0..EGRESS;
  kind_t     : enum { HEAD, HEAD_TAIL, BODY, TAIL };

  -- flit on the west wire, legal and index for checking only
  flit_t : record
    vc       : vc_t;
    head     : boolean;
    tail     : boolean;
    credited : boolean;
    legal    : boolean;
    index    : length_t;
    bucket   : bucket_t;
  end;

  -- closed packet, rank counts older packets of its VC bound to its VOQ
  packet_t : record
    vc     : vc_t;
    length : length_t;
    rank   : rank_t;
  end;

  completion_t : record
    packet : packet_t;
    bucket : bucket_t;
  end;

  context_t : record
    open   : boolean;
    length : length_t;
    bucket : bucket_t;
    rank   : rank_t;
  end;

  voq_t : record
    count   : depth_t;
    packets : array [0..QUEUE_DEPTH-1] of packet_t;
  end;

  host_flit_t : record
    vc     : vc_t;
    bucket : bucket_t;
    index  : length_t;
    last   : boolean;
  end;

  router_vc_t : record
    credits : router_t;
    open    : boolean;
    sent    : sent_t;
    legal   : boolean;
  end;

  host_t : record
    active : boolean;
    vc     : vc_t;
    bucket : bucket_t;
    index  : length_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- error budget and drain phase
  errors_left  : 0..ERRORS;
  drain        : boolean;

  -- reset pin and synchronized reset
  rst_pin      : boolean;
  sync_pending : boolean;
  block_rst    : boolean;
  router_rst   : boolean;

  -- router side
  router       : array [vc_t] of router_vc_t;
  wire_valid   : boolean;
  wire         : flit_t;

  -- buffer credit state
  held         : array [vc_t] of count_t;
  owed         : array [vc_t] of count_t;
  hold         : boolean;
  free_slots   : slots_t;

  -- credits lent per VC and the shared reserve
  loans        : array [vc_t] of loan_t;
  reserve      : reserve_t;

  -- checker: credits the router holds beyond CREDITS
  excess       : array [vc_t] of excess_t;

  -- reassembly, completion FIFO, VOQs
  context      : array [vc_t] of context_t;
  completions  : array [0..COMPLETIONS-1] of completion_t;
  completed    : fifo_t;
  voq          : array [bucket_t] of voq_t;

  -- egress and host
  reading      : boolean;
  read_bucket  : bucket_t;
  read_index   : length_t;
  egress       : array [0..EGRESS-1] of host_flit_t;
  egress_count : egress_t;
  host         : host_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_router();
begin
  for v : vc_t do
    router[v].credits := 0;
    router[v].open := false;
    undefine router[v].sent;
    undefine router[v].legal;
  end;
end;

procedure clear_host();
begin
  host.active := false;
  undefine host.vc;
  undefine host.bucket;
  undefine host.index;
end;

procedure clear_block();
begin
  for v : vc_t do
    held[v] := 0;
    owed[v] := CREDITS;
    loans[v] := 0;
    excess[v] := 0;
    context[v].open := false;
    undefine context[v].length;
    undefine context[v].bucket;
    undefine context[v].rank;
  end;
  hold := false;
  free_slots := SLOTS;
  reserve := RESERVE;
  completed := 0;
  undefine completions;
  for b : bucket_t do
    voq[b].count := 0;
    undefine voq[b].packets;
  end;
  reading := false;
  undefine read_bucket;
  undefine read_index;
  egress_count := 0;
  undefine egress;
  wire_valid := false;
  undefine wire;
end;

-- packets of one VC bound for one VOQ and not yet picked by the scheduler
function pending_rank(v : vc_t; b : bucket_t) : rank_t;
var n : 0..QUEUE_DEPTH+COMPLETIONS;
begin
  n := 0;
  for i : 0..COMPLETIONS-1 do
    if i < completed then
      if completions[i].packet.vc = v & completions[i].bucket = b then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < voq[b].count & !(reading & read_bucket = b & i = 0) then
      if voq[b].packets[i].vc = v then
        n := n + 1;
      end;
    end;
  end;
  assert n <= CREDITS + LOAN_LIMIT "more packets pending than credits";
  return n;
end;

procedure allocate_slot(v : vc_t);
begin
  if free_slots = 0 then
    error "pool empty at an accepted flit";
  end;
  free_slots := free_slots - 1;
  held[v] := held[v] + 1;
end;

procedure push_completion(v : vc_t);
begin
  if completed = COMPLETIONS then
    error "completion FIFO overflow";
  end;
  completions[completed].packet.vc := v;
  completions[completed].packet.length := context[v].length;
  completions[completed].packet.rank := context[v].rank;
  completions[completed].bucket := context[v].bucket;
  completed := completed + 1;
  context[v].open := false;
  undefine context[v].length;
  undefine context[v].bucket;
  undefine context[v].rank;
end;

procedure open_context(v : vc_t; b : bucket_t);
begin
  context[v].open := true;
  context[v].length := 1;
  context[v].bucket := b;
  context[v].rank := pending_rank(v, b);
end;

-- flits of VC v held in the pool, counted from the queues
function stored_flits(v : vc_t) : 0..SLOTS;
var n : 0..SLOTS+MAX_PKT;
begin
  n := 0;
  if context[v].open then
    n := n + context[v].length;
  end;
  for i : 0..COMPLETIONS-1 do
    if i < completed & completions[i].packet.vc = v then
      n := n + completions[i].packet.length;
    end;
  end;
  for b : bucket_t do
    for i : 0..QUEUE_DEPTH-1 do
      if i < voq[b].count & voq[b].packets[i].vc = v then
        n := n + voq[b].packets[i].length;
        if reading & read_bucket = b & i = 0 then
          n := n - read_index;
        end;
      end;
    end;
  end;
  return n;
end;

function held_total() : 0..SLOTS;
var n : 0..VCS*(CREDITS+LOAN_LIMIT+1);
begin
  n := 0;
  for v : vc_t do
    n := n + held[v];
  end;
  return n;
end;

-- credits at the router and credited flits on the wire
function issued_total() : 0..VCS*(CREDITS+LOAN_LIMIT+ERRORS)+1;
var n : 0..VCS*(CREDITS+LOAN_LIMIT+ERRORS)+1;
begin
  n := 0;
  for v : vc_t do
    n := n + router[v].credits;
  end;
  if wire_valid then
    if wire.credited then
      n := n + 1;
    end;
  end;
  return n;
end;

function excess_total() : 0..VCS*ERRORS;
var n : 0..VCS*ERRORS;
begin
  n := 0;
  for v : vc_t do
    n := n + excess[v];
  end;
  return n;
end;

function loans_out() : 0..VCS*LOAN_LIMIT;
var n : 0..VCS*LOAN_LIMIT;
begin
  n := 0;
  for v : vc_t do
    n := n + loans[v];
  end;
  return n;
end;

-- vc_full, registered: a flit is accepted while held + owed < CREDITS + loans
function vc_full(v : vc_t) : boolean;
begin
  if FAULT = 6 then
    return held[v] + owed[v] >= CREDITS;
  end;
  return held[v] + owed[v] >= CREDITS + loans[v];
end;

-- During the synchronizer edges after rst_core_n falls the block keeps
-- running. Only its credit pulses matter then, so its queues are frozen.
function running() : boolean;
begin
  return !block_rst & !sync_pending;
end;

function resetting() : boolean;
begin
  return rst_pin | sync_pending;
end;

-- Every term is registered state. The router's view of the VC's credits,
-- CREDITS + loans - held - owed, is at most 1 and nothing is owed.
function loan_request(v : vc_t) : boolean;
begin
  return !block_rst & !hold & (!router_rst | resetting())
         & (owed[v] = 0 | FAULT = 5)
         & loans[v] < LOAN_LIMIT & reserve > 0
         & held[v] + owed[v] + 1 >= CREDITS + loans[v];
end;

-- ----------------------------------------------------------------------------
-- Start: after power-on, both sides out of reset, initial return pending
-- ----------------------------------------------------------------------------

startstate "power_on"
begin
  errors_left := ERRORS;
  drain := false;
  rst_pin := false;
  sync_pending := false;
  block_rst := false;
  router_rst := false;
  clear_router();
  clear_block();
  clear_host();
end;

-- ----------------------------------------------------------------------------
-- Router: sends flits of every kind, with or without a credit
-- ----------------------------------------------------------------------------

-- A flit is legal when it has a credit, continues a legal packet and its VC
-- carries no excess credit. Legal flits must be accepted in place. Error
-- flits come out of a small budget to bound the search.
function router_fault(v : vc_t; kind : kind_t) : boolean;
var head : boolean;
begin
  head := kind = HEAD | kind = HEAD_TAIL;
  return router[v].credits = 0
         | (head & router[v].open)
         | (!head & !router[v].open)
         | (kind = BODY & router[v].open & router[v].sent = MAX_PKT - 1);
end;

ruleset v : vc_t; kind : kind_t; b : bucket_t do
  rule "router sends flit"
    !drain & !router_rst & !wire_valid
    & (errors_left > 0 | !router_fault(v, kind))
  ==>
  var credited : boolean;
      head     : boolean;
      tail     : boolean;
      overlong : boolean;
      fault    : boolean;
  begin
    alias r : router[v] do
      head := kind = HEAD | kind = HEAD_TAIL;
      tail := kind = HEAD_TAIL | kind = TAIL;
      credited := r.credits > 0;
      overlong := kind = BODY & r.open & r.sent = MAX_PKT - 1;
      fault := router_fault(v, kind);
      if fault then
        errors_left := errors_left - 1;
      end;
      if credited then
        r.credits := r.credits - 1;
      end;

      wire_valid := true;
      wire.vc := v;
      wire.head := head;
      wire.tail := tail;
      wire.credited := credited;

      if head then
        -- a head on an open packet abandons it, the new packet may be legal
        wire.index := 0;
        wire.bucket := b;
        wire.legal := credited & excess[v] = 0;
        if tail then
          r.open := false;
          undefine r.sent;
          undefine r.legal;
        else
          r.open := true;
          r.sent := 1;
          r.legal := wire.legal;
        end;
      elsif r.open then
        wire.index := r.sent;
        undefine wire.bucket;
        wire.legal := r.legal & credited & excess[v] = 0 & !overlong;
        if tail | overlong then
          r.open := false;
          undefine r.sent;
          undefine r.legal;
        else
          r.sent := r.sent + 1;
          r.legal := wire.legal;
        end;
      else
        undefine wire.index;
        undefine wire.bucket;
        wire.legal := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Buffer ingress: credit check, reassembly, protocol errors
-- ----------------------------------------------------------------------------

procedure take_flit();
var v : vc_t;
begin
  v := wire.vc;
  cover !block_rst & !wire.credited & !vc_full(v) "uncredited flit found room";
  cover RESERVE = 0 | (!block_rst & !vc_full(v) & held[v] + owed[v] >= CREDITS)
    "flit taken on a loan";

  if block_rst then
    -- in_valid ignored in reset, only an uncredited flit can get here
    if wire.credited then
      error "credited flit reached a buffer in reset";
    end;

  elsif vc_full(v) then
    -- no credit: dropped, nothing returned
    if wire.legal then
      error "legal flit dropped for want of a credit";
    end;
    cover !wire.credited "uncredited flit dropped";
    if wire.credited then
      if excess[v] = 0 then
        error "credited flit found its VC full";
      end;
      cover true "credited flit dropped after an uncredited one got in";
      excess[v] := excess[v] - 1;
    end;

  elsif PLAN = 1 & !wire.credited then
    error "flit sent without a credit was accepted";

  elsif wire.head then
    cover context[v].open & wire.tail "two completions from one flit";
    if context[v].open then
      push_completion(v);
    end;
    allocate_slot(v);
    open_context(v, wire.bucket);
    if wire.tail then
      push_completion(v);
    end;
    if !wire.credited then
      excess[v] := excess[v] + 1;
    end;

  elsif !context[v].open then
    -- orphan body or tail: dropped, credit owed at once
    if wire.legal then
      error "legal flit found no open packet";
    end;
    cover true "orphan flit dropped";
    if FAULT != 3 then
      owed[v] := owed[v] + 1;
    end;
    if !wire.credited then
      excess[v] := excess[v] + 1;
    end;

  else
    if wire.legal & context[v].length != wire.index then
      error "legal flit out of place in its packet";
    end;
    allocate_slot(v);
    context[v].length := context[v].length + 1;
    cover !wire.tail & context[v].length = MAX_PKT "over-long packet closed";
    if wire.tail | context[v].length = MAX_PKT then
      -- over-long: closed at the last allowed flit
      push_completion(v);
    end;
    if !wire.credited then
      excess[v] := excess[v] + 1;
    end;
  end;

  wire_valid := false;
  undefine wire;
end;

rule "buffer takes flit"
  wire_valid & (block_rst | (!sync_pending & completed = 0))
==>
begin
  take_flit();
end;

-- ----------------------------------------------------------------------------
-- Buffer queues: join, packet-granular pick, reads into the egress FIFO
-- ----------------------------------------------------------------------------

rule "buffer joins packet"
  running() & completed > 0
==>
var b : bucket_t;
begin
  b := completions[0].bucket;
  if voq[b].count = QUEUE_DEPTH then
    error "VOQ overflow";
  end;
  voq[b].packets[voq[b].count] := completions[0].packet;
  voq[b].count := voq[b].count + 1;
  for i : 0..COMPLETIONS-1 do
    if i < COMPLETIONS-1 then
      completions[i] := completions[i+1];
    end;
  end;
  undefine completions[COMPLETIONS-1];
  completed := completed - 1;
end;

ruleset b : bucket_t do
  rule "buffer picks VOQ"
    running() & !reading & voq[b].count > 0
  ==>
  var v : vc_t;
  begin
    v := voq[b].packets[0].vc;
    if voq[b].packets[0].rank != 0 then
      error "packet picked ahead of an older one of its VC";
    end;

    -- every younger packet of this VC bound for this VOQ moves up
    for i : 1..QUEUE_DEPTH-1 do
      if i < voq[b].count & voq[b].packets[i].vc = v then
        voq[b].packets[i].rank := voq[b].packets[i].rank - 1;
      end;
    end;
    for i : 0..COMPLETIONS-1 do
      if i < completed & completions[i].packet.vc = v & completions[i].bucket = b then
        completions[i].packet.rank := completions[i].packet.rank - 1;
      end;
    end;
    if context[v].open & context[v].bucket = b then
      context[v].rank := context[v].rank - 1;
    end;

    reading := true;
    read_bucket := b;
    read_index := 0;
  end;
end;

-- granted: the VC read is granted a loan in the same step
procedure read_flit(granted : boolean; var repaid : boolean);
var v : vc_t;
    last : boolean;
begin
  alias p : voq[read_bucket].packets[0] do
    v := p.vc;
    last := read_index + 1 = p.length;
    egress[egress_count].vc := v;
    egress[egress_count].bucket := read_bucket;
    egress[egress_count].index := read_index;
    egress[egress_count].last := last;
    egress_count := egress_count + 1;
  end;

  -- slot freed at the read issue, repaying a loan or owing its credit
  if held[v] = 0 then
    error "slot freed on a VC that holds none";
  end;
  cover RESERVE = 0 | loans[v] > 0 "freed slot repays a loan";
  cover RESERVE = 0 | (granted & loans[v] = 0) "loan granted with a credit owed at once";
  held[v] := held[v] - 1;
  if loans[v] > 0 then
    loans[v] := loans[v] - 1;
    reserve := reserve + 1;
    repaid := true;
  else
    owed[v] := owed[v] + 1;
    if FAULT = 1 then
      owed[v] := owed[v] + 1;
    end;
    repaid := false;
  end;
  free_slots := free_slots + 1;

  if last then
    for i : 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH-1 then
        voq[read_bucket].packets[i] := voq[read_bucket].packets[i+1];
      end;
    end;
    undefine voq[read_bucket].packets[QUEUE_DEPTH-1];
    voq[read_bucket].count := voq[read_bucket].count - 1;
    reading := false;
    undefine read_bucket;
    undefine read_index;
  else
    read_index := read_index + 1;
  end;
end;

rule "buffer reads flit"
  running() & reading & egress_count < EGRESS
==>
var repaid : boolean;
begin
  read_flit(false, repaid);
end;

-- ----------------------------------------------------------------------------
-- Buffer credits: release by VC, loans, class hold-back
-- ----------------------------------------------------------------------------

ruleset v : vc_t do
  rule "buffer returns credit"
    !block_rst & !hold & owed[v] > 0
    & (FAULT = 2 | !router_rst | resetting())
    & (FAULT != 4 | held[v] = 0)
    & (FAULT != 8 | !(loans[v] < LOAN_LIMIT & reserve > 0
                      & held[v] + owed[v] + 1 >= CREDITS + loans[v]))
  ==>
  begin
    -- the router counts the pulse at the edge after it is driven
    owed[v] := owed[v] - 1;
    if router_rst then
      if !resetting() then
        error "credit pulse at a router that is held in reset";
      end;
      cover true "credit pulse lost while rst_core_n is low";
    else
      router[v].credits := router[v].credits + 1;
    end;
  end;
end;

-- Any requesting VC may be granted, which covers the round robin's order.
-- The request is judged before the step, and an arrival of the same VC or a
-- free of any VC may come in the same cycle as the grant. A credit that the
-- granted VC comes to owe then is released by the rule above, in a later
-- step, so the VC still sees one pulse per cycle.
ruleset v : vc_t; take : boolean; read : boolean do
  rule "buffer lends credit"
    loan_request(v)
    & (!take | (running() & wire_valid & wire.vc = v & completed = 0))
    & (!read | (running() & reading & egress_count < EGRESS))
  ==>
  var same   : boolean;
      repaid : boolean;
  begin
    if take then
      take_flit();
    end;
    repaid := false;
    same := false;
    if read then
      same := voq[read_bucket].packets[0].vc = v;
      read_flit(same, repaid);
    end;

    loans[v] := loans[v] + 1;
    reserve := reserve - 1;
    if FAULT = 7 & repaid then
      reserve := reserve - 1;
    end;
    if FAULT = 9 & same & !repaid then
      -- released with the grant, one pulse lost
      owed[v] := owed[v] - 1;
    end;

    -- lost at a router in reset, as a released credit is
    if !router_rst then
      router[v].credits := router[v].credits + 1;
    end;
  end;
end;

-- A cfg reset sets THOLD to its default, which releases hold-back, and
-- touches no credit, loan or reserve state, so this toggle covers it.
rule "occupancy toggles hold-back"
  !drain & !block_rst
==>
begin
  cover !hold & exists v : vc_t do owed[v] > 0 end "hold-back with credits owed";
  hold := !hold;
end;

-- ----------------------------------------------------------------------------
-- Host sink: one flit per transfer, packets contiguous and whole
-- ----------------------------------------------------------------------------

rule "host takes flit"
  !sync_pending & egress_count > 0
==>
begin
  alias f : egress[0] do
    if rst_pin then
      error "host flit while the sink is held in reset";
    elsif !host.active then
      if f.index != 0 then
        error "host sees a packet start in its middle";
      end;
    elsif f.vc != host.vc | f.bucket != host.bucket | f.index != host.index then
      error "host sees packets interleaved or a flit out of order";
    end;

    cover f.last & f.index > 0 "multi-flit packet delivered";
    if f.last then
      clear_host();
    else
      host.active := true;
      host.vc := f.vc;
      host.bucket := f.bucket;
      host.index := f.index + 1;
    end;
  end;

  for i : 0..EGRESS-1 do
    if i < EGRESS-1 then
      egress[i] := egress[i+1];
    end;
  end;
  undefine egress[EGRESS-1];
  egress_count := egress_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Core reset: rst_core_n reaches the router and host at once and the block
-- two edges later through its synchronizer
-- ----------------------------------------------------------------------------

rule "rst_core_n asserted"
  !drain & !rst_pin
==>
begin
  cover exists v : vc_t do held[v] > 0 end "core reset with flits held";
  cover RESERVE = 0 | loans_out() > 0 "core reset with loans out";
  rst_pin := true;
  sync_pending := true;
  router_rst := true;
  clear_router();
  clear_host();
end;

rule "block enters reset"
  sync_pending
==>
begin
  sync_pending := false;
  block_rst := true;
  clear_block();
end;

-- rst_core_n stays low until the block's synchronized reset has asserted
rule "rst_core_n released"
  rst_pin & (block_rst | PLAN = 2)
==>
begin
  rst_pin := false;
end;

rule "block leaves reset"
  !rst_pin & !sync_pending & block_rst
==>
begin
  block_rst := false;
end;

rule "router leaves reset"
  !rst_pin & router_rst
==>
begin
  router_rst := false;
end;

-- ----------------------------------------------------------------------------
-- Drain: from any state the router stops sending errors and new traffic,
-- finishes its open packets, and closes a fragment that an error left open.
-- Every drain move makes progress, so a state with no move left that is not
-- empty is a deadlock, reported by the checker's stuck-state search.
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return !rst_pin & !sync_pending & !block_rst & !router_rst & !wire_valid
         & completed = 0 & !reading & egress_count = 0 & !host.active
         & reserve = RESERVE
         & (forall v : vc_t do
              held[v] = 0 & owed[v] = 0 & loans[v] = 0
              & !context[v].open & !router[v].open
            end)
         & (forall b : bucket_t do voq[b].count = 0 end);
end;

rule "drain starts"
  !drain
==>
begin
  drain := true;
  hold := false;
end;

ruleset v : vc_t; b : bucket_t do
  rule "router closes packet in drain"
    drain & !router_rst & !wire_valid & router[v].credits > 0
    & (router[v].open | context[v].open)
  ==>
  begin
    router[v].credits := router[v].credits - 1;
    wire_valid := true;
    wire.vc := v;
    wire.credited := true;
    wire.tail := true;
    if router[v].open then
      wire.head := false;
      wire.index := router[v].sent;
      undefine wire.bucket;
      wire.legal := router[v].legal & excess[v] = 0;
      router[v].open := false;
      undefine router[v].sent;
      undefine router[v].legal;
    else
      wire.head := true;
      wire.index := 0;
      wire.bucket := b;
      wire.legal := excess[v] = 0;
    end;
  end;
end;

rule "drained"
  drain & drained()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "held plus owed never exceeds CREDITS plus loans"
  forall v : vc_t do held[v] + owed[v] <= CREDITS + loans[v] end;

-- the excess counts uncredited flits that were accepted, less credited
-- flits dropped at a full count
invariant "credits conserved per VC"
  resetting() |
  forall v : vc_t do
    router[v].credits
    + (wire_valid & wire.vc = v & wire.credited ? 1 : 0)
    + held[v] + owed[v] = CREDITS + loans[v] + excess[v]
  end;

-- an error flit may leave the router its excess above CREDITS
invariant "router holds at most CREDITS"
  forall v : vc_t do router[v].credits <= CREDITS + excess[v] end;

invariant "reserve plus loans out equals RESERVE"
  reserve + loans_out() = RESERVE;

invariant "held plus issued within SLOTS - HOLD_FREE"
  held_total() + issued_total() <= SLOTS - HOLD_FREE + excess_total();

invariant "no slot leaks"
  free_slots + held_total() = SLOTS
  & forall v : vc_t do held[v] = stored_flits(v) end;

-- loan covers, met at once when loans are off
cover "loan given" RESERVE = 0 | loans_out() > 0;
cover "reserve empty" RESERVE = 0 | reserve = 0;
cover "VC at its loan limit with reserve left"
  RESERVE = 0 | (reserve > 0 & exists v : vc_t do loans[v] = LOAN_LIMIT end);
cover "hold-back with loans out" RESERVE = 0 | (hold & loans_out() > 0);
