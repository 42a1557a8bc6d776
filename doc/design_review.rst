Design review
=============

The plan was reviewed by reviewers who had no part in it, working concrete
cases through it and recomputing its budgets. A second review of the revised
plan found four more faults (R1 to R4). Every fault below is fixed in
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
     - run ``random`` with seed 2 modulo 3, which toggles CONTROL bit 0
       every 40 to 160 ``reg_clk`` cycles under mixed traffic
   * - C5
     - The merge's third priority granted a held bank response, but the
       9-cycle path grants the slot in the cycle in which the bank's offer is
       taken into the hold register.
     - minor
     - The plan states that the grant covers a response waiting in its hold
       register and an offer being taken into it in that cycle.
     - the ``hit_latency_cycles`` figure of run ``workload`` (9), and the
       assertions of ``rmc_rsp_merge`` and ``rmc_spine_hold``
