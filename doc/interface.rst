..
   ===========================================================================
   interface.rst : receive buffer ports, registers and timing
   ===========================================================================

##############################
RXB Receive Buffer Interface
##############################

1 Ports
=======

The block's ports are grouped by edge. Functional ports are synchronous to
clk_core, except the AXI4-Lite port, which is synchronous to clk_cfg and
reaches its master as cfg_clk. A budget is the outside delay, counted from
the mean clock arrival at the block's registers, with a minimum outside
delay of zero. Every input is driven by BUFx4_ASAP7_75t_R, and every output
sees 4 fF, or 10 fF on backoff_level.

Every output is driven from a register, and no input reaches an output
through logic alone. The budgets leave no time for such a path, since the
AXI4-Lite budgets (1.0 ns in and 1.0 ns out) take the whole clk_cfg period
and the host budgets leave 100 ps of a clk_core period. The reset forcing of
in_credit, host_valid and the AXI4-Lite ready and valid outputs comes from
the synchronized reset register.

1.1 West Edge
-------------

The router abuts the west edge, which carries the ports below.

=============== ===== ===== ========= ======= =========================================
Port            Dir   Width Clock     Budget  Function
=============== ===== ===== ========= ======= =========================================
in_valid        in    1     clk_core  400 ps  A flit is on in_data and in_sideband
in_data         in    256   clk_core  400 ps  Flit payload
in_sideband     in    40    clk_core  400 ps  Flit control (section 2.1)
in_credit       out   32    clk_core  400 ps  Bit *v* high for one cycle returns one
                                              credit for VC *v*
=============== ===== ===== ========= ======= =========================================

1.2 East Edge
-------------

The host stream leaves on the east edge through the ports below.

=============== ===== ===== ========= ======= =========================================
Port            Dir   Width Clock     Budget  Function
=============== ===== ===== ========= ======= =========================================
host_valid      out   1     clk_core  450 ps  A flit is offered
host_ready      in    1     clk_core  450 ps  The host takes the flit at this edge
host_data       out   256   clk_core  450 ps  Flit payload
host_last       out   1     clk_core  450 ps  Last flit of its packet
host_class      out   2     clk_core  450 ps  Class of the packet's VOQ
host_bucket     out   5     clk_core  450 ps  Bucket of the packet's VOQ
=============== ===== ===== ========= ======= =========================================

1.3 North Edge
--------------

The north edge carries only the back-off levels to the injection unit,
which lies across the die.

=============== ===== ===== ========= ======= =========================================
Port            Dir   Width Clock     Budget  Function
=============== ===== ===== ========= ======= =========================================
backoff_level   out   8     clk_core  550 ps  Bits 2\ *c*\ +1:2\ *c* hold the level of
                                              class *c* (section 4)
=============== ===== ===== ========= ======= =========================================

1.4 South Edge, AXI4-Lite
-------------------------

The AXI4-Lite slave uses the ports below, all on clk_cfg with a 1.0 ns
budget in and out.

=============== ===== ===== =========================================================
Port            Dir   Width Function
=============== ===== ===== =========================================================
axi_awvalid     in    1     Write address valid
axi_awready     out   1     Write address ready, always equal to axi_wready
axi_awaddr      in    12    Write byte address
axi_awprot      in    3     Ignored
axi_wvalid      in    1     Write data valid
axi_wready      out   1     Write data ready
axi_wdata       in    32    Write data
axi_wstrb       in    4     Byte strobes
axi_bvalid      out   1     Write response valid
axi_bready      in    1     Write response ready
axi_bresp       out   2     OKAY (00) or SLVERR (10)
axi_arvalid     in    1     Read address valid
axi_arready     out   1     Read address ready
axi_araddr      in    12    Read byte address
axi_arprot      in    3     Ignored
axi_rvalid      out   1     Read data valid
axi_rready      in    1     Read data ready
axi_rdata       out   32    Read data
axi_rresp       out   2     OKAY (00) or SLVERR (10)
=============== ===== ===== =========================================================

1.5 Clocks, Resets and Test
---------------------------

The remaining ports are listed below. The clocks and rst_core_n sit at the
southwest corner, the others on the south edge. In shift mode every port has
a 3.0 ns budget against scan_clk.

=============== ===== ===== ========================= ===========================================
Port            Dir   Width Timing                    Function
=============== ===== ===== ========================= ===========================================
clk_core        in    1     1.0 ns clock              Core clock
scan_clk        in    1     10.0 ns clock             Scan shift clock
rst_core_n      in    1     Asynchronous              Core reset, active low
rst_cfg_n       in    1     Asynchronous              Cfg reset, active low
cfg_clk         out   1     Forwarded clock           clk_cfg for the AXI4-Lite master
test_mode       in    1     Static                    1 in shift mode, 0 in func mode
scan_en         in    1     500 ps on clk_core (func) Scan enable, 1 in shift mode
scan_in         in    10    500 ps on clk_core (func) Chain inputs
scan_out        out   10    500 ps on clk_core (func) Chain outputs, low until the chains are
                                                      stitched
=============== ===== ===== ========================= ===========================================

cfg_clk is high for 0.5 ns of each 2.0 ns period, and only its rising edge
may be used. Its port arrival and the master's clock tree delay are set in
the RXB Receive Buffer Integration Notes, section 4.

2 Flits and Credits
===================

2.1 Flits
---------

A flit is transferred in every cycle in which in_valid is high, since the
router sends only on credits and the block has no ready signal. The 40-bit
sideband is laid out as below.

=========== =================================================================
Bits        Field
=========== =================================================================
4:0         VC
6:5         Traffic class
16:7        Source group
37:17       Sequence number
38          Head
39          Tail
=========== =================================================================

A packet is 1 to 16 flits on one VC, in order, from a head flit to a tail
flit. A flit with both bits set is a one-flit packet. Packets on different
VCs may interleave in any way. Class *c* must travel on VCs 8\ *c* to
8\ *c*\ +7. The bucket is ``((sg[9:5] ^ sg[4:0]) % BUCKETS)``, taken from
the head flit's source group *sg*, and the VOQ number is class x BUCKETS +
bucket, where the class is vc[4:3]. The sequence number is not used by the
block.

2.2 Credits
-----------

Each VC has 23 credits of its own, and release 1.1 can lend it more
(section 2.3). A pulse on in_credit[*v*] in cycle *p* gives the router one
credit, which it can use for a flit from cycle *p* + 1. The block sends at
most one pulse per VC per cycle. A flit's slot is freed one cycle after its
read is issued, and the credit pulses on its own VC in the cycle after that,
unless in release 1.1 the free repays a loan. A single-flit packet with in_valid high in cycle 0 on an idle
block therefore returns its credit in cycle 6. A flit dropped as an orphan in
cycle 0 returns its credit in cycle 2. For a lone VC sending 16-flit packets
back to back, the head's credit of the first packet pulses in cycle 21
after the head, so the router can use it from cycle 22, a cycle before flit
23. After the first join that waits, that cycle is gone and each credit
comes back exactly when the router needs it (RXB Receive Buffer
Specification, section 5.2). Pulses come later when another credit of the
same VC is waiting. While class *c* is held back, the bits of
VCs 8\ *c* to 8\ *c*\ +7 stay low, and the credits owed to them are released
one per VC per cycle when the hold ends. The initial return after a core
reset is given in section 7.1.

A flit is handled by the rules of the RXB Receive Buffer Specification,
section 6. Their effect at the ports is summarized below.

=========================== ========== ============== ======================
Outcome                     Credit     Host stream    Counters
=========================== ========== ============== ======================
Accepted                    On read    Delivered      FLITS_IN
Dropped, no credit          None       Nothing        ERR_NO_CREDIT
Dropped as orphan           Returned   Nothing        ERR_ORPHAN
Head on an open packet      On read    Both delivered ERR_HEAD_ON_OPEN,
                                                      FLITS_IN
Sixteenth flit, no tail     On read    Delivered      ERR_OVERLONG, FLITS_IN
Class field not vc[4:3]     As above   By vc[4:3]     ERR_CLASS_MISMATCH too
=========================== ========== ============== ======================

A flit on VC *v* in cycle *c* is dropped for lack of credit exactly when the
flits taken on *v* since the core reset (accepted, or dropped as orphans)
already equal the pulses on in_credit[*v*] in cycles up to *c* + 1. A router
that sends only on credits it has sampled never meets this boundary. The
boundary is the same in both releases, with loans counted among the pulses.

2.3 Credit Loans
----------------

Release 1.0 lends no credits, and this section applies to release 1.1
only. The block holds a shared reserve of 28 loan credits and lends a VC
one at a time when the router is about to run out of credits for it. A loan
is a pulse on in_credit[*v*] like any other, and the router counts it as a
credit. The block takes it back itself, because the next slot of that VC to
be freed gives no pulse. The rules are those of the RXB Receive Buffer
Specification, section 5.4, and their effect at the ports is given here.

For VC *v*, let *P*\ (*t*) be the pulses on in_credit[*v*] in cycles up to
*t* since the core reset, and *F*\ (*t*) the flits taken on *v* in cycles up
to *t*. The block's view of the router's credits in cycle *t* is
*P*\ (*t*) - *F*\ (*t* - 2), the credits that the router could use in cycle
*t* + 1 had it sent nothing on *v* in cycles *t* - 1 and *t*. The loans
behave at the ports as follows.

* A loan pulses on in_credit[*v*] in cycle *t* + 1 when the view in cycle
  *t* is 1 or 0, the block owes *v* no credit, *v* has fewer than 8 loans
  out, the reserve is not empty, *v*'s class is not held back and the
  initial return has ended. Owed credits, loans and the reserve are those
  of the specification's rules, which a model of the block follows from
  the flits in and the reads. At most one VC is lent a credit in a cycle,
  the first requesting VC after the VC of the last loan, in the order of VC
  numbers modulo 32.
* The router's count for a VC never exceeds 23, so *P*\ (*t*) less the
  flits sent on *v* up to cycle *t* is at most 23 in every cycle. The
  router needs counters for its 23 credits only.
* A loan and a returned credit never pulse on one VC in one cycle. A credit
  that falls due on *v* in the cycle in which *v* is lent one pulses one
  cycle later.
* Each loan is repaid by the next slot of *v* that is freed, which gives no
  pulse. Counted against the host stream, a VC's pulses can therefore run
  up to 8 credits further ahead of its delivered flits than in release 1.0.
* A VC whose flits have all left the block, with no credit owed, has no
  loan out, and the router then holds exactly 23 credits for it. The
  reserve is full whenever the block is empty.
* A lone VC sending in every cycle keeps a view of 2 or more and is lent
  nothing, so its credit loop is the one given in section 2.2.

With two VCs in strict turns from an empty block, each sending 16-flit
packets from cycle 0, VC 1 is lent credits that pulse in cycles 46, 48,
50, 52, 54, 56 and 58, and it loses no turn (RXB Receive Buffer
Specification, section 5.6).

3 Host Stream
=============

A flit is transferred at every edge at which host_valid and host_ready are
both high. Once host_valid is high it stays high, with host_data, host_last,
host_class and host_bucket stable, until the transfer. host_ready may be low
in any cycle, and no flit is lost. The flits of a packet are sent
contiguously, never interleaved with another packet, and host_last marks the
last. host_class and host_bucket give the packet's VOQ and are the same for
all its flits. Packets of one VOQ leave in the order they joined it, and
order across VOQs follows the scheduler of the RXB Receive Buffer
Specification, section 8. The only exception to these rules is a core reset
(section 7.1).

host_last, host_class and host_bucket are 0 after a core reset. host_data
is not reset, so it is unknown after power-on until the first flit. Like
host_data, they carry meaning only while host_valid is high.

For a single-flit packet with in_valid high in cycle 0 on an idle block
(every VOQ empty, every credit returned), host_valid is high in cycle 8,
after edge 8. The limit is 9.

4 Back-off Levels
=================

backoff_level[2\ *c*\ +1:2\ *c*] is the number of class *c*'s thresholds T1,
T2 and T3 that the integer part of its average occupancy is equal to or
above. The occupancy register changes at the edge that ends a join or a
read issue, the average is updated from it at the next edge, and the level
is registered from the average one edge later. A join in cycle *t* can
therefore change backoff_level after edge *t* + 3. The average and hold
rules are in the RXB Receive Buffer Specification, section 9.

5 AXI4-Lite
===========

The slave decodes all 12 address bits, ignores the prot inputs, and
handles one write and one read at a time. Its ready outputs come from
registers, and all of its ready and valid outputs are low during a cfg
reset.

* Write. At a clk_cfg edge where axi_awvalid and axi_wvalid are both high,
  axi_awready is low and no write response is pending, the slave drives
  axi_awready and axi_wready high for the next cycle. The following edge
  completes both handshakes and performs the write, and axi_bvalid rises
  with axi_bresp. axi_bvalid stays high until an edge at which axi_bready is
  high. An address and data that arrive in different cycles wait for each
  other.
* Read. axi_arready is high whenever no read response is pending, so it is
  high while the port is idle. The first edge at which axi_arvalid is high
  completes the handshake and loads axi_rdata with the register's value just
  before that edge, and axi_rvalid rises with axi_rresp. axi_rvalid and
  axi_rdata stay until an edge at which axi_rready is high, and axi_arready
  returns after that edge.

A write is therefore accepted at the second edge at which both its address
and data are valid, and a read at the first edge at which it is valid.
axi_wstrb selects the bytes written. A listed address answers OKAY. A write
to a read-only register changes nothing. An address not listed in section 6,
including any address with either low bit set, answers SLVERR, its reads
return 0 and its writes change nothing.

6 Registers
===========

The registers are 32 bits wide at the byte addresses below, with *c* from 0
to 3. Bits not named read 0 and ignore writes. Configuration registers are
on clk_cfg and reset by the cfg reset only. Counters and status are on
clk_core and reset by the core reset only. Reset values are given for
BUCKETS = 16.

==================== ===================== ====== ============ ================================
Address              Name                  Access Reset        Bits
==================== ===================== ====== ============ ================================
0x000                ID                    RO     0x52584201   31:0 identifier
0x004                CONFIG                RO     0x00201710   7:0 BUCKETS, 15:8 credits per VC
                                                               (23), 23:16 VCs (32)
0x008                AVG_SHIFT             RW     0x00000004   3:0 shift
0x010 + 0x10 x c     CLASS_WEIGHT[c]       RW     0x00000001   7:0 weight
0x014 + 0x10 x c     CLASS_LEVEL_TH[c]     RW     0x00600040   9:0 T1 (64), 25:16 T2 (96)
0x018 + 0x10 x c     CLASS_HOLD_TH[c]      RW     0x03FF0080   9:0 T3 (128), 25:16 THOLD (1023)
0x01C + 0x10 x c     CLASS_STATUS[c]       RO     0x00000000   9:0 occupancy, 25:16 average
                                                               integer part, 29:28 level,
                                                               31 hold
0x100                FLITS_IN              RO     0x00000000   Accepted flits
0x104                FLITS_OUT             RO     0x00000000   Flits transferred to the host
0x108                PACKETS_OUT           RO     0x00000000   Transfers with host_last
0x10C                ERR_NO_CREDIT         RO     0x00000000   Flits dropped without credit
0x110                ERR_ORPHAN            RO     0x00000000   Orphan flits dropped
0x114                ERR_HEAD_ON_OPEN      RO     0x00000000   Packets closed by a head flit
0x118                ERR_OVERLONG          RO     0x00000000   Packets closed at 16 flits
                                                               without a tail
0x11C                ERR_CLASS_MISMATCH    RO     0x00000000   Accepted flits whose class
                                                               field is not vc[4:3]
0x120                BANK_HOLDS            RO     0x00000000   Cycles in which a ready read
                                                               was held for a write with a
                                                               single candidate bank
==================== ===================== ====== ============ ================================

The fields behave as follows.

* AVG_SHIFT reads back as written, and values above 8 act as 8.
* A weight of 0 acts as 1. The quantum is 16 x weight flits.
* A class's level counts the thresholds among T1, T2 and T3 that its average
  meets, whatever their order. A THOLD of 0 holds the class's credits back
  for as long as it stays programmed.
* In CLASS_STATUS the average is updated from the occupancy one edge after
  it, and the level and hold bits are registered from the average one edge
  after that, so they lag the average field by one cycle.
* Counters are 32 bits, count one event per cycle each, and wrap to 0. One
  flit can count in ERR_CLASS_MISMATCH and in another counter.
* Release 1.1 adds no register and changes no address, field or reset
  value. ID and CONFIG read the same in both releases, and CONFIG gives each
  VC's own 23 credits. No register shows the loans or the reserve.
* A class's occupancy in CLASS_STATUS reaches at most 184 flits in release
  1.0 and 212 in release 1.1, with the whole reserve lent to its VCs.
* ERR_NO_CREDIT counts the flits dropped at the boundary of section 2.2,
  which counts loan pulses among the pulses in release 1.1.

The edge at which each counter and the occupancy count an event is given
below. A flit on the west ports in cycle 0 is decided in cycle 1, and a read
issued in cycle *r* leaves on the host stream at the earliest in cycle
*r* + 4.

======================== =====================================================
Counter or status        Counts at the end of
======================== =====================================================
FLITS_IN, ERR_NO_CREDIT, The cycle after the flit is on the west ports, when
ERR_ORPHAN,              it is decided
ERR_HEAD_ON_OPEN,
ERR_OVERLONG,
ERR_CLASS_MISMATCH
BANK_HOLDS               Each cycle in which a ready read is held
FLITS_OUT, PACKETS_OUT   The cycle of the host transfer. From release 2.0
                         also a cycle between the fall of rst_core_n and
                         edge A+1 (section 7.1) in which the egress FIFO
                         gives up a flit on host_ready, though host_valid
                         is low and the host takes nothing
Occupancy, a join        The cycle in which the packet joins its VOQ
Occupancy, a read        The cycle in which the read is issued
======================== =====================================================

7 Resets at the Ports
=====================

Edges A and B below are the first edges at which the reset's synchronizer
samples the input low and high, as defined in the RXB Receive Buffer
Specification, section 11. Each reset input must stay low for at least
three rising edges of its running clock.

7.1 Core Reset
--------------

A core reset alone shows at the ports as below, on clk_core edges.

================= ===========================================================
Edge or cycle     Ports
================= ===========================================================
after A+1         in_credit and host_valid low. Flits are ignored, and a flit
                  sampled at edge A+1 is lost. A host transfer at edge A+1
                  completes.
after A+2         backoff_level, host_last, host_class and host_bucket 0.
                  host_data keeps its value. Counters and CLASS_STATUS read
                  0.
cycle B+1         First cycle whose flit is taken. Until the router has
                  credits, every flit is dropped for lack of credit.
cycles B+17       in_credit all ones in each of these 23 cycles, the
to B+39           initial return
================= ===========================================================

In release 1.1 the core reset also clears every loan and refills the
reserve to 28. The 23 pulses of each VC in cycles B+17 to B+39 are its own
credits, and no loan is given to a VC before its initial return has ended.

In release 2.0, in_credit and host_valid are also held low by rst_core_n
itself outside test mode, so both are low from the fall of rst_core_n, after
its delay to the ports, rather than after edge A+1, and no host transfer
completes between the fall and edge A+1. This holds at power-on too, when
the registers behind both outputs start in any state (RXB Receive Buffer
Specification, section 11.5).

For example, when rst_core_n rises 0.1 ns after a clk_core edge, that edge
is B-1, the next is B, and in_credit is first high after the 18th edge
following the rise. The router must be counting credits by edge B+18, so
it must leave its own reset within the 16 cycles before the first credit.
A packet cut by a core reset is not completed on the host stream, and
host_valid may fall without a transfer. The host sink must reset with
rst_core_n. Configuration registers and the AXI4-Lite port are not
affected.

7.2 Cfg Reset
-------------

A cfg reset alone shows at the ports as below, on clk_cfg edges.

================= ===========================================================
Edge or cycle     Ports
================= ===========================================================
after A+1         axi_awready, axi_wready, axi_bvalid, axi_arready and
                  axi_rvalid low. A handshake at edge A+1 takes effect, but
                  its response is never given.
after A+2         Configuration registers at their reset values. The core
                  uses them from the next clk_core edge, and backoff_level
                  may change accordingly.
cycle B+1         First cycle in which a request can be presented
edge B+2          Handshake of a read presented in cycle B+1
edge B+3          Handshake of a write presented in cycle B+1
================= ===========================================================

Traffic on the west, east and north edges continues, and the loans of
release 1.1 are not affected. The AXI4-Lite master must reset with
rst_cfg_n, and must drive axi_awvalid, axi_wvalid and axi_arvalid low from
the fall of rst_cfg_n, as AXI requires during reset. When both resets are
asserted together, rst_cfg_n must be released at least 8 clk_core cycles
after rst_core_n.

8 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A join and a read issue on one VOQ that holds more than the flit read
     - Both take effect. The join writes the old tail's link entry, which is
       never the entry being read. The VOQ count changes by the packet
       length minus 1.
   * - A join and the read of a VOQ's last flit
     - The joining packet's head becomes the head directly, with no link
       write. When an intra-packet write holds the old tail's link port in
       that cycle, the join waits one cycle instead. The VOQ is not picked
       for a new packet in the next cycle. The host sees the same order as
       if the join had come a cycle earlier or later.
   * - A join to a VOQ in the cycle before a pick in its class
     - The VOQ is not yet a candidate for that pick, so its bucket can be
       passed over once. Packet order within the VOQ is kept.
   * - A write and a read on one pool bank at one edge
     - Never happens. The write takes its other candidate slot, which lies
       in another bank. When the write has a single candidate bank, the
       read waits a cycle and BANK_HOLDS counts the cycle.
   * - A freed slot and a write
     - The slot is freed after its read has been sampled by the macro, and
       its earliest write is sampled four cycles after the read.
   * - A read and a write on one link-memory row at one edge
     - They always address different entries, since no entry is read in
       the cycle it is written. The entry read is valid. This rests on the
       macro keeping unmasked bits readable during a masked write. The
       block's macro model returns unknown data for the written bits of
       such a row.
   * - Two link writes for one macro in one cycle
     - The intra-packet write goes first. The join waits in the completion
       FIFO, and join order is kept.
   * - Two completions in one cycle (a head-and-tail flit on an open packet)
     - The open packet joins first, then the one-flit packet.
   * - A flit on VC *v* in the cycle in_credit[*v*] pulses
     - The flit was sent on an earlier credit and is accepted. Both events
       apply, and the VC's count is unchanged. The boundary for a flit
       without a credit is given in section 2.2.
   * - A flit accepted and a slot freed on one VC in one cycle
     - Both apply. held is unchanged and owed rises by 1. In release 1.1,
       with a loan out, the free repays it instead and owed is unchanged.
   * - A slot freed on a VC with a loan out (release 1.1)
     - The loan is repaid, and no pulse follows the free.
   * - Loan requests of several VCs in one cycle (release 1.1)
     - One VC is lent a credit, the first requesting VC after the VC of the
       last loan. The others request again in later cycles while their
       conditions hold.
   * - A loan and a credit falling due on one VC in one cycle (release 1.1)
     - The loan pulses in the next cycle and the credit one cycle later.
   * - A join and a read issue in one class in one cycle
     - The occupancy changes by the packet length minus 1 at that edge.
   * - An AXI4-Lite write and read of one register accepted at one edge
     - The read returns the old value. The write takes effect at that edge.
   * - An AXI4-Lite write and read of different registers at one edge
     - Independent
   * - A counter read while it counts
     - The read returns the counter's value just before the edge that
       accepts the read. An event in the clk_core cycle ending at that edge
       shows in the next read.
   * - A configuration write while the core uses the register
     - The core uses the new value from the first clk_core edge after the
       write's edge, and AVG_SHIFT from the second. A packet in progress is
       not cut.
   * - A hold-back that starts while credits are owed
     - Pulses of the class stop while the hold lasts, and owed credits
       accumulate. They are released one per VC per cycle after it ends.
       In release 1.1 the class's VCs are lent nothing during the hold,
       and their frees go on repaying the loans already out.
   * - A core reset during a transfer
     - Section 7.1. Flits in the pipeline are lost and the host sink resets
       too.
   * - A cfg reset during a transfer
     - Section 7.2. A pending response is lost and the master resets too.

9 Release 3.0
=============

Release 3.0 runs clk_core at 833 ps (1.2 GHz) and clk_cfg at 1,666 ps. The
ports, pins, budgets in picoseconds, drivers and loads of sections 1 to 8
stand, and so does every behaviour at the ports, with the changes below. The
single-flit latency stays at 8 cycles.

9.1 AXI4-Lite Read
------------------

The read data takes one more clk_cfg cycle. The table below gives a read
whose handshake completes at clk_cfg edge E.

================= ===========================================================
Edge              Ports
================= ===========================================================
edge E            Handshake. axi_arready falls after it and stays low until
                  the R handshake.
edge E+1          axi_rvalid rises with axi_rdata and axi_rresp. The master
                  first samples it high at edge E+2.
R handshake       axi_rvalid falls after the first edge with axi_rready
                  high, and axi_arready rises after that edge.
================= ===========================================================

A configuration register, ID or CONFIG returns its value just before edge
E, and a write accepted at edge E is not seen, as in section 8. A counter
or CLASS_STATUS returns its value just before edge E+1, two clk_core cycles
later than in release 2.0. With axi_rready held high, reads follow one per
three clk_cfg cycles, against two. Writes are unchanged. The write's address
is taken when axi_awready rises, so axi_awaddr must stay as it is while
axi_awvalid is high, as AXI4-Lite requires.

9.2 Cfg Reset
-------------

axi_awready, axi_wready, axi_bvalid, axi_arready and axi_rvalid are also
held low by rst_cfg_n itself outside test mode, as in_credit and host_valid
are by rst_core_n since release 2.0 (section 7.1). All five are low from
the fall of rst_cfg_n, after its delay to the ports, rather than after edge
A+1 of section 7.2, and no handshake completes between the fall and edge
A+1. This holds at power-on too, whatever state the registers behind them
start in. In test mode the gate is open. The rows on a handshake at edge
A+1 in section 7.2 and in the RXB Receive Buffer Specification, section
11.2, describe release 2.0.

9.3 Reset Inputs
----------------

rst_core_n reaches the synchronizer and host_valid and in_credit within one
clk_core period, and rst_cfg_n reaches its synchronizer and the AXI4-Lite
ready and valid outputs within one clk_cfg period (RXB Receive Buffer
Specification, section 16.1).
