Cordelia-RMC specification
==========================

Cordelia-RMC is the peer-memory remote cache of one L2 quadrant. It caches
32-byte sectors of peer GPU memory for the SMs of its quadrant, in eight
identical bank partitions (``rmc_bank``) placed on both sides of a central
spine that holds the top logic (``rmc_top``). The link layer sits north of the
block and the SM crossbar south of it. The block is built in ASAP7 at 1.0 GHz
and timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold.

The top hashes each request to a bank, sends misses, stores and atomics to the
link, returns fills to the banks and merges the responses. Stores and atomics
bypass the cache and clear any cached copy of their sector. A system-scope
acquire advances the epoch of one peer, which makes every older line of that
peer miss. Each bank's scrubber clears such lines before the epoch can wrap.

What is seen at the ports and registers, and every rule that verification
needs, is in :doc:`interface`. This document explains how the design meets it,
and derives its sizes and budgets.

Address and tag layout
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - address bits
     - use
   * - [47:45]
     - Source GPU (the peer that owns the memory).
   * - [44:15]
     - Tag.
   * - [14:10]
     - Set.
   * - [9:7]
     - Not stored. The bank number and the stored bits recover them.
   * - [6:5]
     - Sector within the 128-byte line.
   * - [4:0]
     - Byte within the sector, selected by the mask.

The bank is ``rmc_pkg::bank_hash``, the XOR of the 3-bit groups of the line
address [47:7], so consecutive lines spread over the eight banks. Because
[9:7] is one of the groups, the top recovers it for a miss as the bank number
XORed with every other group.

Each bank holds 16 KB as 32 sets of four ways of 128-byte lines. A tag entry
is 46 bits:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - entry bits
     - field
   * - [29:0]
     - Tag, address [44:15].
   * - [32:30]
     - Source GPU, address [47:45].
   * - [36:33]
     - Epoch of the source when the line was allocated or last rewritten.
   * - [40:37]
     - Sector valids.
   * - [45:41]
     - Reserved, written 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - unit
     - place
     - function
   * - ``rmc_sm_port`` (x2)
     - south band
     - Two-entry request buffer with registered ``ready``, opcode decode,
       bank hash, acceptance order against the other channel.
   * - ``rmc_bank_route``
     - south band
     - Bank credits, dispatch of each channel's head in order, the
       cross-channel hold, arbitration when both channels name one bank.
   * - ``rmc_bypass``
     - north band
     - Eight-slot table holding the payload of stores and atomics until the
       owning bank releases them.
   * - ``rmc_epoch``
     - south band
     - Eight 4-bit epochs, acquire acceptance, broadcast to the banks, wrap
       guard, one pending acknowledgement for each channel.
   * - ``rmc_link_tx``
     - north band
     - Grants of the banks' miss offers, the four-entry request queue, the
       credit counter and the ``link_req_*`` registers.
   * - ``rmc_link_rx``
     - north band
     - ``link_fill_*`` registers, the fill bus with its register at
       mid-height, and the link responses.
   * - ``rmc_rsp_merge`` (x2)
     - spine and south band
     - Response grants, the row-by-row merge of bank responses, the final
       merge with link responses and acknowledgements, the port registers.
   * - ``rmc_spine_hold`` (x16)
     - spine, beside each bank
     - One-entry register that takes a bank's response or miss offer, with a
       registered ``ready``.
   * - ``rmc_regs``
     - south band, west of the spine
     - Register port handshake, its crossing, and the registers.
   * - ``rmc_bank``
     - partition (x8)
     - Input queue (``rmc_bank_inq``), lookup pipeline
       (``rmc_bank_lookup``), fill tracking (``rmc_mshr``), scrubber
       (``rmc_bank_scrub``), response and miss queues (``rmc_bank_queue``),
       tag and data SRAMs.

SRAMs, clock gates and synchronizers sit behind wrappers: ``rmc_sram_data``
(``fakeram_256x128``), ``rmc_sram_tag`` (``fakeregfile_32x46``),
``rmc_clock_gate``, ``rmc_sync`` and ``rmc_reset_sync``. The shipped simulation
model of the register file has the wrong ports, so the project has its own.

Top
---

Request buffers and acceptance order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SM port has a two-entry request buffer. ``ready`` for the next cycle is
computed from the buffer's occupancy after the current cycle's transfer and
dispatch, and registered, so a full buffer never drops a request. The opcode
is decoded and the bank hashed as the request is written.

Each entry also counts the entries of the other channel's buffer that were
accepted before it (0 to 2). The count is set at acceptance and falls by one
each time the other channel's head leaves. Within one cycle, channel 0 is the
older, so an entry of channel 1 accepted in the same cycle as one of channel 0
counts it.

Dispatch
~~~~~~~~

The bank route takes the head of each channel's buffer. A channel's requests
leave in order. The head of a channel is held while the other channel's buffer
holds an older store, atomic or acquire, and a store or atomic head is held
while that buffer holds any older request. Both holds include the cycle in
which that request leaves, so no request passes an older store, atomic or
acquire of the other channel, and no store or atomic passes an older load.
Loads of the two channels can pass one another. Each head then needs its own
resource:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - head
     - dispatched when
   * - load
     - The route holds a credit of its bank. The load carries
       ``req_uncached`` set when CONTROL bit 0 or its peer's bit (8 +
       address [47:45]) is 0 in the dispatch cycle.
   * - store, atomic
     - A bypass slot is free and the route holds a credit of its bank. The
       payload is sent to the slot and the invalidation to the bank in the
       same cycle.
   * - acquire
     - The wrap guard is open for its peer and its channel has no
       acknowledgement pending. The epoch unit takes it.

When both heads need one bank, or both need the bypass table or the epoch
unit, the older goes first and the other waits a cycle. The route sends at
most one request a cycle to a bank, and its register drives the bank's
``req_*`` ports directly. Two request buses run up the spine, one for each
channel, and each bank takes its request from the bus that its select bit
names.

Bank credits start at ``BANK_CREDITS`` (8) after reset. A ``req_credit``
pulse is registered at the top and returns the credit in the next cycle. A
credit spent on a request at the bank port in cycle R can be spent again on a
request at the port in cycle R+5 (issue from the input queue in R+1, the pulse
in R+2, the top's register in R+3, the dispatch decision in R+4), so eight
credits keep a bank busy every cycle.

Bypass table
~~~~~~~~~~~~

The table has eight slots, each with the opcode, address, mask, write data,
channel and ID of one store or atomic. It takes one payload a cycle from the
route. The payload travels north through a register at dispatch and one at
mid-height and is written into its slot two cycles after dispatch, before the
bank can release the slot. A slot is used from dispatch until the link
request of its store is sent, and is free again in the cycle after that.
With no waiting, a slot lives about 9 cycles (the invalidation through the
bank, the spine hold register, the grant, the request queue and the link
request register), so eight slots carry about eight stores in nine cycles
against the link's one request a cycle. Eight slots hold about 2,800 flops.

Epochs and the wrap guard
~~~~~~~~~~~~~~~~~~~~~~~~~

``rmc_epoch`` holds the current epoch of each peer. Taking an acquire for
peer p in cycle t increments p's epoch at the end of t, so in cycle t+1 every
bank sees the new ``epoch_value`` with the ``epoch_advance[p]`` pulse. Requests
accepted after the acquire leave the route no earlier than cycle t+1 and reach
the banks in t+2 or later. The acknowledgement is pending on the acquire's
channel from cycle t+1. With no link response on that channel, it takes the
port slot of cycle t+3, when every bank has held the new epoch in its own
register since t+2. A channel with an acknowledgement pending takes no other
acquire, and the epoch unit takes at most one acquire in two cycles.

The guard is derived in `Epoch wrap invariant`_. The epoch unit holds an
acquire for peer p while the largest ``scrub_uncovered[p]`` over the banks,
plus the acquires for p on their way, is 14 or more. The guard is a register,
which is why no acquire is taken in the cycle after another. An acquire is on
its way from its pulse for eight cycles. The banks' counts reach the guard
through two registers, one before and one after the maximum, which is formed
over the eight banks in a tree of three levels. A count that a bank shows
within 7 cycles of the pulse is therefore seen before the acquire stops being
counted as on its way. The bank shows it after 2 cycles.

Link requests
~~~~~~~~~~~~~

Each bank's miss offer is taken into a one-entry hold register at the spine.
Its ``miss_ready`` is registered and is high whenever the hold register will
be empty in the next cycle or its content leaves in it, so a single bank can
send a miss every cycle. ``rmc_link_tx`` grants one held offer a cycle, round
robin over the banks, while its four-entry queue in the north band has room.
The granted offer runs up the spine through one AND-OR stage for each row into
the queue.

For a miss, the request is opcode 000 with the address rebuilt from the
miss fields and the bank number, [4:0] zero, and a zero mask and write data.
For a release, the payload is read from the bypass table slot and sent as it
was accepted, and the slot is freed. The tag is built as in :doc:`interface`.

The credit counter starts at ``LINK_CREDITS`` and is reduced by each request
sent from the head of the queue. ``link_req_credit`` enters the counter
directly, so a credit pulse in cycle t can be spent by the send decision of
cycle t+1, whose register drives the port in cycle t+2.

Fills and responses
~~~~~~~~~~~~~~~~~~~

``rmc_link_rx`` registers ``link_fill_*`` at the north port and again at
mid-height. Banks of rows 2 and 3 take their fills from the north register
and banks of rows 0 and 1 from the mid-height register. A fill for a bank
raises ``fill_valid`` of bank tag[16:14] alone, with tag[13:9] as
``fill_entry``. The mid-height register also forms the link response for
channel tag[8] with ID tag[7:0], for fills and completions alike.

Each bank's response offer is taken into its own one-entry hold register at
the spine. The register's registered ``ready`` drives both bits of the bank's
``rsp_ready``, so the top takes a response of either channel from every bank
whose hold register has room. Each channel's ``rmc_rsp_merge`` gives out the
port slot of the next cycle, in this priority:

1. the link response, known a cycle early from the north fill register,
2. the channel's pending acknowledgement,
3. one bank response of the channel, round robin over the banks.

A bank response can be granted while it waits in its hold register, or in
the cycle in which the bank's offer is taken into the hold register, which is
the case on the 9-cycle hit path. Because the slot is given a cycle ahead, a
granted bank response is never displaced. It runs down the spine through one
AND-OR stage for each row into the port register.

Registers
~~~~~~~~~

``rmc_regs`` keeps the port handshake in the ``reg_clk`` domain and the
registers in the ``clk`` domain. The request crosses by a level that a two-stage
``rmc_sync`` carries into ``clk``, and the core's acknowledge crosses back the
same way. Address, write flag and the written CONTROL bits (0 and 15 to 8) are
held in ``reg_clk`` registers for the whole access, and the read value is held
in a ``clk`` register from the core's access until the next access, so both
cross as qualified data.

The handshake follows these rules:

- ``reg_ack`` is a ``reg_clk`` register. It rises with the read value captured
  into ``reg_rdata`` and stays high until ``reg_req`` is seen low.
- The internal request is withdrawn as soon as the core's acknowledge is seen.
- The core makes the access once for each request and keeps its acknowledge
  high until the request falls. The read value therefore does not change from
  the access until the ``reg_clk`` side has loaded it.
- The core makes an access and raises its acknowledge only while ``rst_n``
  is high (see Reset domains).
- A new internal request starts only after the core's acknowledge has been
  seen low.
- The ``clk`` read data register and ``reg_rdata`` are not reset.

Each counter event (a bank response sent to a port, a link load request, a
fill for a bank) is registered once and then counted, so a counter lags its
events by two cycles. CONTROL is used by the route directly, since it lives in
the ``clk`` domain.

Bank
----

Lookup pipeline
~~~~~~~~~~~~~~~

Each bank has a tag read port and a tag write port (the 1R1W register files,
one per way, read in parallel with one address) and two data SRAM pairs
(pair = way[1], row = {set, way[0], sector}, each pair one sector wide). The
lookup pipeline takes one operation a cycle. Counted from the cycle R in which
a request is at the ``req`` port, a hit runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - cycle
     - stage
     - work
   * - R
     - input
     - The request is written into the input queue (8 entries, one for each
       credit).
   * - R+1
     - issue
     - The read port picks an operation, and its set addresses the tag
       SRAMs. A request leaves the input queue here.
   * - R+2
     - tag read
     - The tag SRAM outputs, with the tag write of the issue cycle applied,
       are registered, with the comparison of each fill tracking entry's
       line, set and sector against the operation's.
   * - R+3
     - decide
     - The tag write of the tag read cycle is applied. Hit check, join or
       allocation, the tag write. A hit addresses its data SRAM pair.
   * - R+4
     - data
     - The sector leaves the pair and is written into the response queue.
   * - R+5
     - output
     - The response queue's output register drives ``rsp_*``.

The register at the end of the tag read stage keeps the SRAM access and the
hit compare in separate cycles, which costs the bank one cycle of the hit
latency.

The read port takes, in order of priority:

1. a scrub read, while any peer's uncovered count is 8 or more,
2. a replay,
3. the head of the input queue (a load or an invalidation),
4. a scrub read.

After the initial sweep the scrubber always has a read to offer, so it takes
every cycle that no replay or request uses.

An invalidation leaves the input queue whenever the read port takes it. A load
leaves only while the free fill tracking entries outnumber the loads in the
tag read and decide stages, so every load that misses finds an entry, and no
lookup ever waits in the pipeline for one. ``req_credit`` pulses in the cycle
after a request leaves the input queue.

The tag read and decide stages advance together. The decide stage is held,
and the tag read stage with it, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - decide stage holds
     - held
   * - a lookup that missed, an invalidation that clears a way, or a scrub
       read that clears a way, while a fill is in the bank's fill stage
     - one cycle, for the install
   * - a hit on the data pair that the fill in the fill stage writes
     - one cycle
   * - a hit, while the response queue (4 entries) has no free place
     - until a place is free
   * - a miss or an invalidation, while the miss queue (4 entries) is full
     - until the queue has room

The first case is decided before the victim is known, so every lookup that
misses waits for a fill, whether or not it writes the tag. While held, the tag
read stage reads its set again, because the SRAMs keep read data for one cycle
only.

A lookup hits when a way's tag and source match, its epoch equals the current
epoch of its source (``epoch_value`` as registered in the bank, in the decide
cycle), and the sector is valid.

The decide stage decides what each operation does:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - operation
     - action
   * - load or replay, hit
     - Reads the data pair and responds.
   * - load, miss, a live entry of its sector waits for its fill and has a
       free target slot
     - Joins that entry as a secondary target.
   * - miss, line at the current epoch
     - Takes a free entry (a replay re-arms its own) with that way. No tag
       write.
   * - miss, line at an old epoch
     - Takes an entry and rewrites the way with the tag, source, current
       epoch and all sector valids clear.
   * - miss, line absent
     - Takes an entry and a victim way, which is written with the tag,
       source, current epoch and valids clear. With every way of the set
       held by live entries, the entry is flagged no-install and no way is
       written.
   * - load, uncached
     - Misses even when its sector is valid, never joins, and takes an entry
       of its own flagged no-install. No tag write.
   * - invalidation
     - Clears its sector's valid bit, with a masked write, in each way whose
       tag and source match and whose bit is set, at any epoch. Marks stale
       every live entry of its sector and the miss of that sector one stage
       behind it. Queues the release of its bypass slot. Where the sector is
       not valid it writes nothing.
   * - scrub read
     - Clears every valid bit of each way that holds a valid sector at an
       epoch other than the current epoch of its own source.

A replay never joins. A load whose sector's entry has had its fill or has no
free target slot is handled as a miss, so two entries can track one sector.
Both then use the line's way.

The decide stage acts on fill tracking as it stands in its own cycle. Only the
address comparisons are made at tag read and registered. The live, waiting
and no-install flags, the target count and the way of each entry are read in
the decide cycle, so an entry that is filled, joined, re-armed or freed in
between is seen as it now is. The one change that the registered comparisons
cannot see is an allocation made by the decide stage in the tag read cycle.
For the entry being allocated, the tag read stage takes the comparison from
the allocating operation's line, set and sector instead of the entry's stored
ones.

The victim is the lowest-numbered way, not held by a live entry, whose sector
valids are all clear. Failing that, it is the lowest-numbered such way that
holds valid sectors at an old epoch of its source. Failing that, it is the
first way not held by a live entry counting from a per-bank pointer, which
then moves to the way after the one chosen.

Tag write port and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag write port has three users, in this priority:

1. the initial sweep after reset (all four ways of one set a cycle),
2. a fill install (set the sector's valid bit, by the write mask),
3. the write of the decide stage (allocation, rewrite, invalidation clear or
   scrub clear).

A decide stage that would write in a cycle with a fill is held (see above).
Invalidation and scrub clears change only valid bits, by the write mask, and
never the tag, source or epoch.

A read returns the old contents of a row written at the same edge, so every
tag write not yet seen by a lookup is forwarded to it. The write made in the
issue cycle is applied as the SRAM outputs are registered, and the write made
in the tag read cycle is applied in the decide stage. A held decide stage keeps
its tag data in a register and applies each write of the cycles in which it
is held. The write of the previous cycle is kept with its way enables already
matched against the sets of both stages, so the merge in the decide stage
costs one multiplexer.

Data SRAMs
~~~~~~~~~~

A fill writes both SRAMs of its pair in the cycle after it reaches the bank,
the cycle of its install. A hit that needs the same pair in that cycle waits
one cycle, and a hit in the other pair goes ahead. Because the data write is
never later than the install, a lookup that sees a valid bit always reads the
new data.

Fill tracking
~~~~~~~~~~~~~

``rmc_mshr`` has ``MSHR_ENTRIES`` entries (24). Each entry holds:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - field
     - meaning
   * - live
     - Set at allocation. Cleared by a fill that finds no secondary target,
       else when the last replay leaves the decide stage without re-arming
       the entry.
   * - waiting
     - A link request is outstanding. Set at allocation and at a re-arm,
       cleared by the fill.
   * - line, sector
     - Source, tag and set of the line, and the sector.
   * - way
     - The way that the fill installs into.
   * - targets
     - Up to three secondary targets (channel, ID) and their count.
   * - stale
     - The fill must not install.
   * - no-install
     - Uncached load, or no way free. The fill never installs, and the entry
       holds no way.

The primary requester is not kept in the entry. Its channel and ID travel
with the miss into the link tag, and the top answers it from the fill's tag.

An entry is marked stale by:

- an acquire pulse for its source, while it is live,
- an invalidation of its sector, while it is live.

Allocation writes the epoch current in the decide cycle. The entry is
allocated already stale when an advance of its source came in any cycle from
the tag read to the allocation (replays included), or when an invalidation of
its sector committed in the decide stage while the miss was one stage behind
it. A read in the cycle of an advance pulse counts as having seen the old
epoch. The mark is needed because a miss of an absent sector in a line at the
current epoch writes no tag, so without it the fill could install under an
epoch that the acquire has retired.

When a fill arrives, the top answers the primary requester from the fill bus.
The bank installs the fill (data and valid bit) unless the entry is stale or
no-install, an advance of its source comes in the install's cycle, or an
invalidation of its sector is in the decide stage in that cycle, committed or
not. An install therefore sees every mark made in its own cycle.

The secondary targets are then replayed through the lookup pipeline, one at a
time for each entry, the next once the previous has left the decide stage.
A replay is always a cached lookup, also for a target that joined an uncached
entry. A replay that hits responds. A replay that misses re-arms its own
entry. It becomes the new primary, its way and its stale and no-install flags
are set afresh as at an allocation, and a new miss is queued, while the
targets still waiting stay with the entry. Replays therefore never need a
free entry. A re-arm clears the no-install flag of an uncached entry unless
the line is absent and every way of the set is held by other entries, so the
new fill can install.

An entry whose targets are being replayed stays live, and keeps its way, until
its last replay has left the decide stage without re-arming it. It is free
from the next cycle.

A target that joins an entry in the cycle of that entry's fill is kept and
replayed. The pipeline does not produce that case, because a lookup that
misses is held while a fill is installed and sees the install, or its
absence, one cycle later.

Miss stream
~~~~~~~~~~~

The decide stage writes each miss and each release into the bank's miss queue
(four entries, the last of them the output register) in the order in which
the operations commit. An entry carries the line and the requester, so the
top needs nothing from fill tracking. The head is offered on ``miss_*``. A
re-armed entry queues a new miss behind what is already waiting.

Scrubber
~~~~~~~~

After reset the scrubber first clears every tag entry, one set of all four
ways a cycle for 32 cycles, and raises ``scrub_ready`` in the cycle after.
Requests are refused until every bank has done so.

It then reads the sets in turn through the read port and clears every way
whose epoch differs from the current epoch of its source. A pass is the reads
of sets 0 to 31 and starts when the read of set 0 leaves the decide stage.
For each peer the bank keeps two counts, the advances since the start of the
current pass and the advances not covered (``scrub_uncovered``). An advance
increments both. When a pass ends, the uncovered count takes the value of
the first, which restarts at zero as the next pass starts. Both saturate at
15. An advance shows in ``scrub_uncovered`` 2 cycles after its pulse at the
bank's port.

While any peer's uncovered count is 8 or more, scrub reads take the read port
ahead of replays and requests. A pass then issues one read a cycle and
finishes within 32 cycles plus the cycles in which it is held, one for each
install that meets a clearing read and any wait of a hit ahead of it for the
response queue. With 24 entries and the response queue draining, that is
about 60 cycles.

Epoch wrap invariant
~~~~~~~~~~~~~~~~~~~~

A valid sector is installed only by a fill whose entry saw no advance of its
source from the tag read to the install. The line's epoch therefore equals
the current epoch at the install. The sector would hit again falsely only if
its source made 16 more advances before a scrubber cleared it.

A completed pass that started after the first of those advances clears the
sector, so while the sector survives every advance since its install is
uncovered. Its age in advances is at most the uncovered count, which must stay
at 15 or below. The guard holds an acquire while the count plus the acquires
on their way reaches 14, which keeps one count in reserve for the lag between
the bank's registered count and the top's view of it. The protocol models
(:doc:`protocol_model`) run with 2-bit epochs and a guard of 2, the same
margin below the wrap. Both also pass with a guard of 3, so with the stale
mark at allocation the reserve is not needed, and it is kept.

The priority threshold of 8 leaves six advances between priority and the
guard. A count reaches 8 when passes are not completing from idle slots, and
also when they are, because the guard allows eight acquires of one peer within
one pass of 32 cycles. When all eight land during one pass, scrub reads take
the read port for the rest of that pass and the whole of the next, because
the advances made during a pass become the uncovered count when it ends.
Requests and replays of the bank then wait at issue for 32 to about 64 cycles,
longer when installs hold clearing reads.

At priority the current pass ends within about 60 cycles and the next one,
which covers every advance so far, within another 60. A peer that makes no
more than six acquires in 120 cycles is therefore never held, and a lower
threshold would take lookup slots under ordinary acquire rates.

Ordering rules
--------------

These rules together give the ordering in :doc:`interface`:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule
     - reason
   * - Invalidations travel with loads through the route and the bank input
       queue, and a bank releases a bypass slot into its own miss stream after
       the invalidation has passed the decide stage.
     - Requests to one sector reach the link in the bank's order, so a load
       accepted after a store sees that store or a later one.
   * - A channel's head is held while the other channel's buffer holds an
       older store, atomic or acquire, and a store or atomic head while it
       holds any older request. Order across channels is acceptance order,
       channel 0 first within a cycle.
     - A store that waits for a bypass slot, or an acquire held by the
       guard, would otherwise be passed by a later load of the other channel,
       which would hit the old copy. A store would otherwise pass an older
       load of its sector that waits behind another request, and clear the
       copy that the load should hit.
   * - An acquire marks stale every miss of its source between the tag read
       and the allocation of its entry, replays included.
     - Acquires landing while a miss waits would leave its entry clean, and
       its fill would install a sector under an epoch that later comes round
       again.
   * - An invalidation marks stale every live entry of its sector and the
       miss of its sector one stage behind it. An install sees a mark made in
       its own cycle.
     - A fill requested before a store must not install after it.
   * - A replay that misses re-arms its own entry.
     - Replays need no free entry, so full fill tracking cannot stop the
       bank.
   * - A load enters the pipeline only while the free entries outnumber the
       loads in it, and a lookup that misses is held while a fill is
       installed.
     - No lookup waits in the pipeline for an entry, so none can hold back
       the replay that would free one, and no lookup joins an entry in the
       cycle of its fill.
   * - A full miss queue holds the decide stage.
     - Misses and releases keep the order of commit and are never dropped.
   * - A store's request and a load's first miss keep acceptance order among
       the requests to their sector. A replayed load that misses again sends
       a new request, which can follow a younger store.
     - The replayed load then returns that store's version or a later one,
       which its window allows.
   * - No request accepted after an acquire reaches a bank before the
       acquire's pulse.
     - Loads after an acquire compare against the new epoch.
   * - The testbench starts a load's window at the latest of its channel's
       last acquire for the peer, any acquire for the peer acknowledged on
       either channel before the load was accepted, and the last store to the
       sector accepted before it.
     - An acquire on the other channel that is not yet acknowledged need not
       be seen, and the checker must not accept stale data after one that
       is.

Reset domains
-------------

``rst_n``
~~~~~~~~~

``rst_n`` resets the core, the link interface and the registers. Its
``rmc_reset_sync`` sits at the middle of the spine and asserts its output as
soon as ``rst_n`` falls. That output forces ``sm_req0_ready``,
``sm_req1_ready``, ``sm_rsp0_valid``, ``sm_rsp1_valid`` and ``link_req_valid``
low through a gate after their registers, so nothing is accepted or sent from
the asserting edge on. Every other ``clk`` flop, in the top and in the banks,
resets synchronously from the synchronized reset, which drives the banks'
``rst_n`` directly. After the release, the banks sweep their tags and raise
``scrub_ready``. The top registers the eight ``scrub_ready`` bits, and the
ports' ``ready`` rises from the 37th rising edge of ``clk`` after ``rst_n``
rises.

The register port's handshake is not reset by ``rst_n`` on either clock, so
``rst_n`` never withdraws an acknowledge. An acknowledge already given stays
high until ``reg_req`` falls. The core makes an access and raises its
acknowledge only while its synchronized reset is high: ``core_access`` takes
``rst_n``, and ``core_ack_q`` takes ``core_request && (core_ack_q ||
rst_n)``, so an acknowledge raised before the reset stays high through it
and none rises during it. An access whose request reaches the core while the
core is in reset therefore waits, and is made once in the first cycle after
the synchronized reset rises, against the registers' reset values. Its
acknowledge crosses to ``reg_clk`` as usual, which puts ``reg_ack`` at most
4 ``clk`` and 4 ``reg_clk`` cycles after ``rst_n`` rises. The ``clk`` read
data register is not reset, so the data of an acknowledge that is still high
does not change.

``reg_rst_n``
~~~~~~~~~~~~~

``reg_rst_n`` resets only the register port's handshake, through its own
synchronizer on each clock: ``u_register_reset`` on ``reg_clk`` and
``u_handshake_reset`` on ``clk``. The first forces ``reg_ack`` low from the
asserting edge and clears the internal request, and the second clears the
request's synchronizer and the core's acknowledge. After the release, the
``reg_clk`` side starts a new access only once it has seen that acknowledge
low, so an old acknowledge can never complete a new access.

Test mode
~~~~~~~~~

``test_mode`` bypasses the three reset synchronizers, so the resets follow
their pins directly during scan.

Latency and throughput
----------------------

The hit path, counted from the request's transfer at the SM port (cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - where the request or its response is
   * - 1
     - SM port request buffer, dispatch decision
   * - 2
     - bank route register, driving the bank's ``req_*``
   * - 3
     - bank input queue, issue (tag SRAM address)
   * - 4
     - tag read register
   * - 5
     - decide stage (data SRAM address)
   * - 6
     - data SRAM, written into the response queue's output register
   * - 7
     - bank ``rsp_*``, taken into the spine hold register, slot granted
   * - 8
     - spine hold register, merged down the spine into the port register
   * - 9
     - port register, ``sm_rspN_valid``

The uncontended hit latency is 9 cycles in every bank, four in the top and
five in the bank, which is the bound. It assumes that no bank gives its
scrubber priority (see `Epoch wrap invariant`_). No register can be added on
the request or response paths.

The fill path, counted from ``link_fill_valid`` (cycle 0): cycle 1 is the north
fill register, cycle 2 the mid-height register, and cycle 3 the port register.
The fill latency is 3 cycles against 7. The install is in cycle 2 in banks of
rows 2 and 3 and in cycle 3 in banks of rows 0 and 1.

Two sector hits a cycle need the two channels to name different banks in each
cycle. Each bank does one lookup a cycle, each bank's credit loop is shorter
than its eight credits, and each channel's merge grants one bank response a
cycle. One fill a cycle needs the north band to take a fill every cycle, which
it always does, and one response slot for each, which link responses take
first. In a mixed workload the other channel's slot carries the hits. The
testbench's workload run measures 2.0 hits and 1.0 fills a cycle, and
latencies of 9 and 3 cycles.

Sizes
-----

Bank area
~~~~~~~~~

The bank outline is derived from the first synthesis of the full bank, whose
run record is "Bank synthesis and the size of fill tracking". Fill tracking
costs about 300 cells an entry, so the planned 22,000 cells would need about
40 entries. ``MSHR_ENTRIES`` = 24 is the nearest size in the allowed range of
8 to 24.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - count
     - area (um2)
   * - ``fakeram_256x128``, 16.72 x 84.00 um
     - 4
     - 5,618
   * - ``fakeregfile_32x46``, 6.08 x 16.80 um
     - 4
     - 409
   * - standard cells of the synthesized netlist, ``MSHR_ENTRIES`` = 24
       (logic cells counted without buffers and ties)
     - 16,686
     - 2,296
   * - total
     -
     - 8,322
   * - core at 54% utilization
     -
     - 15,411

The core width is set by the row of data SRAMs. Four SRAMs of 16.72 um, two
channels of 20 um and a strip of 16 um on the pin side give 122.88 um, which
is 122.90 um on the site grid. The height is then 15,411 / 122.90 = 125.39 um,
or 125.55 um on the row grid. With a margin of 1.08 um on every side the bank
is 125.06 x 127.71 um. Placement and its repairs bring the utilization to
57.4%, and the clock tree and hold buffers to 59.8% at sign-off, with 22,790
cells (run records "Bank placement at full size" and "Bank clock tree,
routing and sign-off").

Spine width
~~~~~~~~~~~

The spine is sized by the wires that cross mid-height, between bank rows 1
and 2:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bus
     - wires
   * - bank responses, two channels (valid, ID, data)
     - 530
   * - bypass payload (opcode, address, mask, data, channel, ID, slot)
     - 352
   * - fill bus (valid, tag, data)
     - 275
   * - request buses, two, with a valid and select for each northern bank
     - 128
   * - miss bus (offer, bank)
     - 59
   * - epochs and advance pulses
     - 40
   * - credits, grants, occupancy, sweep, maximum uncovered counts, scan
     - 94
   * - total
     - 1,478

These run vertically on M5 (pitch 0.048 um) and M7 (pitch 0.064 um), 36.5
tracks an um together. With 70% of the tracks free of power, clock and local
wiring, the spine needs 1,478 / (0.7 x 36.5) = 58 um, so it is 60.05 um wide.
M7 over the banks is free of bank wiring and takes the
fill and payload buses where the spine is crowded.

Die size
~~~~~~~~

Banks are placed on a grid of 0.432 um in x and 0.192 um in y, so that the
pins of both orientations meet the top's M4 and M6 tracks. Each bank
therefore takes 125.28 x 127.87 um of the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - width
     - um
   * - two bank columns, 125.28 um each
     - 250.56
   * - spine
     - 60.05
   * - core margin, both sides
     - 4.32
   * - total
     - 314.93

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - height
     - um
   * - south band (SM ports, route, epochs, registers, clock root)
     - 48.00
   * - four bank rows, 127.87 um each
     - 511.49
   * - three channels between rows, 9.98 um each
     - 29.95
   * - north band (link ports, bypass table, link request and fill)
     - 40.00
   * - core margin, both sides
     - 4.32
   * - rounding to the row grid
     - 0.20
   * - total
     - 633.96

The die is 314.93 x 633.96 um, about twice as tall as wide. Between bank
outlines the plain channels are 10.15 um and the spine 60.26 um. The 1,230
pins of the south edge take about 160 um at four tracks a pin, alternating M5
and M7, and the 634 link pins take about 80 um of the north edge the same
way.

Link credits
~~~~~~~~~~~~

A credit spent by a request in cycle t returns to use in cycle t+d+2, where d
is the link layer's delay from receiving the request to pulsing its credit.
One request a cycle then needs ``LINK_CREDITS`` >= d + 2, so the 32 credits
cover a link layer that returns each credit within 30 cycles (30 ns), which
includes the 500 ps port budgets on both ends.

Floorplan
---------

The south band holds the SM ports, the route, the epoch unit, the response
port registers, the register port and the clock root. The north band holds
the link ports, the bypass table, and the link request and fill registers.
Between them four rows of two banks stand on either side of the spine, banks
0 to 3 in the west column from south to north and banks 4 to 7 in the east
column likewise. Rows are separated by plain channels of 10.15 um. Standard
cell rows stop 4.32 um beside a bank and 5.4 um above and below it, so the
channels are left to wires. The core reset synchronizer sits at the middle of
the spine, as far from the north ports as from the south ones, because it
gates outputs on both edges.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - ports
     - layers
   * - south
     - ``sm_req0_*``, ``sm_rsp0_*`` west of the centre, ``clk`` and
       ``rst_n`` at the centre, ``sm_rsp1_*``, ``sm_req1_*`` east of it
     - M5 and M7 (``clk`` and ``rst_n`` on M5)
   * - north
     - ``link_req_*`` west of the centre, ``link_fill_*`` east of it
     - M5 and M7
   * - west, within the south band
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - M4 and M6
   * - east, within the south band
     - ``scan_*``, ``test_mode``
     - M4 and M6

West banks are placed R0 and east banks MY, so every bank's pins face the
spine. The bank's 728 signal pins are on its east edge (in its own frame) on
M4 and M6. The data buses (``fill_data`` and ``rsp_data``) sit beside the data
SRAMs, the control ports below them beside the tag SRAMs, and ``clk`` at
mid-height on M6.

Inside the bank, the four data SRAMs stand in one row along the north edge of
the core. The two SRAMs of each pair face each other across a channel of
20 um of standard cells, the western one placed MY and the eastern one R0, so
that each pin edge has 10 um of cells in front of it and the pair's read and
write logic lies between them. A strip of 16 um on the pin side completes the
width. The four tag SRAMs stand in one row in the middle of the south band,
in two back-to-back pairs with a channel of 20 um between the pairs, so that
every pin edge faces open rows. No SRAM pin edge faces another macro or the
bank edge.

Clocking
--------

``clk`` enters at the south center. The top tree runs a balanced trunk up the
spine to the center of the bank array and then an H-tree to the eight
partition clock pins, so all eight see the same arrival. Each partition is
built to one internal insertion from its pin, so the single netlist serves
every position. The top's own flops, the port registers near the root among
them, are delayed by the top tree to the total that bank flops see, so
spine-to-bank paths close hold without instance-specific fixes.

All figures are at SS with the late derate:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - budget
     - value
     - spread
   * - top, clock pin to each partition clock pin
     - 325 ps
     - 10 ps
   * - partition, clock pin to every flop and SRAM clock pin
     - 220 ps
     - 15 ps
   * - top flops, clock pin to clock pin
     - 545 ps
     - 20 ps
   * - insertion, block pin to any sink
     - at most 557.5 ps
     - limit 595 ps
   * - skew over both levels, late arrivals
     - at most 25 ps
     -
   * - skew over both levels, with early derate on the uncommon part
     - about 64 ps
     - limit 100 ps

Bank sinks arrive between 532.5 and 557.5 ps and top flops between 535 and
555 ps, so the late-basis skew is 25 ps. The trunk ends at about 128 ps, and
below it some 420 ps of a bank sink's path is not shared with a sink in the
other half. The early derate on that part brings the skew to about
64 ps.

As built, the bank's tree reaches its sinks at a mean of 220.6 ps after
routing, between 215.9 and 226.7 ps, and sign-off of the bank reads a latency
of 219.7 ps and a skew of 11.0 ps (run record "Bank clock tree, routing and
sign-off"). The top's tree and the arrivals over both levels are recorded
with the top's layout runs.

The partition's insertion from its pin depends on the edge at the pin: timed
flat, a bank's flops and SRAMs saw the clock 209.6 to 220.6 ps after its first
cells behind a pin slew of 23 ps, 214.0 to 225.0 ps behind 35 ps and 216.5 to
227.5 ps behind 44 ps. So every partition pin is driven by the same buffer
beside it, ``BUFx2_ASAP7_75t_L``, whose edge (about 35 ps) puts the
partition's insertion near the middle of its window and hardly depends on the
edge at the buffer's input. The top tree balances the eight pins ahead of
these buffers (run record "Top clock at the partition pins"). Only the last
trim may slow a pin's buffer to its RVT flavour, as described below, and in
the closing run of release 1.2 every pin buffer kept its flavour.

Every clock wire of the top is drawn at its layer's minimum width. Up to
release 1.1 the trunk climbed the spine on M7 in three spans of about 100 um
drawn 0.16 um wide. Sign-off's extraction uses the platform's extraction
rules, which hold one width a layer, and read those wires at the minimum
width, five times as resistive: its clock reached the banks some 40 ps and
the top flops some 30 ps later than the flow's extraction of the same layout
read, and the plan's windows held on the flow's extraction alone (run record
"Flat timing of the closing run"). The trunk now has four inverters between
the root driver and the H-tree, in five spans of about 58 um at the minimum
width, where the wire adds little to each inverter's delay.

The top's flow extracts its filled and final layouts with OpenROAD, as
sign-off does, because the router's own extraction read the clock nets up to
17% lighter and the clock 8 to 11 ps earlier than sign-off on the same
layout. On that extraction the eight pins of one layout lay at 329 to
341 ps before the last trim (trial 23), wider apart than their window. The
trim first moves each half of the H-tree, each row and the pads ahead of
each pin by their threshold flavour, to bring each group's mean to its
target, and then changes the H-tree's cells below the trunk, the pads and
the pin buffers one at a time, each to the flavour that brings the farthest
pin nearest, while any pin is more than 3.5 ps off. A pin buffer may only
slow to RVT, whose slower edge lengthens the bank's insertion from its pin
by up to about 2.5 ps, so the flat check judges the bank's latency in place
as well as its pin. The windows moved with the tree: the bank pins to 325 ps
and the top flops, 220 ps later, to 545 ps, which keeps the partition's port
budgets in its pin frame as they were. With 320 ps the trim ran out of
faster flavours on the south half and left a pin behind its pad 1 ps late.
With 330 ps the link outputs of that layout missed flat setup by 2.3 ps.
The 5 ps of later clock accounts for only about 0.5 ps of that, and the rest
is the repair's result on that layout, but 325 ps gave a layout that meets
every rule (trials 26, 27 and 29).
A column along
the trunk without M3 and M5 capacity keeps it on M7, since the global router
once took 90 um of it onto M5 (run record "Top: flat setup at the link
outputs"). The run record "Top: a clock tree that both extractions read
alike" gives the trials.

The top's flops hang from the trunk: the clock gates from its last inverter
but one and the free flops from its end, each through a branch of one
inverter or two, so that every flop sees the clock upright, and pads bring
each group to 545 ps. A top flop and a bank flop therefore share the clock
path only up to the trunk, and the derates on the rest (about 420 ps each,
and 445 ps for a gated top flop) cost about 45 ps on spine-to-bank and port
paths.
Hanging the top flops from the H-tree's pair stage of their own half would
share more of the path with the banks of that half, but the top flops of the
two halves then share only the trunk, and the top's many paths between the
halves lose what the banks gain. Tried three times (trials 16, 17 and 19 of
that record), the top's repair stalled at the core reset's paths to
``link_req_valid`` and to the bank resets, and setup after routing read
-61.5 to -102.6 ps against the flow's tighter output budgets (below), against
-10.5 ps with the top flops on the trunk (trial 21).

Timed flat, the top's port budgets count from the register nearest the mean
arrival over both levels, a bank flop, whose clock path leaves that of the
gated top flops at ``clk_trunk_3``. Read early and with credit above that
point, it leaves an output the derates on some 422 ps of launch path and
387 ps of reference path (21.1 and 19.3 ps). Sign-off's timing of the top
alone reads its own reference late and with no credit: in the closing run of
commit bd47be9 every SM and link output reads 71.5 to 77.9 ps more there than
flat, at the worst outputs 40.5 ps of derates and 37.2 ps of reference
arrival (31.5 ps of early and late wire load below ``clk_trunk_3``).

The flow's timer reads the reference as flat timing does, from a top flop
(``g_bank[0].u_rsp_hold.held_data[10]``) that shares the port registers' path
down to ``clk_gate_root_1``. After extraction it read the outputs at most
19.0 ps (link) and 24.9 ps (SM) above flat. At the last setup repair on
estimates, on the global routes of the clock tree stage, the worst link
output read a further 54.7 ps higher, 49.2 ps of it in the last two buffers
before the pin. Slacks and their parts in that run, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 12 18 18

   * - output
     - top alone
     - flat
     - derates
     - flow over flat
     - estimate over final
   * - ``link_req_mask[26]``
     - 109.9
     - 32.3
     - 40.5
     - 19.0
     - 54.7
   * - ``link_req_wdata[158]``
     - 121.1
     - 43.5
     - 40.5
     - 19.0
     - 29.7
   * - ``sm_rsp1_data[32]``
     - 166.0
     - 88.3
     - 40.5
     - 24.9
     - -1.9
   * - ``sm_rsp0_data[251]``
     - 167.8
     - 90.2
     - 40.5
     - 24.9
     - 25.2

The flow must therefore hold the outputs by the flow's excess over flat and
the estimate's excess together, 73.7 ps at ``link_req_mask[26]`` and 70.8 ps
at the SM outputs, with a guard for the 4.1 to 5.4 ps by which a stage's
database read again differs from its own figures. The flow holds the SM and
link output budgets 80 ps tighter than its SDC from placement to the last
repair, and sign-off and the timing views read the SDC as it is. This holds
while the flow's reference launches no output. On the final layout the
constraints choose ``g_merge[1].u_rsp_merge.sm_rsp_data[100]``, and the
outputs of its group then read up to 77 ps above flat, so flat setup at the
outputs is judged on both extractions in every closing run. The core reset's
maximum-delay paths from ``rst_n`` to the same outputs have no clock path,
and their estimate read 3.4 ps under the extraction, so the flow keeps only
25 ps of the margin on them. Bounding every
SM and link port register to the band along its own edge, which would take
the route to the port onto the register's D path, was tried at placement and
not adopted: the top's setup there read -189.5 ps against -32.8 ps, since the
output registers' D paths and the core reset's gating of ``link_req_valid``
took the route (trial 15 of the record above).

The port budgets count from the mean clock arrival at the port registers,
545 ps at SS for the top. The partition's port budgets follow from the same
figures. They are given here in the frame of the partition's clock pin, which
sees the edge at 0 ps while its registers see it at 220 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition ports, clock pin frame
     - max
     - min
   * - inputs (driven by top registers)
     - 600 ps
     - 200 ps
   * - outputs (captured by top registers)
     - 500 ps
     - -180 ps

A top register launches at 220 ps in that frame (545 ps less 325 ps), and its
clock-to-output with the spine route to the farthest row takes up to about
340 ps, which gives the input maximum. The input minimum allows for the spreads
of both trees and the shortest route. Outputs must reach the pin by 500 ps,
which leaves the top 690 ps down the spine to its capture registers at 220 ps
in the next cycle, less the uncertainty. The output minimum is those capture
registers at 220 ps less the shortest route. The partition's constraints move
these figures by its 220 ps insertion into the frame of its port registers,
from which sign-off counts.

These figures are at SS, where the top flops see the edge 220 ps after the
bank pins. At FF both trees are shorter and a top register launches only
about 115 ps after the pin, so the pin-frame table does not hold there. The
contract is the port-register frame of :doc:`budgets`, which the partition's
constraints hold and sign-off counts from the mean arrival at the port
registers at each corner. Counted with the top's window, the derates and the
hold uncertainty, a top capture register beside the pin needs a bank output
no earlier than about 250 ps after the pin edge at SS, and the top has about
640 ps for the setup of such a path rather than 690 ps. Every bank output
comes straight from a register, but at the corners of both windows its
clock-to-output does not clear that need by itself: a bank register at the
early edge of its window, behind a pin at the early edge of its own, and a
top register at the late edge of the top's window leave hold some 15 ps
short at SS before the route. The partition's constraints keep an output
minimum of 0 in the port-register frame, and hold on these paths is closed
in the top, whose hold repair times the bank outputs from the partition's
views at each corner, so the one partition netlist serves every position.
Flat timing checks hold on them at SS and FF.

``reg_clk`` has its own tree from the west edge, with an insertion of at
most 200 ps and its flops within 20 ps. It is asynchronous to ``clk``, every
crossing goes through the register port's synchronizers and held data, and
its port budgets (2.25 ns of its 5 ns period) count from the mean arrival at
its own registers, so its insertion only has to stay well inside the
specification's 595 ps. The placer puts the register port's 47 flops in the
spine beside the south rows of banks, but took the two flops of its reset
synchronizer to the middle of the spine, beside the core reset's, some
160 um further north: in release 1.1 they came last on the tree, at
200.5 ps on sign-off's extraction. The flow now sets them beside the mean
place of the other ``reg_clk`` flops after global placement, and flat timing
checks this plan figure (``flat_reg_clk_ps``). Bounding all 49 flops to a
region at the west end of the south band, beside the port's pins, brought
the tree to about 92 ps but moved the whole placement, and the top's setup
after routing with it.

The uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% early
and late on cells and nets, and 10% on the SRAMs, whose views are typical
only.

Power
-----

Partitions use M1 to M6, with their supply pins on M6. The top routes signals
up to M7 and builds its mesh on M8 and M9, joined to the partitions' M6 pins
through M7. The top is fed from bump positions on M9 at 50 um a rail.

Static IR drop is 3% a rail in total, shared as 1.0% inside a bank and 2.0% at
the top, because the two drops add at a bank's cells. Macro power is taken as
3.0 mW for each ``fakeram_256x128`` and 0.8 mW for each ``fakeregfile_32x46``,
15.2 mW a bank. With the cells estimated at about 10 mW a bank and 30 mW for
the top, the block draws about 230 mW, about 1.15 W/mm2 over its 0.20 mm2. The
bank's share is carried by an M1 to M6 grid over its 15,970 um2 and the top's
by the M8 and M9 mesh between bumps 50 um apart. In the drop analysis of the
routed bank, whose SRAMs take their internal power from Liberty, the bank
draws 52.3 mW and drops 0.80% on VDD and 0.81% on VSS. Power figures are
estimates until the workload runs on the routed netlist.

Test
----

Every flop is a scan flop except the reset synchronizer stages. ASAP7 scan
flops have no asynchronous reset, so every flop but those stages resets
synchronously. Chains are stitched by location, each within one clock domain,
and none ends on a synchronizer's first stage. Chain k (0 to 7) runs through
bank k and then through a segment of 629 top ``clk`` flops to ``scan_out[k]``,
chain 8 through the other 5,113 top ``clk`` flops and chain 9 through the
``reg_clk`` flops. The segments make the nine ``clk`` chains equal, because
the longest sets the shift cycles of every pattern. They follow the bank's
``scan_out`` rather than lead to its ``scan_in``, so that every input pin of a
bank keeps its net from synthesis. Clock gates are ``ICGx*`` cells behind ``rmc_clock_gate``,
with ``SE`` on ``scan_en``. In scan shift both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

Spare cells
-----------

Both levels hold spare cells in their base layers, so that a functional
change after tape-out needs new metal and via layers only. Spares stand in
clusters of one mix, drawn from the cells that the netlists use most:

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - kind
     - cell
     - count
     - serves
   * - ``nand2``
     - ``NAND2xp5_ASAP7_75t_R``
     - 3
     - AND and OR terms, with the inverters
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_R``
     - 3
     - the same, and a synchronous reset ahead of a spare flop
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 3
     - the scan flops' inverted output, polarity
   * - ``oai22``, ``aoi22``
     - ``OAI22xp33``, ``AOI22xp33`` (RVT)
     - 3, 2
     - two-way selects, the netlists' most used complex gates
   * - ``aoi21``, ``oai21``
     - ``AOI21xp33``, ``OAI21xp33`` (RVT)
     - 1 each
     - enables and holds
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - a compare or a parity term
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4f`` (RVT)
     - 1 each
     - repeaters of the sizes that the repair uses, on a long ECO net
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - 1 each
     - constants that a change needs
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2 to 8 by region
     - a register of the RTL's usual kind, reset through a spare gate
   * - ``async``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - 1, register port clusters only
     - a synchronizer stage with an asynchronous clear

Every RTL register but the three reset synchronizers' stages resets
synchronously and maps to the scan flop, so the clusters' flops are scan
flops, and a reset is built from a spare ``nor2`` or ``nand2`` ahead of D.
The reset synchronizers are the only flops with an asynchronous clear, and
all three are in the top, so only the top's register port clusters carry that
kind. Each cluster has its own ``TIELOx1`` that ties every gate input and
every flop's D, and the register port clusters a ``TIEHIx1`` that holds the
asynchronous flop's clear and set inactive. No spare input floats, and no
spare output has a load. At SS a spare drives a wire of about 40 um from an
xp33 gate, 75 um from ``NAND2xp5``, 110 um from ``INVx1`` and 170 um from
``BUFx4f`` before its slew reaches the limit of 320 ps, so a longer ECO net
takes a spare repeater.

The spare flops are clocked. Each stands on its cluster's clock like the
registers around it, and the scan stitch takes it into the chain where it
stands. A flop with no clock would fail the timer's unclocked check, and a
later ECO that uses a clocked spare flop changes only its D and QN nets: the
clock tree, the chain order and the chains' lengths stay as built. QN is the
flop's only output, so the ECO takes the inversion into its logic or adds a
spare ``inv``, and QN keeps driving the next scan input as well. A spare flop
can serve the other clock only by moving its clock pin to a leaf net of that
tree. The ECO then joins its chain's neighbours around it and inserts it at
the nearest link of a chain of the new clock, which changes each chain by one
flop against the balance limit of 10% over the mean, and the clock plan's
windows are judged again. The asynchronous flops are clocked too, and are not
in a chain, like the synchronizers that they would join.

Instances are named ``spare_<region>_<k>_<kind>_<i>`` (flops
``spare_<region>_<k>_flop_<i>`` and ``spare_<region>_<k>_async_<i>``), and
the ties ``spare_<region>_<k>_tie_lo`` and ``spare_<region>_<k>_tie_hi``,
which drive the nets ``spare_<region>_<k>_low`` and ``spare_<region>_<k>_high``
(a Verilog module has one name space for cells and nets). An ECO script and
the ``frozen`` check find them by the pattern ``spare_*``.

Each level's placement stage places the clusters after global placement, in
rows of about 4.5 um: over a region's logic at the k-means centres of its
named registers, beside a group of ports, or at equal steps up the top's
spine. The first legalization sets them among the cells around them, and
they are then FIXED. The gates, the ties and the tie nets are marked
don't-touch, so that no repair resizes, buffers or removes them. The flops
are left free of that mark, because the clock tree builder must connect them,
and stay FIXED. Each stage's log lists the spares by cell and placement
status, and ``make check-spares`` checks the inventory of both final layouts
(count by cell and region, ties, unloaded outputs, clocks, chains, FIXED).

Bank
~~~~

The bank's core is sized from the synthesized netlist at the partition
utilization of 54% (see Bank area), so spares placed later do not move its
outline. They are counted against what that 54% leaves at the present
outline, so that the utilization with spares counted still meets the
specification. The core of 122.90 x 125.55 um (15,429.6 um2) holds
8,322.1 um2 of cells and SRAMs at the floorplan, 53.94%. At 54% it holds
8,332.0 um2, which leaves 9.9 um2. A cluster of two flops, the gate mix and
its tie is 154 sites or 2.25 um2, so the bank takes four clusters: 92 spare
cells, 8 flops among them, and 4 ties, 8.98 um2 in all, which brings the
floorplan's count to 53.99%. That is 0.55% of the bank's 16,678 logic cells,
a smaller share than the top's, because every bank spare is paid eight times.
A larger bank would take the die over its goal: one more row is 33.8 um2 and
takes the die from 15,971.9 to 16,005.7 um2.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - region
     - placed over the registers of
     - clusters
     - flops
   * - ``mshr``
     - fill tracking (``u_mshr``)
     - 2
     - 4
   * - ``lookup``
     - the lookup pipeline (``u_lookup``)
     - 2
     - 4

The bank's logic lies in the south band below its data SRAMs, and the four
clusters stand in its middle. The response queue and the fill staging
registers are farther than an xp33 gate reaches, so an ECO there takes a
spare repeater. The bank's chain takes the 8 spare flops and holds 4,487
flops.

Top
~~~

The top takes 18 clusters: 456 spare cells, 68 scan flops and 2
asynchronous flops among them, and 20 ties, 53.9 um2 in all. The spare cells
are 2.0% of the top's 22,900 logic cells, at the top of the usual 1 to 2%,
because the top holds the control logic that a change to the specification
most often reaches, and their area is nothing against the top's
200,000 um2. Thirteen clusters stand over the control logic, denser at the
register port and the bank route, one beside the register port's pins, and
four at equal steps up the spine, so that the spine's north part, which
holds few registers, has spares too.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 20 14

   * - region
     - placed over
     - clusters
     - flops
     - clock
   * - ``regs``
     - the register port's registers (``u_regs``)
     - 2
     - 8 each, and 1 ``async`` each
     - ``reg_clk`` (``regs_0``), ``clk`` (``regs_1``)
   * - ``port``
     - the register port's pins on the west edge, 8 um inside the core
     - 1
     - none, and 8 more ``buf4``
     -
   * - ``route``
     - the bank route (``u_route``)
     - 3
     - 4 each
     - ``clk``
   * - ``link_tx``, ``link_rx``
     - link transmit and receive (``u_link_tx``, ``u_link_rx``)
     - 2, 1
     - 4 each
     - ``clk``
   * - ``sm``
     - the SM ports (``g_port[0]``, ``g_port[1]``)
     - 2
     - 4 each
     - ``clk``
   * - ``epoch``
     - the epochs (``u_epoch``)
     - 1
     - 4
     - ``clk``
   * - ``bypass``
     - the bypass table (``u_bypass``)
     - 2
     - 4 each
     - ``clk``
   * - ``spine``
     - equal steps up the core's centre line, 15 um to either side
     - 4
     - 2 each
     - ``clk``

The register port's inputs reach the spine over some 140 um, which is more
than a spare gate drives, so the ``port`` cluster holds nine ``BUFx4f`` for
new inputs such as unused write data bits. The ``reg_clk`` spares join
chain 9, and the ``clk`` spares the chains of their places. Chains 0 to 7
start with a bank's 4,487 flops, and the segments that follow them are sized
from that figure.

Releases 1.4 to 1.6
~~~~~~~~~~~~~~~~~~~

Release 1.4 added the per-peer cache enable (CONTROL[15:8]) to release 1.3's
routed top as an all-layer ECO. The register port holds the eight write data
bits inverted on ``reg_clk`` (``hold_peer_disable_q``), CONTROL keeps the
field inverted on ``clk`` (``peer_disable_q``, reset 0), the read-back puts
the enables into read data [15:8] on an access to CONTROL, and the bank
route clears a load's cached flag unless both the cache and the load's peer
are enabled. The field is inverted because the spare flops that carried it
in release 1.4 have no set. The spares could not take the gates within
reach of both the bank route and the register port, and four metal-only
attempts missed setup by 290 to 1373 ps (runs, "Top: release 1.4"), so the
ECO added 90 new cells and moved no cell of release 1.3. Its change map,
ECO stage, second constraints file and patch (``flow/rmc_top/eco_map.py``,
``flow/rmc_top/eco.tcl``, ``constraints/rmc_top_eco.sdc`` and
``eco/per_peer_enable.patch``) build it at commit b0d5f4b; its second
constraints file and patch are not part of the build from release 1.5 on.

Release 1.5 lays out the top again from its RTL, with the per-peer enable
and the fixes of findings D1 and D2 of :doc:`design_review`. The enables are
synthesized flops, which the register port's crossing exceptions cover by
name, and every spare cell of the top is unused again. The bank does not
change.

Release 1.6 adds the register access rule of the ``rst_n`` paragraph under
Reset domains (no access made or acknowledged while the core is in reset) to
release 1.5's routed top as an all-layer ECO of two new cells, and moves no
cell of release 1.5. The make rules build the base layout from the present
RTL with ``eco/core_reset_access.patch`` taken back, which gives release
1.5's synthesized netlist and final layout again.
``flow/rmc_top/eco_map_reset.py`` finds the access gate and the
acknowledge's next-state gate in the base's netlist by structure and writes
the change list: an AND2 that adds the synchronized reset to the request at
the access gate, and an AO21 in place of the request at the acknowledge's
gate, each fed from the nearest net of the reset's buffer tree. The ECO stage
(``flow/rmc_top/eco.tcl``) places and legalizes the cells with every other
cell locked, fills again and routes the nets that it touched. A new run of
the top from the present RTL was tried first and missed setup by 28.5 ps on
the link credit input (runs, "Top: release 1.6"), where release 1.5's layout
has +12.2 ps. No spare cell is used. The bank does not change.

Verification
------------

The protocol of acquires, fills, stores and scrubbing is model-checked before
the bank RTL is written, with one model of the messages and one of the bank
pipeline, described with their limits in :doc:`protocol_model`. The reference
model and the self-checking testbench are written from :doc:`interface`, not
from the RTL. Each finding of the design review has
its own test or run, listed in :doc:`design_review`.
