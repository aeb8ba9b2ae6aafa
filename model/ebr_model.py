"""Reference model of the event-buffer router at its ports, in core cycles at the pins.

An input of cycle c is taken at the edge that ends c, an output of cycle c is the lane pin value during c,
and a register access is applied at the end of its effect cycle.
"""

from collections import deque

SECTORS = 6
REGIONS = 8
PARTITIONS = 4
FIFO_DEPTH = 10
HALF_ENTRIES = 64
MUON_REGION_LIMIT = 16
EVENT_MIN_CYCLES = 150
SLOT_CYCLES = 64
COUNTER_MAX = 0xFFFF

# pipeline, from the marker at the pins
PARTITION_INPUT = 5
READ_START = 3
FIRST_SLOT_CYCLES = PARTITION_INPUT + READ_START + 3

# core reset, from the cycle in which rst_core_n falls or rises at the pin: the lanes may still carry a slot
# until the partitions take their reset, and the first input taken after the reset is two cycles after the rise
RESET_UNSETTLED_CYCLES = 6
INPUT_RESUME_CYCLES = 2
READY_DELAY_CYCLES = 40

# register map
ADDR_BOUND_LAST = 0x00F
ADDR_COMMIT = 0x020
ADDR_SNAPSHOT = 0x021
ADDR_STATUS = 0x022
ADDR_SECTOR_UNMATCHED = 0x040
ADDR_MUON_UNMATCHED = 0x046
ADDR_MUON_DROP = 0x047
ADDR_MARKER_MISMATCH = 0x04F
ADDR_MARKER_EARLY = 0x050
ADDR_PART_COUNTER = 0x100
PART_COUNTERS = 18
BOUND_MASK = 0x03FF03FF


def signed10(value):
    return value - 1024 if value & 0x200 else value


def phi_of(word):
    return (word >> 54) & 0x3FF


def eta_of(word):
    return signed10((word >> 44) & 0x3FF)


def make_word(phi, eta, payload):
    return ((phi & 0x3FF) << 54) | ((eta & 0x3FF) << 44) | (payload & ((1 << 44) - 1))


def bound_words(eta_lo, eta_hi, phi_lo, phi_hi):
    return ((eta_lo & 0x3FF) | ((eta_hi & 0x3FF) << 16), (phi_lo & 0x3FF) | ((phi_hi & 0x3FF) << 16))


def decode_bounds(registers):
    windows = []
    for region in range(REGIONS):
        eta_reg = registers[2 * region]
        phi_reg = registers[2 * region + 1]
        windows.append((signed10(eta_reg & 0x3FF), signed10((eta_reg >> 16) & 0x3FF),
                        phi_reg & 0x3FF, (phi_reg >> 16) & 0x3FF))
    return windows


def region_mask(windows, word):
    phi = phi_of(word)
    eta = eta_of(word)
    mask = 0
    for region, (eta_lo, eta_hi, phi_lo, phi_hi) in enumerate(windows):
        if not eta_lo <= eta <= eta_hi:
            continue
        if phi_lo <= phi_hi:
            inside = phi_lo <= phi <= phi_hi
        else:
            inside = phi >= phi_lo or phi <= phi_hi
        if inside:
            mask |= 1 << region
    return mask


class Counter:
    """Saturating drop counter with a holding register, as seen through the port."""

    def __init__(self, activity, log=False):
        self.activity = activity
        self.live = 0
        self.held = 0
        self.total = 0
        self.log = [] if log else None

    def increment(self, cycle):
        self.total += 1
        self.activity.add(cycle)
        if self.log is not None:
            self.log.append(cycle)
        if self.live != COUNTER_MAX:
            self.live += 1

    def snapshot(self):
        self.held = self.live
        self.live = 0


class Inputs:
    """Pin values of one core cycle."""

    __slots__ = ("valid", "event", "data", "mu_valid", "mu_event", "mu_data")

    def __init__(self, valid=0, event=0, data=None, mu_valid=0, mu_event=0, mu_data=0):
        self.valid = valid
        self.event = event
        self.data = data if data is not None else [0] * SECTORS
        self.mu_valid = mu_valid
        self.mu_event = mu_event
        self.mu_data = mu_data


IDLE = Inputs()


class Lanes:
    """Expected lane pins: the words of valid lanes per cycle and partition, the slots, and unsettled windows."""

    def __init__(self):
        self.words = {}
        self.slots = []
        self.unsettled = []

    def put(self, cycle, partition, lane, word):
        self.words.setdefault((cycle, partition), {})[lane] = word

    def cut(self, cycle):
        for key in [key for key in self.words if key[0] >= cycle]:
            del self.words[key]
        self.slots = [(start, min(length, cycle - start)) if start + length > cycle else (start, length)
                      for start, length in self.slots if start < cycle]

    def valid_mask(self, cycle, partition):
        lanes = self.words.get((cycle, partition), {})
        return sum(1 << lane for lane in lanes)


class Partition:

    def __init__(self, index, lanes, activity, log, revision):
        self.index = index
        self.revision = revision
        self.lanes = lanes
        self.fifo_full = [Counter(activity, log) for _ in range(2 * SECTORS)]
        self.bank_overflow = [Counter(activity, log) for _ in range(2 * 3)]
        self.clear()

    def clear(self):
        self.fifos = [[deque() for _ in range(2)] for _ in range(SECTORS)]
        self.parity = 0
        self.rr_next = [[0, 0] for _ in range(3)]
        self.owed = [[0, 0] for _ in range(3)]
        self.fill = [[[0, 0] for _ in range(2)] for _ in range(3)]
        self.memory = [[[[None] * HALF_ENTRIES for _ in range(2)] for _ in range(2)] for _ in range(3)]
        self.read_start = None
        self.read_half = 0
        for counter in self.fifo_full + self.bank_overflow:
            counter.live = 0
            counter.held = 0
        self.grants = 0

    def counters(self):
        return self.fifo_full + self.bank_overflow

    def idle(self):
        return self.read_start is None and not any(fifo for pair in self.fifos for fifo in pair)

    def step(self, cycle, item):
        self.read(cycle)
        occupancy = [[len(self.fifos[sector][local]) for local in range(2)] for sector in range(SECTORS)]
        self.arbitrate(cycle, occupancy)
        if item is None:
            return
        words, bits, boundary = item
        write_parity = self.parity ^ boundary
        for sector in range(SECTORS):
            for local in range(2):
                if not bits >> (2 * sector + local) & 1:
                    continue
                if occupancy[sector][local] == FIFO_DEPTH:
                    self.fifo_full[2 * sector + local].increment(cycle)
                else:
                    self.fifos[sector][local].append((words[sector], write_parity))
        if boundary:
            self.read_half = self.parity
            self.parity ^= 1
            for bank in range(3):
                for local in range(2):
                    self.fill[bank][local][self.parity] = 0
            self.read_start = cycle + READ_START

    def arbitrate(self, cycle, occupancy):
        for bank in range(3):
            for local in range(2):
                pair = (self.fifos[2 * bank][local], self.fifos[2 * bank + 1][local])
                heads = [fifo[0] if fifo else None for fifo in pair]
                if heads[0] is None and heads[1] is None:
                    continue
                winner = self.choose(bank, local, heads, (occupancy[2 * bank][local], occupancy[2 * bank + 1][local]))
                word, half = pair[winner].popleft()
                self.grants += 1
                fill = self.fill[bank][local][half]
                if fill == HALF_ENTRIES:
                    self.bank_overflow[2 * bank + local].increment(cycle)
                    continue
                # the write registers take the entry now, and the array at the end of the next cycle
                self.memory[bank][local][half][fill] = (word, cycle + 1)
                self.fill[bank][local][half] = fill + 1

    def choose(self, bank, local, heads, occupancy):
        rr_next = self.rr_next[bank][local]
        owed = self.owed[bank][local]
        if heads[0] is None or heads[1] is None:
            winner = 0 if heads[1] is None else 1
            owed = 0
        else:
            draining = [head[1] != self.parity for head in heads]
            full = [count >= (3 * FIFO_DEPTH + 3) // 4 for count in occupancy]
            if draining[0] != draining[1]:
                winner = 0 if draining[0] else 1
                if self.revision == "B" and owed:
                    return winner
            elif self.revision == "B" and owed:
                winner = rr_next
                owed = 0
            elif self.revision == "B" and full[0] != full[1]:
                winner = 0 if full[0] else 1
                owed = 1
            else:
                winner = rr_next
                owed = 0
        self.rr_next[bank][local] = 1 - winner
        self.owed[bank][local] = owed
        return winner

    def read(self, cycle):
        if self.read_start is None:
            return
        slot_cycle = cycle - self.read_start
        if slot_cycle < 0:
            return
        local = slot_cycle // SLOT_CYCLES
        entry = slot_cycle % SLOT_CYCLES
        lane = 0
        for bank in range(3):
            if entry >= self.fill[bank][local][self.read_half]:
                continue
            word, written = self.memory[bank][local][self.read_half][entry]
            if written >= cycle:
                raise AssertionError(f"partition {self.index} bank ({bank}, {local}) reads entry {entry} "
                                     f"in cycle {cycle}, written at the end of cycle {written}")
            self.lanes.put(cycle + 3, self.index, lane, word)
            lane += 1
        if slot_cycle == 2 * SLOT_CYCLES - 1:
            self.read_start = None


class MuonStore:

    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.half = 0
        self.entries = [[], []]
        self.counts = [[0, 0], [0, 0]]

    def swap(self):
        old = self.half
        self.half ^= 1
        self.entries[self.half] = []
        self.counts[self.half] = [0, 0]
        return [[word for word, mask in self.entries[old] if mask >> local & 1] for local in range(2)]


class Model:

    def __init__(self, log=False, revision="A"):
        self.activity = set()
        self.lanes = Lanes()
        self.partitions = [Partition(index, self.lanes, self.activity, log, revision) for index in range(PARTITIONS)]
        self.stores = [MuonStore(index) for index in range(PARTITIONS)]
        self.sector_unmatched = [Counter(self.activity, log) for _ in range(SECTORS)]
        self.muon_unmatched = Counter(self.activity, log)
        self.muon_drop = [Counter(self.activity, log) for _ in range(REGIONS)]
        self.marker_mismatch = Counter(self.activity, log)
        self.marker_early = Counter(self.activity, log)
        self.status_seen = 1
        self.clear_core()
        self.reset_from = None
        self.ready_from = 0
        self.boundaries = []
        self.objects_in = 0
        self.object_pairs = 0
        self.loads = []

    def top_counters(self):
        return self.sector_unmatched + [self.muon_unmatched] + self.muon_drop + [self.marker_mismatch, self.marker_early]

    def all_counters(self):
        counters = self.top_counters()
        for partition in self.partitions:
            counters += partition.counters()
        return counters

    def clear_core(self):
        self.shadow = [0] * (2 * REGIONS)
        self.active = decode_bounds(self.shadow)
        self.pending = 0
        self.loaded = 0
        self.last_accept = None
        self.pipeline = {}
        for counter in self.top_counters():
            counter.live = 0
            counter.held = 0
        for partition in self.partitions:
            partition.clear()
        for store in self.stores:
            store.clear()

    # core reset

    def core_reset(self, fall, rise):
        """rst_core_n low at the pin from cycle fall to cycle rise."""
        self.clear_core()
        self.lanes.cut(fall)
        self.lanes.unsettled.append((fall, fall + RESET_UNSETTLED_CYCLES))
        self.reset_from = fall
        self.reset_to = rise
        self.ready_from = rise + READY_DELAY_CYCLES
        self.status_seen = 1

    def in_reset(self, cycle):
        return self.reset_from is not None and self.reset_from <= cycle < self.reset_to + INPUT_RESUME_CYCLES

    def cfg_reset(self):
        self.status_seen = 1

    # one core cycle

    def step(self, cycle, pins):
        if self.in_reset(cycle):
            pins = IDLE
        self.front(cycle, pins)
        item = self.pipeline.pop(cycle, None)
        for partition in self.partitions:
            if item is not None or not partition.idle():
                partition.step(cycle, None if item is None else (item[0], item[1][partition.index], item[2]))

    def front(self, cycle, pins):
        events = [pins.event >> sector & 1 for sector in range(SECTORS)]
        marker = any(events)
        if len(set(events + [pins.mu_event])) > 1:
            self.marker_mismatch.increment(cycle)
        accept = 0
        if marker:
            if self.last_accept is None or cycle - self.last_accept >= EVENT_MIN_CYCLES:
                accept = 1
                self.last_accept = cycle
                self.boundaries.append(cycle)
            else:
                self.marker_early.increment(cycle)
        if accept and self.pending:
            self.active = decode_bounds(self.shadow)
            self.pending = 0
            self.loaded = 1
            self.loads.append(cycle)

        bits = [0] * PARTITIONS
        words = list(pins.data)
        for sector in range(SECTORS):
            if not pins.valid >> sector & 1:
                continue
            self.objects_in += 1
            if not self.loaded:
                continue
            mask = region_mask(self.active, pins.data[sector])
            if mask == 0:
                self.sector_unmatched[sector].increment(cycle)
                continue
            self.object_pairs += bin(mask).count("1")
            for partition in range(PARTITIONS):
                bits[partition] |= ((mask >> (2 * partition)) & 3) << (2 * sector)

        if accept:
            start = cycle + FIRST_SLOT_CYCLES
            self.lanes.slots.append((start, 2 * SLOT_CYCLES))
            for store in self.stores:
                lists = store.swap()
                for local in range(2):
                    for position, word in enumerate(lists[local]):
                        self.lanes.put(start + SLOT_CYCLES * local + position, store.index, 3, word)
        if pins.mu_valid and self.loaded:
            self.muon(cycle, pins.mu_data)

        if accept or any(bits):
            self.pipeline[cycle + PARTITION_INPUT] = (words, bits, accept)

    def muon(self, cycle, word):
        mask = region_mask(self.active, word)
        if mask == 0:
            self.muon_unmatched.increment(cycle)
            return
        for store in self.stores:
            keep = 0
            for local in range(2):
                if not mask >> (2 * store.index + local) & 1:
                    continue
                if store.counts[store.half][local] < MUON_REGION_LIMIT:
                    store.counts[store.half][local] += 1
                    keep |= 1 << local
                else:
                    self.muon_drop[2 * store.index + local].increment(cycle)
            if keep:
                store.entries[store.half].append((word, keep))

    # register port, applied at the end of the effect cycle

    def access(self, cycle, write, address, data):
        """Returns (err, rdata)."""
        if address == ADDR_STATUS:
            if write:
                if data & 1:
                    self.status_seen = 0
                return 0, 0
            return 0, self.status_seen | (self.core_ready(cycle) << 1)
        if not self.core_ready(cycle):
            return 1, 0
        if address <= ADDR_BOUND_LAST:
            if not write:
                return 0, self.shadow[address]
            if self.pending:
                return 1, 0
            self.shadow[address] = data & BOUND_MASK
            return 0, 0
        if address == ADDR_COMMIT:
            if not write:
                return 0, self.pending | (self.loaded << 1)
            if data & 1:
                self.pending = 1
            return 0, 0
        if address == ADDR_SNAPSHOT:
            if write:
                for counter in self.all_counters():
                    counter.snapshot()
            return 0, 0
        counter = self.counter_at(address)
        if counter is False:
            return 1, 0
        if write:
            return 1, 0
        return 0, 0 if counter is None else counter.held

    def counter_at(self, address):
        """The counter behind a read-only address, None for a reserved one that reads 0, False if unlisted."""
        if ADDR_SECTOR_UNMATCHED <= address < ADDR_SECTOR_UNMATCHED + SECTORS:
            return self.sector_unmatched[address - ADDR_SECTOR_UNMATCHED]
        if address == ADDR_MUON_UNMATCHED:
            return self.muon_unmatched
        if ADDR_MUON_DROP <= address < ADDR_MUON_DROP + REGIONS:
            return self.muon_drop[address - ADDR_MUON_DROP]
        if address == ADDR_MARKER_MISMATCH:
            return self.marker_mismatch
        if address == ADDR_MARKER_EARLY:
            return self.marker_early
        if ADDR_PART_COUNTER <= address < ADDR_PART_COUNTER + 32 * PARTITIONS:
            partition, index = divmod(address - ADDR_PART_COUNTER, 32)
            return self.partitions[partition].counters()[index] if index < PART_COUNTERS else None
        return False

    def core_ready(self, cycle):
        if self.reset_from is None:
            return 1
        return 0 if self.reset_from <= cycle < self.ready_from else 1

    def counter_by_address(self, address):
        counter = self.counter_at(address)
        return counter if counter else None
