Flat timing of the closing run
==============================

Both levels were timed flat with extracted parasitics, the top's netlist with
the eight copies of the bank's and each copy's parasitics read under its
instance, by the project's check on the closing run (commit 01b8da0)::

   make signoff          # its checks step runs make check-flat-timing

The netlists and parasitics are the ones that the two whole sign-off runs of
that commit wrote (``build/signoff/LEVEL/layout`` and ``parasitics``), with the
top's SDC of each mode. Setup is at SS and hold at FF and SS, with 5% derates
and 30/8 ps of uncertainty. The port budgets count from the mean clock arrival
over every register of both levels.

.. list-table:: Worst slack per mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - +2
     - 0
     - +31
   * - func, FF
     - +136
     - 0
     - +2
   * - shift, SS
     - +205
     - 0
     - +31
   * - shift, FF
     - +613
     - 0
     - +2

The worst setup path at SS runs from ``u_link_tx`` to the output
``link_req_wdata[185]`` (+2.2 ps against the 500 ps link budget), and the
worst hold path at FF ends at ``g_merge[0].u_rsp_merge.grant_q[7]`` (+2.3 ps).
No driver is left without parasitics in any session.

.. list-table:: ``clk`` at SS with the late derate, per bank (ps)
   :header-rows: 1

   * - Bank
     - Pin (budget 280 within 10)
     - Pin to flops
     - Pin to SRAMs
     - Flops and SRAMs (budget 500 within 25)
   * - 0
     - 322.5
     - 209.9 to 220.9
     - 211.0 to 218.4
     - 532.4 to 543.4
   * - 1
     - 310.2
     - 216.5 to 227.5
     - 217.6 to 225.0
     - 526.8 to 537.8
   * - 2
     - 312.6
     - 210.4 to 221.4
     - 211.5 to 218.8
     - 523.0 to 534.0
   * - 3
     - 321.7
     - 209.6 to 220.6
     - 210.7 to 218.1
     - 531.3 to 542.3
   * - 4
     - 322.1
     - 209.7 to 220.7
     - 210.8 to 218.2
     - 531.8 to 542.8
   * - 5
     - 310.1
     - 216.5 to 227.5
     - 217.6 to 225.0
     - 526.6 to 537.6
   * - 6
     - 312.3
     - 210.3 to 221.3
     - 211.4 to 218.8
     - 522.6 to 533.6
   * - 7
     - 321.7
     - 209.7 to 220.7
     - 210.8 to 218.2
     - 531.4 to 542.4

The top's 10,079 flops see ``clk`` at 514.2 to 534.8 ps (budget 500 within
20). The insertion from the block pin is 543.4 ps at its longest, at a bank 0
flop, against the limit of 595 ps, and the skew over both levels is 97.4 ps,
common path credited, against 100 ps. ``reg_clk`` reaches its flops by
154.8 ps.

Each level and the requirements' insertion and skew limits are met, but the
plan's clock budgets are not. The same check on the flow's own extraction of
the same layout (``make check-flat-timing CHECKS_STAGE=flow``) reads the bank
pins at 280.5 to 293.0 ps and the top flops at 494.9 to 507.8 ps, some 30 ps
earlier than on sign-off's extraction. The flow trims the tree on its own
extraction, so it aims at figures that sign-off does not see. The two
extractions agree within 2% on the H-tree nets at the minimum width
(``clk_h_row0_out``: 832 and 840 ohm), but not on the trunk's wires of
0.16 um: sign-off's gives ``clk_root_drive_out`` 1,506 ohm and 14.8 fF, the
flow's 437 ohm and 24.4 fF, and ``clk_trunk_1_out`` 1,846 against 983 ohm, as
if sign-off read the wide wires at the minimum width. The DEF that sign-off
reads carries the rule (``NONDEFAULTRULES``, 0.16 um on M6 and M7). Which
extraction is right was not settled in this run. The four clock
budget rules are listed in ``signoff/pending``.
