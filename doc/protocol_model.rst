Protocol models
===============

The protocol of acquires, fills, stores and scrubbing is checked with two Murphi models before the bank RTL is
written. Both are explicit-state models at the smallest size at which requests collide. ``make model`` builds the
verifiers with rumur, compiles them with ``-O2 -mcx16`` and runs them with four threads, and ``make model-bugs`` runs
each model with a planted fault and fails unless every fault gives a counterexample. Both targets run outside CI and
write their logs to ``build/model/``.

Data in both models is a version rather than a value. Each sector's memory at the link counts the stores applied to
it and the writes that the peer made to its own memory. Every load records at acceptance the lowest version it may
return, and its response is checked against that record.

Message model
-------------

``model/rmc_messages.m`` holds two SM channels, the bank route with its credits, the bypass table, the epoch unit,
one bank and the link. A rule moves one message, and the bank handles one request, replay or scrub step
atomically. Every receiver asserts that the message is one its state expects, for example a fill for an entry that
waits for a fill, a bypass release for a slot that waits for release, or a response for an outstanding request.

.. list-table:: Size of the message model
   :header-rows: 1

   * - item
     - size
   * - channels, IDs per channel
     - 2, 1
   * - sets, ways, lines, sectors
     - 1, 2, 1, 2
   * - fill tracking entries, secondaries per entry
     - 2, 1
   * - bypass slots, bank input depth, link requests in flight
     - 2, 2, 2
   * - epoch, guard
     - 2 bits, 2
   * - stores and atomics, peer writes (whole run)
     - 2, 1
   * - operations
     - load, uncached load, store, atomic, acquire, peer write, fill, completion, invalidation, bypass release,
       epoch advance, scrub pass

Pipeline model
--------------

``model/rmc_pipeline.m`` is the bank cycle by cycle. One rule is one clock cycle, and the arrival of a request, an
epoch advance and a fill are its parameters. The link applies requests in order in a rule of its own, so fills can
come back after any delay.

The pipeline has a tag read stage and a decide stage. The read port takes a replay first, then the oldest request at
the bank input that is not already in the decide stage, then a scrub read. The scrubber takes the read port ahead
of requests once the uncovered count reaches the priority threshold. The decide stage compares the tag, looks up
fill tracking, joins or allocates, and writes the tag. The write port takes a fill install first, then the decide
stage's write (allocation, epoch rewrite, invalidation clear, scrub clear). A decide stage that loses the port, or
that needs the miss stream while it is full, stalls both stages. Tag writes are forwarded to the read one cycle
younger, so the decide stage always sees the array as written.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - item
     - size
   * - requests (whole run)
     - 3, at most 1 of them a store
   * - sets, ways, lines, sectors
     - 1, 2, 2, 2 (line 1 has loads to sector 0 only)
   * - fill tracking entries, secondaries per entry
     - 2, 1
   * - bank input depth, miss stream depth
     - 2, 2
   * - epoch, guard, scrub priority
     - 2 bits, 2, 2
   * - peer writes (whole run)
     - 1

Epochs are held relative to the current one in both models (a way's age is the number of advances since its epoch),
so the current epoch is always 0 and the verifier does not count the same state four times.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - freshness
     - a load returns at least the version of the last store to its sector accepted before it, and at least the
       peer's writes made before the last acquire acknowledged before it was accepted
   * - order
     - stores to a sector reach the link in acceptance order, and a first miss reaches the link after every store
       to its sector accepted before it and before every store accepted after it
   * - ownership
     - a live entry's way still holds its line, a victim is never a way held by a live entry, one entry a sector,
       one way a line
   * - deadlock
     - no reachable state without an enabled rule (rumur ``stuck`` detection), and from every reachable state a
       state with no request outstanding can be reached (rumur ``liveness``)

Results
-------

.. list-table:: ``make model`` and ``make model-bugs`` with four threads
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - messages
     - no error
     - 2,450,766
     - 7,917,217
     - 51 s
   * - pipeline
     - no error
     - 1,485,890
     - 5,694,850
     - 62 s

.. list-table:: Planted faults
   :header-rows: 1

   * - model
     - ``BUG``
     - fault
     - counterexample
   * - messages
     - 1
     - a stale fill installs
     - a load misses and allocates, a store to its sector is accepted and its invalidation marks the fill stale,
       the fill installs the pre-store data anyway, and a load accepted after the store hits it
   * - messages
     - 2
     - an invalidation leaves fills in flight on its sector unmarked
     - the same sequence, with the fill never marked
   * - messages
     - 3
     - no acquire guard
     - the epoch wraps to the epoch of a line that the scrubber has not cleared, and a load after the acquire hits
       it
   * - pipeline
     - 1
     - a stale fill installs
     - a load allocates in cycle 4, a store's invalidation marks its fill stale in cycle 6 while a load accepted
       after the store is read, the fill installs in cycle 7, and that load hits the pre-store data in cycle 8
   * - pipeline
     - 2
     - no forwarding of tag writes
     - a load read in the cycle before an invalidation's clear hits the sector that the clear removes
   * - pipeline
     - 3
     - an epoch advance leaves the miss between tag read and allocation unmarked
     - see below

No counterexample was found on the intended design.

The counterexample of pipeline fault 3 shows why the rule exists. A load is read in the cycle of an advance and
another advance arrives while it is in the decide stage. It allocates with the epoch sampled at its tag read, now two
advances old, and its entry is not stale. Two scrub passes complete while the fill is still in flight, so the
uncovered count falls to 0 and the guard lets two more acquires through. The fill then installs a valid sector
under the old epoch, a peer write and two advances follow, the epoch comes round to the line's epoch, and a load
accepted after the last acquire hits data from before the peer write.

Decisions
---------

The models needed these rules, which the specification states for the RTL:

- A lookup in the decide stage that can neither allocate nor join leaves the pipeline together with the read behind
  it, and both are read again from the bank input. A request leaves the bank input (and returns its credit) only when
  it leaves the decide stage. Holding the lookup in the decide stage instead blocks the replay that would free its
  entry.
- Allocation writes the epoch sampled at the tag read. The stale mark for an advance that arrives between tag read
  and allocation is then required (pipeline fault 3). A read in the cycle of the advance pulse is taken to have seen
  the old epoch.
- An invalidation always takes the tag write port with a masked write, whether or not its sector is present, and
  marks fills in flight on its sector stale in the cycle of that write. A fill install therefore can never coincide
  with the invalidation's stale mark, because the invalidation stalls behind the install and clears the sector in
  the next cycle.
- An install that coincides with an epoch advance is taken as stale. The models do not need this, because such a
  line's epoch is already old and the scrubber clears it before it can match again. The variant without it passed
  the pipeline model with 1,501,486 states.
- A secondary that joins an entry in the cycle of that entry's fill is seen by the fill and replayed.
- A full miss stream stalls the decide stage in the same way as a lost write port.
- A replay that misses again is a new primary, so its link request can follow a store accepted after the replayed
  load. The load then returns that store's version or a later one. Order at the link is acceptance order for stores
  and for first misses only.
- An uncached load misses even when its sector is valid, takes an entry with the no-install flag, and can be joined.
  An uncached secondary always misses on replay and re-arms its entry.
- The guard of the 2-bit models is 2, the specification's 14 scaled to keep the same margin below the wrap. The
  message model also passed with a guard of 3 (5,042,464 states, 114 s), and so did the pipeline model (2,068,330
  states, 84 s). With the stale mark of pipeline fault 3 in place, neither model needs the second step of margin,
  which the specification keeps.

What the models leave out
-------------------------

Both models leave out reset and the initial tag sweep, the register port, the response merge and its priorities,
the data SRAM pairs and the cycle that a hit waits behind a fill on its pair, and every bank but one. The peer
writes to one sector only.

The message model holds one line, so victim choice and the case in which every way is held are checked only in the
pipeline model. It holds one ID per channel, because a request is not accepted while an acquire is on its way to
the bank and a second ID adds no new order. Atomics take the store's path and differ only in their completion data.

The pipeline model holds three requests in a run and has no uncached loads and no atomics. Its scrubber sweeps one
set, so a pass is one read and its clear. It starts a pass only while the uncovered count is above 0.
