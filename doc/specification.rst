..
   ===========================================================================
   specification.rst : receive buffer plan and specification
   ===========================================================================

##################################
RXB Receive Buffer Specification
##################################

1 Overview
==========

RXB is the ejection-port receive buffer of the NIC, one instance per
network port. Flits arrive from the router on the west edge under credit
flow control over 32 virtual channels (VCs). Every accepted flit is written
into a shared pool of 1,024 slots and chained to the other flits of its
packet. A packet joins one of 64 virtual output queues (VOQs) when it
closes, normally at its tail flit, because adaptive routing interleaves the
packets of different VCs. A deficit-weighted round-robin scheduler drains
the VOQs a packet at a time to a 256-bit valid/ready host stream on the east
edge. A moving average of each class's occupancy drives 2-bit back-off
levels to the injection unit on the north edge and can hold back credit
return. AXI4-Lite registers on the south edge hold thresholds, weights and
counters.

The block sustains one flit in and one flit out every clk_core cycle at
1.0 GHz for any bucket count. It is built flat, as the single level
``rxb``, on ASAP7 with the metal stack cut at M7. Because there is no
hierarchy, flat timing across a hierarchy does not apply to it.

Ports, registers and every behaviour visible at them are specified in the
RXB Receive Buffer Interface. This document gives the design behind them.

2 Units
=======

Each unit below is one module in one file, and the top ``rxb`` only
connects them. They are listed hardest first.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``rxb_queue_mgr``
     - VOQ head, tail, tail VC and count in flops, the completion FIFO, the
       link-memory ports and the one-cycle dequeue pointer loop
   * - ``rxb_sched``
     - Deficit-weighted round robin over classes and round robin over
       buckets, candidates formed a cycle ahead, one packet-boundary
       decision per cycle
   * - ``rxb_alloc``
     - Free-slot bitmap, a four-entry prefetch list of free slots per bank,
       two candidate slots in different banks each cycle
   * - ``rxb_ingress``
     - Ingress register, sideband decode, bucket hash, 32 reassembly
       contexts, credit check and protocol-error detection
   * - ``rxb_pool``
     - Four banks of two 256x128 single-port SRAMs, address registers near
       each bank and a read-data register below each bank
   * - ``rxb_egress``
     - Four-to-one bank mux, egress FIFO with its read credits, host stream
   * - ``rxb_credit``
     - Per-VC held and owed counts, initial credit return, hold-back by
       class, and in release 1.1 the loan reserve and per-VC loans
   * - ``rxb_occupancy``
     - Per-class occupancy, moving average, back-off level and hold
       decision
   * - ``rxb_regs``
     - AXI4-Lite slave and configuration registers on clk_cfg, event
       counters on clk_core
   * - ``rxb_clocking``
     - Functional and test clock mux, the divide-by-two clock gate for
       clk_cfg, reset synchronizers

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``rxb_sram_sp256x128``, ``rxb_sram_rf128x64``, ``rxb_clock_gate``,
``rxb_clock_mux``, ``rxb_sync``). In test mode the SRAM wrappers force
their enables off.

3 Memories
==========

The block contains ten SRAMs, all generated macros of the kit, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 46

   * - Use
     - Macro
     - Count
     - Organization
   * - Pool banks 0 to 3
     - ``fakeram_256x128``, 16.72 x 84.0 um, single port, pins on one long
       side on M4
     - 8
     - Two per bank, holding bits 127:0 and 255:128 of a flit at the same
       address
   * - Link memory
     - ``fakeregfile_128x64``, 8.36 x 33.6 um, one read and one write port,
       bit-masked write
     - 2
     - 128 rows of four 16-bit entries

A slot number is {bank[1:0], index[7:0]}. The link entry of slot *s* is held
in macro *s*\[9], row *s*\[8:2], entry *s*\[1:0], and reads {vc[4:0], last,
next[9:0]}. ``vc`` is the VC of the slot's own flit, ``last`` is set when that
flit is the last of its packet, and ``next`` is the slot that follows it in
its VOQ. An entry is written once its successor is known (section 4.4).

The kit's views of both macros are typical-only. Timing derates them by 10%,
and every timing, power or IR figure below that depends on them is an
estimate. The kit's simulation model of ``fakeregfile_128x64`` has the wrong
ports, so the project writes its own models of both macros. These models
make unknown every output that the macro does not guarantee, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro and access
     - Model behaviour
   * - Pool, ``ce_in`` = 1, ``we_in`` = 1
     - Writes ``wd_in`` at ``addr_in``, and ``rd_out`` becomes unknown
   * - Pool, ``ce_in`` = 1, ``we_in`` = 0
     - Reads ``addr_in``, data valid after the edge
   * - Pool, ``ce_in`` = 0
     - ``rd_out`` unknown
   * - Pool, unknown ``we_in`` or ``addr_in`` with ``ce_in`` = 1
     - Memory contents corrupted
   * - Link, write with ``wen_in`` = 1
     - Writes only the bits whose ``wmask_in`` bit is 1
   * - Link, ``ren_in`` = 0
     - Read data unknown
   * - Link, read and write on one row at one edge
     - Read bits under a set mask bit are unknown, other bits read their
       stored value

The last row is an assumption about the macro, that a bit-masked write
leaves the unmasked cells of its row readable. The model therefore returns
unknown data only for the written bits of a row that is read and written
at one edge. The design never reads an entry in the cycle it is written,
and an assertion in the queue manager checks this in every simulation. The
assumption is carried to chip integration (RXB Receive Buffer Integration
Notes, section 7).

4 Data Flow and Pipeline
========================

4.1 Packets
-----------

A packet is 1 to 16 flits on one VC. Flits of one packet arrive in order,
and packets on different VCs interleave freely. Class *c* travels on VCs
8\ *c* to 8\ *c*\ +7, and a packet is queued by its VC's class. Its bucket is
a hash of the head flit's source group into ``BUCKETS`` values, and its
VOQ number is class x ``BUCKETS`` + bucket. ``BUCKETS`` is a parameter of
``rxb``, planned at 16 and accepted from 8 to 24. It stays at 16 after trial
synthesis (section 13.1). The pool stores only the
256-bit payload, because the sequence number and source group in the
sideband are routing copies of the transport header. The sideband layout
and the hash are given in the RXB Receive Buffer Interface, section 2.1.

4.2 Pipeline
------------

The stages below carry a single-flit packet through an idle block. Cycle
*k* is the clock period that begins at clk_core edge *k*, and the flit is
on the west ports in cycle 0. The limit is 9 cycles to host_valid. The
design takes 8 and keeps one cycle for a repeater stage that the floorplan
may need.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - I0
     - Flit at the west ports, captured by the ingress register
   * - 1
     - I1
     - Context lookup, bucket hash, credit check, credit and counter
       events, two candidate slots in different banks taken from the
       prefetch lists
   * - 2
     - I2
     - Bank chosen against the read at the same edge, pool write issued,
       intra-packet link write, or for a closing flit the VOQ join
   * - 3
     - Q
     - Each class's first and second candidate bucket formed from the VOQ
       counts and round-robin pointers at the edge
   * - 4
     - R0
     - Class pick, head slot selected, link read and pool read issued,
       pool address register loaded, egress FIFO entry taken, occupancy
       and deficit charged
   * - 5
     - R1
     - The macro's input register samples the address driven by the R0
       register. The link read data gives the flit's VC and last flag, and
       the slot is freed and its credit owed.
   * - 6
     - R2
     - Macro access, data registered at the mouth of the bank's channel,
       credit pulse on ``in_credit``
   * - 7
     - R3
     - Bank mux, registered into the egress FIFO
   * - 8
     - E
     - host_valid high at the east ports

The R0 register drives the macro address pins directly, so the macro's own
input register is the R1 stage and adds no cycle of its own.

The pick, the head select and the read issue all fall in R0. The pick
cannot move to Q, because whether the packet in progress goes on depends on
the last flag of the previous read, which arrives from the link memory only
in R0. Q therefore forms the candidates from registered state, and R0 keeps
only the class pick and a four-to-one select (section 4.5). Heads are
selected in R0 from the head registers as they stand at the edge. A VOQ read
in the previous cycle loads its next head only at the end of R0, so its head
is taken from the link read data instead. A VOQ can thus be read in
consecutive cycles.

Because the candidates are formed a cycle ahead, the pick does not see the
last cycle's changes. A VOQ whose last flit was read in the Q cycle is not
eligible in R0, even when a join refilled it in that cycle, because its
candidate was formed from a count that held only the flit being read. The
scheduler then takes the class's second candidate. A VOQ that a join filled
in the cycle before a pick is not yet a candidate, so that pick can pass over
its bucket once (section 8).

4.3 Pool and Allocation
-----------------------

The pool sees one write and one read in every cycle, and a single-port bank
cannot take both at one edge. A body flit's read slot leaves the link memory
late in R0, too late to steer the write of that cycle. The allocator
therefore takes two candidate slots in different banks from its prefetch
lists in I1. Candidate A comes from the bank that held the most free slots
in the previous cycle, the lower bank winning a tie, and candidate B from
the next such bank. In I2 the write takes A, unless the read issued in the
same cycle is in A's bank, and then it takes B. The unused candidate returns
to its bank's list.

Each bank has a prefetch list of four free slots. The list is refilled from
the free-slot bitmap, one slot per cycle, while its entries and any candidate
of its bank still in I2 leave room, so a returned candidate always finds a
place. A slot is freed in R1, when the macro samples its read, and it enters
the bitmap at the end of that cycle. Its earliest write is sampled by the
macro four cycles after its read.

When the write in I2 has only candidate A, because a single bank had a
listed slot at its I1, the read of that cycle is held back and the write
takes A. BANK_HOLDS counts every cycle in which a read that was ready to
issue is held in this way. With 23 credits per VC, and the 28 loan credits
of release 1.1, the free slots always span two banks (sections 5.1 and 5.4),
so this is not expected in legal traffic.

4.4 Link Memory and Joins
-------------------------

The link memory sees one read and up to two writes in a cycle, at most one
write per macro. In I2 a body or tail flit writes {vc, 0, its own slot} into
the entry of its packet's previous flit. This intra-packet write has the
first claim on its macro's write port, and it always stores last = 0.

A closed packet joins its VOQ through the completion FIFO, in the order of
completion. The FIFO holds 32 packets, the oldest in a register of its own
and the others in a 31-entry ring behind it, and it takes up to two
completions in a cycle. A packet that completes while the FIFO is empty is
the join candidate in its own I2. The oldest packet joins in any cycle in
which its VOQ was empty at the last edge or the write port of its old
tail's macro is free. The join sets the VOQ's tail, tail VC and count, and
writes {old tail's VC, 1, joining head} into the old tail's entry, which is
the only write that sets ``last``. A join to an empty VOQ writes no link
entry and sets the head.

Thirty-two entries are enough. A cycle without an intra-packet write always
lets the oldest entry join, and every multi-flit packet brings such a cycle
with its head flit, so the waiting joins and the open packets never exceed
the 32 VCs together.

The entry of a VOQ's current tail is never read, because its last flag and
VC come from the VOQ's count and tail-VC register. When a VOQ's last flit is
read in the same cycle as a join to that VOQ, the joining packet's head
becomes the new head and no link write is made. The join's port check uses
the VOQ's count at the last edge, so such a join can wait a cycle for a
write port that it then does not use. No entry is read in the cycle it is
written. The link macros sit next to the VOQ state and the scheduler,
because the link read data closes the R0 loop.

4.5 Critical Paths
------------------

The paths below set the pipeline's shape. Figures that include a macro
rest on its typical-only view derated by 10% and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Read loop, R0
     - Link read access (218 ps, 240 ps derated) gives the previous read's
       last flag and next slot. They steer the final selects between the
       packet in progress and the new pick, and between the head register
       and the link data, and the read slot then drives the link macro's
       address (55 ps setup derated), the pool address registers and the
       write's bank choice. About 730 ps with OCV, of the 970 ps left after
       setup uncertainty. The class pick and the head select from registers
       settle during the link access.
   * - Candidates, Q
     - A 16-way arbiter, head mux and class select in one cycle came to
       about 1,065 ps. Each class's first and second non-empty bucket are
       therefore formed in Q from the counts and pointers at the edge and
       registered, and R0 keeps only the class pick and a four-to-one
       select.
   * - Pool read, R2
     - Macro access (240 ps derated) and up to 90 um of wire from the read
       pins to the register at the channel mouth.
   * - Bank mux, R3
     - Read data of the three western banks crosses up to about 200 um of
       M4 and M6 to the mux at the east end, 1,024 bits in all.

5 Credits
=========

5.1 Credit Count
----------------

Each VC owns 23 credits, 736 in all. A full-rate read stream can come from
one bank for a long time. When the pool is full and the eight VCs whose
flits lie in bank 0 are drained one after another, 8 x 23 = 184 reads in a
row come from bank 0, and every write must then find a free slot in another
bank.

A read is held back only when the write's candidates come from a single
bank (section 4.3). The other three banks then have no listed slot and at
most three free slots between them: the slot freed in the cycle before,
which is still in the bitmap, the unused candidate of the write in I2, and
the slot freed in the same cycle. A held read therefore needs at most
256 + 3 = 259 free slots. A VC's held flits and the credits issued to the
router for it together never exceed its 23 credits, so at least
1,024 - 736 = 288 slots are free and no read is held, however long the run
from one bank. Twenty-four credits (768 in all) would leave as few as 256
free slots, so 23 is the largest count that keeps the bound. The 28 slots
between 736 and the 764 that the bound allows are lent out in release 1.1
as a shared reserve (section 5.4).

5.2 Credit Loop of One VC
-------------------------

One VC alone must still stream at one flit per cycle. With 23 credits, the
credit of flit *f* must be back at the router in time for flit *f* + 23.
The table below follows the first 16-flit packet of such a stream, with the
head in cycle 0 and host_ready high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - Head flit at the west ports (I0)
   * - 15
     - Tail flit at the west ports
   * - 17
     - Packet joins its VOQ (tail's I2)
   * - 18
     - VOQ among the scheduler's candidates (Q)
   * - 19
     - VOQ picked, head read issued (R0)
   * - 20
     - Head slot freed and its credit owed, with the VC from the link read
       data (R1)
   * - 21
     - Head's credit pulse on ``in_credit`` (R2)
   * - 22
     - First cycle in which the router can send with that credit
   * - 23
     - Flit 23 must go, and needs the head's credit

The credit is owed in R1, not R0, because the slot's VC comes from the
link read data. The table leaves the loop one cycle of slack, but a stream
loses it at the first join that waits. When the tail's intra-packet link
write falls in the link macro of the old tail of a VOQ that still holds
flits, the join waits a cycle (section 4.4), and the head's read, free and
credit pulse each come a cycle later. The credit is then first usable in
cycle 23, exactly when flit 23 needs it. Every later flit follows its
predecessor by one cycle on both sides, so the reads cannot catch up, and
the loop has no slack for the rest of the stream. When the second packet's
join waits, flit 16's credit is first used by flit 39.

The workload run's one-VC phases show this, since the router holds no
spare credit after any of their sends. In the phase whose packets all join
one VOQ, such joins recur throughout, and with one cycle added to the loop
that phase took 789 flits in 800 cycles (RXB Receive Buffer Test Plan,
section 6). Closure may therefore add no cycle to the credit loop.

Interleaved VCs have a longer loop. When two VCs send 16-flit packets flit
by flit from an empty block, their packets close in consecutive cycles and
are read one after the other, so the VC read second gets its head's credit
back only after the other packet's 16 reads. It waits up to 7 cycles for
credit, and with three VCs one of them waits up to 15 cycles. A router that
gives a waiting VC's cycles to another VC still sends 1,000 flits per
kcycle, and the packets then close apart. A router that keeps each VC to
its own cycles leaves them idle instead, 3 cycles with two VCs and 5 with
three in the first 800 cycles, before the packets fall apart. Release 1.0
cannot shorten this loop, because more credits per VC would break the bound
of section 5.1 and a packet must leave contiguously. Release 1.1 lends the
waiting VC credits from a shared reserve (section 5.4), and no cycle is
lost (section 5.6).

5.3 Counting
------------

For each VC the credit unit keeps *held*, the VC's flits in the pool, and
*owed*, the credits the block has still to return. Their sum is the VC's
count, which never exceeds 23 in release 1.0, or 23 plus the VC's loans in
release 1.1. The events below change them in release 1.0, and section 5.4
gives the changes of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - held
     - owed
   * - Flit accepted into the pool
     - +1
     -
   * - Flit dropped with its credit returned (orphan)
     -
     - +1
   * - Flit dropped for lack of credit
     -
     -
   * - Slot freed in R1, the cycle after its read is issued
     - -1
     - +1
   * - Credit released, pulse on ``in_credit[v]`` in the next cycle
     -
     - -1

A VC's credit is released in a cycle in which its owed count is above zero
or rises, at most one per VC per cycle, not while the VC's class is held
back, not before the initial return starts, and in release 1.1 not in a
cycle in which the VC is granted a loan. Its pulse is on in_credit in
the next cycle. An orphan's credit is owed in its I1, so it pulses two
cycles after the flit was on the west ports. A freed slot's credit is owed
in R1 and pulses in R2, so a single-flit packet on the west ports in cycle 0
of an idle block returns its credit in cycle 6. A core reset sets held to 0
and owed to 23 for every VC, and the release starts 16 cycles after the core
reset ends (section 11.1). While class *c* is held back, the owed credits of
VCs 8\ *c* to 8\ *c*\ +7 accumulate, and they are released one per VC per
cycle when the hold ends.

5.4 Credit Loans
----------------

Release 1.0 has no loans. Release 1.1 keeps the 23 credits of each VC and
adds a shared reserve of 28 loan credits to the credit unit, and every rule
of this section and of sections 5.5 and 5.6 belongs to release 1.1. When
the router is about to run out of credits for a VC, the block lends that VC
one credit at a time from the reserve. A loan reaches the router as an
ordinary pulse on ``in_credit``, so the router needs no change. Each loan is
repaid by a later free of the same VC, which then owes no credit.

The reserve comes from the bound of section 5.1. A read is held only when at
most 259 slots are free, so no read is held while 260 or more are free, and
held flits plus credits issued to the router may reach 1,024 - 260 = 764.
The VCs' own credits take 736 of these, which leaves 764 - 736 = 28 for the
reserve. A reserve of 29 would let the free slots fall to 259, and the
argument would no longer exclude a hold.

A VC holds at most 8 loans at a time (LOAN_LIMIT). Its count is 5 bits wide
and reaches at most 23 + 8 = 31. The worked cases of section 5.6 need 3
loans with two VCs, 5 with three and 6 with four, and eight or more VCs in
strict turns reach the limit.

The credit unit's registers are listed below. A register marked per VC is
repeated for each of the 32 VCs, and every register takes its reset value
from the core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 10 46

   * - Register
     - Width
     - Scope
     - Reset
     - Release
     - Content
   * - count
     - 5
     - Per VC
     - 23
     - 1.0, 1.1
     - held + owed
   * - owed
     - 5
     - Per VC
     - 23
     - 1.0, 1.1
     - Credits not yet released
   * - vc_full
     - 1
     - Per VC
     - 1
     - 1.0, 1.1
     - Set when the next count reaches 23, in release 1.1 23 plus the next
       loans
   * - credit pulse
     - 1
     - Per VC
     - 0
     - 1.0, 1.1
     - Drives in_credit[*v*]
   * - start counter
     - 4
     - Shared
     - 0
     - 1.0, 1.1
     - Counts to 15 after a core reset, then the initial return starts
   * - loans
     - 4
     - Per VC
     - 0
     - 1.1
     - Loans not yet repaid, 0 to 8
   * - reserve
     - 5
     - Shared
     - 28
     - 1.1
     - Loan credits left to lend, 0 to 28
   * - last_grant
     - 5
     - Shared
     - 0
     - 1.1
     - The VC granted the last loan

The block's *view* of the router's credits for VC *v* is 23 + loans(*v*) -
count(*v*). It counts every credit issued to the router, whether it has
pulsed yet or not, less the flits that the count shows. A flit on the west
ports in cycle *c* shows in the count from cycle *c* + 2, so the view in
cycle *t* is the number of credits that the router could use in cycle
*t* + 1 had it sent nothing on *v* in cycles *t* - 1 and *t*.

In every cycle the credit unit applies the rules below to each VC *v*.
Every condition is read from the registers as they stand at the edge that
begins the cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Rule
     - Condition
     - Action
   * - Request
     - The initial return has ended, *v*'s class is not held back,
       owed(*v*) is 0, loans(*v*) is below 8, the reserve is not empty,
       and count(*v*) is at least 22 + loans(*v*), which is a view of 1 or 0
     - *v* takes part in the grant
   * - Grant
     - At most one VC per cycle, the first requesting VC in the order
       last_grant + 1, last_grant + 2 and so on, modulo 32
     - loans(*v*) + 1, reserve - 1, last_grant becomes *v*, and
       in_credit[*v*] pulses in the next cycle
   * - Repay
     - A slot of *v* freed in R1 while loans(*v*) is above 0
     - held(*v*) - 1, loans(*v*) - 1, reserve + 1. No credit is owed and
       none pulses.
   * - Free
     - A slot of *v* freed in R1 while loans(*v*) is 0
     - held(*v*) - 1, owed(*v*) + 1, as in release 1.0
   * - Orphan
     - A flit dropped under rule 3 of section 6
     - owed(*v*) + 1 at once, as in release 1.0. An orphan never repays a
       loan.
   * - Release
     - As in section 5.3, and *v* is not granted a loan in this cycle
     - owed(*v*) - 1, and in_credit[*v*] pulses in the next cycle
   * - Accept
     - held(*v*) + owed(*v*) is below 23 + loans(*v*), taken from vc_full
       in the flit's I1
     - The flit is taken under rules 2 to 4 of section 6

A grant and a release never fall on one VC in one cycle, so in_credit still
carries at most one pulse per VC per cycle. A VC is granted a loan only when
it owes nothing at the edge. When a free without a loan out, or an orphan,
makes it owe a credit in the cycle of its grant, that credit stays owed and
is released in the next cycle, unless the class is then held back. A free
and a grant may fall on one VC in one cycle, and the free repays a loan only
when one was out at the edge. Loans that are not granted do not wait in a
queue. A VC whose request loses the round robin requests again in the next
cycle if its conditions still hold.

Requests and the grant use registered state only. A grant that waited to
learn whether a credit falls due in its cycle would sit behind the link read
data, which gives the VC of the slot freed in R1, and a 32-way round robin
after that does not fit the cycle (RXB Receive Buffer Design Review,
section 4). The rule that keeps a credit owed for one more cycle follows
from this.

The request comes at a view of 1 because the view lags the router by two
cycles. A flit shows in the count two cycles after it is sent, and a loan
granted in cycle *t* is usable from cycle *t* + 2. Lending only at a view
of 0 is too late for a VC that sends in every second cycle. With two VCs in
strict turns (section 5.6), VC 1 sends on its last credit in cycle 45, its
view shows 0 in cycle 47, and a loan granted then pulses in cycle 48 and is
usable from cycle 49. VC 1's turn in cycle 47 is lost, and so are its turns
in cycles 51 and 83, which leaves 797 flits in of 800, as in release 1.0.
At a view of 1 the loan is granted in cycle 45, while the router still holds
the credit that it spends in that cycle, and it is usable in cycle 47, VC 1's
next turn. A lone VC that sends in every cycle has two flits that its count
does not yet show. Its view stays at 2 or more while it streams, it is given
no loan, and its credit loop is that of section 5.2.

While class *c* is held back, VCs 8\ *c* to 8\ *c*\ +7 neither request nor
release. Their loans stay out and are repaid by their frees, which go on
during the hold, and the credits owed by their other frees accumulate as in
section 5.3. A VC requests only when it owes nothing, so no loan is given
to it before the 23 credits of its initial return have been released
(section 11.1).

A core reset clears every loan, refills the reserve to 28 and sets
last_grant to 0, together with the counts of section 5.3. A cfg reset
touches none of the credit unit's registers. A hold-back that it ends
(section 11.4) lifts the hold condition of the request as it lifts that of
the release.

5.5 Bounds With Loans
---------------------

The rules of section 5.4 keep the bounds below, which hold at every edge.

1. The reserve and the loans out add up to 28. A grant moves one credit
   from the reserve to a VC, and a repayment moves it back. At most one
   grant and one free, so at most one repayment, fall in a cycle. A VC
   requests only while the reserve is not empty and its own loans are below
   8, so the reserve stays within 0 to 28 and each VC's loans within 0 to 8.
2. A VC's held flits cover its loans, held(*v*) >= loans(*v*). A grant
   needs owed(*v*) = 0 and count(*v*) >= 22 + loans(*v*), so held(*v*) is
   at least loans(*v*) + 21 after it. A repayment lowers held and loans
   together, and a free lowers held alone only while no loan is out. Every
   loan is therefore repaid by a free of the same VC, a VC whose flits have
   all been read has no loan out, and the reserve is full whenever the pool
   is empty.
3. The router's count for a VC never exceeds 23. The view is
   23 + loans(*v*) - held(*v*) - owed(*v*), which bound 2 keeps at 23 or
   less, and the credits that the router can use in cycle *t* + 1 never
   exceed the view in cycle *t*. The count itself never exceeds
   23 + loans(*v*), at most 31.
4. Held flits and issued credits together never exceed 764. For each VC the
   held flits, the flits sent but not yet counted, the owed credits and the
   credits issued to the router and not yet spent add up to
   23 + loans(*v*). Over all VCs they make 736 + 28 - reserve, at most 764,
   so at least 260 slots are free. A held read needs at most 259
   (section 5.1), and no read is held.
5. A router that sends only on credits it has received never sends a flit
   that is dropped for lack of credit. The flit finds held + owed below
   23 + loans, since the count and the view add up to 23 + loans(*v*) and
   the router's credit shows in the view.

5.6 Worked Cases, Strict Turns
------------------------------

The cases below start from an empty block with every credit returned, no
loan out and host_ready high. VCs 0 to *N* - 1 each send 16-flit packets
into a VOQ of their own, and the router gives VC *k* the cycles *k*,
*k* + *N*, *k* + 2\ *N* and so on, leaving a cycle idle when VC *k* has no
credit. VC 0's first flit is on the west ports in cycle 0, so VC *k* sends
its flit *j* in cycle *jN* + *k* while it loses no turn, and flit 23 is the
first that its own 23 credits do not cover. The timing is that of sections
4.2 and 5.3. A flit shows in its VC's count two cycles after it is sent, a
slot freed in R1 in cycle *f* gives a pulse in cycle *f* + 1 that the router
can use from *f* + 2, and a loan granted in cycle *t* pulses in *t* + 1 and
is usable from *t* + 2.

With up to eight VCs every packet is in class 0. The first packets close in
consecutive cycles, VC *k*'s in cycle 15\ *N* + *k*, and join two cycles
later. VC 0's head read is issued in cycle 15\ *N* + 4, and the packets are
read back to back in the order of their VCs, so VC *k*'s slots are freed in
cycles 15\ *N* + 5 + 16\ *k* to 15\ *N* + 20 + 16\ *k*. VC *k*'s first
freed credit is usable from cycle 15\ *N* + 7 + 16\ *k*, and its flit 23 is
due in cycle 23\ *N* + *k*. VC 0 gets its head's credit back 8\ *N* - 7
cycles before it needs it, and never borrows in the cases worked here.

In release 1.0 a VC loses every turn from its flit 23 until its first
freed credit is usable. With two VCs, VC 1's flit 23 is due in cycle 47 and
its head's credit is usable from cycle 53, so VC 1 loses cycles 47, 49 and
51. With three VCs, VC 1's credit is usable from cycle 68, before its flit
23 in cycle 70, while VC 2's is usable only from cycle 84, so VC 2 loses
cycles 71, 74, 77, 80 and 83. The VC that stalled then closes its packets
apart from the others, and no further turn is lost.

In release 1.1 the two-VC case runs as below, for VC 1 from its request.
The count, owed and loans are those at the edge that begins each cycle, and
the last column gives what in_credit[1] carries in the next cycle. VC 1's
head read is issued in cycle 50, and its slots are freed in cycles 51 to 66.

.. list-table::
   :header-rows: 1
   :widths: 9 23 13 7 34 14

   * - Cycle
     - VC 1 sends
     - count, owed, loans
     - View
     - Credit unit
     - Pulse next
   * - 45
     - Flit 22 on its last credit
     - 22, 0, 0
     - 1
     - Request, loan granted
     - Loan
   * - 46
     -
     - 22, 0, 1
     - 2
     -
     -
   * - 47
     - Flit 23 on the loan of 45
     - 23, 0, 1
     - 1
     - Loan granted
     - Loan
   * - 49
     - Flit 24 on the loan of 47
     - 24, 0, 2
     - 1
     - Loan granted
     - Loan
   * - 50
     -
     - 24, 0, 3
     - 2
     - Head read issued
     -
   * - 51
     - Flit 25 on the loan of 49
     - 25, 0, 3
     - 1
     - Head slot freed, repays. Loan granted.
     - Loan
   * - 52
     -
     - 24, 0, 3
     - 2
     - Slot freed, repays
     -
   * - 53
     - Flit 26 on the loan of 51
     - 24, 0, 2
     - 1
     - Slot freed, repays. Loan granted.
     - Loan
   * - 54
     -
     - 23, 0, 2
     - 2
     - Slot freed, repays
     -
   * - 55
     - Flit 27 on the loan of 53
     - 23, 0, 1
     - 1
     - Slot freed, repays. Loan granted.
     - Loan
   * - 56
     -
     - 22, 0, 1
     - 2
     - Slot freed, repays
     -
   * - 57
     - Flit 28 on the loan of 55
     - 22, 0, 0
     - 1
     - Loan granted. Slot freed with no loan out, its credit kept owed.
     - Loan
   * - 58
     -
     - 22, 1, 1
     - 2
     - Owed credit released. Slot freed, repays.
     - Credit
   * - 59
     - Flit 29 on the loan of 57
     - 21, 0, 0
     - 2
     - Slot freed, credit released
     - Credit
   * - 60 to 66
     - Flits 30, 31 (tail) and 32 on credits
     - 20 and less, 0, 0
     - 3 and more
     - A slot freed and its credit released in each cycle
     - Credit

VC 1 loses no turn. It borrows seven loans, granted in cycles 45 to 57 and
repaid by the frees of cycles 51 to 56 and 58. At most 3 are out, in
cycles 50 to 52, and the reserve falls to 25. Since no turn is lost, the
packets go on closing in consecutive cycles, and the same seven loans recur
in every round of 32 cycles, from cycle 77, 109 and so on.

With three VCs, VC 2's packet is read third, from cycle 81, and its slots
are freed in cycles 82 to 97. VC 2 borrows as below.

.. list-table::
   :header-rows: 1
   :widths: 9 23 13 7 34 14

   * - Cycle
     - VC 2 sends
     - count, owed, loans
     - View
     - Credit unit
     - Pulse next
   * - 67
     -
     - 22, 0, 0
     - 1
     - Request, loan granted
     - Loan
   * - 68
     - Flit 22 on its last credit
     - 22, 0, 1
     - 2
     -
     -
   * - 70
     -
     - 23, 0, 1
     - 1
     - Loan granted
     - Loan
   * - 71
     - Flit 23 on the loan of 67
     - 23, 0, 2
     - 2
     -
     -
   * - 73
     -
     - 24, 0, 2
     - 1
     - Loan granted
     - Loan
   * - 74
     - Flit 24 on the loan of 70
     - 24, 0, 3
     - 2
     -
     -
   * - 76
     -
     - 25, 0, 3
     - 1
     - Loan granted
     - Loan
   * - 77
     - Flit 25 on the loan of 73
     - 25, 0, 4
     - 2
     -
     -
   * - 79
     -
     - 26, 0, 4
     - 1
     - Loan granted
     - Loan
   * - 80
     - Flit 26 on the loan of 76
     - 26, 0, 5
     - 2
     -
     -
   * - 82
     -
     - 27, 0, 5
     - 1
     - Head slot freed, repays. Loan granted.
     - Loan
   * - 83
     - Flit 27 on the loan of 79
     - 26, 0, 5
     - 2
     - Slot freed, repays
     -
   * - 84
     -
     - 25, 0, 4
     - 2
     - Slot freed, repays
     -
   * - 85
     -
     - 25, 0, 3
     - 1
     - Slot freed, repays. Loan granted.
     - Loan
   * - 86
     - Flit 28 on the loan of 82
     - 24, 0, 3
     - 2
     - Slot freed, repays
     -
   * - 87
     -
     - 23, 0, 2
     - 2
     - Slot freed, repays
     -
   * - 88
     -
     - 23, 0, 1
     - 1
     - Slot freed, repays. Loan granted.
     - Loan
   * - 89
     - Flit 29 on the loan of 85
     - 22, 0, 1
     - 2
     - Slot freed, repays
     -
   * - 90 to 97
     - Flits 30 and 31 (tail) on the loan of 88 and the credit of 90
     - 21 and less, 0, 0
     - 2 and more
     - A slot freed and its credit released in each cycle
     - Credit

VC 2 loses no turn. It borrows eight loans, granted in cycles 67 to 88 and
repaid by the frees of cycles 82 to 89. At most 5 are out, in cycles 80 to
83, and the reserve falls to 23. VC 1 borrows once, which shows the
kept-owed rule. Its view falls to 1 in cycle 66, the cycle in which its
head slot is freed, so it is granted a loan and the credit of that free
stays owed. In cycle 67 that credit is released and the slot freed in 67
repays the loan. VC 1's pulses therefore come in cycles 67, 68, 69 and on,
as they would without the loan, and VC 1 loses no turn. The loans recur in
every round of 48 cycles, VC 1's in cycle 114 and VC 2's from cycle 115.

The results of the cases are given below. The two- and three-VC cases of
both releases are worked above from the rules of section 5.4 and agree with
the testbench. Every row is the testbench's run of strict turns from an
empty block with 16-flit packets, each VC on a bucket of its own (RXB
Receive Buffer Test Plan, section 8), on the released RTL with the bench's
credit model set to no reserve, and on the patched copy. The window is 800
cycles, and 100 turns of every VC beyond eight VCs. Idle cycles are the
window less the flits taken in; waiting counts each VC that had a flit but
no credit once in each such cycle. With more than eight VCs the packets fall
in more than one class, and the read order follows the scheduler of
section 8.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 12 14 14

   * - VCs
     - Release
     - Flits in, of window
     - Idle cycles
     - VC-cycles waiting
     - Most loans on a VC
     - Lowest reserve
   * - 2
     - 1.0
     - 797 of 800
     - 3
     - 3
     - No loans
     - No reserve
   * - 2
     - 1.1
     - 800 of 800
     - 0
     - 0
     - 3
     - 25
   * - 3
     - 1.0
     - 795 of 800
     - 5
     - 5
     - No loans
     - No reserve
   * - 3
     - 1.1
     - 800 of 800
     - 0
     - 0
     - 5
     - 23
   * - 4
     - 1.0
     - 793 of 800
     - 7
     - 10
     - No loans
     - No reserve
   * - 4
     - 1.1
     - 800 of 800
     - 0
     - 0
     - 6
     - 22
   * - 8
     - 1.0
     - 785 of 800
     - 15
     - 40
     - No loans
     - No reserve
   * - 8
     - 1.1
     - 800 of 800
     - 0
     - 0
     - 8
     - 16
   * - 16
     - 1.0
     - 1,569 of 1,600
     - 31
     - 164
     - No loans
     - No reserve
   * - 16
     - 1.1
     - 1,600 of 1,600
     - 0
     - 0
     - 8
     - 3
   * - 32
     - 1.0
     - 3,138 of 3,200
     - 62
     - 653
     - No loans
     - No reserve
   * - 32
     - 1.1
     - 3,191 of 3,200
     - 9
     - 64
     - 8
     - 0

Release 1.0 loses input cycles with every number of VCs, not with two and
three alone, since each VC read after the first gets its head's credit back
late in the same way. Release 1.1 loses none up to 16 VCs. With all 32 VCs
in strict turns it still loses 9 cycles of 3,200, because 32 VCs that all
borrow empty the reserve of 28 (every VC then holds up to 8 loans), and a
VC without a loan waits as in release 1.0. This case is a listed miss of
release 1.1 (RXB Receive Buffer Test Plan, section 8); a larger reserve
would break the bank bound of section 5.1.

6 Reassembly and Error Handling
===============================

Each VC has a reassembly context holding open, length, head slot, last slot
and bucket. A flit is handled by the first rule below that applies to it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Action
   * - 1
     - The VC's count is already 23, or in release 1.1 23 plus the VC's
       loans
     - Dropped, no credit returned, ERR_NO_CREDIT counted. This applies to
       a head flit too, and an open packet stays open.
   * - 2
     - Head flit on an open context
     - The open packet is closed as it stands and queued, ERR_HEAD_ON_OPEN
       counted. The flit then starts a new packet under rule 4.
   * - 3
     - Body or tail flit on a closed context
     - Dropped, credit returned at once, ERR_ORPHAN counted
   * - 4
     - Any other flit
     - Accepted, written to the pool and linked to the packet's previous
       flit. The packet closes on its tail flit, or on its 16th flit, which
       counts ERR_OVERLONG when it has no tail.

A head-and-tail flit is a one-flit packet. On an open context it gives two
completions in one cycle, the open packet first. Flits that follow an
over-long packet on its VC find the context closed and are dropped under
rule 3. An accepted flit whose class field differs from its VC's class is
queued by its VC and also counts ERR_CLASS_MISMATCH, so that hold-back and
queueing always agree. Protocol errors never cost a slot or a credit.

7 Queueing and Order
====================

A closed packet joins its VOQ through the completion FIFO in the order of
completion. Packets of one VOQ leave in join order, and the flits of a
packet leave in arrival order and contiguously, never interleaved with
another packet on the host stream. Packets of one VC that hash to one
bucket therefore leave in the order they closed. Order across VOQs is the
scheduler's. The host transport restores sequence order.

The egress FIFO holds six flits, the read pipeline's four stages plus two.
It is an output register, which drives the host ports, and a buffer of five
entries behind it. A read takes one of six FIFO credits when it is issued in
R0, and the credit comes back when its flit leaves on the host stream. The
scheduler issues a read only while a credit is left, so host_ready can drop
in any cycle without loss. The output register's tag (host_last,
host_class, host_bucket) is reset, and its data is not.

8 Scheduler
===========

The scheduler picks a class by deficit-weighted round robin and a bucket
within the class by round robin. It decides only at packet boundaries and
makes one decision per cycle, so back-to-back single-flit packets from
different VOQs run at full rate. The rules are as follows.

* Each class has an 8-bit weight register. Its quantum is 16 x weight
  flits, and a weight of 0 is taken as 1.
* Each class has a signed deficit. Every flit is charged to its class's
  deficit in R0, when its read is issued, and a class may overdraw during
  a packet, down to -15.
* At a packet boundary the eligible classes are those with a candidate
  bucket, formed in Q from the VOQ counts (section 4.2). Among eligible
  classes with a positive deficit, the next one after the class last picked
  wins.
* If no eligible class has a positive deficit, every eligible class gets
  its quantum added in the same decision, and the pick is then made as
  above.
* A class's deficit is cleared whenever none of its VOQs holds a flit.
* Within a class, the pick takes the first non-empty bucket after the
  pointer (the bucket last picked), both as they stood at the edge that
  began the previous cycle (Q, section 4.2), or the next non-empty bucket
  after that one when the previous cycle's read came from it.
* A core reset sets the class pointer to class 3 and each bucket pointer to
  bucket BUCKETS - 1, so the first picks go to the lowest-numbered eligible
  class and bucket.

Because the candidates come from the counts at the previous edge, a bucket
whose VOQ was filled by a join in the cycle before a pick can be passed over
once by that pick, and a VOQ whose last flit was read in the Q cycle waits
one cycle (section 4.2). Because the quantum is added within the decision
and is at least 16 flits, a read is issued in every cycle in which a packet
is in progress or a class has a candidate, unless the egress FIFO is full or
the read is held back (section 4.3). A class alone at weight 1 sends back to
back, and no weight can stall a class. When all classes are backlogged, each
class's share of the flits lies within 5% of its weight divided by the sum
of the weights.

9 Occupancy and Back-off
========================

The occupancy of a class is the number of flits in its VOQs. A packet adds
its length in the cycle it joins, and each read issue subtracts one flit in
R0. With 23
credits a class holds at most 8 x 23 = 184 flits, and in release 1.1, with
the whole reserve lent to its VCs, at most 184 + 28 = 212.

The moving average is an 18-bit fixed-point value per class, with 10
integer and 8 fraction bits. At every clk_core edge it is updated from the
occupancy register as

::

   avg <= avg + (((occ << 8) - avg) >>> s)

where the shift *s* is AVG_SHIFT (0 to 8, default 4) and the arithmetic
shift truncates toward minus infinity. The average follows the occupancy
with a time constant of about 2\ :sup:`s` cycles. When the occupancy falls
the average reaches it exactly. When it rises the average can settle up to
(2\ :sup:`s` - 1)/256 of a flit below it, so its integer part can read one
less than the occupancy.

The back-off level of a class is the number of its thresholds T1, T2 and T3
that the average's integer part is equal to or above, from 0 to 3. The class
is held back while the integer part is equal to or above THOLD. Levels and
hold decisions are registered, one edge after the average. The default
THOLD of 1,023 lies above the 184-flit maximum (212 in release 1.1), so
hold-back is off until it is programmed.

The thresholds are clk_cfg registers, and after power-on they hold
arbitrary values until clk_cfg resets them, some cycles after the core
reset has ended (section 11.3). Compared with a zero average, such values
would show a back-off level and a hold decision with no flit behind them.
The levels and hold decisions are therefore held at 0 until the thresholds
are valid. A flag on clk_core, settings_valid in the clocking unit, is
cleared while the divider is held, which happens only while both resets
are asserted, and is set at the first clk_cfg edge at which the
synchronized cfg reset is asserted, the edge at which the cfg registers take
their defaults. A reset of either domain alone leaves the flag set. The
guard costs one flop and acts on the 12 level and hold flops, where
resetting the 160 threshold flops before the core leaves reset would need a
second reset on them, because clk_cfg does not run then. The levels at the
ports through each reset are given in section 11.4.

10 Clocks
=========

The clocks below are used by name in every constraint, limit and script.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 52

   * - Clock
     - Kind
     - Period
     - Source
   * - ``clk_core``
     - Primary
     - 1.0 ns
     - Port ``clk_core`` at the southwest corner
   * - ``clk_cfg``
     - Generated, divide by 2
     - 2.0 ns
     - Clock gate after the clock mux, enabled on alternate cycles
   * - ``cfg_clk``
     - Forwarded copy of clk_cfg
     - 2.0 ns
     - Output port ``cfg_clk`` on the south edge, tapped at the clock
       gate's output
   * - ``scan_clk``
     - Test
     - 10.0 ns
     - Port ``scan_clk`` at the southwest corner

The clock mux selects scan_clk in test mode and clk_core otherwise, and its
output is the core clock root. A divide-by-two enable flop on that root
drives an integrated clock gate (ICGx1_ASAP7_75t_R) whose output is clk_cfg.
clk_cfg is high in the first half of every other root cycle, so its rising
edges coincide with every other clk_core rising edge and the two domains are
synchronous. Configuration registers are read by the core logic directly,
and counters are read across by the cfg logic directly, both timed as
synchronous paths. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV
and 30 ps uncertainty, and hold at SS and FF with 8 ps uncertainty.

No clock gate that synthesis infers may stand behind the divider's clock
gate, since the equivalence checker cannot relate a register behind two
gates in series to the RTL. From release 3.1, synthesis leaves the
registers that would get such a gate with a load enable instead. In
release 3.x these are ``u_regs.rdata_q`` and ``u_regs.read_error_q`` (33
flip-flops), which the checker named as the only unmatched registers of
run 33 (section 17).

11 Resets
=========

rst_core_n and rst_cfg_n are asynchronous and active low. Each passes a
two-stage synchronizer of plain flip-flops into its own domain, where every
register resets synchronously. The synchronizer delays assertion as well as
release by two edges. rst_cfg_n also passes a second two-stage synchronizer
on clk_core. The divider's enable flop is held, and clk_cfg stopped, only
while the synchronized core reset and this copy of the cfg reset are both
asserted. clk_cfg therefore runs through a reset of either domain alone.

In the tables below, A and B are the first edges at which the first
synchronizer stage samples the reset input low and high. If the input
changes inside that stage's setup and hold window, the edge can be one later.

11.1 Core Reset Alone
---------------------

A core reset empties the pool, the contexts, the VOQs, the free lists, the
completion FIFO, the egress FIFO and the counters, and restarts the initial
credit return. Configuration registers keep their values, and clk_cfg and
the AXI4-Lite port keep running. The sequence on clk_core edges is given
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - A
     - rst_core_n first sampled low
   * - after A+1
     - Synchronized reset asserted. in_credit and host_valid are forced low
       and in_valid is ignored. A flit captured at edge A+1 is lost.
   * - A+2
     - The core state takes its reset value (held 0, owed 23 per VC, and in
       release 1.1 no loan out and the reserve at 28), and again at each
       edge while the reset lasts. Data registers, host_data
       among them, keep their contents.
   * - B
     - rst_core_n first sampled high
   * - after B+1
     - Synchronized reset released, in_valid taken again
   * - after B+17
     - First credit pulse on every bit of in_credit (cycle 17 after the
       release)
   * - after B+39
     - Last pulse of the initial return, 23 pulses per VC in cycles B+17 to
       B+39

B is normally the first clk_core edge after rst_core_n rises, so the first
pulse follows the 18th rising edge after the rise, two synchronizer edges
and then 16 cycles. The 16 cycles before the first pulse give the router,
whose credit counters reset with rst_core_n, time to leave its own reset. A
flit that arrives before the first pulse finds its VC's count at 23 and is
dropped under rule 1 of section 6. Once the pulses have begun, a flit sent
without a credit is judged by its VC's count at its I1 stage, which can
already be below 23, so it may be taken as an orphan or as a legal flit
(RXB Protocol Model Results, cases MC7 and MC8). The router must send only on
credits that it has received. A packet cut by the reset is never
completed on the host stream, and the host sink must reset with rst_core_n
to drop the fragment it holds. Counters read as zero through the AXI4-Lite
port during the reset.

11.2 Cfg Reset Alone
--------------------

A cfg reset returns the configuration registers to their defaults and
drops any AXI4-Lite response in progress. Traffic continues with the
default settings, and the counters keep counting. The sequence on clk_cfg
edges is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - A
     - rst_cfg_n first sampled low
   * - after A+1
     - Synchronized reset asserted. awready, wready, bvalid, arready and
       rvalid are low. A transfer completed at edge A+1 takes effect.
   * - A+2
     - Configuration registers take their defaults, which the core logic
       uses from the next clk_core edge
   * - B
     - rst_cfg_n first sampled high
   * - after B+1
     - Synchronized reset released
   * - B+2
     - Earliest read handshake, first edge at which a write request is
       sampled
   * - B+3
     - Earliest write handshake

The AXI4-Lite master runs on cfg_clk and must reset with rst_cfg_n, so no
transfer is left half done on either side.

11.3 Both Resets and Power-on
-----------------------------

While both synchronized resets are asserted, clk_cfg stops and the divider
is initialized. The cfg registers cannot then take their synchronous reset,
so rst_cfg_n must be released at least 8 clk_core cycles after rst_core_n
whenever both are asserted. rst_cfg_n must still be low when clk_cfg's
first edges sample it. The first comes about three clk_core edges after the
core reset is seen released, and the cfg registers reset two clk_cfg edges
later, so the 8-cycle rule leaves several cycles of margin for the
divider's phase and the asynchronous sampling of both inputs. clk_core must
run throughout. The shortest reset pulse is given in the RXB Receive Buffer
Interface, section 7.

11.4 Back-off and Credits Through Resets
----------------------------------------

backoff_level and in_credit show the values below during and after each
reset. Edges A and B are those of the reset in question, counted on
clk_core. For a cfg reset, its clk_cfg edge A+2 is clk_core edge A+4. A
zero average gives level 0 and no hold under the default thresholds, and
under programmed ones unless a threshold is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - backoff_level
     - in_credit
   * - rst_core_n alone
     - 0 from cycle A+2 to cycle B+1. From cycle B+2, the level of a zero
       average under the thresholds in force, until flits join.
     - 0 from cycle A+1. All ones in cycles B+17 to B+39, the initial
       return, for every VC whose class is not held back.
   * - rst_cfg_n alone
     - The level under the programmed thresholds up to cycle A+4, and from
       cycle A+5 the level under the defaults, for the same average.
     - Pulses as traffic returns credits. A class held back by a programmed
       THOLD is released in cycle A+5, and its owed credits pulse from cycle
       A+6, one per VC and cycle. The loans of release 1.1 are not
       touched.
   * - Both, and power-on
     - 0 from cycle A+2 of the core reset until flits join. After cycle B+1
       it is held at 0 until the cfg registers take their defaults, at most
       three clk_cfg edges after clk_cfg restarts, and the defaults then
       give 0 for the empty classes.
     - 0 from cycle A+1 of the core reset. All ones in cycles B+17 to B+39
       of the core reset.

11.5 Handshake Outputs in Release 2.0
-------------------------------------

In release 2.0, host_valid and in_credit are also held low by rst_core_n
itself, outside test mode. Both fall within the port-to-port delay after
rst_core_n falls, before edge A, and stay low while it is low. The
synchronized reset then keeps them low up to cycle B+1 as in the table of
section 11.4. At power-on the synchronizer and the registers behind both
outputs start in any state, and without this gate either output could be
high in the first edges of the reset. A flit that the egress FIFO gives up
between the fall of rst_core_n and edge A+1 is lost, as the core reset
empties the FIFO anyway. FLITS_OUT and PACKETS_OUT still count it, until
they clear at edge A+2, and a credit due in those cycles is not given, as
the router resets with rst_core_n. In test mode the gate is open, so the
scan shift paths are unchanged.

12 Modes
========

The block has two modes, ``func`` and ``shift``. In shift, test_mode and
scan_en are 1, the clock mux selects scan_clk, every clock gate is open
through its test enable and the SRAM enables are forced off. clk_cfg then
carries every scan_clk pulse, so all flops shift on one clock. Full scan
uses ten chains (scan_in[9:0], scan_out[9:0]), stitched by location after
the first global placement. scan_out is tied low in the RTL until then.
Shift runs at 100 MHz.

13 Floorplan and Clocking
=========================

13.1 Core Size
--------------

The eight pool macros take 8 x 16.72 x 84.0 = 11,235 um\ :sup:`2` and the two
link macros 2 x 8.36 x 33.6 = 562 um\ :sup:`2`, about 11,800 um\ :sup:`2` in
all. About 9,000 um\ :sup:`2` of cells is planned after scan, clock tree and
repair, for about 50,000 cells (estimate). At 52% utilization the core is
(9,000 + 11,800) / 0.52 = 40,000 um\ :sup:`2`, which at 1.5:1 gives 245 x 163
um. Cells alone fill about 32% of the area outside the macros, which leaves
the 256-bit buses room to route. The outline is fixed at RTL freeze.

The RTL was frozen at commit eb93a1b, with the outline that the 52% starting
utilization gave: a core of 244.998 x 163.080 um inside a die of 249.318 x
167.400 um (41,736 um\ :sup:`2`). The routed run 06 holds 8,428 um\ :sup:`2`
of cells, and the flow reports 50.6% utilization of the core by cells and
macros together. After
the freeze, an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

The bucket count sets most of the size that depends on a parameter, through
the VOQ state and the scheduler's candidate logic. A trial synthesis of the
RTL at SS, before scan insertion, clock tree and repair, gave the cell
counts below. BUCKETS stays at 16, the count nearest to the planned 50,000
cells.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - BUCKETS
     - VOQs
     - Cells after synthesis
   * - 8
     - 32
     - 42,942
   * - 16
     - 64
     - 50,790
   * - 24
     - 96
     - 58,105

13.2 Macro Row and Channels
---------------------------

The pool macros stand upright in one row along the north edge, as four bank
pairs from west to east. In each pair the low-half macro is placed MX, with
its pins to the west, and the high-half macro R180, with its pins to the
east. Both orientations bring the clock, address and enable pins to the
south end of the macro, next to the logic. The two macros of a pair abut
back to back.

The 8 x 16.72 = 134 um of macros leave 111 um for five channels of
22.25 um, one at each edge and one between neighbouring pairs. An inner
channel serves the high half of one bank and the low half of the next,
2 x 267 = 534 signal pins (128 read, 128 write, 8 address and 3 control per
macro). It offers 618 M3 and 463 M5 vertical tracks, so the pins need about
half of them. Equal channels keep every bank pair on the same 55.7 um pitch,
so every bank has the same distance to its registers. Cells are kept out of
the channels, except for buffers that repair adds on their wires. The macros
block M1 to M4 only. The eight back-off outputs leave through the middle
channel to the north edge, which carries nothing else.

13.3 Logic Band
---------------

The band below the macro row is 163 - 84 = 79 um tall, of which 77 um holds
rows below the macros' 2 um halo. Ingress and the allocator sit at the west
end beside the router ports, the queue manager, scheduler and the two link
macros in the middle, and the bank mux, egress FIFO and host ports at the
east end. The registers and AXI4-Lite logic sit along the south edge. Each
bank's read data is registered at the mouth of its channel and travels east
on M4 and M6. Across the band's 77 um, M4 offers about 1,600 tracks and M6,
after the grid's share, about 1,050, so the 1,024 read bits and the 256-bit
write bus use about half of the horizontal tracks on these two layers.

13.4 Pins
---------

Pins are grouped by edge as below. The router and host pins are on M4,
spread over the lowest 75 um of their edges beside the logic band, so the
329 west pins lie about 0.23 um apart and the 266 east pins about 0.28 um,
against the 0.048 um M4 pitch. The other pins are on M5.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Edge
     - Pins
     - Ports
   * - West
     - 329
     - in_valid, in_data, in_sideband, in_credit
   * - East
     - 266
     - host_valid, host_ready, host_data, host_last, host_class,
       host_bucket
   * - North
     - 8
     - backoff_level
   * - South
     - 136
     - AXI4-Lite (112), cfg_clk, rst_cfg_n, test_mode, scan_en, scan_in,
       scan_out
   * - Southwest corner
     - 3
     - clk_core, scan_clk, rst_core_n

13.5 Clock Tree
---------------

The clock enters at the southwest corner, where the top level's spine ends.
The clock mux sits at the corner. A
designed trunk on M6 and M7 runs east through the logic band, and branches
feed the channel mouths, the register groups and the east end. The farthest
macro clock pin, on the high half of bank 3, lies at about (223, 80) um, or
300 um from the corner.

M6 and M7 allow only the widths 0.032, 0.160, 0.288, 0.416 and 0.544 um. The
trunk uses 0.160 um with widened spacing. From the flow's layer values (M6
11.9 ohm and 0.176 fF per um at 0.032 um), 300 um of minimum-width trunk has
3.6 kohm and 53 fF, about 94 ps of distributed RC delay. At 0.160 um it has
0.71 kohm and about 75 fF (estimate), about 27 ps. The planned insertion
delays at SS are given below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the clk_core tree
     - Planned
     - Budget
   * - Port, clock mux and root buffer at the corner
     - 45 ps
     -
   * - Trunk of about 300 um with two repeaters
     - 90 ps
     -
   * - Branch to a channel mouth or register group
     - 70 ps
     -
   * - Leaf buffers and local wiring
     - 75 ps
     -
   * - Total
     - 280 ps
     - 350 ps

The 70 ps margin covers the difference between the trunk at minimum width
and at 0.160 um, which is why the wide trunk is needed.

Skew is judged as the latest late arrival at a register or SRAM clock pin
less the earliest early arrival, with the 5% derates of the constraints
(10% on the SRAMs). The derates alone add about a tenth of the insertion
delay, so the tree is built for low insertion as well as for balance. It
is built as follows.

- Every clock cell of the trunk and the tree is SLVT. The tree holds about
  450 buffers, under 1% of the cells.
- Synthesis gives each group of up to six registers with one enable a clock
  gate of its own, and placement can spread such a group over 100 um. A
  gate whose registers span more than 30 um (width plus height) is copied
  before the tree is built, each copy with the same clock, enable and test
  enable and with the registers of one stretch of the span. Runs 08 to 11
  made 18 to 26 copies. Left alone, these nets gave edges of over 100 ps at their far
  registers and the earliest and latest arrivals of the domain.
- The SRAMs are held off the tree while it is built. Each SRAM clock pin
  (25 fF) then gets a buffer of its own beside it, whose size and input
  (the nearest leaf net or one of the two nets above it) are chosen to clock
  the pin nearest the median register arrival.
- clk_cfg's own tree is short. Delay buffers ahead of its clock gate bring
  the mean clk_cfg register arrival to clk_core's median, so that paths
  between the two domains see no more skew than paths within one, and
  scan_clk, which reaches every register in shift, sees one tree.

The clk_cfg gate stands on the trunk about 50 um east of the corner, next to
the cfg_clk pin, and cfg_clk is tapped at its output. The figures of the
built tree, with cfg_clk's port arrival at each corner, are given in the
RXB Receive Buffer Integration Notes, section 4, and in the run records.

13.6 Power Grid, Track Shares and IR Drop
-----------------------------------------

The reduced stack is made at build time by a script that copies the kit's
technology LEF, RC settings and GDS layer map without the layers above M7
(V7, M8, V8, M9, V9 and the pad layer).
The grid is M1 rails along every row, with M6 horizontal and M7 vertical
straps joined by via stacks. Macro supply pins on M4 join the M6 straps
through V4 and V5. The straps and their track shares are given below. A
strap blocks every track whose wire would come within the wide-metal
spacing of 0.072 um, 11 tracks for a 0.544 um strap.

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 18 15 15

   * - Layer
     - Strap width
     - Pitch of a VDD and VSS pair
     - Tracks blocked per pair
     - Share
     - Limit
   * - M6 (over the SRAMs)
     - 0.160 um
     - 3.84 um (60 tracks)
     - 10
     - 16.7%
     - 20%
   * - M7
     - 0.544 um
     - 5.376 um (84 tracks)
     - 22
     - 26.2%
     - 30%

M6 straps run over the SRAMs alone. Over the logic rows an M6 strap would
cover M1 rails of the other supply and cut their via stacks to M7, so the
rows take their supply from the M7 straps directly. The M6 pitch is five
pitches of the macros' M4 supply pins, so every M6 strap lies over a pin of
its own net. Over the whole core M6 straps take 9.7% of the tracks. The
measured shares of the routed layout are in the run records.

The top level feeds every M7 strap at points 40 um apart, and the IR
analysis uses exactly those points. Static drop is judged at the typical
corner (0.70 V), so the 3% limit is 21 mV on each rail. The block is flat,
so it holds the whole limit, measured from its feed points. The largest drop
is expected over the macro row, where each 256x128 macro draws 8 mW (11.4
mA) over about 3.1 straps of each net, about 44 uA per um of strap. A 0.544
um M7 strap has about 0.74 ohm per um (M7 is 12.5 ohm per um at 0.032 um),
and a 40 um segment fed at both ends drops j r L\ :sup:`2` / 8 = 6.5 mV at
its middle. This estimate rests on the given macro powers and leaves about 14 mV
for M6, the via stacks and the rails. The logic band's drop stays below the
macro row's while logic power is under about 100 mW. The logic power figure
is pending the workload's activity.

13.7 Scan
---------

About 12,000 flops are expected (estimate before synthesis), led by the VOQ
state, the completion FIFO, the contexts, the free bitmap and the read-data
registers. Ten chains of about 1,200 flops stay under the 1,500 limit, and
ten chains could hold 15,000.

13.8 Release 2.0 Outline
------------------------

Release 2.0 implements release 1.1's function in a smaller outline. Release
1.1 holds 8,761 um\ :sup:`2` of cells and 11,798 um\ :sup:`2` of macros. At
60% of the core they need 34,265 um\ :sup:`2`, 226.7 x 151.1 um at 1.5:1.
Snapped to the site (0.054 um) and row (0.27 um) grid, the core is 4198
sites by 560 rows, 226.692 x 151.200 um (34,276.8 um\ :sup:`2`, 1.499:1).
With the margin of 2.16 um of release 1.0, the die is 231.012 x 155.520 um,
35,927.0 um\ :sup:`2` at 1.485:1, against release 1.0's 41,736
um\ :sup:`2`. The outline was fixed before the first layout of release 2.0
and is held by its own limits: a die of at most 36,000 um\ :sup:`2` at
1.47:1 to 1.53:1.

The pool row keeps its 84 um height, so the logic band shrinks faster than
the die. The table below compares the two outlines.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Core
     - 244.998 x 163.080 um
     - 226.692 x 151.200 um
   * - Pin channel width
     - 22.25 um
     - 18.24 um
   * - Rows below the pool halo
     - 285 rows, 76.95 um
     - 241 rows, 65.07 um
   * - Row area less the link macros and their halo
     - 18,060 um\ :sup:`2`
     - 13,955 um\ :sup:`2`
   * - Cells and macros over the core, routed
     - 50.6% (run 06)
     - 59.7% (run 22)
   * - Cells over the band's row area, routed
     - 47% (run 06)
     - 62% (run 22)

13.9 Release 2.0 Floorplan
--------------------------

The edges keep their interfaces and pin order, and every budget of the RXB
Receive Buffer Interface stands. The floorplan is that of sections 13.2 to
13.4 in the smaller core, with the changes below.

- The five channels are 18.24 um wide. An inner channel offers 506 M3 and
  380 M5 vertical tracks for the 534 signal pins of its two macros, 60% of
  them against 49% in release 1.0.
- The pool row's bottom edge must lie 0.024 um past a multiple of 0.048 um,
  so that the mirrored macros' signal pins sit on M4 tracks. With 560 rows
  the north core edge gives a multiple, so the row stands 0.024 um below it,
  at 69.336 um.
- The link macros stand back to back in the middle of the band, their bottom
  edge at 17.904 um, so that their centre (34.70 um) lies at the band's
  centre. The queue manager and the scheduler surround them.
- Across the band's 65 um, M4 offers about 1,355 horizontal tracks and M6,
  which carries no strap over the rows, about 1,017. The 1,024 read bits and
  the 256-bit write bus use about 54% of them, against about half in release
  1.0.
- The router and host pins spread over 2 to 63 um of the core's height:
  the 329 west pins 0.186 um apart and the 266 east pins 0.230 um apart, at
  least three M4 tracks. The 136 south pins spread over 12 to 220 um, 1.54
  um apart. The pin table of release 2.0 holds these stretches.

13.10 Release 2.0 Power Grid
----------------------------

The M1 rails, the M6 straps over the SRAMs and the M7 straps keep the
widths and pitches of section 13.6. The M7 straps run the core's height,
151.2 um, so each has three 40 um spans between feed points and two stubs of
15.6 um, with the pattern centred on the strap.

A link macro is 8.36 um wide, one and a half M7 pitches, so one of its nets
meets a single M7 strap, which carries the macro's 4 mW (5.7 mA) alone. In
run 20, with the grid of release 1.0, the static drop reached 4.18% on VSS
at link macro 1 in sign-off, over the 3% limit. Four pairs of M7 straps of
the same width therefore stand midway between the regular ones across both
link macros, from 107.472 um, so that each net of each link macro meets
two or three straps. They take 88 more M7 tracks. The shares are given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer
     - Release 1.0
     - Release 2.0
     - Limit
   * - M6, across a pool macro
     - 16.8%
     - 16.8%
     - 20%
   * - M7, across the core
     - 26.2%
     - 28.6%
     - 30%

The static drop is first estimated on the placed layout and again after the
clock tree, at the sign-off feed points, with the SRAM figures of section 3
and the cells' Liberty power at one toggle in ten cycles (make
rxb2-ir-estimate). Before the tree, the clock net's power, which would all
be drawn at the clock mux, is left out. The estimate read 3.83% on both
rails with release 1.0's grid and 2.12% (VDD) and 1.53% (VSS) with the added
straps. Sign-off figures are in the run records.

13.11 Release 2.0 Clock Tree and Scan
-------------------------------------

The clock tree is built as in section 13.5. Its trunk runs from the corner
to the mean place of the clock pins, which lies at about (114, 15) um in
the shorter band. The farthest macro clock pin, on the high half of bank 3,
lies at about (211, 69) um, 277 um from the corner against 300 um in
release 1.0. The built tree's figures are in the run records and the RXB
Receive Buffer Integration Notes, section 12.

Release 2.0 is synthesized afresh, with clock gating in every unit. The
credit unit of release 1.1 was synthesized without gating so that ECO 1
could hang its new registers on existing clock leaves, a reason that a new
implementation does not have. The ten scan chains are stitched by location
after the first placement as in release 1.0, with every flip-flop of release
1.1, and hold 1,066 to 1,072 flip-flops each. A scan input's hold is timed
from a minimum input delay of 0 at the clock's mean arrival, while a
chain's first flip-flop can be clocked about 30 ps later, so each scan
input passes a BUFx2_ASAP7_75t_R after its port buffer.

14 Targets
==========

The targets below are the specification's limits, held by the sign-off
configuration and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - Clock
     - clk_core 1.0 GHz at SS, 0.63 V, 100 C
   * - Setup
     - Met in func and shift at SS with 5% OCV
   * - Hold
     - Met at SS and FF
   * - Skew
     - At most 80 ps per domain
   * - Insertion delay
     - At most 350 ps (clk_core) and 420 ps (clk_cfg)
   * - SLVT cells
     - At most 28% of cells
   * - Static IR drop
     - At most 3% per rail
   * - Metal
     - No GDS shape above M7
   * - Grid track share
     - At most 20% of M6 and 30% of M7 tracks
   * - Throughput
     - 1,000 flits per 1,000 cycles in and out
   * - Latency
     - At most 9 cycles for a single-flit packet without contention
   * - Scan
     - At most 1,500 flops per chain
   * - Size
     - About 50,000 cells (estimate), ten SRAMs

15 Verification
===============

15.1 Testbench
--------------

This specification and a transaction-level reference model in
SystemVerilog come before the RTL. The self-checking testbench is written
from this specification and the interface by someone other than the RTL's
author. It compares the host stream with the model by VOQ order and packet
contents, and checks credits, back-off and registers. Class shares are
checked as a long-run ratio with the tolerance of section 8. Every run ends
with ``BENCH PASS`` or ``BENCH FAIL``. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - workload
     - Sustained traffic after a host_ready pause has spent every credit,
       packets of 1 to 16 flits on many VCs, on one VC alone and on one VC
       into one VOQ (section 5.2), single-flit packets from different VOQs,
       two and three VCs interleaved from an empty block, weights 1:2:4:8.
       Each phase must reach 1,000 flits per kcycle in and out. Prints
       ``FIGURE in_flits_per_kcycle`` and ``FIGURE out_flits_per_kcycle``
       over these phases with host_ready high, and gives the activity for
       power.
   * - latency
     - Single-flit packet into an idle block, prints
       ``FIGURE single_flit_latency_cycles``
   * - reassembly
     - Interleaved packets on many VCs, joins meeting dequeues on one VOQ,
       reads and writes meeting on one link-memory row
   * - backpressure
     - host_ready dropped in arbitrary cycles, data held and nothing lost
   * - errors
     - Each error kind of section 6, followed by legal 16-flit packets on
       the same VC that must complete, and a mismatched class field
   * - resets
     - Core reset alone and cfg reset alone in mid-traffic, each with an
       access in the first cycle after the reset ends, and a cfg reset with
       a class held back at a known level. backoff_level and in_credit as
       section 11.4 gives them, cycle by cycle.
   * - router_late_reset
     - Router leaving reset 10 cycles after the block, then full-size
       packets on every VC
   * - power_on
     - The power-on sequence of section 11.3, with backoff_level and
       in_credit checked in every cycle from the core reset's edge A+2
   * - registers
     - Every register's reset value, access and strobes, unlisted
       addresses, same-edge write and read, counters, hold-back by VC group,
       weight 0
   * - lockstep
     - Two and three VCs from an empty block, with a router that keeps each
       VC to its own cycles, held to 1,000 flits per kcycle in and out

Assertions in the RTL check in every run that no pool bank is given a read
and a write at one edge, that a write always has a candidate outside the
read's bank, that no link entry is read in the cycle it is written, that
neither the completion FIFO nor the egress FIFO overflows, and that a freed
slot was in use. The testbench checks that the router's count for each VC
stays within 23 and that host data stays stable while host_valid waits for
host_ready. The throughput lines must reach 1,000 and the latency line must
be at most 9.

15.2 Protocol Models
--------------------

The credit loop and the queue manager were model-checked in Murphi before
the queue manager's RTL was written, as the RXB Protocol Models describe.
One model covers the messages between router, buffer and host, including
error flits and core reset, and treats an unexpected message as an error.
The other follows the queue manager's pipeline cycle by cycle with its
tables, the banks and the link memory, and only the stalls and bypasses
stated here. Both check ownership, data, order and deadlock with two VCs,
two VOQs and two banks, the smallest size at which requests collide, and
both pass at that size. Their findings and the decisions taken on them are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding
     - Decision
   * - A VOQ read in the previous cycle still holds the slot just read in
       its head register, and a pick through that register reads it again.
     - The head of such a VOQ comes from the link read data (section 4.2).
   * - A VOQ whose last flit was read in the Q cycle and that a join
       refilled is picked through a candidate formed before the join.
     - It is not eligible in the next cycle, and the scheduler takes the
       class's second candidate (section 4.2).
   * - A join must claim its old tail's link port before it is known
       whether the read of the VOQ's last flit makes the link write
       unnecessary.
     - The port check uses the count at the last edge, and the intra-packet
       write keeps the port first. Such a join can wait a cycle (section
       4.4).
   * - With one slot in each prefetch list the next flit finds no
       candidate.
     - Each list holds at least two slots, four in the RTL, and its refill
       counts the bank's candidates still out, so a returned candidate
       always finds room (section 4.3).
   * - The completion FIFO overflows with one entry fewer than the VCs.
     - 32 entries, one per VC (section 4.4).
   * - Link reads and writes on one row at one edge occur in normal traffic,
       never on one entry.
     - The design relies on a masked write leaving the other entries of the
       row readable (section 3).
   * - The read hold is needed with 2 banks of 4 slots and 3 credits per
       VC, but never at the model's size.
     - The hold stays. With 23 credits it is not expected in legal traffic
       (section 5.1).
   * - A flit sent without a credit finds its VC's count below 23 while the
       block owes the VC a credit that the router has not yet counted, and
       it is handled as a credited flit.
     - The count rule stays, and the boundary is stated at the ports (RXB
       Receive Buffer Interface, section 2.2). A router that sends only on
       sampled credits never meets it.
   * - A core reset shorter than the synchronizer lets the router restart
       while the block still returns credits from its old state.
     - rst_core_n must stay low for at least three rising edges (RXB
       Receive Buffer Interface, section 7).

The message model leaves out payloads, the class field, the class weights
and packets longer than two flits, and it has one class. It models the 16
cycles before the initial return as an order, the router leaving reset
before the first pulse. The pipeline model leaves reset, hold-back and
dropped flits to the message model, leaves out the egress FIFO, R2 and R3,
lets the allocator choose freely between banks, and also stops at
two-flit packets. Its timing differs from the RTL's in three places. It
forms the heads in Q, frees a slot into the bitmap at the end of R0 and
returns the credit in R1, where the RTL selects heads in R0, frees the slot
in R1 and pulses the credit in R2. The later free and credit only delay the
reuse of a slot, because the slot is in the bitmap before its credit
pulses. The one-VC credit loop of section 5.2 is covered by the workload
run, not by the models.

15.3 Other Checks
-----------------

A four-state simulation checks that no control output is unknown after the
power-on sequence, and that backoff_level and in_credit take the values of
section 11.4 from the core reset's edge A+2 on. A scan shift simulation runs
through every chain.
The clock check reports insertion delay, skew and cfg_clk's port arrival at
every corner. The floorplan check holds the placed design to the
utilization, keep-outs, pin sides, macro orientation, chains and routing
layers given here. Sign-off covers timing, electrical rules, layout, IR drop
and equivalence.

16 Release 3.0: 1.2 GHz Speed Grade
===================================

Release 3.0 is release 2.0's function clocked at 1.2 GHz, in release 2.0's
outline with its pin table and pin positions, so that the top level changes
only its clock. Its sources are release 2.0's with one more patch,
``rxb3/rtl.patch``, its constraints are in ``constraints/rxb3``, and its
layout settings are release 2.0's followed by ``flow/rxb3.tcl``.

16.1 Clocks and Budgets
-----------------------

The port budgets are the neighbours' clock-to-output, logic and wire, which
do not shrink with this block's period, so they stay in picoseconds. The
share left inside the block is the period less the outside budget and the
30 ps setup uncertainty. The table below gives both releases.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 2.0
     - Release 3.0
   * - clk_core
     - 1,000 ps
     - 833 ps (1.2 GHz)
   * - clk_cfg, clk_core / 2
     - 2,000 ps
     - 1,666 ps
   * - scan_clk
     - 10 ns
     - 10 ns
   * - Uncertainty, setup / hold
     - 30 / 8 ps
     - 30 / 8 ps
   * - Inside the block, west (400 ps outside)
     - 570 ps
     - 403 ps
   * - Inside the block, east (450 ps outside)
     - 520 ps
     - 353 ps
   * - Inside the block, north (550 ps outside)
     - 420 ps
     - 253 ps
   * - Inside the block, AXI4-Lite (1,000 ps outside, clk_cfg)
     - 970 ps
     - 636 ps
   * - rst_core_n, bound
     - 1,000 ps
     - 833 ps
   * - rst_cfg_n, bound
     - 1,000 ps
     - 1,666 ps

Each reset input is bounded by a maximum delay of one period of the clock
that it resets, which ignores clock latency, with no hold requirement. The
bound covers the path to the synchronizer's first stage and the paths to
the outputs that the input holds low itself, so rst_core_n has 353 ps to
host_valid and 403 ps to in_credit, and rst_cfg_n 636 ps to the AXI4-Lite
ready and valid outputs. Because the bound ignores latency, the reset's
input delay names the clock alone. Counted from the clock's mean arrival
at the registers, as the port budgets are, it would add the tree's
latency at the start of the path (about 277 ps) and none at its end, and
the gate's path would fail by that amount.

The clock tree of release 2.0 stands, with skew of at most 80 ps in each
domain and insertion of at most 350 ps (clk_core) and 420 ps (clk_cfg).

16.2 Pipeline and Latency
-------------------------

The pipeline of section 4 is unchanged, and the single-flit latency stays
at 8 cycles. A register after the bank mux, with one more egress FIFO
entry, would have added a ninth cycle within the limit of 9, but the
testbench's credit model takes a flit shown on the host stream in cycle A
as read in cycle A-4 with its slot freed in A-2. With that register every
credit pulse came one cycle before the model's, in every run, and a free
delayed by one cycle to match broke the one-VC credit loop of section 5.2
(789 flits in per 1,000 cycles in the workload run). The egress paths close
without the register (section 16.3).

16.3 Restructured Paths
-----------------------

The paths below are single-cycle by the interface or by a loop, so they are
restructured rather than pipelined. Each change keeps the value of every
register at every edge, or, where a register is added, every port value at
every edge. The table gives the worst setup slack of each path's end
registers at placement in run 30 (release 2.0's RTL at 833 ps) and run 33
(release 3.0), at SS with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Path
     - Release 3.0's structure
     - Run 30
     - Run 33
   * - host_ready to the egress FIFO
     - Every update that host_ready steers (output valid, pointers, count,
       read credits, output data and tag) is formed from registers for both
       of its values, and host_ready selects at each register's input. A
       flit is written at the write pointer whenever it arrives, so the
       buffer's write enables do not wait for host_ready.
     - -39.8 ps
     - +38.8 ps
   * - host_ready to the FLITS_OUT and PACKETS_OUT counters
     - Each counter's next value is chosen between the held and the
       incremented value, both formed from the counter, by the event
     - +17.2 ps
     - +8.5 ps
   * - Occupancy average
     - One carry-save sum of three registered operands and a carry:
       avg + (occ << (8 - s)) + ~(avg >> s) + (avg[s-1:0] == 0), modulo
       2\ :sup:`18`, with the shift decoded one-hot into a register
     - -48.6 ps
     - +21.9 ps
   * - Loan pick, u_credit.loans to u_credit.owed
     - A registered flag per VC for "spare at least 22", computed a cycle
       ahead, a prefix search for the round robin in place of the +1
       carry chain, and the counts and the reserve chosen among
       precomputed candidates
     - -13.6 ps
     - +18.4 ps
   * - Link read data to the next read slot and the VOQ state
     - The link read data enters last, through its own one-hot entry
       select. The VOQ fill flags are registers of their own, so the
       scheduler's search starts from flops.
     - -39.9 ps
     - +16.1 ps
   * - Scheduler and allocator searches
     - First-and-second and lowest-set searches by prefix trees of doubling
       span
     - -43.6 ps, -12.5 ps
     - +10.6 ps, +14.1 ps

The AXI4-Lite read, from axi_araddr through the decode and the read mux to
the read data register, has 636 ps inside the block at 600 MHz, and the
design review expected it about 50 ps short. It takes one more clk_cfg
cycle instead (RXB Receive Buffer Interface, section 9.1). The address is
registered at the AR handshake and the word is read from that register at
the next clk_cfg edge. A read taken at the same edge as a write must return
the old value, so the fields that the write replaces are kept for that
read.

16.4 Handshake Outputs in Release 3.0
-------------------------------------

In release 3.0, axi_awready, axi_wready, axi_bvalid, axi_arready and
axi_rvalid are also held low by rst_cfg_n itself outside test mode, as
host_valid and in_credit are by rst_core_n (section 11.5). All five fall
within the port-to-port delay after rst_cfg_n falls, and at power-on they
are low whatever state the registers behind them start in.

16.5 Area, Band and Static Drop
-------------------------------

Synthesis of release 3.0 gives 48,428 cells and 10,938 registers, against
43,449 and 10,714 for release 2.0. The 224 added registers are the queue
manager's 128 fill flags, 8 entry selects and a copy of the stall flag, the
register file's 46 read registers, the credit unit's 32 spare flags, the
occupancy unit's 5 further shift flags and the scheduler's 4 choice flags.
In run 33 the cells and taps fill 60.8% of the logic band's rows at
placement and 68.7% after routing, against 62.9% for release 2.0 routed.

The SRAMs draw 9.6 mW (256x128) and 4.8 mW (128x64) at 1.2 GHz. The
placed drop estimate of run 33 reads 2.55% (VDD) and 1.84% (VSS), and
after the tree 2.55% and 1.97%, against the limit of 3%. The back-off
outputs cross the pool row from the band, about 88 um, and have 253 ps
inside the block, so their port buffers are BUFx12f_ASAP7_75t_R.

17 Release 3.1: Release 3.0 at a Release
========================================

Release 3.1 is release 3.0's function, RTL, clocks, constraints, outline
and pins, laid out again, and it supersedes release 3.0. Every port, pin,
budget and behaviour of section 16 stands. Two things change outside the
RTL: synthesis leaves the AXI4-Lite read data registers without a clock
gate, and the main testbench gains one run.

17.1 Synthesis
--------------

Synthesis of release 3.0 put six clock gates for ``u_regs.rdata_q`` and
``u_regs.read_error_q`` (33 flip-flops) on clk_cfg, behind the divider's
clock gate (section 10). The equivalence checker refuted the next states of
exactly these flip-flops when it followed synthesis's gating, and then
ended inconclusive on run 33's routed netlist. Release 3.1 synthesizes them
with a load enable. No inferred clock gate then stands behind the divider's
gate, and the synthesized, placed and routed netlists of run 34 each prove
equal to the RTL. The 33 flip-flops are clocked in every clk_cfg cycle,
which costs well under 0.1 mW.

The table below compares synthesis of both releases.

========================  ============  ============
Figure                    Release 3.0   Release 3.1
========================  ============  ============
Run                       33            34
Cells                     48,428        47,497
Registers                 10,938        10,938
Area, synthesis (um2)     18,804.6      18,743.9
========================  ============  ============

17.2 Testbench
--------------

At a release only the main testbench counts for mutants. Release 3.0's
main testbench never sets AVG_SHIFT to 1, 2, 3, 5 or 7 and cannot see the
gate that holds host_valid and in_credit low by rst_core_n itself. Release
3.1 adds a twelfth run to it, as one more patch after ECO 1's bench patch
that only adds lines (RXB Test Plan, section 11). The earlier eleven runs
and their checks are unchanged.
