# Publisher reference model

from dataclasses import dataclass, field

MASK7 = (1 << 7) - 1
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

SHARDS = 4
LEVELS = 256
HANDLES = 1024

ADD = 1
REDUCE = 2
EXECUTE = 3
DELETE = 4

BID = 0
ASK = 1

MSG_EMPTY = 0
MSG_IDLE = 1
MSG_ADD = 2
MSG_REDUCE = 3
MSG_EXECUTE = 4
MSG_DELETE = 5
MSG_REJECT = 6
MSG_STAMP = 7
MSG_LEVEL = 8
MSG_ORDER = 9
MSG_LEVEL_END = 10
MSG_PASS_START = 11
MSG_PASS_END = 12
MSG_REPLAY_MISS = 13

DELTA_TYPES = (MSG_ADD, MSG_REDUCE, MSG_EXECUTE, MSG_DELETE, MSG_REJECT)
IMAGE_TYPES = (MSG_LEVEL, MSG_ORDER, MSG_LEVEL_END, MSG_PASS_START, MSG_PASS_END)

STREAM_DELTA = 0
STREAM_IMAGE = 1

REASON_TYPE = 1
REASON_RANGE = 2
REASON_QUANTITY = 3
REASON_IN_USE = 4
REASON_UNKNOWN = 5
REASON_MISMATCH = 6

# Ring addresses
TOP_NODE = 0
REG_ID = 0x000
REG_STAMP_LO = 0x001
REG_STAMP_HI = 0x002
REG_DROPPED = 0x003
REG_REPLAY_ENABLE = 0x007
REG_INSTRUMENT = 0x010
REG_BAND_BASE = 0x000
REG_WALKER_ENABLE = 0x001
REG_EVENTS_APPLIED = 0x002
REG_EVENTS_REJECTED = 0x003


def ring_address(node, register):
    return (node << 12) | register


def instrument_address(shard):
    return ring_address(TOP_NODE, REG_INSTRUMENT + shard)


def replay_enable_address():
    return ring_address(TOP_NODE, REG_REPLAY_ENABLE)


def band_base_address(shard):
    return ring_address(1 + shard, REG_BAND_BASE)


def walker_enable_address(shard):
    return ring_address(1 + shard, REG_WALKER_ENABLE)


# Event format

@dataclass
class Event:
    kind: int
    instrument: int
    side: int
    handle: int
    price: int
    quantity: int = 0
    order_id: int = 0
    timestamp: int = 0

    def __post_init__(self):
        # Keep every field to its width, as the port would carry it
        self.price &= MASK32
        self.quantity &= MASK32

    def encode(self, stamp=0):
        value = self.kind & 0xF
        value |= (self.instrument & MASK16) << 4
        value |= (self.side & 1) << 20
        value |= (self.handle & 0x3FF) << 21
        value |= (self.price & MASK32) << 32
        value |= (self.quantity & MASK32) << 64
        value |= (self.order_id & MASK64) << 96
        value |= (self.timestamp & MASK32) << 160
        value |= (stamp & MASK64) << 192
        return value

    @classmethod
    def decode(cls, value):
        return cls(kind=value & 0xF,
                   instrument=(value >> 4) & MASK16,
                   side=(value >> 20) & 1,
                   handle=(value >> 21) & 0x3FF,
                   price=(value >> 32) & MASK32,
                   quantity=(value >> 64) & MASK32,
                   order_id=(value >> 96) & MASK64,
                   timestamp=(value >> 160) & MASK32)


# Message encoding

def _head(kind, shard, stamp):
    return (kind << 124) | ((shard & 3) << 122) | ((stamp & MASK7) << 115)


def message_add(shard, stamp, side, level, handle, quantity, order_id):
    return (_head(MSG_ADD, shard, stamp) | (side << 114) | (level << 106)
            | (handle << 96) | ((quantity & MASK32) << 64) | (order_id & MASK64))


def message_reduce(shard, stamp, side, level, handle, remaining, amount, kind=MSG_REDUCE):
    return (_head(kind, shard, stamp) | (side << 114) | (level << 106)
            | (handle << 96) | ((remaining & MASK32) << 64) | ((amount & MASK32) << 32))


def message_execute(shard, stamp, side, level, handle, remaining, amount):
    return message_reduce(shard, stamp, side, level, handle, remaining, amount, MSG_EXECUTE)


def message_delete(shard, stamp, side, level, handle, quantity):
    return (_head(MSG_DELETE, shard, stamp) | (side << 114) | (level << 106)
            | (handle << 96) | ((quantity & MASK32) << 64))


def message_reject(shard, stamp, handle, reason, event_type):
    return (_head(MSG_REJECT, shard, stamp) | (handle << 96) | (reason << 92)
            | ((event_type & 0xF) << 88))


def message_stamp(shard, stream, stamp):
    return (MSG_STAMP << 124) | ((shard & 3) << 122) | (stream << 121) | (stamp & MASK64)


def message_level(shard, stamp, side, level, count, price):
    return (_head(MSG_LEVEL, shard, stamp) | (side << 114) | (level << 106)
            | (count << 95) | ((price & MASK32) << 32))


def message_order(shard, stamp, handle, quantity, order_id):
    return (_head(MSG_ORDER, shard, stamp) | (handle << 96)
            | ((quantity & MASK32) << 64) | (order_id & MASK64))


def message_level_end(shard, stamp, side, level, changed):
    return (_head(MSG_LEVEL_END, shard, stamp) | (side << 114) | (level << 106)
            | (int(changed) << 105))


def message_pass(shard, kind, stamp):
    return (kind << 124) | ((shard & 3) << 122) | (stamp & MASK64)


def decode_message(value):
    kind = (value >> 124) & 0xF
    fields = {"type": kind, "shard": (value >> 122) & 3}
    if kind in (MSG_STAMP, MSG_PASS_START, MSG_PASS_END):
        fields["stamp"] = value & MASK64
        if kind == MSG_STAMP:
            fields["stream"] = (value >> 121) & 1
        return fields
    if kind in (MSG_EMPTY, MSG_IDLE):
        return fields
    if kind == MSG_REPLAY_MISS:
        fields["count"] = (value >> 96) & 0x3FF
        fields["first"] = value & ((1 << 48) - 1)
        return fields
    fields["stamp7"] = (value >> 115) & MASK7
    if kind in (MSG_ADD, MSG_REDUCE, MSG_EXECUTE, MSG_DELETE, MSG_LEVEL, MSG_LEVEL_END):
        fields["side"] = (value >> 114) & 1
        fields["level"] = (value >> 106) & 0xFF
    if kind in (MSG_ADD, MSG_REDUCE, MSG_EXECUTE, MSG_DELETE, MSG_REJECT, MSG_ORDER):
        fields["handle"] = (value >> 96) & 0x3FF
    if kind in (MSG_ADD, MSG_ORDER):
        fields["quantity"] = (value >> 64) & MASK32
        fields["order_id"] = value & MASK64
    elif kind in (MSG_REDUCE, MSG_EXECUTE):
        fields["remaining"] = (value >> 64) & MASK32
        fields["amount"] = (value >> 32) & MASK32
    elif kind == MSG_DELETE:
        fields["quantity"] = (value >> 64) & MASK32
    elif kind == MSG_REJECT:
        fields["reason"] = (value >> 92) & 0xF
        fields["event_type"] = (value >> 88) & 0xF
    elif kind == MSG_LEVEL:
        fields["count"] = (value >> 95) & 0x7FF
        fields["price"] = (value >> 32) & MASK32
    elif kind == MSG_LEVEL_END:
        fields["changed"] = (value >> 105) & 1
    return fields


# Books

@dataclass
class Order:
    handle: int
    side: int
    level: int
    quantity: int
    order_id: int
    added: int


@dataclass
class Level:
    price: int = 0
    queue: list = field(default_factory=list)
    updated: int = 0


class Shard:
    def __init__(self, index):
        self.index = index
        self.band_base = 0
        self.walker_enable = 1
        self.reset()

    def reset(self):
        self.levels = [[Level() for _ in range(LEVELS)] for _ in range(2)]
        self.orders = {}
        self.level_map = set()
        self.last_stamp = 0
        self.applied = 0
        self.rejected = 0

    def level_of(self, price):
        return (price - self.band_base) & MASK32

    def check(self, event):
        if event.kind not in (ADD, REDUCE, EXECUTE, DELETE):
            return REASON_TYPE
        level = self.level_of(event.price)
        if level >= LEVELS:
            return REASON_RANGE
        if event.kind != DELETE and event.quantity == 0:
            return REASON_QUANTITY
        order = self.orders.get(event.handle)
        if event.kind == ADD:
            if order is not None:
                return REASON_IN_USE
            return 0
        if order is None:
            return REASON_UNKNOWN
        if order.side != event.side or order.level != level:
            return REASON_MISMATCH
        return 0

    def apply(self, event, stamp):
        self.last_stamp = stamp
        reason = self.check(event)
        if reason:
            self.rejected += 1
            return message_reject(self.index, stamp, event.handle, reason, event.kind)
        self.applied += 1
        level = self.level_of(event.price)
        entry = self.levels[event.side][level]
        entry.updated = stamp
        if event.kind == ADD:
            # BAND_BASE changes only while the book is empty, so a level's orders share one price
            assert not entry.queue or entry.price == event.price
            if not entry.queue:
                entry.price = event.price
            entry.queue.append(event.handle)
            self.level_map.add((event.side, level))
            self.orders[event.handle] = Order(event.handle, event.side, level,
                                              event.quantity, event.order_id, stamp)
            return message_add(self.index, stamp, event.side, level, event.handle,
                               event.quantity, event.order_id)
        order = self.orders[event.handle]
        if event.kind == DELETE:
            self._remove(order)
            return message_delete(self.index, stamp, order.side, level, order.handle,
                                  order.quantity)
        if event.quantity >= order.quantity:
            order.quantity = 0
            self._remove(order)
        else:
            order.quantity -= event.quantity
        kind = MSG_REDUCE if event.kind == REDUCE else MSG_EXECUTE
        return message_reduce(self.index, stamp, order.side, level, order.handle,
                              order.quantity, event.quantity, kind)

    def _remove(self, order):
        self.levels[order.side][order.level].queue.remove(order.handle)
        del self.orders[order.handle]

    def book(self):
        entries = []
        for side in (BID, ASK):
            for level in range(LEVELS):
                entry = self.levels[side][level]
                for position, handle in enumerate(entry.queue):
                    order = self.orders[handle]
                    entries.append((self.index, side, level, position, handle,
                                    order.quantity, order.order_id, entry.price))
        return entries


class Publisher:
    def __init__(self):
        self.shards = [Shard(index) for index in range(SHARDS)]
        self.reset()

    def reset(self):
        self.instruments = list(range(SHARDS))
        self.next_stamp = 1
        self.dropped = 0
        self.replay_enable = 1
        for shard in self.shards:
            shard.band_base = 0
            shard.walker_enable = 1
            shard.reset()

    def ring_write(self, address, data):
        node = (address >> 12) & 0xF
        register = address & 0xFFF
        data &= MASK32
        if node == TOP_NODE:
            if REG_INSTRUMENT <= register < REG_INSTRUMENT + SHARDS:
                self.instruments[register - REG_INSTRUMENT] = data & MASK16
                return True
            if register == REG_REPLAY_ENABLE:
                self.replay_enable = data & 1
                return True
            return False
        if 1 <= node <= SHARDS:
            shard = self.shards[node - 1]
            if register == REG_BAND_BASE:
                # Refused while an order rests, which would then lie on another level
                if shard.orders:
                    return False
                shard.band_base = data
                return True
            if register == REG_WALKER_ENABLE:
                shard.walker_enable = data & 1
                return True
        return False

    def steer(self, instrument):
        for index, value in enumerate(self.instruments):
            if value == instrument:
                return index
        return None

    def ingest(self, event):
        """Return (shard, stamp, message), or None when the event is dropped."""
        index = self.steer(event.instrument & MASK16)
        if index is None:
            self.dropped += 1
            return None
        stamp = self.next_stamp
        self.next_stamp += 1
        message = self.shards[index].apply(event, stamp)
        return index, stamp, message

    def book(self):
        entries = []
        for shard in self.shards:
            entries.extend(shard.book())
        return entries


# Walker

class Walker:
    """Untimed image source: each step() is one walker read at the shard's present state.

    A PASS_START comes with the pass STAMP of the delta stream, which carries the same stamp and
    must reach the egress ahead of it and behind every delta already applied.

    An order is identified by handle and add stamp, so a handle that is freed and
    added again behind the walker counts as a new order. With late_end set, the
    LEVEL_END carries the as-of stamp of the read after the one that found the
    end of the queue, which loses an order added in between.

    The walker visits only the levels of the shard's level map and clears a level
    that it finds empty at that read. With late_clear set, the clear lands after
    the events that follow the read, so it erases the mark of an add among them.
    """

    def __init__(self, shard, late_end=False, late_clear=False):
        self.shard = shard
        self.late_end = late_end
        self.late_clear = late_clear
        self.slot = None
        self.current = None
        self.pending_end = None
        self.pending_clear = None

    def step(self):
        shard = self.shard
        asof = shard.last_stamp
        if self.pending_clear is not None:
            shard.level_map.discard(self.pending_clear)
            self.pending_clear = None
        if self.pending_end is not None:
            side, level, changed = self.pending_end
            self.pending_end = None
            return [(STREAM_IMAGE, asof,
                     message_level_end(shard.index, asof, side, level, changed))]

        if self.slot is None:
            self.slot = 0
            self.current = None
            return [pass_stamp_item(shard.index, asof),
                    (STREAM_IMAGE, asof, message_pass(shard.index, MSG_PASS_START, asof))]

        if self.current is not None:
            side, level, header, seen = self.current
            entry = shard.levels[side][level]
            for handle in entry.queue:
                order = shard.orders[handle]
                if (handle, order.added) not in seen:
                    seen.add((handle, order.added))
                    return [(STREAM_IMAGE, asof,
                             message_order(shard.index, asof, handle, order.quantity,
                                           order.order_id))]
            self.current = None
            self.slot += 1
            changed = entry.updated > header
            if self.late_end:
                self.pending_end = (side, level, changed)
                return []
            return [(STREAM_IMAGE, asof,
                     message_level_end(shard.index, asof, side, level, changed))]

        while self.slot < 2 * LEVELS:
            side, level = divmod(self.slot, LEVELS)
            entry = shard.levels[side][level]
            if (side, level) not in shard.level_map:
                self.slot += 1
                continue
            if entry.queue:
                self.current = (side, level, asof, set())
                return [(STREAM_IMAGE, asof,
                         message_level(shard.index, asof, side, level, len(entry.queue),
                                       entry.price))]
            self.slot += 1
            if self.late_clear:
                self.pending_clear = (side, level)
                return []
            shard.level_map.discard((side, level))
        self.slot = None
        return [(STREAM_IMAGE, asof, message_pass(shard.index, MSG_PASS_END, asof))]


# Stamp markers

def pass_stamp_item(shard, stamp):
    """The pass STAMP that the delta stream carries with a PASS_START of the given stamp."""
    return (STREAM_DELTA, stamp, message_stamp(shard, STREAM_DELTA, stamp))


def insert_stamp_markers(shard, items):
    """Turn (stream, full stamp, message) items of one shard into its message list.

    Items of each stream are in that stream's order; a STAMP goes directly ahead
    of a message whose upper stamp bits differ from the last ones sent in its
    stream, and a pass marker sets the image stream's upper bits. A pass STAMP
    item passes through and is not a stamped message, so the first delta after
    reset still gets a STAMP of its own.
    """
    upper = [None, None]
    messages = []
    for stream, stamp, message in items:
        kind = (message >> 124) & 0xF
        if kind == MSG_STAMP:
            messages.append(message)
            continue
        if kind in (MSG_PASS_START, MSG_PASS_END):
            upper[STREAM_IMAGE] = stamp >> 7
            messages.append(message)
            continue
        if upper[stream] != stamp >> 7:
            messages.append(message_stamp(shard, stream, stamp))
            upper[stream] = stamp >> 7
        messages.append(message)
    return messages


# Beats

def pack_beats(messages, offered=()):
    """Pack one shard's messages of one stream into beats, as (message 0, message 1) pairs.

    A message joins the last beat when that beat holds one message and had not
    been offered before the message arrived (offered holds the indexes of the
    messages that found it offered). A STAMP and the message that it stands for
    (the next one, with the same low stamp bits) share a beat of their own, and a
    pass STAMP stands alone; either closes an open beat ahead of it with EMPTY.
    """
    beats = []
    open_beat = False
    index = 0
    while index < len(messages):
        message = messages[index]
        if (message >> 124) & 0xF == MSG_STAMP:
            following = messages[index + 1] if index + 1 < len(messages) else None
            paired = (following is not None and (following >> 124) & 0xF not in
                      (MSG_EMPTY, MSG_STAMP, MSG_PASS_START, MSG_PASS_END)
                      and (following >> 115) & MASK7 == message & MASK7)
            beats.append([message, following if paired else MSG_EMPTY])
            open_beat = False
            index += 2 if paired else 1
            continue
        if open_beat and index not in offered:
            beats[-1][1] = message
            open_beat = False
        else:
            beats.append([message, MSG_EMPTY])
            open_beat = True
        index += 1
    return [tuple(beat) for beat in beats]


# Joiner

class Joiner:
    """Rebuilds one shard's book from its delta and image messages.

    The joiner can start listening anywhere in the stream. It keeps deltas from
    its first delta-stream STAMP on, so a delta that the egress sent ahead of the
    PASS_START beat is not lost, and it builds a pass only from a PASS_START
    whose stamp is at or above that STAMP's; the rule keeps the deltas whose
    stamp is above the pass's starting as-of stamp.
    """

    def __init__(self, shard, band_base=0):
        self.shard = shard
        self.band_base = band_base
        self.upper = [None, None]
        self.deltas = []
        self.images = None
        self.pass_start = None
        self.passes = []
        self.current = None
        self.first_stamp = None

    def _extend(self, stream, low):
        if self.upper[stream] is None:
            raise ValueError("stamped message before any STAMP of its stream")
        return (self.upper[stream] << 7) | low

    def feed(self, value):
        fields = decode_message(value)
        kind = fields["type"]
        if kind in (MSG_EMPTY, MSG_IDLE, MSG_REPLAY_MISS):
            return
        if fields["shard"] != self.shard:
            raise ValueError("message of shard %d in stream of shard %d"
                             % (fields["shard"], self.shard))
        if kind == MSG_STAMP:
            self.upper[fields["stream"]] = fields["stamp"] >> 7
            if fields["stream"] == STREAM_DELTA and self.first_stamp is None:
                self.first_stamp = fields["stamp"]
            return
        if kind == MSG_PASS_START:
            self.upper[STREAM_IMAGE] = fields["stamp"] >> 7
            self.current = None
            if self.first_stamp is None or fields["stamp"] < self.first_stamp:
                self.images = None
                return
            self.pass_start = fields["stamp"]
            self.images = {}
            return
        if kind == MSG_PASS_END:
            self.upper[STREAM_IMAGE] = fields["stamp"] >> 7
            if self.images is not None:
                self.passes.append((self.pass_start, self.images))
            self.images = None
            return
        if kind in DELTA_TYPES:
            if self.first_stamp is None:
                return
            fields["stamp"] = self._extend(STREAM_DELTA, fields["stamp7"])
            self.deltas.append(fields)
            return
        if self.images is None:
            return
        stamp = self._extend(STREAM_IMAGE, fields["stamp7"])
        if kind == MSG_LEVEL:
            self.current = {"side": fields["side"], "level": fields["level"],
                            "price": fields["price"], "header": stamp, "orders": []}
        elif kind == MSG_ORDER:
            self.current["orders"].append((fields["handle"], fields["quantity"],
                                           fields["order_id"], stamp))
        elif kind == MSG_LEVEL_END:
            self.current["end"] = stamp
            self.images[(fields["side"], fields["level"])] = self.current
            self.current = None

    def book(self, pass_index=0):
        """Book from one complete pass and every later delta, in book.hex order."""
        if len(self.passes) <= pass_index:
            return None
        start, images = self.passes[pass_index]
        by_level = {}
        for delta in sorted(self.deltas, key=lambda item: item["stamp"]):
            if delta["type"] != MSG_REJECT and delta["stamp"] > start:
                by_level.setdefault((delta["side"], delta["level"]), []).append(delta)

        entries = []
        for side in (BID, ASK):
            for level in range(LEVELS):
                image = images.get((side, level))
                if image is None:
                    image = {"price": None, "header": start, "end": start, "orders": []}
                queue = _rebuild_level(image, by_level.get((side, level), []))
                price = image["price"]
                if price is None:
                    price = (self.band_base + level) & MASK32
                for position, order in enumerate(queue):
                    entries.append((self.shard, side, level, position, order["handle"],
                                    order["quantity"], order["order_id"], price))
        return entries


def _rebuild_level(image, deltas):
    """Apply a level's deltas to its image by the rebuilding rule.

    One image can hold two orders with the same handle (one left ahead of the
    walker and the handle joined the tail again), so a delta is matched to the
    oldest image order of its handle that is still in the queue.
    """
    queue = [{"handle": handle, "quantity": quantity, "order_id": order_id, "asof": asof}
             for handle, quantity, order_id, asof in image["orders"]]
    for delta in deltas:
        stamp = delta["stamp"]
        if stamp <= image["header"]:
            continue
        handle = delta["handle"]
        held = [order for order in queue if order["handle"] == handle and order["asof"] is not None]
        if delta["type"] == MSG_ADD:
            if any(order["asof"] >= stamp for order in held):
                continue
            if stamp > image["end"]:
                queue.append({"handle": handle, "quantity": delta["quantity"],
                              "order_id": delta["order_id"], "asof": None})
            continue
        if held:
            target = held[0]
            if target["asof"] >= stamp:
                continue
        else:
            if stamp <= image["end"]:
                continue
            target = next((order for order in queue if order["handle"] == handle), None)
            if target is None:
                continue
        if delta["type"] == MSG_DELETE or delta["remaining"] == 0:
            queue.remove(target)
        else:
            target["quantity"] = delta["remaining"]
    return queue


# Case file lines

def delta_line(shard, stamp, message):
    return "%050x" % ((shard << 192) | ((stamp & MASK64) << 128) | message)


def event_line(gap, event):
    return "%072x" % (((gap & MASK32) << 256) | event.encode())


def config_line(address, data):
    return "%012x" % (((address & MASK16) << 32) | (data & MASK32))


def write_line(index, address, data, accepted):
    """A ring write offered after the first index events, with its expected error bit."""
    return "%022x" % (((index & MASK32) << 56) | ((0 if accepted else 1) << 48)
                      | ((address & MASK16) << 32) | (data & MASK32))


def book_line(entry):
    shard, side, level, position, handle, quantity, order_id, price = entry
    value = shard
    for width, part in ((8, side), (8, level), (16, position), (16, handle),
                        (32, quantity), (64, order_id), (32, price)):
        value = (value << width) | part
    return "%046x" % value
