Top from the clock tree to GDS
==============================

.. image:: rmc_top_route.png

The top was taken from its placement through the clock structure, global and
detailed routing, fill and a trim of the clock on the extracted layout, with
the banks as hardened macros timed by their own slow, typical and fast views::

   make top-gds top-picture
   signoff run signoff/rmc_top.toml

Every stage runs on 4 threads and detailed routing on 8. The whole flow from
synthesis to GDS takes about 6 minutes, 1 of them in detailed routing. The
figures below are at SS with 5% derates on cells and nets and 30/8 ps of
uncertainty, on the flow's extraction unless a sign-off run is named.

Clock structure
---------------

``clk`` enters at the south centre. A small inverter takes the edge off the
port and a large one starts the trunk, which climbs the spine in three
equal steps to the centre of the bank array. Two inverters there drive the
arms of the H-tree, each with a repeater half way, to a point between a pair
of bank rows, and one inverter a row drives the west and east bank pins. The
trunk is of SLVT inverters (``INVx13``) and the H-tree of LVT ones, routed on
M6 and M7, with an even count of stages on every path to a bank pin.

The top's free flops hang from a branch at the array centre, behind a delay
chain. The 39 clock gates hang from the trunk one stage earlier, so that each
gated group, behind its gate and its own tree, arrives early enough to be
padded. The tree builder works below the branches alone. The bank pins and
each group are padded on global routes, aiming 7 ps early, and trimmed at
the end on the extracted layout by changing only the threshold flavour of
the H-tree's inverters and of the pads, which moves no wire. ``reg_clk`` gets
a tree of its own from the tree builder.

.. list-table:: Clock figures at SS with the late derate, last run
   :header-rows: 1

   * - Figure
     - Budget
     - Global route (estimate)
     - Extracted, before the trim
     - Final (extracted)
   * - bank clock pins
     - 280, within 10
     - 279.0 to 289.0
     - 284.1 to 300.8
     - 280.0 to 281.9
   * - top flops and gates
     - 500, within 20
     - 487.0 to 502.7
     - 490.7 to 507.4
     - 494.4 to 506.1
   * - ``reg_clk`` flops
     - at most 200 (plan), within 20
     - 
     - 
     - 191.0 to 191.8

The bank registers themselves lie about 200 ps behind the bank pin in the
bank's slow view, against its budget of 220 ps, so flat they arrive near
480 ps, some 20 ps before the top's flops.

Runs that decided something
---------------------------

**Buffers against inverters.** The first trunk used ``BUFx16f`` every 60 um
and reached the bank pins at 331 ps on the placement's estimate. Longer steps
and ``BUFx24`` gave 318 ps, an inverter trunk 303 ps and the SLVT inverter
trunk 280 ps. The port's driver is weak, so a small inverter now takes the
edge before the large one.

**Gated groups.** With the gates on the tree of the free flops, the tree
builder balanced neither, and the top flops spread from 331 to 538 ps. The
gates now have a branch of their own and are sized up to ``ICGx4`` SLVT, and
each group is padded. The spread fell to 490 to 512 ps.

**Estimates against routes.** Pads set on the placement's estimate moved by
20 ps once routed: the bank pins went from 282 to 303 ps at global route,
and to 261 ps extracted. The pads are now set on global routes with the
extraction rules loaded, whose estimate gave 260.6 ps against 261.0 ps
extracted, and trimmed at the end on the extraction itself.

**Reset paths.** ``rst_n`` to ``link_req_valid`` missed by 488 ps, because the
reset's input delay took the tree's 508 ps through its reference pin while
its bound ignores clock latency. The resets now count from the ideal edge.
The synchronizer's own path to ``link_req_valid`` then missed by 75 ps across
the whole height, and the synchronizer now sits at the middle of the spine,
as far from the north ports as from the south ones.

**Bank scan inputs.** ``scan_in[3]`` to bank 3 missed by 30 ps in functional
mode, a feed-through of 600 um behind a port budget of 40% of the period. In
that mode ``scan_en`` holds every bank's shift mux on its functional input, so
the path is cut in the constraints with that reason.

**Hold buffers.** With a hold margin of 10 ps and the chain stitched by
location alone, hold repair added 15,965 buffers (1,058.6 um2, 12.3% of the
cell area), most on scan links that joined two branches of the tree and on
port inputs at FF, whose minimum input delay of 0 counts from the registers'
mean arrival. The chain now keeps each gate's flops together and the margin
is 4 ps: 6,222 buffers, 410.6 um2, 5.3% of the cell area.

**Order of repairs.** Buffering 2,846 long wires after the pads moved the
tree's routes, and the bank pins went to 297 ps. Long wires are now buffered
first, the clock balanced, and setup and hold repaired last.

**Detailed route.** One run stopped at 993 violations in its eighth
iteration, every one within x 120 to 140 um and y 100 to 200 um, the spine's
west edge beside the pins of banks 0 and 1. The keep-out beside a bank went
from 2.16 to 4.32 um and the placement density from 0.60 to 0.50, and the
route closed with no violation in 44 s.

**Sign-off slew.** The first sign-off of timing found three pins at 576 ps
against a limit of 320 ps, on a net that ``test_mode`` holds constant in the
functional mode, where the flow's repairs never saw it switch. ``test_mode``
is now left free in the flow, like ``scan_en``.

**Parasitics of the trunk.** Nets named as their own cells (``clk_trunk_1``)
made the extracted parasitics name the cell's pins, so the trunk went
unannotated. Every clock net now ends in ``_out``.

**Trim on the extraction.** Pads set on global routes left the extracted bank
pins 16 ps apart, the south half of the H-tree 10 ps behind the north, and
their mean 8 to 14 ps late. With SLVT inverters throughout, a flavour trim
could only slow the early half, and the pins came out at 294.5 to 296.4 ps.
The H-tree is now LVT, so each half and each row can move either way, and
the pads aim 7 ps early: 277.4 to 283.0 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first full route, hold margin 10 ps
     - final
     - +10.2
     - 0
     - +8.9
     - none
     - 0
     - 8,589
   * - bank views, margin 10, one chain by location
     - detailed route, stopped
     - 
     - 
     - 
     - none
     - 212 after 14 iterations
     - 
   * - grouped chains, margin 4
     - final
     - +13.5
     - 0
     - +12.3
     - none
     - 0
     - 7,650
   * - ``test_mode`` free
     - detailed route, stopped
     - +17.8 (global route)
     - 0
     - +11.4
     - none
     - 993 after 8 iterations
     - 
   * - wider keep-out, density 0.50
     - final, sign-off
     - +1.9
     - 0
     - +11.9
     - none
     - 0
     - 7,760
   * - early gate branch, trim pads at the bank pins
     - final
     - -0.8
     - -0.8
     - +12.1
     - none
     - 0
     - 
   * - LVT H-tree, pads aimed early (commit 579f720)
     - final, GDS, sign-off
     - -0.3
     - -0.3
     - +13.5
     - none
     - 0
     - 7,908
   * - M7 straps 5.4 um apart over the whole die
     - final
     - -81.4
     - -7,345
     - +12.6
     - none
     - 0
     - 8,021
   * - dense M7 over the banks alone (commit 7dc9ef1)
     - final, GDS, sign-off
     - -5.4
     - -5.4
     - +5.9
     - none
     - 0
     - 7,791

In the last run SLVT cells are 16.5% of the 61,150 placed cells and hold
buffers 7,703 cells or 501.9 um2, 6.4% of the cell area. ``scan_en`` leaves
its port through one buffer into a tree.

Sign-off
--------

The whole sign-off of the layout of commit 579f720 (with the configuration
of commit 7a9774d) took 81 minutes and ended ``SIGNOFF FAIL`` with 27 checks
passed and three failed::

   PASS  slack        42 of 42 items passed, 2973 s
   PASS  clocks       16 of 16 items passed, 4482 s
   FAIL  mutants      1 of 2 items passed, 648 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  ir           0 of 2 items passed, 3836 s
           fail drop/VDD: 5.0237 % (at most 2), 35.2 mV at g_bank[2].u_bank (64.692, 389.898)
           fail drop/VSS: 4.9826 % (at most 2), 34.9 mV at g_bank[6].u_bank (250.02, 389.514)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rmc_top

It measured setup slack of +15.3 ps and hold slack of +12.3 ps over both
modes and corners, 437 mW on the workload, and passed DRC, LVS, routing,
crossings and levels. The earlier whole run, on a layout that was rebuilt
under it, had also failed DRC and LVS on a bank cell that differed from the
bank's GDS, because the bank had been streamed again after the top's cell
library was merged. The merged library now follows the bank's GDS.

**Static drop.** The check draws each bank's 52.3 mW along the middle of its
M6 supply pins, so the M7 strap nearest that line carries most of a bank's
current to the next M8 strap. The mesh was tried on the placed layout with
the check's own script and the run's power:

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - M8 width and pitch (um)
     - M9 width (um)
     - Drop at the banks
   * - 10.8
     - 1.6, 25
     - 1.6
     - 5.02%
   * - 10.8
     - 2.0, 12.5
     - 4.0
     - 3.02%
   * - 5.4
     - 2.0, 12.5
     - 4.0
     - 2.85%
   * - 10.8
     - 2.0, 12.5
     - 8.0
     - 2.81%
   * - 10.8
     - 2.0, 6.25
     - 8.0
     - 2.26%
   * - 5.4
     - 2.0, 6.25
     - 8.0
     - 1.86%

Denser M7 straps over the whole die took tracks from the spine's vertical
buses and setup missed by 81 ps, so the banks now take M7 straps of their
own between the die's, which read 1.69% on the same check, with setup back
to -5.4 ps on the flow's extraction. The cells themselves drop at most 0.5%.

Open points
-----------

The flow's own extraction reads 5.4 ps of setup miss and 5.9 ps of hold
slack at the last run.
