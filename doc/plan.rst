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
     - Request buffer with registered ``ready``, opcode decode, bank hash,
       acceptance order.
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
       guard, acknowledgement queues.
   * - ``rmc_link_tx``
     - north band
     - Miss stream grants, the request queue, credit counter and the
       ``link_req_*`` registers.
   * - ``rmc_link_rx``
     - north band
     - ``link_fill_*`` registers and the fill bus.
   * - ``rmc_rsp_merge`` (x2)
     - spine and south band
     - Response grants, the row-by-row merge of bank responses, the final
       merge with link responses and acknowledgements, the port registers.
   * - ``rmc_regs``
     - south band, west of the spine
     - Register port handshake, its crossing, and the registers.
   * - ``rmc_bank``
     - partition (x8)
     - Input queue, lookup pipeline, tag and data SRAMs, fill tracking
       (``rmc_mshr``), miss stream, response queue, scrubber.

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
dispatch, and registered, so a full buffer never drops a request. Each entry
carries a 2-bit acceptance stamp from a counter shared by the channels, which
is enough to tell which of the at most four buffered requests is older.
Within one cycle, channel 0 gets the older stamp.

Dispatch
~~~~~~~~

The bank route takes the head of each channel's buffer. A channel's requests
leave in order. The head of a channel is held while the other channel's buffer
holds an older store, atomic or acquire, so no request passes an older
ordering request of the other channel. Loads of the two channels can pass one
another. Each head then needs its own resource:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - head
     - dispatched when
   * - load
     - The route holds a credit of its bank. The load carries the CONTROL
       cache enable as ``req_uncached``.
   * - store, atomic
     - A bypass slot is free and the route holds a credit of its bank. The
       payload is written into the slot and the invalidation is sent in the
       same cycle.
   * - acquire
     - The wrap guard is open for its peer and its channel's acknowledgement
       queue has room. The epoch unit takes it.

When both heads need one bank, or both need the bypass table or the epoch
unit, the older goes first and the other waits a cycle. The route sends at
most one request a cycle to a bank, and its register drives the bank's
``req_*`` ports directly. Two request buses run up the spine, one for each
channel, and each bank takes its request from the bus that its select bit
names.

Bank credits start at ``BANK_CREDITS`` (8) after reset. A ``req_credit``
pulse is registered at the top and returns the credit in the next cycle. A
credit spent on a request at the bank port in cycle R can be spent again on a
request at the port in cycle R+5 (commit in R+2, the pulse in R+3, the top's
register in R+4), so eight credits keep a bank busy every cycle.

Bypass table
~~~~~~~~~~~~

The table has eight slots, each with the opcode, address, mask, write data,
channel and ID of one store or atomic. It takes one write a cycle from the
route over the payload bus. A slot is used from dispatch until the link
request of its store is sent, and is then free again. With no waiting, a slot
lives about 8 cycles (the invalidation through the bank, the miss stream grant
and the link request register), so eight slots keep up with one store a cycle,
the most that the link takes. Eight slots hold about 2,800 flops.

Epochs and the wrap guard
~~~~~~~~~~~~~~~~~~~~~~~~~

``rmc_epoch`` holds the current epoch of each peer. It takes at most one
acquire a cycle. Taking an acquire for peer p in cycle t increments p's epoch
at the end of t, so in cycle t+1 every bank sees the new ``epoch_value`` with
the ``epoch_advance[p]`` pulse. Requests accepted after the acquire leave the
route no earlier than cycle t+1 and reach the banks in t+2 or later. The
acknowledgement enters the acquire's channel queue (four entries) in cycle
t+1, when every bank holds the new epoch.

The guard is derived in `Epoch wrap invariant`_. The epoch unit holds an
acquire for peer p while the largest ``scrub_uncovered[p]`` over the banks,
plus the acquires for p that are on their way, is 14 or more. An acquire is on
its way from the cycle after it is taken until the counts that the guard sees
include it. The maximum over the banks is formed row by row in the spine.

Link requests
~~~~~~~~~~~~~

``rmc_link_tx`` grants the bank miss streams with ``miss_ready``, at most one
bank a cycle, and only while its four-entry queue has room for the grant. The
grant goes round robin to banks that offered in the previous cycle and were
not served in it. When none waits, it goes to the bank served last, so that a
single bank can send a miss every cycle. The granted bank's offer travels up
the spine through one multiplexer for each row into the queue.

For a miss, the request is opcode 000 with the address rebuilt from the
miss fields and the bank number, [4:0] zero, and a zero mask and write data.
For a release, the payload is read from the bypass table slot and sent as it
was accepted, and the slot is freed. The tag is built as in :doc:`interface`.

The credit counter starts at ``LINK_CREDITS`` and is reduced by each request
sent. ``link_req_credit`` is registered at the port, and a credit seen in that
register is usable in the same cycle's send decision, whose register drives
the port in the next cycle. A credit pulse in cycle t therefore allows a
request in cycle t+2.

Fills and responses
~~~~~~~~~~~~~~~~~~~

``rmc_link_rx`` registers ``link_fill_*`` at the north port. From that register
the fill bus runs down the spine past every bank row to the south band. A fill
for a bank raises ``fill_valid`` of bank tag[16:14] alone, with tag[13:9] as
``fill_entry``. At the south band the same bus is registered again and forms a
link response for channel tag[8] with ID tag[7:0], for fills and completions
alike.

Each channel's ``rmc_rsp_merge`` picks one response a cycle for its port
register, in this priority:

1. the link response from the south fill register,
2. the head of the channel's acknowledgement queue,
3. the bank response granted for this cycle.

Bank responses are granted by ``rsp_ready``, registered, at most one bank for
each channel a cycle, with the same round robin as miss grants. No grant is
given for a cycle that a link response or an acknowledgement will take. Both
are known a cycle early (the link response sits in the north register, and the
acknowledgement queue is a register), so the grant never wastes a bank's
response. The granted response runs down the spine through one AND-OR stage
for each row, selected by the grants, into the port register.

Registers
~~~~~~~~~

``rmc_regs`` keeps the port handshake in the ``reg_clk`` domain and the
registers in the ``clk`` domain. The request crosses by a level that a two-stage
``rmc_sync`` carries into ``clk``, and the core's acknowledge crosses back the
same way. Address, write flag and write data are held in ``reg_clk`` registers
for the whole access, and the read value is held in a ``clk`` register from the
core's acknowledge until the next access, so both cross as qualified data.

The handshake follows these rules:

- ``reg_ack`` is a ``reg_clk`` register. It rises with the read value captured
  into ``reg_rdata`` and stays high until ``reg_req`` is seen low.
- The internal request is withdrawn as soon as the core's acknowledge is seen,
  so the core never makes an access twice for one acknowledged request.
- A new internal request starts only after the core's acknowledge has been
  seen low.
- The ``clk`` read data register and ``reg_rdata`` are not reset.

The counters are updated every cycle from the events of that cycle (up to two
bank responses, one link load request and one fill). CONTROL is used by the
route directly, since it lives in the ``clk`` domain.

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
     - The request is written into the input queue (8 entries).
   * - R+1
     - issue
     - The read port picks an operation. Its set addresses the tag SRAMs.
   * - R+2
     - compare
     - Tag data with forwarded writes, hit check, fill tracking match,
       decision and commit. A hit addresses its data SRAM pair.
   * - R+3
     - data
     - Sector data out of the pair. Any tag write of the operation is made.
       The response is written into the response queue.
   * - R+4
     - output
     - The response queue head drives ``rsp_*``.

The read port takes, in order of priority: a replay, the head of the input
queue (a load or an invalidation), a scrub read. While any peer's uncovered
count is 8 or more, the scrub read comes first. The input queue issues nothing
while its head is blocked (see `Fill tracking`_), or while the response queue
(four entries) has no room for every hit that the pipeline could still
produce.

A lookup hits when a way's tag and source match, its epoch equals the current
epoch of its source (``epoch_value`` in the compare cycle), and the sector is
valid.

The compare stage decides what each operation does:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - operation
     - action
   * - load, hit
     - Reads the data pair and responds.
   * - load, miss, entry live for its sector
     - Joins that entry as a secondary target if one of its three target
       slots is free, else blocks.
   * - load, miss, line at the current epoch
     - Takes a free entry with that way. No tag write.
   * - load, miss, line at an old epoch
     - Takes a free entry and rewrites the way with the current epoch and
       all sector valids clear.
   * - load, miss, line absent
     - Takes a free entry and a victim way, which is written with the tag,
       source, current epoch and valids clear. With every way of the set
       held by live entries, the entry is flagged no-install and no way is
       written.
   * - load, uncached
     - Always misses, takes a free entry of its own flagged no-install, and
       never joins or is joined.
   * - invalidation
     - Clears the sector's valid bit in a matching way (tag and source, any
       epoch), marks stale every live entry and every miss in flight of its
       sector, and queues the release of its bypass slot.
   * - scrub read
     - Clears every valid bit of each way whose epoch differs from the
       current epoch of its source.

A load that needs an entry when none is free, or a secondary slot when none is
free, blocks. A request leaves the input queue when its compare commits, and
``req_credit`` pulses in the next cycle.

The victim is the lowest-numbered way, not held by a live entry, that has no
valid sector at the current epoch of its source. Failing that, it is the next
way not held by a live entry, counting from a per-bank pointer that advances
at each victim choice.

Tag write port and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag write port has two users, in this priority:

1. a fill install (set the sector's valid bit, by the write mask),
2. the write of the operation in the data stage (allocation, rewrite,
   invalidation clear or scrub clear).

When the install takes the port, the pipeline holds for one cycle and the
operation's write is made in the next. Clears change only valid bits, through
the write mask, and never the tag, source or epoch.

The compare stage sees every tag write that an older operation or an install
has issued, whether or not it has reached the array. A read returns the old
contents of a row written at the same edge, so three writes are forwarded:
those made at the end of the read cycle, the data stage's write and the
install of the compare cycle. Each is applied, through its mask, to the way
and set it names. The register files do not hold their read data, so a
compare stage that is held keeps a registered copy of its tag data, to which
later writes are applied in the same way.

Data SRAMs
~~~~~~~~~~

A fill writes both SRAMs of its pair in the cycle after it arrives, at the
same time as its install. A hit that needs the same pair in that cycle waits
one cycle, and the hit in the other pair goes ahead. Because the data write is
never later than the install, a lookup that sees a valid bit always reads the
new data.

Fill tracking
~~~~~~~~~~~~~

``rmc_mshr`` has ``MSHR_ENTRIES`` entries (16). Each entry holds:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - field
     - meaning
   * - live
     - Set at allocation, cleared when the fill has arrived and every
       secondary target has been replayed.
   * - line, sector
     - Source, tag and set of the line, and the sector.
   * - way
     - The way that the fill installs into.
   * - primary
     - Channel and ID of the requester that the link fill answers.
   * - targets
     - Up to three secondary targets (valid, channel, ID).
   * - stale
     - The fill must not install.
   * - no-install
     - Uncached load, or no way free. The fill never installs.
   * - requested
     - A link request is outstanding for the entry.

An entry is marked stale by:

- an acquire pulse for its source, while it is live,
- an invalidation of its sector, while it is live.

The same marks reach a miss that has read its tag but has not yet taken its
entry (in the compare stage or held there), including a replay, and the entry
is allocated already stale. This is needed because a miss of an absent sector
in a line at the current epoch writes no tag, so without the mark its fill
could install under the epoch that the acquire has just retired. An install
sees a mark made in its own cycle.

When a fill arrives, the top answers the primary requester from the fill bus.
The bank installs the fill (data and valid bit) unless the entry is stale or
no-install. It then replays the secondary targets through the lookup pipeline,
one a cycle with the top priority of the read port, from the cycle after the
install. A replay that hits responds. A replay that misses in a live entry of
its sector joins it again. A replay that misses otherwise re-arms its own
entry. It becomes the new primary, the stale flag is cleared, and a new link
request is queued. Replays therefore never need a free entry.

A blocked load stays at the head of the input queue. Operations from the input
queue behind it in the pipeline are cancelled and issued again later, so the
queue commits in order. The head is tried again after the next change that can
unblock it (an entry freed or a target slot freed). In the meantime the read
port serves replays and the scrubber, so fills keep completing and the bank
cannot stop (the pipeline model checks this).

Miss stream
~~~~~~~~~~~

Misses and releases leave the bank in the order in which their operations
committed. The miss stream is a queue of entry and slot numbers,
``MSHR_ENTRIES`` + 8 deep, which covers one request for every entry and one
release for every slot of the top's bypass table. The head is offered on
``miss_*``, with the line and primary requester read from its entry. A
re-armed entry queues a new request behind what is already waiting.

Scrubber
~~~~~~~~

After reset the scrubber first clears every tag entry, one set a cycle for 32
cycles, and raises ``scrub_ready``. Requests are refused until every bank has
done so.

It then reads the sets in turn through the read port, in cycles that no replay
or request uses, and clears every way whose epoch differs from the current
epoch of its source. A pass covers all 32 sets. For each peer the bank keeps
two counts, the advances since the start of the current pass and the
advances not covered (``scrub_uncovered``). An advance increments both. When a
pass ends, the uncovered count takes the value of the first, which restarts
at zero as the next pass starts. Both saturate at 15.

While any peer's uncovered count is 8 or more, scrub reads take the read port
ahead of replays and requests. A pass then issues one read a cycle and
finishes within 32 cycles plus one cycle for each install that takes the
write port, which is at most about 50 cycles with 16 entries.

Epoch wrap invariant
~~~~~~~~~~~~~~~~~~~~

A valid sector is installed only by a non-stale fill, whose entry saw no
advance of its source between the tag read and the install. The line's epoch
therefore equals the current epoch at the install. The sector would hit again
falsely only if its source made 16 more advances before a scrubber cleared it.

A completed pass that started after the first of those advances clears the
sector, so while the sector survives every advance since its install is
uncovered. Its age in advances is at most the uncovered count, which must stay
at 15 or below. The guard holds an acquire while the count plus the acquires
on their way reaches 14, which keeps one count in reserve for the lag between
the bank's registered count and the top's view of it.

The priority threshold of 8 leaves six advances between priority and the
guard. A count reaches 8 only when passes are not completing from idle slots.
At priority the current pass ends within about 50 cycles and the next one,
which covers every advance so far, within another 50. A peer that makes no
more than six acquires in 100 cycles is therefore never held, and a lower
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
       the invalidation has passed the compare stage.
     - Requests to one sector reach the link in the bank's order, so a load
       accepted after a store sees that store or a later one.
   * - A channel's head is held while the other channel's buffer holds an
       older store, atomic or acquire. Order across channels is acceptance
       order, channel 0 first within a cycle.
     - A store that waits for a bypass slot, or an acquire held by the
       guard, would otherwise be passed by a later load of the other channel,
       which would hit the old copy.
   * - An acquire marks stale every miss of its source between the tag read
       and the allocation of its entry, replays included.
     - Acquires landing while a miss waits would leave its entry clean, and
       its fill would install a sector under an epoch that later comes round
       again.
   * - An invalidation marks stale every live entry and every miss in flight
       of its sector. An install sees a mark made in its own cycle.
     - A fill requested before a store must not install after it.
   * - A replay that misses re-arms its own entry.
     - Replays need no free entry, so full fill tracking cannot stop the
       bank.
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
``rmc_reset_sync`` in the south band asserts its output as soon as ``rst_n``
falls. That output forces ``sm_req0_ready``, ``sm_req1_ready``,
``sm_rsp0_valid``, ``sm_rsp1_valid`` and ``link_req_valid`` low through a gate
after their registers, so nothing is accepted or sent from the asserting edge
on. Every other ``clk`` flop, in the top and in the banks, resets synchronously
from the synchronized reset, which is distributed to the banks through one
register stage in the spine. After the release, the banks sweep their tags and
raise ``scrub_ready``. The ports' ``ready`` rises in the cycle after the top
has seen all eight, about 37 cycles after ``rst_n`` rises.

The register port's ``reg_clk`` side is not reset by ``rst_n``. An acknowledge
already given stays high until ``reg_req`` falls. An access still waiting for
the core is made once the core leaves reset, because its internal request is
still high, and is acknowledged about six ``reg_clk`` cycles after ``rst_n``
rises. The ``clk`` read data register is not reset, so the data of an
acknowledge that is still high does not change.

``reg_rst_n``
~~~~~~~~~~~~~

``reg_rst_n`` resets only the ``reg_clk`` side of the register port. Its
synchronizer output forces ``reg_ack`` low from the asserting edge and clears
the internal request. The ``clk`` side sees the request fall, finishes any
access it has started and drops its acknowledge. After the release, the
``reg_clk`` side starts a new access only once it has seen that acknowledge
low, so an old acknowledge can never complete a new access.

Test mode
~~~~~~~~~

``test_mode`` bypasses both reset synchronizers, so the resets follow their
pins directly during scan.

Latency and throughput
----------------------

The hit path, counted from the request's transfer at the SM port (cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - register or SRAM that the request or its response is in
   * - 1
     - SM port request buffer (decode, hash, dispatch decision)
   * - 2
     - bank route register, driving the bank's ``req_*``
   * - 3
     - bank input queue (issue, tag SRAM address)
   * - 4
     - tag SRAM (compare, data SRAM address)
   * - 5
     - data SRAM
   * - 6
     - bank response queue head on ``rsp_*``, seen by the grant logic
   * - 7
     - transfer on the grant, through the spine merge
   * - 8
     - south port register, ``sm_rspN_valid``

The uncontended hit latency is 8 cycles in every bank, against the bound of
9. The cycle to spare is kept for a register at mid-height on the request
buses, should the top's timing need one.

The fill path, counted from ``link_fill_valid`` (cycle 0): cycle 1 is the north
fill register, cycle 2 the south fill register, and cycle 3 the port register.
The fill latency is 3 cycles against 7. The bank's install is in cycle 2.

Two sector hits a cycle need the two channels to name different banks in each
cycle. Each bank does one lookup a cycle, each bank's credit loop is shorter
than its eight credits, and each channel's merge grants one bank response a
cycle. One fill a cycle needs the north band to take a fill every cycle, which
it always does, and one response slot for each, which link responses take
first. In a mixed workload the other channel's slot carries the hits.

Sizes
-----

Bank area
~~~~~~~~~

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
   * - standard cells, estimate at 0.13 um2 a cell
     - 22,000
     - 2,860
   * - total
     -
     - 8,887
   * - bank at 54% utilization
     -
     - 16,457

The bank is therefore 125 x 132 um (16,500 um2). The cell count is an estimate
(about 3,600 flops, most of them in fill tracking, the response queue and the
input queue), and the first synthesis sets it, together with
``MSHR_ENTRIES``, which may lie between 8 and 24. The bank outline is then
recomputed from the synthesized area at 54%.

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
wiring, the spine needs 1,478 / (0.7 x 36.5) = 58 um, so it is 60 um wide. M7
over the banks is free of bank wiring and takes the fill and payload buses
where the spine is crowded.

Die size
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - width
     - um
   * - two bank columns
     - 250
   * - spine
     - 60
   * - edge margin, both sides
     - 20
   * - total
     - 330

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - height
     - um
   * - four bank rows
     - 528
   * - three channels between rows, 12 um each
     - 36
   * - south band (SM ports, route, epochs, registers, clock root)
     - 48
   * - north band (link ports, bypass table, link request and fill)
     - 36
   * - channels between the bands and the bank rows
     - 12
   * - total
     - 660

The die is 330 x 660 um, twice as tall as wide. The 1,252 pins of the south
edge take about 160 um at four tracks a pin, alternating M5 and M7, and the
634 link pins take about 80 um of the north edge the same way.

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
column likewise. Rows are separated by plain channels of 12 um at most.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - ports
     - layers
   * - south
     - ``sm_*``, ``clk`` at the center, ``rst_n``, ``scan_*``,
       ``test_mode``
     - M5 and M7
   * - north
     - ``link_*``
     - M5 and M7
   * - west, within the south band
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - M4 and M6

West banks are placed R0 and east banks MY, so every bank's pins face the
spine. The bank's pins are on its east edge (in its own frame) on M4 and M6,
alternating layers at four tracks a pin, the data buses level with the data
SRAMs and the control ports level with the tag SRAMs. Its 728 signal pins
take about 93 um of the 132 um edge on M6 and 70 um on M4.

Inside the bank, the four data SRAMs stand in one row along the north edge.
The two SRAMs of each pair face each other across a channel of 20 um of
standard cells, the western one placed MY and the eastern one R0, so that each
pin edge has 10 um of cells in front of it and the pair's read and write logic
lies between them. The four tag SRAMs stand in the south part in two columns
placed back to back, with their pin edges facing open rows. No SRAM pin edge
faces a macro directly or the bank edge. The data SRAM row with its two
channels needs about 123 um of width, so the bank's height is chosen such that
the width that 54% utilization gives is no less than that. With the estimated
area this is the 132 um above.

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
     - 280 ps
     - 10 ps
   * - partition, clock pin to every flop and SRAM clock pin
     - 220 ps
     - 15 ps
   * - top flops, clock pin to clock pin
     - 500 ps
     - 20 ps
   * - insertion, block pin to any sink
     - at most 513 ps
     - limit 595 ps
   * - skew over both levels, late arrivals
     - at most 25 ps
     -
   * - skew over both levels, with early derate on the uncommon part
     - about 60 ps
     - limit 100 ps

Bank sinks arrive between 488 and 513 ps and top flops between 490 and 510 ps,
so the late-basis skew is 25 ps. Below the trunk about 350 ps of a sink's path
is not shared with another bank's, and 10% of that (5% late and 5% early)
brings the skew to about 60 ps.

The port budgets count from the mean clock arrival at the port registers,
500 ps at SS for the top. The partition's port budgets follow from the same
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

A top register launches at 220 ps in that frame (500 ps less 280 ps), and its
clock-to-output with the spine route to the farthest row takes up to about
340 ps, which gives the input maximum. The input minimum allows for the spreads
of both trees and the shortest route. Outputs must reach the pin by 500 ps,
which leaves the top 690 ps down the spine to its capture registers at 220 ps
in the next cycle, less the uncertainty. The output minimum is those capture
registers at 220 ps less the shortest route. The partition's constraints move
these figures by its 220 ps insertion into the frame of its port registers,
from which sign-off counts.

``reg_clk`` has its own small tree in the south band, built to 150 ps within
20 ps. The uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5%
early and late on cells and nets, and 10% on the SRAMs, whose views are typical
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
the top, the block draws about 230 mW, about 1.1 W/mm2 over its 0.22 mm2. The
bank's share is carried by an M1 to M6 grid over 16,500 um2 and the top's by
the M8 and M9 mesh between bumps 50 um apart. Power figures are estimates
until the workload runs on the routed netlist.

Test
----

Every flop is a scan flop except the reset synchronizer stages. ASAP7 scan
flops have no asynchronous reset, so every flop but those stages resets
synchronously. Chains are stitched by location, each within one clock domain,
and none ends on a synchronizer's first stage. Chain k (0 to 7) runs through
bank k, chain 8 through the top's ``clk`` flops and chain 9 through its
``reg_clk`` flops. Clock gates are ``ICGx*`` cells behind ``rmc_clock_gate``,
with ``SE`` on ``scan_en``. In scan shift both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

Verification
------------

The protocol of acquires, fills, stores and scrubbing is model-checked before
the bank RTL is written, with one model of the messages and one of the bank
pipeline, described with their limits in :doc:`protocol_model`. The reference
model and the self-checking testbench are written from :doc:`interface` by an
engineer other than the RTL's author. Each finding of the design review has
its own test or run, listed in :doc:`design_review`.
