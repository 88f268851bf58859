..
   ===========================================================================
   08_final_layout.rst : back-off fix, held port buffers, sign-off run S6
   ===========================================================================

##################################################
Runs 09 to 11, R1 and R2: Back-off Fix and Release
##################################################

The back-off fix (a settings_valid flag that holds the back-off levels and
hold decisions at 0 until the cfg thresholds have taken their reset after
power-on) changed the RTL for the first time since its freeze. Synthesis
gave 41,624 cells and 10,576 registers, against 41,656 and 10,575. Three
layouts followed before the block closed again.

- The first routing of the new RTL, at commit 9812cc2, was not kept.
  Placement had put the clk_cfg clock gate at the east end, near its
  registers and 185 um from the trunk, and the delay buffer at the corner
  drove that wire. clk_cfg insertion rose to 430 ps at SS, over its 420 ps
  limit, and hold read -0.2 ps.
- Run 09 (commit 64ac6b5) places the gate two rows above the cfg_clk port
  buffer. The project's checks all passed on it, but the whole sign-off run
  S5 failed electrical's port_buffers on axi_wvalid: setup repair at
  placement had remapped the AND gate behind the port together with its
  buffer. S5 was stopped after 23 checks, of which the other 22 passed
  (drc, ir, gatesim, bench, coverage, rtl and lvs among them).
- Run 10 (commit e4bb1f1) holds every port buffer as placed. A partial
  sign-off run on it (electrical, slack, structure) then failed the slew
  limit on 24 pins, the worst at 370 ps against 320 ps, in func and shift.
  With its port buffer held, setup repair had left an INVx1 driving eleven
  inverters of the scan_en tree, and the flow saw no slew there because the
  func constraints hold scan_en at 0.
- Run 11 (commit 9d82459) repairs slews once more after setup repair, with
  scan_en's case analysis lifted and a fifth of each slew limit in hand. 19
  slew violations are repaired at global route.

The routed runs are compared below, with the flow's figures at SS and FF
after extraction.

==============================  ========  ========  ========  ========
Figure                          Run 08    Run 09    Run 10    Run 11
==============================  ========  ========  ========  ========
Setup WNS at SS (ps)            +50.7     +21.5     +36.2     +35.7
Hold WNS (ps)                   +4.1      +2.9      +6.3      +6.3
Cells                           47,734    48,293    47,811    47,818
Cell area (um2)                 8,400     8,441     8,422     8,423
clk_core skew, SS, derates      61.1      66.7      63.1      63.6
scan_clk skew, shift SS         69.3      66.5      74.1      74.4
clk_core insertion, SS          283.1     284.2     \-        284.7
clk_cfg insertion, SS           291.5     273.8     \-        295.7
==============================  ========  ========  ========  ========

Skew and insertion are the project's clock report, in ps with the
constraints' derates; run 10's insertion was not read.

Run R1 is ``make signoff`` from a clean checkout of commit 83327e9, whose
flow inputs equal those of run 11: every stage from synthesis, the hand-off
views, the whole sign-off run and the project's own checks with their bad
cases. Its netlist and Liberty views came out byte for byte as in run 11.
The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen,
antenna, levels and faults not applicable), the committed views among them
(rebuilt, 4 of 4). The project's own checks and their bad cases all
passed after it, and the target ended with exit 0. Run R2 is ``signoff run
signoff/rxb.toml --release`` on the same build. The command refuses ``--record`` in a release
run, so runs/signoff.csv still holds the figures of run S4 on run 08, with
which both R1 (its record check, 18 of 18 items) and R2 compare run 11's.
It gave SIGNOFF PASS under the release bars, with 30 checks passed
(frozen, antenna, levels and faults not applicable), its record check
passing 18 of 18 items and no pending row open.

The report lines of run R2 are given below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 399 s
   PASS  electrical   13 of 13 items passed, 400 s
   PASS  crossings    3 of 3 items passed, 412 s
   PASS  slack        36 of 36 items passed, 414 s
   PASS  corners      14 of 14 items passed, 415 s
   PASS  macros       11 of 11 items passed, 422 s
   PASS  bench        13 of 13 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 873 s
   PASS  routing      6 of 6 items passed, 886 s
   PASS  gatesim      18 of 18 items passed, 1065 s
   PASS  power        3 of 3 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  rtl          6 of 6 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  exceptions   3 of 3 items passed, 1791 s
   PASS  constrained  19 of 19 items passed, 1793 s
   PASS  clocks       13 of 13 items passed, 1793 s
   PASS  sdc          21 of 21 items passed, 1794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxb: 30 passed; not applicable: frozen, antenna, levels, faults

=============================  ==========================================
Figure                         Run R1 on run 11
=============================  ==========================================
Setup slack, func SS/TT/FF     +43.4 / +198.9 / +254.8 ps
Hold slack, func SS/TT/FF      +23.1 / +16.9 / +4.7 ps
Setup and hold slack, shift    +608.0 ps at SS, +4.9 ps at FF
Clock latency, skew, slew      274 ps, 28.8 ps, 27.3 ps (sign-off's own)
Port skew                      18.8 ps
Power (workload, TT)           131.9 mW, of which 106.5 mW SRAMs (estimate)
IR drop                        2.46% (17.2 mV), the worse rail
DRC                            0 (138,011 stock markers)
Wire length                    518 mm
Lines and branches covered     99.87% and 99.64%
Mutants caught                 93.3%, 80% in control logic
=============================  ==========================================

The layer report of run 11 (``build/handoff/layers.rpt``) is excerpted
below. No shape lies above M7, and the worst grid track shares are 16.8% of
M6 over a pool macro and 26.2% of M7, against 20% and 30%.

=====  ===========  =====  ===========
Layer  Signal (um)  Share  Supply (um)
=====  ===========  =====  ===========
M2        64,953.4  12.5%      6,812.5
M3        88,286.1  17.0%          0.0
M4       121,849.4  23.5%          0.0
M5        75,236.5  14.5%      6,161.3
M6       115,415.3  22.3%     12,698.5
M7        52,704.4  10.2%     14,842.7
Total    518,445.3   100%    107,646.3
=====  ===========  =====  ===========

The worst paths of release run R2 are excerpted below, from the sign-off
command's reports of func mode. The worst setup path at SS runs 25 gates
from a queue count to a scheduler register, through the bucket choice:

::

    u_queue_mgr.count_q[34][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    0.3796
    _44201_/Y (AND2x2_ASAP7_75t_L)                                 0.4202
    _44202_/Y (AND3x1_ASAP7_75t_L)                                 0.4746
    ...
    _50463_/Y (OA21x2_ASAP7_75t_SL)                                1.1616
    u_sched.second_q[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)            1.1652
    data required time                                             1.2086
    slack (MET)                                                    0.0434

The worst hold path at FF runs from the scan_in[3] port, whose budget counts
from clk_core in func mode, to the first flip-flop of chain 3:

::

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint: u_queue_mgr.ring_q[12][36]$_DFFE_PP_
    clock uncertainty                                    0.0080    0.1994
    library hold time                                    0.0054    0.2048
    slack (MET)                                                    0.0047

The whole sign-off run S8 (``signoff run signoff/rxb.toml --record`` on run
11, at commit 1bc08e0) gave SIGNOFF PASS with 29 checks passed, and its
figures replace run S4's (run 08) in runs/signoff.csv: setup +43.4 ps, hold
+4.7 ps, 41,614 synthesized cells, 518 mm of wire, 131.9 mW.

No ECO stage was written for release 1.0. Run 11 closed with no violation,
and each violation class above was fixed in the stage that caused it. ECO 1
(runs/09_eco1.rst) later changed the credit unit on this database for
release 1.1. The hold margin
at FF (+4.7 ps in func, +4.9 ps in shift) is small but positive.
