Top: release 1.4, the per-peer cache enable
===========================================

Release 1.4 adds the per-peer cache enable of CONTROL[15:8] to the routed
top of release 1.3. The RTL change is ``eco/per_peer_enable.patch``: eight
held write data bits in the register port (``hold_peer_disable_q``), the
field itself (``peer_disable_q``, kept inverted so that it resets to 0), its
read-back, and the bank route's select of the load's peer. The bank does not
change. The flow described here is that of commit b0d5f4b. Release 1.5
lays out the top again from its RTL, and these stages are not part of its
build.

The base is built from committed files. The flow takes the present RTL back
through the patch into ``build/flow/rmc_top/base_rtl`` and builds release 1.3
from it. A rebuild of the base on a copy of the tree (4 threads, 8 in
detailed routing, as the closing run does) gave a top netlist after
synthesis, a final DEF, a final netlist and a final SPEF identical to the
closing run of commit 053f6f9, and the same bank.

``flow/rmc_top/eco_map.py`` maps the change from the base's final netlist
and DEF. It writes the change list for the ECO stage, the ECO netlist
(``build/flow/rmc_top/eco_logic.v``), the list of spares taken and the record
of cells, nets made, cut and joined (``runs/rmc_eco_map.rst``). The ECO stage
(``flow/rmc_top/eco.tcl``) applies the list to the base's final database,
routes the touched nets, checks that no cell of the start moved or changed,
and saves the stage ``eco``, which sign-off judges.

Metal-only attempts
-------------------

The change needs 16 flops and about 90 gates, 30 of them two-way selects
(``oai22`` or ``aoi22``): 14 in the bank route's peer select, 8 for the
held bits and 8 for CONTROL, which resets to 0 only through an ``oai22``.
The six clusters around the route and the register port (``regs_0``,
``regs_1``, ``bypass_0``, ``route_0``, ``route_1``, ``spine_0``) hold exactly
30. The route's select must sit within about 20 um of the route, because the
load's address arrives only 690 ps before ``uncached_q`` closes, of which the
base's NOR2 and three hold buffers take 130 ps, and each CONTROL and held
select within 35 um of its flop, since an xp33 spare drives about 40 um
before its slew reaches 320 ps. The three
groups cannot all be placed so. Each attempt below ran the ECO stage on the
base's final database (30 s on 8 threads), and trials 39 and 40 were timed
on the flow's own extraction of the result (``flow/rmc_top/extract.tcl``).

.. list-table:: Metal-only attempts
   :header-rows: 1
   :widths: 8 34 16 42

   * - trial
     - mapping
     - worst setup
     - cause
   * - 37
     - nearest free spare of each kind, in the order of the RTL (83 spares)
     - -1372.6 ps (router estimate)
     - ``_37687_``, an INVxp33 of the base, took 9 new loads (37.6 fF, 1213 ps
       slew) to the CONTROL selects, and write data ran 333 to 358 um
   * - 38
     - placement of the spares by the nets' length, with a reach penalty,
       local copies of the write and reset selects, a repeater on each write
       data bit and the read-back through ``nand2`` (108 spares)
     - -572.3 ps (router estimate)
     - one ``INVx1`` drove the eight CONTROL selects over 185 um (839 ps
       slew), and the peer select spread over seven clusters
   * - 39
     - as 38, with the route's gates held to ``route_0``, ``route_1`` and
       ``regs_1``
     - -346.2 ps at CONTROL, -290.2 ps at the read-back, -50.9 ps at
       ``uncached_q``
     - the route's select fits beside it, but CONTROL and the read-back are
       left with spares 60 um and more from their flops and selects (564 ps
       slew)
   * - 40
     - as 39, with each wide select driven in halves and the cache enable
       taken with each peer's enable ahead of the select (124 spares)
     - -542.9 ps at the read-back, -464.5 ps at CONTROL, -506.0 ps at
       ``uncached_q``
     - the copies took four more loads from ``_37684_``, an AOI31xp33 of the
       base (614 ps slew, and CONTROL bit 0 of the base at -1.5 ps), and the
       cache enable's copy drove eight loads over 150 um (582 ps slew)

The attempts place the same logic, so ``eco_map.py --kind metal`` repeats
the last of them.

All-layer change
----------------

Release 1.4 is therefore an all-layer change that moves no cell of release
1.3. The 16 registers are spare flops, which stand on their clock trees and
in their chains already: ``spare_regs_0_flop_*`` on ``reg_clk`` for the held
bits, whose crossing exceptions name them (``constraints/rmc_top_eco.sdc``),
and ``spare_regs_1_flop_*`` on ``clk`` for CONTROL. The eight ``BUFx4f``
spares beside the register port's pins take ``reg_wdata[15:8]``. The 90
gates are new cells one drive step above the spares' (``AOI22xp5``,
``OAI22xp5``, ``NAND2xp67``, ``NOR2xp67``, ``INVx2``, ``BUFx4f``), each
placed at the middle of its nets. The stage takes the fill out, legalizes the
new cells with every other cell locked, fills again, and routes the touched
nets (trial 43):

.. list-table:: The ECO stage on the base's final database
   :header-rows: 1

   * - item
     - figure
   * - cells added, removed, resized, moved (``frozen``)
     - 90, 0, 0, 0
   * - nets rerouted (``frozen``)
     - 614
   * - detailed routing violations
     - 683 after the first pass, 0 after the last
   * - ``check_drc``, antenna violations
     - 0, 0
   * - setup at ``uncached_q[0]``, ``uncached_q[1]`` (flow's extraction)
     - +325.9 ps, +284.7 ps
   * - setup at ``core_rdata_q[13]``, CONTROL, held bits
     - +161.9 ps, +79.9 ps, +1949.7 ps
   * - slew above 320 ps
     - none

Trial 41 had a copy of each select for each half of the bits, as the
metal-only attempts needed, and the four loads on ``_37684_`` read 326 ps of
slew, so the all-layer mapping drives each select once. In trial 42
``equiv`` and ``rtl`` failed at ``core_rdata_q[10]`` to ``[12]``:
synthesis took the access into an OAI21 for those three bits, whose read
value is the ``B`` input, and the map had changed ``A1``. The map now finds
the read value by the gate and takes the access into the read-back's select.

Closing run
-----------

The closing run of release 1.4 (``make signoff SIGNOFF_RECORD=--record`` on
a clean checkout of commit 3c3d753, empty ``build/``, 84 minutes) built the
base again and made the same change: its map, change list and ECO stage
gave the figures of trial 43. Sign-off of the top judged it:

.. list-table:: Sign-off of the top's ECO stage, closing run of 3c3d753
   :header-rows: 1

   * - item
     - figure
   * - ``frozen``: ports, clock tree, placement, pins, pin order, outline,
       V7 to M9
     - 0 changes each
   * - ``frozen``: cells added, removed, resized, moved
     - 90, 0, 0, 0
   * - ``frozen``: nets rerouted
     - 614
   * - ``equiv``, ``rtl``
     - 10,166 registers' next states and 923 outputs proved equal to the
       synthesized release 1.4 RTL and to the RTL
   * - ``crossings``
     - the held data's qualified crossing entry, which names the eight spare
       flops of the held bits: 378 crossings, none unlisted
   * - setup at SS, ``func``
     - +18.1 ps, ``g_port[0].u_sm_port.read_pointer`` to
       ``u_route.credit_q[14]``
   * - setup at SS, ``shift``
     - +147.3 ps, ``u_regs.hold_addr_q[0]`` to ``u_regs.core_rdata_q[11]``
       under its 1 ns maximum delay
   * - hold at FF
     - +9.1 ps, ``spare_epoch_0_flop_0`` to ``spare_epoch_0_flop_3`` (scan)
   * - worst slew
     - 266.4 ps at ``eco_write_or_reset_0_cell/A`` (limit 320)

The worst functional path is a path of release 1.3 that the change does not
touch, 6.6 ps below its +24.7 ps there. Its start and final DEF, compared net
by net on the path, differ in one net: ``_14366_``, the output of the
``OAI22xp5`` ``_27186_`` into the hold buffer ``hold42638``, which the
incremental router rerouted (16 lines of wire in the start, 55 in the final
layout). No other net of the path changed. The worst shift path is the
CONTROL read-back of bit 11 through the new read select, against +205.0 ps
on the read path of release 1.3.

``spare_flop_clocks_top`` finds the 70 spare flops on their planned clocks
(61 on ``clk``, 9 on ``reg_clk``) and ``spare_scan_chain_top`` the 68 scan
spares in their chains, the 16 used among them. ``check-scan-shift`` shifts
every chain in 5,113 to 5,115 cycles (``clk``) and 55 (``reg_clk``), as in
release 1.3, since the used flops kept their places in the chains.
