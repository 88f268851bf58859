..
   ===========================================================================
   05_second_signoff.rst : layout fixes and the second sign-off run
   ===========================================================================

###################################
Runs 07 and S2: Grid Vias and Ports
###################################

Run S1 left three layout findings, and run 07 answers them.

- V6.S.1-2-3: the core grid's stacks from the M1 rails to the M7 straps now
  have a cut pitch of 0.078 um on every cut layer, so a rail and strap
  crossing has 7 cuts a layer in place of 15. V6 cuts stand 46 nm apart (45
  required), and V1 to V4 have 54 to 60 nm gaps.
- V1.S.3: the stack's M2 stopped 5 nm past the outer V1 cuts, which the deck
  takes as no end cap. An M2 box as wide as the strap is added over each of
  the 12,523 rail V1 arrays, so the outer cuts get a 29 nm end cap and their
  diagonal neighbours fall under the 27 nm rule.
- port_buffers: stitching now puts a BUFx4 in front of every scan_out port,
  in the bottom row under its pin.

The table below compares the routed runs.

====================  ==========  ==========
Figure                Run 06      Run 07
====================  ==========  ==========
Setup WNS at SS       +33.7 ps    +50.3 ps
Hold WNS              +8.3 ps     +8.2 ps
Cells                 48,378      48,475
Cell area             8,428 um2   8,434 um2
Router violations     0           0
clk_core insertion    327.2 ps    329.9 ps
clk_core skew at SS   66.7 ps     67.6 ps
Same, with derates    96.1 ps     97.2 ps
====================  ==========  ==========

The whole sign-off run S2 on run 07, with ``--record``, had not ended when
the session closed, so it has no verdict and wrote no record. The checks it
had reported all passed: lock, design, bench, coverage, mutants, gatesim,
size, structure, equiv, rtl, crossings, placement, macros, grid, routing,
power, ir (VSS 2.46%, VDD 1.70%), lvs, corners, parasitics and slack (36 of
36 items). The DRC deck ran on all 85 of its windows with no marker of
V6.S.1-2-3 or V1.S.3, and electrical's port_buffers item passed; both checks
then failed only on the pending rows that no longer had anything under them,
which were removed. The remaining checks (clocks, sdc, exceptions,
constrained, goals and record) had not reported.
