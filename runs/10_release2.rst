..
   ===========================================================================
   10_release2.rst : release 2.0 in the smaller outline, runs 20 to 22
   ===========================================================================

###########################################################
Runs 20 to 22, S20 to S22: Release 2.0 in a Smaller Outline
###########################################################

Release 2.0 implements release 1.1's function in a die of 231.012 x 155.520
um (35,927.0 um\ :sup:`2`), against 249.318 x 167.400 um (41,736
um\ :sup:`2`) for releases 1.0 and 1.1. The outline and its derivation are
in the RXB Receive Buffer Specification, section 13.8. The sources are
release 1.1's with one more patch, ``rxb2/rtl.patch``, and ``make rxb2-gds``
builds the layout with release 1.0's stage scripts, ``flow/rxb2.tcl`` read
after ``flow/settings.tcl`` and the pin table ``flow/pins_rxb2.tbl``. Every
run below was made on this machine. Timing is at SS with 5% OCV, the flow's
figures after extraction and the sign-off runs' from their own extraction.

1 Synthesis
===========

Release 2.0 is synthesized as a new base, with clock gating in every unit.
ECO 1 synthesized the credit unit without gating only so that its new
registers could hang on existing clock leaves, and a new layout has no such
need. Synthesis inferred 1,224 clock gates, against 1,222 for release 1.0's
RTL. The figures are given below.

=========================  ==============  ==============
Figure                     Release 1.1     Release 2.0
=========================  ==============  ==============
Cells after synthesis      43,510          43,449
Registers                  10,714          10,714
Cells at sign-off          43,347 (S7)     43,340 (S22)
=========================  ==============  ==============

2 Run 20: First Layout
======================

Run 20 was made before release 2.0's first commit, with the files of commit
fea6a23 less the four strap pairs of section 3. It placed with +36.9 ps setup and 57.3% utilization, and its first
global route left 5 tracks of overflow on 5 gcell edges, all at the pool
row's edge, where the report's routes are not kept. The scheduler's
candidate path from ``u_queue_mgr.count_q`` to ``u_sched.second_q``, the
worst of release 1.1, held +80.2 ps at placement, with the queue manager
and the scheduler placed together around the link macros. The clock tree
gave +6.8 ps (the reset gate's port path, rst_core_n to host_valid), and
routing ended with no router violation, +19.0 ps setup and +9.9 ps hold.

The whole sign-off run S20 on run 20 failed two checks of 30:

::

    FAIL  ir           1 of 2 items passed, 1338 s
            fail drop/VSS: 4.182 % (at most 3), 29.3 mV at u_queue_mgr.g_link[1].u_link.u_macro (119.902, 34.464)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rxb2: run once with --record, and commit it

The record check only asked for a first recorded run. The drop check found
a fault of the grid. A link macro is 8.36 um wide, one and a half M7
pitches, and link macro 1 met a single VSS strap, which carried its 4 mW
alone. The drop estimate on the placed layout (``make rxb2-ir-estimate``),
written after S20, read 3.83% on both rails at the two link macros (VDD on
macro 0, VSS on macro 1), so it tracks the sign-off check within 0.4
points here.

3 Run 21: Straps Over the Link Macros
=====================================

Run 21 adds four pairs of M7 straps, of the regular width, midway between
the regular ones across both link macros, from 107.472 um. The first try
drew eight pairs, since the strap command counts pairs, and the layer
report read 31.1% of M7's tracks, over the 30% limit. With four pairs the
share is 28.6%, and the estimate reads 2.12% (VDD) and 1.53% (VSS), both on
the placed layout and after the tree.

The whole sign-off run S21 with ``--record`` on run 21 gave SIGNOFF PASS, 29
checks, with the drop at 2.00% (VSS). Its hold slack at FF was +2.8 ps in
shift (+4.2 ps in func), below release 1.1's +4.5 ps, on one path only:

::

    Startpoint: scan_in[6] (input port clocked by scan_clk)
    Endpoint: u_queue_mgr.count_q[11][6]$_DFFE_PP_ (SI)
    slack 0.0028 at FF; every other hold path at FF 10.0 ps or more

The port's minimum input delay of 0 counts from the clock's mean arrival,
and chain 6's first flip-flop is clocked about 30 ps after it. The flow
repairs hold in func mode alone and read this path at +5.2 ps.

4 Run 22: Delay at the Chain Heads
==================================

Run 22 (commit 1c4d005) puts a BUFx2_ASAP7_75t_R after each scan input's
port buffer, and holds both through repair. A first try that did not hold
them lost the delay buffer to setup repair, which also made the port buffer
a BUFx2, and read -2.1 ps at route. Held, the scan_in[6] path reads +18.1
ps at FF in the flow. Placement is that of runs 20 and 21 up to stitching.
Its global route read +9.3 ps setup and +7.2 ps hold with the flow's
estimates, and used 22.5% of M4's and 23.1% of M6's resources over the die,
the most of any layer, with no congested gcell edge in the final report
(the first routes had overflowed on 5,330 edges before the router's own
repair). Detailed routing ended with no violation.

The whole sign-off run S22 with ``--record`` on run 22 (commit 1c4d005 with
its views) gave SIGNOFF PASS, 29 checks passed, with frozen, antenna,
levels, faults and record not applicable, and wrote release 2.0's 19
figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS rxb2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +30.0 ps in func and +600.1 ps in shift at SS, and hold +25.0 ps at
SS and +8.1 ps at FF in both modes. The static drop is 2.05% (14.3 mV) on
VSS and 1.80% (12.6 mV) on VDD, with the worst points at the link macros.
DRC shows no marker outside the classes that stock blocks break, the
router's checker none, and LVS passes. The project's own checks on run 22
(make signoff's list, run one by one) all pass, and so do their bad cases;
the routed netlist is proved equal to the patched RTL (``make
rxb2-equiv-final``, EQUIVALENT).

The placement-stage figures of the three runs are given below. The grid's
straps and the chain heads' buffers come in after global placement, so the
placement itself is the same in all three.

=====================================  ===============  ===============  ===============
Figure at placement                    Run 20           Run 21           Run 22
=====================================  ===============  ===============  ===============
Setup at SS, ideal clocks (ps)         +36.9            +36.9            +36.9
Global route overflow                  5 tracks         5 tracks         5 tracks
Cells and macros over the core         57.3%            57.3%            57.3%
Cells over the band's row area         56%              56%              56%
Drop estimate, placed, VDD / VSS       3.83% / 3.83%    2.12% / 1.53%    2.12% / 1.53%
Drop estimate after the tree           3.83% / 3.83%    2.12% / 1.53%    2.12% / 2.09%
=====================================  ===============  ===============  ===============

The release run R4 (``signoff run signoff/rxb2.toml --release``) on commit
50739da, which holds run 22's flow, views and S22's record, gave SIGNOFF
PASS with 30 checks and the record check within its bounds for all 21
figures:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxb2: 30 passed; not applicable: frozen, antenna, levels, faults

Run R5 was ``make signoff`` from a clean checkout of commit 50739da, with an
empty build folder and an empty HOME. It rebuilt run 22 to the same DEF and
views (the GDS differs only in its time stamps), gave SIGNOFF PASS with 30
checks and the record within its bounds, passed every project check and bad
case, and proved the routed netlist EQUIVALENT, in 44 minutes. Of its 98
figures, only the simulator's run time and the mutant score differ from
S22's: the mutants check there counts the reset-gate bench that was added
after S22 (test plan, section 9), 28 of 30 against 27.

5 Comparison
============

The table below gives release 2.0 (S22 on run 22) against release 1.1 (S7
on run E1) and the first layouts. A dash means the run did not give the
figure.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.1     Run 20, S20     Run 21, S21     Run 22, S22
=================================  ==============  ==============  ==============  ==============
Die (um2)                          41,735.8        35,927.0        35,927.0        35,927.0
Setup, func, SS (ps)               +43.3           +29.2           +34.8           +30.0
Setup, shift, SS (ps)              +605.4          +580.5          +556.1          +600.1
Hold, SS (ps)                      +11.6           +32.3           +18.4           +25.0
Hold, FF (ps)                      +4.5            +9.1            +2.8            +8.1
Static drop, worse rail            2.46%           4.18% (fail)    2.00%           2.05%
M7 / M6 track share                26.2% / 16.8%   26.1% / 16.8%   28.6% / 16.8%   28.6% / 16.8%
Power at TT (mW)                   132.3           132.1           132.1           132.2
Placed cells                       50,705          49,990          49,945          50,117
Cell area (um2)                    8,761           8,660           8,657           8,657
Chains (flip-flops)                1,054 to 1,196  1,066 to 1,072  1,066 to 1,072  1,066 to 1,072
Router and DRC violations          0               0               0               0
=================================  ==============  ==============  ==============  ==============

6 Worst Paths of Run 22
=======================

The worst setup path at SS in S22 starts at the host_ready port, whose
budget is 450 ps, and ends at a counter of the register file (FLITS_OUT
counts each host transfer):

::

    Startpoint: host_ready (input port clocked by clk_core)
    Endpoint: u_regs.counter_q[63]$_DFF_P_
                                  0.4500    0.7263 ^ input external delay
         1    4.5008    0.0275    0.0109    0.7371 ^ host_ready (in)
         2    1.2975    0.0156    0.0405    0.7777 ^ input54/Y (BUFx4_ASAP7_75t_R)
         ...
         1    0.6035    0.0135    0.0215    1.1403 ^ _055507_/Y (AND2x2_ASAP7_75t_L)
                                            1.1703   data required time
                                           -1.1403   data arrival time
                                            0.0300   slack (MET)

Next come a loan pick of the credit unit (u_credit.loans to u_credit.owed,
+31.5 ps) and the occupancy average (+31.9 ps). The scheduler's candidate
path from u_queue_mgr.count_q to u_sched.second_q, the worst of release
1.1, is not among the fifteen worst paths that S22 reports at SS.

The worst hold path at FF is a scan link in the queue manager, whose
capturing flip-flop hangs on another leaf and clock gate, 32 ps later:

::

    Startpoint: u_queue_mgr.ring_q[19][34]$_DFFE_PP_ (clocked by clk_core)
    Endpoint: u_queue_mgr.ring_q[19][9]$_DFFE_PP_ (clocked by clk_core)
                        0.0051    0.0002    0.1478 ^ u_queue_mgr.ring_q[19][34]$_DFFE_PP_/CLK
         2    1.0690    0.0150    0.0333    0.1811 v u_queue_mgr.ring_q[19][34]$_DFFE_PP_/QN
                        0.0150    0.0001    0.1812 v u_queue_mgr.ring_q[19][9]$_DFFE_PP_/SI
                        0.0060    0.0002    0.1796 ^ u_queue_mgr.ring_q[19][9]$_DFFE_PP_/CLK
                                            0.1730   data required time
                                            0.0081   slack (MET)

The scan-input port paths, which set hold in releases 1.0 and 1.1 and in
S21, are not among the ten worst hold paths that S22 reports at FF; the
flow's extracted timing of run 22 reads +18.1 ps on scan_in[6] in func.

7 Not Run or Not Judged
=======================

- The drop estimate before routing is the project's own (``flow/ir.tcl``).
  The sign-off drop check on the placed DEF stops with "extraction found no
  routed net", so sign-off judges the routed layout alone.
- The strict-turn case over 32 VCs still takes 3,191 of 3,200 flits. The
  bench is locked, and release 2.0's function is release 1.1's, so the row
  ``strict_turns`` of ``signoff/pending`` stands for release 2.0 as well.
- The locked bench starts the RTL from zeros and has no test that fails
  without the RTL patch's reset gate, and S22's draw left the mutant that
  holds the gate open a survivor. The reset-gate bench of commit 0940dab,
  run as an extra bench after S22, fails on ECO 1's RTL without the gate
  (``make rxb2-reset-gate-case``) and catches that mutant, which the function
  run F1 and run R5 show (28 of 30 mutants). An earlier text of this list
  said that no test failed without the gate and that no such mutant was
  drawn; both were written after that bench and were wrong.
