Top: release 1.6, no register access in the core reset
========================================================

Release 1.6 mends a fault of release 1.5's register port and makes the
change as an all-layer ECO of two cells on release 1.5's routed top. The
bank does not change.

An access made and acknowledged in the core reset
-------------------------------------------------

Release 1.5 reset the ``clk`` side of the register handshake with
``reg_rst_n`` alone (design review D2), so that a core reset could not take
back an acknowledge. The core then made an access whenever its request
arrived, ``rst_n`` or not: an access whose request reached the core while
``rst_n`` held the registers in reset was made against the held registers
and acknowledged while ``rst_n`` was still low. A write of 0x0000B200 to
CONTROL made so read 0x0000FF01 after the reset, and a read of HITS
returned the reset value before the reset had ended. The requirements say
that no port accepts a transfer while the logic behind it is in reset.

In release 1.6 ``core_access`` also requires ``rst_n``, and ``core_ack_q``
takes ``core_request && (core_ack_q || rst_n)``: an acknowledge already
raised stays high through the reset until the request falls, so D2's
outcomes hold, and none rises while ``rst_n`` is low. An assertion on
``clk`` states the last point. The access waits and is made once after the
reset, against the registers' reset values.

Run ``reset_reg`` now holds ``rst_n`` alone low for 20 and 100 cycles at
four ``reg_clk`` phases, with a write of 0x0000B200 to CONTROL and a read of
HITS (with hits counted before the reset), each with ``reg_req`` raised one
``reg_clk`` cycle before ``rst_n`` asserts and while ``rst_n`` is low (32
cases). It checks that ``reg_ack`` stays low until ``rst_n`` has risen, that
the write reads back and that the read returns the value after the reset.
Its sweep of ``rst_n`` over an access (208 cases) judges each outcome: an
acknowledge that rises while ``rst_n`` is low must carry the value before
the reset and leave a write undone, and with ``rst_n`` asserted within one
``reg_clk`` cycle of ``reg_req`` the access must wait.

.. list-table:: Run ``reset_reg`` on the two register ports (Verilator)
   :header-rows: 1

   * - Figure
     - Release 1.5 (commit 70cdbf7)
     - Release 1.6 (commit 27eb421)
   * - verdict
     - BENCH FAIL, 20 mismatches (the run stops at 20)
     - BENCH PASS
   * - sweep cases failed
     - 13 of 208
     - 0 of 208
   * - ``reg_ack`` rising while ``rst_n`` is low, in the sweep
     - 72
     - 60, each for an access made before the reset
   * - writes taken, lost to the reset, in the sweep
     - 11, 59
     - 32, 38
   * - ``reg_ack`` after ``rst_n`` rises, for an access that waited
     - (acknowledged in the reset)
     - at most 4 ``reg_clk`` edges, 17.7 ns
   * - ``reg_ack`` after ``reg_req``, in the sweep (bound 10)
     - 6 ``reg_clk`` cycles
     - 10

Two failing lines on release 1.5::

   MISMATCH cycle 30655: write of CONTROL, rst_n 20 cycles, reg_req one reg_clk cycle before
   rst_n asserts, reg_clk 0 ps after clk: reg_ack rose while rst_n was low
   MISMATCH cycle 30710: write of CONTROL, rst_n 20 cycles, reg_req one reg_clk cycle before
   rst_n asserts, reg_clk 0 ps after clk: CONTROL reads 0000ff01 after the reset, not the
   write 0000b200 (before it 0000ff01)

``make port-hold-bad`` keeps the failure in CI: it takes the change back in a
copy of the register port (``tests/cases/port_reset_early_ack.sed``) and
passes only if the bench sees ``reg_ack`` rise in the reset or a write lost,
and the new assertion fails. The bound of 4 ``clk`` and 4 ``reg_clk`` cycles
from ``rst_n`` rising that the interface states comes from the path: two
``clk`` edges of the reset synchronizer and one of the acknowledge, then two
``reg_clk`` edges of the acknowledge's synchronizer and one of ``reg_ack``,
with one edge of each clock for the asynchronous start.

Layout
------

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Flow
     - Sign-off
   * - 46: a new run of the top from the present RTL, flow unchanged
     - final stage -26.2 ps (flow's budgets), hold +12.5 ps
     - slack fails: setup at SS -28.5 ps, ``link_req_credit`` to
       ``u_link_tx.credit_q[3]``, 6 of 23,292 endpoints; hold +12.5 ps at FF
   * - 47: all-layer ECO of two cells on release 1.5's final layout
     - 7 nets touched, 32 um of wire added, no routing or antenna violation
     - a whole run of the top: 30 checks pass, ``frozen`` (10 items),
       ``equiv`` and ``slack`` (setup +12.2 ps, hold +10.9 ps) among them;
       ``levels`` failed, since that build held no run of the bank's own,
       and ``record`` on the new figures

Trial 46 lost the link credit input to its routed wires. At global routes
the path to ``u_link_tx.credit_q[3]`` read +17.0 ps; after detailed routing
its four repeater nets, 112 um apart on M7 with jogs on M5 and M6, carried
18 to 35 fF, up to 7 fF more than the estimate, and the path read -26.1 ps.
On release 1.5's layout the same path went from -6.3 ps at global routes to
+9.7 ps routed, with five repeaters 85 um apart. The pin lies 430 um north of
the credit counter in both. A change of the flow would have had to be proved
over more runs than this release needed, so release 1.6 keeps release 1.5's
layout and adds its two cells there.

The make rules build the base from the present RTL with
``eco/core_reset_access.patch`` taken back; its synthesized netlist and
final DEF equal those of release 1.5's closing run byte for byte.
``flow/rmc_top/eco_map_reset.py`` finds the access gate (the NAND2 of the
acknowledge's QN and the request) and the acknowledge's next-state gate (the
NOR2 of the inverted handshake reset and the inverted request) by structure,
and writes the change list:

.. list-table:: Change list of trial 47
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
     - Output to
   * - ``eco_access_gate`` (``AND2x2_ASAP7_75t_R``)
     - request and core out of reset
     - the request (``_15144_``), the core reset low in reset (``net41292``,
       driver 3.3 um away)
     - the access NAND2 ``_27965_``, in place of the request
   * - ``eco_ack_hold`` (``AO21x1_ASAP7_75t_R``)
     - (not acknowledged and core in reset) or no request
     - the acknowledge's QN (``_10104_``), the core reset high in reset
       (``net39251``, driver 18.0 um away), the request flop's QN
       (``_10105_``)
     - the acknowledge's NOR2 ``_37710_``, in place of the request flop's QN

The ECO stage of release 1.4 (``flow/rmc_top/eco.tcl``) placed the cells
with every other cell locked, filled again and routed the touched nets::

   eco: 7 nets touched by eco_changes.tcl
   eco: 32.04 um of wire added on the touched nets, 1 other nets changed length
   eco: 1600429 instances compared, 2 added, 1528865 fill cells (was 1528870), 0 differences
   eco: 0 routing violations, 0 antenna violations
   eco: setup wns -4.3 ps, tns -4.3 ps, hold wns 11.1 ps

The figure of -4.3 ps is the flow's, against its 80 ps tighter output
budgets, on the router's extraction, the same as before the change.

Closing run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
eaa44f0, with an empty ``build/`` and the lock folder beside it, built the
bank, rebuilt release 1.5's top as the base, applied the ECO stage and
returned 0 in 93 minutes::

   rmc_bank: SIGNOFF PASS rmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rmc_top: SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, faults, record
   check-flat-timing PASS
   check-flat-timing-flow PASS
   check-layout-targets PASS
   check-scan-shift PASS
   check-ir-split PASS
   check-spares PASS

Sign-off's ``frozen`` check found no change to the ports, clock tree,
placement, pins, pin order, outline or the power grid's layers V7 to M9 of
release 1.5's final layout. In that run the base's final DEF equals that of
release 1.5's closing run byte for byte, and the ECO stage's DEF that of
trial 47.

.. list-table:: The top in release 1.5 and release 1.6, closing runs
   :header-rows: 1

   * - Figure
     - Release 1.5 (1b32ba3)
     - Release 1.6 (eaa44f0)
   * - setup at SS, sign-off
     - +12.2 ps
     - +12.2 ps
   * - hold at FF, sign-off
     - +10.9 ps
     - +10.9 ps
   * - shift setup at SS, sign-off
     - +240.5 ps
     - +240.5 ps
   * - flat setup at SS, hold at FF
     - +11.6 ps, +8.6 ps
     - +10.8 ps, +8.6 ps
   * - cells after synthesis (logic), sign-off ``size``
     - 22,966
     - 23,010, the present RTL synthesized on its own; the layout holds
       release 1.5's cells and two more
   * - standard cell area
     - 7,985.8 um2
     - 7,986.0 um2
   * - power on the workload
     - 437.7 mW
     - 437.7 mW
   * - endpoints under an exception
     - 3,595
     - 3,727
   * - ``reg_ack`` after ``reg_req`` across an ``rst_n`` reset, bench
     - 6 ``reg_clk`` cycles
     - 10
   * - hand-off margin at the link inputs
     - +26.1 ps
     - +26.1 ps
   * - spare cells used
     - 0
     - 0

The worst setup path still runs from ``link_req_credit`` into
``u_link_tx.credit_q[5]``. The 14 exceptions are those of release 1.5, and
each still matches paths (sign-off ``exceptions``); this record does not
break the 132 further endpoints down. The top's mutant run caught 29 of 30
(96.7%) and 19 of 20 in control logic, and the bank's 27 of 30 (90%) and 19
of 20 (95%), with ``store_at_install`` in the bench since commit 2681009.
