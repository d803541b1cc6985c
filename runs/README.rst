Runs
====

One line for each run that reached a stage. Setup is at the slow corner (SS) and hold at the fast
corner (FF), with 5% OCV and the 30/10 ps uncertainty; the flow's own figures (rows without
sign-off) are at its single SDC, with scan_en and test_mode free. Records of the runs that decided
something are beside this file, and ``signoff.csv`` holds the sign-off command's recorded figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 32a3774
     - pdcch_part
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,690 (45,579 cells)
     - 001-first-synthesis.rst
   * - 1
     - 32a3774
     - pdcch_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - (18,061 cells)
     - 001-first-synthesis.rst
   * - 2
     - 2fdd069
     - pdcch_part
     - global placement
     - -15.1
     - -0.07
     - -0.7
     - 0.10
     - 
     - 7,576
     - 003-partition-first-full-signoff.rst
   * - 2
     - 2fdd069
     - pdcch_top
     - global placement
     - -737
     - -33.1
     - 
     - 0.10
     - 
     - 
     - 004-both-levels-routed.rst
   * - 3
     - a287892
     - pdcch_part
     - GDS, full sign-off (25 of 28 pass)
     - +24.7
     - 0
     - +6.9
     - 0
     - 0
     - 7,934
     - 003-partition-first-full-signoff.rst
   * - 4
     - b502864
     - pdcch_part
     - detailed placement
     - +56.0
     - 0
     - -1.6
     - 
     - 
     - 7,608
     - 004-both-levels-routed.rst
   * - 4
     - b502864
     - pdcch_part
     - GDS
     - +14.9
     - 0
     - +10.1
     - 0
     - 0
     - 7,844
     - 004-both-levels-routed.rst
   * - 5
     - f35a497
     - pdcch_top
     - detailed placement
     - -106.7
     - -0.34
     - +4.6
     - 
     - 
     - 4,878
     - 004-both-levels-routed.rst
   * - 5
     - f35a497
     - pdcch_top
     - GDS
     - +59.4
     - 0
     - +8.3
     - 0 over 100%
     - 0
     - 5,742
     - 004-both-levels-routed.rst
   * - 6
     - f35a497
     - pdcch_top
     - sign-off, stopped in DRC (see record)
     - +71.9
     - 0
     - +8.2
     - 0 over 100%
     - not finished
     - 5,742
     - 005-top-first-signoff.rst
   * - 6
     - f40f254
     - pdcch_part
     - full sign-off, SIGNOFF PASS
     - +26.8
     - 0
     - +7.9
     - 0
     - 0
     - 7,844
     - ``signoff.csv``
   * - 7
     - 7655e09
     - pdcch_part
     - full sign-off, SIGNOFF PASS (one stitch script for both levels)
     - +26.8
     - 0
     - +7.9
     - 0
     - 0
     - 7,844
     - ``signoff.csv``
   * - 7
     - c846b7e
     - pdcch_top
     - GDS; sign-off crossings, slack, electrical, clocks
     - +55.1
     - 0
     - +7.5
     - 1 edge over by 1 track
     - 0
     - 4,800
     - 006-top-pairs-and-crossings.rst
   * - 8
     - c846b7e
     - pdcch_top
     - full sign-off, SIGNOFF OPEN (power and IR on the locked limits)
     - +55.1
     - 0
     - +7.5
     - 1 edge over by 1 track
     - 0
     - 4,800
     - 007-top-full-signoff.rst
   * - 9
     - a1db84e
     - pdcch_part
     - ECO stage trial on the routed database, margins raised to 25 and 12 ps (1,048 hold buffers, 0 router violations)
     - +24.8 (flow)
     - 0
     - +13.8 (flow)
     - 0
     - 0
     - 
     - 010-eco-stage.rst
   * - 10
     - 129521c
     - pdcch_top
     - GDS with gated scan outputs and the new abstracts; sign-off power and IR only
     - +81.9 (flow)
     - 0
     - +8.3 (flow)
     - 0.0% of the die over capacity
     - 0
     - 
     - 009-top-power-ir-scan-gate.rst
   * - 11
     - 751f7db
     - pdcch_part
     - clean clone, ``make signoff``: SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +26.8
     - 0
     - +7.9
     - 2 edges over by 2 tracks
     - 0
     - 7,844
     - 011-clean-signoff.rst
   * - 11
     - 751f7db
     - pdcch_top
     - clean clone, ``make signoff``: SIGNOFF OPEN (IR, tool item)
     - +111.1
     - 0
     - +8.0
     - 0.0% of the die over capacity
     - 0
     - 4,900
     - 011-clean-signoff.rst
   * - 12
     - 53a38f6
     - pdcch_part
     - clean clone, ``make signoff``: SIGNOFF PASS (release 1.0's layout, unchanged)
     - +26.8
     - 0
     - +7.9
     - 2 edges over by 2 tracks
     - 0
     - 7,844
     - 012-release-1-1.rst
   * - 12
     - 53a38f6
     - pdcch_top_patch
     - clean clone, release 1.1's patch of the routed 1.0 top: SIGNOFF OPEN (IR, tool item); frozen and equiv pass
     - +57.2
     - 0
     - +8.0
     - release 1.0's routing, 494 nets routed again
     - 0
     - 4,914
     - 012-release-1-1.rst
   * - 13
     - a7a64ae
     - pdcch_part
     - clean clone, ``make signoff``: SIGNOFF PASS (spares, sensor access); the same layout as the next row
     - +29.8
     - 0
     - +9.4
     - 24 tracks on 24 gcell edges
     - 0
     - 8,055
     - 013-release-1-2.rst
   * - 13
     - a7a64ae
     - pdcch_top
     - clean clone, ``make signoff``: stopped in DRC on M8.S.8 and M9.S.8 (mesh straps 0.9 um apart); IR 1.98% VDD, 1.76% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - 013-release-1-2.rst
   * - 13
     - 993ca4c
     - pdcch_part
     - clean clone, ``make signoff``: SIGNOFF PASS (release 1.2)
     - +29.8
     - 0
     - +9.4
     - 24 tracks on 24 gcell edges
     - 0
     - 8,055
     - 013-release-1-2.rst
   * - 13
     - 993ca4c
     - pdcch_top
     - clean clone, ``make signoff``: SIGNOFF OPEN (IR VDD, tool item); DRC passes (release 1.2)
     - +58.1
     - 0
     - +9.2
     - 7 tracks on 7 gcell edges
     - 0
     - 5,323
     - 013-release-1-2.rst
   * - 14
     - c58e5b1
     - pdcch_part
     - working build: port clock gates on each macro's clock buffer; sign-off power and drop on decode (47.55 mW, 0.223%) and MBIST (39.28 mW, 0.207%)
     - +28.3
     - 0
     - +7.5
     - 17 tracks on 17 gcell edges
     - 0
     - 8,112
     - 014-release-1-3.rst
   * - 14
     - c58e5b1
     - pdcch_top
     - clean clone, ``make signoff``: stopped in ``make check-keepout`` (a top signal through ``u_part0``'s sensor opening)
     - 
     - 
     - 
     - 
     - 
     - 
     - 014-release-1-3.rst
   * - 14
     - 384b882
     - pdcch_part
     - clean clone, ``make signoff``: SIGNOFF PASS (release 1.3)
     - +28.3
     - 0
     - +7.5
     - 17 tracks on 17 gcell edges
     - 0
     - 8,112
     - 014-release-1-3.rst
   * - 14
     - 384b882
     - pdcch_top
     - clean clone, top sign-off run again alone after two out-of-memory kills: SIGNOFF PASS (release 1.3)
     - +102.8
     - 0
     - +7.5
     - 7 tracks on 7 gcell edges
     - 0
     - 5,375
     - 014-release-1-3.rst
   * - 15
     - 6518e3e
     - pdcch_top
     - working build: first layout of release 1.4's RTL; sign-off timing only (slack, clocks, electrical) PASS; flat timing failed at FF, hold -0.2 ps from ``scan_in[2]``
     - +56.1
     - 0
     - +9.4
     - 
     - 
     - 
     - 015-release-1-4.rst
   * - 15
     - 1447ecd
     - pdcch_part
     - working build, release 1.3's layout (same final DEF): SIGNOFF PASS, then ``--release`` on the same build
     - +28.3
     - 0
     - +7.5
     - 17 tracks on 17 gcell edges
     - 0
     - 8,112
     - 015-release-1-4.rst
   * - 15
     - 688fd93
     - pdcch_top
     - working build, scan inputs with 20 ps more hold in the flow: SIGNOFF PASS (release 1.4)
     - +58.0
     - 0
     - +9.6
     - 7 tracks on 7 gcell edges
     - 0
     - 5,428
     - 015-release-1-4.rst
   * - 16
     - d7f452d
     - pdcch_part
     - clean clone, ``make signoff`` with ``--release``: SIGNOFF PASS (release 1.4), figures equal to the record; same final DEF as run 15
     - +28.3
     - 0
     - +7.5
     - 17 tracks on 17 gcell edges
     - 0
     - 8,112
     - 016-release-1-4-clean.rst
   * - 16
     - d7f452d
     - pdcch_top
     - clean clone, ``make signoff`` with ``--release``: SIGNOFF PASS (release 1.4), figures equal to the record; same final DEF as run 15
     - +58.0
     - 0
     - +9.6
     - 7 tracks on 7 gcell edges
     - 0
     - 5,428
     - 016-release-1-4-clean.rst
