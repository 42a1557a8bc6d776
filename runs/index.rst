Runs
====

One row for each run that reached a stage worth judging. Setup is at SS and
hold at FF (at SS before the clock tree), with 5% derates and 30/8 ps of
uncertainty. Slack before extraction rests on estimated wires, and every path
through an SRAM rests on a typical-only view. Each run has its record.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank, 24 fill tracking entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,296
     - Bank synthesis and the size of fill tracking
   * - bank, repair on legal places
     - placement
     - +58.4
     - 0
     - +27.1
     - 
     - 
     - 
     - Bank placement at full size
   * - bank, first tree
     - global route
     - +24.6
     - 0
     - +10.7
     - 0
     - not routed
     - 
     - Bank clock tree, routing and sign-off
   * - bank, straps end at the core
     - final
     - +46.0
     - 0
     - +3.9
     - 0
     - 0
     - 
     - Bank clock tree, routing and sign-off
   * - bank, branches balanced on estimates
     - final
     - +23.9
     - 0
     - +8.5
     - 0
     - 0
     - 
     - Bank clock tree, routing and sign-off
   * - bank, first ECO on extracted wires
     - ECO
     - -14.2
     - -14.2
     - +9.7
     - 0
     - 0
     - 
     - Bank clock tree, routing and sign-off
   * - bank, ECO to the planned insertion
     - final
     - +38.3
     - 0
     - +11.8
     - 0
     - 0
     - 3,232.7
     - Bank clock tree, routing and sign-off
   * - bank, delay cells for hold
     - sign-off
     - +43.8
     - 0
     - +13.7
     - 0
     - 0
     - 3,148.3
     - Bank clock tree, routing and sign-off
   * - bank, tag arrays with straps of their own
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Bank sign-off
   * - top, placement repair
     - placement
     - +19.4
     - 0
     - +27.4
     - 
     - 
     - 5,569
     - Top placement with hardened banks
   * - top, first full route, hold margin 10 ps
     - final
     - +10.2
     - 0
     - +8.9
     - 0
     - 0
     - 8,589
     - Top from the clock tree to GDS
   * - top, bank views, one chain by location
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - 212
     - 
     - Top from the clock tree to GDS
   * - top, grouped chains, margin 4 ps
     - final
     - +13.5
     - 0
     - +12.3
     - 0
     - 0
     - 7,650
     - Top from the clock tree to GDS
   * - top, ``test_mode`` free
     - detailed route, stopped
     - +17.8
     - 0
     - +11.4
     - 0
     - 993
     - 
     - Top from the clock tree to GDS
   * - top, wider keep-out, density 0.50
     - sign-off
     - +22.8
     - 0
     - +10.3
     - 0
     - 0
     - 7,759.5
     - Top from the clock tree to GDS
   * - top, early gate branch, trim pads
     - final
     - -0.8
     - -0.8
     - +12.1
     - 0
     - 0
     - 
     - Top from the clock tree to GDS
   * - top, LVT H-tree, pads aimed early
     - final, GDS
     - -0.3
     - -0.3
     - +13.5
     - 0
     - 0
     - 7,908
     - Top from the clock tree to GDS
