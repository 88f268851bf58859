..
   ===========================================================================
   02_first_placement.rst : first placement of the full RTL
   ===========================================================================

###########################
Runs 02 and 03: Placement
###########################

The full RTL at 16 buckets was synthesized (41,656 cells, 10,575 registers,
1,222 inferred clock gates), floorplanned, given scan flip-flops, a grid and
a placement. With design repair alone (run 02) setup missed by 107.9 ps. The
two worst groups of paths were these:

- ``u_regs.counter_q``: host_ready arrives at 450 ps and feeds a 32-bit event
  counter's increment in the same cycle, which synthesis built as a ripple
  chain (-108 ps).
- ``u_queue_mgr.head_q``: the dequeue loop, where the link macro's read data
  (240 ps with the 10% derate) fans the new head out to all 64 VOQ head
  registers (-44 ps).

Run 03 added ``repair_timing -setup`` to the placement stage. The counter
increment was rebuilt and the head fan-out buffered, and setup was met with
+8.9 ps. The table below compares the two runs.

=================  ===========  ===========
Figure             Run 02       Run 03
=================  ===========  ===========
Setup WNS          -107.9 ps    +8.9 ps
Setup TNS          -1,676.7 ps  0
Hold WNS           +30.4 ps     +30.4 ps
Cells              45,299       45,442
Cell area          7,545 um2    7,565 um2
Utilization        48.4%        48.5%
SLVT share         \-           5.6%
Global routing     0 overflow   0 overflow
=================  ===========  ===========

Global routing estimated 579,229 um of wire, with the tightest spot at 116%
of what detailed routing can fill, east of the link macros, and 0.2% of the
die above 100%. The clocks are ideal here, and hold, shift mode and the clock
tree are not judged by these runs.

The counter path was left in the RTL, because repair closes it with margin.
If the clock tree eats that margin, the event will be registered before it
is counted, which delays the counters by one cycle.
