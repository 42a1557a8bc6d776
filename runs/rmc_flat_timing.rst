Flat timing of the closing run
==============================

Both levels were timed flat with extracted parasitics, the top's netlist with
the eight copies of the bank's and each copy's parasitics read under its
instance, by the project's checks in the closing run of release 1.6 (a clean
checkout of commit eaa44f0, the top an ECO of two cells on release 1.5's)::

   make signoff          # its checks step runs both of these
   make check-flat-timing
   make check-flat-timing-flow

``check-flat-timing`` reads the netlists and parasitics that the two whole
sign-off runs wrote (``build/signoff/LEVEL/layout`` and ``parasitics``).
``check-flat-timing-flow`` reads the top's netlist and parasitics from its
flow instead (``build/flow/rmc_top/eco.v`` and ``eco.spef``) and the
bank's from sign-off. The top's flow extracts its final layout as sign-off
does (run record "Top: a clock tree that both extractions read alike"), and
the two checks printed the same figures: every slack and every clock figure
below is read on both. Both use the top's SDC of each mode. Setup is at SS
and hold at FF and SS, with 5% derates and 30/8 ps of uncertainty, and the
port budgets count from the register nearest the mean clock arrival over
both levels.

.. list-table:: Worst slack per mode and corner, both extractions (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - +10.8
     - 0
     - +22.2
   * - func, FF
     - +146.7
     - 0
     - +8.6
   * - shift, SS
     - +240.6
     - 0
     - +22.2
   * - shift, FF
     - +635.7
     - 0
     - +8.6

The worst setup path at SS runs from ``link_req_credit`` to
``u_link_tx.credit_q[5]``, as in sign-off of the top alone (+12.2 ps), and
reads 0.8 ps less than in release 1.5's closing run (+11.6 ps); in
shift mode it is the register port's read from ``u_regs.hold_addr_q[0]``
to ``u_regs.core_rdata_q[15]`` under its 1 ns maximum delay. The worst hold
path at FF runs to the scan input of ``u_inq.g_entry[5].stored[35]`` inside
the banks (reported in bank 2). No driver with a load is left without
parasitics in any session. The spare cells' unconnected outputs have no wire
and are not counted.

.. list-table:: ``clk`` at SS with the late derate, per bank, both extractions (ps)
   :header-rows: 1

   * - Bank
     - Pin (325 within 10)
     - Pin to flops
     - Pin to SRAMs
     - Flops and SRAMs (545 within 25)
   * - 0
     - 324.2
     - 213.9 to 225.0
     - 216.8 to 224.5
     - 538.1 to 549.2
   * - 1
     - 323.5
     - 214.2 to 225.2
     - 217.0 to 224.7
     - 537.6 to 548.6
   * - 2
     - 322.6
     - 214.1 to 225.2
     - 217.0 to 224.7
     - 536.8 to 547.8
   * - 3
     - 322.3
     - 213.8 to 224.8
     - 216.6 to 224.3
     - 536.1 to 547.2
   * - 4
     - 323.9
     - 213.9 to 224.9
     - 216.7 to 224.4
     - 537.7 to 548.8
   * - 5
     - 323.1
     - 214.0 to 225.0
     - 216.8 to 224.5
     - 537.0 to 548.1
   * - 6
     - 322.0
     - 213.9 to 224.9
     - 216.7 to 224.4
     - 535.9 to 546.9
   * - 7
     - 322.7
     - 214.2 to 225.2
     - 217.0 to 224.7
     - 536.9 to 547.9

The pin is read at the first cells inside each bank. At FF, with the late
derate, the pins read 238.2 to 243.9 ps in the closing run of release 1.3;
that figure was not read again in this run.

The top's 10,150 ``clk`` flops, 61 spare flops among them, see ``clk`` at
537.1 to 552.6 ps (mean 544.9 ps, 545 within 20). The insertion from the
block pin is 552.6 ps (``spare_spine_3_flop_0``), against the limit of
595 ps. The skew over both levels, common path credited, is 90.9 ps against
100 ps, and 16.7 ps on late arrivals alone. ``reg_clk`` reaches its 66 flops
at 148.6 to 150.3 ps against the plan's 200 ps within 20
(``flat_reg_clk_ps``).

.. list-table:: Clock figures that a rule judges, on both extractions (ps)
   :header-rows: 1

   * - Rule
     - Figure
   * - ``flat_bank_pin_ps``
     - 322.0 to 324.2
   * - ``flat_bank_latency_ps``
     - 213.8 to 225.2
   * - ``flat_bank_sinks_ps``
     - 535.9 to 549.2
   * - ``flat_top_flops_ps``
     - 537.1 to 552.6
   * - ``flat_insertion_ps``
     - 552.6 (``clk``), 150.3 (``reg_clk``)
   * - ``flat_skew_ps``
     - 90.9
   * - ``flat_reg_clk_ps``
     - 148.6 to 150.3

Every rule passes on both extractions, and ``signoff/pending`` is empty.

Sign-off's extraction of wide wires (release 1.1)
-------------------------------------------------

Sign-off 1.6d extracts with OpenRCX and the platform's extraction rules for
ASAP7. Those rules hold one width a layer (M7: 0.032 um) and give each layer's
resistance per um at that width. In the closing run of commit b7add0c the
95.8 um M7 wire of
``clk_root_drive_out``, drawn at 0.16 um by the non-default rule
``clock_trunk``, is one resistor of 1,200.5 ohm (12.51 ohm/um), and the whole
net reads 1,452 ohm and 15.1 fF, where the flow's extraction gives 439 ohm
and 22.8 fF. The closing run of commit ce714c0 read the same
wire the same way (1,235.7 ohm on its 98.6 um), so four rules stood as ``tool:``
rows in ``signoff/pending`` in release 1.1. That finding is why every clock
wire of the top is now drawn at the minimum width.

Earlier closing runs
--------------------

The closing run of commit 1b32ba3 (release 1.5, the base of release 1.6)
read on both extractions setup +11.6 ps at the same path and every other
figure above as this run.

The closing run of commit 3c3d753 (release 1.4, the ECO on release 1.3's
top) read on both extractions setup +18.1 ps, from
``g_port[0].u_sm_port.read_pointer`` to ``u_route.credit_q[14]``, hold at FF
+8.6 ps, shift setup +140.4 ps, top flops 539.0 to 552.5 ps, skew 90.5 ps
and ``reg_clk`` at 142.5 to 143.9 ps.

The closing run of commit 053f6f9 (release 1.3, the base of release 1.4)
read on both extractions setup +25.6 ps at the link fill inputs, hold at FF
+8.6 ps, shift setup +205.0 ps, and the same ``clk`` figures as release 1.4,
with ``reg_clk`` at 141.9 to 143.3 ps.

The closing run of commit bd47be9 (release 1.2, no spare cells) read on
both extractions setup +25.1 ps, hold at FF +10.5 ps, bank pins 321.3 to
324.2 ps, bank latency 213.9 to 225.3 ps, top flops 538.6 to 551.2 ps,
insertion 551.2 ps, skew 89.0 ps and ``reg_clk`` 149.0 to 150.3 ps.
The closing run of commit bdd8f12 had a minimum-width tree but the router's
own extraction in the flow: on sign-off's extraction setup passed (+15 ps)
and the bank pins (316.0 to 319.5 ps against 310 within 10), bank sinks and
top flops failed, 8 to 11 ps later than the flow had read them (run record
"Top: a clock tree that both extractions read alike"). The closing run of
commit b7add0c (release 1.1) read, on sign-off's extraction, setup +11.3 ps,
hold at FF +11.5 ps, skew 100.6 ps, bank pins 316.3 to 320.6 ps and top flops
519.5 to 552.2 ps; on the flow's extraction setup +23.6 ps, skew 86.5 ps,
bank pins 276.0 to 279.2 ps and top flops 491.2 to 507.6 ps, with
``reg_clk`` at 194.2 to 200.5 ps and 185.5 ps.

The closing run of commit ce714c0 read, on sign-off's extraction, setup
-14.4 ps at the link outputs, skew 100.3 ps, bank pins 315.3 to 321.9 ps and
top flops 515.5 to 551.6 ps; on the flow's extraction setup -6.5 ps, skew
89.3 ps, bank pins 276.2 to 280.4 ps and top flops 493.3 to 508.3 ps, with
``reg_clk`` at 155.3 and 147.8 ps. The one before (commit 01b8da0) read, on
sign-off's extraction, setup +2 ps, skew 97.4 ps, bank pins 310.1 to
322.5 ps and a pin to sink latency of 209.6 to 227.5 ps; on the flow's
extraction setup -13.0 ps and bank pins 280.5 to 293.0 ps.
