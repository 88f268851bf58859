..
   ===========================================================================
   integration.rst : rules for placing the receive buffer in the chip
   ===========================================================================

######################################
RXB Receive Buffer Integration Notes
######################################

1 The Block in the Chip
=======================

One RXB instance serves each network port. The router's ejection port
abuts the west edge, the host interface meets the east edge, and the
injection unit lies across the die from the north edge. The AXI4-Lite
master connects on the south edge and is clocked by the block's cfg_clk.
The block is a flat hard macro of 249.318 x 167.400 um on the reduced stack
(section 10), and of 231.012 x 155.520 um in release 2.0 (section 12),
with signals on M2 to M7 and no shape above M7. Its ports and
registers are specified in the RXB Receive Buffer Interface.

The routed layout of run 11 is shown below.

.. figure:: images/rxb_layout.png
   :width: 100%
   :alt: Routed layout of rxb from run 11, commit 9d82459. Eight pool SRAMs
         stand in a row along the north edge, the logic band below them is
         shaded by unit, and the clock trunk runs east from the southwest
         corner.

   Routed run 11, commit 9d82459, drawn by ``make picture``.
   Flits enter from the router on the west edge and leave to the host on
   the east edge, and the pool banks stand along the north edge. Cells are
   shaded by unit, and logic without a unit name takes the unit of the
   nearest named registers.

2 Edges and Pins
================

2.1 Pins and Budgets
--------------------

Every pin lies on the die edge. West and east pins are on M4, the others on
M5, and each bus runs from bit 0 upward, from south to north on the west and
east edges and from west to east on the others. A pin shape is 0.024 um wide
and reaches 0.084 um into the block. A budget is the outside delay at the
pin, counted from the mean clock arrival at the block's registers, with a
minimum outside delay of zero. Drivers and loads are given in the RXB
Receive Buffer Interface, section 1.

The pin order is the committed pin table (flow/pins.tbl), which the
floorplan reads and the floorplan check holds, and ``make handoff`` writes
the placed positions of every pin to build/handoff/rxb_pins.txt. The groups
are listed below in their order along each edge. Positions are those of the
first and last pin centres in the routed run 10 (commit e4bb1f1), unchanged
from run 07, in um along the edge from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 14 32 7 17 30

   * - Edge
     - Ports in order
     - Pins
     - Position (um)
     - Budget
   * - West
     - in_credit[31:0]
     - 32
     - 4.140 to 11.244
     - 400 ps out, clk_core
   * - West
     - in_valid, in_sideband[39:0], in_data[255:0]
     - 297
     - 11.484 to 79.164
     - 400 ps in, clk_core
   * - East
     - host_ready
     - 1
     - 4.140
     - 450 ps in, clk_core
   * - East
     - host_valid, host_last, host_class[1:0], host_bucket[4:0],
       host_data[255:0]
     - 265
     - 4.428 to 79.164
     - 450 ps out, clk_core
   * - North
     - backoff_level[7:0]
     - 8
     - 116.700 to 132.588
     - 550 ps out, clk_core
   * - South corner
     - clk_core, scan_clk, rst_core_n
     - 3
     - 3.180, 5.676, 8.172
     - Clocks (section 3), asynchronous reset
   * - South
     - test_mode, scan_en, scan_in[9:0], scan_out[9:0]
     - 22
     - 14.172 to 49.644
     - test_mode static, the others 500 ps on clk_core in func
   * - South
     - rst_cfg_n, cfg_clk
     - 2
     - 51.324, 53.004
     - Asynchronous reset, forwarded clock (section 4)
   * - South
     - AXI4-Lite ports in name order, axi_araddr to axi_wvalid
     - 112
     - 54.684 to 242.172
     - 1.0 ns in and out, clk_cfg

West pins stand 0.192 or 0.240 um apart on M4 tracks, east pins 0.240 or
0.288 um, south pins about 1.68 um and north pins about 2.28 um. The west
and east edges carry no pins beside the pool band, above 79.2 um, and the
north edge carries only the back-off levels, which leave through the middle
channel between banks 1 and 2. In shift mode each port has a 3.0 ns
budget against scan_clk. rst_core_n and rst_cfg_n must reach their first
synchronizer stage within one clk_core period and have no hold requirement.

2.2 Abutment and Keep-outs
--------------------------

The router abuts the west edge with no channel between the two. Its ports
should meet the block's west pins at the same heights on M4, so that each
connection is a straight stub across the shared edge. The 400 ps budgets
are the router's part of each path, its clock-to-output delay and the stub
for flits in, and the stub and its setup time for credits out. The host
interface and the AXI4-Lite master are reached through the top level's
routing.

The block uses all layers from M1 to M7 over its whole outline, and its
M7 straps alone take 26.2% of the M7 tracks, so the top level routes around
the block, not over it. The core lies 2.16 um inside the die edge on every
side. In run 10 the block's wiring keeps at least 2.2 um from the west,
east and north edges and 1.5 um from the south edge, where an M4 wire of a
scan input runs below the core, except the wiring that leaves its pins,
which comes within 0.045 um of the edge on M2 to M7 beside the pins. A neighbour that abuts therefore keeps
its shapes on M2 to M7 at least one minimum spacing of the layer away from
the shared edge, except the wires that join the pins.

3 Clock Pin and Spine
=====================

clk_core enters on the south edge at the southwest corner, where the top
level's clock spine ends, with scan_clk and rst_core_n beside it (section
2.1). The port buffer, the clock mux and the trunk driver sit at the
corner. A trunk of 0.160 um wires on M6 and M7 runs from there east, through
a repeater halfway, to the root of the clk_core tree near the middle of the
band (127.9 um east of the corner in run 10), as the picture in section 1
shows. The SRAM clock pins hang on leaves of that tree.

The clk_cfg clock gate stands two rows above the cfg_clk port buffer, under
the cfg_clk pin at 53.004 um on the south edge. It is fed from the first
stretch of the trunk through delay buffers, whose number is chosen when the
tree is built so that the mean clk_cfg register arrival comes closest to the
median clk_core register arrival. Runs 10 and 11 have two of them.

The spine must end in a buffer at the corner that is at least as strong as
the BUFx4_ASAP7_75t_R that the constraints take as the driver of each
input, so that the transition at clk_core is no slower than the timed one.
The budgets count from the block's mean clk_core register arrival, so the
router's and the host's registers that meet the block's ports must clock at
the spine's arrival at clk_core plus that mean. The block's clock figures
from the clk_core port are given below, with the constraints' 5% derates on
the extracted parasitics of run 11, commit 9d82459 (``make clock-report``).
Without the derates the means are less than 1 ps lower. The skew meets the
80 ps limit at every corner and in both modes. At SS with the derates it is
63.6 ps for clk_core in func mode and 74.4 ps for scan_clk in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run 11
     - SS
     - TT
     - FF
   * - Mean clk_core register arrival
     - 252.0 ps
     - 195.7 ps
     - 166.4 ps
   * - Latest clk_core register arrival (insertion)
     - 284.7 ps
     - 220.4 ps
     - 189.3 ps

4 cfg_clk
=========

cfg_clk is a forwarded copy of clk_cfg, tapped at the clock gate's output
next to the root of the clk_cfg tree. The tap's buffer sits under the
cfg_clk pin at 53.004 um on the south edge, two rows below the gate
(section 3). The AXI4-Lite budgets count
from the mean clk_cfg arrival at the block's registers, so they hold at the
master only if the master's registers clock at that same time. The delay from the
cfg_clk pin to the master's registers, the top level's wire included,
must therefore be

   master tree delay = mean clk_cfg register arrival - cfg_clk port arrival

at each corner. The figures of run 11 (commit 9d82459) are given below,
from the same clock report with the constraints' derates.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run 11
     - SS
     - TT
     - FF
   * - Mean clk_cfg register arrival
     - 270.6 ps
     - 204.0 ps
     - 167.9 ps
   * - cfg_clk port arrival
     - 221.2 ps
     - 156.9 ps
     - 120.9 ps
   * - Master tree delay
     - 49.4 ps
     - 47.1 ps
     - 47.0 ps

A mismatch *d*, with the master's registers clocking *d* later than the
block's, moves margin between setup and hold at both ends, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Mismatch
     - At the master's inputs
     - At the block's inputs
   * - Master late by *d*
     - Hold margin falls by *d*, setup gains *d*
     - Setup falls by *d* beyond the 1.0 ns budget, hold gains *d*
   * - Master early by *d*
     - Setup falls by *d*, hold gains *d*
     - Hold margin falls by *d*, setup gains *d*

The setup side has room, since each direction's budget is half the 2.0 ns
period. Hold is the risk, because the budgets' minimum outside delay is
zero. The hold margin at each end is then only the launching side's
clock-to-output delay less the capturing register's hold time, so the
mismatch must stay well inside it at each corner.

5 Resets
========

5.1 Neighbours
--------------

The block has two reset domains, and each neighbour shares the reset of the
block's logic it talks to, so that no transfer is left half done on one
side. The rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Neighbour
     - Reset and clock
     - Rule
   * - Router
     - rst_core_n, clk_core
     - Its credit counters for the block reset with rst_core_n and must
       leave reset within the 16 cycles before the block's first credit.
       The first pulse follows the 18th clk_core rising edge after
       rst_core_n rises, so the router must be counting by the 19th. It
       sends a flit only on a credit it has sampled.
   * - Host sink
     - rst_core_n, clk_core
     - Resets with rst_core_n, so that it drops the fragment of a packet
       cut by a core reset.
   * - AXI4-Lite master
     - rst_cfg_n, cfg_clk
     - Runs on cfg_clk and resets with rst_cfg_n, so that it does not wait
       for a response that the reset dropped. It drives axi_awvalid,
       axi_wvalid and axi_arvalid low from the fall of rst_cfg_n, as AXI
       requires during reset.
   * - Injection unit
     - None
     - backoff_level is 0 during a core reset and needs no handshake.

Each reset input must stay low for at least three rising edges of its
running clock. Either reset may be asserted alone at any time. Traffic
continues through a cfg reset with the default settings, and the AXI4-Lite
port continues through a core reset. The port behaviour of each reset is
given in the RXB Receive Buffer Interface, section 7.

5.2 Power-on Sequence
---------------------

The block leaves power-on reset in the order below. clk_core must run
throughout, and test_mode and scan_en must be 0.

#. Hold rst_core_n and rst_cfg_n low for at least three clk_core edges.
   clk_cfg, and with it cfg_clk, stops while both are asserted.
#. Release rst_core_n, and with it the router's credit counters and the
   host sink. clk_cfg starts about three clk_core edges later.
#. Release rst_cfg_n at least 8 clk_core cycles after rst_core_n, and with
   it the AXI4-Lite master.

The first credits appear on in_credit after the 18th clk_core rising edge
that follows the rise of rst_core_n, two synchronizer edges and then 16
cycles, and the initial return lasts 23 cycles. The same order applies
whenever both resets are asserted together (RXB Receive Buffer
Specification, section 11.3).

6 Power Feed and IR Drop
========================

The block's power grid has M1 rails along the rows, M6 straps over the
SRAMs and M7 straps over the whole core. Its VDD and VSS straps on M7 are
its supply pins, each 0.544 um wide and running from 2.1 to 165.2 um above
the die's south edge. The top level feeds every M7 strap at points 40 um
apart along its length, with the points of a strap centred on it. These are
the points that the block's static IR analysis uses, and a coarser feed is
not covered by it. The points are listed in the sign-off feed file, which
``make feeds`` writes from the power grid, and are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 22 34

   * - Net
     - Straps
     - Strap centres, x (um)
     - Points per strap
     - Point heights, y (um)
   * - VDD
     - 46
     - 3.984 to 245.904
     - 5, 230 in all
     - 3.700, 43.700, 83.700, 123.700, 163.700
   * - VSS
     - 45
     - 6.672 to 243.216
     - 5, 225 in all
     - 3.691, 43.691, 83.691, 123.691, 163.691

Straps of one net stand 5.376 um apart. Static drop is judged at the
typical corner (0.70 V) against 3% on each rail, 21 mV, and the analysis
takes 8 mW for each 256x128 macro and 4 mW for each 128x64 macro. The drop
of the last whole sign-off run is given below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 28 22

   * - Rail
     - Drop
     - Limit
     - Left of the limit
     - Run
   * - VSS
     - 2.46% (17.2 mV)
     - 3% (21 mV)
     - 0.54% (3.8 mV)
     - S1, on run 06
   * - VDD
     - 1.70% (11.9 mV)
     - 3% (21 mV)
     - 1.30% (9.1 mV)
     - S1, on run 06

The unfinished run S2 on run 07 reported the same figures before it
stopped (Runs 07 and S2: Grid Vias and Ports). The whole runs S3 on run 07
(Run S3: First Recorded Sign-off Run) and S4 on run 08 (Runs 08 and S4:
Clock Tree Built for Skew) read 2.46% (17.2 mV) on the worse rail. The
release run R1 on run 11 (commit 83327e9) reads the same 2.46% (17.2 mV).
The block is flat and holds
the whole 3% limit, counted from its feed points, and it uses most of it.
The drop in the top level's grid up to the feed points adds to the block's.
A top level with a drop of its own must therefore share the 3% between the
levels in the chip's power plan, and the block's share then becomes the
limit of its analysis.

7 Link-Macro Assumption
=======================

The link memory uses two ``fakeregfile_128x64`` macros with one read and
one write port and a bit-masked write. In one cycle the block can read one
entry of a row while it writes another entry of the same row. The design
assumes that a bit-masked write leaves the unmasked bits of its row
readable, so that the entry being read returns its stored value. The
block's own macro model returns unknown data for the written bits of a row
that is read and written at one edge, and keeps the other bits. The design
does not read an entry in the cycle it is written, which an assertion in
the queue manager checks in every simulation (RXB Receive Buffer Design
Review, section 1, case 3). A macro that does not give this guarantee
would corrupt the queues' chains, and a replacement macro must be checked
against it.

8 SRAM Views
============

The kit's timing and power views of ``fakeram_256x128`` and
``fakeregfile_128x64`` are typical only, and the same view serves SS, TT
and FF. The constraints derate the macros' cell delays by 10% (0.90 early,
1.10 late) in place of the 5% on the other cells. Timing figures through the
SRAMs are therefore estimates at all corners, and so are the power and IR
figures, which take the macros' given power (RXB Receive Buffer
Specification, section 3). The block's Liberty views inherit the same
estimate on the paths they model through the SRAMs.

9 Hand-off Views
================

The views below are handed to chip integration. ``make handoff`` builds
every one of them from the routed database into build/handoff/. ``make
views`` copies the LEF and Liberty views into views/, where they are
committed, and the whole sign-off compares the committed views with those
just built. The views in views/ are those of run 11.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - build/handoff/rxb.gds
     - Merged layout with the kit's cells and no shape above M7. The kit
       ships no layout of the SRAMs, which stay empty cells at their
       places for the chip's merge to fill.
   * - LEF
     - views/rxb.lef
     - Abstract on the reduced stack, with signal pins, M7 supply pins and
       obstructions
   * - Liberty
     - views/rxb_SS.lib, views/rxb_TT.lib, views/rxb_FF.lib
     - Timing model of the block at SS, TT and FF, each written in a
       session of its own from the func constraints without the driving
       cells
   * - Netlist
     - build/handoff/rxb_pg.v, build/handoff/rxb.v
     - Routed Verilog netlist with the scan chains stitched, one with
       supply ports and one without
   * - SPEF
     - build/handoff/rxb_SS.spef, rxb_TT.spef, rxb_FF.spef
     - Extracted parasitics at each corner
   * - SDC
     - build/handoff/rxb_func.sdc, build/handoff/rxb_shift.sdc
     - Constraints for each mode, with the clocks, budgets, drivers and
       loads of the interface
   * - Pin table
     - build/handoff/rxb_pins.txt
     - Edge, layer and placed position of every pin
   * - Layer report
     - build/handoff/layers.rpt
     - Wire length on each layer and the grid's share of the M6 and M7
       tracks
   * - Stack
     - build/stack/
     - The reduced stack of section 10

The layer report holds the grid's share of the M6 and M7 tracks to its
limits of 20% and 30%, and the GDS is checked for shapes above M7 before it
is handed off. The block's sign-off status is given in the README, section
What is closed and what is open.

The Liberty models have one clock input, clk_core, and relate every port to
it, the AXI4-Lite ports included, although these are clocked inside the
block by clk_cfg at half the clk_core rate. A top level timed with the
models at a clk_core period of 1.0 ns therefore checks the AXI4-Lite ports
against 1.0 ns in place of 2.0 ns. Chip integration should apply a setup
multicycle of two cycles, with hold at one cycle back, to paths to and from
the block's AXI4-Lite pins, or time them against a clock generated at
cfg_clk.

10 Reduced Stack
================

The block and the top level use the kit's stack cut at M7. The stack script
(scripts/make_stack.py) builds it from the installed kit and only removes
layers: V7, M8, V8, M9, V9 and the pad layer. ``make stack`` runs it into
build/stack/, which is the same as the command below.

::

   python3 scripts/make_stack.py --platform $FLOW_HOME/platforms/asap7 --out build/stack

The files it writes are listed below with what each loses against the kit.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - File
     - Made from
     - Removed
   * - asap7_tech_m7.lef
     - Technology LEF
     - The six layers, and each via and via rule that uses one of them
   * - setRC_m7.tcl
     - RC settings
     - The lines of the removed layers and vias
   * - rcx_m7.rules
     - Extraction rules
     - Every table of a metal above M7 or against one, with the layer
       count set to 7
   * - asap7_m7.lyt, asap7_m7.lyp
     - KLayout technology and layer properties
     - The removed layers' map entries, connections and display entries
       (GDS layers 75, 80, 85, 90 and 95). The technology names the cut
       LEF in place of the kit's.
   * - asap7_m7.map
     - The cut KLayout technology
     - Nothing further. It lists the GDS numbers of the kept layers.

The script copies each kept layer, via and table of the kit as it stands,
and stops with an error if the kit no longer holds the six layers or if a
removed layer is still named after the cut. The kit's DRC and LVS decks
therefore apply unchanged. The kept layers keep their names, GDS numbers
and rules, and the removed layers are only absent, since the GDS holds no
shape on them. Every rule on a kept layer applies as written, and a rule of
a removed layer finds nothing to check. The top level must use the same
stack.

11 Release 1.1
==============

Release 1.1 is ECO 1, credit loans, made on the routed database of release
1.0 (run E1 on run 11). The pins, their order, the outline and every cell
that the ECO did not replace keep their places, so the abstract
``views/rxb.lef`` of release 1.0 stands for release 1.1 too; the sign-off
run of release 1.1 holds it equal to the abstract built from run E1. The
timing views of release 1.1 are ``views/eco1/rxb_SS.lib``, ``rxb_TT.lib``
and ``rxb_FF.lib``, built by ``make eco-handoff`` in the same way as those of
section 9, with the same relation of the AXI4-Lite ports to clk_core.

The router sees no new rule. The block may pulse ``in_credit`` for a VC
before any of its flits has left, when it lends the VC a credit from its
reserve, but the router's count for a VC never exceeds 23 (RXB Receive
Buffer Interface, section 2.3). A router that counts credits as in release
1.0 therefore works unchanged.

The cfg_clk figures of run E1 are given below, from the project's clock
report with the constraints' derates. They replace those of section 4 for
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run E1
     - SS
     - TT
     - FF
   * - Mean clk_cfg register arrival
     - 273.3 ps
     - 206.0 ps
     - 169.5 ps
   * - cfg_clk port arrival
     - 223.4 ps
     - 158.5 ps
     - 122.1 ps
   * - Master tree delay
     - 49.9 ps
     - 47.5 ps
     - 47.4 ps

clk_core's insertion delay at SS with derates is 285.8 ps in run E1, against
284.7 ps in run 11, since the 138 new flip-flops hang on existing clock
leaves.

12 Release 2.0
==============

Release 2.0 implements release 1.1's function in a smaller outline, as a
new layout (run 22). Its views are in ``views/rxb2/``: the abstract
``rxb.lef``, the timing models ``rxb_SS.lib``, ``rxb_TT.lib`` and
``rxb_FF.lib``, the constraints ``rxb_func.sdc`` and ``rxb_shift.sdc``, the
pin table ``rxb_pins.txt`` and the layer report ``layers.rpt``. ``make
rxb2-handoff`` builds these and the GDS, netlists and SPEF, which are not
committed, from the routed database. The sign-off run holds the committed
views equal to the built ones. The changes that a top level sees are listed
below.

- The block is 231.012 x 155.520 um, against 249.318 x 167.400 um. The
  layers, the reduced stack and the keep-out rules of section 2.2 are
  unchanged.
- Every edge keeps its interfaces and pin order. The router and host pins
  span the lower 65 um of the west and east edges, the south pins end at
  222.2 um, and the back-off pins stand over the middle channel. The
  positions of run 22 are given in the table below, in um along the edge
  from the die's southwest corner.
- The supply pins are the M7 straps, 46 of each net, from 3.984 um (VDD)
  and 6.672 um (VSS) to 227.1 um. Four pairs of them stand between the
  regular 5.376 um pitch over the link macros, from 107.472 to 126.288 um.
  Each strap runs from 2.16 to 153.36 um and is fed at four points 40 um
  apart, at 17.76, 57.76, 97.76 and 137.76 um (VSS 9 nm lower), 184 points
  a net, listed in the sign-off feed file ``signoff/rxb2.feeds.toml``.
- host_valid and in_credit are also held low by rst_core_n itself outside
  test mode (RXB Receive Buffer Interface, section 7.1). The timing models
  therefore have combinational arcs from rst_core_n to these outputs, and
  a top level times rst_core_n to them as a data path.

The pin groups of release 2.0 are given below. Budgets and layers are those
of section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 30

   * - Edge
     - Ports in order
     - Pins
     - Position (um)
   * - West
     - in_credit[31:0]
     - 32
     - 4.140 to 9.948
   * - West
     - in_valid, in_sideband[39:0], in_data[255:0]
     - 297
     - 10.092 to 65.148
   * - East
     - host_ready
     - 1
     - 4.140
   * - East
     - host_valid, host_last, host_class[1:0], host_bucket[4:0],
       host_data[255:0]
     - 265
     - 4.380 to 65.148
   * - North
     - backoff_level[7:0]
     - 8
     - 109.404 to 121.644
   * - South corner
     - clk_core, scan_clk, rst_core_n
     - 3
     - 3.180, 5.676, 8.172
   * - South
     - test_mode, scan_en, scan_in[9:0], scan_out[9:0]
     - 22
     - 14.172 to 46.524
   * - South
     - rst_cfg_n, cfg_clk
     - 2
     - 48.060, 49.596
   * - South
     - AXI4-Lite ports in name order, axi_araddr to axi_wvalid
     - 112
     - 51.132 to 222.156

The clock figures of run 22 are given below, from the project's clock report
with the constraints' derates on the extracted parasitics (``make
rxb2-checks``). Skew is within 80 ps at every corner in both modes, and
61.3 ps for scan_clk in shift at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run 22
     - SS
     - TT
     - FF
   * - Mean clk_core register arrival
     - 250.7 ps
     - 195.2 ps
     - 166.3 ps
   * - Latest clk_core arrival (insertion)
     - 281.9 ps
     - 219.6 ps
     - 189.4 ps
   * - clk_core skew
     - 60.8 ps
     - 48.4 ps
     - 44.6 ps
   * - Mean clk_cfg register arrival
     - 258.4 ps
     - 193.8 ps
     - 158.6 ps
   * - cfg_clk port arrival
     - 218.4 ps
     - 155.5 ps
     - 120.6 ps
   * - Master tree delay
     - 40.0 ps
     - 38.3 ps
     - 38.0 ps

The static drop of release 2.0 at its feed points, with the SRAM figures of
section 6, is given below from the whole sign-off run S22 on run 22. The
block holds the whole 3% limit, as in section 6, and a top level with a
drop of its own must share it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 28 22

   * - Rail
     - Drop
     - Limit
     - Left of the limit
     - Run
   * - VSS
     - 2.05% (14.3 mV)
     - 3% (21 mV)
     - 0.95% (6.7 mV)
     - S22, on run 22
   * - VDD
     - 1.80% (12.6 mV)
     - 3% (21 mV)
     - 1.20% (8.4 mV)
     - S22, on run 22

13 Release 3.0
==============

Release 3.0 is a drop-in replacement for release 2.0 at 1.2 GHz (run 33),
in outline, pins and views, with one change at the ports: the AXI4-Lite
read data comes one clk_cfg cycle later (RXB Receive Buffer Interface,
section 9.1). Release 3.1 (section 14) supersedes it.
The outline, pin table, pin positions, layers, supply straps and feed
points are release 2.0's (section 12), and ``make rxb3-footprint`` holds the
abstract's outline and every pin's name, layer and position to release
2.0's committed abstract. Its views are in ``views/rxb3/``, with the files
of section 12, and ``make rxb3-handoff`` builds them with the GDS, netlists
and SPEF. The changes that a top level sees are listed below.

- clk_core runs at 833 ps and clk_cfg, divided inside the block, at 1,666
  ps. The top level changes only the clock that it drives into clk_core.
- The port budgets stand in picoseconds: 400 ps west, 450 ps east, 550 ps
  north and 1.0 ns on the AXI4-Lite port, counted from the mean clock
  arrival at the block's registers as in section 4. The neighbours must
  therefore meet them at the faster clock with the same absolute delay.
- rst_core_n is bounded to 833 ps and rst_cfg_n to 1,666 ps, each from the
  port. The timing models carry arcs from rst_cfg_n to the five AXI4-Lite
  ready and valid outputs, as from rst_core_n to host_valid and in_credit,
  and a top level times those as data paths.
- The AXI4-Lite read data comes one clk_cfg cycle later, and counters are
  sampled one clk_cfg edge later (RXB Receive Buffer Interface, section
  9.1). A master that waits for axi_rvalid, as AXI4-Lite requires, needs no
  change.

The clock figures of run 33 are given below, from the project's clock
report with the constraints' derates on the extracted parasitics (``make
rxb3-checks``). Skew is within 80 ps at every corner in both modes, and
62.7 ps for scan_clk in shift at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run 33
     - SS
     - TT
     - FF
   * - Mean clk_core register arrival
     - 256.5 ps
     - 198.5 ps
     - 168.2 ps
   * - Latest clk_core arrival (insertion)
     - 287.6 ps
     - 223.3 ps
     - 191.3 ps
   * - clk_core skew
     - 60.3 ps
     - 46.6 ps
     - 42.8 ps
   * - Mean clk_cfg register arrival
     - 263.7 ps
     - 197.2 ps
     - 161.0 ps
   * - cfg_clk port arrival
     - 205.6 ps
     - 146.9 ps
     - 114.1 ps
   * - Master tree delay
     - 58.1 ps
     - 50.3 ps
     - 46.9 ps

The static drop of release 3.0 at release 2.0's feed points, with the SRAM
figures scaled to 9.6 and 4.8 mW, is given below from the whole sign-off run
S33 on run 33. The block holds the whole 3% limit, as in section 6.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 28 22

   * - Rail
     - Drop
     - Limit
     - Left of the limit
     - Run
   * - VSS
     - 2.26% (15.8 mV)
     - 3% (21 mV)
     - 0.74% (5.2 mV)
     - S33, on run 33
   * - VDD
     - 2.15% (15.1 mV)
     - 3% (21 mV)
     - 0.85% (5.9 mV)
     - S33, on run 33

14 Release 3.1
==============

Release 3.1 supersedes release 3.0 with the same function, RTL, clocks,
constraints, outline and pins, laid out again as run 34. A top level built
for release 3.0 takes it with no change: ``make rxb3-footprint`` holds its
abstract's outline and every pin's name, layer and position to release
2.0's committed abstract, and its views replace release 3.0's in
``views/rxb3/``. The AXI4-Lite read data comes one clk_cfg cycle later than
in release 2.0, as in release 3.0 (RXB Receive Buffer Interface, section
9.1). Release 3.0's views stay in the repository's history at its commit
846377f.

The clock figures of run 34 are given below, from the project's clock
report with the constraints' derates on the extracted parasitics (``make
rxb3-checks``). Skew is within 80 ps at every corner in both modes, and
68.4 ps for scan_clk in shift at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, run 34
     - SS
     - TT
     - FF
   * - Mean clk_core register arrival
     - 258.4 ps
     - 202.0 ps
     - 172.5 ps
   * - Latest clk_core arrival (insertion)
     - 294.8 ps
     - 229.8 ps
     - 197.9 ps
   * - clk_core skew
     - 68.6 ps
     - 53.4 ps
     - 47.9 ps
   * - Mean clk_cfg register arrival
     - 256.2 ps
     - 191.1 ps
     - 155.7 ps
   * - cfg_clk port arrival
     - 205.1 ps
     - 146.5 ps
     - 113.7 ps
   * - Master tree delay
     - 51.1 ps
     - 44.6 ps
     - 42.0 ps

The static drop of release 3.1 at release 2.0's feed points, with the SRAM
figures scaled to 9.6 and 4.8 mW, is given below from the whole sign-off
run S34 on run 34.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 28 22

   * - Rail
     - Drop
     - Limit
     - Left of the limit
     - Run
   * - VSS
     - 2.27% (15.9 mV)
     - 3% (21 mV)
     - 0.73% (5.1 mV)
     - S34, on run 34
   * - VDD
     - 2.16% (15.1 mV)
     - 3% (21 mV)
     - 0.84% (5.9 mV)
     - S34, on run 34
