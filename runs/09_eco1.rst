..
   ===========================================================================
   09_eco1.rst : ECO 1, credit loans, on the routed release 1.0 database
   ===========================================================================

####################################
Run E1 and S7: ECO 1, Credit Loans
####################################

Release 1.0 left one listed miss. Two or three VCs sending 16-flit packets
in strict turns from an empty block took 797 and 795 of 800 flits in,
because the VC read second gets its head's credit back about 16 reads late
and its 23 credits run out. ECO 1 adds a shared reserve of 28 loan credits
to the credit unit (RXB Receive Buffer Specification, section 5.4). It is a
functional ECO on the routed database of release 1.0 (run 11): the RTL
change is ``eco/rtl.patch``, the bench change ``eco/bench.patch``, and
``make eco`` builds the layout from the release database with
``flow/eco.tcl``.

1 Registers Changed
===================

The patched copy is synthesized with the credit unit's registers kept out
of clock gating (43,510 cells and 10,714 registers, against 41,624 and 10,576 in release 1.0).
``scripts/eco_registers.py`` then cuts both synthesized netlists at their
registers, clock gates and macros, folds each clock gate's enable into the
next state of its registers, and proves every next state and output of the
released netlist equal to the patched one's by a SAT sweep of one miter
(Yosys and ABC). Of 12,463 compared bits, 11,941 were proven equal. The
register list that it gave is summarized below; every other register and
every output is unchanged.

=====================  =====  ========
Registers              Bits   Change
=====================  =====  ========
u_credit.count         160    changed
u_credit.owed          160    changed
u_credit.credit_q      32     changed
u_credit.full_q        32     changed
u_credit.loans         128    new
u_credit.reserve       5      new
u_credit.last_grant    5      new
=====================  =====  ========

The 384 changed registers are the count, owed, credit pulse and full
registers of every VC, as review row E3 predicted. The start counter of the
initial return is unchanged, although the patched synthesis clocks it
without its gate.

2 The ECO Stage
===============

``scripts/eco_patch.py`` takes the fan-in cones of the 522 registers from
the patched netlist, back to registers, macro outputs and ports: 3,114
cells, reading 548 register outputs and 40 link-memory read-data bits. The
stage (``flow/eco.tcl``) reads the routed release database and removes its
fill, cuts the changed registers' data inputs and removes the 662 gates
that were left without loads, builds the new cones and the 138 flip-flops
(scan flip-flops, each on the clock leaf and scan-enable net of the nearest
changed register), spreads the new cells by global placement with every
old cell fixed, and legalizes them with the old cells locked. The 138 new
flip-flops are stitched as one segment into chain 1 after
u_credit.credit_q[8], which then holds 1,196 flip-flops. Repair then works
with every old cell do-not-touch except the drivers of nets that the ECO
changed, and the changed nets alone are routed again.

The figures of run E1 (commit 2146843) are given below against run 11. The
flow's figures are at SS after extraction. The cell, removal and reroute
counts are those of the sign-off command's frozen check.

===========================  ===========  ===========
Figure                       Run 11       Run E1
===========================  ===========  ===========
Cells added                  \-           3,549
Cells removed                \-           662
Cells moved or resized       \-           0
Nets rerouted                \-           5,785
Cells                        47,818       50,705
Cell area (um2)              8,423        8,761
Utilization                  50.6%        51.5%
SLVT share                   9.2%         11.2%
Setup, flow (ps)             +35.7        +35.5
Hold, flow (ps)              +6.3         +7.1
Router violations            0            0
Chain lengths                1,054-1,058  1,054-1,196
===========================  ===========  ===========

Of the 3,549 added cells, 3,114 are the new cones, 138 the flip-flops and
297 repair and hold buffers. The removed cells are 657 synthesized gates
and 5 setup buffers of the old cones.

3 What Failed on the Way
========================

- A paired equivalence run of the released against the patched netlist
  (the team's equivalence tool, in register-by-register mode) ended
  inconclusive twice after about 6.5 minutes: the 138 new registers have no
  partner, and the 384 points that read them were not compared. A copy of
  the released netlist with dummy registers of the new names fared no
  better, since nothing read them. The comparison was then written with the
  open tools, as section 1 gives. Yosys's equiv_simple with undefined
  values modelled reported hundreds of unchanged registers as differing and
  was not used; a full SAT proof of one of them showed it equal.
- The first patch built its round robin as 32 steps from the last grant
  and compared the count with 23 plus the loans after both had changed.
  Its cones held 4,305 cells. A round robin from a mask of the VCs above
  the last grant, and a full flag from held plus owed less loans, brought
  them to 3,114 cells with the same cycle behaviour (the bench and its
  cycle model of the credit unit pass on both).
- The first ECO round let repair work on the whole database. Global-route
  estimates read old paths up to 38 ps slower than their extraction, so
  repair resized 19,151 cells and removed 364 buffers across the block. The
  round was stopped.
- With old cells and nets both do-not-touch, setup repair reached -17 ps
  and was then taken back in full, because it cost hold slack at an old
  scan input (-1.4 ps at global-route estimates) that it could not touch:
  -655 ps were left. Old nets were set free for buffers, and hold is now
  repaired ahead of setup.
- The third round met timing at global route (+24.5 ps), but the new cells
  sat at their neighbours' means in a dense cluster. Detailed routing
  stopped after six passes with 1,075 violations, and extraction refused
  the layout (325 faults). Global placement of the new cells with the old
  ones fixed spread them out, and run E1 then routed with no violation in
  its first round.

4 Sign-off
==========

The ECO's whole sign-off run S7 (``signoff run signoff/rxb_eco1.toml
--record``, at commit 2146843 with the configuration of that commit)
gave SIGNOFF PASS with 29 checks passed; antenna, rebuilt, levels and
faults were not applicable and the record was written to runs/signoff.csv.
Its frozen check kept ports, pins, pin order and outline unchanged, and
every start cell in place but the 662 removed ones that the generated
frozen table lists. The project's own checks (``make eco-checks``) all
passed on run E1, as did equivalence of its netlist with the patched RTL
(``make eco-equiv``, EQUIVALENT).

The main figures of release 1.0 (run R1 on run 11) and of the ECO (S7 and
the project's checks on run E1) are compared below.

=====================================  ====================  ====================
Figure                                 Release 1.0, R1       ECO 1, S7
=====================================  ====================  ====================
Lock-step run, flits in / out          797 and 795 of 800    1,000 / 1,000
Setup, func, SS with OCV (ps)          +43.4                 +43.3
Setup, shift, SS (ps)                  +608.0                +605.4
Hold, func, SS / FF (ps)               +23.1 / +4.7          +25.2 / +4.5
Hold, shift, SS / FF (ps)              +13.8 / +4.9          +11.6 / +4.8
clk_core skew / insertion, SS (ps)     63.6 / 284.7          63.7 / 285.8
clk_cfg skew / insertion, SS (ps)      50.1 / 295.7          50.4 / 298.6
scan_clk skew, shift, SS (ps)          74.4                  76.2
SLVT share                             9.2%                  11.2%
IR drop, worse rail                    2.46%                 2.46%
Power, workload at TT (mW)             131.9                 132.3
M7 / M6 grid track share, worst        26.2% / 16.8%         26.2% / 16.8%
DRC / router violations                0 / 0                 0 / 0
Placed cells                           47,818                50,705
Coverage, lines / branches             99.87% / 99.64%       99.88% / 99.65%
Mutants, all / control                 93.3% / 80%           93.3% / 80%
=====================================  ====================  ====================

Hold at FF in func is +4.5 ps, 0.2 ps below release 1.0's. The path is
untouched by the ECO: scan_in[3] to the first flip-flop of chain 3,
u_queue_mgr.ring_q[12][36], whose clock now arrives 1.4 ps later at FF
because the new flip-flops load the clock leaves and their nets were
routed again. It was left as it is, since a hold buffer there would change
a port path that the ECO does not otherwise touch.

The worst setup path at SS is release 1.0's and is unchanged, 25 gates from
u_queue_mgr.count_q[34][0] to u_sched.second_q[44]:

::

    u_queue_mgr.count_q[34][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    0.3813
    _44201_/Y (AND2x2_ASAP7_75t_L)                                 0.4219
    ...
    _50463_/Y (OA21x2_ASAP7_75t_SL)                                1.1633
    u_sched.second_q[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)            1.1669
    slack (MET)                                      R1 0.0434     S7 0.0433

The worst path through the loan pick comes next at SS, 23 gates from VC
24's count through its request and the round robin to VC 25's owed count
(review row E2):

::

    u_credit.count[120]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)            0.4118
    eco1_048620/Y (AND2x2_ASAP7_75t_SL)                            0.4533
    eco1_048636/Y (AND4x2_ASAP7_75t_SL)                            0.6429
    eco1_049071/Y (AND5x2_ASAP7_75t_SL)                            0.8226
    eco1_063076/Y (AO221x1_ASAP7_75t_L)                            1.1507
    slack (MET)                                                    0.0477

The worst hold path at FF in func is the same in both, from the scan_in[3]
port to u_queue_mgr.ring_q[12][36] (R1 +0.0047 ns, S7 +0.0045 ns), with the
clock uncertainty of 8 ps and a library hold time of 5.4 and 5.3 ps.

The release run R3 (``signoff run signoff/rxb_eco1.toml --release``, commit
1bc08e0) then gave SIGNOFF PASS under the release bars with
31 checks passed, antenna, levels and faults not applicable. Its rebuilt
check held release 1.0's abstract and release 1.1's committed Liberty views
to those built from run E1 (4 of 4), and its record check found all 20
figures within 2% of S7's:

::

    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  frozen       6 of 6 items passed, 370 s
    PASS  slack        36 of 36 items passed, 427 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxb_eco1: 31 passed; not applicable: antenna, levels, faults

After R3, the ECO's bench gained the directed loan phases MC12 to MC15 in
its loans run (test plan, section 8); the release runs did not include
them.

5 Not Run
=========

- ``make signoff`` from a clean checkout was not run for release 1.1: the
  ECO layout, S7 and the project's checks were made in the working build,
  on release 1.0's routed database that the same build had made (run 11,
  rebuilt byte for byte in R1).
- The planted faults of ``make eco-bench-cases`` ran together only on the
  final bench, after the release runs (commit 06ca601, 13.5 minutes): all
  22 entries fail their runs, and two expected lines were updated there.
- The bench's strict-turn run over all 32 VCs fails on the patched copy
  (3,191 of 3,200 flits in) and is a listed miss.
