# Cordelia-RMC

Cordelia-RMC is the peer-memory remote cache of one L2 quadrant of a multi-GPU
processor. It caches 32-byte sectors of peer GPU memory in eight identical bank
partitions (`rmc_bank`, 16 KB each, four ways of 128-byte lines), placed on
both sides of a central spine that holds the top logic (`rmc_top`): two SM
request and response channels to the south, the link layer's request and fill
channels to the north, and a register port on its own clock to the west.
Stores and atomics bypass the cache, and a system-scope acquire advances its
peer's epoch so that older lines miss. The block is built in ASAP7 at 1.0 GHz.

![routed top](runs/rmc_top_route.png)

The picture is the routed top of release 1.6's closing run (commit eaa44f0)
with the eight banks as their abstracts (314.93 x 633.96 um) and its 18 clusters of
spare cells ringed. The routed bank, with its four clusters, is in
`runs/rmc_bank_route.png`.

## Targets

Figures come from one `make signoff` on a clean checkout of commit eaa44f0
with an empty `build/` (the closing run of release 1.6,
`runs/rmc_flat_timing.rst`): the whole sign-off of each level and the
project's checks on its results. Flat timing reads sign-off's parasitics.
The top's flow extracts its final layout as sign-off does, so
`make check-flat-timing-flow` reads the same figures. Every path through an SRAM is an estimate, because the SRAM views are
typical only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | bank +55.9 ps, top +12.2 ps | sign-off of each level |
| core clock, flat over both levels, SS / FF | 1.0 GHz | setup +11 ps / +147 ps, hold +22 ps / +9 ps | `make check-flat-timing` |
| register port clock, asynchronous | 200 MHz | met (top func mode) | sign-off of the top |
| scan shift | 100 MHz | setup +5.44 ns (bank), +240.5 ps (top), +241 ps flat, on the register port's read under its 1 ns maximum delay | sign-off, flat timing |
| hold at SS and FF | no violation | bank +7.7 ps, top +10.9 ps | sign-off of each level |
| uncertainty, port budgets, drivers, loads | 30/8 ps; SM 400 ps, link 500 ps, register port 2.25 ns | held by the SDC of both modes | sign-off `sdc` |
| clock insertion, block pin to any flop or SRAM | at most 595 ps | 552.6 ps | flat timing |
| skew over both levels | at most 100 ps | 90.9 ps | flat timing |
| bank clock pins (plan) | 325 ps within 10 | 322.0 to 324.2 ps | flat timing |
| partition clock budget (plan) | 220 ps within 15 | 219.1 ps, skew 11.4 ps alone; 213.8 to 225.2 ps in place | bank sign-off, flat timing |
| top flops (plan) | 545 ps within 20 | 537.1 to 552.6 ps | flat timing |
| `reg_clk` tree (plan) | at most 200 ps, flops within 20 ps | 148.6 to 150.3 ps | flat timing |
| hold buffers | under 10% of cell area | bank 3.9%, top 6.7%, whole 4.6% | `make check-layout-targets` |
| SLVT share | at most 28% of cells | bank 2.7%, top 18.4%, whole 6.9% | `make check-layout-targets` |
| partition utilization | 54% | 53.9% at the floorplan (53.99% with the spares counted, plan), 59.4% routed | bank flow, bank sign-off |
| channels between partitions | at most 12 um | 10.15 um | `make check-layout-targets` |
| outline | bank 16,000 um2, top 200,000 um2 | 15,972 um2, 199,652 um2 | sign-off `goals` |
| routing layers | banks M1-M6, top to M7, M8-M9 power | held | sign-off `routing` of each level |
| static IR drop per rail | 3% (bank 1.0%, top 2.0%) | VDD 2.53% (0.80% + 1.73%), VSS 2.60% (0.81% + 1.79%) | sign-off `ir`, `make check-ir-split` |
| power on the workload | | bank 52.4 mW, top 437.7 mW | sign-off `power` |
| scan chains (plan) | no clk chain over 10% above their mean | nine clk chains of 5,113 to 5,116 flops, 5,116 shift cycles a pattern | `make check-scan-shift` |
| hit latency, uncontended | at most 9 cycles | 9 | testbench workload |
| fill to response, uncontended | at most 7 cycles | 3 | testbench workload |
| sector hits per cycle, bank-spread | 2 | 2.000 | testbench workload |
| sector hits per cycle, peers 0, 3, 5 and 7 disabled, hits to enabled peers (release 1.4) | 2 ("Cordelia-RMC ports and registers", "Latency and throughput") | 2.000 | testbench workload |
| fills per cycle | 1 | 1.000 | testbench workload |
| register access across an `rst_n` reset | made once, and not while `rst_n` holds the registers; `reg_ack` at most 10 `reg_clk` cycles after `reg_req`, or 4 `reg_clk` and 4 `clk` cycles after `rst_n` rises for an access that waited | 10; 4 `reg_clk` edges (17.7 ns) | testbench `reset_reg` |
| mutants caught, all and control | 85% and 70% | bank 90% and 95%, top 96.7% and 95% | sign-off `mutants`, CI |
| cells | bank 22,000, top 16,000 planned | bank 16,678 (24 fill tracking entries), top 23,010 from the present RTL (its layout: release 1.5's 22,966 and two ECO cells) | sign-off `size` |
| one partition netlist | eight instances | one bank netlist, GDS and view set placed eight times | top flow |
| spare cells (plan) | bank within 54%, top 1 to 2% of its cells | bank 4 clusters, 92 cells and 4 ties (8.98 um2); top 18 clusters, 456 cells (2.0%) and 20 ties (53.9 um2); all FIXED, tied and unloaded; none used | `make check-spares` |

## Status

The RTL is frozen at commit 990cca6: from there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.
Both levels reach the coverage bars (top 100% of lines and 99.3% of branches,
bank 100% and 99.4%), and CI runs coverage and mutants on both.

Release 1.6 is closed at commit eaa44f0: its closing `make signoff` gave
SIGNOFF PASS at `rmc_bank` (28 checks) and `rmc_top` (31 checks, `frozen` among
them), every project check passed (`check-flat-timing`,
`check-flat-timing-flow`, `check-layout-targets`, `check-scan-shift`,
`check-ir-split`, `check-spares`), and make returned 0. `signoff run
--release` passed at both levels on that checkout ("Releases" below).
`signoff/pending` is empty. The commits after eaa44f0 change documents and
run records only, and CI passes on them.

Closed:

- No register access is made or acknowledged while `rst_n` holds the
  registers in reset (release 1.6). Release 1.5 made and acknowledged an
  access whose request reached the core during an `rst_n` reset, against the
  registers held in reset, so its write was lost. The core now makes an
  access and raises its acknowledge only while `rst_n` is high, and an
  acknowledge already raised stays high through the reset. Such an access
  waits and is made once after the reset: `reg_ack` rises at most 4
  `reg_clk` and 4 `clk` cycles after `rst_n` rises (17.7 ns measured). Run
  `reset_reg` holds `rst_n` low for 20 and 100 cycles with accesses raised
  before and during it and judges every outcome of its sweep, and `make
  port-hold-bad` shows the bench and a new assertion failing on release
  1.5's rule (`runs/rmc_release_1_6.rst`).
- Release 1.6 is an all-layer ECO of two cells (an AND2 and an AO21) on
  release 1.5's routed top, which moves no cell of it (sign-off `frozen`).
  The make rules rebuild release 1.5's layout from the present RTL with
  `eco/core_reset_access.patch` taken back, `flow/rmc_top/eco_map_reset.py`
  maps the change from its netlist, and the ECO stage `flow/rmc_top/eco.tcl`
  places and routes it. A new run of the top from the present RTL missed
  setup by 28.5 ps at the link credit input (trial 46) and was not taken.
  Release 1.4's ECO runs at commit b0d5f4b: its constraints file
  `constraints/rmc_top_eco.sdc` and patch `eco/per_peer_enable.patch` are
  not part of the build or CI, and its change map `flow/rmc_top/eco_map.py`
  serves release 1.6's map only with its netlist and DEF readers. The bank
  does not change.
- A younger store or atomic no longer reaches the link ahead of an older
  load of its sector on the other channel (design review D1, release 1.5): a
  store or atomic head is held while the other channel's buffer holds any
  older request. The model checks every load's link request in every run,
  run `directed_order` builds both shapes of the fault with either channel
  pair, stores and atomics, and one or 32 link credits, and `make order-bad`
  shows the check failing on a route without the hold
  (`runs/rmc_release_1_5.rst`).
- A register access across an `rst_n` reset is made once (design review
  D2, release 1.5): the `clk` side of the register port's handshake is reset
  by `reg_rst_n` through its own synchronizer on `clk`
  (`u_handshake_reset`), so `rst_n` no longer reaches the handshake, and the
  read data does not change from the access until the `reg_clk` side has
  loaded it, as the crossing's 1 ns maximum delay without a hold check
  assumes. Assertions in the register port state both, run `reset_reg`
  sweeps `rst_n` over an access at four `reg_clk` phases and 4, 5, 6 and 20
  cycles (`reg_ack` within 10 `reg_clk` cycles of `reg_req`), and `make
  port-reset-bad` shows the assertions failing on the old handshake.
- The documents state what the block does where the interface was silent or
  said more: ID reuse, the full decode of `reg_addr`, a stopped `reg_clk`,
  the link request rate of a stream of stores (about 0.89 a cycle) and a full
  miss queue with the link credits spent.
- Spare cells in both levels (plan, "Spare cells"; review S1 to S9 in
  `doc/design_review.rst`), placed after global placement, FIXED, with every
  input tied and no output loaded (`runs/rmc_spares.rst`,
  `runs/spare_inventory.rst`).

  | Level | Clusters | Spare cells | Scan flops among them | Ties | Area |
  |---|---|---|---|---|---|
  | `rmc_bank`, each of eight | 4 (fill tracking 2, lookup 2) | 92 | 8 | 4 | 8.98 um2 |
  | `rmc_top` | 18 (register port 2 and its pins 1, bank route 3, link 3, SM ports 2, epochs 1, bypass table 2, spine 4) | 456 | 68, and 2 with an asynchronous clear | 20 | 53.9 um2 |

- Flat timing over both levels on sign-off's extraction: setup and hold in
  both modes at SS and FF, the plan's clock windows at the bank pins, bank
  sinks and top flops, the insertion, the skew over both levels and the
  `reg_clk` tree.
- The flow's 80 ps tighter SM and link output budgets (review finding K5)
  are derived afresh from the present tree (plan, "Clocking"): 73.7 ps is
  needed, so the margin stays; the core reset's maximum-delay paths, which
  have no clock path, keep only 25 ps of it.
- The top's clock does not depend on a wire width that sign-off's
  extraction cannot read, and the flow extracts its final layout as
  sign-off does (`runs/rmc_top_clock_tree.rst`).
- The hand-off views (`make handoff`) and the bank's budget set
  (`make budgets`), with the top's port arcs checked against the port
  budgets (`runs/rmc_handoff.rst`), built from release 1.6's closing run.

Not adopted, with their trials recorded in `runs/rmc_top_clock_tree.rst`:
the SM and link port registers bounded to their edges (the placement's setup
fell from -32.8 ps to -189.5 ps), the top flops hung from the H-tree's pair
stages (the repair stalled), and the register port's flops bounded to the
south band's west end (the whole placement moved).

Open, and listed weaknesses:

- Release 1.6 adds two cells to release 1.5's layout, so its masks are
  release 1.5's in every layer but at those cells and the seven nets that
  they touch; release 1.5 itself was a new layout of the top in every mask.
  The top's setup margin at SS is +12.2 ps, as in release 1.5, against
  +18.1 ps in release 1.4 and +24.7 ps in release 1.3, at the link credit
  input into the link's credit count. A new run of the top's flow from the
  present RTL missed it by 28.5 ps (trial 46): its routed repeater wires
  came out up to 7 fF over the global routes' estimate, so the flow has no
  margin there for a new layout.
- CONTROL's reset value is 0x0000FF01 since release 1.4, and a write of
  0x00000001, which enabled the cache in release 1.3, disables it for every
  peer: software written for release 1.3 must write 0x0000FF01
  (`doc/integration.rst`). The block's ID register does not tell the
  releases apart.
- The bound of 4 `reg_clk` and 4 `clk` cycles from `rst_n` rising to
  `reg_ack` for an access that waited is reasoned from the synchronizers'
  edges; the bench measured it with `reg_clk` at 5.03 ns and `clk` at 1 ns
  only (at most 17.7 ns).
- The model's check of a load's link request exempts every load that saw
  another load's fill of its sector arrive after its acceptance, which is
  wider than the interface's exception for a replayed secondary target.
- The bank's four clusters stand in the middle of its south band; the
  response queue and the fill staging registers lie beyond an xp33 gate's
  reach and need a spare repeater (S7).
- `make top-gds` alone does not remake the bank's timing views, and trials
  30 to 33 ran on stale views; `make signoff` builds them first
  (`runs/rmc_spares.rst`).
- Mutants: the top's survivors are u_epoch's `quad_largest` compare and
  u_regs' `start` condition of the held write data (sign-off `mutants`).
  The bank's closing run leaves three of 30 (90%: fill source select in
  `rmc_mshr`, an epoch bit, a write mask bit in the lookup) and one of 20
  in control logic (95%: the same-sector compare of the lookup). The case
  `store_at_install` of run `directed_order` catches two further mutants (a
  fill installed in the cycle of its sector's invalidation, in fill
  tracking entries 9 and 3) at only two store-to-fill offsets, which differ
  by bank.

None of the locked limits misstates the requirements.

## Releases

Release 1.6 is commit eaa44f0: release 1.5 with no register access made or
acknowledged while `rst_n` holds the registers in reset, as an all-layer ECO
of two cells on release 1.5's routed top that moves no base cell. Its `make
signoff SIGNOFF_RECORD=--record` ran on a clean checkout with an empty
`build/`, beside the lock folder so that `lock` was judged, rebuilt release
1.5's layout as the base, applied the ECO stage and returned 0 in
93 minutes with SIGNOFF PASS at both levels and every project check
passing (the targets table above, figures committed in `runs/signoff.csv`).
`signoff run --release` then passed on that checkout at `rmc_bank` with
29 checks in 21 minutes and `rmc_top` with 32 in 61
(`runs/release.rst`). The bank's layout is that of release 1.3.

Release 1.5 is commit 1b32ba3: the two RTL faults D1 and D2 mended, and the
top laid out again from its RTL with release 1.4's per-peer cache enable.
Its `make signoff SIGNOFF_RECORD=--record` ran on a clean checkout with an
empty `build/`, beside the lock folder so that `lock` was judged, and
returned 0 in 78 minutes with SIGNOFF PASS at both levels and every project
check passing (the targets table above, figures committed in
`runs/signoff.csv`). `signoff run --release` then passed on that checkout at
`rmc_bank` with 29 checks in 18 minutes and `rmc_top` with 31 in 63
(`runs/release.rst`). The bank's layout is that of release 1.3.

Release 1.4 is commit 3c3d753: release 1.3 with the per-peer cache enable of
CONTROL[15:8], made as an all-layer ECO on release 1.3's routed top that
moves no base cell (cells added 90, removed, resized and moved 0; nets
rerouted 614). Its `make signoff SIGNOFF_RECORD=--record` ran on a clean
checkout with an empty `build/`, beside the lock folder so that `lock` was
judged, rebuilt release 1.3's base, applied the ECO stage and returned 0 in
84 minutes with SIGNOFF PASS at both levels and every project check passing
(the targets table above). `signoff run --release` then passed on that
checkout: `rmc_bank` with 29 checks in 18 minutes and `rmc_top` with 32 in
62 (`runs/release.rst`). The bank is unchanged from release 1.3.

Release 1.3 is commit 053f6f9, the base of release 1.4:
both levels hold the spare cells above in their base layers. Its
`make signoff SIGNOFF_RECORD=--record` ran on a clean checkout with an empty
`build/`, beside the lock folder so that `lock` was judged, and returned 0
in 87 minutes with SIGNOFF PASS at both levels and every project check
passing (the targets table above, figures committed as 30bc1a6).
`signoff run --release` then passed on that checkout at both levels:
`rmc_bank` with 29 checks passed and `rmc_top` with 31, `lock` among them
(`runs/release.rst`). The block is signed off in this release. Commit 707f708
joins the bank's spare supply pins at its placement for CI's placed-bank
check, and leaves the bank's final layout, netlist, parasitics and views as
released.

Release 1.2 is commit bd47be9. Its `make signoff SIGNOFF_RECORD=--record`
ran on a clean checkout with an empty `build/`, beside the lock folder so that
`lock` was judged, and returned 0 with SIGNOFF PASS at `rmc_bank` and
`rmc_top` and every project check passing (figures committed as 41239b6).
`signoff run --release` then passed on that checkout at both levels:
`rmc_bank` with 29 checks passed and `rmc_top` with 31, `lock` among them
(`runs/release.rst`). The block is signed off in this release. The hand-off
views and the budget set are built by `make handoff budgets` from the same
checkout (`runs/rmc_handoff.rst`).

Release 1.1 is commit b7add0c. Its closing run gave SIGNOFF PASS at both
levels, and `signoff run --release` passed at both. Its `make signoff` failed
on four rules of flat timing, which sign-off's extraction of the top's
0.16 um trunk wires decided (they read at the minimum width), and its
`reg_clk` tree read 0.5 ps over the plan. Release 1.2 removes both.

Release 1.0 is commit ce714c0. Its closing run gave SIGNOFF PASS at both
levels and `signoff run --release` passed at both. Not met in that release:
flat setup at SS at the link outputs (-6.5 ps on the flow's extraction of the
top, -14.4 ps on sign-off's), and, on sign-off's extraction only, the plan's
clock budgets and the skew over both levels (100.3 ps against 100).

## Using the repository

Required tools: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions. OpenROAD, KLayout, Verilator and rumur serve the
extraction of the top's final layouts, the pictures, the GDS, the sign-off's
bench build and the protocol models.

| Command | What it does |
|---|---|
| `make signoff` | both levels from an empty `build/` to GDS, the whole sign-off of each (`build/signoff/rmc_bank`, `build/signoff/rmc_top`) and the project's checks, with every verdict printed; about 95 minutes on 15 cores; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make test` | the CI checks: both levels' lock, design, bench, coverage and mutant checks, the bank from synthesis through placement with its checks and equivalence, the early sign-off of both levels, the floorplan check, the four-state check and the bad-input cases of the four-state check, the store ordering, the register port's handshake across `rst_n` and its access in the core reset |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF at SS and FF from sign-off's extraction, SDC of both modes, final database; then the top's port arcs against the port budgets |
| `make budgets` | the bank's budget set in `build/handoff/budgets/` (see `doc/budgets.rst`) |
| `make checks` | the project's own checks on the sign-off runs: flat timing at SS and FF on sign-off's parasitics and on the flow's final parasitics of the top, layout targets, scan shift through every chain, IR-drop split, spare cells |
| `make spare-inventory` | the spare-cell check of both final layouts, with its inventory copied to `runs/spare_inventory.rst` |
| `make bank-gds bank-views`, `make top-gds` | each level to GDS, the bank's views first |
| `make top-bumps` | copies the supply bumps that the top's flow places into `signoff/rmc_top.bumps.toml` |
| `make model` | the two protocol models (outside CI, about 3 minutes; needs the Debian package rumur) |

`build/` holds every result; it can be a link to a cache folder.

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and kit cells that the RTL instantiates |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the protocol models |
| `constraints/` | the SDC of each level, both modes |
| `flow/` | the Tcl flow of each level and its make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, interface, design review, budgets and integration notes |
| `runs/` | run records, pictures and the runs table |
| `tools/` | the tool-specific make include and scripts |
