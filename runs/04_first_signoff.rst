..
   ===========================================================================
   04_first_signoff.rst : first whole sign-off run
   ===========================================================================

###########################
Run S1: First Sign-off Run
###########################

The whole sign-off command ran on the routed database and GDS of run 06
(commit 4e62a16), in 49 minutes at eight jobs. The verdict was SIGNOFF FAIL,
with 23 checks passed. The lines below are from its report.

::

   fail   structure    2 constant outputs not listed: axi_bresp[0], axi_rresp[0]
                       41 unread inputs not listed: axi_arprot[0] ... and 36 more
   fail   crossings    other/rst_core_n: matches no crossing that an earlier entry has not taken
   fail   drc          rule/V1.S.3: 91 markers; rule/V6.S.1-2-3: 37149 markers
   fail   slack        output_hold/shift/SS: -0.12215 ns, scan_clk to cfg_clk (TT -0.1017, FF -0.0921)
   fail   electrical   port_buffers: scan_out[0], scan_out[1] meet logic with no buffer
   error  record       runs/signoff.csv has no row for rxb

The figures that passed are given below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Setup slack, func SS/TT/FF     +36.8 / +176.5 / +248.5 ps
Hold slack, func SS/TT/FF      +21.5 / +12.7 / +8.2 ps
Setup slack, shift SS          +603 ps
Clock latency, skew, slew      295 ps, 66 ps, 40.4 ps (sign-off's own)
Power (workload, TT)           131.1 mW, of which 106.5 mW SRAMs (estimate)
IR drop                        2.46% (17.2 mV), VSS the worse rail
Router violations              0
Wire length                    515 mm
Lines and branches covered     99.7% and 99.3%
Mutants caught                 90% of 30, 80% of 20 in control logic
=============================  ==========================================

The worst setup path in func at SS runs from host_ready (450 ps outside
delay) through the flit-out event into the 32-bit FLITS_OUT counter, with
36.8 ps to spare. The worst hold path at FF is a scan connection inside the
register block, with 8.2 ps.

The causes and fixes are these:

- structure: the response bit 0 is constant because only OKAY and SLVERR are
  answered, and the unread inputs are the AXI protection attributes, the
  write-data bits that no register has, the sequence number and the two
  source-group bits that 16 buckets leave out of the hash. Each is listed
  under ``[[allow]]`` with its reason.
- crossings: the shift-mode entry for the resets matched nothing, because the
  sign-off does not search shift mode. It was removed.
- slack: cfg_clk was timed in shift as a data output against scan_clk's mean
  arrival. It is now a forwarded clock in shift, as in func.
- drc V6.S.1-2-3: the core grid's via stacks to the M7 straps had no cut
  pitch, so V6 cuts stood 34 nm apart against 45. The grid now gives them one.
- drc V1.S.3: signal V1 cuts in cells stand diagonally next to the end cuts
  of the grid's V1 arrays under the M7 straps. The router does not see the
  rule, which is not in the technology LEF.
- electrical: the stitching tied scan_out to the chains' last flops with no
  port buffer. It now adds one on every scan_out port.
- record: the next whole run records its figures.

The deck ran on 85 of the die's 425 windows, as the command samples them, so
the DRC counts are of those windows only. The SRAMs have no layout, and DRC
and LVS take them as their LEF pins.

A partial run (F1) with the fixed constraints and allowances then judged the
same layout of run 06. Structure, crossings, slack, sdc, exceptions,
constrained and clocks passed, and electrical failed only on the scan_out
buffers, which that layout still lacks.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   PASS  slack        36 of 36 items passed
