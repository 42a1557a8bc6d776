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

The picture is the routed top with the eight banks as their abstracts
(314.93 x 633.96 um). The routed bank is in `runs/rmc_bank_route.png`.

## Targets

Figures come from the runs named in the last column, on the layouts of
commit 579f720 (top) and 5f96915 (bank), with the checks of commit 1cd0ec2.
Every path through an SRAM is an estimate, because the SRAM views are typical
only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz | bank +47.2 ps; top +22.8 ps (whole run on the layout of fcd5b12) | sign-off of each level |
| core clock, flat over both levels at SS / FF | 1.0 GHz | **-650 ps / -67 ps** (open) | `make check-flat-timing` |
| register port clock, asynchronous | 200 MHz | met in the top's sign-off (func mode) | sign-off of the top |
| scan shift | 100 MHz | setup +5.43 ns (bank), +0.17 ns (top), +148 ps flat | sign-off, flat timing |
| hold at SS and FF | no violation | bank +13.2 ps, top +10.3 ps, flat +13 ps (FF) | sign-off, flat timing |
| uncertainty, port budgets, drivers, loads | 30/8 ps; SM 400 ps, link 500 ps, register port 2.25 ns | held by the SDC of both modes | sign-off `sdc` check |
| clock insertion, block pin to any flop or SRAM | at most 595 ps | 511.2 ps | flat timing |
| skew over both levels | at most 100 ps | 91.1 ps | flat timing |
| partition clock budget | 220 ps within 15 | 215.2 to 227.1 ps in place (219.7 ps, skew 11.0 ps alone) | flat timing, bank sign-off |
| bank clock pins | 280 ps within 10 | 278.6 to 284.1 ps | flat timing |
| top flops | 500 ps within 20 | 492.2 to 505.4 ps | flat timing |
| hold buffers | under 10% of cell area | bank 6.9%, top 7.0%, whole 6.9% | `make check-layout-targets` |
| SLVT share | at most 28% of cells | bank 3.8%, top 16.5%, whole 7.1% | `make check-layout-targets` |
| partition utilization | 54% | 53.9% at the floorplan, 59.8% routed | bank flow, bank sign-off |
| channels between partitions | at most 12 um | 10.15 um | `make check-layout-targets` |
| routing layers | banks M1-M6, top to M7, M8-M9 power | held | sign-off `routing` of each level |
| static IR drop per rail | 3% (bank 1.0%, top 2.0%) | bank 0.81%; top not measured yet | sign-off `ir`, `make check-ir-split` |
| hit latency, uncontended | at most 9 cycles | 9 | testbench workload |
| fill to response, uncontended | at most 7 cycles | 3 | testbench workload |
| sector hits per cycle, bank-spread | 2 | 2.000 | testbench workload |
| fills per cycle | 1 | 1.000 | testbench workload |
| cells | bank 22,000, top 16,000 planned | bank 16,678 (24 fill tracking entries), top 22,904 | sign-off `size` |
| one partition netlist | eight instances | one bank netlist, GDS and view set placed eight times | top flow |

## Status

The RTL is frozen at commit 990cca6: from there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.
Both levels reach the coverage bars (top 100% of lines and 99.3% of branches,
bank 100% and 99.4%), and CI runs coverage and mutants on both.

The design is not signed off. Closed:

- `rmc_bank`: SIGNOFF PASS in a whole run at commit 7a9774d, recorded in
  `runs/signoff.csv` (see `runs/rmc_bank_signoff.rst`).
- The testbench on both levels: all eleven runs, the throughput and latency
  goals, and the protocol models with their planted faults (`make model`,
  `make model-bugs`, outside CI).
- The project's own layout targets: insertion, skew, clock budgets at the
  bank pins and top flops, hold buffers, SLVT share, channels, and the scan
  shift through all ten chains of the final netlists.

Open, each listed in `signoff/pending`:

- `rmc_top` whole sign-off: the run on the layout of fcd5b12 passed every
  timing, placement and routing check (setup +22.8 ps at SS, hold +10.3 ps
  at FF, no router or DRC marker) and failed on a bench that still assumed
  16 fill tracking entries (bench, gatesim, power, ir, goals), on the GDS
  cell of the bank (drc, lvs, levels) and on structure and crossings
  entries that have since been added. A second whole run was under way at
  this commit.
- `rmc_top` mutants: 25 of 30 over all modules against 26 (control 15 of 20
  passes). The survivors are listed in the pending row.
- Flat timing over both levels misses setup on one functional-mode path, a
  bank's scan input from its top port, which the top's constraint cuts at the
  bank pin where sign-off times the levels apart (`make check-flat-timing`).
- The IR-drop split (3% per rail over both levels) waits for the top's own
  drop figure.

None of the locked limits misstates the requirements.

## Using the repository

Required tools: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions. OpenROAD, KLayout, Verilator and rumur serve the
pictures, the GDS, the sign-off's bench build and the protocol models.

| Command | What it does |
|---|---|
| `make test` | the CI checks: both levels' lock, design and bench checks, the bank from synthesis through placement with its checks and equivalence, the early sign-off of both levels, the floorplan check and the four-state check |
| `make model` | the two protocol models (outside CI, about 3 minutes; needs the Debian package rumur) |
| `make bank-gds bank-views`, `make top-gds` | each level to GDS, the bank's views first |
| `make checks` | the project's own checks on the sign-off runs: flat timing, layout targets, scan shift, IR-drop split |
| `signoff run signoff/rmc_bank.toml`, then `signoff/rmc_top.toml` | the sign-off of each level |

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
