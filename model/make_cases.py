#!/usr/bin/env python3
"""Writes the testbench runs into tests/cases/: NAME.stim.hex and NAME.expect.hex for each run."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ebr_model as ebr  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/make_cases.py"

# register accesses take effect in the core between these many cycles after their start
EFFECT_EARLY = 1
EFFECT_LATE = 100
SPACING = 160
QUIET_BEFORE = 32
CFG_CYCLE = 11
REVISION = "A"
RESET_CYCLES = 43
PIPELINE_SLACK = 12

# cycles between the last object of the early FIFO of a pair and the marker: a full FIFO that shares its bank
# empties in 2 * FIFO_DEPTH cycles
DRAIN_GAP = 2 * ebr.FIFO_DEPTH + 8

# cycles in which both FIFOs of a pair fill in full_fifo, and then drop for ten more
FORCED_CYCLES = 2 * ebr.FIFO_DEPTH - 1 + 10

# pairs (partition, bank, local) whose FIFOs are left with entries of an older parity
STALE_EVENTS = 6
STALE_BURST = 5
STALE_PAIRS = ((1, 2, 0), (0, 0, 1), (3, 1, 1))

# pairs (bank, local, late sector) of partition 0 in full_refusal, and the late FIFO's objects around each swap
REFUSAL_PAIRS = ((0, 1, 1), (1, 0, 3), (2, 1, 4))
REFUSAL_SWAPS = 10
REFUSAL_FILL = 16
REFUSAL_STOP = 8
REFUSAL_AFTER = 13

# a reset during a transfer, by the clk_cfg cycle in which it falls
CORE_REFUSED_BELOW = 3
CFG_REFUSED_BELOW = 2
CORE_SETTLED_FROM = 6
CFG_SETTLED_FROM = 4

# a SNAPSHOT held high through a clk_cfg reset that falls after edge E(d - 1), for these d
HELD_DELAYS = (0, 1, 2, 3, 4, 5, 7)

# writes that the host drops in a clk_cfg reset, by address, none of them to BOUND_ETA[0]
DROPPED_WRITES = ((1, 0x015502AA), (2, 0x02330144), (7, 0x00CC0311), (10, 0x01E70099), (15, 0x03010202))

# command kinds and reset selections, as the testbench decodes them
ACCESS, RESET_THEN_ACCESS, RESET_ONLY, RESET_DURING, RESET_AROUND, HELD, RESET_DROPPED = 0, 1, 2, 3, 4, 5, 6
RESET_KINDS = (RESET_THEN_ACCESS, RESET_ONLY, RESET_DURING, RESET_AROUND, HELD, RESET_DROPPED)
CORE, CFG, BOTH = 1, 2, 3

MAGIC = 0x4542522000000001
FILE_WORDS = 1 << 17

# result checks
EXACT, IGNORE, EITHER, ONEOF, RANGE, TOTAL, RACE = range(7)

# expect records
LANE, SLOT, UNSETTLED, RACE_BEGIN, RACE_END, END = 1, 2, 3, 4, 5, 15

PAYLOAD_BITS = 44

T1_MARGIN_PHI = 16
T1_MARGIN_ETA = 8


class Command:

    def __init__(self, start, write=0, address=0, data=0, check=EXACT, kind=ACCESS, reset=0, delay=0,
                 asap=False, gap=0, index=0, values=None, quiet=True, hold=0):
        self.start = start
        self.write = write
        self.address = address
        self.data = data
        self.check = check
        self.kind = kind
        self.reset = reset
        self.delay = delay
        self.asap = asap
        self.gap = gap
        self.index = index
        self.values = values
        self.quiet = quiet
        self.hold = hold
        self.results = {}


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.payload_bits = random.Random(seed + 100)
        self.pins = []
        self.setup = []
        self.commands = []
        self.races = []
        self.race = 0
        self.payload = 0
        self.window = (0, 0)
        self.log = False
        self.quiet = False

    # stimulus

    def at(self, cycle):
        while len(self.pins) <= cycle:
            self.pins.append(ebr.Inputs())
        return self.pins[cycle]

    def marker(self, cycle, sectors=0x3F, muon=1):
        pins = self.at(cycle)
        pins.event = sectors
        pins.mu_event = muon

    def word(self, phi, eta):
        # the upper payload bits come from their own generator, so that placement draws stay as they were
        self.payload += 1
        high = self.payload_bits.getrandbits(PAYLOAD_BITS - 24) << 24
        return ebr.make_word(phi, eta, high ^ (self.payload << 8) | self.random.getrandbits(8))

    def put(self, cycle, sector, phi, eta):
        pins = self.at(cycle)
        pins.valid |= 1 << sector
        pins.data = list(pins.data)
        pins.data[sector] = self.word(phi, eta)

    def put_muon(self, cycle, phi, eta):
        pins = self.at(cycle)
        pins.mu_valid = 1
        pins.mu_data = self.word(phi, eta)

    # register accesses

    def write(self, start, address, data, **options):
        return self.add(Command(start, 1, address, data, **options))

    def read(self, start, address, **options):
        return self.add(Command(start, 0, address, **options))

    def add(self, command):
        if command.start is None:
            self.setup.append(command)
        else:
            self.commands.append(command)
        return command

    def program(self, start, bounds, commit=True):
        """Bound writes and a commit, one access per SPACING cycles; returns the next free start."""
        for address, value in enumerate(bounds):
            self.write(start, address, value)
            if start is not None:
                start += SPACING
        if commit:
            self.write(start, ebr.ADDR_COMMIT, 1)
            if start is not None:
                start += SPACING
        return start

    def snapshot_and_read(self, start, addresses, check=EXACT):
        self.write(start, ebr.ADDR_SNAPSHOT, 0)
        for address in addresses:
            start += SPACING
            self.read(start, address, check=check)
        return start + SPACING


def tiling_one():
    bounds = []
    for region in range(ebr.REGIONS):
        quadrant, half = divmod(region, 2)
        phi_lo = (256 * quadrant - T1_MARGIN_PHI) % 1024
        phi_hi = (256 * quadrant + 255 + T1_MARGIN_PHI) % 1024
        eta_lo, eta_hi = (-512, T1_MARGIN_ETA - 1) if half == 0 else (-T1_MARGIN_ETA, 511)
        bounds += ebr.bound_words(eta_lo, eta_hi, phi_lo, phi_hi)
    return bounds


def core_point(rng, region):
    """A point of tiling one that lies in this region only."""
    quadrant, half = divmod(region, 2)
    phi = 256 * quadrant + rng.randrange(T1_MARGIN_PHI, 256 - T1_MARGIN_PHI)
    eta = rng.randrange(-512, -T1_MARGIN_ETA) if half == 0 else rng.randrange(T1_MARGIN_ETA, 512)
    return phi, eta


def overlap_point(rng, partition):
    """A point of tiling one in both regions of a partition."""
    phi = 256 * partition + rng.randrange(T1_MARGIN_PHI, 256 - T1_MARGIN_PHI)
    return phi, rng.randrange(-T1_MARGIN_ETA, T1_MARGIN_ETA)


def seam_point(rng, quadrant, half):
    """A point of tiling one in region (quadrant, half) and in the same half of the next quadrant."""
    phi = (256 * (quadrant + 1) + rng.randrange(-T1_MARGIN_PHI, T1_MARGIN_PHI)) % 1024
    eta = rng.randrange(-512, -T1_MARGIN_ETA) if half == 0 else rng.randrange(T1_MARGIN_ETA, 512)
    return phi, eta


def corner_point(rng, quadrant):
    phi = (256 * (quadrant + 1) + rng.randrange(-T1_MARGIN_PHI, T1_MARGIN_PHI)) % 1024
    return phi, rng.randrange(-T1_MARGIN_ETA, T1_MARGIN_ETA)


def random_point(rng):
    return rng.randrange(1024), rng.randrange(-512, 512)


# model runs

def simulate(case, latency):
    model = ebr.Model(log=case.log, revision=REVISION)
    for command in case.setup:
        command.results[latency] = model.access(-1, command.write, command.address, command.data)

    resets = {}
    effects = {}
    for command in case.commands:
        effect = command.start + latency
        if command.kind in (RESET_THEN_ACCESS, RESET_ONLY):
            resets.setdefault(command.start, []).append(command)
            effect += RESET_CYCLES + CFG_CYCLE * command.delay
        elif command.kind in (RESET_DURING, HELD, RESET_DROPPED):
            resets.setdefault(command.start + CFG_CYCLE * (command.delay + 1), []).append(command)
        elif command.kind == RESET_AROUND:
            resets.setdefault(command.start, []).append(command)
            effect = command.start + CFG_CYCLE * (command.delay + 2)
        if command.kind != RESET_ONLY:
            effects.setdefault(effect, []).append(command)

    cycles = max([len(case.pins)] + [cycle + 1 for cycle in effects])
    for cycle in range(cycles):
        for command in resets.get(cycle, []):
            if command.reset & CORE:
                model.core_reset(cycle, cycle + reset_cycles(command))
            if command.reset & CFG:
                model.cfg_reset()
        model.step(cycle, case.pins[cycle] if cycle < len(case.pins) else ebr.IDLE)
        for command in effects.get(cycle, []):
            if command.kind == RESET_DURING:
                command.results[latency] = during_result(command, model, cycle)
            elif command.kind in (HELD, RESET_DROPPED):
                command.results[latency] = held_result(command, model, cycle, latency)
            elif command.kind == RESET_THEN_ACCESS and command.reset & CFG and command.delay < 2:
                # held: the request is already high when the clk_cfg side leaves reset
                command.results[latency] = (1, 0)
            elif command.kind == RESET_THEN_ACCESS and command.reset & CFG:
                # first sampled high once the clk_cfg side is out of reset, and by then the core is ready
                command.results[latency] = model.access(max(cycle, model.ready_from), command.write, command.address,
                                                        command.data)
            else:
                command.results[latency] = model.access(cycle, command.write, command.address, command.data)
    return model


def during_result(command, model, cycle):
    """Answer to a request with a reset falling 1.3 ns after clk_cfg edge E(delay - 1), or None if either answer is
    allowed. A core reset that falls before E2 clears the core's answer before clk_cfg can sample it, and a clk_cfg
    reset that falls before E2 takes that side into reset by E4, so both refuse the request. Once a reset falls late
    enough that cfg_ack has risen and been seen, the answer is the normal one."""
    core = command.reset & CORE
    cfg = command.reset & CFG
    if (core and command.delay < CORE_REFUSED_BELOW) or (cfg and command.delay < CFG_REFUSED_BELOW):
        return (1, 0)
    if command.delay >= (CORE_SETTLED_FROM if core else CFG_SETTLED_FROM):
        return model.access(cycle, command.write, command.address, command.data)
    return None


def held_result(command, model, cycle, latency):
    """Answer to a request held high through a clk_cfg reset that falls 1.3 ns after edge E(delay - 1). The answer
    after the reset is cfg_err. The forwarded copy takes effect once in the early run, and in the late run only if the
    reset falls after it was answered, since before that it may be lost in the reset. A request that the host drops
    in the reset takes effect in the same way, and its answer is not taken."""
    if latency == EFFECT_EARLY or command.delay >= CFG_SETTLED_FROM:
        model.access(cycle, command.write, command.address, command.data)
    return (1, 0)


def reset_cycles(command):
    """Core cycles for which a reset of this command holds rst_core_n low."""
    return -(-command.hold * 1000 // 943) if command.hold else RESET_CYCLES


def lane_table(model):
    return {key: tuple(sorted(lanes.items())) for key, lanes in model.lanes.words.items()}


def count_between(log, first, last):
    return sum(1 for cycle in log if first <= cycle < last)


def check_schedule(case, model):
    previous = None
    for command in case.commands:
        if previous is not None and not command.asap:
            need = SPACING + (reset_cycles(previous) + CFG_CYCLE * previous.delay if previous.kind in RESET_KINDS else 0)
            if command.start - previous.start < need:
                raise SystemExit(f"{case.name}: access at {command.start} follows {previous.start} too closely")
        previous = command
        if command.kind in (RESET_THEN_ACCESS, RESET_ONLY, RESET_AROUND):
            for cycle in range(command.start - 8, command.start + reset_cycles(command) + PIPELINE_SLACK):
                if 0 <= cycle < len(case.pins) and (case.pins[cycle].event or case.pins[cycle].mu_event):
                    raise SystemExit(f"{case.name}: marker in cycle {cycle} is too close to the reset at {command.start}")
        if command.write and command.address == ebr.ADDR_SNAPSHOT and command.quiet:
            first = command.start - QUIET_BEFORE
            last = command.start + EFFECT_LATE + PIPELINE_SLACK
            busy = [cycle for cycle in model.activity if first <= cycle <= last]
            if busy:
                raise SystemExit(f"{case.name}: counters move in cycle {busy[0]}, near the snapshot at {command.start}")


def build(case):
    early = simulate(case, EFFECT_EARLY)
    late = simulate(case, EFFECT_LATE)
    check_schedule(case, early)

    lanes_early = lane_table(early)
    lanes_late = lane_table(late)
    if early.lanes.slots != late.lanes.slots or early.lanes.unsettled != late.lanes.unsettled:
        raise SystemExit(f"{case.name}: slots depend on register timing")
    differ = sorted(key[0] for key in set(lanes_early) | set(lanes_late) if lanes_early.get(key) != lanes_late.get(key))
    slots = sorted({start for start, length in early.lanes.slots for cycle in differ if start <= cycle < start + length})
    if len(slots) != case.race or any(not any(start <= cycle < start + length for start, length in early.lanes.slots)
                                      for cycle in differ):
        raise SystemExit(f"{case.name}: {len(slots)} slots depend on register timing, {case.race} races planned")
    case.races = [(start, start + 2 * ebr.SLOT_CYCLES) for start in slots]

    for command in case.setup:
        command.expect = expectation(case, command, command.results[EFFECT_EARLY], command.results[EFFECT_LATE], early)
    for command in case.commands:
        command.expect = expectation(case, command, command.results.get(EFFECT_EARLY), command.results.get(EFFECT_LATE), early)
    return early, lanes_early, lanes_late


def expectation(case, command, early, late, model):
    """(check, index, err, v1, v2, v3) for one access."""
    check = command.check
    if check == IGNORE or command.kind in (RESET_ONLY, RESET_DROPPED):
        return (IGNORE, 0, 0, 0, 0, 0)
    if command.kind == RESET_DURING:
        # only the early run takes the access before the reset falls
        if early is not None:
            return (EXACT, 0, early[0], early[1], 0, 0)
        if not command.write:
            raise SystemExit(f"{case.name}: a read at {command.start} with a reset during it has no single rdata")
        return (EITHER, 0, 0, 0, 0, 0)
    if check == EXACT:
        if early != late:
            raise SystemExit(f"{case.name}: access to {command.address:#x} at {command.start} depends on its timing")
        return (EXACT, 0, early[0], early[1], 0, 0)
    if check == EITHER:
        return (EITHER, 0, 0, command.values[0], 0, 0)
    if check == ONEOF and command.values is None:
        # either outcome of an access that the model takes in one run and not in the other
        if early[0] or late[0]:
            raise SystemExit(f"{case.name}: read of {command.address:#x} at {command.start} is refused")
        return (ONEOF, 0, 0, early[1], late[1], 0)
    if check == ONEOF:
        return (ONEOF, 0, 0, command.values[0], command.values[1], 0)
    if check == RACE:
        if early[0] != late[0] or early[1] == late[1]:
            raise SystemExit(f"{case.name}: read of {command.address:#x} does not tell the race apart")
        return (RACE, len(case.races) - 1 if command.index < 0 else command.index, early[0], early[1], late[1], 0)
    if check in (RANGE, TOTAL):
        return counter_range(case, command, model)
    raise SystemExit(f"unknown check {check}")


def counter_range(case, command, model):
    counter = model.counter_by_address(command.address)
    snapshots = [other for other in case.commands
                 if other.write and other.address == ebr.ADDR_SNAPSHOT and other.start < command.start]
    windows = [(other.start + EFFECT_EARLY - PIPELINE_SLACK, other.start + EFFECT_LATE + PIPELINE_SLACK) for other in snapshots]
    first = windows[-1]
    before = windows[-2] if len(windows) > 1 else (-10**9, -10**9)
    low = count_between(counter.log, before[1], first[0])
    high = count_between(counter.log, before[0], first[1])
    total = count_between(counter.log, -10**9, first[1]) if command.check == TOTAL else 0
    return (command.check, command.index, 0, low, high, total)


# files

def hex_word(value):
    return f"{value & (2**64 - 1):016x}"


def pin_records(case):
    records = []
    previous = None
    for pins in case.pins:
        key = (pins.valid, pins.event, pins.mu_valid, pins.mu_event,
               tuple(pins.data[sector] for sector in range(ebr.SECTORS) if pins.valid >> sector & 1),
               pins.mu_data if pins.mu_valid else None)
        if previous is not None and previous[0] == key and previous[1] < (1 << 20) - 1:
            previous[1] += 1
            continue
        previous = [key, 1]
        records.append(previous)
    words = []
    for key, count in records:
        valid, event, mu_valid, mu_event, data, muon = key
        words.append((1 << 60) | ((count - 1) << 32) | (mu_event << 13) | (mu_valid << 12) | (event << 6) | valid)
        words += list(data)
        if muon is not None:
            words.append(muon)
    return words


def command_words(command):
    if command.start is None:
        start, asap = 0, 1
    else:
        start, asap = command.start, int(command.asap)
    first = ((command.kind << 60) | (command.reset << 58) | (command.delay << 52) | (asap << 51)
             | (command.write << 50) | (command.address << 40) | (command.gap << 32) | start)
    return [first, (command.hold << 32) | (command.data & 0xFFFFFFFF)]


def expect_words(command):
    check, index, err, v1, v2, v3 = command.expect
    return [(check << 60) | (index << 52) | (err << 48) | (v1 & 0xFFFFFFFF), ((v3 & 0xFFFFFFFF) << 32) | (v2 & 0xFFFFFFFF)]


def lane_records(case, model, lanes_early, lanes_late):
    events = []
    order = {RACE_END: 0, RACE_BEGIN: 1, SLOT: 2, UNSETTLED: 3, LANE: 4}
    for group, (first, last) in enumerate(case.races):
        events.append((first, order[RACE_BEGIN], [(RACE_BEGIN << 60) | (group << 48) | first]))
        events.append((last, order[RACE_END], [(RACE_END << 60) | (group << 48) | last]))
    for start, length in model.lanes.slots:
        events.append((start, order[SLOT], [(SLOT << 60) | (length << 32) | start]))
    for first, last in model.lanes.unsettled:
        events.append((first, order[UNSETTLED], [(UNSETTLED << 60) | ((last - first) << 32) | first]))
    for key in sorted(set(lanes_early) | set(lanes_late)):
        cycle, partition = key
        early, late = lanes_early.get(key), lanes_late.get(key)
        choices = [(0, early)] if early == late else [(1, early), (2, late)]
        for alternative, lanes in choices:
            if lanes is None:
                continue
            valid = sum(1 << lane for lane, _ in lanes)
            words = [(LANE << 60) | (alternative << 58) | (partition << 56) | (valid << 52) | cycle]
            events.append((cycle, order[LANE], words + [word for _, word in lanes]))
    events.sort(key=lambda event: (event[0], event[1]))
    words = []
    for _, _, record in events:
        words += record
    return words + [END << 60]


def write_case(case, directory):
    model, lanes_early, lanes_late = build(case)
    if case.quiet and any(counter.total for counter in model.all_counters()):
        raise SystemExit(f"{case.name}: objects or muons were dropped")
    commands = case.setup + case.commands
    first, last = case.window
    pairs = pairs_in_window(case) if last > first else 0
    header = [len(case.pins), len(case.setup), len(commands), first, last, pairs, MAGIC, 0]
    stimulus = header
    for command in commands:
        stimulus += command_words(command)
    stimulus += pin_records(case)
    expect = [len(commands)]
    for command in commands:
        expect += expect_words(command)
    expect += lane_records(case, model, lanes_early, lanes_late)

    if len(stimulus) > FILE_WORDS or len(expect) > FILE_WORDS:
        raise SystemExit(f"{case.name}: more than {FILE_WORDS} words in a file")
    note = f"// generated by {GENERATOR}; do not edit\n"
    (directory / f"{case.name}.stim.hex").write_text(note + "\n".join(map(hex_word, stimulus)) + "\n")
    (directory / f"{case.name}.expect.hex").write_text(note + "\n".join(map(hex_word, expect)) + "\n")
    return model


def pairs_in_window(case):
    first, last = case.window
    windows = ebr.decode_bounds(tiling_one())
    pairs = 0
    for cycle in range(first, last):
        pins = case.pins[cycle]
        for sector in range(ebr.SECTORS):
            if pins.valid >> sector & 1:
                pairs += bin(ebr.region_mask(windows, pins.data[sector])).count("1")
    return pairs


# runs

def every(first, gap, count):
    return [first + gap * number for number in range(count)]


def after(markers, cycle, offset=10):
    """A start just after the first marker at or after cycle, so that the access cannot meet a boundary."""
    return min(marker for marker in markers if marker >= cycle) + offset


def steady_traffic(case, first, last, per_cycle=2, muon_every=5, chance=1.0):
    rng = case.random
    for cycle in range(first, last):
        if rng.random() >= chance:
            continue
        for sector in rng.sample(range(ebr.SECTORS), per_cycle):
            case.put(cycle, sector, *random_point(rng))
        if cycle % muon_every == 0:
            case.put_muon(cycle, *random_point(rng))


def flood(case, cycle, sectors, region, count):
    rng = case.random
    for number in range(count):
        for sector in sectors:
            case.put(cycle + number, sector, *core_point(rng, region))


def workload():
    case = Case("workload", 1)
    case.program(None, tiling_one())
    rng = case.random
    windows = ebr.decode_bounds(tiling_one())
    events = 12
    markers = every(20, 150, events + 1)
    for marker in markers:
        case.marker(marker)
    load = {}
    for cycle in range(markers[0], markers[-1]):
        if (cycle - markers[0]) % 150 == 0:
            load = {}
        for sector in range(ebr.SECTORS):
            while True:
                phi, eta = random_point(rng)
                mask = ebr.region_mask(windows, ebr.make_word(phi, eta, 0))
                banks = [(region, sector // 2) for region in range(ebr.REGIONS) if mask >> region & 1]
                if all(load.get(bank, 0) < 58 for bank in banks):
                    break
            for bank in banks:
                load[bank] = load.get(bank, 0) + 1
            case.put(cycle, sector, phi, eta)
        if rng.random() < 0.1:
            case.put_muon(cycle, *random_point(rng))
    end = markers[-1] + ebr.FIRST_SLOT_CYCLES + 2 * ebr.SLOT_CYCLES + 10
    start = case.snapshot_and_read(end, [ebr.ADDR_MARKER_MISMATCH, ebr.ADDR_MARKER_EARLY, ebr.ADDR_SECTOR_UNMATCHED,
                                         ebr.ADDR_PART_COUNTER + 2, ebr.ADDR_PART_COUNTER + 32 * 3 + 17])
    case.at(start)
    case.window = (markers[0], markers[-1])
    case.quiet = True
    return case


def r1_muon_overlap():
    case = Case("r1_muon_overlap", 2)
    case.program(None, tiling_one())
    rng = case.random
    marker = 20
    case.marker(marker)
    plans = [(0, 17, "overlap"), (1, 16, "overlap"), (2, 17, "overlap"), (3, 20, "overlap"),
             (1, 16, "seam"), (3, 4, "overlap"), (2, 16, "corner")]
    for number, (partition, count, kind) in enumerate(plans):
        nxt = marker + 200
        if number == 5:
            # region 6 nearly full before the overlap muons arrive
            for position in range(14):
                case.put_muon(marker + 20 + position, *core_point(rng, 6))
        others = [region for region in range(ebr.REGIONS) if region // 2 != partition]
        for position in range(10):
            case.put_muon(marker + 40 + 3 * position, *core_point(rng, rng.choice(others)))
        for position in range(count):
            cycle = nxt - count + position
            if kind == "overlap":
                case.put_muon(cycle, *overlap_point(rng, partition))
            elif kind == "seam":
                case.put_muon(cycle, *seam_point(rng, partition, position % 2))
            else:
                case.put_muon(cycle, *corner_point(rng, partition))
            case.put(cycle, position % ebr.SECTORS, *overlap_point(rng, partition))
        # the marker cycle's muon belongs to the new event
        case.put_muon(nxt, *overlap_point(rng, partition))
        marker = nxt
        case.marker(marker)
    marker += 200
    case.marker(marker)
    start = marker + ebr.FIRST_SLOT_CYCLES + 2 * ebr.SLOT_CYCLES + 10
    start = case.snapshot_and_read(start, [ebr.ADDR_MUON_DROP + region for region in range(ebr.REGIONS)]
                                   + [ebr.ADDR_MUON_UNMATCHED, ebr.ADDR_PART_COUNTER + 3])
    case.at(start)
    return case


def tiling_two():
    """Regions turned by half a quadrant, with no region above eta 400."""
    bounds = []
    for region in range(ebr.REGIONS):
        quadrant, half = divmod(region, 2)
        phi_lo = (256 * quadrant + 128) % 1024
        phi_hi = (256 * quadrant + 128 + 255) % 1024
        eta_lo, eta_hi = (-512, 0) if half == 0 else (1, 400)
        bounds += ebr.bound_words(eta_lo, eta_hi, phi_lo, phi_hi)
    return bounds


def tiling_three():
    """Eight phi bands with uneven gaps, so that the upper bounds do not end in a run of ones."""
    bounds = []
    for region in range(ebr.REGIONS):
        bounds += ebr.bound_words(-300, 300, 128 * region, 128 * region + 127 - (5 * region + 8) % 16)
    return bounds


def bound_edges(case, first, bounds):
    """Objects and muons on both sides of every bound of a set, so that every sector and the muon stream meet each
    point once; returns the next free cycle."""
    rng = case.random
    points = []
    for eta_lo, eta_hi, phi_lo, phi_hi in ebr.decode_bounds(bounds):
        eta = rng.randrange(eta_lo, eta_hi + 1)
        phi = phi_lo + (phi_hi - phi_lo) // 2
        points += [(value % 1024, eta) for value in range(phi_lo - 1, phi_lo + 16)]
        points += [(value % 1024, eta) for value in range(phi_hi - 15, phi_hi + 2)]
        points += [(phi, value) for value in range(eta_lo - 1, eta_lo + 16)]
        points += [(phi, value) for value in range(eta_hi - 15, eta_hi + 2)]
    for number, point in enumerate(points):
        for sector in range(ebr.SECTORS):
            case.put(first + number, sector, *points[(number + 91 * sector) % len(points)])
        case.put_muon(first + number, *point)
    return first + len(points)


def tiling_one_wide():
    """Tiling one with region 0 reaching up to eta 100, so that both sets match every object."""
    bounds = tiling_one()
    bounds[0] = ebr.bound_words(-512, 100, 0, 0)[0]
    return bounds


def r2_commit():
    case = Case("r2_commit", 3)
    case.program(None, tiling_one())
    two = tiling_two()
    three = tiling_three()

    # tiling two goes into the shadow set over several events, without a commit
    markers = every(20, 400, 9)
    start = 80
    for address in range(16):
        case.write(start, address, two[address] | (0xFC00FC00 if address % 3 == 0 else 0))
        start += SPACING
    case.read(start, ebr.ADDR_COMMIT)
    case.read(start + SPACING, 3)

    # a commit, then refused bound writes and a second commit while the load is pending
    long_event = markers[-1]
    start = case.write(long_event + 10, ebr.ADDR_COMMIT, 1).start
    for address, write, data in ((ebr.ADDR_COMMIT, 0, 0), (ebr.ADDR_COMMIT, 1, 0), (5, 1, 0x1234), (5, 0, 0),
                                 (ebr.ADDR_COMMIT, 1, 1), (ebr.ADDR_COMMIT, 0, 0)):
        start += SPACING
        case.add(Command(start, write, address, data))
    load = start + SPACING
    markers.append(load)
    case.read(load + 10, ebr.ADDR_COMMIT)
    steady_traffic(case, 20, long_event, per_cycle=1, muon_every=7)
    steady_traffic(case, long_event, load, per_cycle=1, muon_every=7, chance=0.3)

    # back to tiling one, then commits swept across a marker one core cycle at a time; with both sets covering
    # every object, only the routing of region 0 and 1 objects tells the two loads apart
    start = load + 10 + SPACING
    one = tiling_one()
    for address in range(16):
        case.write(start, address, one[address])
        start += SPACING
    case.write(start, ebr.ADDR_COMMIT, 1)
    marker = start + 150
    markers.append(marker)
    sets = [tiling_one_wide()[0], one[0]]
    for step, offset in enumerate(range(8, 72, 2)):
        start = marker + 10
        case.write(start, 0, sets[step % 2])
        commit = start + SPACING
        case.write(commit, ebr.ADDR_COMMIT, 1)
        race = commit + offset
        markers += [race, race + 160]
        marker = race + 160
        case.race += 1
    steady_traffic(case, load, marker, per_cycle=1, muon_every=7, chance=0.6)

    # tiling three, committed so that its load may fall at either of two boundaries
    start = marker + 10
    for address in range(16):
        case.write(start, address, three[address])
        start += SPACING
    boundary = start + 160
    case.write(boundary - 60, ebr.ADDR_COMMIT, 1)
    markers += [boundary, boundary + 400]
    case.race += 1
    last = boundary + 1000
    markers.append(last)
    case.read(boundary + 410, ebr.ADDR_COMMIT)
    for marker in markers:
        case.marker(marker)
    steady_traffic(case, marker_after(markers, load), last, per_cycle=1, muon_every=7)
    if bound_edges(case, boundary + 420, three) > last:
        raise SystemExit("r2_commit: the last event is too short for the bound edges")

    start = case.snapshot_and_read(last + 60, [])
    for sector in range(ebr.SECTORS):
        case.read(start, ebr.ADDR_SECTOR_UNMATCHED + sector, check=RACE, index=-1)
        start += SPACING
    case.read(start, ebr.ADDR_MUON_UNMATCHED, check=RACE, index=-1)
    case.at(start + SPACING)
    return case


def marker_after(markers, cycle):
    return min(marker for marker in markers if marker > cycle) if any(marker > cycle for marker in markers) else cycle


def r3_core_reset():
    case = Case("r3_core_reset", 4)
    case.program(None, tiling_one())
    markers = every(20, 300, 30)
    for marker in markers:
        case.marker(marker)
    steady_traffic(case, 20, markers[-1], per_cycle=2, muon_every=4)
    case.write(60, ebr.ADDR_STATUS, 1)
    case.read(60 + SPACING, ebr.ADDR_STATUS)
    # a load left pending, then the core reset alone between accesses
    commit = after(markers, 60 + 2 * SPACING)
    case.write(commit, ebr.ADDR_COMMIT, 1)
    reset = commit + SPACING
    case.add(Command(reset, kind=RESET_ONLY, reset=CORE))
    start = reset + RESET_CYCLES + SPACING
    for address in (ebr.ADDR_STATUS, ebr.ADDR_COMMIT, 0, 7, ebr.ADDR_SECTOR_UNMATCHED, ebr.ADDR_PART_COUNTER + 1):
        case.read(start, address)
        start += SPACING
    start = case.snapshot_and_read(start, [ebr.ADDR_SECTOR_UNMATCHED + 1, ebr.ADDR_MUON_UNMATCHED])
    # requests while the core is held in reset: STATUS is answered, the rest refused
    for address, write in ((ebr.ADDR_STATUS, 0), (0, 0), (0, 1), (ebr.ADDR_COMMIT, 1), (ebr.ADDR_STATUS, 0)):
        start = after(markers, start, 40)
        case.add(Command(start, write, address, 0x0003, kind=RESET_AROUND, reset=CORE, delay=4, hold=150))
        start += 400
    case.read(start, 0)
    case.read(start + SPACING, ebr.ADDR_COMMIT)
    start += 2 * SPACING
    # two regions again without a commit: slots stay empty
    one = tiling_one()
    for address in (0, 1, 10, 11):
        case.write(start, address, one[address])
        start += SPACING
    case.read(start, ebr.ADDR_STATUS)
    commit = after(markers, start + SPACING)
    case.write(commit, ebr.ADDR_COMMIT, 1)
    case.read(commit + SPACING, ebr.ADDR_STATUS)
    case.write(commit + 2 * SPACING, ebr.ADDR_STATUS, 1)
    start = after(markers, commit + 3 * SPACING)
    case.read(start, ebr.ADDR_STATUS)
    case.read(start + SPACING, ebr.ADDR_COMMIT)
    if start + 2 * SPACING > markers[-2]:
        raise SystemExit("r3_core_reset: too few events")
    case.at(markers[-1] + 150)
    return case


def r4_drain():
    case = Case("r4_drain", 5)
    case.program(None, tiling_one())
    rng = case.random
    marker = 20
    case.marker(marker)
    plans = [(0, 0, 0, False), (1, 1, 1, True), (2, 2, 0, True), (3, 0, 1, False), (0, 2, 1, True), (2, 1, 0, True),
             (1, 0, 0, True), (3, 2, 1, True)]
    plans += [(partition, bank, local, (partition + bank + local) % 2 == 0) for partition in range(4) for bank in range(3)
              for local in range(2) if not any(plan[:3] == (partition, bank, local) for plan in plans)]
    drain = 2 * ebr.FIFO_DEPTH - 4
    for partition, bank, local, uneven in plans:
        region = 2 * partition + local
        nxt = marker + 200
        pair = (2 * bank, 2 * bank + 1)
        kept = rng.randrange(2)
        # both FIFOs of the pair full of the old event
        flood(case, nxt - drain - 30, pair, region, 30)
        if uneven:
            # one FIFO runs down to two entries while the other stays full, then the nearly empty one refills with
            # the new event while the full one still drains, so that a new-event head meets a draining head
            flood(case, nxt - drain, (pair[1 - kept],), region, drain)
            flood(case, nxt, (pair[kept],), region, ebr.FIFO_DEPTH + 6)
        else:
            flood(case, nxt - drain, pair, region, drain)
            flood(case, nxt, (pair[kept],), region, ebr.FIFO_DEPTH + 4)
        for cycle in range(marker + 15, nxt - 50, 3):
            case.put(cycle, rng.randrange(ebr.SECTORS), *core_point(rng, rng.randrange(ebr.REGIONS)))
        marker = nxt
        case.marker(marker)
    marker = stale_parity(case, marker)
    marker += 200
    case.marker(marker)
    addresses = [ebr.ADDR_PART_COUNTER + 32 * partition + 2 * sector + local
                 for partition, bank, local, _ in plans[:4] for sector in (2 * bank, 2 * bank + 1)]
    start = case.snapshot_and_read(marker + 150, addresses)
    case.at(start)
    return case


def stale_parity(case, marker):
    """One FIFO of each pair filled alone in the middle of an event, so that every entry holds that event's parity,
    then a burst from both sectors of the pair as the next event opens. Fills of different lengths start each burst at
    another entry."""
    for number in range(STALE_EVENTS):
        for partition, bank, local in STALE_PAIRS:
            region = 2 * partition + local
            flood(case, marker, (2 * bank, 2 * bank + 1), region, STALE_BURST)
            flood(case, marker + 60, (2 * bank + local,), region, ebr.FIFO_DEPTH + 1 + number % 3)
        marker += 200
        case.marker(marker)
    return marker


def tiling_with_hole():
    """Tiling one with eta above 400 left out of every region."""
    bounds = tiling_one()
    for region in range(ebr.REGIONS):
        eta = bounds[2 * region]
        if (eta >> 16) & 0x3FF == 511:
            bounds[2 * region] = (eta & 0x3FF) | (400 << 16)
    return bounds


def r5_snapshot():
    case = Case("r5_snapshot", 6)
    case.log = True
    case.program(None, tiling_with_hole())
    rng = case.random
    watched = [ebr.ADDR_SECTOR_UNMATCHED + 4, ebr.ADDR_SECTOR_UNMATCHED + 5, ebr.ADDR_MUON_UNMATCHED,
               ebr.ADDR_MUON_DROP + 0, ebr.ADDR_MARKER_MISMATCH, ebr.ADDR_MARKER_EARLY,
               ebr.ADDR_PART_COUNTER + 0, ebr.ADDR_PART_COUNTER + 2, ebr.ADDR_PART_COUNTER + 12,
               ebr.ADDR_PART_COUNTER + 32 + 5, ebr.ADDR_PART_COUNTER + 32 + 7, ebr.ADDR_PART_COUNTER + 32 + 15]
    busy_from = 20
    start = 300
    for _ in range(3):
        case.add(Command(start, 1, ebr.ADDR_SNAPSHOT, 0, quiet=False))
        start += SPACING
        for index, address in enumerate(watched):
            case.read(start, address, check=RANGE, index=index)
            start += SPACING
    busy_to = start
    for cycle in range(busy_from, busy_to):
        case.put(cycle, 0, *core_point(rng, 0))
        case.put(cycle, 1, *core_point(rng, 0))
        case.put(cycle, 2, *core_point(rng, 3))
        case.put(cycle, 3, *core_point(rng, 3))
        case.put(cycle, 4, rng.randrange(1024), rng.randrange(401, 512))
        case.put(cycle, 5, rng.randrange(1024), rng.randrange(401, 512))
        if cycle % 2:
            case.put_muon(cycle, *core_point(rng, 0))
        else:
            case.put_muon(cycle, rng.randrange(1024), rng.randrange(401, 512))
        # sector markers in every cycle, the muon marker never: a boundary every 150 cycles, early and
        # mismatched markers in every other cycle
        case.marker(cycle, 0x3F, 0)
    start = busy_to + 100
    case.write(start, ebr.ADDR_SNAPSHOT, 0)
    start += SPACING
    for index, address in enumerate(watched):
        case.read(start, address, check=TOTAL, index=index)
        start += SPACING
    # register map
    for address in (0x010, 0x01F, 0x023, 0x03F, 0x051, 0x0FF, 0x180, 0x3FF):
        case.read(start, address)
        case.write(start + SPACING, address, 0xFFFFFFFF)
        start += 2 * SPACING
    for address in (ebr.ADDR_SECTOR_UNMATCHED, ebr.ADDR_MARKER_EARLY, ebr.ADDR_PART_COUNTER + 32 + 5):
        case.write(start, address, 0)
        start += SPACING
    for address in (ebr.ADDR_SNAPSHOT, ebr.ADDR_PART_COUNTER + 18,
                    ebr.ADDR_PART_COUNTER + 32 * 3 + 31, 15):
        case.read(start, address)
        start += SPACING
    case.write(start, 9, 0xFFFFFFFF)
    case.read(start + SPACING, 9)
    case.write(start + 2 * SPACING, 9, tiling_with_hole()[9])
    case.read(start + 3 * SPACING, 9)
    start = held_snapshots(case, start + 4 * SPACING)
    case.at(start)
    return case


def counted_drops(case, first, count):
    """Drops that count once per cycle in four counters, with no boundary: a bank overflow of partition 0, an
    unmatched object of sector 4, an unmatched muon and a muon marker alone."""
    rng = case.random
    for cycle in range(first, first + count):
        case.put(cycle, 0, *core_point(rng, 0))
        case.put(cycle, 4, rng.randrange(1024), rng.randrange(401, 512))
        case.put_muon(cycle, rng.randrange(1024), rng.randrange(401, 512))
        case.marker(cycle, 0, 1)


def held_snapshots(case, start):
    """SNAPSHOT requests held high through a clk_cfg reset that falls at several points of the transfer. Before each
    one the holding registers take one count and the live counters another, so that the first snapshot of the held
    request, a second one after the reset and none at all leave three different values."""
    watched = (ebr.ADDR_SECTOR_UNMATCHED + 4, ebr.ADDR_MUON_UNMATCHED, ebr.ADDR_MARKER_MISMATCH,
               ebr.ADDR_PART_COUNTER + 12)

    # bank (0, 0) of partition 0 full for the rest of the event, so that each later object of sector 0 overflows
    flood(case, start, (0,), 0, ebr.HALF_ENTRIES + 8)
    start += 2 * SPACING
    for number, delay in enumerate(HELD_DELAYS):
        case.write(start, ebr.ADDR_SNAPSHOT, 0)
        counted_drops(case, start + SPACING - 40, 3 + number)
        case.write(start + 2 * SPACING, ebr.ADDR_SNAPSHOT, 0)
        counted_drops(case, start + 3 * SPACING - 40, 9 + 2 * number)
        held = start + 4 * SPACING
        case.add(Command(held, 1, ebr.ADDR_SNAPSHOT, 0, kind=HELD, reset=CFG, delay=delay))
        start = held + SPACING + RESET_CYCLES + CFG_CYCLE * delay
        for address in watched:
            case.read(start, address, check=ONEOF)
            start += SPACING
    return start


def resets():
    case = Case("resets", 7)
    case.program(None, tiling_one())
    markers = every(20, 150, 120)
    for number in range(4):
        flood(case, markers[2 + 8 * number] - 40, (0, 1), 2 * number + 1, 40)

    # the core reset alone, in the middle of a slot
    case.write(after(markers, 400), ebr.ADDR_STATUS, 1)
    reset = markers[5] + 60
    case.add(Command(reset, 0, 0, kind=RESET_THEN_ACCESS, reset=CORE, check=EITHER, values=(0,)))
    start = reset + RESET_CYCLES + SPACING
    for address in (ebr.ADDR_STATUS, ebr.ADDR_COMMIT, 1, ebr.ADDR_PART_COUNTER + 32 * 2):
        case.read(start, address)
        start += SPACING
    partial = tiling_one()
    for address in (0, 1, 10, 11):
        case.write(start, address, partial[address])
        start += SPACING
    case.write(after(markers, start), ebr.ADDR_COMMIT, 1)
    start = after(markers, start) + SPACING

    # the clk_cfg side alone, in the middle of a slot: a request first sampled high at Gr+2 is held and refused,
    # one first sampled high at Gr+3 is carried out
    for delay, address in ((1, 10), (2, 10), (0, 11)):
        case.write(start, ebr.ADDR_STATUS, 1)
        reset = after(markers, start + SPACING, 70)
        case.add(Command(reset, 1, address, 0x00200010 + delay, kind=RESET_THEN_ACCESS, reset=CFG, delay=delay))
        start = reset + RESET_CYCLES + CFG_CYCLE * delay + SPACING
        for address in (ebr.ADDR_STATUS, address, ebr.ADDR_COMMIT):
            case.read(start, address)
            start += SPACING
    case.write(start, ebr.ADDR_STATUS, 1)
    start += SPACING

    # both together, held and carried out
    for delay, address in ((1, 4), (2, 5)):
        reset = after(markers, start, 90)
        case.add(Command(reset, 1, address, 0x55 + delay, kind=RESET_THEN_ACCESS, reset=BOTH, delay=delay))
        start = reset + RESET_CYCLES + CFG_CYCLE * delay + SPACING
        for address in (ebr.ADDR_STATUS, address, ebr.ADDR_COMMIT):
            case.read(start, address)
            start += SPACING
    for address in (0, 1, 10, 11):
        case.write(start, address, partial[address])
        start += SPACING
    case.write(after(markers, start), ebr.ADDR_COMMIT, 1)
    start = after(markers, start) + SPACING
    case.write(start, ebr.ADDR_STATUS, 1)
    case.read(start + SPACING, ebr.ADDR_STATUS)
    traffic_end = after(markers, start + 2 * SPACING, 0) + 300
    markers = [marker for marker in markers if marker <= traffic_end]
    for marker in markers:
        case.marker(marker)
    steady_traffic(case, 20, traffic_end, per_cycle=3, muon_every=3)
    start = case.snapshot_and_read(traffic_end + 200, [ebr.ADDR_PART_COUNTER + 2, ebr.ADDR_PART_COUNTER + 3,
                                                       ebr.ADDR_SECTOR_UNMATCHED, ebr.ADDR_MARKER_EARLY])
    case.at(start)
    return case


def reset_cfg_transfer():
    case = Case("reset_cfg_transfer", 8)
    known = 0x00120034
    case.write(None, 1, known)
    start = 100
    for reset in (CORE, CFG, BOTH):
        for delay in range(20):
            value = 0x00010001 * ((delay + 17 * reset) & 0x1FF)
            case.add(Command(start, 1, 1, value, kind=RESET_DURING, reset=reset, delay=delay, asap=True))
            if reset == CFG and delay < CFG_SETTLED_FROM:
                case.read(start + 400, 1, asap=True, gap=8, check=ONEOF, values=(known, value))
            else:
                case.read(start + 400, 1, asap=True, gap=8)
            case.read(start + 620, ebr.ADDR_STATUS, asap=True)
            case.write(start + 840, ebr.ADDR_STATUS, 1, asap=True)
            case.write(start + 1060, 1, known, asap=True)
            start += 1280
    case.read(start, 1, asap=True)
    case.read(start + SPACING, ebr.ADDR_STATUS, asap=True)
    case.at(100)
    return case


def resets_dropped():
    """The run resets unchanged, then core resets in the muon part of a slot and bound writes that the host drops in
    a clk_cfg reset."""
    case = resets()
    case.name = "resets_dropped"

    # resets ends with regions 0 and 5 of tiling one loaded, and the first core reset clears them
    start = muon_slot_reset(case, len(case.pins) + 20, 5)
    start = muon_slot_reset(case, case.program(start, tiling_one()[:2]), 0)
    start = dropped_writes(case, start)
    case.at(start)
    return case


def muon_slot_reset(case, opening, region):
    """Sixteen muons and 60 objects of one region in the event that opens with the marker in cycle opening, then a core
    reset that the first clk_core edge samples at the end of slot cycle 64 l + 1 of the region, while its muons are on
    the lane; returns the next free start."""
    rng = case.random
    case.marker(opening)
    for number in range(ebr.MUON_REGION_LIMIT):
        case.put_muon(opening + 20 + number, *core_point(rng, region))
    flood(case, opening + 20, (0, 2, 4), region, 20)
    closing = opening + ebr.EVENT_MIN_CYCLES
    case.marker(closing)

    # the bench lowers rst_core_n a quarter period into the cycle after the start
    reset = closing + ebr.FIRST_SLOT_CYCLES + ebr.SLOT_CYCLES * (region % 2)
    case.add(Command(reset, kind=RESET_ONLY, reset=CORE))
    return reset + RESET_CYCLES + SPACING


def dropped_writes(case, start):
    """Bound writes dropped with delay 0, so that E0 is Gf. Each is followed by reads of BOUND_ETA[0], which must keep
    its value, and of the written register, which holds the write or its earlier value."""
    case.write(start, 0, tiling_one()[0])
    start += SPACING
    for address, value in DROPPED_WRITES:
        case.add(Command(start, 1, address, value, kind=RESET_DROPPED, reset=CFG))
        start += RESET_CYCLES + SPACING
        case.read(start, 0)
        case.read(start + SPACING, address, check=ONEOF)
        case.read(start + 2 * SPACING, ebr.ADDR_STATUS)
        case.write(start + 3 * SPACING, ebr.ADDR_STATUS, 1)
        start += 4 * SPACING
    return start


def markers():
    case = Case("markers", 9)
    case.program(None, tiling_one())
    plan = [
        (20, 0x3F, 1),          # first after reset
        (169, 0x3F, 1),         # 149 cycles: early
        (170, 0x3F, 1),         # 150 cycles: accepted
        (171, 0x3F, 1),         # early
        (270, 0x08, 0),         # one sector only: early and mismatch
        (330, 0x3F, 1),         # accepted
        (400, 0x00, 1),         # muon marker alone: mismatch only
        (520, 0x04, 0),         # one sector: accepted and mismatch
        (700, 0x3F, 0),         # no muon marker: accepted and mismatch
        (701, 0x3F, 0),
        (702, 0x3F, 1),
        (900, 0x3E, 1),         # all but one: accepted and mismatch
        (1100, 0x20, 1),
    ]
    for cycle, sectors, muon in plan:
        case.marker(cycle, sectors, muon)
    steady_traffic(case, 20, 1300, per_cycle=2, muon_every=9)
    start = case.snapshot_and_read(1400, [ebr.ADDR_MARKER_MISMATCH, ebr.ADDR_MARKER_EARLY])
    # the first marker after a core reset is accepted, here 113 cycles after the last one
    reset = start + 60
    case.marker(reset - 30)
    case.add(Command(reset, kind=RESET_ONLY, reset=CORE))
    first_after = reset + RESET_CYCLES + 40
    for offset in (0, 100, 150):
        case.marker(first_after + offset)
    steady_traffic(case, first_after - 10, first_after + 300, per_cycle=1, muon_every=9)
    start = case.snapshot_and_read(first_after + 400, [ebr.ADDR_MARKER_MISMATCH, ebr.ADDR_MARKER_EARLY])
    case.at(start)
    return case


def full_fifo():
    case = Case("full_fifo", 10)
    case.program(None, tiling_one())
    rng = case.random
    markers = every(20, 250, 11)
    for marker in markers:
        case.marker(marker)
    for number, marker in enumerate(markers[:-1]):
        # each partition in events of both parities, and both regions of every bank
        partition = (number + number // 4) % 4
        for cycle in range(marker + 5, marker + 200):
            for bank in range(3):
                local = (bank + number) % 2
                region = 2 * partition + local
                burst = rng.random() < (0.95 if (cycle // 20) % 2 == 0 else 0.3)
                # both FIFOs of every pair run full early in each event
                forced = cycle < marker + 5 + FORCED_CYCLES
                for sector in (2 * bank, 2 * bank + 1):
                    if forced or (burst and rng.random() < 0.8):
                        case.put(cycle, sector, *core_point(rng, region))
                    elif rng.random() < 0.05:
                        case.put(cycle, sector, *overlap_point(rng, partition))
    addresses = [ebr.ADDR_PART_COUNTER + 32 * partition + index for partition in (0, 1) for index in range(12)]
    addresses += [ebr.ADDR_PART_COUNTER + 32 * 2 + index for index in (0, 3, 4, 7, 8, 11)]
    addresses += [ebr.ADDR_PART_COUNTER + 32 * 3 + index for index in (1, 2, 5, 6, 9, 10, 12, 15)]
    start = case.snapshot_and_read(markers[-1] + 150, addresses)
    case.at(start)
    return case


def full_half():
    case = Case("full_half", 11)
    case.program(None, tiling_one())
    rng = case.random
    markers = every(20, 150, 14)
    for marker in markers:
        case.marker(marker)
    for number, marker in enumerate(markers[:5]):
        partition = number % 4
        for cycle in range(marker, marker + 150):
            if cycle % 3 == 0:
                case.put_muon(cycle, *core_point(rng, 2 * partition + number % 2))
            for sector in range(ebr.SECTORS):
                local = sector % 2 if number < 4 else (sector // 2) % 2
                if number == 4 and sector == 5:
                    case.put(cycle, sector, *overlap_point(rng, partition))
                else:
                    case.put(cycle, sector, *core_point(rng, 2 * partition + local))

    # Both halves of a partition overflow while every FIFO is full, and one FIFO of each pair stops early, so that
    # after the swap the other FIFO's draining heads meet an empty partner and are all dropped.
    for number, marker in enumerate(markers[5:-1]):
        partition, early = divmod(number, 2)
        for cycle in range(marker, marker + 150):
            for sector in range(ebr.SECTORS):
                if sector % 2 != early or cycle < marker + 150 - DRAIN_GAP:
                    case.put(cycle, sector, *overlap_point(rng, partition))
    addresses = [ebr.ADDR_PART_COUNTER + 32 * partition + 12 + index for partition in range(4) for index in range(6)]
    # the last read repeats one: reads have no side effect
    addresses += [ebr.ADDR_MUON_DROP + region for region in range(ebr.REGIONS)]
    start = case.snapshot_and_read(markers[-1] + 150, addresses + [ebr.ADDR_PART_COUNTER + 10, ebr.ADDR_PART_COUNTER + 11,
                                                                   ebr.ADDR_PART_COUNTER + 12])
    case.at(start)
    return case


def saturation():
    case = Case("saturation", 12)
    case.log = True
    everything = list(ebr.bound_words(-512, 400, 0, 1023)) * ebr.REGIONS
    case.program(None, everything)
    rng = case.random
    case.marker(20)
    busy_from = 30
    snapshot = busy_from + 66500
    busy_to = snapshot + 400
    inside = ebr.make_word(rng.randrange(1024), rng.randrange(-512, 400), 0x5A5A5)
    outside = ebr.make_word(rng.randrange(1024), rng.randrange(401, 512), 0xA5A5A)
    for cycle in range(busy_from, busy_to):
        pins = case.at(cycle)
        pins.valid = 0x3F
        pins.data = [inside, outside, inside, outside, inside, outside]
        pins.mu_valid = 1
        pins.mu_data = inside
        pins.mu_event = 1
    # every driven counter is saturated by now, so the snapshot needs no quiet window
    case.add(Command(snapshot, 1, ebr.ADDR_SNAPSHOT, 0, quiet=False))
    start = busy_to + 200
    addresses = list(range(ebr.ADDR_SECTOR_UNMATCHED, ebr.ADDR_MARKER_EARLY + 1))
    addresses += [ebr.ADDR_PART_COUNTER + 32 * partition + index for partition in range(4) for index in range(18)]
    for address in addresses:
        case.read(start, address)
        start += SPACING
    # the counts after the snapshot start again from zero
    case.write(start, ebr.ADDR_SNAPSHOT, 0)
    start += SPACING
    for index, address in enumerate((ebr.ADDR_MARKER_MISMATCH, ebr.ADDR_SECTOR_UNMATCHED + 1, ebr.ADDR_MUON_DROP + 7,
                                     ebr.ADDR_PART_COUNTER + 32 * 3 + 17)):
        case.read(start, address, check=RANGE, index=index)
        start += SPACING
    case.at(start)
    return case


def full_refusal():
    case = Case("full_refusal", 14)
    case.log = True
    case.program(None, tiling_one())
    rng = case.random
    half = REFUSAL_SWAPS // 2
    swaps = every(180, 160, half) + every(180 + 160 * half + 170, 160, half)
    markers = [20] + swaps + [swaps[-1] + 330]
    for marker in markers:
        case.marker(marker)

    # The late FIFO stops before each swap with a few old entries. After the swap its new heads wait while its partner
    # drains, until it is full and refuses. Lone objects move its write pointer on by one entry an event, so the ten
    # swaps find it full at each of its entries.
    lone = (1 - REFUSAL_FILL) % ebr.FIFO_DEPTH
    for swap in swaps:
        first = swap - REFUSAL_STOP - REFUSAL_FILL
        for _, local, late in REFUSAL_PAIRS:
            for cycle in range(first, swap - REFUSAL_STOP):
                case.put(cycle, late, *core_point(rng, local))
            for cycle in range(first, swap):
                case.put(cycle, late ^ 1, *core_point(rng, local))
            for cycle in range(swap, swap + REFUSAL_AFTER):
                case.put(cycle, late, *core_point(rng, local))
            for position in range(lone):
                case.put(swap + 70 + 2 * position, late, *core_point(rng, local))
    check_refusals(case, swaps, REFUSAL_FILL + ebr.FIFO_DEPTH + lone)

    # drop counters of the three pairs, over two snapshots
    addresses = [ebr.ADDR_PART_COUNTER + 2 * sector + local
                 for _, local, late in REFUSAL_PAIRS for sector in (late, late ^ 1)]
    addresses += [ebr.ADDR_PART_COUNTER + 12 + 2 * bank + local for bank, local, _ in REFUSAL_PAIRS]
    start = case.snapshot_and_read(swaps[half - 1] + 130, addresses)
    start = case.snapshot_and_read(max(start, markers[-1] + 150), addresses)
    case.at(start)
    return case


def check_refusals(case, swaps, taken):
    """Each late FIFO takes the planned count of objects in every event and refuses some after each swap."""
    model = simulate(case, EFFECT_EARLY)
    events = [swap - REFUSAL_STOP - REFUSAL_FILL for swap in swaps] + [len(case.pins)]
    for _, local, late in REFUSAL_PAIRS:
        drops = model.partitions[0].fifo_full[2 * late + local].log
        for first, last in zip(events, events[1:]):
            sent = sum(1 for cycle in range(first, last) if case.pins[cycle].valid >> late & 1)
            refused = count_between(drops, first + ebr.PARTITION_INPUT, last + ebr.PARTITION_INPUT)
            if refused == 0 or sent - refused != taken:
                raise SystemExit(f"{case.name}: FIFO ({late}, {local}) takes {sent - refused} objects and refuses "
                                 f"{refused} from cycle {first}, {taken} planned")


RUNS = [workload, r1_muon_overlap, r2_commit, r3_core_reset, r4_drain, r5_snapshot, resets, resets_dropped,
        reset_cfg_transfer, markers, full_fifo, full_half, full_refusal, saturation]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="names of runs to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--revision", choices=("A", "B"), default="A", help="bank arbiter of the partition under test")
    arguments = parser.parse_args()
    global REVISION
    REVISION = arguments.revision
    arguments.out.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        if arguments.runs and run.__name__ not in arguments.runs:
            continue
        case = run()
        model = write_case(case, arguments.out)
        print(f"{case.name}: {len(case.pins)} cycles, {len(case.setup) + len(case.commands)} accesses, "
              f"{len(model.lanes.slots)} slots, {sum(len(lanes) for lanes in model.lanes.words.values())} lane words")


if __name__ == "__main__":
    main()
