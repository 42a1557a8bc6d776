Release runs
============

Release 1.6
-----------

Release 1.6 makes no register access and acknowledges none that the core
has not made while ``rst_n`` holds the registers in reset, as an all-layer
ECO of two cells on release 1.5's routed top (run record "Top: release 1.6,
no register access in the core reset"). The bank's layout is that of
release 1.3. The closing run (``make signoff SIGNOFF_RECORD=--record`` on a
clean checkout of commit eaa44f0, with an empty ``build/`` and the lock
folder beside it) rebuilt release 1.5's layout as the base, applied the ECO
stage, gave SIGNOFF PASS at ``rmc_bank`` (28 checks) and ``rmc_top``
(31 checks, ``frozen`` among them), passed every project check and
returned 0 in 93 minutes; its figures are committed in
``runs/signoff.csv``. The release bars were then run on that checkout and
its build folder, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 21 minutes, started once the bank's sign-off had
recorded its figures, beside the top's whole sign-off of the closing run::

   SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 61 minutes, started once the closing run had recorded
its figures, beside the closing run's project checks::

   SIGNOFF PASS rmc_top: 32 passed; not applicable: antenna, faults

Release 1.5
-----------

Release 1.5 mends the two faults D1 and D2 of the top's RTL and lays out the
top again from its RTL, with the per-peer cache enable of release 1.4 (run
record "Top: release 1.5, store ordering and the register port across
rst_n"). The bank's layout is that of release 1.3. The closing run (``make
signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit 1b32ba3,
with an empty ``build/`` and the lock folder beside it) gave SIGNOFF PASS at
``rmc_bank`` (28 checks) and ``rmc_top`` (30 checks), passed every project
check and returned 0 in 78 minutes; its figures are committed in
``runs/signoff.csv``. The release bars were then run on that checkout and
its build folder, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 18 minutes, started once the bank's sign-off had
recorded its figures, beside the top's whole sign-off of the closing run::

   SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 63 minutes, started once the closing run had recorded
its figures::

   SIGNOFF PASS rmc_top: 31 passed; not applicable: frozen, antenna, faults

``lock`` was judged at both levels and passed, and each run's ``record``
check passed against ``runs/signoff.csv``. ``frozen`` has nothing to judge,
since no layout is kept from release 1.4. ``signoff/pending`` is empty.
Commit 2681009 then adds a bench case for two of the bank's surviving
mutants and changes no design file; CI's function checks of both levels
pass on it.

Release 1.4
-----------

Release 1.4 is release 1.3 with the per-peer cache enable of CONTROL[15:8],
made on release 1.3's routed top as an all-layer ECO that moves no cell of
the base (run record "Top: release 1.4, the per-peer cache enable"). The
bank does not change. The closing run (``make signoff
SIGNOFF_RECORD=--record`` on a clean checkout of commit 3c3d753, with an empty
``build/`` and the lock folder beside it) rebuilt release 1.3's base from
committed files, applied the ECO stage, gave SIGNOFF PASS at ``rmc_bank``
(28 checks) and ``rmc_top`` (31 checks, ``frozen`` among them), passed every
project check and returned 0 in 84 minutes; its figures are committed in
``runs/signoff.csv``. The release bars were then run on that checkout and its
build folder, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 18 minutes, started once the bank's sign-off had
recorded its figures, beside the top's whole sign-off of the closing run::

   SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 62 minutes, started once the closing run had recorded
its figures::

   SIGNOFF PASS rmc_top: 32 passed; not applicable: antenna, faults

``lock`` was judged at both levels and passed, and each run's ``record``
check passed against ``runs/signoff.csv``. ``frozen`` judged the top's
change against release 1.3's final layout as an all-layer change that moves
no base cell: cells added 90, removed, resized and moved 0, nets rerouted
614. ``signoff/pending`` is empty.

Release 1.3
-----------

The release bars were run with ``signoff run --release`` on the closing
run's checkout (commit 053f6f9, whose ``make signoff`` returned 0 and
recorded the figures committed as 30bc1a6) and its build folder, with the
lock folder beside the checkout, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 17 minutes, started once the bank's sign-off had
recorded its figures, beside the top's whole sign-off of the closing run::

   SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 66 minutes, started once the closing run had recorded
its figures::

   SIGNOFF PASS rmc_top: 31 passed; not applicable: frozen, antenna, faults

``lock`` was judged at both levels and passed. Each run's ``record`` check
found the run's figures within 2% of ``runs/signoff.csv``.

The block is released at commit 053f6f9, signed off: both levels pass
``signoff``, and every project check passes on sign-off's parasitics,
flat timing over both levels and the spare-cell inventory among them.
``signoff/pending`` is empty. Both levels hold the plan's spare cells, so
this release is the base of any metal-only change. Commit 707f708 then
joins the bank's spare supply pins at its placement for CI's placed-bank
check; the bank's final layout, netlist, parasitics and views stay as
released (run record "Both levels: spare cells").

Release 1.2
-----------

The release bars were run with ``signoff run --release`` on the closing
run's checkout (commit bd47be9, whose ``make signoff`` returned 0 and
recorded the figures committed as 41239b6) and its build folder, with the
lock folder beside the checkout, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 16 minutes, beside the top's whole sign-off of the
closing run::

   SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 62 minutes, started once the closing run had recorded
its figures::

   SIGNOFF PASS rmc_top: 31 passed; not applicable: frozen, antenna, faults

``lock`` was judged at both levels and passed. Each run's ``record`` check
found the run's figures within 2% of ``runs/signoff.csv``.

The block is released at commit bd47be9, signed off: both levels pass
``signoff``, and every project check passes on sign-off's parasitics,
flat timing over both levels among them. ``signoff/pending`` is empty.

Release 1.1
-----------

The release bars were run with ``signoff run --release`` on the closing
run's checkout (commit b7add0c, whose ``make signoff`` recorded the figures
committed as 64d8708) and its build folder, one run a level, side by side::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 23 minutes::

   SIGNOFF PASS rmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 85 minutes::

   SIGNOFF PASS rmc_top: 30 passed; not applicable: lock, frozen, antenna, faults

``lock`` has nothing to compare in a checkout of its own. Each run's
``record`` check found the run's figures within 2% of ``runs/signoff.csv``.

The block is released at commit b7add0c with both levels signed off by
``signoff``. Flat timing passes every rule on the flow's extraction of the
top; on sign-off's extraction setup and hold pass, and the plan's clock
budgets at the bank pins, bank sinks and top flops and the skew over both
levels (100.6 ps against 100) fail on its reading of the trunk wires at the
minimum width (``signoff/pending``, "Flat timing of the closing run"). The
``reg_clk`` tree reads 0.5 ps over the plan's 200 ps on sign-off's
extraction.

Release 1.0
-----------

The release bars were run with ``signoff run --release`` on the closing
run's checkout (commit ce714c0, whose ``make signoff`` recorded the figures
committed as ff95641) and its build folder, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed in 28 minutes, beside the top's whole sign-off::

   SIGNOFF PASS rmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``rmc_top`` passed in 95 minutes::

   SIGNOFF PASS rmc_top: 30 passed; not applicable: lock, frozen, antenna, faults

``lock`` has nothing to compare in a checkout of its own. Each run's
``record`` check found the run's figures within 2% of ``runs/signoff.csv``.

The block is released at commit ce714c0 with both levels signed off by
``signoff``. The project's flat timing is not met in full: on sign-off's
extraction the plan's clock budgets, the skew over both levels (100.3 ps
against 100) and setup at the link outputs fail, and on the flow's
extraction of the top setup at the link outputs misses by 6.5 ps while the
rest passes (``signoff/pending``, "Flat timing of the closing run").

Earlier release runs
--------------------

On the previous closing run's checkout (commit 01b8da0, figures committed as
57bcee9) both levels passed the release bars: ``rmc_bank`` in 22 minutes and
``rmc_top`` in 90 minutes::

   SIGNOFF PASS rmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rmc_top: 30 passed; not applicable: lock, frozen, antenna, faults

That layout was not released: its pins drove six banks with sharp-edged pads
and left their insertion under the plan's window (run record "Top clock at
the partition pins").
