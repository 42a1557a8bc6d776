Bank clock tree, routing and sign-off
=====================================

.. image:: rmc_bank_route.png

The bank (``MSHR_ENTRIES`` = 24) was taken from its placement through the
clock tree, global and detailed routing, an ECO stage on the routed database,
fill, GDS and its timing views::

   make bank-gds bank-views bank-route-picture
   signoff run signoff/rmc_bank.toml

Timing figures of the flow are at SS for setup and FF for hold, with 5%
derates, 10% on the SRAMs and 30/8 ps of uncertainty. Insertion is the late
arrival at SS from the loads of the clock port. The SRAM views are typical
only, so every path through an SRAM is an estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1, first tree
     - global route
     - +24.6
     - 0
     - +10.7
     - 0
     - not routed
     -
   * - 2, straps end at the core
     - final, extracted
     - +46.0
     - 0
     - +3.9
     - 0
     - 0
     -
   * - 3, branches balanced on estimates
     - final, extracted
     - +23.9
     - 0
     - +8.5
     - 0
     - 0
     -
   * - 4, first ECO on extracted wires
     - ECO
     - -14.2
     - -14.2
     - +9.7
     - 0
     - 0
     -
   * - 5, ECO to the planned insertion
     - final, extracted
     - +38.3
     - 0
     - +11.8
     - 0
     - 0
     - 3,232.7
   * - 6, delay cells for hold
     - sign-off
     - +43.8
     - 0
     - +13.7
     - 0
     - 0
     - 3,148.3
   * - 7, tag arrays with straps of their own
     - sign-off
     - +27.8
     - 0
     - +13.6
     - 0
     - 0
     - 3,139.1

Pin access
----------

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for PIN/fill_data[130]. 34 pins have none.

All 34 were signal pins on M6 at the east edge. The M6 supply straps of the
grid ran to the die edge and overlapped them, since the pins are placed at
the floorplan, before the grid. The straps now end at the core boundary,
1.08 um inside the edge. The top joins them from M7 over the bank, so they
need not reach the edge. The next route ended with no violation in seven
iterations.

Insertion and spread
--------------------

The tree builder reached the sinks at 181 ps after extraction, with a
spread of 19.5 ps, against the budget of 220 ps within 15 ps. The branches
behind the clock gates were balanced coarsely: the response queue's second
store came 7 ps early and two input queue entries 6 to 7 ps late. Sign-off
read a clock latency of 188.5 ps and a skew of 17.8 ps.

The flow now sizes the heads of the branches (clock gates, then cells three,
two and one stages above the sinks) to a common target, and adds buffers
at the root for the rest of the insertion. Done on placement estimates alone
(run 3), the spread came back at 19.6 ps after routing, because the estimate
misjudged some leaves by up to 10 ps. The ECO stage therefore sizes the
heads again on extracted wires, among cells of the same width, which keeps
the wiring.

Its first version (run 4) broke a clock gating check::

   Startpoint: rsp_ready[1] (input port clocked by clk)
   Endpoint: u_rspq.g_store[1].u_gate.u_cell
   -134.1  980.6   library setup time
            -14.2   slack (VIOLATED)

Slowing the gate to ``ICGx8DC_ASAP7_75t_R`` had raised its own setup time.
A gate's master is now passed by if it leaves the enable under 10 ps of
slack. Balancing on ungated leaves alone left sinks 12 ps early whose leaf
buffers were already RVT, so the ECO sizes the cells two and three stages up
too. Aiming every level at a late share of the sinks drove the mean to
226.5 ps, and the ECO now aims every level at the planned 220 ps instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Mean insertion (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - 2
     - 181.3
     - 173.6
     - 193.0
     - 19.5
   * - 3
     - 203.6
     - 194.7
     - 214.3
     - 19.6
   * - 5
     - 220.7
     - 215.3
     - 225.9
     - 10.6
   * - 6
     - 221.0
     - 216.6
     - 228.3
     - 11.7
   * - 7
     - 220.6
     - 215.9
     - 226.7
     - 10.9

Hold buffers
------------

Run 5 met hold with buffers worth 9.0% of the standard-cell area, close to
the limit of 10%. Most pad the scan links, where each flop's output drives
the next flop's scan input directly, and the inputs, whose minimum delay is
20 ps before the mean clock arrival. Hold repair now may use the ``HB``
delay cells, which brought the share to 6.9%.

Static drop
-----------

Sign-off judges the drop at the workload's power, and the workload does not
run on this bench (see below). In a copy of the project whose testbench was
given the RTL's 24 fill tracking entries, the power and drop checks ran on
the layout of run 6:

.. code-block:: text

   fail drop/VDD: 1.2101 % (at most 1), 8.47 mV at g_tag[0].u_tag.u_macro (43.412, 21.984)
   fail drop/VSS: 1.2236 % (at most 1), 8.56 mV at g_tag[2].u_tag.u_macro (75.572, 21.216)

Every other point lay within 1.5 mV. Sign-off feeds a macro's current in at
its centre, and a tag array is 6.08 um wide, so only two M5 straps of a net
crossed it. The current ran along its M4 bars (0.096 um wide) to them. The
data arrays, at 3 mW each, saw 0.6 mV. The tag arrays now have a macro grid
of M5 straps at 1.08 um, and the same check on run 7 passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - VDD drop
     - VSS drop
   * - 6
     - 52.4
     - 1.21%
     - 1.22%
   * - 7
     - 52.3
     - 0.80%
     - 0.81%

Of the 52.3 mW, 48.6 mW is the SRAMs' own (3.0 and 0.8 mW each by the
specification, with their internal power from Liberty), so the figure is an
estimate.

Sign-off
--------

The whole run on run 7 passed 21 checks, among them slack, clocks,
electrical, placement, grid, routing, drc, lvs, equiv and rtl:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS
     - 47.2 ps
   * - hold slack, func and shift at FF
     - 13.2 ps
   * - clock latency (mean, SS)
     - 219.7 ps
   * - clock skew
     - 11.0 ps
   * - port skew
     - 4.9 ps
   * - clock slew at TT
     - 31.9 ps
   * - router and deck violations
     - 0
   * - cells, SLVT share
     - 22,790, 3.8%
   * - hold buffers
     - 6.9% of the cell area
   * - utilization
     - 59.8%

The bench, coverage, mutants, gatesim, power, ir and record checks failed.
All but record fail on the testbench, whose workload run stops at cycle 75::

   MISMATCH cycle 75: link load miss tag 020e2 names fill tracking entry 16

The testbench still takes 16 fill tracking entries, while the RTL has 24.
The record check wants a row for the bank in the table of sign-off figures.
