Bank synthesis and the size of fill tracking
============================================

The specification plans about 22,000 cells per bank and lets ``MSHR_ENTRIES``
lie between 8 and 24, to be set at the first synthesis of the full bank. The
bank was synthesized at SS with the LVT, RVT and SLVT cells, every register
kept under its own name, for five sizes of fill tracking::

   make bank-synth bank-cells rmc_bank_PARAMETERS=MSHR_ENTRIES=N

Cells are counted as the size limit counts them, without buffers and ties.
The area is that of the standard cells, without the 6,026.5 um2 of the eight
SRAMs.

First full bank
---------------

RTL of the commit that added the lookup pipeline, fill tracking, scrubber and
queues:

.. list-table::
   :header-rows: 1

   * - ``MSHR_ENTRIES``
     - Logic cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - 8
     - 10,000
     - 3,222
     - 1,296.7
     - 3.6%
   * - 12
     - 11,228
     - 3,534
     - 1,458.7
     - 10.2%
   * - 16
     - 12,180
     - 3,846
     - 1,614.8
     - 9.8%
   * - 20
     - 13,851
     - 4,158
     - 1,804.8
     - 9.5%
   * - 24
     - 15,033
     - 4,470
     - 1,979.2
     - 9.9%

After the bank's first timing changes (merge of the previous tag write at the
decision stage, and-or selects in fill tracking) the counts rose a little:

.. list-table::
   :header-rows: 1

   * - ``MSHR_ENTRIES``
     - Logic cells
     - Flops
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
   * - 8
     - 9,777
     - 3,231
     - 1,273.7
     - 11.0%
     - +2
   * - 12
     - 11,262
     - 3,543
     - 1,456.6
     - 7.1%
     - -7
   * - 16
     - 12,850
     - 3,855
     - 1,653.8
     - 11.9%
     - +4
   * - 20
     - 14,044
     - 4,167
     - 1,827.3
     - 7.0%
     - -123
   * - 24
     - 16,686
     - 4,479
     - 2,102.6
     - 7.5%
     - -9

Each entry of fill tracking costs about 300 cells and 78 flops, so the planned
22,000 cells would take about 40 entries, outside the allowed range.
``MSHR_ENTRIES`` = 24 comes nearest and is the chosen size. The bank is
sized from this count at 54% utilization, not from the estimate.

The slack is synthesis's own estimate of the layout. The miss of 123 ps at 20
entries lay on the fill entry's register into a data SRAM address and did not
recur at 24 entries, where the latest paths end at ``scrub_uncovered``
outputs and in the fill tracking counter.

Open points
-----------

The RTL's default of ``MSHR_ENTRIES`` is still 16, and the top instantiates
the bank without an override, so the default must become 24 before the flow
builds the chosen size on its own. Until then the placement records pass the
setting on make's command line.
