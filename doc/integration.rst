Integration notes
=================

Cordelia-RMC is delivered as one hardened block (``rmc_top``) that contains
eight placed copies of one hardened bank partition (``rmc_bank``) with their
64 SRAMs. The die carries four copies of the block, one in each L2 quadrant.
Each copy meets the quadrant's SM crossbar on its south edge, the link layer
on its north edge and the master of its register port on its west edge. The
ports and their rules are specified in :doc:`interface`, and the design and
its budgets in :doc:`plan`.

Both levels pass sign-off, and flat timing over both levels meets every
rule of the plan, in the closing run of commit eaa44f0 (release 1.6). The
clock figures below are from the closing run of commit bd47be9 (release
1.2). Since release 1.4 CONTROL's reset value is 0x0000FF01: software
written for earlier releases, which wrote 0x00000001 to enable the cache,
must write 0x0000FF01, or every peer's caching stays disabled.

Outline and orientation
-----------------------

The outline is 314.928 x 633.960 um. The core lies 2.16 um inside it, and the
banks (125.064 x 127.710 um) stand in two columns of four on either side of a
spine of 60 um. Over its whole outline the block uses M1 to M7 for its wiring
and M8 and M9 for its power mesh, so the chip routes no signal across it.

.. list-table:: Orientations
   :header-rows: 1
   :widths: 24 10 66

   * - orientation
     - allowed
     - reason
   * - R0
     - yes
     - The block as built.
   * - MY (mirrored about the vertical axis)
     - yes
     - The north and south edges keep their interfaces, and the register port
       and the test pins move to the east edge. Mirroring changes no wire, so
       timing, clock insertion and IR drop stay as in R0. Inside the block the
       banks already stand in both R0 and MY.
   * - MX, R180
     - no
     - The link ports would face south and the SM ports north, while the
       quadrant has its link layer to the north and its SM crossbar to the
       south.
   * - R90, R270 and their mirrors
     - no
     - ASAP7 fixes the direction of the gates and of each metal layer over
       the whole die. A turned block would run its gates and its M5 and M9
       wires across those of the chip.

The pins lie on the kit's tracks counted from the block's origin: north and
south pins on M5 tracks at 0.012 um plus multiples of 0.048 um in x, west and
east pins on M4 tracks at 0.012 um plus multiples of 0.048 um in y. With the
chip's tracks counted the same way from the chip's origin, an R0 copy must be
placed with x and y at multiples of 0.048 um. An MY copy must be placed with y
at a multiple of 0.048 um and x at an odd multiple of 0.024 um, because the M5
tracks start 0.012 um from the west edge but end 0.036 um before the east
edge. Pins and bumps of an MY copy mirror about x = 157.464 um.

Pins
----

Signal pins sit on the edge of the outline, and within a group each pin is
0.096 um (two tracks) from its neighbour. The pins of a group follow the order
of their names, with the bits of a bus from 0 upwards, west to east on the
north and south edges and south to north on the west and east edges. The
floorplan gives each group a region of its edge, and a rebuild can move the
group within that region. The LEF of the hand-off is the reference for the
position of each pin. Positions below are pin centres in the R0 frame, from
the final layout.

.. list-table:: South edge (y = 0), west to east
   :header-rows: 1
   :widths: 14 8 38 8 16 16

   * - group
     - pins
     - order
     - layer
     - span, x (um)
     - region, x (um)
   * - ``sm_req0_*``
     - 349
     - ``addr``, ``id``, ``mask``, ``opcode``, ``ready``, ``valid``,
       ``wdata``
     - M5
     - 46.044 to 79.452
     - 7.464 to 79.464
   * - ``sm_rsp0_*``
     - 265
     - ``data``, ``id``, ``valid``
     - M5
     - 128.028 to 153.372
     - 81.464 to 153.464
   * - ``rst_n``
     - 1
     -
     - M5
     - 156.444
     -
   * - ``clk``
     - 1
     -
     - M5
     - 157.452
     -
   * - ``sm_rsp1_*``
     - 265
     - ``data``, ``id``, ``valid``
     - M5
     - 161.532 to 186.876
     - 161.464 to 233.464
   * - ``sm_req1_*``
     - 349
     - ``addr``, ``id``, ``mask``, ``opcode``, ``ready``, ``valid``,
       ``wdata``
     - M5
     - 235.548 to 268.956
     - 235.464 to 307.464

``clk`` and ``rst_n`` are 0.024 x 0.5 um and lie wholly inside the outline,
from the edge to 0.5 um in.

.. list-table:: North edge (y = 633.960), west to east
   :header-rows: 1
   :widths: 14 8 38 8 16 16

   * - group
     - pins
     - order
     - layer
     - span, x (um)
     - region, x (um)
   * - ``link_req_*``
     - 359
     - ``addr``, ``credit``, ``mask``, ``opcode``, ``tag``, ``valid``,
       ``wdata``
     - M5
     - 119.004 to 153.372
     - 7.464 to 153.464
   * - ``link_fill_*``
     - 275
     - ``data``, ``tag``, ``valid``
     - M5
     - 161.532 to 187.836
     - 161.464 to 307.464

.. list-table:: West edge (x = 0), south to north
   :header-rows: 1
   :widths: 14 8 38 8 16 16

   * - group
     - pins
     - order
     - layer
     - span, y (um)
     - region, y (um)
   * - ``reg_*``
     - 77
     - ``reg_ack``, ``reg_addr``, ``reg_clk`` (at 38.268), ``reg_rdata``,
       ``reg_req``, ``reg_rst_n`` (at 41.532), ``reg_wdata``, ``reg_write``
     - M4
     - 37.404 to 44.700
     - 2.160 to 44.760

.. list-table:: East edge (x = 314.928), south to north
   :header-rows: 1
   :widths: 14 8 38 8 16 16

   * - group
     - pins
     - order
     - layer
     - span, y (um)
     - region, y (um)
   * - ``scan_*``, ``test_mode``
     - 22
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - M4
     - 42.684 to 44.700
     - 2.160 to 44.760

The pin placer may also use M7 on the north and south edges and M6 on the west
and east edges if a rebuild needs the room.

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and every output
against a load of 4 fF. A stronger driver or a lighter load only adds margin.

Clocks
------

``clk`` enters at the centre of the south edge. The block's registers see it
at a mean arrival of about 545 ps after the pin (SS with the late derate), and
every ``clk`` port budget counts from that arrival. The chip's tree must
therefore take the pin as a sink with 545 ps of insertion behind it, and
balance against it the registers of the quadrant's SM crossbar and link layer
that face the block.

.. list-table:: ``clk`` arrivals at SS with the late derate
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - target
     - closing run
   * - top flops and clock gates
     - 545 ps within 20 ps
     - 538.6 to 551.2 ps, mean 544.8 ps
   * - bank clock pins
     - 325 ps within 10 ps
     - 321.3 to 324.2 ps
   * - bank flops and SRAMs
     - 545 ps within 25 ps
     - 535.3 to 549.4 ps
   * - insertion, clock pin to any flop or SRAM clock pin
     - at most 595 ps
     - 551.2 ps
   * - skew over both levels
     - at most 100 ps
     - 89.0 ps

The figures are flat timing over both levels in the closing run of commit
bd47be9 (``make check-flat-timing``, run record "Flat timing of the closing
run"). The flow extracts its final layout as sign-off does, so the flow's
figures are the same. At FF, with the late derate, the bank pins read 243.2
to 247.1 ps.

``reg_clk`` enters on the west edge within the south band. It is
asynchronous to ``clk``, and the register port crosses between the two
through synchronizers and held data, so the clocks need no phase relation.
Its own tree reaches the 49 ``reg_clk`` flops at 149.0 to 150.3 ps in the
same run, against the plan's 200 ps, and its port budgets count from the
mean arrival at its registers.

In scan shift both clocks run at 100 MHz.

Port budgets
------------

The budgets are the specification's. Each counts from the mean arrival of
the port's clock at the block's registers, not from the clock pin, and every
minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - reference
   * - ``sm_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - mean ``clk`` arrival, about 545 ps
   * - ``link_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - mean ``clk`` arrival, about 545 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.25 ns
     - 2.25 ns
     - mean ``reg_clk`` arrival, about 150 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 400 ps
     - 400 ps
     - mean ``clk`` arrival
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
     - mean ``reg_clk`` arrival
   * - every port, scan shift
     - ``clk`` or ``reg_clk``, 10 ns
     - 4.0 ns
     - 4.0 ns
     - mean arrival of its clock

A chip register whose clock is balanced to the block's registers therefore
has 400 ps (SM) or 500 ps (link) of the cycle for its path to or from a block
pin.

``rst_n`` and ``reg_rst_n`` are asynchronous. Neither needs a timing relation
to any clock at the pin.

Resets
------

Both resets are active low. Each may be asserted in any cycle, without a
clock edge, and is released inside the block through a two-stage synchronizer
on each clock whose flops it resets, so its release need not meet a clock edge
either.

.. list-table::
   :header-rows: 1
   :widths: 12 26 32 30

   * - reset
     - synchronizer
     - resets
     - keeps
   * - ``rst_n``
     - ``u_core_reset``, on ``clk``, at the middle of the spine
     - The core and the link interface, in the top and the banks,
       synchronously from the synchronizer's output. The register map takes
       its reset values.
       ``sm_req0_ready``, ``sm_req1_ready``, ``sm_rsp0_valid``,
       ``sm_rsp1_valid`` and ``link_req_valid`` are low from the asserting
       edge.
     - The register port's handshake on both clocks, and the ``clk`` read
       data register, so an access in progress completes exactly once and an
       acknowledged read keeps its data. An access that the core has not made
       when ``rst_n`` asserts waits for the reset to end, so ``reg_ack`` can
       come up to 4 ``clk`` and 4 ``reg_clk`` cycles after ``rst_n`` rises.
   * - ``reg_rst_n``
     - ``u_register_reset``, on ``reg_clk``, and ``u_handshake_reset``, on
       ``clk``
     - The register port's handshake: on ``reg_clk`` the pending access,
       request, acknowledge and the acknowledge's synchronizer, on ``clk``
       the request's synchronizer and the core's acknowledge. ``reg_ack`` is
       low from the asserting edge.
     - The registers, all other ``clk`` logic and SM and link traffic, and
       ``reg_rdata``.

Apart from the six synchronizer stages, every flop that is reset resets
synchronously, so each clock must run while its reset is low. The chip must
hold each reset low for at least 4 cycles of its clock. The testbench's reset
runs (``reset_core`` and ``reset_reg``) apply both resets at that length, and
``rst_n`` also at random lengths of 3 to 12 cycles in mid-traffic.

After ``rst_n`` rises, the SM ports stay not ready while each bank clears its
tags, and ``ready`` rises from the 37th rising edge of ``clk`` (at most 40).
``rst_n`` resets the link interface with the core, so the link layer must
reset its own side of the link channels with it, and must not send a fill or
a credit after the reset for a request made before it. The two resets can be
applied and released in either order, and each alone leaves the other domain
working, as :doc:`interface` states. ``test_mode`` bypasses the three
synchronizers, so in scan the resets follow their pins.

Power
-----

The block has one supply (``VDD``, nominally 0.70 V) and one ground (``VSS``).
The top's mesh runs on M8 and M9. M9 straps run north to south in pairs of 2
um straps whose centres are 7 um apart, and the pairs of each rail are 50 um
apart. Each pair takes a bump every 50 um, and the bumps of the two rails are
offset by 25 um in x and in y.

.. list-table:: Bumps in the R0 frame
   :header-rows: 1
   :widths: 12 44 32 12

   * - rail
     - x, pair centre (um)
     - y (um)
     - bumps
   * - ``VDD``
     - 39.96 + 50k, k = 0 to 5
     - 25 + 50j, j = 0 to 11
     - 72
   * - ``VSS``
     - 14.96 + 50k, k = 0 to 5, and 311.46 (one strap at the east edge)
     - 50 + 50j, j = 0 to 11
     - 84

Each bump's pad, or its landing on M9, must contact both straps of its pair
over at least 16 um of their length, centred on the bump (at least 9 x 16 um
over a pair). The drop figures below assume that pad, since sign-off feeds
each strap at five points from 8 um south to 8 um north of the bump. The grid
step of the flow (``make top-grid``) writes the list as
``build/flow/rmc_top/bumps.csv``.

The static IR drop limit is 3% per rail (21 mV), shared as 1.0% inside a bank
and 2.0% in the top, because the two drops add at a bank's cells. Drops are
measured from the bumps, so the chip's bumps and package must hold the supply
at the bump positions.

.. list-table:: Power and drop on the workload, per rail
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - value
     - source
   * - block power
     - 437 mW
     - whole sign-off of the top in the closing run of commit bd47be9
       (``runs/signoff.csv``)
   * - current in each rail
     - 624 mA
     - the block power at 0.70 V
   * - mean current a bump
     - ``VDD`` 8.7 mA, ``VSS`` 7.4 mA
     - the same, over the bumps above
   * - bank power
     - 52.3 mW, 48.6 mW of it in the SRAMs
     - whole sign-off of the bank in the same run
   * - bank drop, limit 1.0%
     - ``VDD`` 0.80%, ``VSS`` 0.81%
     - the same bank run
   * - top drop at the banks, limit 2.0%
     - ``VDD`` 1.73%, ``VSS`` 1.79%
     - the same top run
   * - both levels, limit 3%
     - ``VDD`` 2.53%, ``VSS`` 2.60%
     - the sum of the two (``make check-ir-split``)

Power is taken at the typical corner, and the SRAM share rests on the
specification's 3.0 mW a ``fakeram_256x128`` and 0.8 mW a
``fakeregfile_32x46`` and on typical-only SRAM views, so the figures are
estimates. The top's drop was measured on the M9 straps in pairs of 2 um,
the widest that the kit's rules allow, fed at the bumps above.

Scan
----

The block has ten scan chains and 46,104 scan flops, the 132 spare flops of
the banks and the top among them. Only the six synchronizer stages, two in
each of the three reset synchronizers, and the top's two spare flops with an
asynchronous clear are outside the chains.
Each chain runs within one clock domain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 10 14 56 20

   * - chain
     - clock
     - contents, from ``scan_in`` to ``scan_out``
     - flops
   * - 0 to 7
     - ``clk``
     - the 4,487 flops of bank k, then 629 top flops (chain k)
     - 5,116 each
   * - 8
     - ``clk``
     - the other top ``clk`` flops
     - 5,113
   * - 9
     - ``reg_clk``
     - the top's ``reg_clk`` flops
     - 63

In scan shift ``scan_en`` and ``test_mode`` are 1, and in functional operation
both are 0. ``scan_en`` is also the test enable of every clock gate. A pattern
takes 5,116 shift cycles, 51.2 us at 100 MHz. The order of the top's flops on
each chain is set by placement and must be read from the hand-off netlist.
Every link inverts, because the scan flops have only ``QN``.

Spare cells
-----------

Both levels hold spare cells in their base layers for a change in metal and
via layers only. Every spare is FIXED, named ``spare_<region>_<k>_<kind>_<i>``,
its inputs on its cluster's tie net and its outputs without a load. The
spare flops are scan flops, clocked and in the chains (above), so that using
one changes only its D and QN nets. The plan gives the mix and the places
("Spare cells" in :doc:`plan`), and ``make check-spares`` checks the
inventory of both final layouts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - clusters
     - spare cells
     - scan flops among them
     - area (um2)
   * - ``rmc_bank`` (each of eight)
     - 4
     - 92
     - 8
     - 8.98
   * - ``rmc_top``
     - 18
     - 456
     - 68 and 2 with an asynchronous clear
     - 53.9

Register port
-------------

The register port is a four-phase request and acknowledge handshake. Its
phases, timing bounds and register map are specified in the "Register port"
section of :doc:`interface`, and its behaviour across each reset in "Reset
behaviour". The master must run on ``reg_clk`` at 200 MHz, because
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are sampled by
``reg_clk`` registers within the port budgets above. The crossing into
``clk`` is made inside the block.

Parameters
----------

``LINK_CREDITS`` (32) is the link request credit count after reset. At that
count the link layer must return each credit within 30 cycles of its request
for the block to sustain the request rates of :doc:`interface` ("Link request
channel"). The banks are built with ``MSHR_ENTRIES`` of 24, so a link tag
names fill tracking entries 0 to 23. The block is built with its default
parameters, and a change to either needs a new netlist.

Hand-off
--------

.. list-table:: Make targets
   :header-rows: 1
   :widths: 22 78

   * - target
     - result
   * - ``make handoff``
     - The views and databases of each level in ``build/handoff/rmc_top/``
       and ``build/handoff/rmc_bank/``.
   * - ``make budgets``
     - The bank's budget set: the clock latency that it is built to and its
       port budgets in both modes, as derived in :doc:`budgets`.
   * - ``make signoff``
     - Every level built from an empty ``build/`` to GDS, then sign-off of
       each level and the project's own checks.

.. list-table:: Hand-off views of each level
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - Layout. The top's GDS is merged with its eight banks and 64 SRAMs.
   * - LEF
     - Abstract with the outline, the signal pins on the edges and the
       supply pins (M9 for the top, M6 for the bank).
   * - Liberty
     - Timing model at the slow, typical and fast corners, one file a
       corner.
   * - netlist
     - Final Verilog netlist, with the scan chains stitched.
   * - SPEF
     - Parasitics at SS and FF, from sign-off's extraction.
   * - SDC
     - Constraints of both modes (``func`` and ``shift``).
   * - database
     - Final database of the layout.

SRAM timing rests on typical-only views of ``fakeram_256x128`` and
``fakeregfile_32x46``, with a 10% derate, so every figure that depends on
them is an estimate.
