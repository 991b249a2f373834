# Testbench case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from publisher_model import (ADD, ASK, BID, DELETE, EXECUTE, HANDLES, REDUCE, Event,
                             Publisher, band_base_address, book_line, config_line,
                             delta_line, event_line, instrument_address, replay_enable_address,
                             ring_address, walker_enable_address, write_line)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Publisher()
        self.config = []
        self.later_writes = []
        self.events = []
        self.deltas = []
        self.first_segment = None
        self.clock = 1000
        self.route = [0, 1, 2, 3]

        # Write the walker enable at its reset value so that no config file is empty
        for shard in range(4):
            self.write(walker_enable_address(shard), 1)

    def write(self, address, data):
        self.config.append((address, data))
        self.model.ring_write(address, data)

    def write_between(self, address, data):
        """A ring write offered once every event so far has been applied."""
        accepted = self.model.ring_write(address, data)
        self.later_writes.append((len(self.events), address, data, accepted))
        return accepted

    def send(self, event, gap=0):
        self.clock += gap + 1
        event.timestamp = self.clock
        self.events.append((gap, event))
        result = self.model.ingest(event)
        if result is not None:
            self.deltas.append(result)
        return result

    def reset(self):
        self.first_segment = len(self.events)
        self.deltas = []
        self.model.reset()

    # Event building
    def shard(self, index):
        return self.model.shards[index]

    def free_handles(self, index):
        orders = self.shard(index).orders
        return [handle for handle in range(HANDLES) if handle not in orders]

    def add(self, index, side, price, handle, quantity=None, gap=0, instrument=None):
        if quantity is None:
            quantity = self.rng.randint(1, 1000)
        event = Event(ADD, self.route[index] if instrument is None else instrument, side, handle,
                      price, quantity, self.rng.getrandbits(64))
        return self.send(event, gap)

    def remove(self, index, kind, handle, amount=None, gap=0, instrument=None):
        order = self.shard(index).orders[handle]
        price = (self.shard(index).band_base + order.level) & 0xFFFFFFFF
        if amount is None:
            amount = self.rng.randint(1, 1000) if kind == DELETE else order.quantity
        event = Event(kind, self.route[index] if instrument is None else instrument, order.side,
                      handle, price, amount, self.rng.getrandbits(64))
        return self.send(event, gap)

    def random_event(self, index, levels, gap=0, sequential=False, pool=None,
                     mix=(0.45, 0.60, 0.75)):
        """Send one event of the usual mix to a shard, on the given price levels."""
        rng = self.rng
        pool = range(HANDLES) if pool is None else pool
        orders = self.shard(index).orders
        live = [handle for handle in pool if handle in orders]
        free = [handle for handle in pool if handle not in orders]
        draw = rng.random()
        if free and (not live or draw < mix[0]):
            handle = free[0] if sequential else rng.choice(free)
            side = rng.randrange(2)
            price = rng.choice(levels[side])
            quantity = rng.randint(1, 1000)
            if rng.random() < 0.02:
                quantity = rng.randint(1 << 20, 0xFFFFFFFF)
            return self.add(index, side, price, handle, quantity, gap)

        handle = rng.choice(live)
        remaining = self.shard(index).orders[handle].quantity
        if draw < mix[1] or draw < mix[2]:
            kind = REDUCE if draw < mix[1] else EXECUTE
            if rng.random() < 0.3:
                amount = remaining + rng.randint(0, 3)
            else:
                amount = rng.randint(1, max(1, remaining - 1))
            return self.remove(index, kind, handle, amount, gap)
        return self.remove(index, DELETE, handle, None, gap)

    # Output
    def meta(self):
        first = len(self.events) if self.first_segment is None else self.first_segment
        return [len(self.events), len(self.deltas), len(self.config),
                len(self.model.book()), self.model.dropped, first, len(self.later_writes), 0]

    def files(self):
        files = {
            "meta.hex": ["%08x" % value for value in self.meta()],
            "config.hex": [config_line(address, data) for address, data in self.config],
            "events.hex": [event_line(gap, event) for gap, event in self.events],
            "deltas.hex": [delta_line(shard, stamp, message)
                           for shard, stamp, message in self.deltas],
            "book.hex": [book_line(entry) for entry in self.model.book()],
        }
        if self.later_writes:
            files["writes.hex"] = [write_line(*write) for write in self.later_writes]
        return files


def side_levels(bid_low, ask_low, count):
    return (list(range(bid_low, bid_low + count)), list(range(ask_low, ask_low + count)))


# Cases

def case_workload():
    case = Case("workload", 101)
    levels = side_levels(100, 121, 20)
    for shard in range(4):
        for count in range(1500):
            gap = case.rng.randint(1, 30) if case.rng.random() < 0.03 else 0
            case.random_event(shard, levels, gap, sequential=count >= 750)
    return case


def case_latency():
    case = Case("latency", 102)
    levels = side_levels(60, 66, 5)
    for _ in range(240):
        case.random_event(case.rng.randrange(4), levels, case.rng.randint(40, 64))
    return case


def case_same_level():
    case = Case("same_level", 103)
    for shard, side, base in ((0, BID, 10), (2, ASK, 200)):
        # Build three orders on one level
        for handle in (1, 2, 3):
            case.add(shard, side, base, handle)

        # Delete an order right after its add
        case.add(shard, side, base, 4)
        case.remove(shard, DELETE, 4)

        # Reduce and execute right after an add
        case.add(shard, side, base, 5, 100)
        case.remove(shard, REDUCE, 5, 30)
        case.remove(shard, EXECUTE, 5, 70)

        # Delete head, middle and tail of a five-order queue
        for handle in (6, 7, 8, 9, 10):
            case.add(shard, side, base + 1, handle)
        case.remove(shard, DELETE, 6)
        case.remove(shard, DELETE, 8)
        case.remove(shard, DELETE, 10)

        # Reuse handles right after their delete
        case.remove(shard, DELETE, 7)
        case.add(shard, side, base + 1, 7)
        case.add(shard, side, base + 1, 7)
        case.remove(shard, DELETE, 9)
        case.add(shard, side, base + 2, 9)

        # Empty a level and fill it again
        case.remove(shard, DELETE, 9)
        case.add(shard, side, base + 2, 11)

        # Use one bank back to back
        for handle in (16, 20, 24, 28):
            case.add(shard, side, base + 3, handle)
        case.remove(shard, DELETE, 20)
        case.remove(shard, DELETE, 24)
        case.remove(shard, REDUCE, 16, 1)
        case.remove(shard, DELETE, 28)
        case.add(shard, side, base + 3, 24)

        # Delete the tail and add behind it at once
        case.remove(shard, DELETE, 3)
        case.add(shard, side, base, 3)
        case.remove(shard, EXECUTE, 1)
        case.add(shard, side, base, 1)

    for shard in (1, 3):
        group_edges(case, shard)
    one_bank_runs(case, 0, BID, 5)
    one_bank_runs(case, 2, ASK, 250)
    return case


def group_edges(case, shard):
    """Empty the only level of one group of sixteen while the next group holds a lower level."""
    rng = case.rng
    for first in (0, 1):
        starts = range(first, 15, 2)
        lasting = [(side, 16 * group + 18) for group in starts for side in (BID, ASK)]
        toggled = [(side, 16 * group + 14) for group in starts for side in (BID, ASK)]
        handles = iter(case.free_handles(shard))
        held = {}
        for side, level in lasting:
            held[side, level] = next(handles)
            case.add(shard, side, level, held[side, level], gap=rng.randint(0, 3))

        # Let the walker find each toggled level filled, then empty
        for _ in range(3):
            added = []
            for side, level in toggled:
                added.append(next(handles))
                case.add(shard, side, level, added[-1], gap=rng.randint(0, 3))
            for index, handle in enumerate(added):
                case.remove(shard, DELETE, handle, gap=600 if index == 0 else rng.randint(0, 3))

            # Give the walker a pass over the emptied levels before the next round
            case.add(shard, BID, 255, next(handles), gap=600)
        for handle in held.values():
            case.remove(shard, DELETE, handle)


def one_bank_runs(case, shard, side, level):
    """Runs of events whose node accesses all fall in bank 0, on a level that only they use."""
    handles = [handle for handle in case.free_handles(shard) if handle % 4 == 0]
    queue = case.shard(shard).levels[side][level].queue

    # Adds behind a bank-0 tail, four accesses each
    for handle in handles[:24]:
        case.add(shard, side, level, handle)
    spare = handles[24:40]

    # Partial reduces, two accesses each
    for handle in list(queue[:12]):
        case.remove(shard, REDUCE, handle, 1)

    # Deletes in the middle of the queue, six accesses each
    for _ in range(8):
        case.remove(shard, DELETE, queue[len(queue) // 2])

    # Delete the tail and add behind its predecessor, then touch that predecessor at once,
    # with up to two deletes ahead that leave writes of the bank still to drain
    for count in range(24):
        for _ in range(count % 3):
            spare.append(queue[len(queue) // 2])
            case.remove(shard, DELETE, queue[len(queue) // 2])
        spare.append(queue[-1])
        case.remove(shard, DELETE, queue[-1])
        case.add(shard, side, level, spare.pop(0))
        if count % 2:
            case.remove(shard, REDUCE, queue[-2], 1)
        else:
            spare.append(queue[-2])
            case.remove(shard, DELETE, queue[-2])
        while len(queue) < 12:
            case.add(shard, side, level, spare.pop(0))


def case_busy_level():
    case = Case("busy_level", 104)
    busy = 77
    handles = list(range(HANDLES))
    case.rng.shuffle(handles)
    for handle in handles[:1000]:
        case.add(1, BID, busy, handle)

    others = side_levels(70, 90, 8)
    for count in range(900):
        rng = case.rng
        gap = rng.randint(0, 12)
        if count % 60 == 30:
            case.random_event(rng.choice((0, 2, 3)), others, gap)
            continue
        queue = case.shard(1).levels[BID][busy].queue
        draw = rng.random()
        free = case.free_handles(1)
        if draw < 0.08:
            case.random_event(1, others, gap)
        elif draw < 0.45 and free:
            case.add(1, BID, busy, rng.choice(free), gap=gap)
        elif draw < 0.65 and queue:
            case.remove(1, EXECUTE, queue[0], gap=gap)
        elif queue:
            case.remove(1, DELETE, rng.choice(queue), gap=gap)
    return case


def case_errors():
    case = Case("errors", 105)
    base = 1000
    case.write(band_base_address(1), base)
    case.write(instrument_address(3), 1)
    rng = case.rng
    valid = side_levels(base + 20, base + 40, 6)

    pool = range(100, 400)

    def fill(count=2):
        for _ in range(count):
            case.random_event(1, valid, rng.randint(0, 3), pool=pool)
            case.random_event(0, side_levels(20, 40, 6), 0)

    def event(kind, side, handle, price, quantity=5, instrument=1, gap=0):
        return case.send(Event(kind, instrument, side, handle, price, quantity,
                               rng.getrandbits(64)), gap)

    for handle in (3, 7, 11):
        case.add(1, BID, base + 10, handle, 50)
    case.add(1, ASK, base + 255, 12, 50)
    case.add(1, BID, base, 13, 50)
    fill()

    # Bad type, before any other reason
    for kind in (0, 5, 9, 15):
        event(kind, BID, 3, base + 10)
    event(0, BID, 500, base - 1, 0)
    fill()

    # Level out of range
    event(ADD, BID, 600, base - 1)
    event(ADD, ASK, 601, base + 256)
    event(ADD, BID, 602, 0)
    event(ADD, BID, 603, 0xFFFFFFFF)
    event(REDUCE, BID, 3, base - 1)
    event(DELETE, BID, 3, base + 256)
    event(ADD, BID, 604, base - 1, 0)
    event(DELETE, BID, 700, base + 300)
    fill()

    # Quantity zero
    event(ADD, BID, 610, base + 10, 0)
    event(REDUCE, BID, 3, base + 10, 0)
    event(EXECUTE, BID, 7, base + 10, 0)
    event(ADD, BID, 3, base + 10, 0)
    event(REDUCE, BID, 800, base + 10, 0)
    fill()

    # Add on a handle in use
    event(ADD, BID, 3, base + 10)
    event(ADD, ASK, 7, base + 50)
    event(ADD, BID, 12, base + 255)
    fill()

    # Unknown handle
    event(REDUCE, BID, 900, base + 10)
    event(EXECUTE, ASK, 901, base + 10)
    event(DELETE, BID, 902, base + 10)
    event(DELETE, ASK, 902, base + 99, 1, gap=5)
    case.remove(1, DELETE, 11)
    event(DELETE, BID, 11, base + 10)
    event(REDUCE, BID, 11, base + 10, 1)
    fill()

    # Side and level mismatch
    event(DELETE, ASK, 3, base + 10)
    event(REDUCE, BID, 3, base + 11)
    event(EXECUTE, ASK, 12, base + 254)
    event(DELETE, BID, 12, base + 255)
    event(REDUCE, BID, 7, base + 9, 1)
    fill()

    # Edges of the band and a delete with a zero quantity
    case.add(1, ASK, base, 14, 9)
    case.remove(1, DELETE, 14, 0)
    case.remove(1, DELETE, 13, 0)

    # Unmapped instruments, and instrument 1 twice in the table
    for instrument in (3, 4, 0xFFFF, 0x8001):
        event(ADD, BID, 20, base + 10, 5, instrument)
        fill(1)
    for handle in range(30, 36):
        event(ADD, BID, handle, base + 30, 5, 1)
    for _ in range(60):
        draw = rng.random()
        if draw < 0.15:
            event(rng.choice((0, 6, 7, 8)), rng.randrange(2), rng.randrange(1024), base + 10)
        elif draw < 0.25:
            event(ADD, BID, 5, base + 10, 5, rng.choice((3, 5, 0x1234)))
        else:
            shard = rng.choice((0, 1, 2))
            case.random_event(shard, valid if shard == 1 else side_levels(20, 40, 6),
                              rng.randint(0, 2), pool=pool)
    return case


def case_stamps():
    case = Case("stamps", 106)
    levels = side_levels(30, 40, 4)

    # Shard 0 and shard 3 take one event each, then stay idle
    case.add(0, BID, 30, 1, 10)
    case.add(3, ASK, 41, 2, 20)
    for _ in range(300):
        case.random_event(case.rng.choice((1, 2)), levels)

    # Shard 0 after a jump of more than 128 stamps
    case.add(0, BID, 30, 3, 11)
    case.remove(0, REDUCE, 1, 4)

    # Cross further stamp boundaries with a long idle stretch
    for _ in range(140):
        case.random_event(case.rng.choice((1, 2)), levels)
    case.add(3, ASK, 41, 4, 5, gap=2000)
    case.remove(3, DELETE, 2)
    for _ in range(130):
        case.random_event(case.rng.choice((0, 1, 2)), levels)
    case.add(3, ASK, 42, 5, 7, gap=300)
    return case


def case_gap():
    case = Case("gap", 107)
    levels = side_levels(40, 52, 10)
    for _ in range(3600):
        case.random_event(case.rng.randrange(4), levels)
    return case


def case_backpressure():
    case = Case("backpressure", 108)
    levels = side_levels(40, 52, 10)
    for _ in range(400):
        case.random_event(case.rng.randrange(4), levels)

    # Runs of events whose node accesses all fall in bank 0, so that the event queue fills
    for shard in range(4):
        handles = [handle for handle in case.free_handles(shard) if handle % 4 == 0][:24]
        for handle in handles:
            case.add(shard, BID, levels[BID][shard], handle)
        case.rng.shuffle(handles)
        for handle in handles:
            case.remove(shard, DELETE, handle)
    return case


def case_reset():
    case = Case("reset", 109)
    levels = side_levels(80, 90, 6)
    for _ in range(300):
        case.random_event(case.rng.randrange(4), levels, case.rng.choice((0, 0, 0, 2)))
    live = [(shard, sorted(case.shard(shard).orders)) for shard in range(4)]
    saved = [(shard, handle, case.shard(shard).orders[handle])
             for shard, handles in live for handle in handles[:3]]
    case.reset()

    # Cancel orders that were live before the reset
    rng = case.rng
    for shard, handle, order in saved:
        case.send(Event(DELETE, shard, order.side, handle, order.level, 0, rng.getrandbits(64)))
    for _ in range(280):
        case.random_event(rng.randrange(4), levels, rng.choice((0, 0, 0, 2)))
    return case


def case_ring():
    case = Case("ring", 110)
    bases = (1000, 0x00100000, 0xFFFFFF80, 7)
    instruments = (2, 0x5A5A0003, 0, 1)
    for shard in range(4):
        case.write(instrument_address(shard), instruments[shard])
        case.write(band_base_address(shard), bases[shard])
    rng = case.rng

    def event(kind, instrument, side, handle, price, quantity=5):
        return case.send(Event(kind, instrument, side, handle, price, quantity,
                               rng.getrandbits(64)), rng.randint(0, 4))

    # Instruments 2, 3, 0 and 1 reach shards 0 to 3
    for shard, instrument in enumerate((2, 3, 0, 1)):
        base = bases[shard]
        event(ADD, instrument, BID, 1, base)
        event(ADD, instrument, BID, 2, base + 255)
        event(ADD, instrument, ASK, 3, base + 128)
        event(ADD, instrument, ASK, 4, base - 1)
        event(ADD, instrument, ASK, 5, base + 256)
        event(ADD, instrument, BID, 6, base + 3)
        event(DELETE, instrument, BID, 6, base + 3)
        event(ADD, instrument, BID, 7, shard)

    # Prices that wrap around zero on shard 2
    for handle, price in ((20, 0xFFFFFFFF), (21, 0), (22, 0x7F), (23, 0x80), (24, 0xFFFFFF7F)):
        event(ADD, 0, BID, handle, price)
    event(REDUCE, 0, BID, 21, 0, 2)
    event(REDUCE, 0, BID, 21, 0x100, 2)
    event(DELETE, 0, BID, 20, 0xFFFFFFFE)

    # Instruments that no entry holds any more
    for instrument in (0x5A5A, 4, 0xFFFF):
        event(ADD, instrument, BID, 30, 10)

    case.route = [2, 3, 0, 1]
    for _ in range(80):
        shard = rng.randrange(4)
        base = bases[shard]
        levels = ([(base + level) & 0xFFFFFFFF for level in range(120, 126)],
                  [(base + level) & 0xFFFFFFFF for level in range(126, 132)])
        result = case.random_event(shard, levels, rng.randint(0, 4))
        if result is None or result[0] != shard:
            raise RuntimeError("ring case steered an event to the wrong shard")
    return case


def case_dirty_race():
    case = Case("dirty_race", 111)
    handles = (12, 40)

    # Ask level 7 of shard 1 holds one order at a time. Each round deletes it and adds the other
    # handle on the same level at once or one or two cycles later. A pass starts only in a cycle
    # with no event on its way, or after seven cycles of events, so each round first keeps shard 1
    # busy with a burst of adds and deletes on bid level 20, of a length that moves the delete
    # against the pass that the burst forces to start.
    case.add(1, ASK, 7, handles[0], 10)
    for count in range(240):
        burst = 4 + count % 9
        for index in range(burst):
            filler = 200 + index % 2
            if index % 2 == 0:
                case.add(1, BID, 20, filler, 5, gap=48 + count % 23 if index == 0 else 0)
            else:
                case.remove(1, DELETE, filler - 1, gap=0)
        if burst % 2:
            case.remove(1, DELETE, 200 + (burst - 1) % 2, gap=0)
        case.remove(1, DELETE, handles[count % 2], gap=0)
        case.add(1, ASK, 7, handles[(count + 1) % 2], 10 + count % 90, gap=count % 3)
    return case


def case_band_base():
    case = Case("band_base", 112)
    base = 1000
    for shard in range(4):
        case.write(band_base_address(shard), base)

    # Shard 1 holds handle 9 at price 1010 on bid level 10 and orders on the levels that
    # the prices would take under a base of 1004. Shard 2's orders all leave again.
    case.add(1, BID, base + 10, 9, 50)
    case.add(1, BID, base + 10, 10, 60)
    case.add(1, BID, base + 6, 11, 70)
    case.add(1, ASK, base + 14, 12, 80)
    case.add(2, ASK, base + 30, 20, 5)
    case.add(2, ASK, base + 30, 21, 6)
    case.remove(2, DELETE, 20)
    case.remove(2, EXECUTE, 21)
    case.add(0, ASK, base + 200, 30, 14)
    case.add(3, BID, base + 1, 31, 15)

    # The write is refused on shards 0, 1 and 3, which hold orders, and taken on shard 2
    for shard in range(4):
        case.write_between(band_base_address(shard), base + 4)

    # Shard 1 keeps its base: handle 9 is reduced, executed and deleted on level 10,
    # and a new add at 1010 joins level 10 behind handle 10
    case.remove(1, REDUCE, 9, 5)
    case.remove(1, EXECUTE, 9, 5)
    case.add(1, BID, base + 10, 13, 7)
    case.remove(1, DELETE, 9)
    case.add(1, BID, base + 10, 9, 8)
    case.remove(1, REDUCE, 11, 1)

    # Shard 2 uses the new base: 1034 is level 30, and 1003 lies below the band
    case.add(2, ASK, base + 34, 20, 9)
    case.add(2, BID, base + 3, 22, 9)
    case.add(2, BID, base + 4, 23, 9)

    # Once shard 1 is empty its write is taken, and 1010 then lies on level 6
    for handle in sorted(case.shard(1).orders):
        case.remove(1, DELETE, handle)
    case.write_between(band_base_address(1), base + 4)
    case.add(1, BID, base + 10, 9, 11)
    case.add(1, BID, base + 14, 10, 12)
    case.add(1, ASK, base + 14, 12, 13)
    levels = side_levels(base + 20, base + 30, 4)
    for _ in range(40):
        case.random_event(case.rng.choice((1, 2)), levels, case.rng.randint(0, 3))

    # Leave only handle 9 on shard 1, which the testbench deletes before its own writes
    for shard in range(4):
        for handle in sorted(case.shard(shard).orders):
            if (shard, handle) != (1, 9):
                case.remove(shard, DELETE, handle)
    return case


def case_held_delta():
    """Bursts on shard 1 whose last delta meets a gap request while every walker has images ready."""
    case = Case("held_delta", 111)
    rng = case.rng
    levels = side_levels(20, 30, 6)

    # Rest orders on every shard, most of them on shard 1
    for count in range(160):
        shard = 1 if count % 2 else rng.choice((0, 2, 3))
        side = rng.randrange(2)
        case.add(shard, side, rng.choice(levels[side]), rng.choice(case.free_handles(shard)))

    # Each round leaves the previous answer time to end, then sends one to three events to shard 1,
    # 0 to 9 cycles apart. Every third round the other shards keep their own slots busy while the
    # answer runs.
    for round_index in range(36):
        busy = round_index % 3 == 2
        spacing = 3 * (round_index // 3 % 4)
        for position in range(1 + round_index % 3):
            gap = (3000 if round_index % 3 == 0 else 1500) if position == 0 else spacing
            case.random_event(1, levels, gap)
        if busy:
            for count in range(48):
                case.random_event((0, 2, 3)[count % 3], levels, rng.randint(0, 2))
    return case


def case_quiet_stamp():
    """Shard 3 halts with resting orders while the other shards trade, once for long and once briefly."""
    case = Case("quiet_stamp", 112)
    rng = case.rng
    levels = side_levels(60, 70, 5)

    # Build the book of shard 3 and a few orders elsewhere
    for count in range(120):
        side = rng.randrange(2)
        case.add(3, side, rng.choice(levels[side]), rng.choice(case.free_handles(3)))
        if count % 4 == 0:
            case.random_event(rng.randrange(3), levels)

    # A long halt, over which the stamps cross several 128 boundaries
    for _ in range(400):
        case.random_event(rng.randrange(3), levels, rng.randint(2, 6))
    for _ in range(20):
        case.random_event(3, levels, rng.randint(0, 3))

    # A short halt that starts just after a 128 boundary and stays below the next one
    while case.model.next_stamp % 128 != 4:
        case.random_event(3 if case.model.next_stamp % 16 == 0 else rng.randrange(3), levels)
    case.random_event(3, levels)
    for _ in range(60):
        case.random_event(rng.randrange(3), levels, 30)
    for _ in range(20):
        case.random_event(3, levels, rng.randint(0, 3))
    return case


def case_stamp_placement():
    """STAMP markers while the queues of shard 0 are backed up, in both streams."""
    case = Case("stamp_placement", 113)
    rng = case.rng
    levels = side_levels(90, 100, 8)
    for _ in range(40):
        side = rng.randrange(2)
        case.add(0, side, rng.choice(levels[side]), rng.choice(case.free_handles(0)))
    for count in range(760):
        shard = 0 if count % 2 == 0 else rng.randrange(1, 4)
        case.random_event(shard, levels)
    return case


def case_replay_enable():
    """Traffic with REPLAY_ENABLE cleared and set between events, and writes to its refused neighbours."""
    case = Case("replay_enable", 114)
    case.write(replay_enable_address(), 1)
    levels = side_levels(40, 52, 10)

    # Bit 0 alone counts, so each write sets the other bits to the opposite of bit 0
    writes = {
        100: [(replay_enable_address(), 0xFFFFFFFE), (ring_address(0, 0x008), 1)],
        200: [(replay_enable_address(), 0x80000001), (ring_address(0, 0x00F), 0)],
        260: [(replay_enable_address(), 0x00000002), (ring_address(0, 0x006), 1)],
        340: [(replay_enable_address(), 0x7FFFFFFF)],
    }
    for count in range(400):
        for address, data in writes.get(count, []):
            case.write_between(address, data)
        gap = case.rng.randint(1, 20) if case.rng.random() < 0.05 else 0
        case.random_event(case.rng.randrange(4), levels, gap)
    if case.model.replay_enable != 1:
        raise RuntimeError("the replay_enable case must end with REPLAY_ENABLE set")
    return case


GENERATORS = {
    "workload": case_workload,
    "latency": case_latency,
    "same_level": case_same_level,
    "busy_level": case_busy_level,
    "errors": case_errors,
    "stamps": case_stamps,
    "gap": case_gap,
    "backpressure": case_backpressure,
    "reset": case_reset,
    "ring": case_ring,
    "dirty_race": case_dirty_race,
    "band_base": case_band_base,
    "held_delta": case_held_delta,
    "quiet_stamp": case_quiet_stamp,
    "stamp_placement": case_stamp_placement,
    "replay_enable": case_replay_enable,
}


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for name, lines in case.files().items():
        with open(os.path.join(folder, name), "w", newline="\n") as handle:
            handle.write("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=CASES, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", help="cases to write (all when none is given)")
    arguments = parser.parse_args()

    total = 0
    for name in arguments.names or GENERATORS:
        case = GENERATORS[name]()
        write_case(case, arguments.out)
        meta = case.meta()
        total += meta[0]
        print("case %-12s events %5d  deltas %5d  config %2d  book %4d  dropped %2d  first segment %5d"
              % (name, meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]))
    print("wrote %d events to %s" % (total, arguments.out))


if __name__ == "__main__":
    main()
