#!/usr/bin/env python3
"""Reference model checks"""

import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import psfp_model as pm  # noqa: E402
from psfp_model import Descriptor, filter_word, list_word, meter_config_word, schedule_word  # noqa: E402


def fresh_model():
    model = pm.Psfp()
    model.filters[511] = 0
    return model


class HashTest(unittest.TestCase):
    def test_check_values(self):
        # The standard check string, with leading zeros that a zero-initialized CRC ignores
        message = int.from_bytes(b"123456789", "big")
        self.assertEqual(pm.crc8(message, 0x07, width=72), 0xF4)
        self.assertEqual(pm.crc8(message, 0x9B, width=72), 0xEA)

    def test_key_layout(self):
        key = pm.make_key(27, 1, 0xFFFFFFFFFFFF, 0xABC)
        self.assertEqual(key >> 61, 27)
        self.assertEqual((key >> 60) & 1, 1)
        self.assertEqual(key & 0xFFF, 0xABC)


class LookupTest(unittest.TestCase):
    def setUp(self):
        self.model = fresh_model()
        self.key = pm.make_key(3, 0, 0x0200000000AB, 100)
        self.desc = Descriptor(64, 100, 0, 2, 0x111, 0x0200000000AB, 3)

    def entry(self, handle, valid=1):
        return self.key | (handle << 66) | (valid << 75)

    def test_way_order(self):
        self.model.table(2, 0, 1, self.entry(30))
        self.assertEqual(self.model.lookup(self.desc), (30, False))
        self.model.table(1, pm.hash1(self.key), 1, self.entry(20))
        self.assertEqual(self.model.lookup(self.desc), (20, False))
        self.model.table(0, pm.hash0(self.key), 1, self.entry(10))
        self.assertEqual(self.model.lookup(self.desc), (10, False))
        self.model.table(0, pm.hash0(self.key), 1, self.entry(10, valid=0))
        self.assertEqual(self.model.lookup(self.desc), (20, False))

    def test_source_mode_and_bad_port(self):
        self.model.key_mode = 1 << 3
        self.model.table(0, pm.hash0(self.key), 1, self.entry(10))
        self.assertEqual(self.model.lookup(self.desc)[0], 511)
        bad = Descriptor(64, 100, 0, 2, 0x111, 0x0200000000AB, 35)
        self.assertEqual(self.model.lookup(bad), (511, True))


class MeterTest(unittest.TestCase):
    def test_ten_gigabit(self):
        # 4000 x 2^3 / 2^12 = 7.8125 bytes a cycle, CBS 190 x 2^3 = 1,520 bytes
        model = fresh_model()
        model.filters[511] = filter_word(meter=0, meter_en=1)
        model.meter_config[0] = meter_config_word(cir_mant=4000, cir_exp=3, cbs_mant=190, cbs_exp=3)
        frame = Descriptor(1500, port=1)
        self.assertEqual(model.descriptor(frame, 1000, 0).reason, pm.PASS)
        self.assertEqual(model.meter_state[0][0], 20)
        # 189 cycles give floor(1476.5625) = 1476 bytes, 4 short of the frame
        self.assertEqual(model.descriptor(frame, 1189, 0).reason, pm.RED)
        self.assertEqual(model.meter_state[0][0], 1496)
        self.assertEqual(model.descriptor(frame, 1190, 0).reason, pm.PASS)
        self.assertEqual(model.meter_state[0][0], 3)

    def test_age_two_fills(self):
        model = fresh_model()
        model.filters[511] = filter_word(meter=0, meter_en=1)
        model.meter_config[0] = meter_config_word(cir_mant=3200, cbs_mant=190, cbs_exp=3)
        frame = Descriptor(1500, port=1)
        first = (1 << 14) + 100
        model.descriptor(frame, first, 0)
        later = first + (1 << 15) + 50
        self.assertEqual(model.age_of(0, later), 2)
        self.assertEqual((later - first) & 0x7FFF, 50)
        self.assertEqual(model.descriptor(frame, later, 0).reason, pm.PASS)

    def test_zero_rate_excess_keeps_value(self):
        model = fresh_model()
        model.filters[511] = filter_word(meter=0, meter_en=1)
        model.meter_config[0] = meter_config_word(cir_mant=100, cbs_mant=100, ebs_mant=250, ebs_exp=4)
        model.table(5, 0, 1, 3000 << 24, 0)
        frame = Descriptor(1500, port=1)
        for expected in (pm.PASS, pm.PASS, pm.RED):
            verdict = model.descriptor(frame, 1 << 20, 0)
            self.assertEqual(verdict.reason, expected)
        self.assertEqual(verdict.dei, 0)

    def test_coupled_overflow(self):
        model = fresh_model()
        model.filters[511] = filter_word(meter=0, meter_en=1)
        model.meter_config[0] = meter_config_word(cir_mant=2048, cir_exp=1, cbs_mant=100, ebs_mant=200, coupling=1)
        model.table(5, 0, 1, 0, 0)
        model.descriptor(Descriptor(50, port=1), 120, 0)
        # 120 bytes of credit: 100 fill the committed bucket, 20 overflow into the excess one
        self.assertEqual(model.meter_state[0][:2], [50, 20])

    def test_unit_change_refills(self):
        model = fresh_model()
        model.filters[511] = filter_word(meter=0, meter_en=1)
        model.table(4, 0, 1, meter_config_word(cir_mant=1, cbs_mant=100), 0)
        model.table(5, 0, 1, 0, 0)
        self.assertEqual(model.descriptor(Descriptor(100, port=1), 10, 0).reason, pm.RED)
        # A new unit saturates the age, so the empty bucket is full again at once
        model.table(4, 0, 1, meter_config_word(cir_mant=1, cbs_mant=100, unit=3), 20)
        self.assertEqual(model.descriptor(Descriptor(100, port=1), 30, 0).reason, pm.PASS)

    def test_mark_all_red(self):
        model = fresh_model()
        model.filters[511] = filter_word(meter=0, meter_en=1)
        model.meter_config[0] = meter_config_word(cir_mant=2048, cir_exp=1, cbs_mant=100, mark_red_en=1)
        reasons = [model.descriptor(Descriptor(length, port=1), 10 + n, 0).reason
                   for n, length in enumerate((90, 90, 10))]
        self.assertEqual(reasons, [pm.PASS, pm.RED, pm.RED])


class GateTest(unittest.TestCase):
    def setUp(self):
        self.model = fresh_model()
        self.model.filters[511] = filter_word(gate=0, gate_en=1)
        self.model.table(7, 0, 1, list_word(4000, 1, 1, 5))
        self.model.table(7, 1, 1, list_word(3000, 0))
        self.model.table(7, 2, 1, list_word(5000, 1, 0, 0, 3000))

    def test_cycle_truncation(self):
        self.model.table(8, 0, 1, schedule_word(100_000, 10_000, 0, 3), 0, 50_000)
        frame = Descriptor(1000, pcp=1, port=1)
        expected = {99_999: (pm.PASS, 1), 100_000: (pm.PASS, 5), 103_999: (pm.PASS, 5),
                    104_000: (pm.GATE_CLOSED, 1), 106_999: (pm.GATE_CLOSED, 1), 107_000: (pm.PASS, 1),
                    109_999: (pm.PASS, 1), 110_000: (pm.PASS, 5)}
        for now, (reason, ipv) in expected.items():
            verdict = self.model.descriptor(frame, 0, now)
            self.assertEqual((verdict.reason, verdict.ipv), (reason, ipv), now)

    def test_octet_budget(self):
        self.model.table(8, 0, 1, schedule_word(0, 10_000, 0, 3), 0, 50)
        frame = Descriptor(1000, port=1)
        reasons = [self.model.descriptor(frame, 0, 17_000 + n).reason for n in range(4)]
        self.assertEqual(reasons, [pm.PASS, pm.PASS, pm.PASS, pm.GATE_OCTETS])
        self.assertEqual(self.model.descriptor(frame, 0, 27_000).reason, pm.PASS)

    def test_change_time(self):
        self.assertEqual(pm.next_cycle_start(1000, 150, 300), 1050)
        self.assertEqual(pm.next_cycle_start(1000, 2000, 300), 2000)
        self.assertEqual(pm.next_cycle_start(1050, 150, 300), 1050)


class ScheduleTest(unittest.TestCase):
    def setUp(self):
        self.model = fresh_model()
        self.model.filters[511] = filter_word(gate=0, gate_en=1)
        self.model.table(7, 0, 1, list_word(2000, 0, 1, 3))
        self.frame = Descriptor(100, pcp=6, port=1)

    def test_lead_after_arming(self):
        # A past base leaves 2,048 ns for the schedule unit: 12,048 ns is passed, so the change is at 12,150 ns
        self.assertEqual(pm.change_time(10_000, 150, 1000), 12_150)
        self.assertEqual(pm.change_time(10_000, 12_500, 1000), 12_500)
        self.model.table(8, 0, 1, schedule_word(150, 1000, 0, 1), 0, 10_000)
        self.assertEqual(self.model.descriptor(self.frame, 0, 12_149).reason, pm.PASS)
        self.assertEqual(self.model.descriptor(self.frame, 0, 12_150).reason, pm.GATE_CLOSED)

    def test_base_within_lead(self):
        # A base still ahead but less than 2,048 ns after the take-up gives way to the next cycle start past the lead
        self.assertEqual(pm.change_time(10_000, 12_048, 1000), 12_048)
        self.assertEqual(pm.change_time(10_000, 12_047, 1000), 13_047)
        self.assertEqual(pm.change_time(10_000, 10_000, 1000), 13_000)
        self.assertEqual(pm.change_time(10_000, 10_150, 1000), 12_150)
        self.model.table(8, 0, 1, schedule_word(10_150, 1000, 0, 1), 0, 10_000)
        for now in (10_150, 11_150, 12_149):
            self.assertEqual(self.model.descriptor(self.frame, 0, now), pm.Verdict(pm.PASS, 6, 0, 511), now)
        self.assertEqual(self.model.descriptor(self.frame, 0, 12_150), pm.Verdict(pm.GATE_CLOSED, 3, 0, 511))

    def test_write_without_arm_disarms(self):
        self.model.table(8, 0, 1, schedule_word(20_000, 1000, 0, 1), 0, 10_000)
        self.assertEqual(self.model.table(8, 0, 0, 0, 0, 10_000) >> 127, 1)
        stored = schedule_word(20_000, 1000, 0, 1, arm=0)
        self.assertEqual(self.model.table(8, 0, 1, stored, 0, 11_000), stored)
        self.assertEqual(self.model.descriptor(self.frame, 0, 30_000), pm.Verdict(pm.PASS, 6, 0, 511))
        self.assertEqual(self.model.table(9, 0, 0, 0, 0, 30_000), 0)

    def test_history(self):
        self.model.table(8, 0, 1, schedule_word(20_000, 1000, 0, 1), 0, 10_000)
        self.assertEqual(self.model.descriptor(self.frame, 0, 25_000).reason, pm.GATE_CLOSED)
        # asked about an earlier time afterwards, the gate has not started yet
        self.assertEqual(self.model.descriptor(self.frame, 0, 15_000).reason, pm.PASS)
        with self.assertRaises(AssertionError):
            self.model.table(8, 0, 1, schedule_word(40_000, 1000, 0, 1), 0, 15_000)

    def test_hold_across_step(self):
        self.model.table(7, 1, 1, list_word(2000, 1, 1, 5))
        self.model.table(8, 0, 1, schedule_word(0, 4000, 0, 2), 0, 0)
        self.assertEqual(self.model.descriptor(self.frame, 0, 41_000).reason, pm.GATE_CLOSED)
        self.model.time_step(41_000, 43_000)
        self.assertEqual(self.model.step_count, 1)
        self.assertEqual(self.model.descriptor(self.frame, 0, 43_010).reason, pm.GATE_CLOSED)
        self.model.release()
        self.assertEqual(self.model.descriptor(self.frame, 0, 43_010), pm.Verdict(pm.PASS, 5, 0, 511))


class TableTest(unittest.TestCase):
    def test_errors(self):
        model = pm.Psfp(num_gates=24)
        for table, index in ((0, 256), (1, 256), (2, 16), (8, 24), (9, 24), (10, 0), (15, 0)):
            self.assertIsNone(model.table(table, index, 0, 0), (table, index))
        self.assertIsNone(model.table(9, 0, 1, 0))
        self.assertEqual(model.table(8, 23, 0, 0), 0)
        self.assertEqual(model.table(9, 23, 0, 0), 0)
        self.assertEqual(model.table(2, 15, 1, (1 << 80) - 1), (1 << 76) - 1)

    def test_meter_configuration_reads(self):
        model = fresh_model()
        word = meter_config_word(cir_mant=5, unit=3, reserved=3)
        self.assertEqual(model.table(4, 7, 1, word), word & ((1 << 62) - 1))


def metered_model(revision, word, meter=0):
    model = pm.Psfp(revision=revision)
    model.filters[511] = filter_word(meter=meter, meter_en=1)
    model.table(4, meter, 1, word)
    return model


class OnWireTest(unittest.TestCase):
    # CBS 64 bytes, full at the first frame
    SMALL = dict(cir_mant=1, cbs_mant=64)

    def test_base_ignores_bit(self):
        plain = metered_model("base", meter_config_word(**self.SMALL))
        marked = metered_model("base", meter_config_word(on_wire=1, **self.SMALL))
        for n, length in enumerate((64, 1, 40, 64)):
            frame = Descriptor(length, port=1)
            self.assertEqual(plain.descriptor(frame, 10 + n, 0), marked.descriptor(frame, 10 + n, 0))
            self.assertEqual(plain.meter_state[0], marked.meter_state[0])
        self.assertEqual(marked.table(4, 0, 0, 0) >> 62, 0)

    def test_revision_b_charges_preamble_and_gap(self):
        base = metered_model("base", meter_config_word(on_wire=1, **self.SMALL))
        self.assertEqual(base.descriptor(Descriptor(64, port=1), 10, 0).reason, pm.PASS)
        model = metered_model("b", meter_config_word(on_wire=1, **self.SMALL))
        self.assertEqual(model.descriptor(Descriptor(64, port=1), 10, 0).reason, pm.RED)
        self.assertEqual(model.meter_state[0][0], 64)
        self.assertEqual(model.descriptor(Descriptor(44, port=1), 11, 0).reason, pm.PASS)
        self.assertEqual(model.meter_state[0][0], 0)

    def test_bit_clear_matches_base(self):
        rng = random.Random(62)
        words = [meter_config_word(cir_mant=3200, cbs_mant=200, cbs_exp=3, eir_mant=1600, ebs_mant=200, ebs_exp=3,
                                   colour_aware=1, drop_yellow=1),
                 meter_config_word(cir_mant=2048, cbs_mant=125, cbs_exp=2, ebs_mant=250, ebs_exp=4, coupling=1),
                 meter_config_word(cir_mant=1000, cbs_mant=128, cbs_exp=3, mark_red_en=1)]
        for word in words:
            models = [metered_model(revision, word) for revision in pm.REVISIONS]
            cycle = 0
            for _ in range(300):
                frame = Descriptor(rng.randint(1, 1522), dei=rng.randint(0, 1), port=1)
                cycle += rng.randint(1, 200)
                verdicts = [model.descriptor(frame, cycle, 0) for model in models]
                self.assertEqual(verdicts[0], verdicts[1])
                self.assertEqual(models[0].meter_state[0], models[1].meter_state[0])

    def test_charge_saturates(self):
        # CBS 255 x 2^15 = 8,355,840 bytes, and no credit between the frames
        model = metered_model("b", meter_config_word(cir_mant=1, cbs_mant=255, cbs_exp=15, on_wire=1))
        committed = 8_355_840
        for length, charge in ((65_535, 65_535), (65_516, 65_535), (65_515, 65_535), (65_514, 65_534), (0, 20)):
            self.assertEqual(model.descriptor(Descriptor(length, port=1), 10, 0).reason, pm.PASS)
            committed -= charge
            self.assertEqual(model.meter_state[0][0], committed, length)
        self.assertEqual(committed, 8_355_840 - 4 * 65_535 + 1 - 20)

    def test_configuration_reads(self):
        word = meter_config_word(cir_mant=5, unit=3, reserved=3)
        self.assertEqual(pm.Psfp(revision="b").table(4, 7, 1, word), word & ((1 << 63) - 1))
        self.assertEqual(pm.Psfp().table(4, 7, 1, word), word & ((1 << 62) - 1))
        marked = meter_config_word(cbs_mant=9, on_wire=1)
        self.assertEqual(pm.Psfp(revision="b").table(4, 300, 1, marked), marked)
        self.assertEqual(pm.Psfp().table(4, 300, 1, marked), marked & ((1 << 62) - 1))

    def test_colour_aware_and_drop_yellow(self):
        # EBS 2,000 with 100 bytes left: 90 bytes fit, 110 do not
        word = dict(cbs_mant=1, ebs_mant=250, ebs_exp=3, colour_aware=1)
        yellow = Descriptor(90, dei=1, port=1)
        for revision, reason, excess in (("base", pm.PASS, 10), ("b", pm.RED, 100)):
            model = metered_model(revision, meter_config_word(on_wire=1, **word))
            model.table(5, 0, 1, 100 << 24, 0)
            verdict = model.descriptor(yellow, 10, 0)
            self.assertEqual((verdict.reason, model.meter_state[0][1]), (reason, excess), revision)
        model = metered_model("b", meter_config_word(on_wire=1, drop_yellow=1, **word))
        model.table(5, 0, 1, 100 << 24, 0)
        self.assertEqual(model.descriptor(Descriptor(80, dei=1, port=1), 10, 0), pm.Verdict(pm.YELLOW, 0, 1, 511))
        self.assertEqual(model.meter_state[0][1], 0)

    def test_coupled_eir_zero(self):
        # 0.5 byte a cycle for 100 cycles: 10 bytes fill the committed bucket and 40 overflow into the excess one
        word = meter_config_word(cir_mant=2048, cbs_mant=250, cbs_exp=2, ebs_mant=100, coupling=1, colour_aware=1,
                                 on_wire=1)
        for revision, excess in (("base", 20), ("b", 0)):
            model = metered_model(revision, word)
            model.table(5, 0, 1, 990 | (10 << 24), 0)
            verdict = model.descriptor(Descriptor(30, dei=1, port=1), 100, 0)
            self.assertEqual((verdict.reason, verdict.dei), (pm.PASS, 1))
            self.assertEqual(model.meter_state[0][:2], [1000, excess], revision)

    def test_full_bucket_needs_frame_plus_twenty(self):
        # CBS 1,528 bytes, full after a long idle time
        word = dict(cir_mant=100, cbs_mant=191, cbs_exp=3, mark_red_en=1)
        reasons = []
        for on_wire in (0, 1):
            model = metered_model("b", meter_config_word(on_wire=on_wire, **word))
            reasons.append([model.descriptor(Descriptor(length, port=1), 10 + n, 0).reason
                            for n, length in enumerate((1509, 1))])
        self.assertEqual(reasons, [[pm.PASS, pm.PASS], [pm.RED, pm.RED]])
        model = metered_model("b", meter_config_word(on_wire=1, **word))
        self.assertEqual(model.descriptor(Descriptor(1508, port=1), 10, 0).reason, pm.PASS)
        self.assertEqual(model.meter_state[0][0], 0)

    def test_operations_are_not_charged(self):
        # EIR zero and uncoupled, so the excess bucket is never refilled
        word = dict(cir_mant=100, cbs_mant=100, ebs_mant=250, ebs_exp=2, colour_aware=1, on_wire=1)
        model = metered_model("b", meter_config_word(unit=3, **word))
        model.table(5, 0, 1, 100 | (300 << 24), 0)
        self.assertEqual(model.descriptor(Descriptor(10, port=1), 20, 0).reason, pm.PASS)
        self.assertEqual(model.table(5, 0, 0, 0, 30) >> 24 & 0xFFFFFF, 300)
        model.table(4, 0, 1, meter_config_word(unit=4, **word), 40)
        self.assertEqual(model.descriptor(Descriptor(280, dei=1, port=1), 50, 0), pm.Verdict(pm.PASS, 0, 1, 511))
        self.assertEqual(model.meter_state[0][1], 0)


class VerdictTest(unittest.TestCase):
    def test_priority_and_counters(self):
        model = fresh_model()
        model.filters[511] = filter_word(block=1, max_sdu=100)
        self.assertEqual(model.descriptor(Descriptor(200, port=28), 0, 0).reason, pm.PORT_INVALID)
        self.assertEqual(model.descriptor(Descriptor(200, port=2), 0, 0).reason, pm.BLOCKED)
        model.filters[511] = filter_word(max_sdu=100)
        self.assertEqual(model.descriptor(Descriptor(200, port=2), 0, 0).reason, pm.SDU)
        self.assertEqual(model.descriptor(Descriptor(100, port=2, pcp=6, dei=1), 0, 0), pm.Verdict(0, 6, 1, 511))
        model.table(6, 511, 0, 0)
        self.assertEqual(model.counters[511], [4, 3, 0, 0])
        self.assertEqual(model.passing, (1, 1))


class CaseFilesTest(unittest.TestCase):
    def test_cases_are_current(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as fresh:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", fresh],
                           check=True, stdout=subprocess.DEVNULL)
            names = sorted(os.listdir(fresh))
            stale = [name for name in os.listdir(committed) if name.endswith(".hex") and name not in names]
            self.assertEqual(stale, [], "case files that the generator no longer writes")
            match, mismatch, errors = filecmp.cmpfiles(fresh, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [], "regenerate with python3 model/gen_cases.py")


if __name__ == "__main__":
    unittest.main(verbosity=2)
