Cordelia-RMC ports and registers
================================

Cordelia-RMC (``rmc_top``) is seen from outside through two SM request and
response channel pairs, one link request channel, one link fill channel, a
register port on its own clock, and the test ports. The eight bank partitions
(``rmc_bank``) have a port list of their own, given at the end, which the top
and the bank must both keep. Every rule and figure that a checker needs is
stated here. :doc:`plan` explains how the design meets them.

Widths and codes come from ``rmc_pkg``. All transfers are counted in cycles of
``clk`` unless a port is on ``reg_clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 72

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - Core and link clock, 1.0 GHz. Every SM and link port is timed on it.
   * - ``rst_n``
     - in
     - 1
     - Core and link reset, active low, asserted asynchronously and
       deasserted synchronously inside the block.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asserted asynchronously.

Each reset passes through its own ``rmc_reset_sync`` (two stages, asynchronous
assertion, synchronous deassertion), and ``reg_rst_n`` through a second one on
``clk`` for the ``clk`` side of the register port's handshake. ``test_mode``
bypasses all three. Inside the block all other flops reset synchronously from
these synchronized resets.

SM request channels
-------------------

There are two identical channels, 0 and 1. ``N`` stands for the channel number.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``sm_reqN_valid``
     - in
     - 1
     - A request is offered.
   * - ``sm_reqN_ready``
     - out
     - 1
     - The block can take a request in this cycle. Driven from a register.
   * - ``sm_reqN_addr``
     - in
     - 48
     - Byte address. [47:45] is the peer that owns the memory.
   * - ``sm_reqN_id``
     - in
     - 8
     - Requester ID, returned with the response.
   * - ``sm_reqN_opcode``
     - in
     - 3
     - Operation, see the opcode table.
   * - ``sm_reqN_wdata``
     - in
     - 256
     - Write data of a store or atomic.
   * - ``sm_reqN_mask``
     - in
     - 32
     - Byte mask of a store or atomic, bit i for byte i of the sector.

A request transfers in a cycle in which ``valid`` and ``ready`` are both high.
Once raised, ``valid`` stays high with every field stable until the transfer.
``ready`` can be high while ``valid`` is low. Requests are sector sized, so
``addr[4:0]`` is ignored for loads and acquires. ``wdata`` and ``mask`` are
ignored for loads and acquires.

An ID is not reused on a channel until the response to its previous request on
that channel has been returned. It can be offered again from the cycle in which
that response is delivered, and an ``rst_n`` reset frees the IDs of the
requests that it drops. The block relies on this and does not check it.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 12 18 70

   * - opcode
     - name
     - function
   * - ``000``
     - load
     - Returns the 256-bit sector at ``addr[47:5]``.
   * - ``001``
     - store
     - Writes the bytes selected by ``mask``. It bypasses the cache and
       clears any cached copy of its sector.
   * - ``010``
     - acquire
     - System-scope acquire for peer ``addr[47:45]``. It advances that
       peer's epoch. Other address bits are ignored.
   * - ``011``
     - reserved
     - Must not be sent. The block decodes it as an acquire.
   * - ``1xx``
     - atomic
     - Bits [1:0] select the atomic's function, which the link layer
       executes. Handled as a store in every other respect.

Acceptance order
~~~~~~~~~~~~~~~~

Requests are ordered by the cycle of their transfer. Within one cycle, the
request of channel 0 is older than that of channel 1. Every ordering rule below
uses this acceptance order. The block keeps it wherever the order can be
observed:

- stores and atomics to one sector reach the link in acceptance order,
- a load sends its link requests after the request of every older store or
  atomic to its sector, and its first request before the request of every
  younger one,
- a request accepted after an acquire is served under the acquire's new epoch,
- a request is never passed to a bank ahead of an older store, atomic or
  acquire of the other channel that is still waiting in the block.

Loads of the two channels can pass one another. A load that was a secondary
target of another load's fill and misses again when it is replayed sends a new
request, which can follow the request of a younger store to its sector. That
load then returns the store's version or a later one.

SM response channels
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``sm_rspN_valid``
     - out
     - 1
     - A response is delivered in this cycle. There is no ``ready``.
   * - ``sm_rspN_id``
     - out
     - 8
     - ID of the request answered.
   * - ``sm_rspN_data``
     - out
     - 256
     - Response data.

Every accepted request gets exactly one response, on the channel that accepted
it, with its ID. Each channel delivers at most one response a cycle, and the SM
crossbar takes every response in the cycle it is delivered. Responses to
different IDs can come in any order.

.. list-table:: Response data
   :header-rows: 1
   :widths: 20 80

   * - request
     - ``sm_rspN_data``
   * - load
     - The sector's data, within the load's allowed window (see
       `Allowed load values`_).
   * - store, atomic
     - The completion data that the link layer returned for it, unchanged.
   * - acquire
     - Zero. The response is the acquire's acknowledgement and is sent once
       every bank holds the new epoch.

Link request channel
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``link_req_valid``
     - out
     - 1
     - A request is sent in this cycle. Consumes one credit.
   * - ``link_req_opcode``
     - out
     - 3
     - ``000`` for a load miss, else the store or atomic opcode as accepted.
   * - ``link_req_addr``
     - out
     - 48
     - Sector address with [4:0] = 0 for a load miss, else the address as
       accepted.
   * - ``link_req_tag``
     - out
     - 18
     - Link tag, returned with the fill or completion.
   * - ``link_req_wdata``
     - out
     - 256
     - Zero for a load miss, else the write data as accepted.
   * - ``link_req_mask``
     - out
     - 32
     - Zero for a load miss, else the mask as accepted.
   * - ``link_req_credit``
     - in
     - 1
     - One credit returned for each cycle in which it is high.

The channel uses credits. After an ``rst_n`` reset the block holds
``LINK_CREDITS`` credits (parameter of ``rmc_top``, 32). It sends at most one
request a cycle and only while it holds a credit, and each request consumes
one. The link layer returns each credit by a one-cycle pulse of
``link_req_credit`` and never returns more credits than it has taken. A credit
pulse can come in any cycle after the request that it answers, including the
cycle right after it. A credit returned in cycle t can be spent by a request
in cycle t+2. The block sustains one request a cycle with load misses in the
stream, and about 0.89 with stores and atomics alone, when the link layer
returns every credit within 30 cycles of its request.

Load requests on the link are load misses of the banks (including repeated
misses of replayed targets) and every load while the cache is disabled. A load
that joins a fill in flight sends nothing.

Link tag
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [17]
     - Bypass. 0 for a load miss, 1 for a store or atomic.
   * - [16:14]
     - Bank. The bank that sent the miss, or the bank of the store's or
       atomic's sector.
   * - [13:9]
     - Fill tracking entry of that bank (load miss, 0 to ``MSHR_ENTRIES``-1,
       which is 0 to 23), or bypass table slot (store or atomic, 0 to 7).
   * - [8]
     - Channel of the primary requester.
   * - [7:0]
     - ID of the primary requester.

The bank of an address is ``rmc_pkg::bank_hash``: the XOR of the 3-bit groups
of ``addr[47:7]``, with [47:46] taken as a 2-bit group. A bypass slot is freed
when its request is sent, so a slot number can appear in two outstanding
requests. Completions are matched by channel and ID, never by slot.

Link fill channel
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``link_fill_valid``
     - in
     - 1
     - A fill or completion arrives in this cycle.
   * - ``link_fill_tag``
     - in
     - 18
     - The tag of the request answered, as sent.
   * - ``link_fill_data``
     - in
     - 256
     - Sector data of a load, or completion data of a store or atomic.

The fill channel has no backpressure. The link layer sends at most one fill a
cycle, exactly one for each request it received, in any order. A fill with
tag[17] = 0 goes to bank tag[16:14], entry tag[13:9]. The bank installs it
unless the entry is stale or flagged no-install, and the top always answers the
primary requester (channel tag[8], ID tag[7:0]) with the fill data, so that
response never depends on the install. A fill with tag[17] = 1 is a store or
atomic completion, answered to channel tag[8], ID tag[7:0] with the data.

The data of a load fill must be the sector's value in the link layer's memory
at some time between the arrival of the request and the fill.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - Access request, four-phase handshake.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Access acknowledge. Driven from a ``reg_clk`` register.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.

Every port of this group is timed on ``reg_clk``, which may stop while
``reg_req`` and ``reg_ack`` are low. An access follows the four
phases: the master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack``, the master lowers
``reg_req``, and the block lowers ``reg_ack``. The master holds its fields
stable until it sees ``reg_ack`` high, and raises ``reg_req`` again only after
it has seen ``reg_ack`` low. ``reg_rdata`` holds the read value from the cycle
in which ``reg_ack`` rises until ``reg_ack`` falls. After a write its value is
not specified.

.. list-table:: Handshake timing, in ``reg_clk`` cycles
   :header-rows: 1
   :widths: 70 30

   * - interval
     - at most
   * - ``reg_req`` rises to ``reg_ack`` rises
     - 10
   * - ``rst_n`` rises to ``reg_ack`` rises, for an access that waits for
       an ``rst_n`` reset (see `Reset behaviour`_)
     - 4, and 4 ``clk`` cycles
   * - ``reg_req`` falls to ``reg_ack`` falls
     - 2

``reg_ack`` rises within whichever of the first two bounds ends later.

The access itself is made in the ``clk`` domain. A write takes effect there
before ``reg_ack`` rises, and a read samples its register there.

Register map
~~~~~~~~~~~~

Reads of unmapped addresses return 0. ``reg_addr`` is decoded in full, so an
address that the table does not list is unmapped. Writes to read-only or
unmapped addresses are ignored. The registers live in the ``clk`` domain and
reset with ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - addr
     - name
     - access
     - contents
   * - 0x00
     - ID
     - RO
     - 0x524D4331.
   * - 0x04
     - CONTROL
     - RW
     - Bit 0 cache enable. Bits [15:8] peer cache enables, bit 8 + p for
       peer p. Other bits read 0. Reset value 0x0000FF01.
   * - 0x08
     - STATUS
     - RO
     - [6:0] link credits available. [15:8] bank initial sweep done, bit b
       for bank b. [20:16] bypass table slots in use. Other bits 0.
   * - 0x0C
     - OCCUPANCY_LO
     - RO
     - Live fill tracking entries of banks 0, 1, 2 and 3 in [4:0], [12:8],
       [20:16] and [28:24]. Other bits 0.
   * - 0x10
     - OCCUPANCY_HI
     - RO
     - Banks 4 to 7 likewise.
   * - 0x14
     - EPOCHS
     - RO
     - [4p+3:4p] current epoch of peer p.
   * - 0x18
     - HITS
     - RO
     - Bank responses (hits, including replays that hit).
   * - 0x1C
     - MISSES
     - RO
     - Load requests sent on the link.
   * - 0x20
     - FILLS
     - RO
     - Fills for banks received (tag[17] = 0, installed or not).

The three counters are 32 bits wide, reset to 0 and wrap. A status or counter
value is sampled in the ``clk`` cycle in which the read is made, so against
traffic it is exact only when the block is idle.

CONTROL decides, for each load, whether it may use the cache. The peer of a
load is its source GPU, address [47:45]. A load routed while bit 0 or its
peer's bit is 0 misses and is sent on the link, and its fill answers its
requester and installs nothing. Stores, atomics and acquires do not depend on
CONTROL. The peer bits let one peer's memory be kept out of the cache at
run time (while it is remapped, for example) without disabling the cache for
the other seven peers. Note that a write of 0x00000001 disables every peer,
so software written for release 1.3, which had bit 0 alone, must write
0x0000FF01 to enable the cache.

A CONTROL write applies to loads that reach the bank route after it. Loads
already past the route keep the setting they were routed with. Fills of cached
loads routed before a write that clears bit 0 or a peer's bit still install,
and fills of loads routed uncached install nothing, also when they arrive after
a write that enables the cache again. A load accepted after ``reg_ack`` of the
write has risen is routed under the new value. A load accepted earlier can be
routed under either value, since it may still wait in its channel's buffer.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the three reset synchronizers.
   * - ``scan_in``
     - in
     - 10
     - Chain inputs.
   * - ``scan_out``
     - out
     - 10
     - Chain outputs.

Chain k (0 to 7) runs through bank k and then 629 of the top's ``clk`` flops,
chain 8 holds the other 5,113 ``clk`` flops and chain 9 the 63 ``reg_clk``
flops. In functional operation ``scan_en`` and
``test_mode`` are 0. The RTL ties ``scan_out`` low, and the chains are stitched
in the netlist.

Allowed load values
-------------------

The link layer's memory holds a sequence of versions of each sector. Version 0
is its content at the start of the test. Every store or atomic that the link
layer executes adds a version, and so does every change that the peer makes to
its own memory, which the testbench's link model may make at any time. A load
of sector S for peer p, accepted on channel c in cycle a and answered in cycle
r, may return any version of S from its start version up to the newest version
that exists in cycle r.

The start version is the newest of these:

- the version current in the acceptance cycle of the last acquire for p
  accepted on channel c before the load,
- the version current in the acceptance cycle of every acquire for p whose
  acknowledgement was delivered, on either channel, in a cycle before a,
- the version produced by the last store or atomic to S accepted before the
  load (acceptance order above),
- the version current at the end of the last ``rst_n`` reset.

Acquires for other peers, and acquires of the other channel that are not yet
acknowledged when the load is accepted, do not move the start. The checker
keeps, for each sector, the list of versions with the cycle in which each was
made, and for each load the four starting points above.

Completion data of stores and atomics is checked exactly against what the link
model returned. Acquire acknowledgements carry zero.

Outcomes where requests meet
----------------------------

Where requests meet on one address or one resource, the outcome is as below.
Where the table says the order is free, either order is correct and the
checker must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Store then load to one sector, same channel, back to back or later
     - The load returns the store's version or a newer one.
   * - Load then store to one sector, either channel
     - The load returns the version before the store, the store's version
       or a later one. A fill requested before the store's invalidation reached the
       bank installs nothing, so later loads never hit the older version.
   * - Store on channel 0 and load on channel 1 to one sector, same cycle
     - The store is older. The load returns the store's version or a newer
       one.
   * - Load on channel 0 and store on channel 1 to one sector, same cycle
     - The load is older, as in the load-then-store case.
   * - Store then load to one sector on different channels, different cycles
     - As on one channel. This holds while the store waits in its channel's
       buffer for a bypass slot, because the load is held behind it.
   * - Two stores or atomics to one sector
     - They reach the link in acceptance order. Their completions can
       return in any order.
   * - Two loads to one sector
     - The later one hits, or joins the earlier one's fill as a secondary
       target. When that fill has arrived or its three target slots are
       taken, the later one takes an entry of its own and sends its own
       request. Each returns a version within its own window. The order of
       their responses is free.
   * - Requests of both channels to one bank in one cycle
     - The bank takes channel 0's first and channel 1's one cycle later.
       Both are served. The order of their responses is free.
   * - Hit and fill on one pair of data SRAMs in one bank
     - The fill writes first and the hit waits one cycle. Only the hit's
       latency changes.
   * - Fill install and a pipeline tag write in one cycle
     - The install writes first and the pipeline waits one cycle. Only
       latency changes.
   * - Fill install and a load to the same sector
     - A load that reaches the bank's lookup before the fill joins it and is
       replayed after it. One that reaches it later waits for the install and
       hits the installed sector. It returns the fill's version or a newer
       one.
   * - Acquire with fills in flight for its peer
     - Every such fill answers its primary requester with the fill data and
       installs nothing. Secondary targets waiting on it are replayed, miss
       again and are answered by a new link request. No request accepted
       after the acquire is served from such a fill.
   * - Acquire and loads accepted after it, same channel
     - The loads are served under the new epoch. Lines of the peer
       installed before the acquire are not hit.
   * - Acquire on one channel and loads on the other
     - A load accepted after the acquire is held while the acquire waits in
       the block. Its window moves only once the acquire is acknowledged
       (rule above).
   * - Two acquires in one cycle
     - Channel 0's is taken first, and channel 1's two cycles later at the
       earliest. Each advances its peer's epoch by one, also when both name
       one peer.
   * - Acquire while the peer's epoch is near wrapping
     - The acquire waits in its channel's buffer until the banks' scrubbers
       have cleared enough old lines, then proceeds. Requests behind it on
       its channel, and later requests of the other channel, wait too.
   * - Store or atomic while a fill for its sector is in flight
     - The fill answers its primary requester and installs nothing.
       Secondary targets are replayed. Unless a later fill has installed the
       sector, each misses and is answered by a new link request, which
       reaches the link after the store. A secondary target then returns the
       store's version or a later one, also when it was accepted before the
       store.
   * - Bypass table full (8 slots)
     - A store or atomic waits in its channel's request buffer until a slot
       is free. Its channel's ``ready`` falls once the buffer is full, and
       later requests of the other channel wait behind it. Nothing is lost.
   * - Fill tracking full
     - A load waits at the head of the bank's input queue, with every later
       request of that bank, while the bank's free entries do not outnumber
       the loads in its lookup pipeline. Replays and the scrubber continue,
       so entries are freed. Once the bank's request credits are spent, the
       channels that send to it stop at that request, and the other channel
       at its next store or atomic. Nothing is lost.
   * - Every way of the set held by fills in flight
     - The miss is sent without taking a way. Its fill answers the requester
       and installs nothing.
   * - Link credits exhausted
     - ``link_req_valid`` stays low. Misses and stores wait in order in the
       top's request queue and in each bank's four-entry miss queue. Hits
       continue in every bank whose miss queue has room. A bank whose miss
       queue is full stops at its next miss or store, with the lookups
       behind it, until sending resumes with the next credit.
   * - Cache disabled (CONTROL bit 0 = 0), or a load's peer disabled (its
       bit in CONTROL [15:8] = 0)
     - Every load routed while the cache or its peer is disabled misses,
       takes an entry of its own and installs nothing. Loads of enabled peers
       are served as usual. Stores still clear cached copies and acquires
       still advance their peer's epoch. Lines cached before remain and can
       hit again once the cache and the peer are enabled. A load routed
       after the write that enables them again can join the fill of an
       uncached load routed before it. It is replayed after that fill and,
       unless the sector has been installed since, misses and sends a
       request of its own, whose fill can install.
   * - ``rst_n`` reset in mid-traffic
     - See `Reset behaviour`_. Requests in flight are dropped without a
       response.
   * - Register access across an ``rst_n`` reset
     - See `Reset behaviour`_. The access is made exactly once, and not
       while ``rst_n`` holds the registers in reset.

Reset behaviour
---------------

``rst_n`` alone
~~~~~~~~~~~~~~~

From the asserting edge of ``rst_n``, without waiting for a clock edge,
``sm_req0_ready``, ``sm_req1_ready``, ``sm_rsp0_valid``, ``sm_rsp1_valid`` and
``link_req_valid`` are low. They stay low while ``rst_n`` is low. After the
deassertion, ``ready`` stays low until every bank has ended its initial tag
sweep, and rises at most 40 cycles after ``rst_n`` rises (from the 37th rising
edge of ``clk`` in the design). A request offered in
the first cycle in which ``ready`` is high is accepted and served normally.

Every request accepted before the reset is dropped without a response, and
the link layer discards its outstanding requests with the same reset. Fills
and credit pulses that arrive while ``rst_n`` is low are ignored, and the link
layer sends no fill after the reset for a request made before it. After the
reset the cache is empty, every epoch is 0, the registers hold their reset
values and the block holds ``LINK_CREDITS`` credits.

The register port stays usable, because its handshake is not reset by
``rst_n``. ``reg_ack`` does not change at the assertion of ``rst_n``: an
acknowledge that is high stays high until ``reg_req`` falls, with
``reg_rdata`` unchanged, because the read data register is not reset.

The access itself is made in the ``clk`` domain, once for each ``reg_req``.
While ``rst_n`` holds the registers in reset, the block makes no access and
acknowledges none that it has not already made. An access that the core made
before ``rst_n`` asserted was accepted before the reset: its ``reg_ack`` may
still rise while ``rst_n`` is low, a read returns the value before the reset,
and a write is undone by the reset. An access whose request reaches the core
while ``rst_n`` is low, which includes every access whose ``reg_req`` rises
while ``rst_n`` is low, waits: the core makes it once after the reset, a write
takes effect before ``reg_ack`` rises and a read returns the value after the
reset. ``reg_ack`` for it rises at most 4 ``clk`` cycles and 4 ``reg_clk``
cycles after ``rst_n`` rises (24 ns at the specified clocks), and within 10
``reg_clk`` cycles of ``reg_req`` if that is later. The testbench measured at
most 17.7 ns, at the fourth rising edge of ``reg_clk`` after ``rst_n`` rose.
From the ports, an access whose ``reg_req`` rises less than one ``reg_clk``
cycle before ``rst_n`` asserts is always of the second kind; a longer lead
can give either. The next access is made normally.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

From the asserting edge of ``reg_rst_n``, ``reg_ack`` is low and stays low while
``reg_rst_n`` is low. The handshake is dropped in both clock domains, and a
write that was in progress may or may not take effect. After the deassertion
the port is idle, and a ``reg_req`` that is high in the first ``reg_clk``
cycle, or later, starts a new access, whose ``reg_ack`` comes within the normal
bound. SM and link traffic is not affected, and the registers keep their
values.

Both resets
~~~~~~~~~~~

With both asserted, each port behaves as for its own reset. They can be
released in either order.

Latency and throughput
----------------------

Latency is counted from the cycle of the transfer at a port to the cycle of
``sm_rspN_valid``, with no other traffic in the block.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - figure
     - design
     - bound
     - testbench figure
   * - Load hit, request port to response port, no bank in scrub priority
     - 9 cycles
     - 9
     - ``hit_latency_cycles``
   * - Load fill, ``link_fill_valid`` to response port
     - 3 cycles
     - 7
     - ``fill_latency_cycles``
   * - Acquire, acceptance to acknowledgement, no link response on its
       channel and the epoch far from wrapping
     - 4 cycles
     - 8
     - checked in the ``directed_acquire`` run, case ``under_hits``
   * - Sector hits a cycle, both channels, bank-spread addresses
     - 2.0
     - 2.0
     - ``hits_per_cycle``
   * - Sector hits a cycle as above, with peers 0, 3, 5 and 7 disabled
       and the hits to an enabled peer
     - 2.0
     - 2.0
     - ``hits_per_cycle_peers_disabled``
   * - Fills a cycle, link returning a fill every cycle
     - 1.0
     - 1.0
     - ``fills_per_cycle``

The testbench workload prints each figure as ``FIGURE name value``. The two
latencies are the largest seen, uncontended. A bank is in scrub priority while
any peer's ``scrub_uncovered`` count in it is 8 or more. Eight acquires of one
peer within one scrub pass put it there for up to two passes, during which its
loads can wait 32 to about 64 cycles. The hit rate is measured over a
steady window in which both channels issue hits to different banks every
cycle. The fill rate is measured over a window in which the link returns a fill
every cycle while the channels issue one miss and one hit a cycle.

Bank partition ports
--------------------

Every port of ``rmc_bank`` is on ``clk``. ``rst_n`` is the top's synchronized
core reset, and the bank resets synchronously from it. ``MSHR_ENTRIES`` is the
bank's number of fill tracking entries (24). The top instantiates the bank
without parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``
     - in
     - 1
     - A request for this bank, high for one cycle a request.
   * - ``req_inval``
     - in
     - 1
     - 1: invalidation of a store's or atomic's sector. 0: load.
   * - ``req_uncached``
     - in
     - 1
     - 1: the cache is disabled for this load, by CONTROL bit 0 or by its
       peer's bit, so it misses and installs nothing. 0 for invalidations.
   * - ``req_channel``
     - in
     - 1
     - Requester channel.
   * - ``req_id``
     - in
     - 8
     - Requester ID.
   * - ``req_source``
     - in
     - 3
     - Peer, ``addr[47:45]``.
   * - ``req_tag``
     - in
     - 30
     - Tag, ``addr[44:15]``.
   * - ``req_set``
     - in
     - 5
     - Set, ``addr[14:10]``.
   * - ``req_sector``
     - in
     - 2
     - Sector, ``addr[6:5]``.
   * - ``req_slot``
     - in
     - 5
     - Bypass slot of an invalidation. 0 for loads.
   * - ``req_credit``
     - out
     - 1
     - One-cycle pulse for each request that leaves the input queue.
   * - ``fill_valid``
     - in
     - 1
     - A fill for this bank, high for one cycle.
   * - ``fill_entry``
     - in
     - 5
     - Fill tracking entry.
   * - ``fill_data``
     - in
     - 256
     - Sector data.
   * - ``miss_valid``
     - out
     - 1
     - A miss or a bypass release is offered.
   * - ``miss_ready``
     - in
     - 1
     - The top takes it in this cycle. Driven from a top register.
   * - ``miss_bypass``
     - out
     - 1
     - 1: release of bypass slot ``miss_index``. 0: miss of entry
       ``miss_index``.
   * - ``miss_index``
     - out
     - 5
     - Fill tracking entry or bypass slot.
   * - ``miss_channel``
     - out
     - 1
     - Primary requester's channel (miss).
   * - ``miss_id``
     - out
     - 8
     - Primary requester's ID (miss).
   * - ``miss_source``
     - out
     - 3
     - Line address [47:45] (miss).
   * - ``miss_tag``
     - out
     - 30
     - Line address [44:15] (miss).
   * - ``miss_set``
     - out
     - 5
     - Line address [14:10] (miss).
   * - ``miss_sector``
     - out
     - 2
     - Sector, address [6:5] (miss).
   * - ``miss_occupancy``
     - out
     - 5
     - Live fill tracking entries, registered, valid in every cycle.
   * - ``rsp_valid``
     - out
     - 1
     - A bank response (hit or replay hit) is offered.
   * - ``rsp_channel``
     - out
     - 1
     - Its requester channel.
   * - ``rsp_id``
     - out
     - 8
     - Its requester ID.
   * - ``rsp_data``
     - out
     - 256
     - Its sector data.
   * - ``rsp_ready``
     - in
     - 2
     - Bit c: the top takes a response for channel c in this cycle. Driven
       from a top register. The top drives both bits alike.
   * - ``epoch_value``
     - in
     - 32
     - [4p+3:4p] current epoch of peer p.
   * - ``epoch_advance``
     - in
     - 8
     - Bit p: one-cycle pulse in the first cycle in which ``epoch_value``
       shows peer p's new epoch.
   * - ``scrub_ready``
     - out
     - 1
     - Low from reset until the initial tag sweep has ended, then high.
   * - ``scrub_uncovered``
     - out
     - 32
     - [4p+3:4p] advances of peer p not yet covered by a completed scrub
       pass that started after them, saturating at 15. Registered. An
       advance shows within 7 cycles of its ``epoch_advance`` pulse.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the bank's clock gates.
   * - ``scan_in``
     - in
     - 1
     - The bank's chain input.
   * - ``scan_out``
     - out
     - 1
     - The bank's chain output, tied low until stitching.

Bank handshakes
~~~~~~~~~~~~~~~

Requests use credits. After reset the top holds ``BANK_CREDITS`` (8) credits
for each bank, sends at most one request a cycle to a bank and only while it
holds one of its credits. The bank's input queue has exactly
``BANK_CREDITS`` entries. A request leaves the queue when it is issued into
the lookup pipeline, and ``req_credit`` pulses once for it in the next cycle,
at most once a cycle. An invalidation is issued whenever the read port takes
it. A load is issued only while the bank's free fill tracking entries
outnumber the loads already in the pipeline, so no lookup waits in the
pipeline for an entry.

Requests of one channel reach their banks in order. A request reaches its
bank only after every older store or atomic of the other channel has been sent
to its own bank and every older acquire has been taken. A store or atomic
reaches its bank only after every older request of the other channel has been
sent or taken. Apart from that, loads of the two channels can reach a bank out
of acceptance order.

``miss_*`` and ``rsp_*`` are valid/ready outputs. Once the bank raises
``miss_valid`` or ``rsp_valid``, it keeps the offer and its fields unchanged
until the transfer. A miss transfers in a cycle with ``miss_valid`` and
``miss_ready`` high, a response in a cycle with ``rsp_valid`` and
``rsp_ready[rsp_channel]`` high. ``miss_ready`` is high only while the top has
room for the offer. The top raises both bits of ``rsp_ready`` for every bank
whose hold register at the spine has room, so several banks can hand over a
response in one cycle. When ``miss_bypass`` is 1 the other miss fields carry
the invalidation's own request and are ignored by the top. The top rebuilds ``addr[9:7]`` of a miss from the bank number, so that the
bank hash of the rebuilt address is the bank.

A bank's miss stream keeps the bank's own order. A release leaves after every
miss that its invalidation followed through the lookup pipeline, and before
every miss that followed the invalidation. A release is offered only after the
invalidation has cleared the sector and marked the fills in flight on it.

Fills have no backpressure. ``fill_valid`` is high for one cycle, only at the
bank that owns the entry, and names a live entry that has a link request
outstanding.

A request at the ``req`` port in the cycle of an ``epoch_advance`` pulse, or
later, is served under the new epoch. The top sends no request accepted after
an acquire before the cycle after that acquire's pulse. The top takes at
most one acquire in two cycles. It holds an acquire for peer p while the
largest ``scrub_uncovered[p]`` over the banks, plus the acquires for p pulsed in
the last eight cycles, is 14 or more, which is why a bank must show an advance
within 7 cycles of its pulse. The bank shows it after 2 cycles. The bank gives
its scrubber priority over lookups while any peer's count is 8 or more.

From reset, every bank output is low or zero (``scrub_uncovered`` included)
until the bank drives it.
