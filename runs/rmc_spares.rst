Both levels: spare cells
========================

Release 1.3 places spare cells in both levels (plan, "Spare cells"). The
spares are placed after global placement, so the timing-driven placement
does not see them, but they move the legalized cells around them, add sinks
to both clock trees and flops to every chain, and so change every later
stage. Trials 30 to 36 ran both flows from the floorplan on 4 threads (8 in
detailed routing), as the closing run does, and judged each top layout with
``make check-flat-timing CHECKS_STAGE=flow`` on the flows' own parasitics.
Setup in the top's flow is against output budgets 80 ps tighter than the SDC
(plan, "Clocking"), so -80 ps there is about +0 ps to sign-off.

Causes and fixes
----------------

The core reset's paths from ``rst_n`` to ``link_req_valid`` carry a maximum
delay with no clock path, and the output margin fell on them too: 420 ps
for a path of some 500 ps from the south pin to the north edge. In trial 30
the repair on global routes stopped there at -93.3 ps and left 463 ends
failing. The flow now gives these paths back all of the margin but 25 ps
(``reset_budget_margin``), since their estimate read only 3.4 ps under the
extraction in the closing run of bd47be9. On trial 30's clock tree database
the same repair then reached -41.5 ps.

The spine's north half holds few registers, so clusters placed by registers
alone left it bare. Four clusters now stand at equal steps up the core's
centre line, 15 um to either side of the trunk.

The flat check counted the spares' unconnected outputs as 914 drivers
without parasitics. An output with no net has no wire to annotate, so the
check now passes it over, and still counts a name that finds no pin.

The review of the plan (findings S1 to S9) raised the register port's
clusters to eight flops each, added a cluster of repeaters beside its pins,
a third cluster over the bank route and one over link receive, and three
``oai22`` and two ``aoi22`` to every cluster.

The bank's hold repair pads ends that already meet the margin too. On the
bank's inputs, whose minimum delay at FF needs some 50 ps, that left 330 ps
of delay cells between ``req_set[4]`` and its registers in trial 32 (212 ps
in the closing run of bd47be9), and flat setup from the top's bank route
into bank 3 read -11.6 ps. The bank's hold repair now leaves ends that meet
the margin as they are (``hold_options``): 81 delay cells in the bank's last
repair instead of 944, bank setup +42.8 ps and hold +8.9 ps in its flow.

Trials 30 to 33 timed the top against the bank views of trial 30, because
``make top-gds`` alone does not remake them (``make signoff`` does, through
``bank-views``). Their bank pins read 2.8 ps earlier flat than in the flow,
since that view held the clock pin as 5.6 fF where the bank of the trial had
4.4 fF. From trial 34 on, every trial runs ``make bank-views top-gds``.

With the right views the top's setup repair on global routes ended its
rounds at -27.3 ps, and its last step, which sizes every cell for slack and
area together and buffers nets over the banks, took that to -67.2 ps and 467
ends (trial 34). The repair's own advice was to go on to the ends within
reach. On trial 34's clock tree database that reached -15.6 ps and 10 ends,
and ``-skip_last_gasp`` -124.9 ps. The top's stage on global routes now sets
it (``tools/pnr_hooks.tcl``).

Trial 35 left the free top flops at 540.8 to 555.1 ps against 545 within
20, 3 ps late by their middle, and every cell above them already at SLVT
but the pads, whose flavours move the group by 8 to 24 ps. Their pads are
set on global routes, which read the free flops 14 ps earlier than the
routed layout's extraction in this trial, so the pads now aim 14 ps early
(``flop_route_offset``, 11 ps before). The top's final stage and the bank's
ECO stage also change the flavour of the heads above the farthest sinks
while that draws the sinks nearer the target (``narrow_clock_window``); in
trial 36 it found nothing to change at either level.

In trial 36 every rule of flat timing passes on the flows' parasitics, as do
``make check-spares`` and ``make check-layout-targets`` on the final
layouts:

.. code-block:: text

   PASS flat_setup_func_ss_ns: WNS 0.023 ns, TNS 0.000 ns (func, SS)
   PASS flat_hold_func_ff_ns: WNS 0.009 ns, TNS 0.000 ns (func, FF)
   PASS flat_bank_pin_ps: bank clock pins 322.8 to 324.9 ps, budget 325 within 10
   PASS flat_bank_latency_ps: bank pin to its flops and SRAMs 214.1 to 224.7 ps, budget 220 within 15
   PASS flat_top_flops_ps: 10140 top flops 539.0 to 552.5 ps, mean 544.6 ps, budget 545 within 20
   PASS flat_skew_ps: 89.8 ps between u_bypass.g_slot[7].payload_q[8]$_DFF_P_/CLK (late) and ...
   PASS hold_buffer_area_bank_pct: 3.92% of 3079.0 um2 of standard cells, 1728 hold buffers
   check_spares: PASS

The closing run of commit 053f6f9 repeated trial 36 exactly on a clean
checkout (the top's flow closed at -12.1 ps against its budgets, as above),
and judged it on sign-off's extraction (``runs/rmc_flat_timing.rst``).

Spares through the stages
-------------------------

Each stage's log lists the spares by cell and placement status as it saves
its database. In the closing run of commit 053f6f9 the counts by cell were
the same after every stage, and every spare was FIXED from the placement on
(written FIRM in the logs):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - level
     - placement
     - clock tree
     - global route
     - routing
     - ECO or fill
     - final
   * - ``rmc_bank`` (13 cells)
     - 96
     - 96
     - 96
     - 96
     - 96
     - 96
   * - ``rmc_top`` (14 cells)
     - 476
     - 476
     - 476
     - 476
     - 476
     - 476

The counts include the clusters' ties (4 in the bank, 20 in the top).
``runs/spare_inventory.rst`` gives the final inventory by region and cell.

After the closing run
---------------------

CI on commit 30bc1a6 failed its placed-bank check: the spares are made
after the power grid's stage, so their 192 supply pins stood on no net at
the bank's placement (the top's placement and every final layout join them
later). The bank's placement now runs ``global_connect`` after legalizing
(commit 707f708). Its flow then gave a final DEF, netlist, SPEF and timing
views identical to the closing run's, and a GDS that differs only in its
timestamps, so the top and the release stand as built.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 12 12 24

   * - trial
     - change
     - placement (ps)
     - global route (ps)
     - final, flow (ps)
     - flat, flow's parasitics
   * - 30
     - 16 clusters, first mix
     - -45.9
     - -93.3
     - -85.6
     - not run
   * - 31
     - reset margin 25 ps, spine clusters spread
     - +20.9
     - -3.9
     - -7.6
     - setup +4 ps; bank latency 212.1 to 228.6 ps and top flops 538.5 to
       555.1 ps fail
   * - 32
     - the review's 18 clusters
     - +23.8
     - -1.9
     - -31.0
     - setup -11.6 ps (bank 3 inputs); bank pins 318.1 to 322.6 ps fail
   * - 34
     - bank hold repair on missed ends; views remade
     - +22.2
     - -67.2
     - -82.2
     - not run
   * - 35
     - the top's repair goes on to ends within reach
     - +22.2
     - +3.8
     - -55.2
     - setup +5.9 ps, hold at FF +10 ps; top flops 540.2 to 555.1 ps fail
       by 0.1 ps
   * - 36
     - pads of the top flops aim 14 ps early; narrowing
     - +22.2
     - -3.6
     - -12.1
     - all rules pass: setup +23 ps, hold at FF +9 ps
