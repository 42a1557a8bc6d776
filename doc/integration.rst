Integration notes
=================

Cordelia-RMC is delivered as one hardened top level (``rmc_top``) that contains
eight placed copies of one hardened bank partition (``rmc_bank``). The die
carries four copies of the block, one for each L2 quadrant. The ports and
their rules are in :doc:`interface`, and the design and its budgets in
:doc:`plan`.

The block is 314.93 x 633.96 um, with the SM crossbar on its south edge and
the link layer on its north edge. Each bank is 125.06 x 127.71 um.

Views
-----

``make`` builds the hand-off views of both levels from the repository:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - Merged layout of the top with its eight banks and 64 SRAMs.
   * - LEF
     - Abstract of the top with its signal pins on the die edges and its
       supply pins on M9.
   * - Liberty
     - Timing model of the top at SS and FF, one file a corner.
   * - netlist
     - Routed Verilog netlist of each level, with scan stitched.
   * - SPEF
     - Extracted parasitics of each level at each corner.
   * - SDC
     - Constraints of each level by mode (``func`` and ``shift``).

SRAM timing rests on typical-only views of ``fakeram_256x128`` and
``fakeregfile_32x46``, with a 10% derate, so figures that depend on them are
estimates.

Clock
-----

``clk`` enters at the center of the south edge and ``reg_clk`` on the west edge
within the south band. The block's port registers see ``clk`` at a mean
arrival of 500 ps after the pin, within 20 ps, at SS with the late derate.
Every port budget counts from that arrival, so the chip's tree must balance
the quadrant's SM crossbar and link layer registers against a sink 500 ps
deep at this pin. The FF figure is taken from the final timing report of the
top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - interface
     - input delay, max
     - output delay, max
   * - ``sm_*``
     - 400 ps
     - 400 ps
   * - ``link_*``
     - 500 ps
     - 500 ps
   * - ``reg_*`` (on ``reg_clk``)
     - 2.25 ns
     - 2.25 ns

The ``reg_clk`` port registers sit behind a small tree of about 150 ps.
``reg_clk`` is asynchronous to ``clk``, and the register port crosses by
synchronizers, so the two clocks need no phase relation. In scan shift both
clocks run at 100 MHz.

Reset
-----

Both resets are active low and may be asserted asynchronously in any cycle.
Each is deasserted inside the block through its own two-stage synchronizer,
so its release need not meet any clock edge. ``rst_n`` resets the core and the
link interface together, so the link layer must reset its own side of the link
channels with it and must not send a fill or a credit after the reset for a
request made before it. From the deassertion of ``rst_n`` the SM ports stay
not ready for 37 cycles (at most 40), while each bank clears its tags.

``reg_rst_n`` resets the register port alone. The two resets can be applied and
released in either order, and each alone leaves the other domain working, as
:doc:`interface` states. ``test_mode`` bypasses both synchronizers.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - ports
     - layers
   * - south
     - ``sm_req0_*`` and ``sm_rsp0_*`` west of the center, ``clk`` and
       ``rst_n`` at the center, ``sm_rsp1_*`` and ``sm_req1_*`` east of it
     - M5 and M7 (``clk`` and ``rst_n`` on M5)
   * - north
     - ``link_req_*`` west of the center, ``link_fill_*`` east of it
     - M5 and M7
   * - west, south band
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - M4 and M6
   * - east, south band
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4 and M6

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
against a 4 fF load. A stronger driver or a lighter load only adds margin.

Power
-----

The block has one supply and one ground. The top's mesh is on M8 and M9, and
it is fed from bumps at a 50 um pitch for each rail on M9. Static IR drop is
limited to 2.0% of the supply within the top and 1.0% within a bank, 3% in
all, measured from the bumps, so the chip's bumps and package must hold the
supply at the bump positions. The block draws about 230 mW at 1.0 GHz in the
throughput workload, which is an estimate until that workload runs on the
routed netlist.

Test
----

The block has ten scan chains. Chain k (0 to 7) runs through bank k, chain 8
through the top's ``clk`` flops and chain 9 through its ``reg_clk`` flops.
In scan shift ``scan_en`` and ``test_mode`` are 1. In functional operation
both are 0. Clock gates take ``scan_en`` as their test enable.

Parameters
----------

``LINK_CREDITS`` (32) is the link request credit count after reset. At that
count the link layer must return each credit within 30 cycles of its request
for one request a cycle. The block is built with its default parameters, and
a change of ``LINK_CREDITS`` needs a new netlist.
