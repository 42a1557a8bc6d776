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
   * - top, dense M8, M7 over the banks, M9 pairs (419ddb8)
     - sign-off, ``slack`` and ``ir``
     - -1.4
     - -1.8
     - +11.7
     - 0
     - 0
     - 
     - Top closure
   * - top, flavour ECO, scan segments ahead of the banks
     - sign-off, ``slack``
     - +21.7
     - 0
     - +10.7
     - 0
     - 0
     - 
     - Top closure
   * - top, wide trunk and H-tree
     - sign-off, ``slack``
     - +7.8
     - 0
     - +0.4
     - 0
     - 2 before repair
     - 
     - Top closure
   * - top, scan segments behind the banks
     - final
     - -1.4
     - -1.4
     - +12.2
     - 0
     - 0
     - 
     - Top closure
   * - top, buffers alone at the bank pins
     - final
     - -4.2
     - -4.2
     - +11.7
     - 0
     - 0
     - 
     - Top closure
   * - top, scan balance
     - stitched after global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - Top scan chain balance
   * - top, bench for the surviving mutants
     - sign-off, ``mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - Top mutants
   * - top, wide trunk alone (01b8da0), closing ``make signoff``
     - sign-off, SIGNOFF PASS
     - +16.1
     - 0
     - +9.0
     - 0
     - 0
     - 7,822.5
     - Top closure
   * - bank, closing ``make signoff`` (01b8da0)
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Top closure
   * - both levels flat, closing run of 01b8da0, sign-off's extraction
     - flat timing
     - +2
     - 0
     - +2
     - 
     - 
     - 
     - Flat timing of the closing run
   * - hand-off views, closing run
     - views and port budgets
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views of the closing run
   * - bank, release bars (01b8da0)
     - ``--release``, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Release runs
   * - top, trial 1: an inverter beside each bank pin
     - final, flow's extraction
     - +1.3
     - 0
     - +13.2
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 2: a buffer beside each bank pin, no repeater or row stage
     - final, flow's extraction
     - +25.0
     - 0
     - +12.4
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 3: a buffer beside each bank pin behind the row inverters
     - final, flow's extraction
     - +25.1
     - 0
     - +12.6
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 4: as 3, H-tree centre 20 um south
     - final, flow's extraction
     - +24.3
     - 0
     - +11.8
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 5: as 3, centre 35 um south
     - final, flow's extraction
     - -47.8
     - -3,385.2
     - +8.8
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 6: as 4, setup margin 10 ps
     - final, flow's extraction
     - +20.8
     - 0
     - +11.4
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 7: as 4, setup margin 20 ps
     - final, flow's extraction
     - +10.8
     - 0
     - +7.7
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 8: as 4, link outputs held to 440 ps while repairing
     - final, flow's extraction
     - +17.3
     - 0
     - +12.3
     - 
     - 
     - 
     - Top clock at the partition pins
   * - top, trial 9: output budgets 80 ps tighter in the flow
     - final, flow's extraction, against the tighter output budgets
     - -0.8
     - -0.8
     - +3.9
     - 
     - 
     - 
     - Top: flat setup at the link outputs
   * - top, trial 10: as 9, the trunk kept on M7
     - final, flow's extraction, against the tighter output budgets
     - -24.9
     - -49.7
     - +11.7
     - 
     - 
     - 
     - Top: flat setup at the link outputs
   * - top, trial 11: as 10, gate groups centred by their extremes
     - final, flow's extraction, against the tighter output budgets
     - -20.3
     - -29.6
     - +11.7
     - 
     - 
     - 
     - Top: flat setup at the link outputs
   * - top, trial 12: as 11, within 1.5 ps (9fe8596)
     - final, flow's extraction, against the tighter output budgets
     - -23.3
     - -41.4
     - +11.7
     - 
     - 
     - 
     - Top: flat setup at the link outputs
   * - top, trial 13: as 12, SM and link inputs' minimum 15 ps earlier in the flow
     - final, flow's extraction, against the tighter output budgets
     - -1.1
     - -1.1
     - +10.3
     - 
     - 
     - 
     - Top: flat setup at the link outputs
   * - top, trial 14: as 13, the clock balanced again after hold repair (5d55dcf)
     - final, flow's extraction, against the tighter output budgets
     - -18.7
     - -26.7
     - +12.6
     - 
     - 
     - 
     - Top: flat setup at the link outputs
   * - top, closing ``make signoff`` (ce714c0)
     - sign-off, SIGNOFF PASS
     - +34.9
     - 0
     - +9.0
     - 0
     - 0
     - 7,832.2
     - Top clock at the partition pins
   * - bank, closing ``make signoff`` (ce714c0)
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Top clock at the partition pins
   * - both levels flat, closing run of ce714c0, sign-off's extraction
     - flat timing
     - -14.4
     - -27.7
     - +8.4
     - 
     - 
     - 
     - Flat timing of the closing run
   * - both levels flat, closing run of ce714c0, flow's extraction of the top
     - flat timing
     - -6.5
     - -8.8
     - +11.8
     - 
     - 
     - 
     - Flat timing of the closing run
   * - top, release bars (01b8da0)
     - ``--release``, SIGNOFF PASS
     - +16.1
     - 0
     - +9.0
     - 0
     - 0
     - 7,822.5
     - Release runs
   * - bank, release bars (ce714c0)
     - ``--release``, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Release runs
   * - top, release bars (ce714c0)
     - ``--release``, SIGNOFF PASS
     - +34.9
     - 0
     - +9.0
     - 0
     - 0
     - 7,832.2
     - Release runs
   * - top, closing ``make signoff`` (b7add0c)
     - sign-off, SIGNOFF PASS
     - +18.9
     - 0
     - +11.4
     - 0
     - 0
     - 7,827.8
     - Flat timing of the closing run
   * - bank, closing ``make signoff`` (b7add0c)
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Flat timing of the closing run
   * - both levels flat, closing run of b7add0c, sign-off's extraction
     - flat timing
     - +11.3
     - 0
     - +11.5
     - 
     - 
     - 
     - Flat timing of the closing run
   * - both levels flat, closing run of b7add0c, flow's extraction of the top
     - flat timing
     - +23.6
     - 0
     - +12.6
     - 
     - 
     - 
     - Flat timing of the closing run
   * - bank, release bars (b7add0c)
     - ``--release``, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Release runs
   * - top, release bars (b7add0c)
     - ``--release``, SIGNOFF PASS
     - +18.9
     - 0
     - +11.4
     - 0
     - 0
     - 7,827.8
     - Release runs
   * - top, trial 15: every SM and link port register bounded to its edge's band
     - placement, against the tighter output budgets
     - -189.5
     - -1,045.4
     - -18.6 (SS)
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 16: minimum-width trunk of four inverters, top flops from the pair stages, the register port's region
     - final, flow's extraction, against the tighter output budgets
     - -61.5
     - -112.4
     - +5.9
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 17: as 16, targets 300 and 520 ps
     - final, flow's extraction, against the tighter output budgets
     - -102.6
     - -20,821.1
     - +6.7
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 18: as 17, top flops from the trunk
     - final, flow's extraction, against the tighter output budgets
     - -48.7
     - -573.6
     - +7.1
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 19: as 17, output budgets 40 ps tighter
     - final, flow's extraction, against the tighter output budgets
     - -87.4
     - -284.2
     - +4.4
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 20: release 1.1's clock with the register port's region
     - final, flow's extraction, against the tighter output budgets
     - -27.5
     - -135.2
     - +6.8
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 21: as 18 without the register port's region
     - final, flow's extraction, against the tighter output budgets
     - -10.5
     - -46.1
     - +12.6
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 22: as 21, the reset synchronizer beside the reg_clk flops, targets 310 and 530 ps (bdd8f12)
     - final, flow's extraction, against the tighter output budgets
     - +19.6
     - 0
     - +12.4
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 23: as 22, extracted as sign-off extracts, targets 320 and 540 ps
     - final, sign-off's extraction, against the tighter output budgets
     - +4.5
     - 0
     - +9.5
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 26: as 23, the bank pins trimmed over the H-tree's cells, pads and pin buffers
     - final, sign-off's extraction, against the tighter output budgets
     - +5.0
     - 0
     - +9.5
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 27: as 26, targets 330 and 550 ps
     - final, sign-off's extraction, against the tighter output budgets
     - -15.5
     - -43.9
     - +10.1
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 28: as 27, output budgets 100 ps tighter
     - final, sign-off's extraction, against the tighter output budgets
     - -77.5
     - -3,486.9
     - +13.0
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - top, trial 29: as 26, targets 325 and 545 ps (bd47be9)
     - final, sign-off's extraction, against the tighter output budgets
     - -28.8
     - -301.6
     - +10.5
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - both levels flat, closing run of bdd8f12, sign-off's extraction
     - flat timing
     - +15
     - 0
     - +10
     - 
     - 
     - 
     - Top: a clock tree that both extractions read alike
   * - bank, closing ``make signoff`` (bdd8f12)
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Top: a clock tree that both extractions read alike
   * - top, closing ``make signoff`` (bd47be9)
     - sign-off, SIGNOFF PASS
     - +19.2
     - 0
     - +10.5
     - 0
     - 0
     - 7,880.7
     - Top: a clock tree that both extractions read alike
   * - bank, closing ``make signoff`` (bd47be9)
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Flat timing of the closing run
   * - both levels flat, closing run of bd47be9, sign-off's extraction and the flow's
     - flat timing, every rule passes
     - +25.1
     - 0
     - +10.5
     - 
     - 
     - 
     - Flat timing of the closing run
   * - bank, release bars (bd47be9)
     - ``--release``, SIGNOFF PASS
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 3,139.1
     - Release runs
   * - top, release bars (bd47be9)
     - ``--release``, SIGNOFF PASS
     - +19.2
     - 0
     - +10.5
     - 0
     - 0
     - 7,880.7
     - Release runs
   * - top, trial 30: 16 spare clusters, first mix
     - final, flow's budgets
     - -85.6
     - -163.7
     - +9.6
     - 
     - 
     - 
     - Both levels: spare cells
   * - top, trial 31: reset paths keep 25 ps of the output margin, spine clusters spread
     - final, flow's budgets
     - -7.6
     - -37.8
     - +10.1
     - 
     - 
     - 
     - Both levels: spare cells
   * - top, trial 32: the review's 18 clusters, on trial 30's bank views
     - final, flow's budgets
     - -31.0
     - -433.2
     - +11.5
     - 
     - 
     - 
     - Both levels: spare cells
   * - top, trial 34: bank hold repair on missed ends, bank views remade
     - final, flow's budgets
     - -82.2
     - -10,128.6
     - +11.4
     - 
     - 
     - 
     - Both levels: spare cells
   * - top, trial 35: repair on global routes goes on to ends within reach
     - final, flow's budgets
     - -55.2
     - -2,064.2
     - +11.0
     - 
     - 
     - 
     - Both levels: spare cells
   * - top, trial 36: top flops' pads aim 14 ps early (053f6f9)
     - final, flow's budgets
     - -12.1
     - -66.6
     - +9.1
     - 
     - 
     - 
     - Both levels: spare cells
   * - bank, closing ``make signoff`` (053f6f9), with spares
     - sign-off, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Both levels: spare cells
   * - top, closing ``make signoff`` (053f6f9), with spares
     - sign-off, SIGNOFF PASS
     - +24.7
     - 0
     - +9.1
     - 0
     - 0
     - 7,924.6
     - Both levels: spare cells
   * - both levels flat, closing run of 053f6f9, sign-off's extraction and the flow's
     - flat timing, every rule passes
     - +25.6
     - 0
     - +8.6
     - 
     - 
     - 
     - Flat timing of the closing run
   * - bank, release bars (053f6f9)
     - ``--release``, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Release runs
   * - top, release bars (053f6f9)
     - ``--release``, SIGNOFF PASS
     - +24.7
     - 0
     - +9.1
     - 0
     - 0
     - 7,924.6
     - Release runs
   * - top, trial 37: release 1.4 on spares, nearest free spare (ECO stage on release 1.3's final database)
     - ECO stage, router's estimate
     - -1,372.6
     - -16,500
     - +9.3
     - 
     - 0
     - 7,924.6
     - Top: release 1.4, the per-peer cache enable
   * - top, trial 38: spares placed by net length, local select copies, write data repeaters
     - ECO stage, router's estimate
     - -572.3
     - -5,813.0
     - +9.3
     - 
     - 0
     - 7,924.6
     - Top: release 1.4, the per-peer cache enable
   * - top, trial 39: as 38, the route's spares held to the three clusters around it
     - ECO stage, router's estimate
     - -403.3
     - -3,168.1
     - +9.3
     - 
     - 0
     - 7,924.6
     - Top: release 1.4, the per-peer cache enable
   * - top, trial 40: as 39, wide selects in halves, cache enable ahead of the select
     - ECO stage, router's estimate
     - -631.0
     - -7,686.7
     - +9.3
     - 
     - 0
     - 7,924.6
     - Top: release 1.4, the per-peer cache enable
   * - top, trial 41: all-layer, 100 new cells, selects in halves (326 ps slew on ``_37684_``)
     - ECO stage, router's estimate
     - -0.7
     - -0.7
     - +9.3
     - 
     - 0
     - 
     - Top: release 1.4, the per-peer cache enable
   * - top, trial 42: all-layer, 90 new cells (``equiv`` and ``rtl`` fail at ``core_rdata_q[10:12]``)
     - ECO stage, router's estimate
     - -0.7
     - -0.7
     - +9.3
     - 
     - 0
     - 
     - Top: release 1.4, the per-peer cache enable
   * - top, trial 43: all-layer, 90 new cells, read value found by its gate
     - ECO stage, router's estimate
     - -0.7
     - -0.7
     - +9.3
     - 
     - 0
     - 
     - Top: release 1.4, the per-peer cache enable
   * - bank, closing ``make signoff`` (3c3d753), release 1.4, bank unchanged
     - sign-off, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Top: release 1.4, the per-peer cache enable
   * - top, closing ``make signoff`` (3c3d753), release 1.4, all-layer ECO
     - sign-off, SIGNOFF PASS
     - +18.1
     - 0
     - +9.1
     - 0
     - 0
     - 7,932.0
     - Top: release 1.4, the per-peer cache enable
   * - both levels flat, closing run of 3c3d753, sign-off's extraction and the flow's
     - flat timing, every rule passes
     - +18.1
     - 0
     - +8.6
     - 
     - 
     - 
     - Flat timing of the closing run
   * - bank, release bars (3c3d753)
     - ``--release``, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Release runs
   * - top, release bars (3c3d753)
     - ``--release``, SIGNOFF PASS
     - +18.1
     - 0
     - +9.1
     - 0
     - 0
     - 7,932.0
     - Release runs
   * - top, trial 44: laid out again from the RTL, access held off in the core reset
     - final, flow's budgets; sign-off subset
     - -12.3
     - -19.4
     - +10.8
     - 
     - 
     - 
     - Top: release 1.5, store ordering and the register port across rst_n
   * - top, trial 44, sign-off's timing checks
     - sign-off ``--only`` (11 checks pass)
     - +14.0
     - 0
     - +10.8
     - 
     - 
     - 
     - Top: release 1.5, store ordering and the register port across rst_n
   * - top, trial 45: RTL of 221719d
     - final, flow's budgets
     - -23.9
     - -67.4
     - +10.9
     - 
     - 
     - 
     - Top: release 1.5, store ordering and the register port across rst_n
   * - top, trial 45, sign-off's slack and electrical
     - sign-off ``--only`` (2 checks pass)
     - +12.2
     - 0
     - +10.9
     - 
     - 
     - 
     - Top: release 1.5, store ordering and the register port across rst_n
   * - bank, closing ``make signoff`` (1b32ba3), release 1.5, bank unchanged
     - sign-off, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Top: release 1.5, store ordering and the register port across rst_n
   * - top, closing ``make signoff`` (1b32ba3), release 1.5
     - sign-off, SIGNOFF PASS
     - +12.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,985.8
     - Top: release 1.5, store ordering and the register port across rst_n
   * - both levels flat, closing run of 1b32ba3, sign-off's extraction and the flow's
     - flat timing, every rule passes
     - +11.6
     - 0
     - +8.6
     - 
     - 
     - 
     - Flat timing of the closing run
   * - bank, release bars (1b32ba3)
     - ``--release``, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Release runs
   * - top, release bars (1b32ba3)
     - ``--release``, SIGNOFF PASS
     - +12.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,985.8
     - Release runs
   * - top, trial 46: laid out again from the RTL of release 1.6 (27eb421)
     - final, flow's budgets
     - -26.2
     - -131.5
     - +12.5
     - 
     - 
     - 
     - Top: release 1.6, no register access in the core reset
   * - top, trial 46, sign-off's slack
     - sign-off ``--only slack``, FAIL
     - -28.5
     - -119.6
     - +12.5
     - 
     - 
     - 
     - Top: release 1.6, no register access in the core reset
   * - top, trial 47: all-layer ECO of two cells on release 1.5's final layout
     - whole sign-off run of the top: 30 checks pass, levels and record fail (no bank run in that build, new figures)
     - +12.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,986.0
     - Top: release 1.6, no register access in the core reset
   * - bank, closing ``make signoff`` (eaa44f0), release 1.6, bank unchanged
     - sign-off, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Top: release 1.6, no register access in the core reset
   * - top, closing ``make signoff`` (eaa44f0), release 1.6
     - sign-off, SIGNOFF PASS (``frozen`` among 31 checks)
     - +12.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,986.0
     - Top: release 1.6, no register access in the core reset
   * - both levels flat, closing run of eaa44f0, sign-off's extraction and the flow's
     - flat timing, every rule passes
     - +10.8
     - 0
     - +8.6
     - 
     - 
     - 
     - Flat timing of the closing run
   * - bank, release bars (eaa44f0)
     - ``--release``, SIGNOFF PASS
     - +55.9
     - 0
     - +7.7
     - 0
     - 0
     - 3,079.0
     - Release runs
   * - top, release bars (eaa44f0)
     - ``--release``, SIGNOFF PASS
     - +12.2
     - 0
     - +10.9
     - 0
     - 0
     - 7,986.0
     - Release runs
