# Compressor reference model

from dataclasses import dataclass, field

CONTAINERS = 24
CONTAINER_MASK = 0xFFFF_FFFF
CHUNK_CONTAINERS = 8
ROWS = 256
ALL_ROWS = (1 << ROWS) - 1
IN_FLIGHT = 5
MIN_ENABLED = 6
MIN_FREE_ROWS = 5
LATENCY = 5
THRESHOLD_MASK = 0xFFF

ID, THRESHOLD, BANK_DISABLE, CONTROL, STATUS, OCCUPANCY = range(6)
STALL_THRESHOLD, STALL_BANKS, BAD_HANDLE, DOUBLE_FREE = range(6, 10)
COUNTERS = (STALL_THRESHOLD, STALL_BANKS, BAD_HANDLE, DOUBLE_FREE)

REQUEST, DONE, FAILED = 0, 1, 2

CORE_PERIOD_PS = 943
RING_PERIOD_PS = 4000


class PlacementError(AssertionError):
    pass


# Sizes

def chunk_count(bitmap):
    return max(1, -(-bitmap.bit_count() // CHUNK_CONTAINERS))


def bcap(enabled_banks):
    if enabled_banks < MIN_ENABLED:
        return 0
    return (enabled_banks - IN_FLIGHT) * (ROWS - MIN_FREE_ROWS)


def bus_from_containers(containers):
    return sum((value & CONTAINER_MASK) << (32 * i) for i, value in enumerate(containers))


def containers_from_bus(bus):
    return [(bus >> (32 * i)) & CONTAINER_MASK for i in range(CONTAINERS)]


# Compaction and expansion networks

def _shift_network(items, steps, direction):
    for step in steps:
        moved = [None] * CONTAINERS
        for slot, item in enumerate(items):
            if item is None:
                continue
            target = slot + direction * step if item[1] & step else slot
            assert moved[target] is None, "network collision"
            moved[target] = item
        items = moved
    return items


def compact(containers, bitmap):
    # Each valid container moves down by the number of invalid ones below it.
    items = [None] * CONTAINERS
    for slot in range(CONTAINERS):
        if bitmap >> slot & 1:
            invalid_below = slot - (bitmap & ((1 << slot) - 1)).bit_count()
            items[slot] = (containers[slot], invalid_below)
    items = _shift_network(items, (1, 2, 4, 8, 16), -1)
    return [item[0] if item else 0 for item in items]


def expand(packed, bitmap):
    items = [None] * CONTAINERS
    position = 0
    for slot in range(CONTAINERS):
        if bitmap >> slot & 1:
            items[position] = (packed[position], slot - position)
            position += 1
    items = _shift_network(items, (16, 8, 4, 2, 1), 1)
    return [item[0] if item else 0 for item in items]


def pack(containers, bitmap):
    packed = compact(containers, bitmap)
    count = chunk_count(bitmap)
    return [packed[CHUNK_CONTAINERS * k:CHUNK_CONTAINERS * (k + 1)] for k in range(count)]


def unpack(chunks, bitmap):
    packed = [value for chunk in chunks for value in chunk]
    packed += [0] * (CONTAINERS - len(packed))
    return expand(packed, bitmap)


# Handle

@dataclass
class Handle:
    generation: int
    bitmap: int
    count: int
    places: list = field(default_factory=list)

    def encode(self):
        places = list(self.places) + [(0, 0)] * (3 - len(self.places))
        value = self.generation << 62
        for k, (bank, row) in enumerate(places):
            value |= (row << 4 | bank) << (26 + 12 * k)
        return value | self.count << 24 | self.bitmap

    @staticmethod
    def decode(value):
        places = []
        for k in range(3):
            bank = value >> (26 + 12 * k) & 0xF
            row = value >> (30 + 12 * k) & 0xFF
            places.append((bank, row))
        return Handle(value >> 62 & 3, value & 0xFF_FFFF, value >> 24 & 3, places)

    def chunk_places(self):
        return self.places[:self.count]

    def named_banks(self):
        return [bank for bank, row in self.chunk_places()]


def malformed(handle, banks, generation):
    named = handle.named_banks()
    return (handle.count == 0
            or any(bank >= banks for bank in named)
            or len(set(named)) != len(named)
            or handle.count != chunk_count(handle.bitmap)
            or handle.generation != generation)


@dataclass
class Vector:
    bitmap: int
    chunks: list

    @property
    def count(self):
        return len(self.chunks)


@dataclass
class Dequeue:
    handle: Handle
    last: bool
    read_banks: set
    malformed: bool = False
    chunks: list = None


@dataclass
class CoreOutputs:
    ing_ready: int = 0
    qm_enq_valid: int = 0
    qm_enq_handle: int = 0
    egr_valid: int = 0
    egr_data: list = field(default_factory=lambda: [0] * CONTAINERS)
    egr_bitmap: int = 0


@dataclass
class Admission:
    occupancy: int
    reserved: int
    teff: int
    condition_t: bool
    condition_b: bool
    clearing: bool


# Core domain

class MdcCore:
    def __init__(self, banks=8):
        assert 8 <= banks <= 10
        self.banks = banks
        self.memory = [[None] * ROWS for _ in range(banks)]
        self.reset_sync = [1, 1]
        self.pending_access = None
        self.access_result = None
        self.cycle = 0
        self.write_read_conflicts = 0
        self._reset_state()

    def _reset_state(self):
        self.in_use = [0] * self.banks
        self.extra_counts = [0] * self.banks
        self.shown_before = None
        self.next_free = [0] * self.banks
        self.previous_counts = [0] * self.banks
        self.generation = 0
        self.clearing = False
        self.threshold = bcap(self.banks)
        self.bank_disable = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.stall_flags = (False, False)
        self.enabled_history = [self.enabled_mask()] * IN_FLIGHT
        self.enqueue_stages = [None] * 4
        self.pending_writes = []
        self.dequeue_stages = [None] * 4
        self.ready = True
        self.enqueue_out = None
        self.egress_out = None
        self.admission = None

    @property
    def in_reset(self):
        return not self.reset_sync[1]

    def enabled_mask(self):
        return ~self.bank_disable & ((1 << self.banks) - 1)

    def rows_counted(self, bank):
        return self.in_use[bank].bit_count() + self.extra_counts[bank]

    def occupancy(self):
        return sum(self.rows_counted(bank) for bank in range(self.banks))

    def teff(self):
        return min(self.threshold, bcap(self.enabled_mask().bit_count()))

    # Register access from the ring

    def post_access(self, write, address, data=0):
        self.pending_access = (write, address, data)
        self.access_result = None

    def access(self, write, address, data=0):
        self.post_access(write, address, data)
        self.step()
        return self.access_result

    def _read_register(self, address):
        if address == ID:
            return 0x4D44 << 16 | 0x01 << 8 | self.banks
        if address == THRESHOLD:
            return self.threshold
        if address == BANK_DISABLE:
            return self.bank_disable
        if address == CONTROL:
            return 0
        if address == STATUS:
            few_banks = self.enabled_mask().bit_count() < MIN_ENABLED
            return self.teff() | few_banks << 16 | self.clearing << 17 | self.generation << 20
        if address == OCCUPANCY:
            return self.occupancy()
        return self.counters[address]

    def _access_now(self):
        write, address, data = self.pending_access
        self.pending_access = None
        if address > DOUBLE_FREE or (write and address in (ID, STATUS, OCCUPANCY)):
            self.access_result = (FAILED, data)
            return None
        self.access_result = (DONE, data if write else self._read_register(address))
        return (address, data) if write else None

    def _write_register(self, address, data, clearing_before):
        if address == THRESHOLD:
            self.threshold = data & THRESHOLD_MASK
        elif address == BANK_DISABLE:
            self.bank_disable = data & ((1 << self.banks) - 1)
        elif address == CONTROL:
            if data & 1 and not clearing_before:
                self.clearing = True
        else:
            self.counters[address] = 0

    # One core_clk cycle

    def _outputs(self):
        outputs = CoreOutputs()
        if self.in_reset:
            return outputs
        outputs.ing_ready = int(self.ready)
        if self.enqueue_out is not None:
            outputs.qm_enq_valid = 1
            outputs.qm_enq_handle = self.enqueue_out.encode()
        if self.egress_out is not None:
            outputs.egr_valid = 1
            outputs.egr_bitmap, outputs.egr_data = self.egress_out
        return outputs

    def step(self, rst_n=1, ing_valid=0, ing_data=None, ing_bitmap=0,
             qm_deq_valid=0, qm_deq_handle=0, qm_deq_last=0):
        outputs = self._outputs()

        # Hold everything in reset
        if self.in_reset:
            self._reset_state()
            if self.pending_access:
                self.pending_access = None
                self.access_result = (FAILED, 0)
            self.reset_sync = [rst_n, self.reset_sync[0]]
            self.cycle += 1
            return outputs

        accept = bool(ing_valid and outputs.ing_ready)
        generation = self.generation
        enabled = self.enabled_mask()
        register_write = self._access_now() if self.pending_access else None
        events = dict.fromkeys(COUNTERS, 0)

        # Check the handle in D1
        read_banks = set()
        d1 = self.dequeue_stages[0]
        if d1:
            d1.malformed = malformed(d1.handle, self.banks, generation)
            events[BAD_HANDLE] += d1.malformed
            read_banks = d1.read_banks

        # Read and free on the edge ending D2. A row of the handle given in the cycle after
        # this one's return is found free: it leaves the bitmap but stays counted.
        frees = [0] * self.banks
        stranded = [0] * self.banks
        d2 = self.dequeue_stages[1]
        sram_reads = d2.read_banks if d2 else set()
        if d2 and not d2.malformed:
            places = d2.handle.chunk_places()
            d2.chunks = [self.memory[bank][row] or [0] * CHUNK_CONTAINERS for bank, row in places]
            if d2.last and d2.handle.generation == generation:
                given_next = set(self.shown_before.chunk_places()) if self.shown_before else set()
                already_free = False
                for bank, row in places:
                    if (bank, row) in given_next:
                        frees[bank] |= 1 << row
                        stranded[bank] += 1
                        already_free = True
                    elif self.in_use[bank] >> row & 1:
                        frees[bank] |= 1 << row
                    else:
                        already_free = True
                events[DOUBLE_FREE] += already_free

        # Restore into the egress register
        egress_next = None
        d3 = self.dequeue_stages[3]
        if d3:
            if d3.malformed:
                egress_next = (0, [0] * CONTAINERS)
            else:
                egress_next = (d3.handle.bitmap, unpack(d3.chunks, d3.handle.bitmap))

        # Choose banks and rows for the vector in E4
        handle_next = None
        taken = [0] * self.banks
        writes_next = []
        vector = self.enqueue_stages[3]
        if vector:
            placement = enabled
            for mask in self.enabled_history:
                placement |= mask
            legal = [bank for bank in range(self.banks)
                     if placement >> bank & 1
                     and self.next_free[bank] is not None
                     and bank not in read_banks]
            legal.sort(key=lambda bank: (self.previous_counts[bank], bank))
            if len(legal) < vector.count:
                raise PlacementError(f"cycle {self.cycle}: {vector.count} chunks, legal banks {legal}")
            places = [(bank, self.next_free[bank]) for bank in legal[:vector.count]]
            handle_next = Handle(generation, vector.bitmap, vector.count, places)
            for (bank, row), chunk in zip(places, vector.chunks):
                taken[bank] = 1 << row
                writes_next.append((bank, row, chunk))

        # Decide admission for the next cycle
        occupancy = self.occupancy()
        reserved = sum(stage.count for stage in self.enqueue_stages if stage)
        teff = self.teff()
        condition_t = occupancy + reserved > teff
        roomy_banks = sum(1 for bank in range(self.banks)
                          if enabled >> bank & 1 and ROWS - self.rows_counted(bank) >= MIN_FREE_ROWS)
        condition_b = roomy_banks < MIN_ENABLED
        self.admission = Admission(occupancy, reserved, teff, condition_t, condition_b, self.clearing)
        ready_next = not (self.clearing or condition_t or condition_b)
        clear_now = self.clearing and not accept and not any(self.enqueue_stages)

        # Write the SRAMs chosen a cycle earlier
        written = {bank for bank, row, chunk in self.pending_writes}
        if written & sram_reads:
            self.write_read_conflicts += 1
        for bank, row, chunk in self.pending_writes:
            self.memory[bank][row] = chunk
        self.pending_writes = writes_next

        # Update the free-row bitmaps
        self.previous_counts = [self.rows_counted(bank) for bank in range(self.banks)]
        for bank in range(self.banks):
            blocked = self.in_use[bank] | taken[bank]
            self.next_free[bank] = None if blocked == ALL_ROWS else (~blocked & (blocked + 1)).bit_length() - 1
            self.in_use[bank] = (self.in_use[bank] | taken[bank]) & ~frees[bank]
            self.extra_counts[bank] += stranded[bank]
        clearing_before = self.clearing
        if clear_now:
            self.in_use = [0] * self.banks
            self.extra_counts = [0] * self.banks
            self.generation = (generation + 1) % 4
            self.clearing = False

        # Count events, then apply the register write
        events[STALL_THRESHOLD], events[STALL_BANKS] = self.stall_flags
        self.stall_flags = (condition_t, condition_b)
        for counter, count in events.items():
            self.counters[counter] = (self.counters[counter] + count) & 0xFFFF_FFFF
        if register_write:
            self._write_register(*register_write, clearing_before)

        # Advance the pipelines
        self.enabled_history = self.enabled_history[1:] + [enabled]
        self.ready = ready_next
        self.shown_before = self.enqueue_out
        self.enqueue_out = handle_next
        self.egress_out = egress_next
        incoming = Vector(ing_bitmap, pack(ing_data or [0] * CONTAINERS, ing_bitmap)) if accept else None
        self.enqueue_stages = [incoming] + self.enqueue_stages[:3]
        returned = None
        if qm_deq_valid:
            handle = Handle.decode(qm_deq_handle)
            read_banks = {bank for bank in handle.named_banks() if bank < self.banks}
            returned = Dequeue(handle, bool(qm_deq_last), read_banks)
        self.dequeue_stages = [returned] + self.dequeue_stages[:3]
        self.reset_sync = [rst_n, self.reset_sync[0]]
        self.cycle += 1
        return outputs


# Ring domain

def command_word(address, write=False, hops=0, status=REQUEST):
    return status << 30 | int(write) << 29 | (hops & 0xFF) << 16 | address & 0xFF


class RingNode:
    ANSWER_DELAY = 3

    def __init__(self, core):
        self.core = core
        self.previous_valid = 0
        self.reset_sync = [1, 1]
        self.cycle = 0
        self._reset_state()

    def _reset_state(self):
        self.command = None
        self.outgoing = {}
        self.waiting = None
        self.answer_end = -1

    @property
    def in_reset(self):
        return not self.reset_sync[1]

    @property
    def busy(self):
        return self.waiting is not None or self.cycle <= self.answer_end

    def _answer(self, start, command, status, data):
        command = command & ~(3 << 30) | status << 30
        self.outgoing[start] = command
        self.outgoing[start + 1] = data
        self.answer_end = start + 1

    def _request(self, command, data):
        now = self.cycle
        status = command >> 30
        hops = command >> 16 & 0xFF
        if status != REQUEST:
            self.outgoing[now + 1] = command
            self.outgoing[now + 2] = data
        elif hops:
            self.outgoing[now + 1] = command - (1 << 16)
            self.outgoing[now + 2] = data
        elif self.core.in_reset:
            self._answer(now + 1, command, FAILED, data)
        else:
            self.core.post_access(bool(command >> 29 & 1), command & 0xFF, data)
            self.waiting = (command, data, 0)

    def _receive(self, valid, data):
        if not valid:
            self.command = None
            return
        if self.busy:
            return
        if not self.previous_valid:
            self.command = data
        elif self.command is not None:
            command, self.command = self.command, None
            self._request(command, data)

    def _poll_core(self):
        command, data, delay = self.waiting
        if self.core.in_reset:
            self.core.pending_access = None
            self.waiting = None
            self._answer(self.cycle + 1, command, FAILED, data)
            return
        if self.core.access_result is None:
            return
        if delay < self.ANSWER_DELAY:
            self.waiting = (command, data, delay + 1)
            return
        status, value = self.core.access_result
        self.waiting = None
        self._answer(self.cycle + 1, command, status, value)

    def step(self, rst_n=1, in_valid=0, in_data=0):
        word = None if self.in_reset else self.outgoing.pop(self.cycle, None)
        if self.in_reset:
            self._reset_state()
        else:
            self._receive(in_valid, in_data)
            if self.waiting:
                self._poll_core()
        self.previous_valid = in_valid
        self.reset_sync = [rst_n, self.reset_sync[0]]
        self.cycle += 1
        return (1, word) if word is not None else (0, 0)


# Both clocks

class Mdc:
    def __init__(self, banks=8):
        self.core = MdcCore(banks)
        self.ring = RingNode(self.core)
        self.core_time = 0
        self.ring_time = 0

    def ring_cycle(self, in_valid=0, in_data=0, ring_rst_n=1, core_rst_n=1):
        output = self.ring.step(ring_rst_n, in_valid, in_data)
        self.ring_time += RING_PERIOD_PS
        while self.core_time < self.ring_time:
            self.core.step(rst_n=core_rst_n)
            self.core_time += CORE_PERIOD_PS
        return output

    def ring_request(self, command, data=0, limit=40, **resets):
        words = []
        for valid, word in ((1, command), (1, data)):
            words.append(self.ring_cycle(valid, word, **resets))
        for _ in range(limit):
            words.append(self.ring_cycle(**resets))
        return [word for valid, word in words if valid]
