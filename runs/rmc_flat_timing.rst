Flat timing of the closing run
==============================

Both levels were timed flat with extracted parasitics, the top's netlist with
the eight copies of the bank's and each copy's parasitics read under its
instance, by the project's checks in the closing run of release 1.4 (a clean
checkout of commit 3c3d753: release 1.3's base with the ECO stage of the
per-peer cache enable)::

   make signoff          # its checks step runs both of these
   make check-flat-timing
   make check-flat-timing-flow

``check-flat-timing`` reads the netlists and parasitics that the two whole
sign-off runs wrote (``build/signoff/LEVEL/layout`` and ``parasitics``).
``check-flat-timing-flow`` reads the top's netlist and parasitics from its
flow instead (``build/flow/rmc_top/eco.v`` and ``eco.spef``, the ECO stage's) and the
bank's from sign-off. The top's flow now extracts its final layout as
sign-off does (run record "Top: a clock tree that both extractions read
alike"), so the two checks read the same figures: every slack and every
clock figure below agrees to 0.1 ps. Both use the top's SDC of each mode.
Setup is at SS and hold at FF and SS, with 5% derates and 30/8 ps of
uncertainty, and the port budgets count from the register nearest the mean
clock arrival over both levels.

.. list-table:: Worst slack per mode and corner, both extractions (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func, SS
     - +18.1
     - 0
     - +24.8
   * - func, FF
     - +152.0
     - 0
     - +8.6
   * - shift, SS
     - +140.4
     - 0
     - +24.8
   * - shift, FF
     - +569.1
     - 0
     - +8.6

The worst setup path at SS runs from ``g_port[0].u_sm_port.read_pointer`` to
``u_route.credit_q[14]``, a path of release 1.3 whose net ``_14366_`` the
ECO stage's router rerouted (run record "Top: release 1.4, the per-peer cache
enable"); in shift mode it is the CONTROL read-back of bit 11 under its 1 ns
maximum delay. The worst hold path at FF runs to the scan input
of ``u_inq.g_entry[5].stored[35]`` inside the banks (reported in bank 0). No driver with a
load is left without parasitics in any session. The spare cells' unconnected
outputs have no wire and are not counted.

.. list-table:: ``clk`` at SS with the late derate, per bank, both extractions (ps)
   :header-rows: 1

   * - Bank
     - Pin (325 within 10)
     - Pin to flops
     - Pin to SRAMs
     - Flops and SRAMs (545 within 25)
   * - 0
     - 323.1
     - 214.2 to 225.2
     - 217.0 to 224.7
     - 537.3 to 548.3
   * - 1
     - 322.7
     - 214.0 to 225.0
     - 216.8 to 224.5
     - 536.6 to 547.7
   * - 2
     - 324.5
     - 214.0 to 225.1
     - 216.8 to 224.5
     - 538.5 to 549.6
   * - 3
     - 323.4
     - 213.8 to 224.9
     - 216.7 to 224.4
     - 537.2 to 548.3
   * - 4
     - 322.3
     - 213.9 to 224.9
     - 216.7 to 224.4
     - 536.2 to 547.2
   * - 5
     - 322.9
     - 214.1 to 225.1
     - 216.9 to 224.6
     - 537.0 to 548.0
   * - 6
     - 324.2
     - 213.8 to 224.9
     - 216.7 to 224.4
     - 538.1 to 549.1
   * - 7
     - 323.5
     - 214.0 to 225.0
     - 216.8 to 224.5
     - 537.4 to 548.5

The pin is read at the first cells inside each bank. At FF, with the late
derate, the pins read 238.2 to 243.9 ps in the closing run of release 1.3;
that figure was not read again in this run.

The top's 10,140 ``clk`` flops, 61 spare flops among them, see ``clk`` at
539.0 to 552.5 ps (mean
544.6 ps, 545 within 20). The insertion from the block pin is 552.5 ps
(``u_epoch.uncovered_q[229]``), against the limit of 595 ps. The skew over
both levels, common path credited, is 90.5 ps against 100 ps, and 16.3 ps on
late arrivals alone. ``reg_clk`` reaches its 58 flops at 142.5 to 143.9 ps
against the plan's 200 ps within 20 (``flat_reg_clk_ps``).

.. list-table:: Clock figures that a rule judges, on the two extractions (ps)
   :header-rows: 1

   * - Rule
     - Sign-off's
     - Flow's
     - Difference
   * - ``flat_bank_pin_ps``
     - 322.3 to 324.5
     - 322.3 to 324.5
     - 0.0
   * - ``flat_bank_latency_ps``
     - 213.8 to 225.2
     - 213.8 to 225.2
     - 0.0
   * - ``flat_bank_sinks_ps``
     - 536.2 to 549.6
     - 536.2 to 549.6
     - 0.0
   * - ``flat_top_flops_ps``
     - 539.0 to 552.5
     - 539.0 to 552.5
     - 0.0
   * - ``flat_insertion_ps``
     - 552.5 (``clk``), 143.9 (``reg_clk``)
     - 552.5, 143.9
     - 0.0
   * - ``flat_skew_ps``
     - 90.5
     - 90.5
     - 0.0
   * - ``flat_reg_clk_ps``
     - 142.5 to 143.9
     - 142.5 to 143.9
     - 0.0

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
