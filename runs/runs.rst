..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

########
RXB Runs
########

1 Run Table
===========

Each run below was made on this machine with the flow at the commit named.
Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, and the
specification's uncertainty. Before the clock tree, clocks are ideal. A dash
means the stage did not give the figure. Cells and area are standard cells
only, without fill, taps or macros. runs/signoff.csv is written by the
sign-off command's ``--record`` option, and holds the figures of the last
recorded whole run of each configuration: rxb (release 1.0), rxb_eco1
(ECO 1, release 1.1), rxb2 (release 2.0) and rxb3 (release 3.1, before it
release 3.0). Runs 20 to 22 are release 2.0's layouts, runs 30 to 33
release 3.0's and run 34 release 3.1's, with the flow's timing after
extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Utilization
     - Record
   * - 01
     - eb93a1b
     - Trial synthesis, BUCKETS 8, 16, 24
     - +1, +2, +2
     - \-
     - \-
     - \-
     - \-
     - 42,942 / 50,790 / 58,105
     - \-
     - \-
     - `01 Sizing <01_sizing.rst>`_
   * - 02
     - adfef04
     - Placement, design repair only
     - -107.9
     - -1,676.7
     - +30.4
     - 0
     - \-
     - 45,299
     - 7,545
     - 48.4%
     - `02 First placement <02_first_placement.rst>`_
   * - 03
     - adfef04
     - Placement with setup repair
     - +8.9
     - 0
     - +30.4
     - 0
     - \-
     - 45,442
     - 7,565
     - 48.5%
     - `02 First placement <02_first_placement.rst>`_
   * - 04
     - adfef04
     - Scan chains stitched by location
     - +11.6
     - 0
     - +29.6
     - \-
     - \-
     - 45,264
     - 7,551
     - 48.4%
     - \-
   * - 05
     - 4e62a16
     - Clock tree, repaired at SS and FF
     - +33.6
     - 0
     - +6.1
     - \-
     - \-
     - 47,099
     - 8,322
     - 50.4%
     - `03 First route <03_first_route.rst>`_
   * - 06
     - 4e62a16
     - Routed, filled, extracted, GDS
     - +33.7
     - 0
     - +8.3
     - 0
     - 0 router, 37,240 deck
     - 48,378
     - 8,428
     - 50.6%
     - `03 First route <03_first_route.rst>`_
   * - S1
     - 4e62a16
     - Whole sign-off run on run 06
     - +36.8
     - 0
     - -122.1 (shift, cfg_clk port)
     - 0
     - 37,240
     - 41,530 logic
     - 8,428
     - \-
     - `04 First sign-off <04_first_signoff.rst>`_
   * - F1
     - 0ac6f17
     - Partial sign-off run on run 06 after the constraint fixes
     - +36.8
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - `04 First sign-off <04_first_signoff.rst>`_
   * - 07
     - 956f263
     - Routed again with the grid's via fixes and scan_out buffers
     - +50.3
     - 0
     - +8.2
     - 0
     - 0 router
     - 48,475
     - 8,434
     - 50.6%
     - `05 Second sign-off <05_second_signoff.rst>`_
   * - S2
     - 956f263
     - Whole sign-off run on run 07, unfinished at the end of the session
     - slack passed
     - \-
     - slack passed
     - \-
     - 0 V6.S.1-2-3, 0 V1.S.3
     - \-
     - \-
     - \-
     - `05 Second sign-off <05_second_signoff.rst>`_
   * - S3
     - 8870599
     - Whole sign-off run on run 07, recorded; fails only on the stale record row
     - +56.2
     - 0
     - +9.4
     - \-
     - 0
     - 41,530 logic
     - 8,434
     - \-
     - `06 Third sign-off <06_third_signoff.rst>`_
   * - 08
     - 9b86420
     - Clock tree rebuilt for skew, routed, GDS
     - +50.7
     - 0
     - +4.1
     - 0
     - 0 router
     - 47,734
     - 8,400
     - 50.6%
     - `07 Clock tree <07_clock_tree.rst>`_
   * - S4
     - 36f7dbb
     - Whole sign-off run on run 08, recorded: SIGNOFF PASS
     - +58.4
     - 0
     - +1.0 (shift, FF)
     - \-
     - 0
     - 41,530 logic
     - 8,400
     - \-
     - `07 Clock tree <07_clock_tree.rst>`_
   * - 09
     - 64ac6b5
     - Back-off fix in the RTL, clk_cfg gate placed above the cfg_clk port buffer, routed, GDS
     - +21.5
     - 0
     - +2.9
     - 0
     - 0 router
     - 48,293
     - 8,441
     - 50.7%
     - `08 Final layout <08_final_layout.rst>`_
   * - S5
     - 296a56f
     - Whole sign-off run on run 09, stopped after 23 checks: electrical fails on the axi_wvalid port buffer
     - slack passed
     - \-
     - slack passed
     - \-
     - 0
     - \-
     - 8,441
     - \-
     - `08 Final layout <08_final_layout.rst>`_
   * - 10
     - e4bb1f1
     - Port buffers held through repair, routed, GDS
     - +36.2
     - 0
     - +6.3
     - 0
     - 0 router
     - 47,811
     - 8,422
     - 50.6%
     - `08 Final layout <08_final_layout.rst>`_
   * - P1
     - e4bb1f1
     - Partial sign-off run on run 10 (electrical, slack, structure): slew fails on 24 pins of the scan_en tree
     - slack passed
     - \-
     - slack passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - `08 Final layout <08_final_layout.rst>`_
   * - 11
     - 9d82459
     - Slews repaired again after setup repair with scan_en free, routed, GDS
     - +35.7
     - 0
     - +6.3
     - 0
     - 0 router
     - 47,818
     - 8,423
     - 50.6%
     - `08 Final layout <08_final_layout.rst>`_
   * - P2
     - 9d82459
     - Partial sign-off run on run 11 (electrical, slack): both pass
     - +43.4
     - 0
     - +4.7
     - \-
     - \-
     - \-
     - \-
     - \-
     - `08 Final layout <08_final_layout.rst>`_
   * - R1
     - 83327e9
     - make signoff from a clean checkout (run 11 rebuilt byte for byte): SIGNOFF PASS, every project check passes
     - +43.4
     - 0
     - +4.7
     - \-
     - 0
     - 41,461 logic
     - 8,423
     - \-
     - `08 Final layout <08_final_layout.rst>`_
   * - R2
     - 83327e9
     - signoff run --release on the R1 build: SIGNOFF PASS
     - +43.4
     - 0
     - +4.7
     - \-
     - 0
     - 41,461 logic
     - 8,423
     - \-
     - `08 Final layout <08_final_layout.rst>`_
   * - E0a
     - a50225a + working changes
     - ECO round with repair on the whole database: 19,151 cells resized, 364 buffers removed; stopped at detailed routing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `09 ECO 1 <09_eco1.rst>`_
   * - E0b
     - a50225a + working changes
     - ECO round with old cells and nets do-not-touch: setup repair taken back, -655.6 ps at global route; stopped
     - -655.6
     - -233,217
     - -1.4
     - 185
     - \-
     - \-
     - \-
     - \-
     - `09 ECO 1 <09_eco1.rst>`_
   * - E0c
     - a50225a + working changes
     - ECO round with hold repaired first: +24.5 ps at global route, detailed routing left 1,075 violations, extraction refused
     - +24.5
     - 0
     - +10.2
     - 323
     - 1,075 router
     - 52,247
     - 8,910
     - \-
     - `09 ECO 1 <09_eco1.rst>`_
   * - E1
     - 2146843
     - ECO 1 on routed run 11: 384 changed and 138 new registers, 3,549 cells added, 662 removed, 5,785 nets rerouted, routed, GDS
     - +35.5
     - 0
     - +7.1
     - 0
     - 0 router
     - 50,705
     - 8,761
     - 51.5%
     - `09 ECO 1 <09_eco1.rst>`_
   * - S7
     - 2146843
     - Whole sign-off run of ECO 1 on run E1 with --record: SIGNOFF PASS, 29 checks
     - +43.3
     - 0
     - +4.5
     - \-
     - 0
     - 43,347 logic
     - 8,761
     - \-
     - `09 ECO 1 <09_eco1.rst>`_
   * - R3
     - 1bc08e0
     - signoff run --release of ECO 1 on run E1: SIGNOFF PASS, 31 checks, record 20 of 20
     - +43.3
     - 0
     - +4.5
     - \-
     - 0
     - 43,347 logic
     - 8,761
     - \-
     - `09 ECO 1 <09_eco1.rst>`_
   * - S8
     - 1bc08e0
     - Whole sign-off run of release 1.0 on run 11 with --record: SIGNOFF PASS, 29 checks; its record replaces S4's
     - +43.4
     - 0
     - +4.7
     - \-
     - 0
     - 41,614 synthesized
     - 8,423
     - \-
     - `08 Final layout <08_final_layout.rst>`_
   * - 20
     - 9ba4d18 + working changes
     - Release 2.0's first layout in the 35,927 um2 outline, release 1.0's grid: placed, clock tree, routed, GDS
     - +19.0
     - 0
     - +9.9
     - 1
     - 0 router
     - 49,990
     - 8,660
     - 59.7%
     - `10 Release 2.0 <10_release2.rst>`_
   * - S20
     - 9ba4d18 + working changes
     - Whole sign-off run of release 2.0 on run 20: SIGNOFF FAIL, ir (VSS 4.18% at link macro 1) and record (no row yet)
     - +29.2
     - 0
     - +9.1
     - \-
     - 0
     - 43,340 logic
     - 8,660
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - 21
     - fea6a23
     - Four M7 strap pairs over the link macros: routed, GDS
     - +28.9
     - 0
     - +5.2
     - \-
     - 0 router
     - 49,945
     - 8,657
     - 59.7%
     - `10 Release 2.0 <10_release2.rst>`_
   * - S21
     - fea6a23
     - Whole sign-off run on run 21 with --record: SIGNOFF PASS, 29 checks; hold +2.8 ps at FF on the scan_in[6] port path
     - +34.8
     - 0
     - +2.8
     - \-
     - 0
     - 43,340 logic
     - 8,657
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - 22
     - 1c4d005
     - A held delay buffer after each scan input's port buffer: routed, GDS
     - +21.0
     - 0
     - +8.6
     - 4
     - 0 router
     - 50,117
     - 8,657
     - 59.7%
     - `10 Release 2.0 <10_release2.rst>`_
   * - S22
     - 1c4d005 + views
     - Whole sign-off run on run 22 with --record: SIGNOFF PASS, 29 checks; its record is release 2.0's
     - +30.0
     - 0
     - +8.1
     - \-
     - 0
     - 43,340 logic
     - 8,657
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - R4
     - 50739da
     - signoff run --release of release 2.0 on run 22: SIGNOFF PASS, 30 checks, record 21 of 21
     - +30.0
     - 0
     - +8.1
     - \-
     - 0
     - 43,340 logic
     - 8,657
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - R5
     - 50739da
     - make signoff from a clean checkout, empty build folder and HOME: run 22 rebuilt to the same DEF, SIGNOFF PASS, 30 checks, record 21 of 21, every project check and bad case, EQUIVALENT; 44 minutes
     - +30.0
     - 0
     - +8.1
     - 4
     - 0
     - 43,340 logic
     - 8,657
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - 21a
     - fea6a23 + working changes
     - First try of the link-macro straps: eight pairs drawn where four were asked for, M7 share 31.1% over the 30% limit; not kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - 22a
     - 1c4d005 before holding the buffers
     - First try of the scan-input delay buffers: repair removed them and made the port buffer a BUFx2, hold -2.1 ps at FF on scan_in[6] after routing; not kept
     - +24.3
     - 0
     - -1.3
     - \-
     - \-
     - 50,128
     - \-
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - F1
     - 0940dab
     - signoff run --only lock,design,bench,coverage,mutants with the reset-gate bench (make rxb2-function): 5 passed, mutants 28 of 30 and 16 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `10 Release 2.0 <10_release2.rst>`_
   * - 30
     - db352fa
     - Baseline of release 3.0 (make rxb3-baseline): release 2.0's sources and settings at 833 ps, placed; 535 failing endpoints
     - -48.6
     - -6,714
     - +30.3
     - 14
     - \-
     - 48,642
     - 7,916
     - 57.5%
     - `11 Release 3.0 <11_release3.rst>`_
   * - 31
     - db352fa
     - Run 30 with release 3.0's settings (back-off port buffers BUFx12f), placed; 173 failing endpoints
     - -17.4
     - -632
     - +30.0
     - 7
     - \-
     - 48,786
     - 7,927
     - 57.5%
     - `11 Release 3.0 <11_release3.rst>`_
   * - T1-T4
     - db352fa + uncommitted RTL parts
     - Placement trials of the four RTL parts at four threads, each with release 2.0's RTL elsewhere (egress -5.0, AXI4-Lite and counters +4.5, occupancy and credit +6.9, queue manager -9.1 ps); the bank-mux stage built and dropped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - 32
     - ff27398 + uncommitted RTL patch
     - First layout of release 3.0's RTL: placed +10.8 ps, routed with the reset bound at -93.6 ps and the average at -30.0 ps
     - -93.6
     - -1,975
     - +2.9
     - \-
     - 0 router
     - 53,872
     - 9,307
     - 61.6%
     - `11 Release 3.0 <11_release3.rst>`_
   * - 33
     - b3763dc
     - Release 3.0's layout: frozen RTL, reset inputs' delay by the clock alone, synthesis with the shared environment; routed, GDS
     - +23.8
     - 0
     - +7.8
     - 6
     - 0 router
     - 55,438
     - 9,463
     - 62.0%
     - `11 Release 3.0 <11_release3.rst>`_
   * - S33
     - da53536
     - Whole sign-off run on run 33 with --record: SIGNOFF PASS, 29 checks; its record is release 3.0's
     - +25.4
     - 0
     - +8.4
     - \-
     - 0
     - 47,953 logic
     - 9,463
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - F2
     - 3119f55
     - signoff run --only lock,design,bench,coverage,mutants with the three extra benches (make rxb3-function): 5 passed, mutants 29 of 30 and 17 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - R6
     - 846377f
     - signoff run --release of release 3.0 on run 33: SIGNOFF FAIL, 29 passed, failed mutants only (25 of 30 by the locked bench); record 21 of 21
     - +25.4
     - 0
     - +8.4
     - \-
     - 0
     - 47,953 logic
     - 9,463
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - R8
     - 3119f55
     - make signoff-2.0 from a clean checkout, empty build and HOME: SIGNOFF PASS, 30 checks, every project check, exit 0 in 57 minutes
     - +30.0
     - 0
     - +8.1
     - \-
     - 0
     - 43,340 logic
     - 8,657
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - R9
     - 3119f55
     - make signoff-1.0 from a clean checkout after R8, in the same folder: SIGNOFF PASS, 30 checks, record 18 of 18, every project check and bad case, exit 0 in 49 minutes
     - +43.4
     - 0
     - +4.7
     - \-
     - 0
     - \-
     - 8,423
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - R7
     - 846377f
     - make signoff from a clean checkout, empty build and HOME (stopped once for memory, restarted in place): run 33 rebuilt to the same DEF, SIGNOFF PASS, 30 checks, record 21 of 21, every project check and bad case; the equivalence step stopped (section 8), exit 2 in 76 minutes
     - +25.4
     - 0
     - +8.4
     - \-
     - 0
     - 47,953 logic
     - 9,463
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - R10
     - 3119f55
     - make signoff-1.1 in the same checkout after R9: ECO 1 rebuilt, 14 sign-off checks passed, then the sign-off run was killed for memory beside R7 (no verdict); ECO 1's proof EQUIVALENT and own checks passed; exit 2 in 25 minutes
     - \-
     - 0
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `11 Release 3.0 <11_release3.rst>`_
   * - 34
     - f9aaf22
     - Release 3.1's layout: release 3.0's sources and settings, the AXI4-Lite read data registers without a synthesis clock gate; routed, GDS
     - +22.9
     - 0
     - +8.4
     - 8
     - 0 router
     - 54,988
     - 9,423
     - 61.9%
     - `12 Release 3.1 <12_release31.rst>`_
   * - S34
     - bcc7f5d
     - Whole sign-off run on run 34 with --record: SIGNOFF PASS, 29 checks; its record is release 3.1's
     - +29.4
     - 0
     - +7.8
     - \-
     - 0
     - 47,231 logic
     - 9,423
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - F3
     - 0467af8
     - signoff run --only lock,design,bench,mutants with the main bench alone (extra benches left out of an uncommitted copy of the configuration): mutants 25 of 30 and 17 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - F4
     - ababe07
     - The same as F3 with the main bench's twelfth run: mutants 29 of 30 and 17 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R11
     - 1aa9358
     - signoff run --release of release 3.1 on run 34: SIGNOFF PASS, 30 checks, mutants 29 of 30 and 17 of 20 by the main bench, record 21 of 21
     - +29.4
     - 0
     - +7.8
     - \-
     - 0
     - 47,231 logic
     - 9,423
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R12
     - 1aa9358
     - make signoff from a clean checkout, empty build and HOME: run 34 rebuilt to the same DEF, SIGNOFF PASS, 30 checks, record 21 of 21, every project check and bad case, EQUIVALENT; exit 0 in 36 minutes
     - +29.4
     - 0
     - +7.8
     - \-
     - 0
     - 47,231 logic
     - 9,423
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R13
     - 0467af8
     - make signoff-1.1 from a clean checkout, empty build and HOME: ECO 1 rebuilt, SIGNOFF PASS, 31 checks, record 20 of 20, EQUIVALENT, every project check; exit 0 in 25 minutes
     - +43.3
     - 0
     - +4.5
     - \-
     - 0
     - \-
     - 8,761
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R14
     - 667e3ba
     - make signoff-2.0 from a clean checkout, empty build and HOME: SIGNOFF PASS, 30 checks, record 21 of 21, every project check and bad case, EQUIVALENT; exit 0 in 27 minutes
     - +30.0
     - 0
     - +8.1
     - \-
     - 0
     - 43,340 logic
     - 8,657
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R15
     - 667e3ba
     - make signoff-1.0 after R14 in the same checkout: SIGNOFF PASS, 30 checks, record 18 of 18, every project check and bad case; exit 0 in 23 minutes
     - +43.4
     - 0
     - +4.7
     - \-
     - 0
     - \-
     - 8,423
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R16
     - 8b913dd
     - signoff run --release of release 3.1 on run 34 after the hand-off constraint views' header fix: SIGNOFF PASS, 30 checks, rebuilt 8 of 8, mutants 29 of 30 and 17 of 20 by the main bench, record 21 of 21; 41 minutes
     - +29.4
     - 0
     - +7.8
     - \-
     - 0
     - 47,231 logic
     - 9,423
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
   * - R17
     - de53c9f
     - make signoff from a clean checkout, empty build and HOME: run 34 rebuilt to the same DEF and views, SIGNOFF PASS, 30 checks, record 21 of 21, every project check and bad case, EQUIVALENT; exit 0 in 64 minutes
     - +29.4
     - 0
     - +7.8
     - \-
     - 0
     - 47,231 logic
     - 9,423
     - \-
     - `12 Release 3.1 <12_release31.rst>`_
