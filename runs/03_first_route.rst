..
   ===========================================================================
   03_first_route.rst : first clock tree and routing
   ===========================================================================

###############################
Runs 05 and 06: Clock and Route
###############################

The stitched placement of run 04 was given its clock trees and routed. The
clock mux, the port buffers and the clk_cfg gate stay where placement put
them, since the tree builder, left free, dragged the mux to the middle of the
die and left scan_clk as a long bare wire. From the mux a BUFx16f driver, a
repeater halfway and a tap below the link macros form the trunk, about 125 um
of 0.160 um wire with 0.096 um spacing on M6 and M7. The trees are built from
the tap and from the gate's output with a skew bound of 50 ps, and the SRAMs'
clock pins are hung on the register tree afterwards, each through its own
buffer fed from the nearest leaf's net.

The first detailed route left 258 router violations, all on the mirrored
link macro, where the router entered its pins from M5 and the via pad reached
1 to 7 nm into the macro's supply stripes. An M5 blockage over the link
macros' pin columns makes the router enter on M4, as it did on the other link
macro, and the count went to 0.

The table below gives the clock figures of the routed and extracted run 06,
from the flow's report, as the earliest and latest register arrival without
derates.

==============  =========  =========  ========
Clock, corner   Earliest   Latest     Skew
==============  =========  =========  ========
clk_core SS     260.5 ps   327.2 ps   66.7 ps
clk_core FF     163.1 ps   200.1 ps   37.0 ps
clk_cfg SS      226.4 ps   245.6 ps   19.2 ps
clk_cfg FF      138.2 ps   149.8 ps   11.6 ps
==============  =========  =========  ========

The insertion delays meet 350 ps and 420 ps. With the 5% derates taken late
on the latest register and early on the earliest, clk_core's skew at SS reads
96.1 ps, which is over the 80 ps limit as the specification budgets it (50 ps
built plus 30 ps for extraction and OCV). The project's clock report holds
the derated figure to the limit and fails (signoff/pending). The clk_cfg
registers clock about 50 ps before clk_core's mean at SS, because the tree
builder does not balance the two roots against each other. Timing is met with
that offset.
