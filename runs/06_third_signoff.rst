..
   ===========================================================================
   06_third_signoff.rst : first recorded whole sign-off run
   ===========================================================================

###################################
Run S3: First Recorded Sign-off Run
###################################

The whole sign-off command ran with ``--record`` on the routed database and
GDS of run 07, at commit 8870599, whose flow inputs equal those of 956f263.
It took 36 minutes at eight jobs and wrote runs/signoff.csv. The verdict was
SIGNOFF FAIL with 28 checks passed and one failed. The failing lines are
given below.

::

   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row rxb:record: remove the row
         note: 16 figures were written to runs/signoff.csv, not compared

The only failure is the pending row that stood for the missing record, so
the row was removed. Every other check passed, the three outline goals of
the locked limits among them (die 249.318 x 167.400 um, 41,735.8 um2).

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Setup slack, func SS/TT/FF     +56.2 / +205.1 / +273.9 ps
Hold slack, func SS/TT/FF      +24.3 / +15.3 / +9.4 ps
Setup slack, shift SS          +603.8 ps
Clock latency, skew, slew      297 ps, 74.4 ps, 50.9 ps (sign-off's own)
Port skew                      59.2 ps
Power (workload, TT)           131.1 mW, of which 106.5 mW SRAMs (estimate)
IR drop                        2.46% (17.2 mV), the worse rail
DRC                            0 (139,338 stock markers, as for a stock block)
Router violations              0
Wire length                    516 mm
Lines and branches covered     99.9% and 99.6%
Mutants caught                 93.3%, 80% in control logic
=============================  ==========================================

The sign-off command does not judge the specification's clock skew of
80 ps per domain in the way the project's clock report does. That report
still failed on this layout (clk_core 97.2 ps at SS with the derates,
scan_clk 129.1 ps in shift), so the layout was not closed. Run 08 rebuilds
the clock tree for it.
