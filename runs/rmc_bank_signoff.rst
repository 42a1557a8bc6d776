Bank sign-off
=============

The whole sign-off of the bank ran on the routed bank of the clock-tree and
routing record (``MSHR_ENTRIES`` = 24), with the bench of all eleven runs, on
8 cores in 10 minutes::

   signoff run signoff/rmc_bank.toml --record -j 8

Its closing lines::

   PASS  slack        36 of 36 items passed, 79 s
   PASS  clocks       10 of 10 items passed, 354 s
   PASS  bench        14 of 14 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 453 s
   PASS  gatesim      22 of 22 items passed, 510 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 614 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +47.2 ps
   * - hold slack, func FF
     - +13.2 ps
   * - clock latency (mean, SS) and skew
     - 219.7 ps, 11.0 ps
   * - port skew
     - 4.9 ps
   * - logic cells, placed cells
     - 16,678, 22,790
   * - utilization
     - 59.8%
   * - router and DRC violations
     - 0, 0

The SRAM timing views are typical only, so the slack of every path through
an SRAM is an estimate. The DRC deck ran on 36 of the die's 169 windows, and
24,182 markers of rules that stock blocks break too were not judged. ASAP7 has
no antenna rules and no transistor-level LVS: the LVS check traces metal and
vias to every pin.
