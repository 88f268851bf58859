..
   ===========================================================================
   06_layer_report.rst : layer use of run 07 and its hand-off views
   ===========================================================================

######################################
Run 07: Layer Use and Hand-off Views
######################################

1 Layout
========

The figures below are read from the routed layout of run 07, as the flow at
commit 8870599 builds it. The flow with the pin table (commit 1606f42)
rebuilt the floorplan, routed database, DEF and GDS of that run byte for
byte, so the views committed at 9b0e845 describe run 07 too. The layer
report was written by ``scripts/report_layers.py`` at commit 5da4459 with
``make report-layers``, and again as ``build/handoff/layers.rpt`` by ``make
handoff``.

2 Wire Length by Layer
======================

Signal wiring takes M2 to M7, with M4 and M6 carrying the most. The table
gives each layer's signal wire length and share, and the supply wiring.

=====  ===========  =====  ===========  ============  =============  ====
Layer  Signal (um)  Share  Supply (um)  Signal wires  Supply shapes  Pins
=====  ===========  =====  ===========  ============  =============  ====
M1             0.0   0.0%     67,131.2             0            426     0
M2        62,855.3  12.2%      6,812.5       184,619         12,523     0
M3        90,073.9  17.5%          0.0       173,475              0     0
M4       118,960.1  23.1%          0.0        66,994              0   595
M5        77,557.5  15.0%      6,161.3        29,504         12,523   147
M6       115,396.6  22.4%     12,698.5        19,331         12,911     0
M7        51,177.7   9.9%     14,842.7         9,485             91    91
Total    516,021.0   100%    107,646.3       483,408         38,474   833
=====  ===========  =====  ===========  ============  =============  ====

The report found no shape above M7 in the DEF, and the layer check of the
GDS (``scripts/check_gds_layers.py``, run by ``make handoff`` on
``build/handoff/rxb.gds``) found none there either.

3 Grid Track Share
==================

The grid's share of the M6 and M7 tracks was measured in the core and in
each group of straps. The worst region of each kind is listed below, out of
15 M6 strap groups and 2 M7 strap groups, all within their limits.

=====  ==========================================  ======  =======  =====  =====
Layer  Region                                      Tracks  Blocked  Share  Limit
=====  ==========================================  ======  =======  =====  =====
M6     Core                                          2548     1258   9.8%    20%
M6     22 straps over 208.5-225.2 x 82.3-165.2       1297      218  16.8%    20%
M6     9 straps over 124.7-133.2 x 25.0-59.6          541       88  16.1%    20%
M7     Core                                          3828     1001  26.1%    30%
M7     45 straps over 4.0-245.9 x 2.2-165.2          3781      991  26.2%    30%
=====  ==========================================  ======  =======  =====  =====

The last M6 row is the least of the groups, over a link macro. The pool
macros' groups lie between 16.4% and 16.8%.

4 Hand-off Views
================

``make handoff`` took 2 minutes 8 seconds from an empty ``build/handoff``
with the layout built, with the router held to four threads. Every check
below passed.

- The abstract has the die's size (249.318 x 167.4 um), CLASS BLOCK, all 742
  signal pins at their places and layers, 46 VDD and 45 VSS M7 straps as
  supply pins, and obstructions on M1 to M7.
- Each model has all 742 ports with their capacitance, and setup, hold and
  clock-to-output arcs against clk_core for every port that is read, driven
  and not held by case analysis. The resets have setup checks only.
- cfg_clk arrives 160.2 to 161.6 ps after clk_core at SS, 114.5 to 114.7 ps
  at TT and 88.3 to 89.0 ps at FF, at the least slew and load.
- The mean delay of the models' arcs falls from 485.7 ps at SS through 350.3
  ps at TT to 275.2 ps at FF, so no corner took another's delays.
- Both constraint views read back on the routed block with every query
  finding its object.

A second build from an empty folder gave the same LEF and Liberty files
byte for byte, and ``signoff run signoff/rxb.toml --only rebuilt`` passed on
all four committed views.

The models relate the AXI4-Lite ports to clk_core, which clocks clk_cfg
through the divider inside the block. A top level that reads them times
those ports against one clk_core period instead of clk_cfg's two, which is
pessimistic for setup. This was not changed.
