Flat timing of the closing run
==============================

Both levels were timed flat with extracted parasitics, the top's netlist with
the eight copies of the bank's and each copy's parasitics read under its
instance, by the project's checks in the closing run (a clean checkout of
commit ce714c0)::

   make signoff          # its checks step runs both of these
   make check-flat-timing
   make check-flat-timing-flow

``check-flat-timing`` reads the netlists and parasitics that the two whole
sign-off runs wrote (``build/signoff/LEVEL/layout`` and ``parasitics``).
``check-flat-timing-flow`` reads the top's netlist and parasitics from its
flow instead (``build/flow/rmc_top/final.v`` and ``final.spef``) and the
bank's from sign-off. Sign-off's extraction reads the top's 0.16 um trunk
wires at the minimum width, and the flow's at their width (run record "Top
clock at the partition pins"), so the second check stands in for the rules
that those wires decide. Both use the top's SDC of each mode; setup is at SS
and hold at FF and SS, with 5% derates and 30/8 ps of uncertainty, and the
port budgets count from the register nearest the mean clock arrival over
both levels.

.. list-table:: Worst slack per mode and corner (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, sign-off's / flow's
     - Setup TNS, sign-off's / flow's
     - Hold WNS, sign-off's / flow's
   * - func, SS
     - -14.4 / -6.5
     - -27.7 / -8.8
     - +25.7 / +27.2
   * - func, FF
     - +164.9 / +181.1
     - 0 / 0
     - +8.4 / +11.8
   * - shift, SS
     - +181.7 / +166.2
     - 0 / 0
     - +25.7 / +27.2
   * - shift, FF
     - +608.3 / +601.5
     - 0 / 0
     - +8.4 / +11.8

The worst setup path at SS runs from ``u_link_tx.link_req_addr[4]`` to the
output ``link_req_addr[4]`` against the 500 ps link budget, on both
extractions; ``link_req_valid`` and ``link_req_wdata[44]`` and ``[99]`` miss
too on sign-off's. The top's own sign-off reads the same output at
+54.7 ps: there the budget counts from a top register, in flat timing from a
bank flop, whose early arrival over a clock path that leaves the launching
flop's at the first trunk stage takes some 30 ps more derate. At FF the worst
setup path ends at ``u_link_tx.credit_q[1]``. The worst hold path at FF ends
at ``u_epoch.ack_id_q[2]`` on sign-off's extraction (+8.4 ps) and at a scan
input of ``u_bypass`` on the flow's (+11.8 ps). No driver is left without
parasitics in any session.

.. list-table:: ``clk`` at SS with the late derate, per bank (ps)
   :header-rows: 1

   * - Bank
     - Pin (280 within 10), sign-off's / flow's
     - Pin to flops
     - Pin to SRAMs
     - Flops and SRAMs (500 within 25), sign-off's / flow's
   * - 0
     - 316.3 / 279.8
     - 214.2 to 225.2
     - 215.3 to 222.7
     - 530.5 to 541.5 / 494.1 to 505.1
   * - 1
     - 315.7 / 280.4
     - 214.3 to 225.3
     - 215.4 to 222.8
     - 530.0 to 541.0 / 494.8 to 505.8
   * - 2
     - 321.9 / 277.7
     - 214.0 to 225.0
     - 215.1 to 222.5
     - 535.9 to 546.9 / 491.8 to 502.8
   * - 3
     - 319.6 / 276.2
     - 214.0 to 225.0
     - 215.1 to 222.5
     - 533.6 to 544.6 / 490.3 to 501.3
   * - 4
     - 315.3 / 278.8
     - 213.8 to 224.8
     - 214.9 to 222.3
     - 529.1 to 540.1 / 492.7 to 503.7
   * - 5
     - 315.4 / 280.1
     - 214.1 to 225.1
     - 215.2 to 222.6
     - 529.5 to 540.5 / 494.4 to 505.4
   * - 6
     - 321.9 / 277.5
     - 214.0 to 225.0
     - 215.1 to 222.5
     - 535.9 to 546.9 / 491.5 to 502.5
   * - 7
     - 319.7 / 276.3
     - 214.1 to 225.1
     - 215.2 to 222.6
     - 533.8 to 544.8 / 490.5 to 501.5

The pin is read at the first cells inside each bank. The columns from the
pin to the flops and SRAMs are sign-off's extraction; the flow's differ by
0.2 ps at most, since both read the bank's parasitics from sign-off and the
same buffer drives every pin.

The top's 10,079 flops see ``clk`` at 515.5 to 551.6 ps on sign-off's
extraction and 493.3 to 508.3 ps on the flow's (500 within 20). The
insertion from the block pin is 551.6 ps on sign-off's extraction
(``u_link_tx.queue_count_q[0]``) and 508.3 ps on the flow's, against the
limit of 595 ps. The skew over both levels, common path credited, is
100.3 ps on sign-off's extraction and 89.3 ps on the flow's, against 100 ps.
``reg_clk`` reaches its flops by 155.3 ps (147.8 ps on the flow's).

On the flow's extraction every clock rule passes, and flat setup at SS misses
by 6.5 ps at the link outputs. On sign-off's, the reading of the trunk wires
at the minimum width moves the banks some 37 ps and the top flops some 46 ps,
and the pins, sinks, top flops, skew and setup rules fail. The rules and
their reasons are listed in ``signoff/pending``.

The previous closing run (commit 01b8da0) read, on sign-off's extraction,
setup +2 ps, skew 97.4 ps, bank pins 310.1 to 322.5 ps and a pin to sink
latency of 209.6 to 227.5 ps; on the flow's extraction setup -13.0 ps and
bank pins 280.5 to 293.0 ps.
