Top placement with hardened banks
=================================

.. image:: rmc_top_place.png

The top (RTL of commit 8c068a5) was synthesized with the eight banks as
black boxes and placed with the bank abstract of that moment's bank run
(125.06 x 120.96 um), on 4 threads::

   make top-place top-picture check-floorplan-top check-floorplan-case

Timing is at SS with 5% derates, 30/8 ps of uncertainty, estimated wires and
ideal clocks. The banks have no timing view yet, so paths into and out of
them are not timed. Every figure here rests on an abstract and is an
estimate.

Outline
-------

The die is 314.93 x 606.15 um. Two bank columns of 125.06 um and a spine of
60.05 um give the width, with 2.16 um from the core to the die edge. The
height is a south band of 48 um, four bank rows with channels of 10.08 to
10.15 um, and a north band of 40 um. West banks are placed R0 and east banks
MY, so every bank's pins face the spine. Rows end 2.16 um beside a bank and
5.4 um above and below it, which leaves the channels to wires.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Interfaces
   * - south
     - 1,230
     - ``sm_*`` (channel 0 west of the centre, channel 1 east), ``clk`` at the centre, ``rst_n``
   * - north
     - 634
     - ``link_req_*`` west of the centre, ``link_fill_*`` east
   * - west
     - 77
     - ``reg_*`` within the south band
   * - east
     - 22
     - ``scan_*`` and ``test_mode`` within the south band

The mesh runs M7 straps north to south over the whole die, crossing the
banks' M6 supply pins, with M8 and M9 above. Each rail has an M9 strap every
50 um and a bump on it every 50 um, 72 on VDD and 66 on VSS. The list is
``build/flow/rmc_top/bumps.csv`` (and ``bumps.toml`` in the form of the
sign-off power sources). Both nets pass ``check_power_grid``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um2)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - synthesis (22,917 cells, 10,128 flops)
     - 3,950
     - -90 (estimate)
     -
     -
   * - scan swap (10,124 flops)
     - 4,688
     -
     -
     -
   * - placement repair
     -
     - +19.3
     - 0
     - +27.3
   * - detailed placement
     - 5,569
     - +19.4
     - 0
     - +27.4

Chain 8 holds 10,077 ``clk`` flops and chain 9 the 47 ``reg_clk`` flops,
with 359 flops followed by the flop that they alone feed. SLVT cells are
12.1% of the 34,966 placed cells. The placed DEF read by OpenSTA with the
committed SDC gives +18.97 ps, worst at ``link_req_wdata[176]``::

   link_req_wdata[176] (output)          470.00  451.03   18.97 (MET)
   link_req_valid (output)               500.00  473.39   26.61 (MET)
   sm_req0_ready (output)                600.00  555.39   44.61 (MET)

The slack reported by the placer itself counts the ``scan_en`` paths into
the scan flops, which the SDC holds constant in both modes.

Chain order
-----------

The first stitched run took the flops from south to north, so chain 8 ended
at the north edge and its last flop drove ``scan_out[8]`` across the die.
That output has a functional budget of 40% of the period, and it failed by
320 ps. The chain now runs from the band farthest from its scan output to
the nearest, and the last band runs towards the pin.

.. list-table::
   :header-rows: 1

   * - Run (bank abstract 125.06 x 127.71 um)
     - Worst endpoint
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - chains from south to north
     - ``scan_out[8]``
     - -320.2
     - -321.3
   * - chains ending at their output
     - ``rst_n`` to ``link_req_valid``
     - -18.2
     - -30.7

Open points
-----------

The bank abstract changes with every bank run, so the die height follows it
(606 um here, 634 um with the 127.71 um bank). Three paths come close and
rest on wire alone: ``sm_req0_addr`` into the bank hash of
``g_port[0].u_sm_port.g_entry[*].bank_q`` (four XNOR levels behind a
400 ps input budget), ``rst_n`` to ``link_req_valid`` across the whole
height, and ``link_req_*`` outputs whose flops are drawn into the spine.
Clock tree, routing, both corners and the shift mode were not run.
