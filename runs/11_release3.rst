..
   ===========================================================================
   11_release3.rst : release 3.0 at 1.2 GHz, runs 30 to 33
   ===========================================================================

######################################################
Runs 30 to 33, S33: Release 3.0, a 1.2 GHz Speed Grade
######################################################

Release 3.0 clocks release 2.0's function at 833 ps (clk_core) and 1,666 ps
(clk_cfg) in release 2.0's outline and pins. The clocks, budgets and RTL
changes are in the RXB Receive Buffer Specification, section 16. Every run
below was made on this machine. Timing is at SS with 5% OCV, with ideal
clocks before the tree, the flow's figures after extraction, and the
sign-off run's from its own extraction. Endpoint counts come from
``scripts/endpoint_summary.py`` on a stage's end-point report.

1 Run 30: Baseline
==================

Run 30 (``make rxb3-baseline``, commit db352fa) synthesized and placed
release 2.0's sources with release 2.0's floorplan and settings and release
3.0's constraints. It placed with -48.6 ps of setup slack and -6,714 ps of
total negative slack, 14.4% SLVT and 57.5% of the core. The table below
counts the clk_core endpoints by unit. clk_cfg and the reset bounds had no
failing endpoint at placement.

================  =========  =======  ========  ========  =========
Unit              Endpoints  Failing  Under 25  Under 50  Worst (ps)
================  =========  =======  ========  ========  =========
u_queue_mgr       7,186      340      1,117     1,747     -39.9
u_egress          3,254      147      595       1,398     -39.8
u_occupancy       256        18       36        56        -48.6
ports             305        8        8         8         -21.1
u_credit          1,052      8        70        165       -13.6
u_sched           660        7        19        55        -43.6
u_alloc           2,464      5        37        147       -12.5
u_pool            3,760      2        14        36        -23.6
u_ingress         3,090      0        20        384       +8.4
u_regs            576        0        2         31        +17.2
Other             1,234      0        24        86        +5.2
All               23,837     535      1,942     4,113     -48.6
================  =========  =======  ========  ========  =========

The worst path of each group was:

- clk_core: the occupancy average, ``u_occupancy.average_q[55]`` to
  ``average_q[71]``, -48.6 ps, through the subtraction, the shift mux and
  the addition in one cycle.
- East port: host_ready to ``u_egress.out_tag_q[5]``, -39.8 ps, and to the
  FLITS_OUT counter, +17.2 ps.
- The dequeue loop: the link macro's read data to the other link macro's
  write data, -39.9 ps, and ``u_queue_mgr.count_q`` to ``u_sched.second_q``,
  -43.6 ps.
- North port: ``u_occupancy.level_q[0]`` to backoff_level[0], -21.1 ps,
  through a BUFx4 port buffer that drives the 88 um wire over the pool row
  (110 ps of slew at the pin).
- clk_cfg: axi_araddr to ``u_regs.rdata_q[18]``, +136.2 ps at placement.
  The design review (row S1) expected about -51 ps at 600 MHz, from S22's
  +282.8 ps less the 334 ps that the period loses. Run 22's own placement
  read that path at +322.6 ps against S22's +282.8 ps, so placement is
  about 40 ps optimistic there, and the path would have been near +96 ps at
  sign-off.
- Reset bounds: rst_core_n to host_valid, +89.2 ps at placement, with ideal
  clocks (section 4 gives its fate after the tree).

The plan's count from S22 (about 5,000 clk_core endpoints within 167 ps)
was of a routed layout at 1.0 GHz. At placement, where repair works against
833 ps, 535 endpoints failed and 4,113 were within 50 ps.

2 Run 31: Back-off Port Buffers
===============================

Run 31 (commit db352fa) is run 30 with release 3.0's settings file, which
gives the eight back-off port buffers twelve times the base strength
(BUFx12f_ASAP7_75t_R). The back-off path went from -21.1 ps to +28.2 ps.
With the new buffer every cell after it placed anew, and the run read
-17.4 ps with 173 failing endpoints. Runs 30 and 31 differ in eight cells,
so that difference in the other units shows how far placement alone moves
the slack at this clock, about 30 ps, and a change to the RTL was judged by
its own paths and not by the total. The drop estimate on run 31's placement,
with the SRAM power scaled to 9.6 and 4.8 mW, read 2.55% on VDD and 1.84%
on VSS.

3 RTL Trials
============

The RTL changes were made in four parts, each placed on its own with
release 3.0's settings at four threads (``/var/cache`` copies, not kept).
The figures below are the last trial of each part, with release 2.0's RTL
elsewhere.

==========================  ========  ========  ===============================
Part                        WNS (ps)  Failing   Result in its own units
==========================  ========  ========  ===============================
Egress and host_ready       -5.0      12        u_egress 0 failing, worst +23.7
AXI4-Lite read, counters    +4.5      0         clk_cfg worst +227.8, counters
                                                +20.4
Occupancy and credit        +6.9      0         u_occupancy +12.2, u_credit
                                                +20.6
Queue manager and searches  -9.1      (trial)   u_queue_mgr, u_sched and
                                                u_alloc not failing
==========================  ========  ========  ===============================

A register after the bank mux, with one more egress FIFO entry, was built
and placed too (u_egress +47.1 ps), but every bench run failed with it:
the bench's credit model takes a flit on the host stream in cycle A as
read in A-4, so each in_credit pulse came one cycle before the model's.
Delaying the free by a cycle to match broke the one-VC credit loop (789
flits in per 1,000 cycles in the workload run) and a loan check. The
register was dropped, and the latency stays at 8 cycles.

The AXI4-Lite read path was first restructured in place (one-hot decode,
the mapped check last), which read +181 ps at placement. It was judged
against a margin of +250 ps, taken from comparing run 30's placement with
the review's estimate of -51 ps. Run 22's own pair of figures (section 1)
puts placement's optimism there at about 40 ps, so the restructured path
would likely have met too, and the margin asked for was too large. The
read takes one more clk_cfg cycle instead, which AXI4-Lite allows, at a
cost of 46 registers and one clk_cfg cycle of read latency, with the
setting fields that a same-edge write replaces kept for that read.

4 Run 32: First Layout
======================

Run 32 joined the four parts (with an earlier state of the queue manager's
part; that patch was not committed) with the flow of commit ff27398. It placed
with +10.8 ps and no failing endpoint, and routed with no router violation
but -93.6 ps setup, from two causes.

- The reset bound, rst_core_n to host_valid and in_credit, -93.6 ps. The
  reset's input delay counted from the clock's mean arrival, which adds the
  tree's 277 ps at the start of a path whose bound ignores clock latency:

  ::

                            0.00  277.27 v input external delay
         1    1.04   15.91    0.00  277.27 v rst_core_n (in)
         ...
         1   17.49   66.55   59.27  456.87 v output643/Y (BUFx4_ASAP7_75t_R)
                   86.17   19.76  476.63 v host_valid (out)
                          833.00  833.00   max_delay
                         -450.00  383.00   output external delay
                                 -93.63   slack (VIOLATED)

  Release 2.0's +47.8 ps at 1.0 GHz held the same 277 ps. The reset inputs'
  delay now names the clock alone (commit de2d1b3), so the bound counts the
  path from the port, 353 ps to host_valid with the uncertainty.
- The occupancy average, -30.0 ps, with the carry tree rebuilt as a chain
  of AO331 cells. Synthesis of release 3.0 had not read the shared
  environment constraints (SDC-002): the release's constraints folder
  reaches them by a link, which synthesis follows only out of a folder named
  to it. It sized the logic without the 30 ps uncertainty and the 5%
  derates. Commit 82b4d10 names the folder, and release 2.0's netlist comes
  out byte for byte as before under the changed script.

5 Run 33: Release Layout
========================

Run 33 (commit b3763dc, the frozen RTL, with de2d1b3's constraints and
82b4d10's synthesis script) placed with +8.5 ps setup, no failing endpoint
and 54 within 25 ps, 11.0% SLVT and 58.8% of the core, with 6 tracks of
overflow on 6 gcell edges in the report's global route, at the pool row's
edge as in release 2.0. After the tree it read +28.6 ps setup and +10.0 ps
hold, and after routing +23.8 ps and +7.8 ps, with no router violation,
16.1% SLVT and 62.0% of the core. Cells and taps fill 60.8% of the band's
rows at placement and 68.7% routed. The drop estimate reads 2.55% (VDD) and
1.84% (VSS) placed, and 2.55% and 1.97% after the tree. No ECO stage was
needed.

The whole sign-off run S33 with ``--record`` on run 33 (commit da53536,
which holds run 33's views) gave SIGNOFF PASS, 29 checks passed, with
frozen, antenna, levels, faults and record not applicable, and wrote release
3.0's 19 figures to ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 347 s
    PASS  ir           2 of 2 items passed, 1849 s
    PASS  mutants      2 of 2 items passed, 2430 s
    PASS  clocks       13 of 13 items passed, 3049 s
    SIGNOFF PASS rxb3: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +25.4 ps in func and +374.1 ps in shift at SS, and hold +25.3 ps
(func) and +19.5 ps (shift) at SS and +8.4 ps at FF in both modes. The
static drop is 2.26% (15.8 mV) on VSS and 2.15% (15.1 mV) on VDD. DRC shows
no marker outside the classes that stock blocks break, the router's checker
none, and LVS passes. Power on the workload is 158.7 mW at TT, of which
127.4 mW is the SRAMs' given figures. Coverage is 99.91% of lines and
99.51% of branches, and mutants 26 of 30 and 17 of 20 in control logic with
the extra benches of that commit (25 of 30 by the locked bench alone). The
project's own checks on run 33 (SLVT 16.1%, no shape above M7, track
shares, scan shift through all ten chains, the four-state power-on run,
clock insertion and skew at every corner) pass, and so do their bad cases,
the floorplan check and the footprint check. S33 took 51 minutes beside the
equivalence runs of section 8.

6 Worst Paths of S33
====================

The worst setup path at SS in func mode starts at the host_ready port and
ends at the FLITS_OUT counter, as in release 2.0:

::

                              0.4500    0.7317 ^ input external delay
     1    1.4295    0.0158    0.0032    0.7349 ^ host_ready (in)
     1    3.9105    0.0121    0.0175    0.7523 ^ rebuffer3230/Y (BUFx6f_ASAP7_75t_SL)
     2    1.9081    0.0175    0.0370    0.7893 ^ input54/Y (BUFx4_ASAP7_75t_R)
     7   18.4770    0.0204    0.0254    0.8344 ^ _055321_/Y (BUFx24_ASAP7_75t_SL)
    23   14.6323    0.0383    0.0253    0.8988 v rebuffer8499/Y (INVx4_ASAP7_75t_SL)
     1    0.5576    0.0136    0.0173    0.9793 ^ _063620_/Y (AND2x2_ASAP7_75t_SL)
                    0.0136    0.0001    0.9794 ^ u_regs.counter_q[72]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        0.0254   slack (MET)

The worst clk_cfg path in func mode, scan_in[6] to ``u_regs.rvalid_q``'s
scan input, holds +107.9 ps, and the reset bound rst_core_n to host_valid
+109.8 ps. The worst hold path at FF is a link of the scan chains in the
queue manager, ``u_queue_mgr.tail_q[15][3]`` to ``tail_q[14][1]``, +8.4 ps
against release 2.0's +8.1 ps.

7 Comparison
============

The table below gives release 3.0 (S33 on run 33) against release 2.0 (S22
on run 22).

=================================  ==============  ==============
Figure                             Release 2.0     Release 3.0
=================================  ==============  ==============
clk_core period                    1,000 ps        833 ps
Cells after synthesis              43,449          48,418
Registers                          10,714          10,938
Cell area, routed                  8,657 um2       9,463 um2
Band fill, routed                  62.9%           68.7%
SLVT share                         8.6%            16.1%
Setup, func, SS                    +30.0 ps        +25.4 ps
Setup, shift, SS                   +600.1 ps       +374.1 ps
Hold, SS / FF                      +25.0 / +8.1    +19.5 / +8.4 ps
clk_core skew / insertion, SS      60.8 / 281.9    60.3 / 287.6 ps
clk_cfg skew / insertion, SS       47.7 / 282.6    50.8 / 290.1 ps
Static drop, VSS / VDD             2.05% / 1.80%   2.26% / 2.15%
Power, TT                          132.2 mW        158.7 mW
Wire length                        -               542,132 um
Chains                             1,066 to 1,072  1,092 to 1,094
Single-flit latency                8               8
=================================  ==============  ==============

The shift setup slack fell with the reset bound in shift mode, 3,000 ps of
input delay and one clk_core period, 3,833 ps, against 4,000.

8 Equivalence
=============

S33's equiv check proves the routed netlist equal to the synthesized one,
and its rtl check matches the routed netlist to the RTL, both with scan_en
and test_mode at 0. The project's own proof of the routed netlist against
the patched RTL (``make rxb3-equiv-final``, the job of release 2.0) ended
INCONCLUSIVE on run 33 after its budget of 1,800 s: no relation between the
registers was found. Release 2.0's job proves release 2.0 in 23 s.

The cause was found on copies of the inputs, without changing the job or
the design. Release 3.0's read path keeps the read address in a register,
so the enable of the read data register (``read_pending_q | rst_cfg``)
comes from a flip-flop, and synthesis put six clock gates for
``u_regs.rdata_q`` and ``u_regs.read_error_q`` (33 flip-flops) on clk_cfg,
which is itself the output of the block's divider clock gate behind the
test-mode clock mux. With a gate behind a gate on that clock, the checker's
step that follows synthesis's hints refutes exactly those flip-flops' next
states, and the general search that follows does not decide the design
(release 2.0 without hints ends the same way after 9 minutes). The same RTL
synthesized with those registers left ungated proves EQUIVALENT in 27 s
with the unchanged job (on the synthesized netlist; not placed or routed).
No job setting tried (reset named, test_mode held, free registers chosen
after reset, clock gates as enables, paired registers) decided run 33.

Leaving the 33 flip-flops ungated changes synthesis and so the layout, and
it was found after run 33 was signed off. It is left for the next layout of
release 3.0. Until then CI proves the placed netlist equal to the
synthesized one by the sign-off command's equiv check, and ``make signoff``
fails its equivalence step for release 3.0.

9 Release Run and Clean Runs
============================

The release run R6 (``signoff run signoff/rxb3.toml --release``) on commit
846377f, which holds run 33's flow, views and S33's record, failed one
check, the mutants bar, and passed the other 29 with the record within its
bounds for all 21 figures.

::

    FAIL  mutants      1 of 2 items passed, 2322 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL rxb3 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

At a release the extra benches do not count. The locked bench leaves five
of the thirty survivors: three in the average's arms for shifts that it
never sets (3, 21, 23), release 2.0's reset-gate mutant (9), and the carry
into bit 9 of the BANK_HOLDS counter (0), which never counts. Release 3.0's
extra benches catch all but the last (run F2, 29 of 30). The bench is
locked, and neither the design nor the draw is changed to move a mutant, so
the bar stays open (Test Plan, section 10.5).

Run R8 was ``make signoff-2.0`` from a clean checkout of commit 3119f55,
with an empty build folder and an empty HOME, after release 3.0's changes
to the shared scripts. It rebuilt run 22 with release 2.0's views equal to
the committed ones, gave SIGNOFF PASS with 30 checks and the record within
its bounds, and passed every project check and bad case, the routed
netlist's proof and the reset-gate case, exit 0 in 57 minutes.

Run R9 was ``make signoff-1.0`` in the same checkout after R8. It gave
SIGNOFF PASS with 30 checks and the record within its bounds (18 of 18),
and every project check and bad case passed, exit 0 in 49 minutes.

Run R7 was ``make signoff`` from a clean checkout of commit 846377f with an empty
build folder and an empty HOME. Beside R9 the machine ran short of memory
(1 GB left of 47), so R7 was stopped once, after its flow had rebuilt run
33 (12 minutes), and started again in the same folder, where only its
sign-off and checks ran again. It rebuilt run 33 to the same DEF and views
and gave SIGNOFF PASS with 30 checks (without ``--release``, the extra
benches count: mutants 29 of 30) and the record within its bounds (21 of
21). Its figures equal S33's. Every project check and bad case passed, the
floorplan check, the drop estimate and its bad case, the footprint check
and its bad case, and the AXI4-Lite gate bench's failing case.
The only step that did not pass is the project's proof of the routed
netlist (section 8): it was stopped after about ten minutes of its 1,800 s,
its outcome known, so make ended with exit 2 after 76 minutes in all.

Run R10 was ``make signoff-1.1`` in the same checkout after R9. It rebuilt
ECO 1's layout, and its whole sign-off run passed the 14 checks that it
reached (lock, rebuilt, size, grid, structure, design, equiv, placement,
crossings, electrical, parasitics, slack, corners, frozen, lvs) before the
kernel killed it for memory beside R7 ("Out of memory: Killed process ...
(python3) ... anon-rss:18410864kB"), so it gave no verdict, and make ended
with exit 2 after 25 minutes. ECO 1's routed netlist was proved EQUIVALENT
to its patched RTL, and ECO 1's own checks (views, SLVT 11.2%, layers,
track shares, scan shift through all ten chains, the four-state power-on
run, the clock report) passed. The sign-off run was not started again for
lack of time, so release 1.1's whole sign-off under release 3.0's scripts
is not shown.

