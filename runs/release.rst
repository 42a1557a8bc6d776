Release runs
============

The release bars were run with ``signoff run --release`` on the closing run's
checkout (commit 01b8da0, with the figures it recorded, committed as 57bcee9)
and its build folder, one run a level::

   signoff run signoff/rmc_bank.toml --release -j 4 --out build/release/rmc_bank
   signoff run signoff/rmc_top.toml --release -j 8 --out build/release/rmc_top

``rmc_bank`` passed the release bars in 22 minutes, its recorded figures
within their bounds::

   SIGNOFF PASS rmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 of the block is not made. The plan's clock budgets are still open
(``signoff/pending``), and the top's release run was stopped with the session
after 76 minutes, so it gave no verdict. By then 26 of its checks had passed,
three were not applicable
and none had failed; ``routing``, ``levels``, ``goals`` and ``record`` had not
reported.
