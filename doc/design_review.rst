..
   ===========================================================================
   design_review.rst : review findings on the plan and their cover
   ===========================================================================

###################################
RXB Receive Buffer Design Review
###################################

1 Findings
==========

The plan was reviewed against the requirements before any design work, and
a second review later worked four more cases through it. Every finding
below was shown with a concrete case and fixed in the plan, and the RXB
Receive Buffer Specification carries the result. A review of the frozen
RTL and of the credit change against the requirements added the last four
rows. Their failing cases give the review's figures, and the status table
in section 2 what the bench showed. The lock-step row has no fix in release
1.0, where it stays a listed miss, and release 1.1 answers it with the
credit loans reviewed in section 4. High severity means data loss, a hang or a missed target in legal
use. Medium means a target at risk or a failure that needs a narrower
condition. Text means a wrong figure in the specification with no effect
on the design. The table below gives each finding with the run or check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a host pause has spent every credit on 32-flit packets, freed
       slots and new writes pile into the bank being read, and the pool
       settles at 0.52 to 0.57 flits per cycle.
     - High
     - Packets of at most 16 flits, and a credit count that keeps spare
       slots free (23 per VC, see section 3)
     - ``workload``, both throughput figures at 1,000
   * - R2
     - A body flit's read slot leaves the link memory too late to steer the
       write of that cycle, so a read and a write can meet on one
       single-port bank.
     - High
     - Two candidate slots in different banks, final choice against the
       read's bank, the read held when the write has a single candidate
       bank
     - Bank-conflict assertion in every run, Murphi pipeline model
   * - R3
     - With 32 credits and 32-flit packets a lone VC waits 5 cycles per
       packet for its first credit and reaches 0.86 flits per cycle.
     - Medium
     - Credits cover a 16-flit packet plus the credit loop
     - ``workload``, one-VC phase
   * - R4
     - Flits dropped after an over-long packet return no credit and the VC
       hangs later. A flit sent without credit takes a slot that a legal
       flit needs. A head-and-tail flit on an open packet gives two
       completions in one cycle.
     - High
     - Dropped orphans return their credit at once, a per-VC count capped
       at the credit count drops creditless flits, and the completion FIFO
       takes two pushes a cycle
     - ``errors``, Murphi message model with error flits
   * - R5
     - A reset of one domain cuts a transfer while its partner runs on. A
       host fragment is extended by the next packet, or the AXI4-Lite
       master waits for a lost response.
     - High
     - The host sink resets with rst_core_n and the master with rst_cfg_n
     - ``resets``
   * - R6
     - The initial credits go out before a router that leaves reset two
       cycles late can count them, and its first maximum packet hangs.
     - High
     - The initial return starts 16 cycles after the core reset ends, and
       the router must leave reset within them
     - ``router_late_reset``
   * - R7
     - clk_cfg stops while both resets are asserted, so the cfg registers
       never take their synchronous reset and the AXI4-Lite outputs are
       unknown after power-on.
     - Medium
     - rst_cfg_n released at least 8 clk_core cycles after rst_core_n, and
       the AXI4-Lite ready and valid outputs reset low
     - ``power_on``, four-state reset simulation
   * - R8
     - Hold-back works by VC group but queueing by class field, so class-0
       traffic on VC 20 escapes hold-back while VCs 0 to 7 starve.
     - Medium
     - Class *c* travels on VCs 8\ *c* to 8\ *c*\ +7, and a mismatched flit
       is queued by its VC and counted
     - ``errors``, ``registers``
   * - R9
     - A double-width clock trunk is illegal on M6 and M7, and a
       minimum-width one misses the 350 ps insertion limit by about 20 ps
       at the farthest macro clock pin.
     - High
     - Trunk at 0.160 um with widened spacing, macros placed MX and R180 so
       their clock pins face the logic
     - Clock check at every corner, floorplan check of macro orientation
   * - R10
     - For back-to-back single-flit packets the one-cycle scheduler loop
       comes to about 1,065 ps at SS with OCV.
     - Medium
     - Each class's first and second candidates formed a cycle ahead, in Q,
       from the counts and pointers at the edge, leaving the class pick and
       a four-to-one select in R0
     - Sign-off timing at SS, ``workload`` single-flit phase
   * - R11
     - A register near the bank followed by the macro's own input register
       costs a cycle, so host_valid comes at cycle 9 with no spare.
     - Medium
     - The R0 register drives the macro's address pins, and the macro's
       input register is the R1 stage
     - ``latency``, at most 9 cycles
   * - Case 1
     - With 28 credits all 128 spare slots can end up in bank 0. Filling
       puts VC *v* in bank *v* mod 4, and draining VCs 0, 8, 16, 24, 4, 12,
       20 and 28 reads bank 0 128 times in a row. The writes use up banks 1
       to 3, and every later write holds a read, so output drops to about
       half rate.
     - High
     - 23 credits per VC, so free slots always span two banks (section 3)
     - ``workload`` with the fill and drain order of the case, BANK_HOLDS at
       0, Murphi pipeline model
   * - Case 2
     - The weight had no unit or minimum, and overdraft was repaid over
       later rounds. A class alone at weight 1 with 16-flit packets idles
       about 16 cycles after each packet, and a class at weight 0 never
       recovers and hangs its VCs.
     - High
     - Quantum of 16 x weight flits, weight 0 taken as 1, quantum added
       within the decision when no eligible class is positive
     - ``workload`` with one class at weight 1 and with weights 1:2:4:8,
       ``registers`` with weight 0
   * - Case 3
     - A read of one link entry and a masked write of its neighbour meet on
       one row of a link macro. The plan gave no result, and a model that
       returns the old row would hide a corrupted chain.
     - High
     - The macro model makes the written bits unknown on such a collision,
       and the design never reads an entry in its write cycle. No write
       buffer is added, because a masked write is taken to leave the other
       bits readable, an assumption stated to chip integration.
     - ``reassembly`` and ``workload`` with the macro model and the queue
       manager's assertion that no entry is read in its write cycle, Murphi
       pipeline model
   * - Case 4
     - cfg_clk's port arrival had no target. A leaf tap at 400 ps and a
       300 ps master tree clock the master 200 ps late and break hold at its
       inputs, and an early tap breaks hold at the block's. The block would
       still sign off clean.
     - High
     - cfg_clk tapped at the clock gate's output next to the clk_cfg root,
       its port arrival specified and checked per corner, and the master's
       tree delay set to the mean register arrival minus that arrival
     - Clock check of cfg_clk's port arrival at every corner, sign-off port
       timing
   * - Credits
     - The change from 28 to 23 credits per VC, worked through as its own
       case (section 3)
     - None found
     - No change needed
     - ``workload`` (one-VC phase and full-credit drain), Murphi message
       model, ``router_late_reset``, ``power_on``
   * - Reset levels
     - backoff_level can read all ones for two cycles after rst_core_n
       rises at power-on, and the injection unit acts on it. The thresholds
       are clk_cfg registers, which clk_cfg resets only after the core has
       left its reset, and a zero average compared with their power-on
       values shows a level and a hold.
     - Medium
     - Levels and hold decisions held at 0 until the cfg registers have
       taken their reset since both resets were asserted, one flop in the
       clocking unit (sections 9 and 11.4)
     - ``power_on`` and ``resets``, backoff_level and in_credit in every
       cycle after each reset, four-state reset simulation
   * - Loop
     - The one-VC credit loop has no slack, not one cycle. When the tail's
       link write falls in the old tail's link macro the join waits a
       cycle, and flit 16's credit is first used by flit 39, exactly at the
       limit. Section 5.2 gave one cycle of slack.
     - Medium
     - Section 5.2 corrected. Closure may add no cycle to the credit loop.
     - ``workload``, phase of VC 0 alone with 16-flit packets into one VOQ
   * - Bank run
     - The single-bank read run after a full pool is 8 x 23 = 184 reads,
       not the 128 of section 5.1. The bound holds: at least 288 slots are
       free while a held read needs at most 262.
     - Text
     - Section 5.1 corrected, with the held read counted slot by slot: at
       most 259 free slots
     - ``workload`` fill and drain, BANK_HOLDS 0 at the end of every run
   * - Lock-step
     - Not worked to the end: two and three VCs interleaved in lock-step
       with 16-flit packets, where the VC read second can stall about 6
       cycles.
     - Medium
     - None in the design. More credits would break the bound of section
       5.1, and packets leave contiguously. Section 5.2 gives the case.
     - ``workload`` phases of two and three VCs, ``lockstep`` (a listed
       miss)

The names in the last column are the testbench runs of the RXB Receive
Buffer Specification, section 15.1.

2 Status of the Covering Runs
=============================

The table below gives the result of each row's runs on the design as last
built: the testbench through the sign-off command's bench and gate-level
checks, the Murphi models by ``make model``, and the layout checks of the
first routed run (run 06) and its sign-off run (S1). Every row's runs exist.
The last four rows were run on the RTL of commit 31af3f3 with the bench of
commit 6ed153b, in both simulators and through the sign-off command's bench
and mutant checks. ``make ci`` placed that RTL (setup +11.3 ps, hold
+30.3 ps with ideal clocks) and proved the placed netlist equal to it, but
it has not been simulated at gate level or routed.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - ID
     - Result
     - Run
   * - R1, Case 1
     - 1,000 flits in and out per kcycle after the full-credit fill and the
       case's drain order, BANK_HOLDS at 0
     - ``workload``, S1
   * - R2
     - No bank assertion fired in any run, pipeline model clean
     - Every run, ``make model``
   * - R3
     - One-VC phase at one flit per cycle
     - ``workload``, S1
   * - R4, R8
     - Every error kind followed by completed 16-flit packets, counters
       checked
     - ``errors``, ``registers``, S1
   * - R5, R6, R7
     - Each reset alone in mid-traffic, the late router and the power-on
       sequence pass, and the four-state power-on check finds no unknown
       control output
     - ``resets``, ``router_late_reset``, ``power_on``, reset check
   * - R9
     - Insertion 327.2 ps (clk_core) and 245.6 ps (clk_cfg) at SS, within
       limits. Skew is a miss: clk_core 96.9 ps at SS with the 5% derates
       (67.5 ps without), against 80 ps, and listed as pending
     - Clock check on run 06
   * - R10
     - Setup slack +36.8 ps in func at SS with OCV, single-flit phase at
       full rate
     - S1, ``workload``
   * - R11
     - Single-flit latency 8 cycles
     - ``latency``, S1
   * - Case 2
     - Full rate at weight 1 with 16-flit packets, shares exact at 1:2:4:8,
       weight 0 acts as 1
     - ``workload``, ``registers``
   * - Case 3
     - No assertion fired, same-row collisions seen in the pipeline model's
       cover
     - ``reassembly``, ``workload``, ``make model``
   * - Case 4
     - cfg_clk port arrival 167.9, 119.8 and 92.9 ps at SS, TT and FF, so
       the master's tree must add 68.6, 57.2 and 51.3 ps
     - Clock check on run 06
   * - Reset levels
     - backoff_level 0 in every cycle after each core reset up to the level
       of an empty class, the held class's level falls in cycle E+7 of a cfg
       reset and its credits pulse from E+8, a full class shows its level
       during a long cfg reset. The RTL without the guard fails
       ``power_on``. The four-state runs cannot show unset thresholds.
     - ``power_on``, ``resets``, ``make bench-cases``
   * - Loop
     - 800 flits in and out of 800 with no spare credit after any send. One
       more cycle in the loop gives 789 of 800 in this phase only.
     - ``workload``, ``make bench-cases``
   * - Bank run
     - BANK_HOLDS 0 in every run. The bench reaches at most 14 reads in a
       row from one bank, so the 184-read run rests on the count of section
       5.1.
     - Every run
   * - Lock-step
     - Turn-taking router: 800 of 800 in and out with two and three VCs,
       waits up to 7 and 15 cycles. Strict router: 797 and 795 in of 800, a
       listed miss
     - ``workload``, ``lockstep``

3 Credit Change
===============

The fix for case 1 changes the architecture, so it was worked through as a
review case of its own. Two figures had to hold.

* Two-bank bound. A read is held only when the write's candidates come
  from one bank, and the other three banks then hold at most three free
  slots, so a held read needs at most 259 free slots. With 23 credits per
  VC, at most 736 slots are in use and at least 288 are free, however long
  a run of reads from one bank (up to 8 x 23 = 184 after a full pool).
  With 24 the total would be 768, so 23 is the largest count that works.
  Row "Bank run" above corrects the figures first given here.
* One-VC loop. A lone VC sends flit *f* + 23 on the credit of flit *f*. For
  a 16-flit packet whose head arrives in cycle 0, the tail arrives in cycle
  15, joins in 17, is a scheduler candidate in 18, and the head's read is
  issued in 19. The head's slot is freed in 20, when the link read data
  gives its VC, and its credit pulses in cycle 21. The router can use it
  from cycle 22, while flit 23 needs it in cycle 23. When the join waits a
  cycle for its old tail's link port, that slack is gone, and once a read
  has come late the later reads cannot catch up (row "Loop" above). One VC
  still streams at one flit per cycle, with no cycle to spare. The plan had
  the pulse a cycle earlier. The RTL owes the credit a cycle later because
  the slot's VC is known only from the link read data.

The change also lowers a class's largest occupancy to 8 x 23 = 184 flits,
below the default hold threshold of 1,023, so hold-back stays off until it
is programmed. The completion FIFO bound does not depend on the credit
count.

4 ECO 1, Credit Loans
=====================

ECO 1 adds a shared reserve of loan credits to the credit unit, as a
functional ECO on the routed database of release 1.0, for release 1.1. Its
design was reviewed against the lock-step case of section 1 and the RXB
Receive Buffer Specification, sections 5.1 and 5.4, and found the four
faults below, each with its fix. Low severity means an argument of the
specification that no longer holds, with no failing case built. The table
below gives each finding with the run or check that covers it, and the
runs are recorded in the run table (run E1, the ECO's layout, and S7, its
whole sign-off run).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A loan given only when the router holds no credit comes too late.
       With two VCs in strict turns, VC 1 spends its 23rd credit in cycle
       45, the block's view of its credits shows 0 in cycle 47, and the
       loan pulses in cycle 48 and is usable in cycle 49. Cycle 47 is lost,
       and so are cycles 51 and 83. The lock-step run still takes 797 and
       795 of 800 flits, with at most 1 and 2 loans ever out.
     - High
     - A VC requests a loan when the block's view of the router's credits
       is at most 1 (held + owed at least 22 + loans, nothing owed). The
       model then takes 800 of 800 flits in both cases, with at most 3 and
       5 loans out, and the reserve falls to 25 and 23 (specification,
       section 5.6).
     - The lock-step run of the ECO's sign-off bench, two and three VCs in
       strict turns, held to 1,000 flits per kcycle in and out by the
       ECO's goals: 1,000 and 1,000 in S7 and R3. From R3 on, the run also
       turns each pair of neighbouring VCs and fails unless every VC
       borrows.
   * - E2
     - A loan pick that waits to learn that no credit falls due in its
       cycle sits behind the link macro's read data, which gives the VC of
       the slot freed in R1, and then a 32-way round robin. The path comes
       to about 1,060 ps with OCV, against the 970 ps available.
     - Medium
     - Requests and the pick use registered state only. A VC granted a
       loan in a cycle in which it also comes to owe a credit keeps that
       credit owed one cycle more.
     - Setup at SS with OCV in S7: the worst path (+43.3 ps) is release
       1.0's, from u_queue_mgr.count_q to u_sched.second_q, and the worst
       through the loan pick, from VC 24's count through the requests and
       the round robin to VC 25's owed count, is next at +47.7 ps
   * - E3
     - An ECO that copies only the cones of the new registers misses the
       changed next-state functions of the existing count, owed, full and
       credit pulse registers, 32 x 12 = 384 flops. VC 1's flit in cycle 49
       then finds its VC full and is dropped, and equivalence fails. Loan
       counts behind clock gates hung on an ungated leaf would load at every
       edge. The size was also given as under 1,000 cells, where it is
       about 1,800, 4% of the block.
     - Medium
     - Every register whose next state differs is found by equivalence,
       register by register, and its cone is replaced. The patched unit is
       synthesized without clock gating, and the size is restated.
     - The register-by-register comparison of run E1 (384 changed and
       138 new registers), equivalence of the ECO netlist with the patched
       RTL (make eco-equiv, and equiv and rtl in S7), and the whole bench
       on the ECO netlist at gate level (gatesim in S7)
   * - E4
     - A reserve of 29 lets held flits and issued credits reach 765, which
       leaves 259 free slots, exactly the number a held read can need. The
       argument of specification section 5.1 then no longer excludes a
       hold. No reachable hold was built.
     - Low
     - A reserve of 28 (1,024 - 736 - 260)
     - The bank-conflict assertion and BANK_HOLDS in every run, and the
       full-credit workload run, in the ECO's bench in S7

The review also worked the cases below through the loan rules and found
them sound. Each rests on the section of the specification named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Finding
   * - Router's count
     - Never above 23 for any VC, since a VC's held flits cover its loans
       (section 5.5)
   * - Router that obeys credits
     - Never loses a flit (section 5.5)
   * - Pool bound
     - Held flits plus issued credits stay at 764 or fewer, so no read is
       held (section 5.5)
   * - One-VC loop
     - Untouched. The block's view of the router's credits stays at 2 or
       more, and no loan is given (sections 5.2 and 5.4).
   * - Register widths
     - count reaches at most 31 in 5 bits, loans 8 in 4 bits and the
       reserve 28 in 5 bits (section 5.4)
   * - Protocol errors
     - An orphan owes its credit at once and never repays a loan, and a
       creditless flit is judged against 23 plus the VC's loans (sections
       5.4 and 6)
   * - A core reset alone, a cfg reset alone
     - The core reset empties the loans and refills the reserve, and the
       cfg reset leaves them alone (section 5.4)
   * - Class hold-back
     - A held class is lent nothing, and its frees go on repaying the
       loans already out (section 5.4)
   * - Long host stall
     - Loans stay out until reads resume, within the bound of 764
       (section 5.5)
   * - Strict turns with 4 to 16 VCs
     - No flit dropped and the router's count within 23 (sections 5.5 and
       5.6)
   * - Scan chains
     - The chain lengths stay within the limit with the loan registers
       added

The ECO's runs showed the plan wrong in the cases below. None needed a
change of the design beyond the rules of the specification, and each is
recorded where named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plan
     - Run
   * - Release 1.0 already loses nothing with 4 to 16 VCs in strict turns
     - The testbench's strict-turn runs on the released RTL take 793, 785
       and 1,569 flits of 800, 800 and 1,600 with 4, 8 and 16 VCs.
       Release 1.1 loses none of them (specification, section 5.6).
   * - The reserve never falls below 24 with three VCs
     - It falls to 23, since five loans are out at once (specification,
       section 5.6).
   * - Strict turns over 32 VCs, not yet worked
     - Release 1.1 takes 3,191 of 3,200 flits: 32 VCs that all borrow
       empty the reserve of 28. A listed miss (test plan, section 8).
   * - About 140 new flip-flops, about 1,800 cells touched
     - 138 flip-flops, and 3,549 cells added and 662 removed in run E1
       (3,114 cells of new cones, 138 flip-flops, 297 repair and hold
       buffers).
   * - The new flip-flops join the existing chains
     - They form one segment of chain 1, which holds 1,196 flip-flops.

5 Release 2.0, Smaller Outline
==============================

Release 2.0 implements release 1.1's function in an outline 14% smaller
(RXB Receive Buffer Specification, sections 13.8 to 13.11). Its plan was
reviewed against the requirements, with the outline, band, pin channels,
tracks, pins per edge, clock distance, static drop and scan recomputed, and
the four findings below were fixed in it. The table below gives each
finding with the run or check that covers it. Runs 20 to 22 and the whole
sign-off runs S20 to S22 are recorded in the run table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The new release was to keep every limit of release 1.0, which
       include release 1.0's outline (249.3 x 167.4 um, 41,736
       um\ :sup:`2`), so a die of 231.0 x 155.4 um fails at once. The
       outline could also shrink after placement, with the RTL frozen.
     - High
     - Release 2.0 has its own limits: every limit of release 1.0 but the
       outline, the lock-step goals of release 1.1, and a die of at most
       36,000 um\ :sup:`2` at 1.47:1 to 1.53:1. The outline was fixed
       before the first layout.
     - Sign-off of release 2.0 by its own limits: die 35,927.0
       um\ :sup:`2` at 1.485:1 in S20 to S22
   * - O2
     - The drop was put at about 2.8%, but the band's current density rises
       about 1.3 times, so a drop of 2.46% there becomes about 3.2%. With
       the 40 um feed pattern started at one end, a 147 um strap leaves a
       27 um stub past its last feed point.
     - Medium
     - Feed points centred on each strap, static drop run on the first
       placement, and the strap pitch free to use the track shares'
       headroom
     - Static drop estimate on the placed layout (make rxb2-ir-estimate)
       and the sign-off drop check, 2.05% (VSS) in S22. The table below
       gives what the runs found.
   * - O3
     - Spare cells with tied inputs serve no function, and their flip-flops
       would stand outside the chains.
     - Medium
     - No spare cells. A later change is placed in free band area, as
       ECO 1 was.
     - None needed. The flow inserts no spare cell.
   * - O4
     - The farthest macro clock pin lies about 275 um from the corner, not
       270.
     - Low
     - Figure corrected
     - The project's clock report on run 22, insertion 281.9 ps at SS

The review also found sound the outline and band arithmetic, the pin
channels and their tracks, the west-edge pins at the new pitch, chains of
about 1,070 flip-flops and the shorter port paths. The runs showed the
plan wrong in the cases below. Each is recorded where named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plan
     - Run
   * - Pin channels of about 18 um (18.6 um in the review)
     - 18.24 um, from 4198 sites less the macros and the gaps within the
       pairs (specification, section 13.9)
   * - The pool row flush with the north core edge
     - 0.024 um below it, so that the mirrored macros' pins stay on M4
       tracks (specification, section 13.9)
   * - Band of about 63 x 227 um, 13,700 um\ :sup:`2`, 64% full
     - 241 rows, 65.07 um tall, 13,955 um\ :sup:`2` less the link macros,
       62% full after routing in run 22
   * - The worst drop in the logic band, about 3.2%
     - The worst drop was at the link macros, each of whose nets meets a
       single M7 strap on one of them: 3.83% on both rails by the
       placement estimate and 4.18% on VSS in sign-off S20. Four pairs of
       M7 straps over the link macros (28.6% of M7's tracks) brought the
       estimate to 2.12% and 1.53% (specification, section 13.10).
   * - The RTL of release 1.1 unchanged
     - A patch holds host_valid and in_credit low by rst_core_n itself,
       since the synchronized reset leaves them free for the first edges of
       the power-on reset (specification, section 11.5).
   * - Farthest macro clock pin about 275 um from the corner
     - 277 um, the high half of bank 3
   * - Chains of about 1,070 flip-flops
     - Nine of 1,072 and one of 1,066

6 Release 3.0, 1.2 GHz Speed Grade
==================================

Release 3.0 clocks release 2.0's function at 1.2 GHz in release 2.0's
outline (RXB Receive Buffer Specification, section 16). Its plan was
reviewed against the requirements, with the port and reset budgets, the
clk_cfg paths, the loops, the latency, the egress FIFO depth, the added
flip-flops and area, the band, the static drop, the clock and the scan
recomputed, and the three findings below were fixed in it. The table below
gives each finding with the run or check that covers it. Runs 30 to 33 and
the whole sign-off run S33 are recorded in the run table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The endpoints at risk were counted with one cut of 167 ps, but paths
       within clk_cfg and every AXI4-Lite port path lose 334 ps. The read
       from axi_araddr to the read data register, +282.8 ps at 1.0 GHz,
       would be about -51 ps at 600 MHz, and the plan named no change for
       it.
     - Medium
     - Cuts of 167 ps and 334 ps. The read path restructured to fit 636 ps,
       or one more clk_cfg cycle for the read data with the interface
       specification updated and the locked bench unchanged.
     - Run 30 reports clk_cfg apart (+136.2 ps at placement). The read
       takes one more clk_cfg cycle (interface, section 9.1), and the
       locked bench passes unchanged in S33. The clk_cfg paths hold +107.9
       ps at sign-off in S33.
   * - S2
     - About 300 added flip-flops were counted, but a 264-bit stage after
       the bank mux and one more egress FIFO entry make about 530, and the
       band would reach 66 to 68%. The drop estimate scaled with the clock
       only.
     - Low
     - Stage, FIFO entry, area, band and drop recounted
     - The stage was not built (next table), and 224 flip-flops were added
       elsewhere. Band 60.8% placed and 68.7% routed in run 33. Drop
       estimate 2.55% (VDD) on the first placement (run 31) and on run 33,
       and 2.26% (VSS) at sign-off in S33.
   * - S3
     - The reset-gate budgets left out the 30 ps uncertainty: 353 ps to
       host_valid and 403 ps to in_credit, and 636 ps for the new gate on
       the AXI4-Lite outputs.
     - Low
     - Figures corrected
     - Sign-off timing of the reset bounds in S33: rst_core_n to host_valid
       +109.8 ps. The first layout (run 32) found the bound failing by
       -93.6 ps for a cause the review did not name (next table).

The review also found sound the internal port shares, clk_cfg at 1,666
ps, the egress FIFO depth, the latency limit, the chain lengths, the skew
and insertion, the grid and its track shares, the dequeue loop and the
draft limits. The runs showed the plan wrong in the cases below. Each is
recorded where named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plan
     - Run
   * - A register after the bank mux, latency 9 with one more egress FIFO
       entry
     - The locked bench's credit model takes a flit on the host stream in
       cycle A as read in A-4, so every credit pulse came a cycle early and
       every run failed. The latency stays at 8, and the egress closes
       with host_ready at the last select (specification, section 16.2;
       test plan, section 10.2).
   * - About 5,000 clk_core endpoints failing at 833 ps
     - 535 failing and 4,113 within 50 ps at placement in run 30; the plan
       counted a routed layout at 1.0 GHz.
   * - Reset bounds of 353, 403 and 636 ps from the port
     - With the input delay counted from the clock's mean arrival, the
       bound, which ignores clock latency, took the tree's 277 ps at the
       start of the path: -93.6 ps in run 32. The reset inputs' delay now
       names the clock alone (specification, section 16.1).
   * - Release 2.0's bench at 833 ps
     - At a time precision of 1 ps the bench's clock ran at 0.834 ns, and
       two runs failed on release 2.0's RTL. Release 3.0 runs the bench at
       1 fs (test plan, section 10.1).
   * - Chains of about 1,120 to 1,190 flip-flops
     - 1,092 to 1,094, without the stage's flip-flops
