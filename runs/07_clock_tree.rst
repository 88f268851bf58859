..
   ===========================================================================
   07_clock_tree.rst : clock tree rebuilt for skew, and sign-off run S4
   ===========================================================================

#########################################
Runs 08 and S4: Clock Tree Built for Skew
#########################################

Run 07 passed every check of the sign-off command (run S3), but the
project's clock report failed the specification's skew limit of 80 ps per
domain: clk_core read 97.9 ps at SS with the constraints' derates, and
scan_clk 135.4 ps in shift. A latency map of every register and SRAM clock
pin at SS, taken after the tree stage, showed four causes.

- The derates act on the whole insertion, so about 30 ps of the figure came
  from a 330 ps tree, and every other cause was scaled with it.
- 18 clock gates from synthesis drove registers spread over 30 to 122 um.
  Their long output nets gave edges of up to 108 ps and both the earliest
  early arrival (276.5 ps) and some of the latest late ones. The builder's
  own estimate of the tree's slew was 108.2 ps because of them.
- The SRAMs hung on buffers sized like the nearest leaf buffer. A link
  memory with two 25 fF clock pins on one buffer was the latest pin of the
  domain (354.3 ps against a median of about 325 ps), and two pool halves
  were the earliest.
- The clk_cfg tree is short and its registers clocked about 60 ps before
  clk_core's median. In shift, scan_clk reaches both sets of registers, so
  that offset was added to the shift skew.

Run 08 (commit 9b86420) answers each cause in the tree stage. The clock
cells are SLVT, a gate whose registers span more than 30 um is copied by
stretch (26 copies), each SRAM clock pin gets its own buffer whose size and
input net are chosen to land it on the median register arrival, and one
delay buffer ahead of the clk_cfg gate brings its registers to the same
median. A tighter limit given to the tree builder (10 ps in place of 50)
was tried at the tree stage and discarded: it raised insertion by 10 to
40 ps and left the derated skew within 10 ps of where it was. The SLVT
cells alone lowered the estimated derated skew from 99.8 to 72.9 ps, and
the other three steps to 61.9 ps.

The project's clock report on the routed run 08 is compared with run 07
below (ps, with the derates and, in brackets, without).

==========================  ===============  ===============
Figure                      Run 07           Run 08
==========================  ===============  ===============
clk_core skew, SS           97.9 (68.2)      61.1 (35.9)
clk_core skew, FF           55.4 (37.2)      43.4 (26.8)
clk_core insertion, SS      346.8 (330.3)    283.1 (269.6)
clk_core insertion, FF      211.1 (201.0)    188.2 (179.2)
clk_cfg skew, SS            43.0 (19.8)      44.7 (17.8)
clk_cfg skew, FF            25.9 (11.8)      27.9 (12.0)
clk_cfg insertion, SS       254.3 (242.2)    291.5 (277.7)
clk_cfg insertion, FF       154.5 (147.1)    173.3 (165.1)
scan_clk skew, shift SS     135.4 (108.0)    69.3 (44.0)
scan_clk skew, shift FF     82.3 (65.7)      43.2 (26.8)
==========================  ===============  ===============

The whole sign-off run S4 on run 08, at commit 36f7dbb, gave SIGNOFF PASS
with 28 checks passed and none failed, and recorded its figures in
runs/signoff.csv. Its main figures are given below.

=============================  ==========================================
Figure                         Run S4 on run 08
=============================  ==========================================
Setup slack, func SS/TT/FF     +58.4 / +226.3 / +276.0 ps
Hold slack, func SS/TT/FF      +22.0 / +12.6 / +3.0 ps
Setup and hold slack, shift    +648.5 ps at SS, +1.0 ps at FF
Clock latency, skew, slew      267 ps, 22.8 ps, 27.4 ps (sign-off's own)
Port skew                      13.0 ps (59.2 ps in S3)
Power (workload, TT)           131.9 mW, of which 106.5 mW SRAMs (estimate)
IR drop                        2.46% (17.2 mV), the worse rail
DRC                            0 (140,084 stock markers)
Cells placed, cell area        47,734, 8,400 um2 (48,475 and 8,434 in run 07)
=============================  ==========================================

The hold margin at FF fell from +9.4 ps to +3.0 ps in func and to +1.0 ps
in shift. The tree stage repairs hold to 5 ps on placement estimates, and
the extracted layout reads a few ps less. Both are met, but thin.
