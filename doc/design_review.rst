Design review
=============

The plan was checked by working concrete cases through it and recomputing
its budgets. A second review of the revised plan found four more faults (R1
to R4). Every fault below is fixed in
:doc:`plan` and :doc:`interface` unless its row says otherwise. Testbench runs
are named as the bench prints them on its ``test`` line, and directed cases
as on their ``case`` line.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 1
     - Store W to sector S is accepted a cycle after load L to S misses. W's
       invalidation checks fill tracking before L allocates, and W reaches
       the link before L's miss, so L returns W's value or installs pre-store
       data that later loads hit.
     - serious
     - Invalidations travel with loads through the route in order, and the
       bank releases the store's slot into its own miss stream after the
       invalidation. An invalidation marks stale every miss of its sector in
       flight.
     - run ``directed_order``, case ``back_to_back`` (load then store and
       store then load, one channel and both, in every bank)
   * - 2
     - An invalidation reads a valid sector, a fill install takes the write
       port and the clear waits. A younger load to the set reads the array
       and hits pre-store data. A stale mark made at the install's edge is
       missed.
     - serious
     - Installs have write port priority, and a lookup that may write in an
       install's cycle is held for that cycle. Every pending tag write is
       forwarded to younger reads, and an install sees a mark made in its own
       cycle.
     - run ``directed_order``, case ``install_collisions``, three variants
       with the fill at offsets -3 to 8 cycles from the store
   * - 3
     - Every fill tracking entry holds secondary targets, an acquire marks
       them stale, and every replay misses with no free entry. Or a 17th miss
       waits in the pipeline and blocks the replays. The bank stops.
     - serious
     - A replay that misses re-arms its own entry. A load enters the lookup
       pipeline only while the bank's free entries outnumber the loads in
       it, so no lookup waits in the pipeline, and replays have the read port
       ahead of requests.
     - run ``directed_acquire``, case ``full_tracking``, and the pipeline
       model's deadlock check (``make model``)
   * - 4
     - ``sm_reqN_ready`` is registered and still high in the cycle in which
       ``rst_n`` asserts, so a request is accepted and lost.
     - serious
     - Every ``ready`` and ``valid`` of the ``clk`` domain, and ``reg_ack``,
       is forced low by its domain's reset from the asserting edge. Requests
       wait for the tag sweep.
     - run ``reset_core`` (``rst_n`` in mid-traffic, a request waiting
       for the first ready cycle)
   * - 5
     - ``rst_n`` alone resets the register read data while ``reg_ack`` is
       still high, so the master samples changing data.
     - serious
     - The read data registers are not reset, ``reg_ack`` is held in the
       ``reg_clk`` domain, and its lag after ``rst_n`` is stated.
     - run ``reset_reg`` (``rst_n`` alone while a read is acknowledged,
       ``reg_rst_n`` alone during an access)
   * - 6
     - A wrapped acceptance timestamp lets a load reach the link before an
       older store to its sector.
     - serious
     - No timestamps. Order comes from each bank's own miss stream.
     - run ``credits``, with link credits withheld for 300 cycles
   * - 7
     - Acquire acknowledgements had the lowest merge priority and wait as
       long as a stream of hits lasts.
     - serious
     - Acknowledgements rank above bank responses and below link responses.
     - run ``directed_acquire``, case ``under_hits``, with the bound of 8
       cycles
   * - 8
     - A line allocated at an old epoch is reused for another sector's miss
       after an acquire and keeps its old epoch, so the sector never hits. A
       clear of the whole entry lets a later install be valid under the wrong
       tag.
     - serious
     - A miss that finds its line at an old epoch rewrites it with the
       current epoch and clears its valids. Clears change only valid bits.
     - run ``directed_acquire``, cases ``other_sector``,
       ``refresh_in_flight`` and ``cleared_entry``
   * - 9
     - Every bank response runs to the south band. About 2,750 wires cross
       the middle of the die against about 2,570 vertical tracks in a 40 um
       spine.
     - serious
     - Responses merge row by row down the spine and misses up it, the fill
       bus also carries link responses, and the spine is 60 um for about
       1,480 wires.
     - overflow of the top's global route and the routed top, recorded in
       runs/
   * - 10
     - Port flops clocked at 500 ps were judged against outputs due at 470 ps
       after the ideal edge.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, which the integration notes state.
     - sign-off of the top, sdc and clocks checks
   * - 11
     - The planned skew of 70 ps left out the derate that the insertion
       figure includes. On one basis it was 85 ps.
     - minor
     - Every clock budget is stated at SS with the late derate, with the
       partition window at 15 ps and the top flops at 20 ps.
     - insertion and skew of the flat timing check
       (``make check-flat-timing``)
   * - R1
     - The bypass table is full and a store to S accepted on channel 0 waits
       in its buffer. Channel 1's later load of S is dispatched and hits the
       old copy. An acquire held by the wrap guard is passed the same way.
     - serious
     - A channel's head is held while the other channel's buffer holds an
       older store, atomic or acquire. Order across channels is acceptance
       order, channel 0 first within a cycle.
     - run ``directed_order``, case ``bypass_full``, and run
       ``directed_acquire``, case ``wrap_guard``
   * - R2
     - A line is at the current epoch and a miss of an absent sector writes
       no tag. A stall delays its allocation and two acquires land, so the
       entry is not stale. One pass covers both, the fill sets the sector
       valid under the old epoch, 14 more acquires bring the epoch round, and
       a load hits data 14 acquires old.
     - serious
     - An acquire marks stale every miss of its source between tag read and
       allocation, replays included.
     - run ``directed_acquire``, case ``acquires_before_allocation``, and
       the pipeline model with its planted fault 3
   * - R3
     - The testbench's window starts at the load's own channel's acquire, so
       it accepts stale data after an acquire made and acknowledged on the
       other channel.
     - serious
     - A load's window starts at the latest of its channel's last acquire
       for the peer, any acquire for the peer acknowledged on either channel
       before the load was accepted, and the last store to the sector
       accepted before it.
     - run ``directed_acquire``, case ``across_channels``
   * - R4
     - Read A is acknowledged, the master holds ``reg_req`` high, ``rst_n``
       pulses and the core repeats A. Its acknowledge then completes the
       next access B with A's data.
     - serious
     - ``reg_ack`` is held in the ``reg_clk`` domain until ``reg_req`` falls,
       the internal request is withdrawn once acknowledged, and the next
       starts only after the core's acknowledge has been seen low.
     - run ``reset_reg`` (read A acknowledged and held across ``rst_n``,
       then read B)

Review of the changed architecture
----------------------------------

Seven parts of the specification changed after these reviews: load admission
by free fill tracking entries, the hit latency of 9 cycles, the wrap guard's
window of eight cycles and its two registers, uncached loads that can be
joined but never join, invalidations that write only valid ways and are
checked by a coinciding install, allocation with the decide stage's epoch, and
a bypass slot freed in the cycle after its link request. The changed parts
were reviewed by working cases through the requirements and the specification
alone. The changes to the wrap guard, invalidations, the allocation epoch and
the bypass slot were found sound. The five findings are below (C1 to C5). C1
and C2 were faults of the text only, because the RTL already behaved as the
fix states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - C1
     - Fill tracking is matched at tag read and used in the decide stage,
       and the text did not say which cycle's entry state the decision uses.
       Read as the state at tag read, two back-to-back misses of different
       lines to one set take the same victim way, an invalidation a cycle
       after a miss's allocation misses the new entry, a fourth target joins
       on a stale free slot, and a load joins an entry that its stale fill
       has just freed.
     - serious in the text, none in the RTL
     - The plan states that the decide stage acts on fill tracking as it
       stands in its own cycle. Only address comparisons are registered at
       tag read, and the comparison of an entry allocated by the decide stage
       in the tag read cycle is forwarded.
     - the assertions of ``rmc_mshr`` and the victim assertion of
       ``rmc_bank_lookup``, runs ``directed_order``, ``directed_acquire`` and
       ``storm``. A directed simulation of the four cases (101 runs) passed,
       and failed on copies of the RTL without the forwarding or with the
       join condition registered at tag read. It was a scratch run and is
       not a committed test.
   * - C2
     - The text did not say when an entry whose targets are being replayed
       becomes free, so it could be read as free, and reallocated, while its
       last replay is still in the pipeline.
     - serious in the text, none in the RTL
     - The plan states that the entry stays live, and keeps its way, until
       its last replay leaves the decide stage without re-arming it.
     - the assertions of ``rmc_mshr``, runs ``directed_order``,
       ``directed_acquire`` and ``storm``. The scratch run of C1 also failed
       on a copy that frees the entry when its last target is issued.
   * - C3
     - The guard allows eight acquires of one peer within one scrub pass.
       The bank's count then reaches 8 although passes complete from idle
       slots, and scrub reads take the read port for the rest of that pass
       and the next. A load waits 32 to about 64 cycles, so the hit bound of
       9 cycles does not hold, and the plan's claim that a count reaches 8
       only when passes stall is wrong.
     - minor
     - The hit bound is stated for banks not in scrub priority, and the
       plan gives the burst as a second way to reach priority, with the wait
       it causes.
     - run ``storm`` (16 acquires of one peer a round, with the bank kept
       busy so that its scrubber runs only at priority), and the
       ``hit_latency_cycles`` figure of run ``workload``, which has no
       acquires
   * - C4
     - The cache-disabled row said that a load routed before the CONTROL
       write can join an uncached load's fill. The case that occurs is a
       cached load routed after a write that enables the cache again,
       joining an uncached load routed before it. CONTROL said that no fill
       installs while bit 0 is 0, but fills of cached loads routed before
       the clearing write do.
     - minor
     - Both texts are corrected. The plan also states that a re-arm sets the
       no-install flag afresh, so the entry of an uncached load re-armed by a
       cached target can install.
     - run ``random`` with seed 2 modulo 3, which toggles CONTROL bit 0,
       and since release 1.4 writes random peer enables with it, every 40 to
       160 ``reg_clk`` cycles under mixed traffic; run ``peer_enable``
       (``write_in_flight``) for a peer's bit
   * - C5
     - The merge's third priority granted a held bank response, but the
       9-cycle path grants the slot in the cycle in which the bank's offer is
       taken into the hold register.
     - minor
     - The plan states that the grant covers a response waiting in its hold
       register and an offer being taken into it in that cycle.
     - the ``hit_latency_cycles`` figure of run ``workload`` (9), and the
       assertions of ``rmc_rsp_merge`` and ``rmc_spine_hold``

Review of the changed clock plan
--------------------------------

The clocking section changed for release 1.2: every clock wire of the top at
the minimum width, a trunk of four inverters, the windows at 310 ps (bank
pins) and 530 ps (top flops), and the register port's reset synchronizer set
beside the other ``reg_clk`` flops. It was reviewed by working cases through
the requirements and the changed section alone, by hand, with cell delays at
FF taken as 0.55 of SS from the kit's libraries and wire delay unscaled. The
arrivals at the bank pins, bank sinks and port registers at SS and FF, the
insertion (542.5 ps at SS) and the skew over both levels (57 to 61 ps with
the common path credited, 74 ps without), the input maximum, hold from the
spine to the banks in the port-register frame at both corners, the scan hop
from each bank's ``scan_out`` to its top segment (up to 13 ps of hold delay
at FF, no lock-up latch) and the ``reg_clk`` tree were found sound. The six
findings are below (K1 to K6). None needed a change to the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - K1
     - The plan said the trunk reaches the bank pins unpadded at 300 to
       320 ps, against a window of 305 to 315 ps. A pad only delays a pin,
       so a pin at 316 to 320 ps could not be brought into the window.
     - moderate
     - The range was the spread over trial layouts, not among the pins of
       one. The plan now says so: within one layout the eight pins lie
       within 5 to 7 ps before the last trim, and the trim moves each half
       either way by the threshold flavour of its inverters (trial 22: from
       314.5 to 319.4 ps to 304.5 to 307.9 ps).
     - ``flat_bank_pin_ps`` of ``make check-flat-timing`` and
       ``make check-flat-timing-flow`` in the closing run
   * - K2
     - The partition's port budgets are given in the frame of its clock
       pin. At FF a top register launches about 115 ps after the bank pin,
       not 220 ps, and data from a register beside the bank reaches the pin
       at 122 to 130 ps, against the table's input minimum of 200 ps.
     - moderate
     - The pin-frame table is an SS derivation. The contract is the
       port-register frame of :doc:`budgets`, which the bank's constraints
       hold and sign-off counts from the mean arrival at the port registers
       at each corner. The plan now says so.
     - ``flat_hold_func_ff_ns`` and ``flat_hold_shift_ff_ns`` on both
       extractions in the closing run, and the bank's whole sign-off
   * - K3
     - The output minimum (-180 ps) and the 690 ps left to the top assume
       capture registers at exactly 220 ps in the pin frame. With the top's
       window, the derates and the hold uncertainty the top needs the bank's
       outputs no earlier than 245 to 249 ps after the pin edge at SS, and
       has about 640 ps for setup.
     - moderate
     - The plan now derives both with the window and the derates. The
       bank's constraints keep their output minimum of 0 in the
       port-register frame: every bank output comes straight from a
       register. That alone does not clear the need at the windows' corners
       (L2 below), so hold on these paths is closed in the top.
     - ``flat_hold_func_ss_ns`` and ``flat_hold_func_ff_ns`` on both
       extractions in the closing run
   * - K4
     - The plan gave the clock path that a top flop and a bank flop do not
       share as some 430 ps and, elsewhere, 350 ps below the trunk, which
       disagree.
     - minor
     - Restated from the layout: the trunk ends at about 128 ps at SS, so a
       bank flop has about 400 ps below it, a free top flop about 400 ps and
       a gated one about 430 ps, since the gates leave one inverter
       earlier. The skew estimate follows.
     - ``flat_skew_ps`` in the closing run
   * - K5
     - The flow holds the SM and link output budgets 80 ps tighter, for a
       stated derate cost of some 30 ps, of which about 45 ps is supported
       now that both extractions read the clock alike.
     - minor
     - Derived afresh for release 1.3 from the closing run of bd47be9: the
       flow reads the outputs up to 19.0 ps (link) and 24.9 ps (SM) above
       flat, and its last repair on estimates a further 54.7 ps at the worst
       link output, 73.7 ps in all, so the margin stays at 80 ps. The reset's
       maximum-delay paths to the outputs have no clock path and keep only
       25 ps of it. The plan gives the derivation.
     - ``flat_setup_func_ss_ns`` on both extractions in the closing run
   * - K6
     - The plan still gave the ``reg_clk`` tree of release 1.1, with the
       register port's reset synchronizer 160 um north of the other leaves
       at 200.5 ps, over its own 200 ps.
     - minor
     - The plan now states the placement beside the other ``reg_clk`` flops
       and the arrivals of the closing run.
     - ``flat_reg_clk_ps`` of ``make check-flat-timing`` and
       ``make check-flat-timing-flow`` in the closing run

Second review of the clock plan
-------------------------------

The clocking section changed again after K1 to K6: the windows moved to
325 ps (bank pins) and 545 ps (top flops), the top's flow extracts its final
layouts as sign-off does, and the last trim changes the flavour of the
H-tree's cells, pads and pin buffers one at a time to bring the farthest
bank pin nearest. The changed section was reviewed again in the same way,
with FF estimated as before. The insertion (557.5 ps at SS), the skew over
both levels (63.5 ps with the early derate, 75.7 ps with no common path
credited), the input maximum (593.3 ps against 600 ps), the input minimum,
the output budgets held 80 ps tighter, the scan hop and spine-to-bank hold
at FF were found sound. The six findings are below (L1 to L6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - L1
     - A pin buffer moved to RVT gives a slower edge at its bank's pin (about
       44 ps), behind which the bank's latest sink reaches 227.5 ps, the
       edge of its window, while the trim judges only the pin.
     - moderate
     - The descent moves a pin buffer only when a pin is more than 3.5 ps
       off after every other change, and flat timing judges each bank's
       latency in place (``flat_bank_latency_ps``). The plan now states the
       effect. No pin buffer changed in the closing run.
     - ``flat_bank_latency_ps`` of ``make check-flat-timing`` in the
       closing run
   * - L2
     - The fix of K3 said that a registered bank output clears the hold need
       of a top register beside its pin. At the corners of both windows (a
       bank register at 212.5 ps behind a pin at 320 ps, a top register at
       555 ps) hold is some 15 ps short at SS before the route, and 10 to
       20 ps short at FF.
     - moderate
     - The plan now says so: hold on these paths is closed in the top,
       whose hold repair times the bank outputs from the partition's views
       at both corners, so the partition netlist stays single.
     - ``flat_hold_func_ss_ns`` and ``flat_hold_func_ff_ns`` on both
       extractions in the closing run
   * - L3
     - The flavour trim is judged at SS, where a swap moves a pin three
       times as far as at FF, so a pin pulled in at SS can stay late at FF,
       and the plan gives no spread of the bank pins at FF.
     - minor
     - The closing run's record gives the bank pins at FF from flat timing,
       and flat hold at FF judges the spine-to-bank paths.
     - ``flat_hold_func_ff_ns`` in the closing run and its record
   * - L4
     - The skew with the early derate read about 60 ps in the plan's table
       and about 67 ps in its text, which counted the late derate twice. It
       works out to 63.5 ps.
     - minor
     - Both now read about 64 ps.
     - ``flat_skew_ps`` in the closing run
   * - L5
     - The fix of K1 had dropped out: the pre-trim range of 329 to 341 ps did
       not say whether it spans one layout or several, and within one
       layout 12 ps exceeds the window.
     - minor
     - The plan now says that it is one layout (trial 23), wider apart than
       the window, and how the trim brings the pins together.
     - ``flat_bank_pin_ps`` in the closing run
   * - L6
     - The plan rejected 330 ps because the longer clock paths took the link
       outputs 2.3 ps below flat setup, but 5 ps of later clock costs only
       about 0.5 ps through the derates.
     - minor
     - The plan now gives the cause as the repair's result on that layout,
       and the flat setup of the layout at 325 ps (+25 ps in trial 29).
     - ``flat_setup_func_ss_ns`` in the closing run

Review of the spare-cell plan
-----------------------------

The section "Spare cells" of the plan and the flow that places them were
reviewed in the same way on the placed and clock-tree layouts of the first
trial with spares (16 clusters in the top, one gate mix with two two-way
selects), with the coming per-peer cache enable of CONTROL as the worked
change: 16 flops (8 of them on ``reg_clk``), about 30 two-way selects,
10 NAND2, 8 AOI21 and 23 inverters, all in the top, since the bank already
receives each request's uncached flag. The ties, the unloaded outputs, the
FIXED status through the clock tree, the spare flops on the ungated trees and
hold on every spare scan link in shift at FF (15.8 ps or more) were found
sound. The nine findings are below (S1 to S9); S1 to S5 and S9 changed the
plan to the 18 clusters that it now gives.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The whole top had 4 ``reg_clk`` scan spares against the 8 that the
       change's held write data needs, and the ``clk`` register port cluster
       4 against 8. The rest would have come from the bypass table's
       cluster 16.8 um away, moved onto the other tree.
     - major
     - Each register port cluster holds 8 scan flops of its own clock.
     - ``make check-spares`` (counts by region), and the ECO of the per-peer
       enable
   * - S2
     - Within 40 um of the change's logic stood 12 two-way selects against
       about 30 needed. The next clusters were 49 to 67 um away, and a spare
       select driving 50 um reads 411 ps of slew at SS.
     - major
     - The mix holds three ``oai22`` and two ``aoi22``, and the bank route
       has a third cluster, which gives 25 selects over the register port and
       the bank route.
     - ``make check-spares``, and the ECO of the per-peer enable, timed at
       SS and FF. In release 1.4 the six clusters there held the 30 selects
       that the change needed, but not within reach of both the route and
       the register port, and four metal-only attempts missed setup by 290
       to 1373 ps, so release 1.4 is an all-layer change (runs, "Top:
       release 1.4")
   * - S3
     - The register port's crossing exceptions name its cells. A spare
       ``reg_clk`` flop wired to a spare ``clk`` flop would be timed as a
       1 ns path with a hold check, and miss hold by 188.3 ps at FF.
     - major
     - None in the base, whose timing these names cover in full. An ECO that
       adds a crossing names its new registers in the exceptions, with the
       proof or assertion that each needs.
     - sign-off ``crossings`` and ``exceptions`` of the ECO's run. Release
       1.4 holds the peers' enables in ``spare_regs_0_flop_0`` to ``_7``,
       which its constraints' own file and the ``qualified`` crossing name,
       and an assertion in the register port holds every held bit stable
       from the request until the acknowledge is seen
   * - S4
     - The unused write data inputs ``reg_wdata[15:8]`` enter on the west
       edge 140 um from the nearest cluster, and bit 8 wired to a spare
       reads 522.3 ps of slew.
     - major
     - A cluster beside the register port's pins holds nine ``BUFx4f``.
     - ``make check-spares`` (region ``port``)
   * - S5
     - An xp33 gate drives about 40 um before its slew reaches the limit,
       and 12.7% of the top's flops lay farther than that from a cluster,
       among them 46.2% of link receive's, which had none.
     - minor
     - The plan states each spare's reach, and link receive has a cluster.
       Nets beyond a gate's reach take a spare repeater.
     - ``make check-spares``
   * - S6
     - The bank's core is sized before spares exist, so the count does not
       move its outline, and placement reads 57.4% either way.
     - minor
     - The plan now says so. The count keeps the specification's 54% true
       with the spares counted at the floorplan.
     - ``partition_utilization_pct`` of ``make check-layout-targets``
   * - S7
     - All four bank clusters stand between 12.9 and 37.1 um of the bank's
       127.7 um height, and 49.3% of the response queue's flops lie farther
       than 40 um from them.
     - minor
     - None. The bank's logic lies in its south band, the 54% leaves room
       for four clusters, and they stand over the two units that the plan
       names. The plan says that changes farther away take a spare
       repeater.
     - ``make check-spares``
   * - S8
     - The inventory check fails a spare whose input an ECO has moved, which
       is how an ECO uses it, so after the first ECO it can no longer judge
       the unused spares.
     - minor
     - The ECO lists the spares that it uses, and the check takes that list
       and judges the rest as before.
     - ``make check-spares-used-case`` at commit b0d5f4b: the map of release
       1.4 writes the list (``build/flow/rmc_top/eco_used.txt``), and a spare
       of it with an input back on its tie fails the list's rule alone
   * - S9
     - The plan's text counted ten clusters over the control logic where its
       table and the flow had eleven.
     - minor
     - The text is written from the present table (thirteen).
     - ``make spare-inventory`` against the plan

Faults found in release 1.4
---------------------------

Two faults of the top's RTL were found by cases worked through the plan and
then run in the testbench. Both are fixed in release 1.5 (D1 and D2), and
D2's fix is completed in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Load L of a cached sector waits on channel 0 behind a request that
       cannot leave, and channel 1 then accepts a store W to that sector.
       Nothing held W, so its invalidation cleared the sector, L missed and
       its first link request followed W's, against the acceptance order.
     - serious
     - A store or atomic head is also held while the other channel's buffer
       holds any older request.
     - run ``directed_order``, cases ``full_bank`` and ``full_table``, the
       model's check of every load's link request in every run, and
       ``make order-bad``
   * - D2
     - ``rst_n`` asserts after the core has acknowledged a register access
       and before ``reg_ack`` rises. The core reset cleared the acknowledge
       and the request's synchronizer but not the ``reg_clk`` side, so the
       core made the access again and rewrote the read data while the
       ``reg_clk`` side could be loading it.
     - serious
     - The ``clk`` side of the handshake is reset by ``reg_rst_n`` through
       its own synchronizer on ``clk``, so ``rst_n`` no longer reaches the
       handshake (release 1.5). Release 1.5 then made and acknowledged an
       access whose request reached the core during an ``rst_n`` reset,
       against the registers held in reset, so a write was lost. In release
       1.6 the core makes an access and raises its acknowledge only while
       ``rst_n`` is high, and an acknowledge already raised stays high
       through the reset.
     - run ``reset_reg``: its sweep of ``rst_n`` over the handshake, with
       each outcome judged, and its accesses held by ``rst_n`` for 20 and
       100 cycles; the register port's assertions on the acknowledge, on
       the read data and on no acknowledge rising in reset; ``make
       port-reset-bad`` and ``make port-hold-bad``
