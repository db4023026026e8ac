# Reference model tests

import os
import random
from pathlib import Path

import pytest

from mdc_model import (
    BAD_HANDLE, BANK_DISABLE, CONTAINERS, CONTROL, DONE, DOUBLE_FREE, FAILED, ID, LATENCY,
    OCCUPANCY, STALL_BANKS, STATUS, THRESHOLD, Handle, Mdc, MdcCore, bcap, chunk_count,
    command_word, compact, pack, unpack,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_pack.txt"

# Bank count of the cores that the tests build, and what follows from it
BANKS = int(os.environ.get("MDC_BANKS", "8"))
ALL_BANKS = (1 << BANKS) - 1
CAPACITY = bcap(BANKS)
IDENTITY = 0x4D44_0100 | BANKS
ZERO = [0] * CONTAINERS


def random_vector(rng, count=None):
    slots = list(range(CONTAINERS))
    if count is None:
        valid = rng.randint(0, CONTAINERS)
    else:
        valid = rng.randint(max(1, 8 * count - 7), 8 * count)
    bitmap = sum(1 << slot for slot in rng.sample(slots, valid))
    return [rng.getrandbits(32) for _ in slots], bitmap


def restored(vector):
    containers, bitmap = vector
    return [value if bitmap >> slot & 1 else 0 for slot, value in enumerate(containers)]


class Harness:
    """Drives the core one cycle at a time and checks both latencies."""

    def __init__(self, core=None):
        self.core = core or MdcCore(BANKS)
        self.cycle = 0
        self.accepted = {}
        self.vectors = {}
        self.handles = {}
        self.returned = {}
        self.egress = {}
        self.ready = {}

    def step(self, vector=None, handle=None, last=0, rst_n=1):
        containers, bitmap = vector or (None, 0)
        out = self.core.step(rst_n=rst_n, ing_valid=int(vector is not None), ing_data=containers,
                             ing_bitmap=bitmap, qm_deq_valid=int(handle is not None),
                             qm_deq_handle=handle or 0, qm_deq_last=last)
        self.ready[self.cycle] = out.ing_ready
        if vector and out.ing_ready:
            self.accepted[self.cycle] = vector
        if out.qm_enq_valid:
            source = self.accepted[self.cycle - LATENCY]
            decoded = Handle.decode(out.qm_enq_handle)
            assert decoded.bitmap == source[1] and decoded.count == chunk_count(source[1])
            unused = out.qm_enq_handle >> (26 + 12 * decoded.count) & ((1 << 12 * (3 - decoded.count)) - 1)
            assert unused == 0, "fields above the count not zero"
            self.vectors[out.qm_enq_handle] = source
            self.handles[self.cycle] = out.qm_enq_handle
        else:
            assert out.qm_enq_handle == 0
        if handle is not None and not self.core.in_reset:
            self.returned[self.cycle] = self.vectors.get(handle)
        if out.egr_valid:
            self.egress[self.cycle] = (out.egr_bitmap, out.egr_data)
        else:
            assert out.egr_bitmap == 0 and out.egr_data == ZERO
        self.cycle += 1
        return out

    def run(self, cycles, **inputs):
        for _ in range(cycles):
            self.step(**inputs)

    def write(self, address, value):
        self.core.post_access(True, address, value)
        self.step()
        assert self.core.access_result[0] == DONE

    def enqueue(self, vector):
        while not self.step(vector).ing_ready:
            pass
        self.run(LATENCY)
        return self.handles[self.cycle - 1]

    def check_restored(self, cycle):
        vector = self.returned[cycle]
        assert self.egress[cycle + LATENCY] == (vector[1], restored(vector)), f"return in cycle {cycle}"

    def check_zero(self, cycle):
        assert self.egress[cycle + LATENCY] == (0, ZERO), f"return in cycle {cycle}"


# Stated figures

def test_capacity_figures():
    print("usable capacity for 8, 9 and 10 banks")
    assert [bcap(banks) for banks in (8, 9, 10)] == [753, 1004, 1255]
    assert bcap(6) == 251 and bcap(5) == 0
    for banks, capacity in ((8, 753), (9, 1004), (10, 1255)):
        core = MdcCore(banks)
        assert core.access(False, THRESHOLD) == (DONE, capacity)
        assert core.access(False, ID) == (DONE, 0x4D44_0100 | banks)


def test_handle_layout():
    print("handle fields at their bit positions")
    handle = Handle(2, 0xA5F00F, 3, [(5, 0x01), (2, 0x3E), (7, 0x9C)])
    value = handle.encode()
    assert value >> 62 == 2
    assert value >> 54 & 0xFF == 0x9C and value >> 50 & 0xF == 7
    assert value >> 42 & 0xFF == 0x3E and value >> 38 & 0xF == 2
    assert value >> 30 & 0xFF == 0x01 and value >> 26 & 0xF == 5
    assert value >> 24 & 3 == 3 and value & 0xFF_FFFF == 0xA5F00F
    assert Handle.decode(value) == handle
    assert Handle(0, 1, 1, [(3, 7)]).encode() == 3 << 26 | 7 << 30 | 1 << 24 | 1


def test_chunk_counts():
    print("chunk count for 0, 1, 8, 9, 16, 17 and 24 valid containers")
    rng = random.Random(1)
    for valid, count in ((0, 1), (1, 1), (8, 1), (9, 2), (16, 2), (17, 3), (24, 3)):
        assert chunk_count((1 << valid) - 1) == count
        scattered = sum(1 << slot for slot in rng.sample(range(CONTAINERS), valid))
        assert chunk_count(scattered) == count
        assert len(pack(ZERO, scattered)) == count


def test_pack_cases():
    containers = [0xC0DE0000 + slot for slot in range(CONTAINERS)]
    lines = [line.split() for line in CASES.read_text().splitlines() if line and line[0] != "#"]
    print(f"{len(lines)} hand-made packing cases")
    for fields in lines:
        bitmap, count, slots = int(fields[0], 16), int(fields[1]), [int(slot) for slot in fields[2:]]
        chunks = pack(containers, bitmap)
        packed = [value for chunk in chunks for value in chunk]
        assert len(chunks) == count, fields[0]
        assert packed[:len(slots)] == [containers[slot] for slot in slots], fields[0]
        assert unpack(chunks, bitmap) == restored((containers, bitmap)), fields[0]


def test_networks_random():
    print("compaction and expansion networks against the prefix-sum definition")
    rng = random.Random(2)
    for _ in range(2000):
        containers, bitmap = random_vector(rng)
        in_order = [value for slot, value in enumerate(containers) if bitmap >> slot & 1]
        assert compact(containers, bitmap)[:len(in_order)] == in_order
        assert unpack(pack(containers, bitmap), bitmap) == restored((containers, bitmap))


# Traffic

def round_trip(banks):
    rng = random.Random(3)
    harness = Harness(MdcCore(banks))
    copies = {}
    live_rows = set()
    for cycle in range(4000):
        vector = random_vector(rng) if cycle < 3500 and rng.random() < 0.8 else None
        handle, last = None, 0
        if harness.cycle - 1 in harness.handles and rng.random() < 0.1:
            handle = harness.handles[harness.cycle - 1]
        elif copies and rng.random() < 0.75:
            handle = rng.choice(list(copies))
        if handle is not None:
            copies[handle] -= 1
            last = int(copies[handle] == 0)
            if last:
                del copies[handle]
                live_rows -= set(Handle.decode(handle).chunk_places())
        harness.step(vector, handle, last)
        if harness.cycle - 1 in harness.handles:
            fresh = harness.handles[harness.cycle - 1]
            places = set(Handle.decode(fresh).chunk_places())
            assert not places & live_rows, "row given out twice"
            live_rows |= places
            copies[fresh] = rng.choice((1, 1, 1, 2, 3))
        if cycle % 1000 == 0:
            print(f"{banks} banks, cycle {cycle}: occupancy {harness.core.occupancy()}, {len(copies)} handles held")
    while copies:
        handle = next(iter(copies))
        copies[handle] -= 1
        last = int(copies[handle] == 0)
        if last:
            del copies[handle]
        harness.step(handle=handle, last=last)
    harness.run(8)
    for cycle in harness.returned:
        harness.check_restored(cycle)
    core = harness.core
    print(f"{len(harness.handles)} vectors stored, {len(harness.returned)} returned")
    assert len(harness.handles) == len(harness.accepted) > 2000
    assert set(harness.egress) == {cycle + LATENCY for cycle in harness.returned}
    assert core.occupancy() == 0 and core.write_read_conflicts == 0
    assert core.counters[BAD_HANDLE] == core.counters[DOUBLE_FREE] == 0


@pytest.mark.parametrize("banks", sorted({8, 10, BANKS}))
def test_random_round_trip(banks):
    round_trip(banks)


def multicast_fill(disable, threshold, capacity):
    rng = random.Random(4)
    harness = Harness()
    harness.write(THRESHOLD, threshold)
    harness.write(BANK_DISABLE, disable)
    multicast = harness.enqueue(random_vector(rng, 3))
    read_banks = Handle.decode(multicast).named_banks()
    print(f"disable {disable:#04x}, threshold {threshold}: multicast copies of banks {read_banks}")
    stalled_at = None
    for _ in range(2000):
        harness.step(random_vector(rng, 3), multicast, 0)
        admission = harness.core.admission
        assert admission.teff == capacity
        if admission.condition_b:
            assert admission.occupancy > capacity, "condition B at or below the capacity"
        if not admission.condition_t and not admission.condition_b:
            assert harness.core.ready
        elif stalled_at is None:
            stalled_at = admission.occupancy + admission.reserved
    harness.run(LATENCY + 1)
    print(f"first stall at {stalled_at} chunks with reservations, occupancy {harness.core.occupancy()}")
    assert stalled_at > capacity
    assert capacity < harness.core.occupancy() <= capacity + 6
    assert len(harness.handles) == len(harness.accepted) == len(harness.vectors)
    for handle in harness.handles.values():
        assert not set(Handle.decode(handle).named_banks()) & set(read_banks) or handle == multicast


def test_multicast_threshold_above_capacity():
    multicast_fill(0, 1500, CAPACITY)


def test_multicast_two_banks_disabled():
    multicast_fill(0b11 << (BANKS - 2), CAPACITY, bcap(BANKS - 2))


def test_fewer_than_six_banks():
    print(f"{BANKS - 5} banks disabled: ingress stalls and STATUS says why")
    core = MdcCore(BANKS)
    core.access(True, BANK_DISABLE, (1 << (BANKS - 5)) - 1)
    assert core.access(False, STATUS) == (DONE, 1 << 16)
    harness = Harness(core)
    harness.run(20, vector=random_vector(random.Random(5), 1))
    assert not any(harness.ready.values()) and not harness.accepted
    assert core.access(True, STALL_BANKS, 0) == (DONE, 0)
    assert core.access(False, STALL_BANKS) == (DONE, 0)
    assert core.access(False, STALL_BANKS) == (DONE, 1)
    core.access(True, BANK_DISABLE, 0)
    assert core.access(False, STATUS) == (DONE, CAPACITY)


def test_each_bank_disabled():
    print(f"each of the {BANKS} banks disabled in turn: no new chunk, still read")
    rng = random.Random(17)
    harness = Harness()
    core = harness.core
    harness.write(BANK_DISABLE, 0xFFFF_FFFF)
    assert core.access(False, BANK_DISABLE) == (DONE, ALL_BANKS)
    assert core.access(False, STATUS) == (DONE, 1 << 16)
    harness.write(BANK_DISABLE, 0)

    # store one vector in every bank before its disable
    held = {}
    while len(held) < BANKS:
        handle = harness.enqueue(random_vector(rng, 3))
        for bank in Handle.decode(handle).named_banks():
            held.setdefault(bank, handle)

    for bank in range(BANKS):
        harness.write(BANK_DISABLE, 1 << bank)
        harness.run(LATENCY + 2)
        start = harness.cycle
        for _ in range(30):
            harness.step(random_vector(rng, 3))
        harness.run(LATENCY + 1)
        fresh = [handle for cycle, handle in harness.handles.items() if cycle > start]
        assert fresh and not any(bank in Handle.decode(handle).named_banks() for handle in fresh)

        # the disabled bank is still read, and the new vectors leave again
        returned = harness.cycle
        harness.step(handle=held[bank], last=0)
        for handle in fresh:
            harness.step(handle=handle, last=1)
        harness.run(LATENCY + 1)
        harness.check_restored(returned)
        print(f"bank {bank} disabled: {len(fresh)} vectors placed elsewhere, its vector read back")
    harness.write(BANK_DISABLE, 0)
    assert core.counters[BAD_HANDLE] == core.counters[DOUBLE_FREE] == 0


# Review cases

def test_stale_handle_after_clear():
    rng = random.Random(6)
    harness = Harness()
    core = harness.core
    first = random_vector(rng, 1)
    old = harness.enqueue(first)
    print(f"vector A at {Handle.decode(old).places[0]}, generation 0")
    harness.write(CONTROL, 1)
    while core.clearing:
        harness.step()
    assert core.generation == 1 and core.occupancy() == 0
    second = random_vector(rng, 1)
    new = harness.enqueue(second)
    print(f"vector B at {Handle.decode(new).places[0]}, generation 1")
    assert Handle.decode(new).places[0] == Handle.decode(old).places[0]
    returned = harness.cycle
    harness.step(handle=old, last=1)
    harness.run(LATENCY + 2)
    harness.check_zero(returned)
    assert core.counters[BAD_HANDLE] == 1 and core.counters[DOUBLE_FREE] == 0
    assert core.occupancy() == 1, "stale handle freed a row"
    third = harness.enqueue(random_vector(rng, 1))
    assert Handle.decode(third).places[0] != Handle.decode(new).places[0]
    returned = harness.cycle
    harness.step(handle=new, last=1)
    harness.run(LATENCY + 1)
    harness.check_restored(returned)
    print("A returned as malformed, B intact, C placed elsewhere")


def test_clear_with_traffic_in_flight():
    rng = random.Random(7)
    harness = Harness()
    core = harness.core
    held = []
    for _ in range(30):
        harness.step(random_vector(rng))
        if harness.cycle - 1 in harness.handles:
            held.append(harness.handles[harness.cycle - 1])
    write = harness.cycle
    core.post_access(True, CONTROL, 1)
    clear_edge = None
    while clear_edge is None or harness.cycle < clear_edge + 12:
        handle = held.pop(0) if held else None
        harness.step(random_vector(rng), handle, 1)
        if clear_edge is None and core.generation == 1:
            clear_edge = harness.cycle - 1
    harness.run(LATENCY + 1)
    print(f"clear written in cycle {write}, clear edge ends cycle {clear_edge}")
    low = range(write + 2, clear_edge + 2)
    assert not any(harness.ready[cycle] for cycle in low) and harness.ready[clear_edge + 2]
    for cycle, handle in harness.handles.items():
        assert Handle.decode(handle).generation == (cycle > clear_edge)
    assert set(harness.accepted) == {cycle - LATENCY for cycle in harness.handles}
    for cycle in harness.returned:
        if cycle + 1 <= clear_edge:
            harness.check_restored(cycle)
        else:
            harness.check_zero(cycle)
    assert core.counters[DOUBLE_FREE] == 0
    print(f"{len(harness.returned)} handles served across the clear")


def test_bank_disable_in_flight():
    rng = random.Random(8)
    harness = Harness()
    harness.enqueue(random_vector(rng, 3))
    harness.run(4)
    multicast = harness.enqueue(random_vector(rng, 3))
    assert sorted(Handle.decode(multicast).named_banks()) == [3, 4, 5]
    for disable, new_set in ((0b111 | ALL_BANKS & ~0xFF, {6, 7}), (0b11, set(range(2, BANKS)))):
        harness.run(LATENCY + 2, handle=multicast)
        start = harness.cycle
        for _ in range(6):
            harness.step(random_vector(rng, 3), multicast, 0)
        write = harness.cycle
        harness.core.post_access(True, BANK_DISABLE, disable)
        for _ in range(20):
            harness.step(random_vector(rng, 3), multicast, 0)
        harness.run(LATENCY + 1, handle=multicast)
        placed = {cycle: set(Handle.decode(handle).named_banks())
                  for cycle, handle in harness.handles.items() if cycle > start}
        accepted = [cycle for cycle in harness.accepted if cycle >= start]
        print(f"disable {disable:#04x} in cycle {write}: {len(accepted)} vectors admitted, all placed")
        assert len(placed) == len(accepted)
        late = [banks for cycle, banks in placed.items() if cycle >= write + 7]
        early = [banks for cycle, banks in placed.items() if cycle < write + 7]
        assert all(banks <= new_set for banks in late)
        assert any(banks - new_set for banks in early), "old set never used"
        if len(new_set) < 6:
            assert not any(harness.ready[cycle] for cycle in range(write + 2, harness.cycle))
        harness.write(BANK_DISABLE, 0)


def test_malformed_handles():
    rng = random.Random(9)
    harness = Harness()
    core = harness.core
    handle = harness.enqueue(random_vector(rng, 2))
    good = Handle.decode(handle)
    (bank0, row0), (bank1, row1) = good.places[:2]
    forged = {
        "count 0": Handle(0, good.bitmap, 0, good.places),
        f"bank {BANKS}": Handle(0, good.bitmap, 2, [(BANKS, row0), (bank1, row1)]),
        "one bank twice": Handle(0, good.bitmap, 2, [(bank0, row0), (bank0, row1)]),
        "count against bitmap": Handle(0, good.bitmap, 3, good.places[:2] + [(7, 0)]),
        "generation": Handle(1, good.bitmap, 2, good.places),
    }
    for number, (name, bad) in enumerate(forged.items(), 1):
        returned = harness.cycle
        harness.step(handle=bad.encode(), last=1)
        harness.run(LATENCY + 1)
        harness.check_zero(returned)
        assert core.counters[BAD_HANDLE] == number and core.occupancy() == 2
        print(f"malformed ({name}): zero vector, nothing freed")
    for copy in range(2):
        returned = harness.cycle
        harness.step(handle=handle, last=1)
        harness.run(LATENCY + 1)
        harness.check_restored(returned)
        assert core.counters[DOUBLE_FREE] == copy and core.occupancy() == 0
    print("second last copy counted as a double free")
    assert core.access(True, BAD_HANDLE, 0x55) == (DONE, 0x55)
    assert core.access(False, BAD_HANDLE) == (DONE, 0)


def test_handles_not_given_out():
    rng = random.Random(17)
    harness = Harness()
    core = harness.core
    first_vector = random_vector(rng, 2)
    second_vector = random_vector(rng, 1)
    first = Handle.decode(harness.enqueue(first_vector))
    second = Handle.decode(harness.enqueue(second_vector))
    first_chunks = pack(*first_vector)
    second_chunks = pack(*second_vector)
    assert first.places[1][0] != second.places[0][0]

    # rows of two vectors in one handle, read without a free
    mixed = Handle(0, sum(1 << slot for slot in rng.sample(range(CONTAINERS), 12)), 2,
                   [first.places[1], second.places[0]])
    returned = harness.cycle
    harness.step(handle=mixed.encode())
    harness.run(LATENCY + 1)
    expected = unpack([first_chunks[1], second_chunks[0]], mixed.bitmap)
    assert harness.egress[returned + LATENCY] == (mixed.bitmap, expected)
    print("a handle of another vector's rows reads what those rows hold")

    # a last copy frees another vector's row, which keeps its chunk until written again
    alone = Handle(0, second.bitmap, 1, second.places[:1])
    harness.step(handle=Handle(0, 0x7, 1, second.places[:1]).encode(), last=1)
    harness.run(LATENCY + 1)
    assert core.occupancy() == 2 and core.counters[DOUBLE_FREE] == 0
    returned = harness.cycle
    harness.step(handle=alone.encode(), last=1)
    harness.run(LATENCY + 1)
    assert harness.egress[returned + LATENCY] == (second.bitmap, restored(second_vector))
    assert core.occupancy() == 2 and core.counters[DOUBLE_FREE] == 1
    print("another vector's row freed; its own last copy reads it and finds it free")

    # A last copy returned in the cycle before the handle that takes its row is given finds
    # the row free. The row leaves the bitmap and stays counted until a store clear.
    harness.step(handle=first.encode(), last=1)
    harness.write(CONTROL, 1)
    while core.clearing:
        harness.step()
    harness.run(2)
    early = Handle(1, 0x3, 1, [(0, 0)])
    vector = random_vector(rng, 1)
    assert harness.step(vector).ing_ready
    harness.run(LATENCY - 2)
    harness.step(handle=early.encode(), last=1)
    harness.step()
    given = Handle.decode(harness.handles[harness.cycle - 1])
    assert given.places[0] == (0, 0)
    harness.run(LATENCY)
    assert core.counters[DOUBLE_FREE] == 2 and core.occupancy() == 1
    assert not core.in_use[0] & 1 and core.rows_counted(0) == 1
    harness.write(CONTROL, 1)
    while core.clearing:
        harness.step()
    assert core.occupancy() == 0
    print("row freed a cycle before its handle: double free, still counted until a clear")


def test_core_reset_mid_traffic():
    rng = random.Random(10)
    harness = Harness()
    core = harness.core
    harness.write(THRESHOLD, 400)
    for _ in range(40):
        handle = harness.handles.get(harness.cycle - 1)
        harness.step(random_vector(rng), handle, 1)
    fall = harness.cycle
    for cycle in range(64):
        out = harness.step(random_vector(rng), harness.handles.get(harness.cycle - 1), 1, rst_n=0)
        if cycle >= 2:
            assert not (out.ing_ready or out.qm_enq_valid or out.egr_valid)
    rise = harness.cycle
    outputs = [harness.step(random_vector(rng), rst_n=1) for _ in range(2)]
    assert not any(out.ing_ready or out.egr_valid for out in outputs)
    print(f"core reset from cycle {fall + 2} to {rise + 1}")
    assert core.occupancy() == 0 and core.generation == 0
    assert core.threshold == CAPACITY and core.counters[BAD_HANDLE] == 0
    assert not [cycle for cycle in harness.egress if cycle > fall + 1]
    assert not [cycle for cycle in harness.handles if fall + 2 <= cycle]
    first = harness.cycle
    assert harness.step().ing_ready
    handle = harness.enqueue(random_vector(rng))
    returned = harness.cycle
    harness.step(handle=handle, last=1)
    harness.run(LATENCY + 1)
    harness.check_restored(returned)
    print(f"first accept possible in cycle {first}, traffic restored")


# Configuration ring

def test_ring_forwards_completed_commands():
    mdc = Mdc(BANKS)
    reserved = 0x1F << 24 | 0xA5 << 8
    cases = [
        (command_word(CONTROL, True, hops=0, status=DONE) | reserved, 0x1234_5678),
        (command_word(CONTROL, True, hops=0, status=FAILED), 0x1),
        (command_word(THRESHOLD, False, hops=9, status=3) | reserved, 0xDEAD_BEEF),
    ]
    for command, data in cases:
        words = [mdc.ring_cycle(1, command), mdc.ring_cycle(1, data)] + [mdc.ring_cycle() for _ in range(4)]
        assert words[2:4] == [(1, command), (1, data)] and words[4:] == [(0, 0)] * 2
        print(f"status {command >> 30} forwarded unchanged two cycles later")
    command = command_word(CONTROL, True, hops=3) | reserved
    words = [mdc.ring_cycle(1, command), mdc.ring_cycle(1, 1)] + [mdc.ring_cycle() for _ in range(4)]
    assert words[2:4] == [(1, command - (1 << 16)), (1, 1)]
    assert mdc.core.clearing is False and mdc.core.generation == 0
    print("request for a later node forwarded with one hop fewer")


def test_ring_drops_partial_requests():
    mdc = Mdc(BANKS)
    read_id = command_word(ID)
    words = [mdc.ring_cycle(1, read_id)] + [mdc.ring_cycle() for _ in range(50)]
    assert not any(valid for valid, word in words)
    print("lone command word dropped")
    burst = [mdc.ring_cycle(1, word) for word in (command_word(ID, hops=1), 0, 0x77)]
    burst += [mdc.ring_cycle() for _ in range(5)]
    assert [word for valid, word in burst if valid] == [command_word(ID), 0]
    print("third word of a burst dropped")
    words = [mdc.ring_cycle(1, read_id, ring_rst_n=0), mdc.ring_cycle(1, read_id, ring_rst_n=1)]
    words += [mdc.ring_cycle(1, 0), mdc.ring_cycle(1, 0)] + [mdc.ring_cycle() for _ in range(40)]
    assert not any(valid for valid, word in words)
    answer = mdc.ring_request(read_id)
    assert answer == [command_word(ID, status=DONE), IDENTITY]
    print("rest of a request dropped after a ring reset, next request served")


def test_ring_register_access():
    mdc = Mdc(BANKS)
    cases = [
        (command_word(ID), 0, DONE, IDENTITY),
        (command_word(THRESHOLD, True), 600, DONE, 600),
        (command_word(THRESHOLD), 0, DONE, 600),
        (command_word(STATUS), 0, DONE, 600),
        (command_word(OCCUPANCY, True), 5, FAILED, 5),
        (command_word(0x20), 9, FAILED, 9),
        (command_word(CONTROL), 3, DONE, 0),
    ]
    for command, data, status, value in cases:
        answer = mdc.ring_request(command, data)
        assert answer == [command & ~(3 << 30) | status << 30, value]
        print(f"address {command & 0xFF:#04x}: status {status}, data {value:#x}")
    for _ in range(3):
        mdc.ring_cycle(core_rst_n=0)
    words = [mdc.ring_cycle(1, command_word(ID), core_rst_n=0), mdc.ring_cycle(1, 0, core_rst_n=0)]
    words += [mdc.ring_cycle(core_rst_n=0) for _ in range(3)]
    assert words[2:4] == [(1, command_word(ID, status=FAILED)), (1, 0)]
    print("access during a core reset answered failed at once")
    for _ in range(4):
        mdc.ring_cycle()
    write = command_word(THRESHOLD, True)
    words = [mdc.ring_cycle(1, write), mdc.ring_cycle(1, 100, core_rst_n=0)]
    words += [mdc.ring_cycle(core_rst_n=0) for _ in range(20)] + [mdc.ring_cycle() for _ in range(4)]
    assert [word for valid, word in words if valid] == [command_word(THRESHOLD, True, status=FAILED), 100]
    assert mdc.ring_request(command_word(THRESHOLD)) == [command_word(THRESHOLD, status=DONE), CAPACITY]
    print("access overtaken by a core reset answered failed and not carried out")
