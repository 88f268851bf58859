..
   ===========================================================================
   12_release31.rst : release 3.1, run 34 and its release runs
   ===========================================================================

############################################
Run 34, S34: Release 3.1, Release 3.0 Again
############################################

Release 3.1 is release 3.0's function, RTL, clocks, constraints, outline
and pins, laid out again as run 34. It supersedes release 3.0, which passed
its whole sign-off run S33 but failed two things at its release: the
mutants bar by the main testbench alone (release run R6), and the project's
own proof of the routed netlist against the RTL (run R7). Every run below
was made on this machine. Timing is at SS with 5% OCV, the flow's figures
after extraction and the sign-off run's from its own extraction.

1 Miss 1: Mutants by the Main Testbench
=======================================

At a release only the main testbench counts for mutants, and release 3.0's
caught 25 of 30 against the bar of 26 (R6). The run F3 below repeated that
on run 34's sources with the mutants check and the main testbench alone
(the extra benches left out of a copy of the configuration in the build
folder, not committed), and found the same five survivors:

::

    FAIL  mutants      1 of 2 items passed, 301 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The cause is that the main testbench never sets AVG_SHIFT to 1, 2, 3, 5 or
7, where survivors 3, 21 and 23 of the restructured average sit, and never
reads host_valid and in_credit while rst_core_n is low between two clock
edges, which is all that survivor 9 (test_mode stuck at 1 in the reset
gate) changes. The fifth survivor (0) is the carry into bit 9 of the
BANK_HOLDS counter, which never counts.

The fix is a twelfth run of the main testbench, ``shifts_and_reset_edges``,
added by ``rxb3/bench.patch`` after ECO 1's bench patch (RXB Test Plan,
section 11). It sets every AVG_SHIFT from 0 to 8 and 11 and holds the
average to the exact recursion, drops each reset between two edges with
its gated outputs read before the next, and makes an access in the first
cycle after each reset. It takes 0.7 s, and the twelve runs 4.3 s. Repeated
with the twelfth run, survivors 3, 9, 21 and 23 each fail, and on release
2.0's sources the run's cfg reset part fails for every AXI4-Lite ready and
valid output (``make rxb3-bench-case``). The same check with the twelve
runs (F4) caught 29 of 30 and 17 of 20 in control logic, and the release
run R11 gives the same figures with the extra benches left out, as a
release does:

::

    PASS  mutants      2 of 2 items passed, 1084 s
            note: survivor 0 (all): ../../var/cache/rxb/build/rxb3/src/rtl/rxb_regs.sv:160: 'carry &= value[4 * k + b]' stuck at 0 ...

Survivor 0 stands as reasoned in the RXB Test Plan, section 11.3: a bank
hold needs 768 slots full and the block holds at most 764 flits.

2 Miss 2: Proof of the Routed Netlist
=====================================

Run 33's routed netlist ended INCONCLUSIVE against the patched RTL, because
synthesis put six clock gates for ``u_regs.rdata_q`` and
``u_regs.read_error_q`` (33 flip-flops) on clk_cfg, behind the divider's
clock gate (run record 11, section 8). The checker's own report named
exactly those flip-flops as the ones whose next states it refuted while
following synthesis's gating. Release 3.1's synthesis leaves them with a
load enable and no clock gate (RXB Receive Buffer Specification, sections
10 and 17.1). No inferred clock gate in run 34's synthesized netlist takes
its clock from cfg_clk, the divider gate's output, and the unchanged job
proves each netlist of run 34 against the patched RTL:

=====================  ===========================  ========  ==========
Netlist of run 34      Target                       Wall      Verdict
=====================  ===========================  ========  ==========
Synthesized            ``make rxb3-equiv-synth``    9.9 s     EQUIVALENT
Placed                 ``make rxb3-equiv-placed``   11.8 s    EQUIVALENT
Routed                 ``make rxb3-equiv-final``    10.5 s    EQUIVALENT
=====================  ===========================  ========  ==========

CI proves the placed netlist against the RTL again, as for releases 1.0 to
2.0, in place of the sign-off command's proof of the placed netlist against
the synthesized one. Power on the workload at TT is 158.4 mW in S34 against
158.7 mW in S33. The 33 flip-flops now clocked in every clk_cfg cycle are
lost in the difference between two layouts.

3 Run 34: Layout
================

Run 34 (commit f9aaf22) ran release 3.0's floorplan, grid, clock trunk,
settings and pin table on the new netlist. Synthesis gave 47,497 cells and
10,938 registers (run 33: 48,428 and 10,938). It placed with 0.0 ps of
setup slack, no failing endpoint and +30.4 ps of hold, 9.3% SLVT and 58.8%
of the core, with 8 tracks of overflow on 8 gcell edges at the end of the
placement's global route, at the pool row's edge as in run 33 (6 on 6).
After the tree it read +28.1 ps setup and +10.0 ps hold, and after routing
+22.9 ps and +8.4 ps, with no router violation, 9.4% SLVT and 61.9% of the
core. Cells and taps fill 60.8% of the band's rows at placement and 68.4%
routed. The drop estimate reads 2.55% (VDD) and 1.84% (VSS) placed, and
2.55% and 1.90% after the tree. No ECO stage was needed.

The whole sign-off run S34 with ``--record`` on run 34 (commit bcc7f5d,
which holds run 34's views) gave SIGNOFF PASS, 29 checks passed, with
frozen, antenna, levels, faults and record not applicable, and wrote
release 3.1's 19 figures to ``runs/signoff.csv``, in 24 minutes:

::

    PASS  slack        36 of 36 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  clocks       13 of 13 items passed, 1262 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxb3: 29 passed; not applicable: frozen, antenna, levels, faults, record

4 Comparison
============

The table below gives release 3.1 (S34 on run 34, and the project's own
checks on run 34) against release 3.0 (S33 on run 33).

=================================  ==============  ==============
Figure                             Release 3.0     Release 3.1
=================================  ==============  ==============
Cells after synthesis (sign-off)   48,418          47,487
Cells, routed                      55,438          54,988
Cell area, routed                  9,463 um2       9,423 um2
Band fill, routed                  68.7%           68.4%
SLVT share                         16.1%           9.4%
Setup, func, SS                    +25.4 ps        +29.4 ps
Setup, shift, SS                   +374.1 ps       +456.8 ps
Hold, func, SS                     +25.3 ps        +23.0 ps
Hold, shift, SS                    +19.5 ps        +23.0 ps
Hold, FF, both modes               +8.4 ps         +7.8 ps
Reset bound, rst_core_n            +109.8 ps       +68.2 ps
clk_core skew / insertion, SS      60.3 / 287.6    68.6 / 294.8 ps
clk_cfg skew / insertion, SS       50.8 / 290.1    45.7 / 279.1 ps
Static drop, VSS / VDD             2.26% / 2.15%   2.27% / 2.16%
Grid share of M7 / M6 tracks       28.6% / 16.8%   28.6% / 16.8%
Power, TT                          158.7 mW        158.4 mW
Wire length                        542,132 um      543,329 um
Chains                             1,092 to 1,094  1,092 to 1,094
Mutants, main testbench alone      25 of 30        29 of 30
Coverage, main testbench alone     99.9% / 99.5%   100% / 99.8%
=================================  ==============  ==============

Hold at FF is 0.6 ps below release 3.0's. The worst hold path at FF in
both releases is a scan link between two flip-flops of the queue manager on
different clock leaves, with no cell between them. The flow's hold repair
keeps a margin of 10 ps at global-route estimates, and detailed routing
moves these links by a few picoseconds either way: the flow read run 33 at
+7.8 ps and S33 at +8.4 ps, and run 34 at +8.4 ps and S34 at +7.8 ps. The
limit is 0 with the 8 ps hold uncertainty already in the figure, so no ECO
stage was run for it.

The reset bound rst_core_n to host_valid is +68.2 ps against +109.8 ps,
315 ps of the 383 ps that the bound leaves inside the block. It was not
judged further, since it meets with margin in both.

5 Worst Paths of S34
====================

The worst setup path at SS in func mode runs inside the register file's
counters, from ``u_regs.counter_q[128]`` to ``counter_q[159]``, through the
carry of one 32-bit counter (S33's ran from the host_ready port to the
FLITS_OUT counter, +25.4 ps):

::

     5    4.1570    0.0694    0.1087    0.3859 v u_regs.counter_q[128]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3    2.3969    0.0457    0.0301    0.4160 ^ _075949_/Y (NOR2x1_ASAP7_75t_L)
     ...
     6    4.1360    0.0468    0.0582    0.7940 v _076006_/Y (OR5x1_ASAP7_75t_SL)
     3    1.9298    0.0311    0.0511    0.8451 v _076017_/Y (OR5x1_ASAP7_75t_SL)
     5    3.5000    0.0251    0.0386    0.8837 v _076019_/Y (OR2x2_ASAP7_75t_L)
     2    1.4554    0.0234    0.0405    0.9242 v _076024_/Y (OR3x1_ASAP7_75t_L)
     1    0.5853    0.0146    0.0535    0.9777 ^ _076027_/Y (XOR2x2_ASAP7_75t_R)
     1    0.5461    0.0135    0.0221    0.9999 ^ _076028_/Y (AND2x2_ASAP7_75t_L)
                    0.0135    0.0000    0.9999 ^ u_regs.counter_q[159]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        1.0293   data required time
                                        0.0294   slack (MET)

The worst hold path at FF, in both modes, is the scan link from
``u_queue_mgr.ring_q[9][27]`` to ``ring_q[0][0]``, whose capture clock
arrives 36 ps after the launch clock:

::

                    0.0050    0.0002    0.1663 ^ u_queue_mgr.ring_q[9][27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.1817    0.0157    0.0338    0.2001 v u_queue_mgr.ring_q[9][27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                    0.0157    0.0001    0.2002 v u_queue_mgr.ring_q[0][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                    0.0071    0.0007    0.2027 ^ u_queue_mgr.ring_q[0][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.2107   clock uncertainty
                             -0.0224    0.1883   clock reconvergence pessimism
                              0.0042    0.1925   library hold time
                                        0.0078   slack (MET)

6 Release Run and Clean Runs
============================

The release run R11 (``signoff run signoff/rxb3.toml --release``) on
commit 1aa9358, which holds run 34's flow and views, S34's record, the
twelfth run and the pending list without release 3.0's two rows, gave
SIGNOFF PASS with 30 checks, the record check within its bounds for all 21
figures and the rebuilt check equal for all eight views, in 22 minutes:

::

    PASS  gatesim      24 of 24 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxb3: 30 passed; not applicable: frozen, antenna, levels, faults

Run R12 was ``make signoff`` from a clean checkout of commit 1aa9358,
with an empty build folder and an empty HOME. It rebuilt run 34 to the
same DEF and views, gave SIGNOFF PASS with 30 checks and the record within
its bounds (21 of 21), and passed every project check and its bad case
(SLVT, layers, track shares, scan shift through all ten chains, the
four-state power-on run, clock insertion and skew at every corner, the
floorplan check, the drop estimate), the footprint check and its bad case,
the AXI4-Lite gate bench's and the twelfth run's failing cases on release
2.0's sources, and the proof of the routed netlist (EQUIVALENT), exit 0 in
36 minutes:

::

    SIGNOFF PASS rxb3: 30 passed; not applicable: frozen, antenna, levels, faults
    rxb3-footprint-case: the check fails on its bad input as it must
    rxb3-axi-reset-gate-case: the check fails on its bad input as it must
    rxb3-bench-case: the check fails on its bad input as it must
    real    36m8.990s

Run R13 was ``make signoff-1.1`` from a clean checkout of commit 0467af8,
with an empty build folder and an empty HOME, the run that release 3.0's
R10 left without a verdict. It rebuilt ECO 1's layout, gave SIGNOFF PASS
with 31 checks (antenna, levels and faults not applicable) and the record
within its bounds (20 of 20), with setup +43.3 ps, hold +4.5 ps at FF and
132.3 mW, as in S7, proved ECO 1's routed netlist EQUIVALENT to its
patched RTL and passed ECO 1's own checks, exit 0 in 25 minutes. The
commits after 0467af8 change only release 3.x's bench patch, design file,
make targets, pending rows and documents, none of which ECO 1's build
reads. A run of the same target on commit 87e9498 in an earlier session
ended with exit 0 as well, but its logs were lost with that machine, and
it is not counted.

Runs R14 and R15 were ``make signoff-2.0`` and then ``make signoff-1.0``
in one clean checkout of commit 667e3ba, with an empty build folder and an
empty HOME, after the synthesis script's release 3.x rule and the release
number in the synthesis stage's hash (commits 37f1326 and f9aaf22).
``make rxb2-synth`` and ``make synth`` at commit 87e9498 and at this
release's commits had given netlists equal byte for byte. R14 gave SIGNOFF
PASS with 30 checks and the record within its bounds (21 of 21), setup
+30.0 ps and hold +8.1 ps as in S22, proved release 2.0's routed netlist
EQUIVALENT and passed every project check and bad case, exit 0 in 27
minutes. R15 gave SIGNOFF PASS with 30 checks and the record within its
bounds (18 of 18), setup +43.4 ps and hold +4.7 ps, and passed every
project check and bad case, exit 0 in 23 minutes.

Commit 8b913dd corrected lines 5 and 6 of release 3.1's two hand-off
constraint views, which named release 1.0's constraints instead of
``constraints/rxb3/`` (the views' content, the constraints and the layout
are unchanged; the Liberty models rebuilt from the corrected copies are
equal byte for byte). Commit 58f6308 before it changed only the interface,
the specification and the integration notes. The release run R16
(``signoff run signoff/rxb3.toml --release``) on commit 8b913dd gave
SIGNOFF PASS with 30 checks, the rebuilt check equal for all eight views,
the record within its bounds (21 of 21) and mutants 29 of 30 and 17 of 20
by the main bench, with setup +29.4 ps and hold +7.8 ps, in 41 minutes:

::

    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 1286 s
    PASS  sdc          21 of 21 items passed, 2375 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxb3: 30 passed; not applicable: frozen, antenna, levels, faults

Run R17 was ``make signoff`` from a clean checkout of commit de53c9f
(8b913dd and the record of R16), with an empty build folder and an empty
HOME. It rebuilt run 34 to the same DEF and views (the two constraint views
with the corrected header), gave SIGNOFF PASS with 30 checks and the record
within its bounds (21 of 21), passed every project check and bad case, the
footprint check and the failing cases of the AXI4-Lite gate bench and the
twelfth run, and proved the routed netlist EQUIVALENT, exit 0 in 64
minutes:

::

    SIGNOFF PASS rxb3: 30 passed; not applicable: frozen, antenna, levels, faults
    check-handoff-sdc-case: the check fails on its bad input as it must
    rxb3-footprint-case: the check fails on its bad input as it must
    rxb3-bench-case: the check fails on its bad input as it must
    real    63m38.118s

The script's change also reaches the other releases' hand-off: ``make
rxb2-views``, ``make views`` (release 1.0) and ``make eco-views`` (release
1.1) in the working checkout wrote their committed views again equal byte
for byte, release 2.0's constraint views with their header line unchanged
(``constraints/``).

CI (``.ci/run``) on a clean checkout of de53c9f, with an empty build folder
and an empty HOME, passed in 25 minutes.

7 Not Run or Not Met
====================

- Hold at FF is +7.8 ps against release 3.0's +8.4 ps (section 4). No ECO
  stage was run for it.
- The twelfth run's weaknesses are listed in the RXB Test Plan, section
  11.3.
- The allocator's assertion ``freed_slot_was_used`` fails at time 0 when
  the RTL starts from random register values, before the reset acts (RXB
  Test Plan, section 11.3). The RTL is frozen, and no sign-off check starts
  the RTL that way.
