Top closure
===========

The top's first whole sign-off runs left setup, the static drop, the mutant
score and the scan chain lengths open, and the mesh that cured the drop
slowed the clock tree. Each class was read from its reports, fixed at its
cause and checked with ``signoff run --only`` on the flow's layout before
the closing run (`Closing run`_). Figures are at SS with 5% derates on cells
and nets and 30/8 ps of uncertainty.

Setup
-----

On the layout of commit 419ddb8 the flow's extraction read -4.8 ps and
sign-off's -1.4 ps, on the paths from the link fill inputs to
``u_link_rx.port_data_q``::

   fail setup/func/SS: -0.001371 ns (at least 0), link_fill_data[8] to u_link_rx.port_data_q[8]$_DFF_P_/D; 2 of 23190 endpoints miss

Each of these paths carries six hold buffers, two of them ``HB4xp67`` of
the RVT flavour, which the hold repair inserted while the input's minimum
delay counted from an earlier reference arrival. At FF the same paths keep
67 ps of hold slack, so the buffers are more than hold needs. The final
stage now moves the cells of every path within 25 ps of a setup miss to the
next faster flavour, one cell a path and round, and undoes a swap that takes
hold under its 4 ps margin anywhere. A flavour keeps the footprint, so no
wire moves.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells swapped
     - Setup, flow (ps)
     - Hold, flow (ps)
   * - 419ddb8, before
     - 
     - -11.2
     - +12.0
   * - 419ddb8, swaps on that database
     - 24
     - +10.8
     - +12.0

Clock tree
----------

The mesh of commit 7dc9ef1 (M8 straps 6.25 um apart) made the trunk and
H-tree slower. Before the last trim the extracted bank pins were 303 to
312 ps, beyond what the flavour trim can take back, and after it 287 to
292 ps against 280 within 10. The trunk and arms run straight on M7 for up
to 160 um a stage, so their delay is mostly the wire's. One trunk stage and
the arm repeaters were taken out first, which made the stages longer and the
bank pins later still (310 to 314 ps at global route). The trunk and H-tree
nets then got a non-default rule of the kit's next legal width, 0.16 um on
M6 and M7, at the 0.072 um spacing that width needs. The bank pins came to
268 to 275 ps at global route, where the pads can set them.

.. list-table:: Bank clock pins, flow's figures
   :header-rows: 1

   * - Tree
     - Global route, balanced (ps)
     - Extracted, before the trim (ps)
     - Final (ps)
   * - minimum width, three trunk stages, arm repeaters
     - 293.0 to 298.5
     - 302.9 to 312.0
     - 287.0 to 291.9
   * - minimum width, two trunk stages, no repeaters
     - 309.8 to 313.7
     - 
     - 
   * - 0.16 um trunk and H-tree
     - 267.6 to 274.5
     - 283.3 to 309.9
     - 277.7 to 283.1

The wide wires left the router with two to four nets in violation (same-net
spacing and rectangle rules on M7, where a wide wire tapers to a pin beside a
jog). The route stage now routes those nets again on their own, which takes
some 5 seconds, and drops their wide rule only in a third round. On the last
layouts the first round cleared them.

Flat timing then showed banks 3 and 7 with 16 ps more latency inside than the
others. Their pins were driven by ``HB1xp67`` delay cells, whose slow edge
lengthens the bank's own tree. Only buffers now drive a bank pin, and the pins
are aimed 1.5 ps early, which is the wire from a bank's pin to its first cells
in flat timing.

Static drop
-----------

With the M9 straps in pairs of 2 um (commit dc41ae5) and the bumps fed along
both straps of a pair, sign-off's ``ir`` check read 1.79% (12.5 mV) on the
layout of 419ddb8, against the top's 2.0% (``signoff run --only ir``). The
supply sources are now written by the flow from the M9 straps it places
(``signoff/rmc_top.bumps.toml``, ``make top-bumps``), and a ``[[rebuilt]]``
entry fails sign-off when the committed copy and the flow's differ.

Scan chains and mutants
-----------------------

See the run records "Top scan chain balance" and "Top mutants". Sign-off's
equivalence check compares the banks' input pins, so segments stitched ahead
of a bank's ``scan_in`` failed it (8 of 2928 macro inputs differ). The
segments now follow each bank's ``scan_out``.

Closing run
-----------

The run below was followed by a second closing run at commit ce714c0, after
the tree at the bank pins was reworked; its figures are in
``runs/signoff.csv`` and in the run record "Top clock at the partition
pins".

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
01b8da0 with an empty ``build/``, and took 112 minutes on 15 cores: the bank
to GDS and its views, the bank's whole sign-off beside the top's flow, the
top's whole sign-off, then the project's checks. It recorded the figures of
both levels in ``runs/signoff.csv``::

   rmc_bank: SIGNOFF PASS rmc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rmc_top: SIGNOFF PASS rmc_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   check-flat-timing FAIL
   check-layout-targets PASS
   check-scan-shift PASS
   check-ir-split PASS

``lock`` has nothing to compare in a checkout of its own, and ``record`` only
writes with ``--record``.

.. list-table:: Closing figures
   :header-rows: 1

   * - Figure
     - ``rmc_bank``
     - ``rmc_top``
   * - setup, worst over modes and corners (ps)
     - +47.2
     - +16.1
   * - hold, worst over modes and corners (ps)
     - +13.2
     - +9.0
   * - static drop, worst rail
     - 0.81%
     - 1.79%
   * - power on the workload (mW)
     - 52.3
     - 437.2
   * - mutants caught, all modules and control
     - 90%, 90%
     - 96.7%, 95%
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - die area (um2)
     - 15,972
     - 199,652

The drop split over both levels is 2.53% on VDD and 2.60% on VSS against 3%,
every clk chain shifts in 5,101 cycles, hold buffers are 6.6% of the cell area
over both levels and SLVT cells 6.9% of the cells. Flat timing over both
levels meets setup and hold in both modes at SS and FF, and misses the plan's
clock budgets on sign-off's extraction (see "Flat timing of the closing run").
