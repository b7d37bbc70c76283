import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import hawea_model as hm
import make_cases


def matches(port, cycles, values=None):
    values = values or cycles
    return [hm.Match(port, cycle, 1, value, True) for cycle, value in zip(cycles, values)]


def fields(records):
    return [(r >> 62, r >> 58 & 3, r & hm.WORD) for r in records]


def marker_cycle(source, kind):
    return {source: hm.encode_record(kind, source, 0, 0, 0, 0)}


class FieldComparators(unittest.TestCase):
    def test_select(self):
        header = 0x0123456789ABCDEF
        expected = [0x89ABCDEF, 0x6789ABCD, 0x456789AB, 0x23456789, 0x01234567, 77, 0x89ABCDEF, 0x89ABCDEF]
        self.assertEqual([hm.select_field(header, select, 77) for select in range(8)], expected)

    def test_count_before_handshake(self):
        configuration = hm.Configuration(2)
        configuration.write(0x1510, 5)
        configuration.write(0x1514, 0xFFFFFFFF)
        configuration.write(0x1518, 2)
        configuration.write(0x1500, 1)
        handshakes = [hm.Handshake(5, cycle, 0) for cycle in (3, 4, 9, 10)]
        found, count = hm.monitor_port(configuration, 5, handshakes)
        self.assertEqual([m.cycle for m in found if m.vector & 1], [9])
        self.assertEqual(count, 4)

    def test_count_runs_with_monitor_disabled(self):
        configuration = hm.Configuration(2)
        found, count = hm.monitor_port(configuration, 0, [hm.Handshake(0, c, 0) for c in range(3)])
        self.assertEqual((found, count), ([], 3))

    def test_mask_and_value(self):
        configuration = hm.Configuration(2)
        configuration.write(0x1C10, 3)
        configuration.write(0x1C14, 0x00FF0000)
        configuration.write(0x1C18, 0x12AB3456)
        configuration.write(0x1C00, 1)
        hit = 0xAB << 40
        self.assertEqual(hm.compare(configuration.ports[12], 2, hit, 0), 1 | 2)
        self.assertEqual(hm.compare(configuration.ports[12], 2, hit ^ 1 << 40, 0), 2)

    def test_unmapped_comparator(self):
        configuration = hm.Configuration(2)
        with self.assertRaises(hm.RegisterError):
            configuration.write(0x1030, 0)
        with self.assertRaises(hm.RegisterError):
            configuration.write(0x5000, 0)


class GlobalRegisters(unittest.TestCase):
    def test_id(self):
        configuration = hm.Configuration(3)
        self.assertEqual(configuration.read(0x000), 0x48444247)
        configuration.write(0x000, 0)
        self.assertEqual(configuration.read(0x000), 0x48444247)

    def test_config_fields(self):
        for comparators in range(1, hm.MAX_COMPARATORS + 1):
            word = hm.Configuration(comparators).read(0x004)
            fields = (word >> 24, word >> 16 & 0xFF, word >> 8 & 0xFF, word >> 3 & 0x1F, word & 7)
            self.assertEqual(fields, (0x02, 0x04, 24, 0, comparators), f"CONFIG {word:#010x}")

    def test_config_ignores_writes(self):
        configuration = hm.Configuration(2)
        configuration.write(0x004, hm.WORD)
        self.assertEqual(configuration.read(0x004), 0x02041802)

    def test_domain_status_open(self):
        self.assertEqual(hm.Configuration(3).read(0x008), 0)

    def test_unmapped_and_unaligned(self):
        configuration = hm.Configuration(3)
        for address in (0x00C, 0x0FFC, 0x002, 0x10000):
            with self.assertRaises(hm.RegisterError, msg=f"{address:#x}"):
                configuration.read(address)
        with self.assertRaises(NotImplementedError):
            configuration.read(0x1004)

    def test_package_values(self):
        names = {"HUB_ID": 0x48444247, "SCAN_CHAINS": 24, "RELEASE_MAJOR": 0x02, "RELEASE_MINOR": 0x04}
        self.assertEqual({name: hm.package_value(name) for name in names}, names)
        self.assertEqual(hm.package_comparators(), hm.package_value("COMPARATORS"))

    def test_verilog_numbers(self):
        self.assertEqual([hm.verilog_number(text) for text in ("3", "8'h02", "32'h4844_4247", "4'b1010", "12'd77")],
                         [3, 2, 0x48444247, 10, 77])
        self.assertIsNone(hm.package_value("NO_SUCH_NAME"))


class Count(unittest.TestCase):
    SATURATED = 0xFFFFFFFF

    def configured(self, port, count):
        configuration = hm.Configuration(3)
        base = hm.PORT_BASE + 0x100 * port
        configuration.write(base + 0x14, 0)
        configuration.write(base + 0x20, 5)
        configuration.write(base + 0x24, hm.WORD)
        configuration.write(base + 0x28, self.SATURATED)
        configuration.write(base + 0x30, 5)
        configuration.write(base + 0x34, hm.WORD)
        configuration.write(base + 0x38, self.SATURATED - 1)
        configuration.write(base + 0x0C, 5)
        configuration.write(base + 0x00, 5)
        configuration.write(base + 0x04, count)
        return configuration

    def test_stops_at_all_ones(self):
        counter = hm.HandshakeCount(self.SATURATED - 2)
        states = []
        for _ in range(4):
            counter.cycle(handshake=True)
            states.append((counter.count, counter.saturated))
        self.assertEqual(states, [(self.SATURATED - 1, False), (self.SATURATED, False),
                                  (self.SATURATED, True), (self.SATURATED, True)])

    def test_records_through_saturation(self):
        configuration = self.configured(9, self.SATURATED - 3)
        counter = hm.HandshakeCount(configuration.ports[9].count)
        found, count = hm.monitor_port(configuration, 9, [hm.Handshake(9, c, 0) for c in (4, 7, 8, 12, 20)], counter=counter)
        self.assertEqual([(m.value, m.vector) for m in found],
                         [(self.SATURATED - 3, 1), (self.SATURATED - 2, 1), (self.SATURATED - 1, 5),
                          (self.SATURATED, 3), (self.SATURATED, 3)])
        self.assertEqual((count, counter.saturated), (self.SATURATED, True))

    def test_configuration_write_and_clear(self):
        configuration = self.configured(13, 0x12345678)
        self.assertEqual(configuration.ports[13].count, 0x12345678)
        configuration.write(hm.PORT_BASE + 0xD00, 5 | 8)
        self.assertEqual(configuration.ports[13].count, 0)
        self.assertTrue(configuration.ports[13].trace_enable)

    def test_flag_cleared(self):
        for request in ({"clear": True}, {"write": 0x55}, {"write": self.SATURATED}):
            counter = hm.HandshakeCount(self.SATURATED, True)
            counter.cycle(**request)
            self.assertFalse(counter.saturated, request)
        counter = hm.HandshakeCount(self.SATURATED, True)
        counter.reset()
        self.assertEqual((counter.count, counter.saturated), (0, False))

    def test_requests_in_one_cycle(self):
        # (requests, count before) -> (compared, count, saturated after)
        table = [
            ({"handshake": True, "write": 0x40}, self.SATURATED, (self.SATURATED, 0x40, False)),
            ({"handshake": True, "write": 0x40}, 7, (7, 0x40, False)),
            ({"handshake": True, "clear": True}, self.SATURATED, (self.SATURATED, 0, False)),
            ({"handshake": True, "clear": True}, 7, (7, 0, False)),
            ({"write": 0x40, "clear": True}, self.SATURATED, (self.SATURATED, 0, False)),
            ({"handshake": True, "write": 0x40, "clear": True}, self.SATURATED, (self.SATURATED, 0, False)),
            ({"handshake": True}, self.SATURATED, (self.SATURATED, self.SATURATED, True)),
        ]
        for requests, before, expected in table:
            counter = hm.HandshakeCount(before, before == self.SATURATED)
            seen = counter.cycle(**requests)
            self.assertEqual((seen, counter.count, counter.saturated), expected, requests)

    def test_write_inside_a_burst(self):
        # a handshake in every cycle across the write, as the testbench drives it
        configuration = self.configured(2, self.SATURATED)
        counter = hm.HandshakeCount(self.SATURATED)
        burst = [hm.Handshake(2, c, 0) for c in range(10)]
        found, count = hm.monitor_port(configuration, 2, burst, counter=counter, writes={6: 0x8000})
        self.assertEqual([m.value for m in found], [self.SATURATED] * 7 + [0x8000, 0x8001, 0x8002])
        self.assertEqual((count, counter.saturated), (0x8003, False))

    def test_clear_inside_a_burst(self):
        configuration = self.configured(12, self.SATURATED)
        counter = hm.HandshakeCount(self.SATURATED)
        burst = [hm.Handshake(12, c, 0) for c in range(8)]
        found, count = hm.monitor_port(configuration, 12, burst, counter=counter, clears=[3])
        self.assertEqual([m.value for m in found], [self.SATURATED] * 4 + [0, 1, 2, 3])
        self.assertEqual([m.vector for m in found], [3] * 4 + [1] * 4)
        self.assertEqual((count, counter.saturated), (4, False))


class Records(unittest.TestCase):
    def test_layout(self):
        record = hm.encode_record(hm.DRAINED_MARKER, 2, 1, 0b101, 0x2AAAAA, 0xDEADBEEF)
        self.assertEqual(record, 0xE56AAAAADEADBEEF)

    def test_round_robin_in_one_cycle(self):
        compressor = hm.Compressor(0, [True] * 4)
        burst = [hm.Match(port, 10, 1, port, True) for port in (2, 0, 3, 1)]
        emitted = compressor.run(burst)
        self.assertEqual([e.record >> 58 & 3 for e in emitted], [0, 1, 2, 3])
        self.assertEqual([e.record >> 32 & 0x3FFFFF for e in emitted], [12, 0, 0, 0])
        self.assertEqual([e.cycle for e in emitted], [14, 15, 16, 17])

    def test_round_robin_starts_after_last_port(self):
        compressor = hm.Compressor(1, [True] * 4)
        emitted = compressor.run([hm.Match(5, 10, 1, 0, True)] + [hm.Match(p, 20, 1, 0, True) for p in (4, 7)])
        self.assertEqual([e.record >> 58 & 3 for e in emitted], [1, 3, 0])

    def test_queue_full(self):
        # two ports matching every cycle: the first drops come when a queue holds four at the start of a cycle
        compressor = hm.Compressor(0, [True] * 4)
        emitted = compressor.run(matches(0, range(10)) + matches(1, range(10)))
        self.assertEqual(compressor.lost, 4)
        survivors = [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2), (0, 3), (1, 3),
                     (0, 4), (1, 4), (0, 5), (1, 5), (0, 6), (1, 7), (0, 8), (1, 9)]
        self.assertEqual([(r[1], r[2]) for r in fields(e.record for e in emitted)], survivors)

    def test_timestamp_record(self):
        compressor = hm.Compressor(3, [True] * 4)
        first = 100
        second = first + (1 << 21) - 1
        third = second + (1 << 21)
        emitted = compressor.run(matches(2, [first, second, third], [1, 2, 3]))
        decoded = [hm.decode_record(e.record) for e in emitted]
        self.assertEqual([d["kind"] for d in decoded], [0, 0, 1, 0])
        self.assertEqual(decoded[1]["delta"], (1 << 21) - 1)
        self.assertEqual((decoded[2]["port"], decoded[2]["value"]), (2, third + hm.STAMP_DELAY))
        self.assertEqual((decoded[3]["delta"], decoded[3]["value"]), (0, 3))

    def test_younger_match_first_gives_negative_delta(self):
        compressor = hm.Compressor(0, [True] * 4)
        emitted = compressor.run(matches(0, [50, 51]) + matches(2, [50]) + matches(1, [51]))
        order = [(d["port"], d["delta"]) for d in (hm.decode_record(e.record) for e in emitted)]
        self.assertEqual(order[1:], [(1, 1), (2, hm.DELTA_MASK), (0, 1)])

    def test_stop_marker_ahead_of_queue(self):
        compressor = hm.Compressor(0, [True] * 4)
        emitted = compressor.run(matches(0, [10, 11, 12]), stop_cycle=15)
        self.assertEqual([(r[0], r[2]) for r in fields(e.record for e in emitted)],
                         [(0, 10), (2, 0), (0, 11), (0, 12), (3, 0)])
        self.assertEqual(hm.decode_record(emitted[2].record)["delta"], hm.DELTA_MASK - 1)

    def test_drained_waits_for_port_without_stop_enable(self):
        compressor = hm.Compressor(2, [True, False, True, True])
        emitted = compressor.run(matches(1, [10, 20]), stop_cycle=20)
        self.assertEqual([r[0] for r in fields(e.record for e in emitted)], [0, 2, 0, 3])
        self.assertEqual(emitted[-1].cycle, 25)

    def test_drained_after_two_cycles_of_stopped_reports(self):
        # the reports rise two cycles after the stop with stop enable set, one cycle without
        for enables, drained_cycle in (([True] * 4, 14), ([False] * 4, 13)):
            compressor = hm.Compressor(3, enables)
            emitted = compressor.run([], stop_cycle=10)
            self.assertEqual([(e.cycle, e.record >> 62) for e in emitted],
                             [(10, hm.STOP_MARKER), (drained_cycle, hm.DRAINED_MARKER)])

    def test_no_drained_after_trace_stop(self):
        compressor = hm.Compressor(2, [True] * 4)
        emitted = compressor.run(matches(0, [10]), stop_cycle=20, stop_kind=hm.TRACE_STOP)
        self.assertEqual([r[0] for r in fields(e.record for e in emitted)], [0, 2])


class Sequencer(unittest.TestCase):
    def states(self, *settings):
        return [hm.StateConfig(mask, target, action) for mask, target, action in settings]

    def test_target_zero_counts_as_one(self):
        sequencer = hm.Sequencer(self.states((1, 0, hm.STOP)), 2)
        self.assertEqual(sequencer.cycle({0: 1}), hm.STOP)
        self.assertTrue(sequencer.fired)

    def test_popcount_and_discarded_excess(self):
        sequencer = hm.Sequencer(self.states((1 | 1 << 4 | 1 << 8, 2, hm.ADVANCE), (1, 2, hm.STOP)), 2)
        self.assertEqual(sequencer.cycle({0: 1, 1: 1, 2: 1}), hm.ADVANCE)
        self.assertEqual((sequencer.state, sequencer.count), (1, 0))
        self.assertIsNone(sequencer.cycle({0: 3}))
        self.assertEqual(sequencer.count, 1)

    def test_comparators_beyond_size_ignored(self):
        configuration = hm.Configuration(1)
        configuration.write(0x3010, 0xFFFFFFFF)
        self.assertEqual(configuration.states[0].mask, 0x11111111)

    def test_stop_latency_within_bound(self):
        case = make_cases.sequence_case(2)
        trigger = max(case.handshakes, key=lambda h: hm.PERIOD[hm.port_domain(h.port)] * h.cycle)
        source = hm.port_domain(trigger.port)
        for timing in make_cases.timings():
            outcome = hm.simulate(case.configuration, case.handshakes, timing)
            sampled = timing.edge_time(source, trigger.cycle + 1)
            for domain, cycle in outcome.stop_cycles.items():
                bound = 3 * hm.PERIOD[source] + 5 * hm.PERIOD["m"] + 4 * hm.PERIOD[domain]
                self.assertLessEqual(timing.edge_time(domain, cycle + 1) - sampled, bound)


class Trace(unittest.TestCase):
    def stopped_merge(self, post_count):
        merge = hm.TraceMerge(post_count)
        merge.stop(0, hm.STOP)
        for source in range(4):
            merge.cycle(1 + source, marker_cycle(source, hm.STOP_MARKER))
        return merge

    def test_bank_and_row(self):
        self.assertEqual([hm.bank_row(a) for a in (0, 7, 8, 2047)], [(0, 0), (7, 0), (0, 1), (7, 255)])

    def test_source_order_and_wrap(self):
        merge = hm.TraceMerge(0)
        merge.cycle(0, {3: 30, 0: 0, 2: 20})
        self.assertEqual(merge.order, [0, 20, 30])
        for value in range(hm.TRACE_DEPTH):
            merge.cycle(1 + value, {1: 100 + value})
        self.assertTrue(merge.wrapped)
        self.assertEqual(merge.write_address, 3)
        self.assertEqual(merge.read_back()[:2], [100, 101])
        self.assertEqual(merge.read_back()[-1], 100 + hm.TRACE_DEPTH - 1)
        self.assertEqual(merge.written, [1, hm.TRACE_DEPTH, 1, 1])

    def test_post_count_cuts_inside_cycle(self):
        merge = self.stopped_merge(2)
        merge.cycle(10, {0: 1, 1: 2, 2: 3, 3: 4})
        self.assertTrue(merge.frozen)
        self.assertEqual((merge.post_records, merge.order[-2:], merge.written), (2, [1, 2], [2, 2, 1, 1]))
        merge.cycle(11, {0: 5})
        self.assertEqual(merge.written[0], 2)

    def test_post_count_zero(self):
        merge = hm.TraceMerge(0)
        merge.stop(0, hm.STOP)
        merge.cycle(1, {**marker_cycle(0, hm.STOP_MARKER), **marker_cycle(2, hm.STOP_MARKER),
                        **marker_cycle(3, hm.STOP_MARKER)})
        merge.cycle(2, marker_cycle(0, hm.DRAINED_MARKER))
        self.assertFalse(merge.frozen)
        last = marker_cycle(1, hm.STOP_MARKER)
        merge.cycle(3, {0: 7, **last, 2: 9})
        merge.cycle(4, {3: 11})
        self.assertEqual((merge.frozen, merge.post_records), (True, 0))
        self.assertEqual(merge.order[-3:], [7, last[1], 9])
        self.assertEqual(merge.written[3], 1)

    def test_same_cycle_after_last_marker_not_counted(self):
        merge = hm.TraceMerge(1)
        merge.stop(0, hm.STOP)
        for source in (1, 2, 3):
            merge.cycle(source, marker_cycle(source, hm.STOP_MARKER))
        last = marker_cycle(0, hm.STOP_MARKER)
        merge.cycle(5, {**last, 3: 6})
        merge.cycle(6, {1: 7})
        merge.cycle(7, {2: 8})
        self.assertEqual((merge.frozen, merge.post_records), (True, 1))
        self.assertEqual(merge.order[-3:], [last[0], 6, 7])

    def test_early_freeze(self):
        merge = self.stopped_merge(100)
        for source in range(4):
            merge.cycle(10 + source, marker_cycle(source, hm.DRAINED_MARKER))
        self.assertTrue(merge.frozen and merge.early)

    def test_domain_in_reset_counts_as_delivered(self):
        merge = hm.TraceMerge(0)
        merge.stop(0, hm.STOP)
        merge.cycle(1, {}, isolated=(0, 1, 2))
        self.assertFalse(merge.frozen)
        merge.cycle(2, marker_cycle(3, hm.STOP_MARKER))
        self.assertTrue(merge.frozen)

    def test_trace_stop_counts_from_trigger(self):
        merge = hm.TraceMerge(2)
        merge.cycle(0, {0: 1})
        merge.stop(1, hm.TRACE_STOP)
        merge.cycle(1, {0: 2, 1: 3})
        merge.cycle(2, {0: 4, 1: 5, 2: 6})
        self.assertEqual((merge.frozen, merge.order), (True, [1, 2, 3, 4, 5]))


class FreezeAtWrap(unittest.TestCase):
    def filled(self, count, freeze_at_wrap=True, post_count=0):
        merge = hm.TraceMerge(post_count, freeze_at_wrap=freeze_at_wrap)
        for value in range(count):
            merge.cycle(value, {3: value})
        return merge

    def test_control_bits(self):
        configuration = hm.Configuration(3)
        configuration.write(hm.TRACE_BASE, 7)
        self.assertEqual((configuration.trace_enable, configuration.freeze_at_wrap), (True, True))
        configuration.write(hm.TRACE_BASE, 3)
        self.assertEqual((configuration.trace_enable, configuration.freeze_at_wrap), (True, False))

    def test_freeze_after_the_wrapping_cycle(self):
        merge = self.filled(2045)
        merge.cycle(2045, {0: "a", 1: "b", 2: "c", 3: "d"})
        self.assertEqual((merge.wrapped, merge.frozen, merge.write_address), (True, False, 1))
        merge.cycle(2046, {0: "e", 1: "f", 2: "g", 3: "h"})
        self.assertEqual((merge.frozen, merge.write_address, merge.freeze_cycle), (True, 5, 2046))
        merge.cycle(2047, {0: "i"})
        self.assertEqual((merge.write_address, sum(merge.written)), (5, 2053))
        survivors = merge.read_back()
        self.assertEqual(survivors[0], 5)
        self.assertEqual(survivors[-5:], ["d", "e", "f", "g", "h"])

    def test_seven_overwritten_at_most(self):
        merge = self.filled(2047)
        merge.cycle(2047, {0: "a", 1: "b", 2: "c", 3: "d"})
        merge.cycle(2048, {0: "e", 1: "f", 2: "g", 3: "h"})
        self.assertEqual((merge.frozen, merge.write_address), (True, 7))
        self.assertEqual(merge.read_back()[0], 7)

    def test_freeze_in_a_cycle_without_records(self):
        merge = self.filled(2048)
        self.assertFalse(merge.frozen)
        merge.cycle(2048, {})
        self.assertEqual((merge.frozen, merge.write_address), (True, 0))
        self.assertEqual(merge.read_back(), list(range(2048)))

    def test_bit_off_keeps_wrapping(self):
        merge = self.filled(2 * hm.TRACE_DEPTH + 10, freeze_at_wrap=False)
        self.assertEqual((merge.wrapped, merge.frozen, merge.write_address), (True, False, 10))

    def test_bit_set_on_a_wrapped_trace(self):
        merge = self.filled(2100, freeze_at_wrap=False)
        merge.control(5)
        merge.cycle(2100, {0: "a", 3: "b"})
        self.assertEqual((merge.frozen, merge.write_address), (True, 54))

    def test_enable_without_restart_on_a_wrapped_trace(self):
        merge = self.filled(2100, freeze_at_wrap=False)
        merge.control(0)
        merge.cycle(2100, {3: "lost"})
        self.assertFalse(merge.frozen)
        merge.control(5)
        merge.cycle(2101, {1: "a", 2: "b"})
        self.assertEqual((merge.frozen, merge.write_address), (True, 54))
        merge.cycle(2102, {1: "c"})
        self.assertEqual(merge.write_address, 54)

    def test_bit_set_while_disabled(self):
        merge = self.filled(2100, freeze_at_wrap=False)
        merge.control(4)
        merge.cycle(2100, {3: "lost"})
        self.assertEqual((merge.frozen, merge.write_address, merge.written[3]), (True, 52, 2100))

    def test_restart_starts_a_new_capture(self):
        merge = self.filled(2049)
        merge.cycle(2049, {})
        self.assertTrue(merge.frozen)
        merge.control(7)
        merge.cycle(2050, {0: "a", 1: "b"})
        self.assertEqual((merge.frozen, merge.wrapped, merge.write_address, merge.written), (False, False, 2, [1, 1, 0, 0]))
        merge.cycle(2051, {2: "c"})
        self.assertFalse(merge.frozen)

    def test_stop_in_the_freezing_cycle(self):
        for kind in (hm.STOP, hm.TRACE_STOP):
            merge = self.filled(2048, post_count=100)
            merge.stop(2048, kind)
            merge.cycle(2048, {3: 77})
            self.assertEqual((merge.frozen, merge.stop_seen, merge.status() & 3), (True, True, 3))

    def test_stop_after_the_freeze(self):
        for kind in (hm.STOP, hm.TRACE_STOP):
            merge = self.filled(2048, post_count=100)
            merge.cycle(2048, {})
            merge.stop(2049, kind)
            merge.cycle(2049, {3: 77})
            self.assertEqual((merge.frozen, merge.stop_seen, merge.status()), (True, False, 1))

    def test_wrap_ends_the_post_count(self):
        merge = self.filled(2040, post_count=20)
        merge.stop(2040, hm.TRACE_STOP)
        for cycle in range(2040, 2050):
            merge.cycle(cycle, {3: cycle})
        self.assertEqual((merge.frozen, merge.post_records, merge.freeze_cycle), (True, 8, 2048))

    def test_count_reached_in_the_freezing_cycle(self):
        merge = self.filled(2040, post_count=8)
        merge.stop(2040, hm.TRACE_STOP)
        for cycle in range(2040, 2049):
            merge.cycle(cycle, {3: cycle})
        self.assertEqual((merge.frozen, merge.post_records, merge.early, merge.freeze_cycle), (True, 8, False, 2048))

    def test_early_freeze_in_the_freezing_cycle(self):
        merge = self.filled(2041, post_count=100)
        merge.stop(2041, hm.STOP)
        merge.cycle(2041, {source: hm.encode_record(hm.STOP_MARKER, source, 0, 0, 0, 0) for source in range(4)})
        merge.cycle(2042, {source: hm.encode_record(hm.DRAINED_MARKER, source, 0, 0, 0, 0) for source in range(3)})
        self.assertEqual((merge.wrapped, merge.frozen), (True, False))
        merge.cycle(2043, marker_cycle(3, hm.DRAINED_MARKER))
        self.assertEqual((merge.frozen, merge.early, merge.status(), merge.write_address), (True, True, 0x1FF3, 1))

class Cases(unittest.TestCase):
    def test_files_current(self):
        comparators = hm.package_comparators()
        for name, build in make_cases.CASES.items():
            files, _ = make_cases.case_files(build(comparators))
            for file_name, text in files.items():
                path = make_cases.CASES_DIR / file_name
                self.assertTrue(path.exists(), file_name)
                self.assertEqual(path.read_text(), text, f"{file_name} is out of date")

    def test_queue_full_loses(self):
        outcome = hm.simulate(*self.built("queue_full"))
        self.assertEqual(outcome.lost, [130, 0, 0, 0])

    def test_memory_queue_loses(self):
        outcome = hm.simulate(*self.built("memory_queue"))
        self.assertEqual(outcome.lost, [0, 0, 0, 130])

    def test_wrap_exceeds_trace(self):
        outcome = hm.simulate(*self.built("wrap"))
        self.assertGreater(sum(outcome.written), hm.TRACE_DEPTH)
        survivors = outcome.merge.read_back()
        for number in range(hm.COMPRESSORS):
            kept = [r for r in survivors if r >> 60 & 3 == number]
            self.assertEqual(kept, outcome.written_records[number][len(outcome.written_records[number]) - len(kept):])

    def built(self, name):
        case = make_cases.CASES[name](hm.package_comparators())
        return case.configuration, case.handshakes


if __name__ == "__main__":
    unittest.main()
