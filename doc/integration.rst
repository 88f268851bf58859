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
clk_core enters at the southwest corner, where the top level's clock spine
ends. The block is a flat hard macro on the reduced stack, with signals on
M2 to M7 and no shape above M7. Its ports and registers are specified in
the RXB Receive Buffer Interface.

2 Resets
========

The block has two reset domains, and each neighbour must share the reset
of the block's logic it talks to, so that no transfer is left half done on
one side. The rules are listed below.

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
     - Runs on cfg_clk and resets with rst_cfg_n, so that it never waits
       for a response that the reset dropped.
   * - Injection unit
     - None
     - backoff_level is 0 during a core reset and needs no handshake.

Each reset input must stay low for at least three rising edges of its
running clock. Either reset may be asserted alone at any time. Traffic
continues through a cfg reset with the default settings, and the AXI4-Lite
port continues through a core reset.

3 Power-on Sequence
===================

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
cycles (RXB Receive Buffer Interface, section 7.1). The same order
applies whenever both resets are asserted together.

4 cfg_clk
=========

cfg_clk is a forwarded copy of clk_cfg, tapped at the clock gate's output
next to the root of the clk_cfg tree at the southwest corner. The AXI4-Lite
budgets count from the mean clk_cfg arrival at the block's registers, so
they hold at the master only if the master's registers clock at that same
time. The master's clock tree delay, from its cfg_clk input to its
registers, must therefore be

   master tree delay = mean clk_cfg register arrival - cfg_clk port arrival

at each corner, so that the registers at both ends align. The port arrival
and the mean register arrival will be given per corner by the block's
clock check once the tree is built. They are pending the first clock tree
run. The plan puts clk_cfg's mean register arrival at 250 to 280 ps and
cfg_clk's port arrival near 100 ps, so a master tree of about 150 to 180 ps
is expected (estimate).

A mismatch *d*, with the master's registers clocking *d* later than the
block's, moves margin between setup and hold at both ends.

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
mismatch must stay well inside it at every corner.

5 Pins
======

Pins sit on the edge of their group in the order written by the
floorplan's pin placement, each bus from bit 0 upward, from south to north
on the west and east edges and from west to east on the others. West and
east pins are on M4, the others on M5. The groups are listed below in
their order along the edge, with the stretch of the edge they take,
measured from the core's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 54

   * - Edge
     - Pins
     - Stretch
     - Ports in order
   * - West
     - 329
     - 2 to 77 um
     - in_credit, in_valid, in_sideband, in_data
   * - East
     - 266
     - 2 to 77 um
     - host_ready, host_valid, host_last, host_class, host_bucket,
       host_data
   * - North
     - 8
     - Middle channel
     - backoff_level
   * - South, at the corner
     - 3
     - 1 to 6 um
     - clk_core, scan_clk, rst_core_n
   * - South
     - 136
     - 12 to 240 um
     - test_mode, scan_en, scan_in, scan_out, rst_cfg_n, cfg_clk, then
       the AXI4-Lite ports

The exact positions are written to the LEF view and the pin order file,
which are pending the first floorplan run.

6 Power Feed
============

The block's power grid has M1 rails and M6 and M7 straps, and its VDD and
VSS straps on M7 are its supply pins. The top level must feed every M7
strap at points 40 um apart along its length, with the first and last point
within 20 um of the strap's ends. The block's static IR analysis uses
exactly these feed points, and a coarser feed is not covered by it.

The block is flat and holds the whole 3% static drop limit (21 mV at the
typical 0.70 V), counted from its feed points. The drop in the top level's
grid up to the feed points adds to it and is not part of the block's
analysis. The analysis takes 8 mW for each 256x128 macro and 4 mW for each
128x64 macro.

7 Link-Macro Assumption
=======================

The link memory uses two ``fakeregfile_128x64`` macros with one read and
one write port and a bit-masked write. In one cycle the block can read one
entry of a row while it writes another entry of the same row. The design
assumes that a bit-masked write leaves the unmasked bits of its row
readable, so that the entry being read returns its stored value. The
block's own macro model returns unknown data for the written bits of a row
that is read and written at one edge, and keeps the other bits. The design
never reads an entry in the cycle it is written, which an assertion in the
queue manager checks in every simulation. A macro
that does not give this guarantee would corrupt the queues' chains, and any
replacement macro must be checked against it.

8 Hand-off
==========

The views below are handed to chip integration. They are built by the
Makefile from the routed database, and none had been built when this was
written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Merged layout with the kit's cells and the ten macros, no shape
       above M7
   * - LEF
     - Abstract on the reduced stack, with signal pins, M7 supply pins and
       obstructions
   * - Liberty
     - Timing model of the block in func mode at SS and FF
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints for func and shift, with the clocks, budgets, drivers
       and loads of the interface
   * - Stack script
     - Builds the reduced technology LEF, RC settings and GDS layer map
       from the installed kit by removing the layers above M7 (V7, M8, V8,
       M9, V9 and the pad layer). The top level must use the same stack.
   * - Layer and track report
     - Wire length on each layer, the grid's share of M6 and M7 tracks
       (limits 20% and 30%) and the check that no shape lies above M7
   * - Pin order
     - Pin names, edges, layers and positions from the floorplan

The block's sign-off status is given in the README.
