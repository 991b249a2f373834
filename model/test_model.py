# Reference model tests

import filecmp
import os
import random
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate_cases
from publisher_model import (ADD, ASK, BID, DELETE, EXECUTE, MSG_ADD, MSG_DELETE,
                             MSG_EXECUTE, MSG_LEVEL, MSG_ORDER,
                             MSG_PASS_END, MSG_PASS_START, MSG_REDUCE, MSG_REJECT,
                             MSG_STAMP, REASON_IN_USE, REASON_MISMATCH, REASON_QUANTITY,
                             REASON_RANGE, REASON_TYPE, REASON_UNKNOWN, REDUCE,
                             STREAM_DELTA, STREAM_IMAGE, Event, Joiner, Publisher, Walker,
                             band_base_address, book_line, config_line, decode_message,
                             delta_line, event_line, insert_stamp_markers, write_line,
                             instrument_address, message_add, message_delete,
                             message_level, message_level_end, message_order, message_pass,
                             message_reduce, message_reject, message_stamp, pack_beats,
                             pass_stamp_item, replay_enable_address, MSG_EMPTY)

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")


def mismatches(expected, actual):
    """Indexes at which two line lists differ, with a length difference as one more."""
    found = [index for index, (left, right) in enumerate(zip(expected, actual)) if left != right]
    if len(expected) != len(actual):
        found.append(min(len(expected), len(actual)))
    return found


def send(publisher, kind, side, handle, price, quantity=0, order_id=0, instrument=0):
    return publisher.ingest(Event(kind, instrument, side, handle, price, quantity, order_id))


def queue(publisher, side, level, shard=0):
    return publisher.shards[shard].levels[side][level].queue


# Event and message encodings

def test_event_fields():
    event = Event(ADD, 0xBEEF, ASK, 0x3A5, 0x12345678, 0x9ABCDEF0, 0x0123456789ABCDEF, 0x55AA55AA)
    value = event.encode(stamp=0x1122334455667788)
    assert value & 0xF == 1
    assert (value >> 4) & 0xFFFF == 0xBEEF
    assert (value >> 20) & 1 == 1
    assert (value >> 21) & 0x3FF == 0x3A5
    assert (value >> 31) & 1 == 0
    assert (value >> 32) & 0xFFFFFFFF == 0x12345678
    assert (value >> 64) & 0xFFFFFFFF == 0x9ABCDEF0
    assert (value >> 96) & ((1 << 64) - 1) == 0x0123456789ABCDEF
    assert (value >> 160) & 0xFFFFFFFF == 0x55AA55AA
    assert value >> 192 == 0x1122334455667788
    assert Event.decode(value) == event


def test_add_message_bits():
    # Upper word worked by hand: 0010 10 0000101 1 00010010 1110100101
    message = message_add(2, 0x85, 1, 0x12, 0x3A5, 100, 0x0123456789ABCDEF)
    assert message == 0x282C4BA5_00000064_0123456789ABCDEF


def test_reject_message_bits():
    # Upper word 0110 01 0000011 000000000 0000000101, reason 4 and type 1 in [95:88]
    message = message_reject(1, 3, 5, 4, 1)
    assert message == 0x64180005_41000000_0000000000000000


def test_reduce_and_delete_message_bits():
    assert message_reduce(0, 0x7F, 0, 0xFF, 0x3FF, 7, 9) == 0x33FBFFFF_00000007_00000009_00000000
    assert message_delete(3, 0, 1, 0, 0, 0xFFFFFFFF) == 0x5C040000_FFFFFFFF_00000000_00000000


def test_image_message_bits():
    assert message_level(0, 2, 1, 3, 1000, 0x1003) == (
        (8 << 124) | (2 << 115) | (1 << 114) | (3 << 106) | (1000 << 95) | (0x1003 << 32))
    assert message_order(1, 1, 9, 5, 6) == (9 << 124) | (1 << 122) | (1 << 115) | (9 << 96) | (5 << 64) | 6
    assert message_level_end(2, 0, 0, 1, True) == (10 << 124) | (2 << 122) | (1 << 106) | (1 << 105)
    assert message_pass(3, MSG_PASS_START, 0x123456789) == (11 << 124) | (3 << 122) | 0x123456789
    fields = decode_message(message_level(0, 0x90, 1, 200, 2047, 0xFFFFFFFF))
    assert (fields["stamp7"], fields["side"], fields["level"], fields["count"], fields["price"]) == (
        0x10, 1, 200, 2047, 0xFFFFFFFF)


def test_case_line_widths():
    event = Event(ADD, 1, 0, 2, 3, 4, 5, 6)
    assert event_line(0xFFFFFFFF, event) == "ffffffff" + "%064x" % event.encode()
    assert len(delta_line(3, 1 << 63, message_add(3, 1, 0, 0, 0, 1, 1))) == 50
    assert delta_line(3, 2, 0)[:18] == "030000000000000002"
    assert config_line(0x1000, 0xDEADBEEF) == "1000deadbeef"
    assert write_line(0x12, 0x2000, 0x3EC, False) == "00000012012000000003ec"
    line = book_line((1, 1, 0xFE, 0x0102, 0x3FF, 0x11223344, 0x5566778899AABBCC, 0xCAFEF00D))
    assert line == "0101fe010203ff112233445566778899aabbcccafef00d"
    assert len(line) == 46


# Steering and stamps

def test_steering_lowest_match_and_drops():
    publisher = Publisher()
    publisher.ring_write(instrument_address(2), 7)
    publisher.ring_write(instrument_address(3), 7)
    publisher.ring_write(instrument_address(1), 0xABCD0009)
    assert publisher.instruments == [0, 9, 7, 7]

    assert send(publisher, ADD, BID, 1, 1, 1, instrument=7)[:2] == (2, 1)
    assert send(publisher, ADD, BID, 1, 1, 1, instrument=3) is None
    assert send(publisher, ADD, BID, 1, 1, 1, instrument=1) is None
    assert publisher.dropped == 2
    assert send(publisher, ADD, BID, 1, 1, 1, instrument=9)[:2] == (1, 2)
    assert send(publisher, ADD, BID, 2, 1, 1, instrument=0)[:2] == (0, 3)

    publisher.reset()
    assert publisher.instruments == [0, 1, 2, 3]
    assert publisher.dropped == 0
    assert send(publisher, ADD, BID, 1, 1, 1, instrument=3)[:2] == (3, 1)


def test_ring_writes_to_read_only_registers_change_nothing():
    publisher = Publisher()
    assert not publisher.ring_write(0x0003, 5)
    assert not publisher.ring_write(0x1002, 5)
    assert not publisher.ring_write(0x6000, 5)
    assert publisher.ring_write(band_base_address(3), 0x80000000)
    assert publisher.shards[3].band_base == 0x80000000


def test_replay_enable_takes_bit_0_and_returns_to_1_at_reset():
    publisher = Publisher()
    assert publisher.replay_enable == 1
    assert publisher.ring_write(replay_enable_address(), 0xFFFFFFFE)
    assert publisher.replay_enable == 0
    for register in (0x006, 0x008, 0x00F, 0x1007):
        assert not publisher.ring_write(register, 1)
    assert publisher.replay_enable == 0
    assert publisher.ring_write(replay_enable_address(), 0x80000001)
    assert publisher.replay_enable == 1
    assert publisher.ring_write(replay_enable_address(), 2)
    publisher.reset()
    assert publisher.replay_enable == 1


# Book rules

def test_add_joins_tail_in_order():
    publisher = Publisher()
    for handle in (5, 1, 9):
        shard, stamp, message = send(publisher, ADD, BID, handle, 42, 10 * handle, handle)
        fields = decode_message(message)
        assert fields["type"] == MSG_ADD
        assert (fields["side"], fields["level"], fields["handle"]) == (BID, 42, handle)
        assert (fields["quantity"], fields["order_id"]) == (10 * handle, handle)
    assert queue(publisher, BID, 42) == [5, 1, 9]
    assert publisher.shards[0].levels[BID][42].price == 42
    assert publisher.book()[2] == (0, BID, 42, 2, 9, 90, 9, 42)


def test_reduce_partial_full_and_over():
    publisher = Publisher()
    send(publisher, ADD, ASK, 3, 10, 100)
    send(publisher, ADD, ASK, 4, 10, 50)

    fields = decode_message(send(publisher, REDUCE, ASK, 3, 10, 30)[2])
    assert (fields["type"], fields["remaining"], fields["amount"]) == (MSG_REDUCE, 70, 30)
    assert queue(publisher, ASK, 10) == [3, 4]

    fields = decode_message(send(publisher, REDUCE, ASK, 3, 10, 70)[2])
    assert (fields["remaining"], fields["amount"]) == (0, 70)
    assert queue(publisher, ASK, 10) == [4]

    fields = decode_message(send(publisher, REDUCE, ASK, 4, 10, 80)[2])
    assert (fields["remaining"], fields["amount"]) == (0, 80)
    assert queue(publisher, ASK, 10) == []
    assert publisher.shards[0].orders == {}


def test_execute_partial_and_full():
    publisher = Publisher()
    send(publisher, ADD, BID, 7, 200, 10)
    fields = decode_message(send(publisher, EXECUTE, BID, 7, 200, 4)[2])
    assert (fields["type"], fields["remaining"], fields["amount"], fields["handle"]) == (
        MSG_EXECUTE, 6, 4, 7)
    fields = decode_message(send(publisher, EXECUTE, BID, 7, 200, 6)[2])
    assert (fields["remaining"], fields["amount"]) == (0, 6)
    assert 7 not in publisher.shards[0].orders


def test_delete_head_middle_tail():
    publisher = Publisher()
    for handle in (1, 2, 3, 4, 5):
        send(publisher, ADD, BID, handle, 9, handle * 11)
    for handle, left in ((1, [2, 3, 4, 5]), (3, [2, 4, 5]), (5, [2, 4])):
        fields = decode_message(send(publisher, DELETE, BID, handle, 9, 0xFFFF)[2])
        assert (fields["type"], fields["handle"], fields["quantity"]) == (MSG_DELETE, handle, handle * 11)
        assert queue(publisher, BID, 9) == left


def test_handle_reuse_joins_tail():
    publisher = Publisher()
    for handle in (1, 2, 3):
        send(publisher, ADD, BID, handle, 9, 1)
    send(publisher, DELETE, BID, 1, 9)
    send(publisher, ADD, BID, 1, 9, 5)
    assert queue(publisher, BID, 9) == [2, 3, 1]
    send(publisher, DELETE, BID, 2, 9)
    send(publisher, ADD, ASK, 2, 9, 5)
    assert queue(publisher, ASK, 9) == [2]


def reject_reason(result):
    fields = decode_message(result[2])
    assert fields["type"] == MSG_REJECT
    return fields["reason"]


def test_each_reject_reason():
    publisher = Publisher()
    publisher.ring_write(band_base_address(0), 100)
    send(publisher, ADD, BID, 1, 110, 5)

    assert reject_reason(send(publisher, 0, BID, 1, 110, 5)) == REASON_TYPE
    assert reject_reason(send(publisher, 5, BID, 1, 110, 5)) == REASON_TYPE
    assert reject_reason(send(publisher, ADD, BID, 2, 99, 5)) == REASON_RANGE
    assert reject_reason(send(publisher, ADD, BID, 2, 356, 5)) == REASON_RANGE
    assert reject_reason(send(publisher, ADD, BID, 2, 110, 0)) == REASON_QUANTITY
    assert reject_reason(send(publisher, REDUCE, BID, 1, 110, 0)) == REASON_QUANTITY
    assert reject_reason(send(publisher, ADD, BID, 1, 120, 5)) == REASON_IN_USE
    assert reject_reason(send(publisher, DELETE, BID, 3, 110)) == REASON_UNKNOWN
    assert reject_reason(send(publisher, EXECUTE, BID, 3, 110, 1)) == REASON_UNKNOWN
    assert reject_reason(send(publisher, DELETE, ASK, 1, 110)) == REASON_MISMATCH
    assert reject_reason(send(publisher, REDUCE, BID, 1, 111, 1)) == REASON_MISMATCH

    # Rejects change nothing and still take a stamp
    assert queue(publisher, BID, 10) == [1]
    assert publisher.shards[0].orders[1].quantity == 5
    assert publisher.shards[0].rejected == 11
    assert publisher.shards[0].last_stamp == 12


def test_reject_reason_order():
    publisher = Publisher()
    publisher.ring_write(band_base_address(0), 100)
    send(publisher, ADD, BID, 1, 110, 5)
    assert reject_reason(send(publisher, 9, ASK, 1, 5, 0)) == REASON_TYPE
    assert reject_reason(send(publisher, ADD, BID, 1, 5, 0)) == REASON_RANGE
    assert reject_reason(send(publisher, ADD, BID, 1, 110, 0)) == REASON_QUANTITY
    assert reject_reason(send(publisher, REDUCE, ASK, 2, 111, 0)) == REASON_QUANTITY
    assert reject_reason(send(publisher, ADD, ASK, 1, 111, 1)) == REASON_IN_USE
    assert reject_reason(send(publisher, DELETE, ASK, 2, 111, 0)) == REASON_UNKNOWN
    fields = decode_message(send(publisher, 9, ASK, 0x2AB, 5, 0)[2])
    assert (fields["handle"], fields["event_type"]) == (0x2AB, 9)


def test_band_base_written_only_on_an_empty_book():
    publisher = Publisher()
    assert publisher.ring_write(band_base_address(1), 1000)
    send(publisher, ADD, BID, 9, 1010, 5, 9, instrument=1)

    # Refused while handle 9 rests on level 10, so that its delete still finds it there
    assert not publisher.ring_write(band_base_address(1), 1004)
    assert publisher.shards[1].band_base == 1000
    fields = decode_message(send(publisher, DELETE, BID, 9, 1010, instrument=1)[2])
    assert (fields["type"], fields["level"]) == (MSG_DELETE, 10)

    # Taken on the empty book, after which the same price lies on level 6
    assert publisher.ring_write(band_base_address(1), 1004)
    fields = decode_message(send(publisher, ADD, BID, 9, 1010, 5, 9, instrument=1)[2])
    assert (fields["type"], fields["level"]) == (MSG_ADD, 6)
    assert publisher.book() == [(1, BID, 6, 0, 9, 5, 9, 1010)]


def test_level_wraps_around_zero():
    publisher = Publisher()
    publisher.ring_write(band_base_address(0), 0xFFFFFF80)
    assert decode_message(send(publisher, ADD, BID, 1, 0x10, 5)[2])["level"] == 0x90
    assert decode_message(send(publisher, ADD, BID, 2, 0xFFFFFF80, 5)[2])["level"] == 0
    assert reject_reason(send(publisher, ADD, BID, 3, 0x80, 5)) == REASON_RANGE


def test_delete_ignores_quantity():
    publisher = Publisher()
    send(publisher, ADD, BID, 1, 3, 8)
    fields = decode_message(send(publisher, DELETE, BID, 1, 3, 0)[2])
    assert (fields["type"], fields["quantity"]) == (MSG_DELETE, 8)


# Stamp extension

def test_stamp_markers():
    items = [(STREAM_DELTA, 1, message_add(0, 1, 0, 0, 1, 1, 1)),
             (STREAM_IMAGE, 1, message_pass(0, MSG_PASS_START, 1)),
             (STREAM_DELTA, 127, message_add(0, 127, 0, 0, 2, 1, 1)),
             (STREAM_IMAGE, 127, message_level(0, 127, 0, 0, 2, 0)),
             (STREAM_DELTA, 128, message_add(0, 128, 0, 0, 3, 1, 1)),
             (STREAM_IMAGE, 300, message_order(0, 300, 1, 1, 1))]
    kinds = [(message >> 124, message & 0xFFFF if message >> 124 == MSG_STAMP else None)
             for message in insert_stamp_markers(0, items)]
    assert kinds == [(MSG_STAMP, 1), (MSG_ADD, None), (MSG_PASS_START, None), (MSG_ADD, None),
                     (MSG_LEVEL, None), (MSG_STAMP, 128), (MSG_ADD, None), (MSG_STAMP, 300),
                     (MSG_ORDER, None)]


# Joiner

def hand_interleaving(offset):
    """Deltas and images of shard 0 as they might leave the egress, with the true events."""
    book_before = [(1, 10), (2, 20), (3, 30)]
    start = 10 + offset

    def stamp(value):
        return value + offset

    items = [
        pass_stamp_item(0, start),
        (STREAM_DELTA, stamp(11), message_add(0, stamp(11), BID, 9, 7, 90, 9)),
        (STREAM_IMAGE, start, message_pass(0, MSG_PASS_START, start)),
        (STREAM_IMAGE, stamp(11), message_level(0, stamp(11), BID, 5, 3, 5)),
        (STREAM_IMAGE, stamp(11), message_order(0, stamp(11), 1, 10, 1)),
        (STREAM_DELTA, stamp(12), message_delete(0, stamp(12), BID, 5, 2, 20)),
        (STREAM_DELTA, stamp(13), message_reduce(0, stamp(13), BID, 5, 1, 4, 6)),
        (STREAM_IMAGE, stamp(13), message_order(0, stamp(13), 3, 30, 3)),
        (STREAM_DELTA, stamp(14), message_add(0, stamp(14), BID, 5, 4, 40, 4)),
        (STREAM_IMAGE, stamp(14), message_order(0, stamp(14), 4, 40, 4)),
        (STREAM_IMAGE, stamp(14), message_level_end(0, stamp(14), BID, 5, True)),
        (STREAM_DELTA, stamp(15), message_add(0, stamp(15), BID, 5, 5, 50, 5)),
        (STREAM_DELTA, stamp(16), message_reduce(0, stamp(16), BID, 5, 3, 0, 30, MSG_EXECUTE)),
        (STREAM_IMAGE, stamp(16), message_level(0, stamp(16), BID, 9, 1, 9)),
        (STREAM_IMAGE, stamp(16), message_order(0, stamp(16), 7, 90, 9)),
        (STREAM_DELTA, stamp(17), message_delete(0, stamp(17), BID, 9, 7, 90)),
        (STREAM_IMAGE, stamp(17), message_level_end(0, stamp(17), BID, 9, True)),
        (STREAM_DELTA, stamp(18), message_delete(0, stamp(18), BID, 5, 4, 40)),
        (STREAM_DELTA, stamp(19), message_add(0, stamp(19), BID, 5, 4, 44, 14)),
        (STREAM_IMAGE, stamp(19), message_pass(0, MSG_PASS_END, stamp(19))),
        (STREAM_DELTA, stamp(20), message_add(0, stamp(20), ASK, 5, 6, 60, 6)),
    ]
    truth = [(ADD, BID, 7, 9, 90, 9), (DELETE, BID, 2, 5, 0, 0), (REDUCE, BID, 1, 5, 6, 0),
             (ADD, BID, 4, 5, 40, 4), (ADD, BID, 5, 5, 50, 5), (EXECUTE, BID, 3, 5, 30, 0),
             (DELETE, BID, 7, 9, 0, 0), (DELETE, BID, 4, 5, 0, 0), (ADD, BID, 4, 5, 44, 14),
             (ADD, ASK, 6, 5, 60, 6)]
    return book_before, start, truth, items


@pytest.mark.parametrize("offset", [0, 117, (1 << 40) - 15])
def test_joiner_hand_interleaving(offset):
    book_before, start, truth, items = hand_interleaving(offset)

    # Replay the true events on the model for the shard's own book
    publisher = Publisher()
    publisher.next_stamp = start + 1 - len(book_before)
    for handle, quantity in book_before:
        send(publisher, ADD, BID, handle, 5, quantity, handle)
    assert publisher.next_stamp == start + 1
    results = [send(publisher, kind, side, handle, price, quantity, order_id)
               for kind, side, handle, price, quantity, order_id in truth]

    deltas = [message for stream, _, message in items
              if stream == STREAM_DELTA and message >> 124 != MSG_STAMP]
    assert deltas == [message for _, _, message in results]

    joiner = Joiner(0)
    for message in insert_stamp_markers(0, items):
        joiner.feed(message)
    expected = [(0, BID, 5, 0, 1, 4, 1, 5), (0, BID, 5, 1, 5, 50, 5, 5),
                (0, BID, 5, 2, 4, 44, 14, 5), (0, ASK, 5, 0, 6, 60, 6, 5)]
    assert publisher.book() == expected
    assert joiner.book() == expected


def test_joiner_keeps_deltas_sent_ahead_of_pass_start():
    items = [(STREAM_DELTA, 10, message_add(0, 10, BID, 2, 9, 5, 9)),
             pass_stamp_item(0, 10),
             (STREAM_DELTA, 11, message_add(0, 11, BID, 2, 8, 6, 8)),
             (STREAM_IMAGE, 10, message_pass(0, MSG_PASS_START, 10)),
             (STREAM_IMAGE, 10, message_level(0, 10, BID, 2, 1, 2)),
             (STREAM_IMAGE, 10, message_order(0, 10, 9, 5, 9)),
             (STREAM_IMAGE, 10, message_level_end(0, 10, BID, 2, False)),
             (STREAM_IMAGE, 11, message_pass(0, MSG_PASS_END, 11))]
    expected = [(0, BID, 2, 0, 9, 5, 9, 2), (0, BID, 2, 1, 8, 6, 8, 2)]
    joiner = Joiner(0)
    for message in insert_stamp_markers(0, items):
        joiner.feed(message)
    assert joiner.book() == expected

    # Drop the delta that the egress sent ahead of the PASS_START beat
    joiner = Joiner(0)
    for message in insert_stamp_markers(0, items[:2] + items[3:]):
        joiner.feed(message)
    assert joiner.book() == expected[:1]


def step(walker, deltas, images):
    """One walker read, with its pass STAMP put into the delta stream."""
    for item in walker.step():
        (deltas if item[0] == STREAM_DELTA else images).append(item)


def walk_and_join(seed, late_end=False, late_clear=False, events=400, levels=4):
    """Apply random events with walker reads between them, then rebuild every pass."""
    rng = random.Random(seed)
    publisher = Publisher()
    shard = publisher.shards[0]
    walker = Walker(shard, late_end=late_end, late_clear=late_clear)
    deltas, images = [], []
    applied = 0
    while applied < events:
        if rng.random() < 0.5:
            live = sorted(shard.orders)
            free = [handle for handle in range(32) if handle not in shard.orders]
            if free and (not live or rng.random() < 0.45):
                event = Event(ADD, 0, rng.randrange(2), rng.choice(free), rng.randrange(levels),
                              rng.randint(1, 9), rng.getrandbits(64))
            else:
                order = shard.orders[rng.choice(live)]
                event = Event(rng.choice((REDUCE, EXECUTE, DELETE, DELETE)), 0, order.side,
                              order.handle, order.level, rng.randint(1, 12))
            _, stamp, message = publisher.ingest(event)
            deltas.append((STREAM_DELTA, stamp, message))
            applied += 1
        else:
            step(walker, deltas, images)
    while not images or images[-1][2] >> 124 != MSG_PASS_END:
        step(walker, deltas, images)

    # Let image messages fall behind deltas by random amounts, but never a PASS_START behind its pass STAMP
    merged = []
    while deltas or images:
        waiting = bool(images) and images[0][2] >> 124 == MSG_PASS_START and any(
            message >> 124 == MSG_STAMP and stamp == images[0][1] for _, stamp, message in deltas)
        if images and not waiting and (not deltas or rng.random() < 0.4):
            merged.append(images.pop(0))
        else:
            merged.append(deltas.pop(0))

    joiner = Joiner(0)
    for message in insert_stamp_markers(0, merged):
        joiner.feed(message)
    return [joiner.book(index) == shard.book() for index in range(len(joiner.passes))]


def test_joiner_random_interleavings():
    passes = 0
    for seed in range(120):
        results = walk_and_join(seed, levels=2 + seed % 6)
        assert all(results), "seed %d" % seed
        passes += len(results)
    assert passes > 1000


def test_joiner_same_handle_twice_in_one_image():
    publisher = Publisher()
    shard = publisher.shards[0]
    walker = Walker(shard)
    items = []
    send(publisher, ADD, BID, 1, 3, 10, 1)
    send(publisher, ADD, BID, 2, 3, 20, 2)
    items += [(STREAM_DELTA, 1, message_add(0, 1, BID, 3, 1, 10, 1)),
              (STREAM_DELTA, 2, message_add(0, 2, BID, 3, 2, 20, 2))]
    for _ in range(3):
        items += walker.step()
    for kind, quantity, stamp in ((DELETE, 0, 3), (ADD, 30, 4)):
        message = send(publisher, kind, BID, 1, 3, quantity, 7)[2]
        items.append((STREAM_DELTA, stamp, message))
    while items[-1][2] >> 124 != MSG_PASS_END:
        items += walker.step()
    orders = [decode_message(message)["handle"] for _, _, message in items
              if message >> 124 == MSG_ORDER]
    assert orders == [1, 2, 1]
    joiner = Joiner(0)
    for message in insert_stamp_markers(0, items):
        joiner.feed(message)
    assert joiner.book() == shard.book() == [(0, BID, 3, 0, 2, 20, 2, 3), (0, BID, 3, 1, 1, 30, 7, 3)]


def test_level_found_empty_keeps_a_later_add():
    # Ask level 7 holds handle 12, the walker finds it empty after its delete, and handle 40 then joins
    for late_clear in (False, True):
        publisher = Publisher()
        shard = publisher.shards[0]
        walker = Walker(shard, late_clear=late_clear)
        items = []

        def event(kind, handle, quantity=0):
            _, stamp, message = send(publisher, kind, ASK, handle, 7, quantity, handle)
            items.append((STREAM_DELTA, stamp, message))

        event(ADD, 12, 3)
        items += walker.step()
        event(DELETE, 12)
        items += walker.step()
        event(ADD, 40, 4)
        while sum(message >> 124 == MSG_PASS_END for _, _, message in items) < 2:
            items += walker.step()

        # The next pass images the level, unless a late clear erased the add's mark
        levels = [decode_message(message)["level"] for _, _, message in items
                  if message >> 124 == MSG_LEVEL]
        assert levels == ([] if late_clear else [7])
        joiner = Joiner(0)
        for message in insert_stamp_markers(0, items):
            joiner.feed(message)
        assert len(joiner.passes) == 2
        assert joiner.book(0) == shard.book() == [(0, ASK, 7, 0, 40, 4, 40, 7)]
        assert (joiner.book(1) == shard.book()) != late_clear


def quiet_shard(pass_stamps=True):
    """Book of shard 0 built by events, then only walker passes, which a joiner hears from then on."""
    rng = random.Random(7)
    publisher = Publisher()
    shard = publisher.shards[0]
    walker = Walker(shard)
    items = []
    for handle in range(24):
        message = send(publisher, ADD, rng.randrange(2), handle, rng.randrange(6), rng.randint(1, 9), handle)[2]
        items.append((STREAM_DELTA, shard.last_stamp, message))
        if handle % 3 == 0:
            items += walker.step()
    publisher.next_stamp += 1000
    heard = len(items)
    for _ in range(200):
        items += walker.step()
    if not pass_stamps:
        items = [item for item in items if item[2] >> 124 != MSG_STAMP]
    messages = insert_stamp_markers(0, items)
    joiner = Joiner(0)
    for message in messages[len(insert_stamp_markers(0, items[:heard])):]:
        joiner.feed(message)
    return joiner, shard


def test_joiner_of_a_quiet_shard_starts_from_a_pass_stamp():
    joiner, shard = quiet_shard()
    assert len(shard.book()) == 24
    assert joiner.book() == shard.book()

    # Without pass STAMPs the joiner hears no delta-stream STAMP and starts no pass
    joiner, shard = quiet_shard(pass_stamps=False)
    assert joiner.passes == [] and joiner.book() is None


# STAMP placement in beats

def test_stamp_shares_the_beat_of_its_message():
    one = message_add(0, 255, BID, 1, 1, 1, 1)
    two = message_add(0, 256, BID, 1, 2, 1, 2)
    three = message_add(0, 257, BID, 1, 3, 1, 3)
    marker = message_stamp(0, STREAM_DELTA, 256)
    assert pack_beats([one, marker, two]) == [(one, MSG_EMPTY), (marker, two)]
    assert pack_beats([one, marker, two, three]) == [(one, MSG_EMPTY), (marker, two), (three, MSG_EMPTY)]
    assert pack_beats([one, two]) == [(one, two)]
    assert pack_beats([one, two], offered={1}) == [(one, MSG_EMPTY), (two, MSG_EMPTY)]

    # The image stream alike
    level = message_level(0, 255, BID, 1, 2, 1)
    order = message_order(0, 256, 1, 1, 1)
    image_marker = message_stamp(0, STREAM_IMAGE, 256)
    assert pack_beats([level, image_marker, order]) == [(level, MSG_EMPTY), (image_marker, order)]

    # A pass STAMP stands alone and closes an open beat ahead of it
    pass_stamp = message_stamp(0, STREAM_DELTA, 255)
    assert pack_beats([one, pass_stamp, three]) == [(one, MSG_EMPTY), (pass_stamp, MSG_EMPTY), (three, MSG_EMPTY)]


# Failing checks

def test_wrong_expectation_is_detected():
    case = generate_cases.case_same_level()
    expected = case.files()["deltas.hex"]
    wrong = list(expected)
    shard, stamp, message = case.deltas[5]
    wrong[5] = delta_line(shard, stamp, message ^ (1 << 64))
    assert mismatches(expected, expected) == []
    assert mismatches(wrong, expected) == [5]
    assert mismatches(expected[:-1], expected) == [len(expected) - 1]


def test_late_level_end_stamp_is_detected():
    failures = sum(not all(walk_and_join(seed, late_end=True, levels=2)) for seed in range(40))
    assert failures > 0


def test_late_level_clear_is_detected():
    # Short runs, so that an order whose mark was erased often lasts to the end
    failures = sum(not all(walk_and_join(seed, late_clear=True, events=40, levels=2)) for seed in range(200))
    assert failures > 0


# Generated cases

def read_case(folder):
    files = {"writes": []}
    for name in ("meta", "config", "events", "deltas", "book", "writes"):
        path = os.path.join(folder, name + ".hex")
        if name == "writes" and not os.path.exists(path):
            continue
        with open(path) as handle:
            files[name] = handle.read().splitlines()
    return files


def test_generator_is_reproducible(tmp_path):
    for run in ("first", "second"):
        subprocess.run([sys.executable, os.path.join(HERE, "generate_cases.py"), "--out",
                        str(tmp_path / run)], check=True, stdout=subprocess.DEVNULL)
    for name in generate_cases.GENERATORS:
        compare = filecmp.dircmp(tmp_path / "first" / name, tmp_path / "second" / name)
        assert compare.left_list and not compare.diff_files and not compare.left_only
        assert not compare.right_only
        for file in compare.common_files:
            assert filecmp.cmp(tmp_path / "first" / name / file, CASES + "/" + name + "/" + file,
                               shallow=False), "%s/%s differs from a fresh generation" % (name, file)


@pytest.mark.parametrize("name", sorted(generate_cases.GENERATORS))
def test_case_files(name):
    files = read_case(os.path.join(CASES, name))
    meta = [int(line, 16) for line in files["meta"]]
    assert len(meta) == 8 and meta[7] == 0
    assert meta[0] == len(files["events"]) and meta[1] == len(files["deltas"])
    assert meta[2] == len(files["config"]) and meta[3] == len(files["book"])
    assert meta[6] == len(files["writes"])
    assert 0 < meta[5] <= meta[0]
    widths = {"config": 12, "events": 72, "deltas": 50, "book": 46}
    for kind, width in widths.items():
        assert files[kind] and all(len(line) == width for line in files[kind])

    # Ring writes between events come in event order, each after an event of the case
    indexes = [int(line[:8], 16) for line in files["writes"]]
    assert all(len(line) == 22 for line in files["writes"])
    assert indexes == sorted(indexes) and all(0 < index <= meta[0] for index in indexes)

    # Stamps run from 1 and the event stamp field stays zero
    stamps = [int(line[2:18], 16) for line in files["deltas"]]
    assert stamps == list(range(1, len(stamps) + 1))
    assert all(int(line, 16) >> 192 & ((1 << 64) - 1) == 0 for line in files["events"])
    for line in files["deltas"]:
        shard, stamp, message = int(line[:2], 16), int(line[2:18], 16), int(line[18:], 16)
        assert (message >> 122) & 3 == shard
        assert (message >> 115) & 0x7F == stamp & 0x7F


def test_case_sizes_and_coverage():
    totals = {name: len(read_case(os.path.join(CASES, name))["events"])
              for name in generate_cases.GENERATORS}
    print("events per case:", totals)
    assert sum(totals.values()) <= 20000

    errors = read_case(os.path.join(CASES, "errors"))
    reasons = {decode_message(int(line[18:], 16)).get("reason") for line in errors["deltas"]}
    assert {1, 2, 3, 4, 5, 6} <= reasons
    assert int(errors["meta"][4], 16) > 0

    reset = read_case(os.path.join(CASES, "reset"))
    meta = [int(line, 16) for line in reset["meta"]]
    assert meta[5] < meta[0] and meta[1] == meta[0] - meta[5]

    # The band base case has a refused write while orders rest and taken writes on empty books
    writes = read_case(os.path.join(CASES, "band_base"))["writes"]
    assert sorted(int(line[8:10], 16) for line in writes) == [0, 0, 1, 1, 1]

    # The replay case clears and sets REPLAY_ENABLE, and its neighbours refuse their writes
    writes = read_case(os.path.join(CASES, "replay_enable"))["writes"]
    taken = [int(line[14:], 16) & 1 for line in writes if int(line[10:14], 16) == 0x007]
    refused = [int(line[10:14], 16) for line in writes if int(line[8:10], 16) == 1]
    assert taken == [0, 1, 0, 1] and sorted(refused) == [0x006, 0x008, 0x00F]


if __name__ == "__main__":
    sys.exit(pytest.main(["-v", __file__]))
