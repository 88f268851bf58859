..
   ===========================================================================
   models.rst : Murphi models of the credit loop and queues
   ===========================================================================

#####################
RXB Protocol Models
#####################

1 Models
========

The credit loop and the queue manager's linked lists are model-checked in
Murphi before the queue manager's RTL is written. Two models are kept, both at
the smallest size at which requests collide: two VCs, two VOQs and two banks.
They are compiled by rumur (Debian package ``rumur``) into C, built with
``gcc -O2 -mcx16`` and run with 8 threads. Idle fields are undefined so that
states which differ only in dead values are counted once, and VCs and buckets
are scalarsets, so the checker folds their permutations.

The two models are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Covers
     - Deadlock search
   * - ``rxb_messages.m``
     - Messages between router, buffer and host: flits, credits, hold-back,
       host stream, error flits, core reset, credit loans
     - A drain state with no move left
   * - ``rxb_queue_pipeline.m``
     - Queue manager pipeline cycle by cycle with all its tables
     - A drain state whose every move leads back to it

Deadlock is checked through a drain phase that can start in any state. In it
the router sends only what closes its open packets, hold-back is released and
the host is always ready. Every drain move makes progress, so a drain state that
is not empty and cannot change is a deadlock, and the checker's own deadlock
search reports it. An empty drain state returns to normal traffic.

2 Message Model
===============

2.1 Operation
-------------

The router sends one flit at a time on a one-flit wire: a head, a head and
tail, a body or a tail, on either VC, with the head's bucket. It spends a credit
when it has one and sends without one otherwise. The buffer decides each flit by
the rules of the RXB Receive Buffer Specification, section 6: a full count
drops it without a credit, a head on
an open packet closes that packet as it stands, an orphan body or tail is dropped
and its credit owed at once, and a packet closes on its tail or at its
``MAX_PKT``-th flit. Closed packets pass a completion FIFO into their VOQ. The
scheduler picks a non-empty VOQ at a packet boundary and reads the packet a flit
at a time into a one-entry egress FIFO, freeing each slot and owing its credit
at the read. Owed credits go back one pulse at a time, not while the class is
held back. The host takes one flit per transfer.

Error flits (no credit, orphan, head on an open packet, over-long packet) come
from a budget per run, so that the search stays finite. A flit is legal when it
has a credit, continues a legal packet, and its VC carries no excess credit from
an earlier flit that was accepted without one. A legal flit must be accepted in
place.

Core reset follows the sequence of the RXB Receive Buffer Specification,
section 11.1. rst_core_n reaches the router
and the host sink at once and the block after its synchronizer, during which the
block still drives credit pulses that the router, in reset, ignores. The block
then clears its state and owes every VC its ``CREDITS``. rst_core_n rises, and the
router and the block leave reset in either order. The 16-cycle window of the
initial return is modelled as an order: the first pulse after a reset waits
until the router is out of reset. A message that a state does not expect stops
the checker, for example a credited flit at a block in reset, a pulse at a
router in reset outside the assertion window, a host flit while the sink is in
reset, or a flit out of place on the host stream.

2.2 Sizes
---------

The sizes of the two runs are listed below. The credits keep the specification's
ratio to the longest packet (23 to 16) as nearly as two-flit packets allow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Constant
     - ``messages``
     - ``messages_errors``
     - Specification
   * - VCs, classes, buckets
     - 2, 1, 2
     - 2, 1, 2
     - 32, 4, 16
   * - ``CREDITS`` per VC
     - 3
     - 2
     - 23
   * - ``MAX_PKT`` (flits)
     - 2
     - 2
     - 16
   * - ``SLOTS``
     - 8
     - 6
     - 1,024
   * - Completion FIFO, egress FIFO
     - 2, 1
     - 2, 1
     - 32, read depth + 2
   * - Error flits per run
     - 1
     - 3
     - any

2.3 Checks
----------

The model checks the properties below in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Form
   * - Count never above ``CREDITS``
     - Flits held plus credits owed, per VC
   * - Credits conserved
     - Router credits + credited flit on the wire + held + owed = ``CREDITS`` +
       excess, per VC, outside the reset assertion. The excess counts flits sent
       without a credit that were accepted, less credited flits later dropped at
       a full count.
   * - No slot leaks
     - Free slots + held flits = ``SLOTS``, and the held flits of each VC equal
       the flits found in its context, the completion FIFO and the VOQs
   * - Legal packets whole
     - Every legal flit is accepted at its place in its packet, and the host
       sees each packet contiguous from its first to its last flit
   * - Packet order per VOQ
     - A packet is picked only when no older packet of its VC bound for the
       same VOQ is waiting
   * - No deadlock
     - Drain phase, section 1

Covers report that every error kind, an uncredited flit that found room, a
credit pulse lost while rst_core_n is low, hold-back with credits owed and a
reset with flits held were reached. A run with a cover not hit fails.

2.4 Left out
------------

Data payloads, the class field and the class-mismatch error are not modelled,
because they change no credit, slot or queue. There is one class, so hold-back
stops both VCs together. A credit pulse reaches the router in the step that
releases it. A pulse on the wire is the same as an owed credit that is not yet
released, which the model keeps. During the synchronizer delay at reset the
block's queues are frozen and only its credit pulses are modelled. The
scheduler's class weights are left out: it may pick any non-empty VOQ. Packets
have at most two flits. Three credits with two error flits did not finish in
300 s (more than 45 million states), so errors are checked at 2 credits.

2.5 Credit Loans
----------------

Release 1.1 lends credits to VCs from a shared reserve (ECO 1). The constants
``RESERVE`` and ``LOAN_LIMIT`` set the reserve and the loans each VC may hold.
With both at 0 the model is that of release 1.0, and the runs ``messages`` and
``messages_errors`` reach the same states and fire the same rules as before
the loans were added.

A VC requests a loan when the router's view of its credits (``CREDITS`` +
loans - held - owed) is at most 1, it owes no credit, its loans are below
``LOAN_LIMIT``, the reserve is not empty, its class is not held back and the
initial return has ended. Every term is registered state, so the request is
judged on the state before the step. One VC is granted per step. Any
requesting VC may be chosen, which includes every order that the round robin
can give. A grant may share its step with an arrival on the same VC and with a
free on any VC, as in one clock cycle. A credit that the granted VC comes to
owe in that step, from a free with no loan out or from an orphan, stays owed
and is released in a later step, so the VC still sees one pulse per cycle.

A free repays a loan of its own VC before it owes a credit, under hold-back as
well, and an orphan owes its credit whatever the VC's loans. A flit is
accepted while held + owed < ``CREDITS`` + loans. A core reset clears the
loans and refills the reserve. A cfg reset returns THOLD to its default, which
releases hold-back and leaves the loans and the reserve as they are, so the
free hold-back toggle covers it.

The sizes of the two loan runs are listed below. Both keep ``SLOTS`` -
``HOLD_FREE`` equal to ``CREDITS`` x VCs + ``RESERVE``, the bound from which
the block's reserve was sized (1,024 - 260 = 736 + 28), where ``HOLD_FREE``
stands for the free slots that rule out a held read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Constant
     - ``messages_loans``
     - ``messages_loans2``
     - Block, ECO 1
   * - VCs, classes, buckets
     - 2, 1, 1
     - 2, 1, 1
     - 32, 4, 16
   * - ``CREDITS`` per VC, ``MAX_PKT``
     - 3, 2
     - 3, 2
     - 23, 16
   * - ``RESERVE``, ``LOAN_LIMIT``
     - 2, 1
     - 3, 2
     - 28, 8
   * - ``SLOTS``, ``HOLD_FREE``
     - 10, 2
     - 11, 2
     - 1,024, 260
   * - Error flits per run
     - 1
     - 0
     - any

The loan runs check the properties below, in place of the count and
conservation forms of section 2.3. Legal packets, packet order and the
deadlock search are as in section 2.3, and a drain state is empty only with
no loan out and the reserve full.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Form
   * - Count never above ``CREDITS`` + loans
     - Flits held plus credits owed, per VC
   * - Credits conserved
     - Router credits + credited flit on the wire + held + owed = ``CREDITS``
       + loans + excess, per VC, outside the reset assertion
   * - Router's credits
     - Router credits at most ``CREDITS`` + excess, per VC. A router that
       sends only on its credits has no excess.
   * - Reserve
     - Reserve + loans of all VCs = ``RESERVE``
   * - Bank bound
     - Held flits + router credits + credited flit on the wire at most
       ``SLOTS`` - ``HOLD_FREE`` + excess, over all VCs

Covers report a loan given, a flit taken on a loan credit, a free that repays
a loan, a grant in the step of a free that owes its credit, the reserve empty,
a VC at its loan limit with reserve left, hold-back with loans out and a core
reset with loans out. With the loans off these covers are met at once.
``messages_loans2`` has no error flits, so it names the six covers of error
flits as out of reach (section 4).

At 4 threads, two VOQs did not finish in 300 s, with more than 21 million
states for one loan per VC with one error flit and more than 18 million for
two loans per VC without error flits. The loan runs therefore have one VOQ,
which the loans do not affect, and two VOQs are checked with the loans off.
One VOQ with two loans per VC and one error flit passed 21 million states in
300 s without converging.

The order and fairness of the round robin and its pointer are left out, so
the runs show that no VC deadlocks but not that every request is granted.
``LOAN_LIMIT`` above 2, and error flits with two loans per VC, are not
checked. A release may wait any number of steps, which covers hold-back and
the credit kept owed by a grant. A grant in the synchronizer delay at reset
sends a pulse that the router, in reset, loses, as it loses a release.

The figures below were made by ``make model model-faults model-findings
MODEL_THREADS=4``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Run
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``messages_loans``
     - 14,363,798
     - 61,021,941
     - 195
     - Pass
   * - ``messages_loans2``
     - 4,292,991
     - 17,188,205
     - 61
     - Pass, 6 covers out of reach

3 Pipeline Model
================

3.1 Operation
-------------

One rule is one clk_core cycle. Its inputs are the router's flit, the
scheduler's pick among eligible VOQs, an egress stall (egress FIFO full) and the
allocator's choice when neither candidate meets the read's bank. The stages map
onto the plan's pipeline as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work in the model
   * - I0
     - Flit on the west ports, captured by the ingress register
   * - I1
     - Context decision (start, append, close, close the open packet), two
       candidate slots popped from the prefetch lists of two banks, read hold
       when only one bank has a listed slot
   * - I2
     - Final slot against the bank of the read issued at the same edge, pool
       write issued, intra-packet link write, up to two completions, join of the
       oldest completion
   * - Q
     - Eligible VOQs and their heads computed from the registers at the edge
   * - R0
     - Boundary from the link data of the previous read, head select with the
       bypass, read issue, link read, slot freed into the bitmap
   * - R1
     - Pool macros sample the read and the previous write, VC and last flag
       from the link data or the VOQ's tail-VC register, credit pulse

The tables are the VOQ head, tail, tail VC and count, the link entries, the
completion FIFO, the context of each VC (split into the I1 part and the slot
chain at I2), the free-slot bitmap, a prefetch list per bank, the two candidates
in the I2 register, the pool contents, the Q registers and the link read data.

The stalls and bypasses are those of the plan and the specification:

* The head of a VOQ read in the previous cycle comes from the link read data.
* A join in the cycle that reads the VOQ's last flit sets the head to the
  joining packet and writes no link entry.
* The intra-packet link write takes its macro's write port first. A join that
  needs the same macro waits in the completion FIFO, which takes up to two
  completions a cycle.
* The write takes the candidate that is not in the read's bank.
* With a single bank listed, the next read issue is held.
* The Q stage takes the head of a VOQ read in the previous cycle from the link
  read data, and skips a VOQ whose tail is read in the Q cycle (section 5,
  findings 3 and 4).

3.2 Sizes
---------

The sizes are listed below. The two spare slots are fewer than a bank, so the
free slots can all lie in one bank and the read hold is exercised.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Constant
     - ``queue_pipeline``
     - Specification
   * - VCs, VOQs
     - 2, 2
     - 32, 64
   * - Banks, slots per bank
     - 2, 3
     - 4, 256
   * - Link macros, entries per row
     - 2 (one per bank), 2
     - 2, 4
   * - ``CREDITS`` per VC, ``MAX_PKT``
     - 2, 2
     - 23, 16
   * - Completion FIFO entries
     - 2
     - 32
   * - Prefetch list per bank
     - 2
     - not set by the plan
   * - Errors per run (head on an open packet, over-long packet)
     - 1
     - any

3.3 Checks
----------

The model checks the properties below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Form
   * - Slot ownership
     - Each slot is found exactly once in the bitmap, a prefetch list, the
       candidate register, an open packet's chain, a completion or a VOQ's
       chain, walked through the link entries from head to tail
   * - Data
     - The pool holds each flit by identity (VC, head slot of its packet,
       index). Each read must return the next flit of the packet at the head of
       the checker's queue for that VOQ, with the last flag at its last flit and
       the credit to its VC. No write may land on a slot that still holds a flit.
   * - Packet order per VOQ
     - The checker's queue takes packets in closing order
   * - Bank conflicts
     - No bank sees a read and a write at one edge, checked at the final choice
       and at the macros
   * - Completion FIFO
     - Never more than its entries
   * - Link memory
     - No entry is read in the cycle it is written, no entry is written twice,
       one write per macro and edge. Reads and writes on one row are counted.
   * - Credits
     - Router credits + flit in the ingress register + held = ``CREDITS``
   * - No deadlock
     - Drain phase, section 1

Covers report that each of these was reached: the head bypass, a join waiting
for its port, two completions in one cycle, a full completion FIFO, a join that
meets the dequeue of the last flit, a link read and write on one row, and a held
read. A run with a cover not hit fails.

3.4 Left out
------------

Reset, hold-back and flits that the ingress drops (no credit, orphans) are left
to the message model. The scheduler may pick any eligible VOQ, which covers the
class weights and the round robin. The egress FIFO, R2 and R3 are left out: data
are checked at the macro read and a full egress FIFO is a free stall input. The
allocator's preference for the emptiest banks is a free choice. Packets have at
most two flits. Three-flit packets (2 banks of 4 slots, 3 credits) and 2 banks
of 4 slots with two-flit packets both passed 20 million states in 300 s without
converging, so the need for the read hold is shown on a broken variant only
(section 6).

4 Running
=========

The top Makefile includes ``model/murphi/model.mk``, which gives the targets
below. Generated C, binaries and logs go to ``build/model/``. Each run copies its
model there with the run's constants set, and a run whose constant is not found,
whose checker is missing, which times out (``MODEL_TIMEOUT``, 300 s) or whose log
has no summary fails.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Runs and pass rule
   * - ``make model``
     - ``messages``, ``messages_errors``, ``messages_loans``,
       ``messages_loans2``, ``queue_pipeline``. Pass: no error and every
       cover hit, or, for a run that names covers out of reach, exactly those
       covers not hit and no other error.
   * - ``make model-faults``
     - The broken variants of section 6. Pass: the checker stops on the named
       property.
   * - ``make model-findings``
     - The plan as first written and sizes below their bounds, section 5.
       Pass: the checker stops on the named property.
   * - ``make model-clean``
     - Removes ``build/model/``

The broken and first-written variants are selected by the constants ``FAULT``
and ``PLAN`` in each model. A run sets them, like any other constant, through
its ``model_<run>_SET`` line in ``model.mk``. A run without error flits names the
covers it cannot reach on its ``model_<run>_UNHIT`` line. This rule was seen to
fail with a cover left off the list, with a cover on it that was hit, and with
a broken variant (``FAULT=5``). Runs go one at a time because each checker
takes ``MODEL_THREADS`` (8) cores.

The figures of the last runs are listed below. State and rule counts repeat
exactly. The seconds depend on the machine's load: over five runs they ranged
from 70 to 92, 31 to 39 and 137 to 199. The broken and first-written variants
stop within 20 s at any thread count from 1 to 8.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Run
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``messages``
     - 13,697,525
     - 56,226,446
     - 84
     - Pass
   * - ``messages_errors``
     - 6,586,904
     - 28,176,117
     - 34
     - Pass
   * - ``queue_pipeline``
     - 5,287,154
     - 33,197,229
     - 146
     - Pass

In ``make model model-faults model-findings MODEL_THREADS=4``, run with other
work on the machine, ``messages`` and ``messages_errors`` reached the states
and rules above in 181 s and 82 s. ``queue_pipeline`` reached about 4.9 million
states in 300 s and failed on the time-out. Its figures above come from 8
threads.
Every broken and first-written variant stopped on its property within 3 s.

5 Findings and Decisions
========================

Findings 1 to 4, 6, 7 and 11 are reproduced by ``make model-findings``, on the
plan as first written or below the size stated. The others are decisions and
observations of the passing runs. Every decision below is in the models'
passing runs.

1. A flit without a credit is dropped only when its VC's count is at
   ``CREDITS``. If the buffer still owes the VC a credit that the router has not
   counted (initial return, hold-back, a pulse on the wire), the flit finds the
   count below ``CREDITS`` and is handled as credited: a head or body is
   accepted, an orphan is dropped and its credit returned. The router's counter
   then stays one above the buffer's for each such flit, until a credited flit
   of that VC arrives at a full count and is dropped as ERR_NO_CREDIT. The count limit and the slot
   bound hold throughout. This is the boundary of the RXB Receive Buffer
   Interface, section 2.2, and a legal packet after such a flit may lose one
   flit (``messages_plan1``, cases MC7 and MC8).
2. rst_core_n must stay low until the block's synchronized reset has asserted.
   With a shorter pulse the router restarts at zero while the block still
   returns credits from its old state, and the initial return then adds
   ``CREDITS`` more (``messages_plan2``, case MC9). The rule of three rising
   edges in the RXB Receive Buffer Interface, section 7, covers this.
3. The Q stage computes each candidate's head from registered state (RXB
   Receive Buffer Specification, section 4.5), but the head register of a VOQ
   read in the previous cycle loads its new head only at the end of the Q
   cycle. That head is taken from the link read data, the value the register
   loads at that edge. Without it a VOQ read, then skipped for one cycle, then
   picked again is read at the slot already read (``queue_pipeline_plan1``,
   case MC2).
4. A VOQ whose last flit is read in the Q cycle is not picked in the next
   cycle, even when a join refilled it in that cycle. Its precomputed head is the
   slot just read, and it has no link data to bypass from. The scheduler takes
   its second candidate (``queue_pipeline_plan2``, case MC1). With this rule the
   head bypass after a read of a VOQ's tail never arises.
5. A join claims its old tail's link macro from the VOQ count at the start of
   the cycle, before it is known whether the dequeue of the last flit makes the
   link write unnecessary. The intra-packet write keeps the port first
   (``queue_pipeline_fault3`` shows two writes on one port otherwise).
6. Each bank's prefetch list holds at least two slots, and a refill counts the
   bank's candidates still in the I2 register, so a returned candidate always
   finds room. With one slot per list the next flit finds no candidate
   (``queue_pipeline_prefetch1``, case MC3).
7. The completion FIFO needs one entry per VC, and that is enough. One entry
   fewer overflows (``queue_pipeline_fifo1``, case MC4).
8. A freed slot enters the bitmap at the edge after R0 and a prefetch list one
   cycle later, so its earliest write is sampled three cycles after its read.
9. Link reads and writes on one row at one edge do occur in normal traffic,
   never on the same entry, so the RTL relies on the link macro keeping the
   unmasked entries of a written row readable (case MC5).
10. At the model's size the read hold is applied but never needed: the credit
    loop keeps the freed slot's credit from being reused before the slot is
    listed. With 2 banks of 4 slots and 3 credits per VC it is needed. This agrees
    with the specification's credit sizing, under which it does not occur in
    legal traffic (case MC6).
11. A loan is requested while the router's view of the VC's credits is at most
    1, and this needs at least 3 credits per VC. When the grant meets a free of the
    same VC with no loan out, the freed slot's credit is kept owed and
    released in the next cycle, and the VC then holds one flit fewer than
    before. With 2 credits the VC can be left with no flit and one loan, and
    the router holds 3 credits (``messages_credits2``, case MC12). With 23
    credits the VC still holds at least 21 flits beyond its loans, and the
    router holds at most 3 credits.

6 Broken Variants
=================

Each check is seen to fail once on a broken variant, run by ``make
model-faults``. The loan variants have the sizes of ``messages_loans`` without
error flits, so that their traces are legal traffic. The variants are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Change
     - Stops on
   * - ``messages_fault1``
     - A freed slot owes its credit twice
     - held plus owed never exceeds CREDITS plus loans
   * - ``messages_fault2``
     - First credit before the router leaves reset
     - credit pulse at a router that is held in reset
   * - ``messages_fault3``
     - Orphan flit dropped without its credit
     - credits conserved per VC
   * - ``messages_fault4``
     - Credits released only while the VC holds no flit
     - deadlock
   * - ``messages_fault5``
     - Loan requested while credits are owed
     - router holds at most CREDITS
   * - ``messages_fault6``
     - Flit accepted only while held + owed < ``CREDITS``, blind to loans
     - legal flit dropped for want of a credit
   * - ``messages_fault7``
     - Repayment lost in the cycle of a grant to another VC
     - reserve plus loans out equals RESERVE
   * - ``messages_fault8``
     - Owed credits held while the VC is at the loan threshold and the
       reserve has credits, so the initial return never starts
     - deadlock
   * - ``messages_fault9``
     - Granted VC also releases the credit it comes to owe in the grant's
       cycle, one pulse lost
     - credits conserved per VC
   * - ``messages_bound``
     - ``RESERVE`` one above ``SLOTS`` - ``HOLD_FREE`` - ``CREDITS`` x VCs
     - held plus issued within SLOTS - HOLD_FREE
   * - ``queue_pipeline_fault1``
     - Read hold off, at 2 banks of 4 slots, 3 credits, one bucket, no errors
     - read and write on one bank at one edge
   * - ``queue_pipeline_fault2``
     - Join not merged with the dequeue of the last flit
     - slot in exactly one owner
   * - ``queue_pipeline_fault3``
     - Join takes the link port ahead of the intra-packet write
     - two writes on one link macro port
   * - ``queue_pipeline_fault4``
     - No credit pulse for the flit read at a VOQ's tail
     - deadlock
