"""Small cases worked by hand against the reference model: python3 -m unittest discover -s model"""

import unittest

import ebr_model as ebr
import make_cases as cases

ONE_REGION = list(ebr.bound_words(-100, 100, 100, 200)) + [0, 0] * 7
THREE_QUARTERS = -(-3 * ebr.FIFO_DEPTH // 4)


def loaded_model(bounds=ONE_REGION, revision="A"):
    model = ebr.Model(revision=revision)
    for address, value in enumerate(bounds):
        model.access(-1, 1, address, value)
    model.access(-1, 1, ebr.ADDR_COMMIT, 1)
    return model


def run(model, pins, cycles):
    for cycle in range(cycles):
        model.step(cycle, pins.get(cycle, ebr.IDLE))


def marker(data=None, valid=0):
    return ebr.Inputs(valid=valid, event=0x3F, data=data, mu_event=1)


class RegionMatch(unittest.TestCase):

    def test_signed_eta_and_wrapping_phi(self):
        windows = ebr.decode_bounds(list(ebr.bound_words(-8, 7, 1000, 20)) + [0, 0] * 7)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(1010, -8, 0)), 1)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(5, 7, 0)), 1)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(500, 0, 0)), 0)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(0, 8, 0)), 0)

    def test_reset_bounds_match_only_the_origin(self):
        windows = ebr.decode_bounds([0] * 16)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(0, 0, 5)), 0xFF)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(1, 0, 5)), 0)

    def test_empty_eta_range(self):
        windows = ebr.decode_bounds(list(ebr.bound_words(5, -5, 0, 1023)) + [0, 0] * 7)
        self.assertEqual(ebr.region_mask(windows, ebr.make_word(3, 0, 0)) & 1, 0)


class Slots(unittest.TestCase):

    def test_one_object_reaches_lane_zero_eleven_cycles_after_the_next_marker(self):
        model = loaded_model()
        word = ebr.make_word(150, 0, 0x123)
        data = [word] + [0] * 5
        pins = {10: marker(), 200: marker(), 400: marker(), 600: marker()}
        for cycle in (20, 300, 500):
            pins[cycle] = ebr.Inputs(valid=1, data=data)
        run(model, pins, 800)
        self.assertEqual(model.lanes.slots, [(21, 128), (211, 128), (411, 128), (611, 128)])
        # each event starts its half at entry 0, also when the half is used again
        self.assertEqual(model.lanes.words, {(211, 0): {0: word}, (411, 0): {0: word}, (611, 0): {0: word}})

    def test_objects_before_the_first_load_are_discarded_silently(self):
        model = loaded_model()
        data = [ebr.make_word(150, 0, 1)] * 6
        pins = {5: ebr.Inputs(valid=0x3F, data=data), 10: marker(), 200: marker()}
        run(model, pins, 400)
        self.assertEqual(model.lanes.words, {})
        self.assertEqual(sum(counter.total for counter in model.all_counters()), 0)

    def test_compaction_follows_bank_order(self):
        model = loaded_model()
        words = [ebr.make_word(150, 0, payload) for payload in range(6)]
        pins = {10: marker(), 20: ebr.Inputs(valid=0b110100, data=words), 200: marker()}
        run(model, pins, 400)
        # sectors 2, 4 and 5 feed banks 1, 2 and 2, so bank 1 fills lane 0 and bank 2 lane 1
        self.assertEqual(model.lanes.words[(211, 0)], {0: words[2], 1: words[4]})
        self.assertEqual(model.lanes.words[(212, 0)], {0: words[5]})


class Arbiter(unittest.TestCase):

    def test_full_fifo_drops_even_when_an_entry_leaves(self):
        model = loaded_model()
        word = ebr.make_word(150, 0, 7)
        pins = {10: marker()}
        for cycle in range(20, 20 + 2 * ebr.FIFO_DEPTH + 4):
            pins[cycle] = ebr.Inputs(valid=0b11, data=[word, word, 0, 0, 0, 0])
        run(model, pins, 200)
        full = model.partitions[0].fifo_full
        # two pushes and one grant a cycle fill both FIFOs in 2 * FIFO_DEPTH - 1 cycles, and each of the last six
        # pushes meets a full FIFO, alternately, although that FIFO is granted in the same cycle
        self.assertEqual((full[0].total, full[2].total), (3, 3))

    def grant(self, partition, heads, occupancy=(0, 0)):
        return partition.choose(0, 0, heads, occupancy)

    def test_drain_rule_and_round_robin(self):
        partition = ebr.Model().partitions[0]
        partition.parity = 1
        old, new = (0, 0), (0, 1)
        self.assertEqual(self.grant(partition, [new, old]), 1)
        self.assertEqual(partition.rr_next[0][0], 0)
        self.assertEqual(self.grant(partition, [new, new]), 0)
        self.assertEqual(self.grant(partition, [new, new]), 1)
        self.assertEqual(self.grant(partition, [None, new]), 1)
        self.assertEqual(self.grant(partition, [old, old], (2, 7)), 0)
        # a grant to a single head also moves rr_next
        self.assertEqual(self.grant(partition, [None, old]), 1)
        self.assertEqual(self.grant(partition, [old, old]), 0)

    def test_revision_b_owed_grant(self):
        partition = ebr.Model(revision="B").partitions[0]
        partition.parity = 1
        new = (0, 1)
        partition.rr_next[0][0] = 1
        # three-quarter full wins over round-robin and owes the next grant to the other FIFO
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS, 2)), 0)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (1, 1))
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS + 1, 2)), 1)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (0, 0))
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS - 1, THREE_QUARTERS)), 1)
        self.assertEqual(partition.owed[0][0], 1)
        # both at three quarters, or both below, is round-robin
        partition.owed[0][0] = 0
        self.assertEqual(self.grant(partition, [new, new], (ebr.FIFO_DEPTH, THREE_QUARTERS)), 0)
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS - 1, 1)), 1)
        self.assertEqual(partition.owed[0][0], 0)

    def test_revision_b_drain_grant_keeps_the_debt(self):
        partition = ebr.Model(revision="B").partitions[0]
        partition.parity = 1
        old, new = (0, 0), (0, 1)
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS, 0)), 0)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (1, 1))
        # drain grants to either FIFO leave owed and rr_next alone
        self.assertEqual(self.grant(partition, [old, new], (THREE_QUARTERS, 1)), 0)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (1, 1))
        self.assertEqual(self.grant(partition, [new, old], (THREE_QUARTERS, 1)), 1)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (1, 1))
        # the owed grant then goes ahead of a FIFO at three quarters
        self.assertEqual(self.grant(partition, [new, new], (ebr.FIFO_DEPTH, 1)), 1)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (0, 0))

    def test_revision_b_debt_lapses_when_the_owed_fifo_has_no_head(self):
        partition = ebr.Model(revision="B").partitions[0]
        partition.parity = 1
        old, new = (0, 0), (0, 1)
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS, 0)), 0)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (1, 1))
        self.assertEqual(self.grant(partition, [new, None], (THREE_QUARTERS, 0)), 0)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (0, 1))
        # FIFO 1 now has a head but is owed nothing, so three-quarter full wins again
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS, 1)), 0)
        self.assertEqual(partition.owed[0][0], 1)
        # a single draining head clears the debt too
        self.assertEqual(self.grant(partition, [old, None], (THREE_QUARTERS, 0)), 0)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (0, 1))
        # and so does a single head of the owed FIFO
        self.assertEqual(self.grant(partition, [new, new], (THREE_QUARTERS, 1)), 0)
        self.assertEqual(self.grant(partition, [None, new], (0, 1)), 1)
        self.assertEqual((partition.owed[0][0], partition.rr_next[0][0]), (0, 0))

    def fill_pair(self, revision, cycles):
        """FIFO (0, 0) starts full and is pushed in every cycle, FIFO (1, 0) starts with one head and is pushed in every
        other cycle, all in one event, and rr_next names FIFO (1, 0). Returns winner, occupancy and owed per grant."""
        partition = ebr.Model(revision=revision).partitions[0]
        partition.fifos[0][0].extend((number, 0) for number in range(ebr.FIFO_DEPTH))
        partition.fifos[1][0].append((1000, 0))
        partition.rr_next[0][0] = 1
        grants = []
        choose = partition.choose

        def record(bank, local, heads, occupancy):
            owed = partition.owed[bank][local]
            winner = choose(bank, local, heads, occupancy)
            grants.append((winner, occupancy, owed))
            return winner

        partition.choose = record
        for cycle in range(cycles):
            bits = 0b001 | (0b100 if cycle % 2 else 0)
            partition.step(cycle, ([100 + cycle, 1000 + cycle, 0, 0, 0, 0], bits, 0))
        return partition, grants

    def test_revision_b_three_quarter_fifo_takes_every_second_grant(self):
        cycles = 4 * ebr.FIFO_DEPTH
        partition, grants = self.fill_pair("B", cycles)
        self.assertEqual(len(grants), cycles)
        self.assertTrue(all(occupancy[0] >= THREE_QUARTERS > occupancy[1] for _, occupancy, _ in grants))
        # FIFO 0 wins by three-quarter full and owes the next grant, which FIFO 1 takes
        self.assertEqual([winner for winner, _, _ in grants], [0, 1] * (cycles // 2))
        self.assertEqual([owed for _, _, owed in grants], [0, 1] * (cycles // 2))
        self.assertEqual(partition.fifo_full[2].total, 0)
        self.assertGreater(partition.fifo_full[0].total, 0)
        # the frozen revision gives the first grant to FIFO 1, as rr_next names it
        _, frozen = self.fill_pair("A", cycles)
        self.assertEqual([winner for winner, _, _ in frozen], [1, 0] * (cycles // 2))


class Muons(unittest.TestCase):

    def test_seventeenth_overlap_muon_is_dropped_once_per_region(self):
        bounds = list(ebr.bound_words(-100, 100, 0, 1023)) * 2 + [0, 0] * 6
        model = loaded_model(bounds)
        pins = {10: marker(), 183: marker()}
        for number in range(17):
            pins[166 + number] = ebr.Inputs(mu_valid=1, mu_data=ebr.make_word(5, 5, number))
        run(model, pins, 400)
        self.assertEqual(model.muon_drop[0].total, 1)
        self.assertEqual(model.muon_drop[1].total, 1)
        region_zero = [model.lanes.words[(194 + number, 0)][3] for number in range(16)]
        region_one = [model.lanes.words[(194 + 64 + number, 0)][3] for number in range(16)]
        self.assertEqual(region_zero, region_one)
        self.assertEqual([word & 0xFF for word in region_zero], list(range(16)))


class Markers(unittest.TestCase):

    def test_early_and_mismatched_markers(self):
        model = loaded_model()
        pins = {10: marker(), 159: marker(), 160: marker(), 170: ebr.Inputs(event=0x01), 200: ebr.Inputs(mu_event=1)}
        run(model, pins, 300)
        self.assertEqual(model.boundaries, [10, 160])
        self.assertEqual(model.marker_early.total, 2)
        self.assertEqual(model.marker_mismatch.total, 2)


class Registers(unittest.TestCase):

    def test_bound_write_refused_while_pending(self):
        model = ebr.Model()
        self.assertEqual(model.access(0, 1, ebr.ADDR_COMMIT, 1), (0, 0))
        self.assertEqual(model.access(1, 1, 3, 0x55), (1, 0))
        self.assertEqual(model.access(2, 1, ebr.ADDR_COMMIT, 1), (0, 0))
        self.assertEqual(model.access(3, 0, ebr.ADDR_COMMIT, 0), (0, 1))

    def test_map(self):
        model = ebr.Model()
        self.assertEqual(model.access(0, 1, 4, 0xFFFFFFFF), (0, 0))
        self.assertEqual(model.access(0, 0, 4, 0), (0, 0x03FF03FF))
        self.assertEqual(model.access(0, 0, 0x023, 0), (1, 0))
        self.assertEqual(model.access(0, 1, ebr.ADDR_MARKER_EARLY, 0), (1, 0))
        self.assertEqual(model.access(0, 0, ebr.ADDR_PART_COUNTER + 31, 0), (0, 0))
        self.assertEqual(model.access(0, 0, ebr.ADDR_SNAPSHOT, 0), (0, 0))
        self.assertEqual(model.access(0, 0, ebr.ADDR_STATUS, 0), (0, 3))

    def test_counter_saturates_and_snapshot_restarts(self):
        counter = ebr.Counter(set())
        for cycle in range(70000):
            counter.increment(cycle)
        counter.snapshot()
        counter.increment(0)
        self.assertEqual((counter.held, counter.live), (0xFFFF, 1))


class DroppedRequests(unittest.TestCase):

    def test_dropped_write_may_take_effect_once(self):
        case = cases.Case("dropped", 0)
        case.write(None, 0, 0x00070200)
        case.write(100, ebr.ADDR_STATUS, 1)
        dropped = case.add(cases.Command(260, 1, 3, 0x015502AA, kind=cases.RESET_DROPPED, reset=cases.CFG))
        target = case.read(463, 3, check=cases.ONEOF)
        other = case.read(623, 0)
        status = case.read(783, ebr.ADDR_STATUS)
        case.at(900)
        early, _, _ = cases.build(case)
        # the early run takes the write, the late run loses it in the reset, and neither touches BOUND_ETA[0]
        self.assertEqual(dropped.results[cases.EFFECT_EARLY], (1, 0))
        self.assertEqual(early.shadow[3], 0x015502AA & ebr.BOUND_MASK)
        self.assertEqual(dropped.expect[0], cases.IGNORE)
        self.assertEqual(target.expect, (cases.ONEOF, 0, 0, 0x015502AA & ebr.BOUND_MASK, 0, 0))
        self.assertEqual(other.expect, (cases.EXACT, 0, 0, 0x00070200, 0, 0))
        self.assertEqual(status.expect, (cases.EXACT, 0, 0, 3, 0, 0))

    def test_dropped_write_needs_room_for_the_reset(self):
        case = cases.Case("dropped", 0)
        case.add(cases.Command(100, 1, 3, 0x1, kind=cases.RESET_DROPPED, reset=cases.CFG))
        case.read(100 + cases.SPACING, 0)
        case.at(400)
        with self.assertRaises(SystemExit):
            cases.check_schedule(case, cases.simulate(case, cases.EFFECT_EARLY))


class Runs(unittest.TestCase):

    def test_resets_dropped_repeats_resets(self):
        base = cases.resets()
        whole = cases.resets_dropped()
        base_model, base_lanes, _ = cases.build(base)
        whole_model, whole_lanes, _ = cases.build(whole)
        end = len(base.pins)

        # the same pins and accesses up to the end of resets, and nothing added before it
        self.assertEqual([pin_values(pins) for pins in base.pins], [pin_values(pins) for pins in whole.pins[:end]])
        commands = base.setup + base.commands
        self.assertEqual([cases.command_words(command) + cases.expect_words(command) for command in commands],
                         [cases.command_words(command) + cases.expect_words(command)
                          for command in (whole.setup + whole.commands)[:len(commands)]])
        self.assertTrue(all(command.start >= end for command in whole.commands[len(base.commands):]))

        # the same lanes, slots and unsettled windows up to that cycle
        self.assertEqual(base_lanes, {key: value for key, value in whole_lanes.items() if key[0] < end})
        self.assertEqual(base_model.lanes.slots, [slot for slot in whole_model.lanes.slots if slot[0] < end])
        self.assertEqual(base_model.lanes.unsettled, [window for window in whole_model.lanes.unsettled if window[0] < end])


def pin_values(pins):
    return (pins.valid, pins.event, tuple(pins.data), pins.mu_valid, pins.mu_event, pins.mu_data)


if __name__ == "__main__":
    unittest.main()
