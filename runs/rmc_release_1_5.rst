Top: release 1.5, store ordering and the register port across rst_n
======================================================================

Release 1.5 mends two faults of the top's RTL (findings D1 and D2 of the
design review) and lays out the top again from its RTL, with the per-peer
cache enable of release 1.4 synthesized in place of release 1.4's ECO. The
bank does not change.

A store that passed an older load
---------------------------------

The bank route held a channel's head only while the other channel's buffer
held an older store, atomic or acquire. Nothing held a store or atomic while
the other buffer held an older load, so a store to sector S overtook an older
load of S whenever that load waited behind another request of its own
channel (a load of a bank with no credit, or a load behind a store that
waited for a bypass slot). The store's invalidation cleared S, the load
missed, and its first link request followed the store's. A store or atomic
head is now also held while its entry counts an older entry of the other
channel's buffer, and two assertions in the route state the rule.

The testbench's model now checks every load's link request in every run: it
must follow the request of every older store or atomic to its sector, and
the first must precede that of every younger one, unless another load's fill
of the sector came in after the load was accepted (the replayed secondary
target that the interface allows). The cases ``full_bank`` and
``full_table`` of run ``directed_order`` build both shapes of the fault, with
the load on either channel, with a store and with an atomic, and ``full_bank``
also with one link credit in the block.

.. list-table:: Bench on the two route versions
   :header-rows: 1

   * - Run
     - Hold on older loads absent (commit 94f2828 and before)
     - Hold present (commit 221719d on)
   * - ``full_bank``, ``full_table`` cases
     - every case fails: the load misses after the store
     - pass, every load of the cached sector hits
   * - ``random`` seeds 1 to 3, ``reset_reg``
     - one or two mismatches each in Verilator (seeds 1 and 3, reset_reg)
       or in the four-state simulator (seed 2), from the new check
     - pass

One failing line on the old route::

   MISMATCH cycle 204: load #34 ch0 id 167 addr 60000020a441, accepted at cycle 124,
   sent its first link request at cycle 204, after store #35 ch1 id 64 addr 60000020a441,
   accepted at cycle 127, reached the link at cycle 136

``make order-bad`` keeps this failure in CI: it takes the hold out of a copy
of the route (``tests/cases/route_store_unheld.sed``) and passes only if
``directed_order`` then fails the model's check. The check exempts 495 loads
over the other runs as replayed secondary targets, which a probe on the
banks' join signal, run once and not kept, found to be real joins in every
case. The exemption is wider than the interface's exception: a load that did
not join but saw another load's fill of its sector arrive after its
acceptance is exempted too.

A register access made twice across rst_n
------------------------------------------

The register port's ``reg_clk`` side was reset by ``reg_rst_n``, but its
``clk`` side (the request's synchronizer and the core's acknowledge) by the
core reset. A core reset after the core's acknowledge had been caught on
``reg_clk`` withdrew the acknowledge while the request stayed high, so the
core made the access again after the reset and rewrote the read data as the
``reg_clk`` side loaded it, on a crossing that the constraints time with a
1 ns maximum delay and no hold check. The ``clk`` side is now reset by
``reg_rst_n`` through a third reset synchronizer (``u_handshake_reset``), so
``rst_n`` does not reach the handshake. A first version also held the access
off while the core reset was low; that put the reset's asynchronous
assertion into flops that the reset does not clear, and was dropped.

The register port asserts that the core's acknowledge does not fall while
the request is high and that the read data does not change while both are
high. Run ``reset_reg`` sweeps ``rst_n`` over an access from the ports: at
four ``reg_clk`` phases, for 4, 5, 6 and 20 cycles, every 2 ns from
``reg_req`` rising to ``reg_ack`` rising (208 cases).

.. list-table:: The sweep on the two handshakes
   :header-rows: 1

   * - Figure
     - ``clk`` side on the core reset
     - ``clk`` side on ``reg_rst_n``
   * - acknowledge assertion failures
     - 96
     - 0
   * - ``reg_ack`` after ``reg_req``, at most (bound 10)
     - 11 ``reg_clk`` cycles
     - 6
   * - ``reg_ack`` rising while ``rst_n`` is low
     - not counted
     - 72 of 208

The first column is ``make port-reset-bad``, which puts the handshake back on
the core reset in a copy of the register port
(``tests/cases/port_reset_core_reset.sed``) and passes only if the
acknowledge assertion fails. The data assertion does not fire there, since
the reset clears the acknowledge before the access is made again. An
earlier version of the sweep, which read the register port's internal
signals and was replaced because sign-off's bench may not reach inside the
design, counted 220 of 560 cases with the access made twice on the old
handshake and 99 with the read data rewritten before its load.

The four-state simulator had reported failed assertions in words that the
bench's pass rule did not read, so a run could pass with a failed assertion.
It now reports them as Verilator does (``tools/README.rst``).

Layout
------

The top is laid out from its RTL by the stages that laid out release 1.3
(commit 053f6f9), unchanged, and the constraints add only the bound on
``reg_rst_n`` into the new synchronizer. The enables of release 1.4 are synthesized flops
(``u_regs.hold_peer_disable_q`` and ``u_regs.peer_disable_q``), which the
crossing exceptions of the register port cover by name, so no spare cell is
used.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Flow, final stage (flow's budgets)
     - Sign-off, setup at SS
     - Sign-off, hold
   * - 44: RTL with the access held off in the core reset
     - -12.3 ps at ``link_req_valid``
     - +14.0 ps, ``link_req_credit`` to ``u_link_tx.credit_q[6]``
     - +10.8 ps at FF
   * - 45: RTL of commit 221719d
     - -23.9 ps at ``sm_req1_ready``
     - +12.2 ps, ``link_req_credit`` to ``u_link_tx.credit_q[5]``
     - +10.9 ps at FF

The flow holds the SM and link outputs 80 ps tighter than the SDC (plan,
"Clocking"), so its final figure at those outputs is no sign-off slack:
release 1.3's closing layout read -12.1 ps there and +24.7 ps at sign-off.
Trial 44 passed sign-off's size, structure, equiv, rtl, crossings, slack,
electrical, clocks, constrained, exceptions and sdc checks, and trial 45 its
slack and electrical checks.

The first closing run of commit 94f2828 was stopped after the bank's
sign-off failed ``design`` on the bench's rules (above); every other check
of the bank passed.

Closing run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
1b32ba3, with an empty ``build/`` and the lock folder beside it, returned 0
in 78 minutes::

   rmc_bank: SIGNOFF PASS rmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rmc_top: SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, antenna, faults, record
   check-flat-timing PASS
   check-flat-timing-flow PASS
   check-layout-targets PASS
   check-scan-shift PASS
   check-ir-split PASS
   check-spares PASS

.. list-table:: The top in release 1.4 and release 1.5, closing runs
   :header-rows: 1

   * - Figure
     - Release 1.4 (3c3d753)
     - Release 1.5 (1b32ba3)
   * - setup at SS, sign-off
     - +18.1 ps
     - +12.2 ps
   * - hold at FF, sign-off
     - +9.1 ps
     - +10.9 ps
   * - shift setup at SS, sign-off
     - +147.3 ps
     - +240.5 ps
   * - flat setup at SS, hold at FF
     - +18.1 ps, +8.6 ps
     - +11.6 ps, +8.6 ps
   * - cells after synthesis (logic)
     - 23,014
     - 22,966
   * - standard cell area
     - 7,932.0 um2
     - 7,985.8 um2
   * - power on the workload
     - 437.3 mW
     - 437.7 mW
   * - ``reg_clk`` flops, flat
     - 142.5 to 143.9 ps
     - 148.6 to 150.3 ps
   * - spare cells used
     - 24
     - 0

The worst setup path runs from ``link_req_credit`` into
``u_link_tx.credit_q[5]``. The top's scan chains hold 16 more flops than in
release 1.4, whose enables sat in spare flops: nine ``clk`` chains of 5,113
to 5,116 flops and a ``reg_clk`` chain of 63.

Mutants after the closing run
-----------------------------

The bank's mutant check in the closing run left four survivors of 30 and two
of 20 in control logic (86.7% and 90%, against bars of 85% and 70%). Two of
them, mutants 16 and 92, keep a fill from being dropped when its sector's
invalidation is in the decide stage in the install cycle, for fill tracking
entries 9 and 3. The bench of commit b0d5f4b, rebuilt with the closing run's
mutated files, caught mutant 16 in ``reset_reg`` at cycle 1908 with a stale
return, a timing that the route's new hold moved. Commit 2681009 adds the
case ``store_at_install`` to ``directed_order``: for every fill tracking entry
of a bank, a store is accepted a fixed offset before the entry's fill comes
in, and a later load must miss. Both mutants then fail it at offsets 2 and 3
in banks 4 to 7, and CI's mutant run of the bank at that commit leaves
mutants 1, 4 and 23 and control mutant 108 (90% and 95%). Each bank sees only
two of the case's seven offsets, and the catching offset differs by bank, so
a one-cycle change in the pipeline could let them survive again. Mutant 23
(bit 13 of a store mask into the lookup) was not caught by either bench.
