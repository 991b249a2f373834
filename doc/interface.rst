Publisher interface
===================

The publisher keeps an exact order book for each of four instruments and
publishes every change to it as a delta message. Beside the deltas it streams
full-depth images of each book, level by level, from which a late joiner can
rebuild every order queue while deltas keep flowing. A gap request replays any
of the last 512 published beats. Four identical shards each hold one book. The
top level stamps events, steers them to the shards and multiplexes the shards'
beats onto one egress port in fixed time slots.

This document is the register-transfer contract of the design. What is seen at
the ports and registers of ``publisher`` and of ``shard`` is defined here, fully
enough to verify from.

Conventions
-----------

All signals are active high unless their name ends in ``_n``. A cycle is one
period of ``clk`` (1.000 ns in functional mode, 0.909 ns in the 1.1 GHz
grade). A transfer on a valid/ready
interface happens at a rising edge at which both are high. A valid, once
asserted, stays asserted with its data unchanged until the transfer. Bit 0 is
the least significant bit. Reserved fields are written as zero and ignored on
input. Counters wrap at their width.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Function
   * - ``clk``
     - clock
     - Core clock, 1.000 ns (0.909 ns in the 1.1 GHz grade) in ``func`` and
       10.0 ns in ``shift``
   * - ``ring_clk``
     - clock
     - Register ring front end, 10.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - reset
     - Core reset, active low, asynchronous to both clocks
   * - ``ring_rst_n``
     - reset
     - Ring front end reset, active low, asynchronous to both clocks
   * - ``scan_en``
     - static
     - Held 0 in ``func`` and 1 in ``shift``

Each raw reset reaches only a two-stage synchronizer in its own domain and a
second one in the other domain. Every register has a synchronous reset or
none. The shard receives a reset that is synchronous to ``clk`` and registers
it once more before use.

Each reset must be held low for at least 60 ns. This covers two ``ring_clk``
periods of synchronizer in the other domain, the ring handshake that it must
clear (two more periods), and two periods of margin, and it is far longer than
the core pipeline, which clears in three ``clk`` cycles.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Clears the core: books (by a table clear after release), event and
       beat queues, sequence stamp (next stamp 1), beat number (next 0),
       gap-fill window (no beat held), all core registers to their reset
       values. ``ingest_ready``, ``gap_ready`` and ``egress_valid`` are low.
       ``ring_req_ready`` is low. A ring request accepted and not yet answered
       completes with ``ring_rsp_error`` high.
   * - ``ring_rst_n`` low
     - Clears the ring front end. ``ring_req_ready`` and ``ring_rsp_valid``
       are low. A ring packet already in the core completes there (a write
       takes effect) but its response is discarded. Core registers, books
       and traffic are not affected.
   * - both low
     - Both of the above.

A reset takes effect when its synchronized copy asserts, two to three cycles
of the domain's clock after the pin falls. A transfer accepted in that window
is lost to the reset. ``ring_req_ready`` may stay high for up to 40 ns after
``rst_n`` falls; a request accepted then completes with ``ring_rsp_error``. A
request accepted before ``rst_n`` falls and answered in the 40 ns after it may
complete without ``ring_rsp_error``. A response presented when ``ring_rst_n``
falls is withdrawn.

After ``rst_n`` rises, ``ingest_ready`` and ``gap_ready`` rise within 4
cycles, and ``egress_valid`` rises within 4 cycles and then carries idle beats.
The shards clear their tables in 256 cycles; events accepted before that wait
in the top. After ``ring_rst_n`` rises (with the core out of reset),
``ring_req_ready`` rises within 4 ``ring_clk`` cycles. After ``rst_n`` rises
(with ``ring_rst_n`` high), ``ring_req_ready`` rises within 4 ``ring_clk``
cycles once any pending response has been transferred. An access presented in
the first cycle after a reset ends is accepted once the ready rises and never
earlier.

Port timing
~~~~~~~~~~~

Every budget of a port on ``clk`` counts from one reference: the mean arrival
of ``clk`` at the publisher level's own registers, midway between early and
late arrival, not at the shards' registers and not at the clock pin. The
block's constraints name one top register of each clock that stands for that
mean in every analysis, and keep 5 ps more on each side of every budget, the
most that the register may lie from the mean. The ingest inputs arrive up to
450 ps after the reference, ``egress_ready`` up to 400 ps and the gap requests
up to 500 ps, and every input holds from 0 ps. The outputs leave the outside
450 ps (``ingest_ready``), 400 ps (egress) and 500 ps (``gap_ready``) of the
cycle, so they are valid 550, 600 and 500 ps after the reference in the
1.0 GHz grade and 459, 509 and 409 ps after it in the 1.1 GHz grade, and they
change no earlier than 35 ps after it. The ring ports count from the mean arrival of ``ring_clk`` at the top's
registers, with 5 ns each way.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ingest_valid``
     - in
     - 1
     - clk
     - An event is offered
   * - ``ingest_ready``
     - out
     - 1
     - clk
     - The publisher can take an event
   * - ``ingest_data``
     - in
     - 256
     - clk
     - Event, see `Event format`_
   * - ``egress_valid``
     - out
     - 1
     - clk
     - A beat is offered (every cycle once out of reset)
   * - ``egress_ready``
     - in
     - 1
     - clk
     - The framer takes the beat
   * - ``egress_data``
     - out
     - 256
     - clk
     - Beat of two messages, see `Beats`_
   * - ``egress_replay``
     - out
     - 1
     - clk
     - The beat answers a gap request
   * - ``gap_valid``
     - in
     - 1
     - clk
     - A gap request is offered
   * - ``gap_ready``
     - out
     - 1
     - clk
     - The publisher can take a gap request
   * - ``gap_data``
     - in
     - 64
     - clk
     - First beat number [47:0], count [57:48], reserved [63:58]
   * - ``ring_req_valid``, ``ring_req_ready``
     - in, out
     - 1, 1
     - ring_clk
     - Register request handshake
   * - ``ring_req_write``
     - in
     - 1
     - ring_clk
     - 1 for a write, 0 for a read
   * - ``ring_req_addr``
     - in
     - 16
     - ring_clk
     - Node [15:12], register [11:0]
   * - ``ring_req_wdata``
     - in
     - 32
     - ring_clk
     - Write data
   * - ``ring_rsp_valid``, ``ring_rsp_ready``
     - out, in
     - 1, 1
     - ring_clk
     - Response handshake
   * - ``ring_rsp_rdata``
     - out
     - 32
     - ring_clk
     - Read data; 0 for a write and for every response with
       ``ring_rsp_error``
   * - ``ring_rsp_error``
     - out
     - 1
     - ring_clk
     - No node answered, the register is not defined or read-only on a
       write, a shard refused a ``BAND_BASE`` write, or the request was lost
       to a core reset
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     -
     - Clocks and resets
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - clk, ring_clk
     - Chains 0 to 3 top core, 4 ring domain, 5 + 4i + k chain k of shard i

Scan chains
~~~~~~~~~~~

Each scan flop has only an inverted output, so a chain with an odd number of
flops inverts. The top's chains are stitched by location after placement, so
their lengths follow the layout. Release 1.2 added ``REPLAY_ENABLE``'s flop to
chain 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each (release 1.2)
     - Release 1.1
   * - 0
     - ``clk``
     - 1,359 (inverting)
     - 1,359
   * - 1
     - ``clk``
     - 1,361 (inverting)
     - 1,360
   * - 2, 3
     - ``clk``
     - 1,360
     - 1,360
   * - 4
     - ``ring_clk``
     - 93 (inverting)
     - 93
   * - 5 + 4i + k, k = 0 to 2
     - ``clk``
     - 1,858
     - 1,858
   * - 5 + 4i + 3
     - ``clk``
     - 1,859 (inverting)
     - 1,859

Shard ports
-----------

Every shard port is registered inside the shard, and every top-side
counterpart is registered in the top, so each boundary path runs from one
register to another through one wire.

The shard has one parameter, ``STAGING_DEPTH``: the depth of its delta queue
in beats, 2 to 6, default 4. The image queue holds two beats at every depth.
In the testbench's workload run, with the top taking beats in its fixed frame
of four cycles, the slowest shard applies one event every 3.025 cycles at
depth 2 and every 3.000 cycles at depths 3 to 6
(runs/staging-depth-01.rst). The staging model of the first synthesis held
back the applier at depth 3 as well (71 cycles in 20,000) and not from depth
4, so one event every three cycles needs a depth of 4 or more; both levels are
built at 4.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``event_valid``
     - in
     - 1
     - One event per pulse, sent only against a credit
   * - ``event_data``
     - in
     - 256
     - Stamped event
   * - ``event_credit``
     - out
     - 1
     - One pulse returns one credit
   * - ``publish_valid``
     - out
     - 1
     - A beat is offered
   * - ``publish_data``
     - out
     - 256
     - The offered beat
   * - ``publish_delta``
     - out
     - 1
     - The offered beat is from the delta queue
   * - ``publish_taken``
     - in
     - 1
     - The top took the offer of two cycles before
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - Ring flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - Ring flits to the next node
   * - ``shard_index``
     - in
     - 2
     - Tied to i in ``u_shard``\ i
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset from the top. ``rst_n`` low for at least
       3 cycles of ``clk`` resets the shard; the top's 60 ns core reset gives
       it at least 59 at 1.0 GHz
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

Credits
~~~~~~~

The shard's event queue holds four events. After reset the top holds no
credit. When its table clear has finished, the shard pulses ``event_credit``
once for each free entry (four pulses, one a cycle), and afterwards once for
each event that leaves the queue. The top sends an event only while it holds a
credit and spends one with each ``event_valid`` pulse.

Taken pulse
~~~~~~~~~~~

``publish_taken`` high in cycle c means that the top took the offer that stood
on ``publish_valid``, ``publish_data`` and ``publish_delta`` in cycle c - 2.
The offer is chosen again every cycle (deltas first), so the shard records the
source of each offer until its taken pulse can return, and pops that queue.
The offer from cycle c + 2 on reflects the pop. The top takes from one shard at
most once in any four cycles, so an offer is never taken twice. A beat, once
offered, is never changed: later messages go into a beat behind it.

Event format
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - [3:0]
     - type
     - 1 add, 2 reduce, 3 execute, 4 delete; any other value is rejected
   * - [19:4]
     - instrument
     - Matched against the steering table
   * - [20]
     - side
     - 0 bid, 1 ask
   * - [30:21]
     - handle
     - Order handle from the matching engine, 0 to 1023
   * - [31]
     - reserved
     -
   * - [63:32]
     - price
     - In ticks, unsigned
   * - [95:64]
     - quantity
     - Add: the order's size. Reduce and execute: the amount taken off.
       Delete: ignored
   * - [159:96]
     - order ID
     - Add only
   * - [191:160]
     - engine timestamp
     - Carried, not published
   * - [255:192]
     - stamp
     - Ignored at ingest; the top writes the sequence stamp here

The level of an event is its price minus the shard's ``BAND_BASE``, taken as an
unsigned 32-bit difference. Levels 0 to 255 exist on each side.

Steering and stamps
~~~~~~~~~~~~~~~~~~~

The top compares the instrument of each ingested event with the four entries
of its steering table (``INSTRUMENT0`` to ``INSTRUMENT3``). The lowest-numbered
matching shard receives the event. An event that matches no entry is dropped
and counted in ``DROPPED``; it receives no stamp. Every other event receives
the next sequence stamp, starting at 1 after a core reset and rising by one
per steered event. Events leave the ingest in their arrival order; an event
whose shard holds no credit stops the ingest until a credit returns.

Book rules
~~~~~~~~~~

A shard applies its events in stamp order. Each event publishes exactly one
message in the delta stream: its delta, or a reject.

.. list-table::
   :header-rows: 1

   * - Event
     - Accepted when
     - Effect and delta
   * - add
     - Level in range, quantity not 0 and handle not in use
     - The order joins the tail of its level's queue. ``ADD`` delta
   * - reduce
     - Handle in use, quantity not 0, side and level equal the order's
     - Quantity falls by the amount. If the amount is at least the
       remaining quantity the order leaves its queue. ``REDUCE`` delta with
       the remaining quantity (0 when it left)
   * - execute
     - As for reduce
     - As for reduce. ``EXECUTE`` delta
   * - delete
     - Handle in use, side and level equal the order's
     - The order leaves its queue. ``DELETE`` delta

Reject reasons, checked in this order: 1 bad type, 2 level out of range,
3 quantity 0, 4 handle in use (add), 5 unknown handle, 6 mismatch (the side or
level of a reduce, execute or delete differs from the order's). A rejected
event changes nothing. Every order of a level has the price ``BAND_BASE``
plus the level, because ``BAND_BASE`` changes only while the book is empty
(see `Register ring`_), so an add needs no price check. The amount published
by ``REDUCE`` and ``EXECUTE`` is the amount in the event, even where it
exceeds the remaining quantity.

Banks and event rate
~~~~~~~~~~~~~~~~~~~~

Order nodes lie in four single-port banks: bank = handle[1:0], row =
handle[9:2], so that handles assigned in sequence fall in different banks.
Node accesses per event are: add 4 (read own node and old tail, write both),
reduce or execute 2, or 6 when the order leaves, delete 6 (read own node and
both neighbours, write both neighbours and clear its own). Each event reads at
most one node in each of its three cycles (own node, then old tail or first
neighbour, then second neighbour), and its writes wait in buffers until their
bank is free. The shard so sustains one event every three cycles on handles
spread over the banks, whether assigned at random or in sequence. Where every
access of a run of events falls in one bank, each event takes at most as many
cycles as it has accesses (six at most): the applier holds its next event until the
buffers can take its writes. It also holds it while the delta queue is full.
Held events wait in the shard's queue and then in the top, which stops
sending them when the shard's credits run out. The walker uses the cycles that
updates leave free.

Messages
--------

A message is 128 bits. Bits [127:124] give the type and [123:122] the shard.
Every message of a shard except ``STAMP``, the pass markers and ``IDLE``
carries the low seven bits of a stamp in [121:115].

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Stream
     - Fields
   * - 0
     - ``EMPTY``
     - any
     - Fills the second half of a beat; all other bits 0
   * - 1
     - ``IDLE``
     - none
     - Shard field = the slot; all other bits 0
   * - 2
     - ``ADD``
     - delta
     - stamp [121:115], side [114], level [113:106], handle [105:96],
       quantity [95:64], order ID [63:0]
   * - 3
     - ``REDUCE``
     - delta
     - stamp, side, level, handle, remaining [95:64], amount [63:32]
   * - 4
     - ``EXECUTE``
     - delta
     - stamp, side, level, handle, remaining [95:64], amount [63:32]
   * - 5
     - ``DELETE``
     - delta
     - stamp, side, level, handle, quantity removed [95:64]
   * - 6
     - ``REJECT``
     - delta
     - stamp, handle [105:96], reason [95:92], event type [91:88]
   * - 7
     - ``STAMP``
     - either
     - stream [121] (0 delta, 1 image), full stamp [63:0]
   * - 8
     - ``LEVEL``
     - image
     - as-of stamp, side, level, count [105:95], price [63:32]
   * - 9
     - ``ORDER``
     - image
     - as-of stamp, handle [105:96], quantity [95:64], order ID [63:0]
       (side and level are those of the last ``LEVEL``)
   * - 10
     - ``LEVEL_END``
     - image
     - as-of stamp, side, level, changed [105]
   * - 11
     - ``PASS_START``
     - image
     - full stamp [63:0], the as-of stamp at the start of the pass
   * - 12
     - ``PASS_END``
     - image
     - full stamp [63:0], the as-of stamp at the end of the pass
   * - 13
     - ``REPLAY_MISS``
     - none
     - count [105:96] (1 to 512), first beat number [47:0]; shard field 0

Bits that a message's row does not name are reserved.

The as-of stamp of an image message is the stamp of the last event that the
shard had applied (accepted or rejected) when the walker read the entry that
the message reports, or 0 before the first event.

Stamp extension
~~~~~~~~~~~~~~~

Each shard has two streams, deltas and images, and in each the stamps never
fall. A ``STAMP`` message stands, in the same beat, directly ahead of any
stream message whose stamp[63:7] differs from that of the previous stamped
message of the same stream and shard, and ahead of the first one after reset.
``PASS_START`` and ``PASS_END`` carry the full stamp and set the image
stream's upper bits, so no ``STAMP`` is needed ahead of them.

The delta stream also carries a pass ``STAMP`` with every ``PASS_START``. Its
stamp is the ``PASS_START``'s as-of stamp P, which is the stamp of the last
delta to enter the delta stream before it (0 when no event has been applied
since reset). It follows every delta with a stamp at or below P, goes ahead of
every later one, and leaves the egress before its ``PASS_START``. The next pass
``STAMP`` comes only after that ``PASS_START`` has been taken from the shard.
A pass ``STAMP`` is not a stamped message for the rule above, so the first
delta after reset still has a ``STAMP`` of its own. ``STAMP`` messages stand
nowhere else.

A joiner extends the seven low bits of each message with the upper bits of
the last ``STAMP`` or pass marker of that stream and shard.

Beats
-----

A beat is 256 bits: message 0 in [127:0] and message 1 in [255:128], in that
order. A beat holds messages of one shard and one stream, or a replay answer,
or an idle marker. A message joins the last beat of its queue when that beat
holds one message and has never been offered; otherwise it starts a new beat.
A lone message has ``EMPTY`` beside it.

A ``STAMP`` and the message that it stands ahead of always share a beat, as
message 0 and message 1, and they never join another beat. If the last beat of
the queue then holds one message and has never been offered, it is closed with
``EMPTY`` beside that message. With a never-offered beat [D1] of stamp 255 in
the delta queue, a delta D2 of stamp 256 therefore gives the beats [D1,
``EMPTY``] and [``STAMP``, D2], and the image stream behaves the same way. A
pass ``STAMP`` stands alone in its beat with ``EMPTY`` beside it, closes an open
beat ahead of it in the same way, and no message joins its beat.

The shard offers the head of its delta queue first, with one exception that
keeps images flowing under load. The delta head is held back, and an image beat
offered in its place, only while all of these hold:

* the shard's last taken beat was a delta beat;
* the delta head holds one message, has never been offered and is the only
  beat in the delta queue;
* an image beat is ready;
* another event has reached the shard (it waits in the event queue or is
  being applied) and its delta has not yet entered the delta queue.

The hold ends when that delta enters the queue, where it joins the head or,
behind a ``STAMP``, starts a beat of its own. A hold lasts at most 8 cycles,
because the waiting event applies within the 6 cycles that the bank rule
allows an event and its delta enters the queue 2 cycles later. A delta whose
event is the last one to reach the shard is never held, so a replay never
keeps it waiting: it goes ahead of the replay in its shard's slot. At the full
event rate, while the walker has image beats ready, delta beats carry two
deltas and leave about a third of the slot to images. Without contention no
event is waiting, and a delta is offered at once.

At the egress port the hold is seen as follows. A delta whose event was
accepted while no other delta of its shard was in flight leaves within 22
cycles of the ingest transfer (the 14 cycles under `Latency and throughput`_
and the 8 of the hold). Each slot of its shard that goes to the setup cycles
of a gap request, to the overwrite rule or to a pass ``STAMP`` beat in between
adds 4 cycles, and a low ``egress_ready`` adds its own cycles.

Egress frame
~~~~~~~~~~~~

The egress runs a frame of four slots, slot i for shard i. The slot advances
with every transfer at the egress port, and ``egress_valid`` stays high once
out of reset. After a core reset the frame starts at slot 0. In slot i the
egress sends the first of:

1. shard i's offer, if it is a delta beat;
2. the next replay beat, if a replay is under way;
3. shard i's offer, if it is an image beat;
4. an idle beat (``IDLE`` with the slot number, then ``EMPTY``).

Every beat that is neither idle nor a replay receives the next beat number,
starting at 0 after a core reset, and is written into the gap-fill buffer,
which holds the last 512 numbered beats.

Gap requests and replay
~~~~~~~~~~~~~~~~~~~~~~~

A gap request names a first beat number F and a count N (0 to 1023; counts
above 512 are taken as 512, and a count of 0 gives no answer). At acceptance,
with next beat number B, the held beats are those numbered from max(0, B - 512)
to B - 1. B counts the numbered beats issued to the egress register up to
and including the edge of acceptance, so it can exceed the count of numbered
beats transferred at the port by up to two (three under backpressure). The answer, with ``egress_replay`` high on every beat, is:

1. if any requested beat is not held, one beat of ``REPLAY_MISS`` messages:
   message 0 for the range below the window and message 1 for the range at
   or above B, each ``EMPTY`` where that range is empty;
2. each held requested beat in ascending order, bit for bit as first sent.

``gap_ready`` is low from acceptance until the last beat of the answer has
been transferred. ``gap_ready`` rises again within 4 cycles after the
answer's last beat is transferred, or after a request with a count of 0 is
accepted, while ``REPLAY_ENABLE`` is 1. For three cycles after acceptance,
while the answer is prepared, no numbered beat is issued (also after a request
with a count of 0), and afterwards a slot carries a replay beat only once one
has been read from the buffer; until then such slots carry what rules 3 and 4
give. This holds for every beat of the answer, because a read can wait for a
write to the same macro. While the answer is under way, a beat that would
overwrite a held beat not yet replayed does not go out; its slot carries the
next replay beat instead, and the shard keeps its offer. Every beat held at
acceptance is therefore replayed.

A requested range does not wrap: beat numbers above 2^48 - 1 count as at or
above B. After the beat number wraps to 0, the beats numbered before the wrap
are no longer held.

Software can stop replays with ``REPLAY_ENABLE`` (added in release 1.2).
While its bit 0 is 0, ``gap_ready`` stays low and no request is accepted. An
answer already under way goes on to its last beat. The register is in the
core domain like the steering table, so a core reset sets it to 1 and a ring
reset alone leaves it unchanged. A write takes effect as its packet passes
node 0, which is before its response appears at the ring port. From the first
rising edge of ``clk`` after that response, ``gap_ready`` is low after a write
of 0, and after a write of 1 it is high unless an answer is under way.

Images
------

With ``WALKER_ENABLE`` set, each shard runs passes over its book without end.
A pass is ``PASS_START``, then for each non-empty level in order (bid levels 0
to 255, then ask levels 0 to 255) a ``LEVEL`` message, one ``ORDER`` message for
each order from head to tail, and ``LEVEL_END``, and finally ``PASS_END``.

The shard keeps a map of 512 bits, one per level and side, of the levels that
may hold orders. An accepted add sets its level's bit, and the walker clears
the bit of a level that it finds empty. A pass visits only the levels whose bit
is set, so a pass over a sparse book is short. A clear never removes the bit
of an add that the walker's read did not count, so a pass skips a level only
when the level was empty at some as-of stamp from that of its ``PASS_START``
to that of its ``PASS_END``. A level that the walker finds empty just before
an add joins it is imaged by the next pass, if it still holds the order.
After a core reset every bit is clear, and a pass over an empty book is a
``PASS_START`` followed by a ``PASS_END``. A pass starts only when no delta
waits to enter the delta queue, and once the top has taken every image beat
of the shard. It also waits for a cycle in which no event is on its way
through the shard, unless events have been on their way for seven cycles in
a row, so that its pass ``STAMP`` does not delay a delta of a shard without
contention. Clearing ``WALKER_ENABLE`` lets the current level image finish with its
``LEVEL_END``, and no further image message is sent; setting it again starts a
new pass.

Events keep applying while a level is imaged, on that level too. Each image
message carries its own as-of stamp, and the walker's reads see every write of
the events that the stamp counts, including writes still waiting for their
bank. An order that leaves the queue ahead of
the walker is skipped; an order that joins the tail before the walker reaches
the tail is included. ``LEVEL_END``'s ``changed`` is set when an accepted
event on that side and level has a stamp above the ``LEVEL`` as-of stamp and
at or below the ``LEVEL_END`` as-of stamp.

Rebuilding a book
~~~~~~~~~~~~~~~~~

A joiner extends the stamps of the delta stream from that stream's own
``STAMP`` messages. It therefore first waits for a delta-stream ``STAMP`` of
the shard and keeps every delta from then on. Every ``PASS_START`` has its pass
``STAMP`` ahead of it, so a joiner that starts to listen before a
``PASS_START`` can start with that pass, also on a shard that applies no
events. It starts at the first ``PASS_START`` whose as-of stamp P is at or
above the stamp of its first delta-stream ``STAMP``, drops kept deltas with
stamps at or below P, and keeps the rest, including deltas that the egress
sent ahead of the ``PASS_START`` beat. At ``PASS_END`` it builds each level as
follows.

* A level imaged in the pass starts as the image's orders in order. Each kept
  delta of that level with a stamp above the ``LEVEL`` as-of stamp is then
  applied in stamp order, by this rule: a delta for an order that the image
  holds (the first order in queue order with its handle, when the delta is
  applied) applies if its stamp
  is above that order's as-of stamp; any other delta applies if its stamp is
  above the ``LEVEL_END`` as-of stamp.
* A level not imaged in the pass was empty when the walker passed it. It
  starts empty, and every kept delta of that level applies in stamp order; a
  delta for an order that the joiner does not hold is ignored.

A delta that arrives after ``PASS_END`` with a stamp at or below the
``PASS_END`` as-of stamp is judged by the same rule, because the egress can
send an image beat ahead of an older delta. The ``LEVEL_END`` as-of stamp is
that of the read that found the end of the queue, or of the update that moved
the walker's cursor past the last order. One image can hold the same handle twice (an order imaged, then
deleted and its handle added again at the tail before the walker reached the
tail). The price of a level is ``BAND_BASE`` plus the level. After
``PASS_END``, with every later delta applied, the joiner's book equals the
shard's. A ``PASS_START`` can arrive before the ``PASS_END`` of the pass under
way, when ``WALKER_ENABLE`` was cleared and set again. Such a ``PASS_START``
ends the pass under way unfinished; start again with the new pass.

Pass time
~~~~~~~~~

A late joiner waits for the next ``PASS_START`` and then for that pass to end.
On a shard that applies no events, with ``egress_ready`` high and no gap
request under way, the time of a pass follows from the walker and the egress
frame:

* The shard has one slot every 4 cycles, and a pass over a book of N orders in
  L levels sends 2L + N image messages after its ``PASS_START``.
* The walker forms an ``ORDER`` every 3 cycles and a ``LEVEL_END`` 2 cycles
  after the last ``ORDER``. It needs 6 cycles from a ``PASS_START`` or a
  ``LEVEL_END`` to the next ``LEVEL`` (the select, the level-map search in two
  steps and its answer, the level read and its decode). Each level therefore
  gains back the 2 cycles by which its ``LEVEL`` falls behind one message a
  slot.
* The level map is searched in groups of sixteen levels (index 16k to
  16k + 15, bid levels 0 to 255 first, then ask). A search that starts just
  past an imaged level finds that level's group first, and when the group
  holds no later level it needs one more group step and bit step, 2 cycles.
* One slot aligns the first ``LEVEL`` with the frame.

The ``PASS_END`` leaves the egress port at most

.. code-block:: text

   T = 4 (2L + N) + 2G + 4 cycles

after the ``PASS_START``, where G counts the imaged levels that are not the
last of their group and after which the pass images no other level of that
group. On a quiet shard the next ``PASS_START`` follows a ``PASS_END`` by 12
cycles (three slots: the image queue empties, and the pass ``STAMP`` beat and
the ``PASS_START`` beat each take a slot). A joiner that starts to listen at
any time therefore holds a whole image of the book after at most 2T + 12
cycles.

.. list-table::
   :header-rows: 1

   * - Book
     - L
     - N
     - G
     - T (cycles)
     - 2T + 12 (cycles)
   * - Empty
     - 0
     - 0
     - 0
     - 4
     - 20
   * - 10 levels of 10 orders, each level in a group of its own
     - 10
     - 100
     - 10
     - 504
     - 1,020
   * - Every level of both sides, 1,024 orders
     - 512
     - 1,024
     - 0
     - 8,196
     - 16,404

The bound holds once the shard has completed a pass that started after its
last event. Until then the level map can still mark levels that were emptied
since the previous pass, and the walker visits each of them for about 6 cycles
without a message. While events arrive, delta beats take the shard's slots
first and images get the rest (up to about a third of the slots at the full
event rate), so no bound is given under load.

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset empties every book and restarts the stamps at 1 and the beat
numbers at 0. At the egress port you see ``egress_valid`` low for the reset,
then idle beats, and then streams whose stamps start again from the bottom.
Each shard's delta stream begins with a ``STAMP`` below the last stamp that
you hold for it (the pass ``STAMP`` of stamp 0, or the ``STAMP`` ahead of the
first delta), and its image stream with a ``PASS_START`` of as-of stamp 0 or
just above. The stamps of a stream otherwise never fall, so a ``STAMP`` or
pass marker below the last stamp of its stream, or a drop of ``egress_valid``,
marks a core reset.

After a core reset you must discard the book and the kept deltas of every
shard and start again as a late joiner from the next delta-stream ``STAMP``.
Orders that rested before the reset are gone, and an event for one of them is
rejected as an unknown handle. Count beat numbers again from 0 at the first
numbered beat after ``egress_valid`` rises: a gap request names beats by these
numbers, and beats published before the reset are no longer held, so asking
for them gives ``REPLAY_MISS``.

Register ring
-------------

A request at the ring port travels the internal ring as a packet of four
16-bit flits on consecutive cycles: the address, a control flit, write data
[15:0] and write data [31:16]. Control bit 0 is the write bit, bit 1 is set by
the node that answers, and bit 2 is set by that node when the register is not
defined, is read-only on a write, or the node refuses a ``BAND_BASE`` write.
The packet passes the top's node, shard 0, shard 1, shard 2 and shard 3, and
returns to the controller. Every boundary
between them is registered on both sides, so the time a packet takes around
the ring is a fixed number of cycles that the controller does not need to
know. On a read the answering node replaces the data flits with the read
data; on a write the data flits pass unchanged. One request is outstanding at
a time: ``ring_req_ready`` is low from an acceptance until its response has
been transferred. A write takes effect at the node as the packet passes.

Node 0 is the top and node 1 + i is shard i. Registers are 32 bits; unused
bits read 0.

.. list-table:: Top registers (node 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x4D445031
     - Identifies the publisher
   * - 0x001
     - ``STAMP_LO``
     - RO
     - 1
     - Next sequence stamp [31:0]
   * - 0x002
     - ``STAMP_HI``
     - RO
     - 0
     - Next sequence stamp [63:32]; the two halves are read by two
       requests, between which the stamp can advance
   * - 0x003
     - ``DROPPED``
     - RO
     - 0
     - Events that matched no shard
   * - 0x004
     - ``BEATS``
     - RO
     - 0
     - Next beat number [31:0]
   * - 0x005
     - ``GAP_REQUESTS``
     - RO
     - 0
     - Gap requests accepted
   * - 0x006
     - ``REPLAY_MISSES``
     - RO
     - 0
     - Beats reported as missing
   * - 0x007
     - ``REPLAY_ENABLE``
     - RW
     - 1
     - Bit 0 lets the publisher accept gap requests (release 1.2); bits
       [31:1] read 0 and ignore writes
   * - 0x010 + i
     - ``INSTRUMENT``\ i
     - RW
     - i
     - Instrument of shard i [15:0]

.. list-table:: Shard registers (node 1 + i)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``BAND_BASE``
     - RW
     - 0
     - Price of level 0; a write is refused while the book holds orders
   * - 0x001
     - ``WALKER_ENABLE``
     - RW
     - 1
     - Bit 0 enables images. A write of 1 while the bit is 1 changes
       nothing
   * - 0x002
     - ``EVENTS_APPLIED``
     - RO
     - 0
     - Events accepted
   * - 0x003
     - ``EVENTS_REJECTED``
     - RO
     - 0
     - Events rejected
   * - 0x004
     - ``LEVELS_IMAGED``
     - RO
     - 0
     - ``LEVEL_END`` messages sent
   * - 0x005
     - ``PASSES``
     - RO
     - 0
     - ``PASS_END`` messages sent
   * - 0x006
     - ``COLLISIONS``
     - RO
     - 0
     - Accepted events on a level whose stamps lie above that level's
       ``LEVEL`` as-of stamp and at or below its ``LEVEL_END`` as-of stamp,
       summed over the images sent

A write of ``BAND_BASE`` is refused while the shard's book holds an order or
an add is being applied: the response has ``ring_rsp_error`` high and the
register keeps its value. Write it while no order rests and no add for the
shard is on its way. A write that is taken holds the shard's events for two
cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two events on one level or one handle, back to back
     - Applied in stamp order; the second sees every write of the first
   * - An event and the walker on one level
     - The event applies; the image follows the rules under `Images`_
   * - Events and the walker on one bank or level table
     - The event goes first; the walker waits
   * - A replay and a shard's delta beat in one slot
     - The delta goes first, unless it would overwrite a held beat not yet
       replayed
   * - A replay and a shard's image beat in one slot
     - The replay goes first
   * - Steering table written while events flow
     - Events steered after the write's packet passes node 0 use the new
       entry
   * - ``BAND_BASE`` written while the book holds orders
     - The write is refused with ``ring_rsp_error`` and the orders keep their
       levels
   * - ``BAND_BASE`` written on an empty book while an add reaches the shard
     - The order is free. An add that goes first is applied with the old
       base and the write is refused. Otherwise the write is taken and the
       add uses the new base
   * - A write of 0 to ``REPLAY_ENABLE`` and an acceptance in the same
       cycle
     - The request is accepted and answered with every beat. ``gap_ready``
       then stays low until the bit is set again
   * - A write of 0 to ``REPLAY_ENABLE`` while an answer is under way
     - The answer goes on to its last beat. ``gap_ready`` stays low after it
       until the bit is set again
   * - A write of 1 to ``REPLAY_ENABLE`` while a request is offered
     - With no answer under way, ``gap_ready`` is high from the first rising
       edge of ``clk`` after the write's response, so the request is accepted
       at that edge at the latest
   * - A core reset while ``REPLAY_ENABLE`` is 0
     - The bit returns to 1, and ``gap_ready`` rises after the reset as after
       any core reset
   * - A ring reset while ``REPLAY_ENABLE`` is 0
     - The bit stays 0
   * - A ring request and a core reset
     - The request completes with ``ring_rsp_error``, unless it was accepted
       before ``rst_n`` fell and is answered in the 40 ns after
   * - A ring request and a ring reset
     - The response is discarded; a write may have taken effect

Latency and throughput
----------------------

Without contention, a delta leaves the egress port at most 14 cycles after
the rising edge at which its event was accepted at the ingest port: 10 cycles
of registers to the top's side of the shard boundary and up to three cycles of
slot wait, then the egress register. The bound that the design must meet is
16 cycles. An event that a taken ``BAND_BASE`` write holds meets contention.
The testbench measures it as the number of rising edges from the ingest
transfer to the egress transfer of the beat that carries the delta, with
``egress_ready`` held high.

Each shard sustains one event every three cycles under the bank rule above.
The egress gives each shard one beat every four cycles, which carries two
deltas while the walker has image beats ready (`Beats`_).
