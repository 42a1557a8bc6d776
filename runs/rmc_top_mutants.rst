Top mutants
===========

The mutant check of the top draws 30 mutants over all modules and 20 more in
control logic, and the eleven bench runs must catch 26 and 14 of them. The
run on the bench of commit 98986fb (``build/verif/top_function_final``, with
the lock, design, bench and coverage checks) caught 25, one short of the bar::

   FAIL  mutants      1 of 2 items passed, 796 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

.. list-table:: Survivors of that run
   :header-rows: 1

   * - Mutant
     - Place
     - Effect
   * - 3
     - ``rmc_bank.sv``:67, bank 2
     - ``advance`` resets with bit 5 set, so the bank counts an advance of
       peer 5 in the first cycle after a core reset
   * - 5
     - ``rmc_bank_scrub.sv``:70, bank 6
     - bit 2 of peer 0's ``pending`` count reads 0
   * - 7
     - ``rmc_bank_pkg.sv``:62, bank 1
     - for way 3, the tag read stage compares the set of the last cycle's tag
       write with bit 3 inverted
   * - 16
     - ``rmc_epoch.sv``:80
     - the guard's last compare for peer 0 sees bit 2 of the east column's
       largest count set
   * - 30
     - ``rmc_bank_lookup.sv``:290, bank 1
     - the way of fill tracking entry 12 is never counted as held
   * - 95 (control)
     - ``rmc_regs.sv``:85
     - ``hold_enable_q`` takes ``reg_wdata[0]`` in every ``reg_clk`` cycle
   * - 98 (control)
     - ``rmc_bank_scrub.sv``:67, bank 3
     - peer 6's ``pending`` count never rises
   * - 102 (control)
     - ``rmc_bank_scrub.sv``:85, bank 3
     - bit 3 of peer 6's ``pending`` count is written 0
   * - 109 (control)
     - ``rmc_mshr.sv``:169, bank 1
     - entry 19 is freed when its replay re-arms it

Why the guard case missed the count mutants
-------------------------------------------

The ``guard_count`` case had been seen to catch the scrub count mutants in a
Verilator build of a copied RTL, yet it caught none of them in sign-off. Sign-off
mutates the flattened design, so each mutant sits in one bank instance and, in
a loop over peers, in one peer's slice, with the bit named by its place in the
packed vector (``pending[2]`` is bit 2 of peer 0's count). The copy had planted
them in every peer of the bank, or in peer 2, while ``guard_count`` acquires
one peer in each bank (peers 4, 5, 6, 7, 0, 0, 2 and 3 for banks 0 to 7), so it
met the copy's mutants and missed sign-off's, peer 0 in bank 6 and peer 6 in
bank 3. Mutant 3 was not in the copy, and it shows only after a core reset
while the bank has not finished its first scrub pass, which no case reached.
A second copy, with the eight survivors outside the register port
planted as sign-off draws them, let all eight pass ``directed_order``,
``directed_acquire`` and ``reset_core`` on the old bench.

Cases added
-----------

.. list-table::
   :header-rows: 1

   * - Run, case
     - Rule checked
     - Mutants
   * - ``directed_acquire``, ``pass_count``
     - Eight acquires of one peer while a bank's pass, started before them, is
       stalled under hits keep the bank in scrub priority through the rest of
       that pass and the whole next one, so its hits pause for 24 cycles or
       more. Every peer in every bank, each at two idle lengths 16 cycles
       apart after the last priority ended, so that the stalled pass has at
       most half its sets left in one of them.
     - 5, 98, 102
   * - ``reset_core``, ``counts_after_reset``
     - After a core reset no bank counts an advance. Channel 0 keeps one bank
       busy with hits from the first ready cycle while channel 1 makes seven
       acquires of each other peer, so no count reaches 8 and the hits never
       pause for 16 cycles. Every bank, twice, with lines of two peers.
     - 3
   * - ``directed_order``, ``clear_behind``
     - A load one to four lookups behind a store to its sector returns the
       store's version or a later one, with the line in each way of every
       bank.
     - 7
   * - ``directed_order``, ``held_entries``
     - A fifth line of a set whose four ways are held by fills in flight
       installs nothing, so it misses again. Over two rounds the holders take
       every fill tracking entry 0 to 23 of every bank.
     - 30
   * - ``directed_acquire``, ``rearm_held``
     - With every entry re-armed by a replay that missed and its request held
       at the link, a new miss waits at the bank's input, and no request
       reuses an outstanding tag.
     - 109

Each case was first seen to fail on its mutants in the second copy, and then
in sign-off's own run. The RTL passes all eleven runs. The shortest pause in
``pass_count`` is 34 cycles on the RTL, against 2 to 18 with mutant 5 and 2 to
21 with mutants 98 and 102, and the longest pause in ``counts_after_reset`` is
1 cycle, against 29 with mutant 3.

Results
-------

The mutant check after the cases, on the bench as committed::

   signoff run signoff/rmc_top.toml --only mutants -j 4 --out build/verif/mut_top_2

   FAIL  mutants      2 of 3 items passed, 646 s
           fail pending/all: nothing fails under the pending row rmc_top:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top mutants, all modules
     - 25 of 30 (``top_function_final``)
     - 29 of 30 (``mut_top_2``)
   * - top mutants, control
     - 16 of 20
     - 19 of 20
   * - bank mutants, all modules and control
     - 26 of 30, 18 of 20 (``bank_mutants2``, an earlier bench)
     - 27 of 30, 18 of 20 (``mut_bank_2``)
   * - top coverage, lines and branches
     - 100%, 99.3% (``top_function_final``)
     - 100%, 99.3% (``cov_top_2``)
   * - bank coverage, lines and branches
     - 100%, 99.4% (``bank``)
     - 100%, 99.4% (``cov_bank_2``)
   * - eleven runs in Verilator, the testbench's own build
     - 12.2 s
     - 15 to 17 s
   * - RTL simulation in sign-off's ``bench`` check
     - 10.7 s (``top_function_final``)
     - 13.9 s (``bench_top_2``)

The folders are under ``build/verif/``. The ``bench`` check passes at both
levels (``bench_top_2``, and ``mut_bank_2`` with the bank's mutants). An
earlier run of the same cases, before two of their printed lines were merged
into one, gave the same figures (``mut_top_1``, ``mut_bank_1``). The only
failing item of the mutant check is the pending row, which now covers nothing
and is to be removed. The Verilator times vary by about 2 s with the load of
the machine.

Mutant 16 survives. It changes the guard only while the west column's largest
count for peer 0 exceeds the east column's by at most 4, with bit 2 of the east
one clear, near the guard's bound of 14. A test for it would need counts held
high in two banks at once, which a hit stream on one bank per channel does not
give, and it was not written. Mutant 95 changes the written CONTROL bit only if
``reg_wdata`` moves between the start of a write and the core's access. The
handshake holds the field until ``reg_ack`` rises, and the core makes the
access within the ``reg_clk`` cycle in which the request rises, before the next
edge at which the mutant samples the field again. Only a ``reg_rst_n`` that
frees the field while an ``rst_n`` reset still holds the access back, with the
two released a few ``clk`` cycles apart, could show it, and no case was written
for that. Gate simulation and the whole sign-off were not run with the new
bench.
