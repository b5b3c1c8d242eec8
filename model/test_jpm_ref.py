# ----------------------------------------------------------------------
# test_jpm_ref.py    unit tests of the reference model and vectors
# ----------------------------------------------------------------------

from __future__ import annotations

import shlex
import sys
import unittest
from collections import deque
from fractions import Fraction
from pathlib import Path
from unittest import mock

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import jpm_ref as ref  # noqa: E402

VECTOR_FILE = ROOT / "tests" / "cases" / "predict_vectors.hex"

LIMIT = (1 << 62) - 1


def velocity(sign: int, exponent: int, mantissa: int) -> int:
    return ref.VELOCITY.encode(sign, exponent, mantissa)


def accel(sign: int, exponent: int, mantissa: int) -> int:
    return ref.HALF_ACCEL.encode(sign, exponent, mantissa)


def jerk(sign: int, exponent: int, mantissa: int) -> int:
    return ref.SIXTH_JERK.encode(sign, exponent, mantissa)


def axis(position: int = 0, v=(0, 0, 0), a=(0, 0, 0), j=(0, 0, 0)) -> ref.Axis:
    return ref.Axis(position & ref.POSITION_MASK, velocity(*v), accel(*a), jerk(*j))


# ======================================================================
# Formats and packing
# ======================================================================

class FormatTest(unittest.TestCase):

    def test_field_order(self):
        self.assertEqual(velocity(1, 0x2A, 0x155), 0xD555)
        self.assertEqual(accel(1, 63, 127), 0x3FFF)
        self.assertEqual(jerk(0, 51, 0), 0x198)
        self.assertEqual(ref.MASS.encode(0, 128, 0), 0x800000)

    def test_decode(self):
        fields = ref.VELOCITY.decode(0xD555)
        self.assertEqual((fields.sign, fields.exponent, fields.mantissa, fields.significand),
                         (1, 0x2A, 0x155, 0x355))
        fields = ref.SIXTH_JERK.decode(0x3FF)
        self.assertEqual((fields.sign, fields.exponent, fields.mantissa, fields.significand), (1, 63, 7, 15))

    def test_values(self):
        self.assertEqual(ref.VELOCITY.value(velocity(0, 41, 0)), 512)
        self.assertEqual(ref.VELOCITY.value(velocity(1, 32, 256)), Fraction(-3, 2))
        self.assertEqual(ref.HALF_ACCEL.value(accel(0, 47, 1)), 129)
        self.assertEqual(ref.SIXTH_JERK.value(jerk(0, 48, 4)), Fraction(12, 8))
        self.assertEqual(ref.MASS.value(0x800000), 1)
        self.assertEqual(ref.MASS.value(0x81C000), Fraction(7, 2))

    def test_zero_exponent_is_zero(self):
        self.assertEqual(ref.VELOCITY.value(velocity(1, 0, 511)), 0)
        self.assertEqual(ref.HALF_ACCEL.value(accel(1, 0, 127)), 0)
        self.assertEqual(ref.MASS.value(0x00FFFF), 0)

    def test_bad_fields(self):
        with self.assertRaises(ValueError):
            velocity(0, 64, 0)
        with self.assertRaises(ValueError):
            jerk(0, 1, 8)
        with self.assertRaises(ValueError):
            ref.MASS.encode(1, 1, 0)
        with self.assertRaises(ValueError):
            ref.VELOCITY.decode(0x10000)


class PackingTest(unittest.TestCase):

    def setUp(self):
        self.record = ref.Record(
            axes=(ref.Axis(0x11111111, 0x2222, 0x3333, 0x044),
                  ref.Axis(0x55555555, 0xABCD, 0x1EEF, 0x3FF),
                  ref.Axis(0x89ABCDEF, 0x7777, 0x0001, 0x155)),
            mass=0xC0FFEE, time=0xFA5, level=0xD)
        self.word = ref.pack_record(self.record)

    def test_record_fields(self):
        word = self.word
        self.assertEqual(word & 0xFFFFFFFF, 0x11111111)
        self.assertEqual((word >> 32) & 0xFFFF, 0x2222)
        self.assertEqual((word >> 48) & 0x3FFF, 0x3333)
        self.assertEqual((word >> 62) & 0x3FF, 0x044)
        self.assertEqual((word >> 72) & 0xFFFFFFFF, 0x55555555)
        self.assertEqual((word >> 104) & 0xFFFF, 0xABCD)
        self.assertEqual((word >> 120) & 0x3FFF, 0x1EEF)
        self.assertEqual((word >> 134) & 0x3FF, 0x3FF)
        self.assertEqual((word >> 144) & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual((word >> 206) & 0x3FF, 0x155)
        self.assertEqual((word >> 216) & 0xFFFFFF, 0xC0FFEE)
        self.assertEqual((word >> 240) & 0xFFF, 0xFA5)
        self.assertEqual(word >> 252, 0xD)

    def test_record_round_trip(self):
        self.assertEqual(ref.unpack_record(self.word), self.record)

    def test_beats(self):
        beats = ref.record_beats(self.word)
        self.assertEqual(len(beats), 8)
        self.assertEqual(beats[0], 0x11111111)
        self.assertEqual(beats[7], self.word >> 224)
        self.assertEqual(sum(beat << (32 * index) for index, beat in enumerate(beats)), self.word)

    def test_particle_fields(self):
        particle = ref.Particle((1, 2, 0xFFFFFFFF), (0x1111, 0x2222, 0xFFFF), 0xABCDEF)
        word = ref.pack_particle(particle)
        self.assertEqual(word & 0xFFFFFFFF, 1)
        self.assertEqual((word >> 32) & 0xFFFF, 0x1111)
        self.assertEqual((word >> 48) & 0xFFFFFFFF, 2)
        self.assertEqual((word >> 80) & 0xFFFF, 0x2222)
        self.assertEqual((word >> 96) & 0xFFFFFFFF, 0xFFFFFFFF)
        self.assertEqual((word >> 128) & 0xFFFF, 0xFFFF)
        self.assertEqual(word >> 144, 0xABCDEF)
        self.assertLess(word, 1 << 168)
        self.assertEqual(ref.unpack_particle(word), particle)

    def test_field_overflow(self):
        with self.assertRaises(ValueError):
            ref.pack_record(ref.Record(level=16))
        with self.assertRaises(ValueError):
            ref.pack_record(ref.Record(time=4096))


# ======================================================================
# Prediction arithmetic
# ======================================================================

class RoundingTest(unittest.TestCase):

    def test_left_shift(self):
        self.assertEqual(ref.round_shift(5, 0), 5)
        self.assertEqual(ref.round_shift(5, 3), 40)

    def test_right_shift(self):
        self.assertEqual(ref.round_shift(4, -1), 2)
        self.assertEqual(ref.round_shift(5, -1), 3)
        self.assertEqual(ref.round_shift(1, -1), 1)
        self.assertEqual(ref.round_shift(5, -2), 1)
        self.assertEqual(ref.round_shift(6, -2), 2)
        self.assertEqual(ref.round_shift(7, -2), 2)
        self.assertEqual(ref.round_shift(1, -2), 0)
        self.assertEqual(ref.round_shift(0, -3), 0)

    def test_sign_after_rounding(self):
        self.assertEqual(ref.rounded_term(ref.Term(1, 40, 5, -1)), -3)
        self.assertEqual(ref.rounded_term(ref.Term(1, 40, 7, -2)), -2)
        self.assertEqual(ref.rounded_term(ref.Term(1, 40, 5, -2)), -1)
        self.assertEqual(ref.rounded_term(ref.Term(0, 40, 5, -1)), 3)

    def test_zero_exponent_term(self):
        self.assertEqual(ref.rounded_term(ref.Term(0, 0, 12345, 3)), 0)


class PositionTest(unittest.TestCase):

    def check(self, start, dt, expected, **fields):
        self.assertEqual(ref.predict_position(axis(start, **fields), dt), expected & ref.POSITION_MASK)

    def test_velocity_term(self):
        self.check(100, 3, 6244, v=(0, 43, 0))
        self.check(0, 7, 3619, v=(0, 41, 5))
        self.check(0, 1, 257, v=(0, 40, 1))
        self.check(1000, 1, 743, v=(1, 40, 1))
        self.check(0, 1, 128, v=(0, 39, 1))
        self.check(0, 1, 129, v=(0, 39, 3))

    def test_half_accel_term(self):
        self.check(-5, 10, 13295, a=(0, 47, 5))
        self.check(0, 1, 33, a=(0, 45, 2))
        self.check(0, 1, 32, a=(0, 45, 1))
        self.check(0, 1, 0xFFFFFFDF, a=(1, 45, 3))

    def test_jerk_term(self):
        self.check(0, 2, 120, j=(0, 51, 7))
        self.check(0, 3, 1944, j=(0, 54, 1))
        self.check(0, 1, 5, j=(0, 50, 1))
        self.check(0, 1, -5, j=(1, 50, 1))

    def test_three_terms(self):
        self.check(1, 2, 1601, v=(0, 41, 0), a=(0, 47, 0), j=(0, 51, 0))

    def test_wrap(self):
        self.check(0x7FFFFFFF, 1, 0x800001FF, v=(0, 41, 0))
        self.check(0x80000000, 1, 0x7FFFFE00, v=(1, 41, 0))

    def test_term_modulo(self):
        self.check(0, 4095, 0x00400000, v=(0, 63, 511))
        self.check(0, 4095, 0xFFC00000, v=(1, 63, 511))

    def test_zero_exponents(self):
        self.check(12345, 4095, 12345, v=(1, 0, 511), a=(1, 0, 127), j=(1, 0, 7))

    def test_zero_dt(self):
        self.check(-7, 0, -7, v=(0, 63, 511), a=(1, 63, 127), j=(0, 63, 7))


class VelocityTermTest(unittest.TestCase):

    def test_velocity_term(self):
        self.assertEqual(ref.velocity_terms(axis(v=(0, 20, 100)), 9), [4896, 0, 0])
        self.assertEqual(ref.velocity_terms(axis(v=(0, 16, 1)), 0), [257, 0, 0])
        self.assertEqual(ref.velocity_terms(axis(v=(1, 16, 1)), 0), [-257, 0, 0])
        self.assertEqual(ref.velocity_terms(axis(v=(0, 6, 511)), 0), [0, 0, 0])
        self.assertEqual(ref.velocity_terms(axis(v=(1, 7, 0)), 0), [-1, 0, 0])

    def test_half_accel_term(self):
        self.assertEqual(ref.velocity_terms(axis(a=(0, 22, 3)), 5), [0, 655, 0])
        self.assertEqual(ref.velocity_terms(axis(a=(0, 21, 3)), 1), [0, 66, 0])
        self.assertEqual(ref.velocity_terms(axis(a=(0, 25, 0)), 3), [0, 3072, 0])

    def test_jerk_term(self):
        self.assertEqual(ref.velocity_terms(axis(j=(0, 27, 1)), 2), [0, 0, 108])
        self.assertEqual(ref.velocity_terms(axis(j=(0, 26, 1)), 1), [0, 0, 14])
        self.assertEqual(ref.velocity_terms(axis(j=(1, 26, 1)), 1), [0, 0, -14])

    def test_term_limit(self):
        self.assertEqual(ref.velocity_terms(axis(j=(0, 59, 7)), 4095), [0, 0, 754606125 << 32])
        self.assertEqual(ref.velocity_terms(axis(j=(0, 60, 7)), 4095), [0, 0, LIMIT])
        self.assertEqual(ref.velocity_terms(axis(j=(1, 63, 7)), 4095), [0, 0, -LIMIT])

    def test_zero_exponents(self):
        self.assertEqual(ref.velocity_terms(axis(v=(1, 0, 511), a=(1, 0, 127), j=(1, 0, 7)), 4095), [0, 0, 0])


class ConversionTest(unittest.TestCase):

    def test_zero(self):
        self.assertEqual(ref.velocity_encode(0), 0)

    def test_short(self):
        self.assertEqual(ref.velocity_encode(1), 0x1000)
        self.assertEqual(ref.velocity_encode(-1), 0x9000)
        self.assertEqual(ref.velocity_encode(3), 0x1300)
        self.assertEqual(ref.velocity_encode(66), 0x1C10)
        self.assertEqual(ref.velocity_encode(108), 0x1D60)
        self.assertEqual(ref.velocity_encode(14), 0x1780)

    def test_aligned(self):
        self.assertEqual(ref.velocity_encode(655), 0x228F)
        self.assertEqual(ref.velocity_encode(1023), 0x23FF)

    def test_rounding(self):
        self.assertEqual(ref.velocity_encode((1 << 22) + (1 << 12)), 0x3C01)
        self.assertEqual(ref.velocity_encode((1 << 22) + (1 << 11)), 0x3C00)
        self.assertEqual(ref.velocity_encode((1 << 22) + 3 * (1 << 11)), 0x3C01)
        self.assertEqual(ref.velocity_encode(-(1 << 22) - (1 << 12)), 0xBC01)
        self.assertEqual(ref.velocity_encode((1 << 22) - (1 << 12)), 0x3BFF)

    def test_carry(self):
        self.assertEqual(ref.velocity_encode((1 << 22) - (1 << 11)), 0x3C00)
        self.assertEqual(ref.velocity_encode(-(1 << 22) + (1 << 11)), 0xBC00)

    def test_largest_and_saturation(self):
        self.assertEqual(ref.velocity_encode(1 << 55), 0x7E00)
        self.assertEqual(ref.velocity_encode(1023 << 46), 0x7FFF)
        self.assertEqual(ref.velocity_encode((1 << 56) - 1), 0x7FFF)
        self.assertEqual(ref.velocity_encode(1 << 56), 0x7FFF)
        self.assertEqual(ref.velocity_encode(-(1 << 56)), 0xFFFF)
        self.assertEqual(ref.velocity_encode(3 * LIMIT), 0x7FFF)

    def test_predicted_velocity(self):
        self.assertEqual(ref.predict_velocity(axis(v=(0, 20, 100)), 0), 0x2864)
        self.assertEqual(ref.predict_velocity(axis(v=(0, 16, 1)), 0), 0x2002)
        self.assertEqual(ref.predict_velocity(axis(v=(0, 6, 511)), 0), 0x0000)
        self.assertEqual(ref.predict_velocity(axis(v=(1, 7, 0)), 0), 0x9000)
        self.assertEqual(ref.predict_velocity(axis(j=(1, 26, 1)), 1), 0x9780)
        self.assertEqual(ref.predict_velocity(axis(v=(0, 30, 0), a=(0, 27, 0)), 1), 0x3C01)
        self.assertEqual(ref.predict_velocity(axis(v=(0, 30, 0), a=(1, 37, 0)), 1), 0x0000)
        self.assertEqual(ref.predict_velocity(axis(v=(0, 63, 511), a=(0, 61, 0)), 1), 0x7FFF)
        self.assertEqual(ref.predict_velocity(axis(j=(1, 63, 7)), 4095), 0xFFFF)


class TimeTest(unittest.TestCase):

    def test_time_step(self):
        self.assertEqual(ref.time_step(416, 416), 0)
        self.assertEqual(ref.time_step(416, 417), 4095)
        self.assertEqual(ref.time_step(0, 4095), 1)
        self.assertEqual(ref.time_step(5, 10), 4091)
        self.assertEqual(ref.time_step(4095, 0), 4095)

    def test_due(self):
        self.assertTrue(ref.is_due(0, 0))
        self.assertTrue(ref.is_due(5, 5))
        self.assertFalse(ref.is_due(6, 5))
        self.assertFalse(ref.is_due(11, 10))

    def test_overdue_boundary(self):
        self.assertFalse(ref.is_overdue(0, 1))
        self.assertTrue(ref.is_overdue(0, 2))
        self.assertFalse(ref.is_overdue(3, 8))
        self.assertTrue(ref.is_overdue(3, 9))
        self.assertFalse(ref.is_overdue(10, 1024))
        self.assertTrue(ref.is_overdue(10, 1025))

    def test_level_10_across_time_wrap(self):
        self.assertEqual(ref.time_step(2048, 3072), 3072)
        self.assertTrue(ref.is_overdue(10, ref.time_step(2048, 3072)))
        self.assertFalse(ref.is_overdue(10, ref.time_step(0, 3072)))
        self.assertTrue(ref.is_overdue(10, ref.time_step(0, 3071)))

    def test_level_above_10(self):
        for level in range(11, 16):
            self.assertTrue(ref.is_overdue(level, 0))
        self.assertTrue(ref.is_overdue(15, 4095))


class PredictTest(unittest.TestCase):

    def test_whole_record(self):
        record = ref.Record(axes=(axis(100, v=(0, 43, 0)), axis(-1, v=(1, 41, 0)), axis()),
                            mass=0x800000, time=7, level=2)
        expected = (6244
                    | 0x5600 << 32
                    | 0xFFFFF9FF << 48
                    | 0xD200 << 80
                    | 0x800000 << 144)
        self.assertEqual(ref.predict_word(ref.pack_record(record), 10), expected)

    def test_mass_unchanged(self):
        record = ref.Record(mass=0x123456, time=4095, level=15)
        self.assertEqual(ref.predict(record, 4094).mass, 0x123456)


# ======================================================================
# Vector file
# ======================================================================

def read_vectors(path: Path = VECTOR_FILE) -> tuple[str, list[int]]:
    lines = path.read_text().splitlines()
    data = [line for line in lines if line.strip() and not line.startswith("//")]
    return lines[0], [int(line, 16) for line in data]


def split_vector(vector: int) -> tuple[int, int, int, int]:
    return (vector >> 432,
            (vector >> 424) & 0xFF,
            (vector >> 168) & ((1 << 256) - 1),
            vector & ((1 << 168) - 1))


def mismatches(vectors: list[int]) -> int:
    count = 0
    for vector in vectors:
        block_time, _, record, expected = split_vector(vector)
        if ref.predict_word(record, block_time) != expected:
            count += 1
    return count


def ties_to_plus_infinity(term):
    if term.exponent == 0:
        return 0
    value = Fraction(-term.product if term.sign else term.product) * Fraction(2) ** term.shift
    return int((value + Fraction(1, 2)).__floor__())


def ties_to_even(term):
    if term.exponent == 0:
        return 0
    if term.shift >= 0:
        magnitude = term.product << term.shift
    else:
        quotient, remainder = divmod(term.product, 1 << -term.shift)
        half = 1 << (-term.shift - 1)
        magnitude = quotient + (remainder > half or (remainder == half and quotient & 1))
    return -magnitude if term.sign else magnitude


def truncated(term):
    if term.exponent == 0:
        return 0
    magnitude = term.product << term.shift if term.shift >= 0 else term.product >> -term.shift
    return -magnitude if term.sign else magnitude


def hidden_one_on_zero_exponent(term):
    magnitude = ref.round_shift(term.product, term.shift)
    return -magnitude if term.sign else magnitude


def encode_without_saturation(total):
    if total == 0:
        return 0
    magnitude = abs(total)
    top_bit = magnitude.bit_length() - 1
    rounded = ref.round_shift(magnitude, 9 - top_bit)
    exponent = top_bit + 8
    if rounded >> 10:
        rounded >>= 1
        exponent += 1
    return ref.VELOCITY.encode(int(total < 0), exponent & 63, rounded - 512)


def encode_without_carry(total):
    if total == 0:
        return 0
    magnitude = abs(total)
    top_bit = magnitude.bit_length() - 1
    rounded = ref.round_shift(magnitude, 9 - top_bit) & 511
    exponent = top_bit + 8
    if exponent > 63:
        return ref.VELOCITY.encode(int(total < 0), 63, 511)
    return ref.VELOCITY.encode(int(total < 0), exponent, rounded)


def velocity_in_64_bits(axis_fields, dt):
    total = sum(ref.rounded_term(term) for term in ref.velocity_products(axis_fields, dt))
    total &= (1 << 64) - 1
    if total >> 63:
        total -= 1 << 64
    return ref.velocity_encode(total)


def saturating_position(axis_fields, dt):
    start = axis_fields.position - ((axis_fields.position >> 31) << 32)
    total = start + sum(ref.rounded_term(term) for term in ref.position_products(axis_fields, dt))
    return min(max(total, -(1 << 31)), (1 << 31) - 1) & ref.POSITION_MASK


class VectorFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.first_line, cls.vectors = read_vectors()

    def test_shape(self):
        self.assertEqual(len(self.vectors), 512)
        for line in VECTOR_FILE.read_text().splitlines():
            if not line.startswith("//"):
                self.assertEqual(len(line), 112)
                int(line, 16)

    def test_one_block_time_and_step(self):
        times = {split_vector(vector)[0] for vector in self.vectors}
        steps = {split_vector(vector)[1] for vector in self.vectors}
        self.assertEqual(len(times), 1)
        self.assertEqual(len(steps), 1)
        block_time, block_step = times.pop(), steps.pop()
        self.assertLess(block_time, 4096)
        self.assertLessEqual(block_step, 10)
        self.assertEqual(block_time % (1 << block_step), 0)

    def test_expected_particles(self):
        self.assertEqual(mismatches(self.vectors), 0)

    def test_generated_from_header_command(self):
        import gen_vectors
        prefix = "// Generated by scripts/gen_vectors.py: "
        self.assertTrue(self.first_line.startswith(prefix))
        words = shlex.split(self.first_line[len(prefix):])
        self.assertEqual(words[:2], ["python3", "scripts/gen_vectors.py"])
        text, missing = gen_vectors.render(gen_vectors.parse(words[2:]))
        self.assertEqual(missing, [])
        self.assertEqual(text, VECTOR_FILE.read_text())

    def test_seed_changes_random_part(self):
        import gen_vectors
        first = gen_vectors.generate(1, 416, 5)[0]
        second = gen_vectors.generate(2, 416, 5)[0]
        self.assertNotEqual(first[-1], second[-1])
        self.assertEqual(gen_vectors.generate(1, 416, 5)[0], first)

    def test_wrong_implementations_disagree(self):
        variants = [
            ("ties toward plus infinity",   "rounded_term",     ties_to_plus_infinity),
            ("ties to even",                "rounded_term",     ties_to_even),
            ("truncation",                  "rounded_term",     truncated),
            ("hidden one at exponent 0",    "rounded_term",     hidden_one_on_zero_exponent),
            ("no velocity saturation",      "velocity_encode",  encode_without_saturation),
            ("no mantissa carry",           "velocity_encode",  encode_without_carry),
            ("64-bit sum without limit",    "predict_velocity", velocity_in_64_bits),
            ("saturating position",         "predict_position", saturating_position),
            ("11-bit time step",            "time_step",        lambda block_time, update_time:
                                                                (block_time - update_time) & 0x7FF),
        ]
        for name, target, replacement in variants:
            with self.subTest(variant=name), mock.patch.object(ref, target, replacement):
                self.assertGreater(mismatches(self.vectors), 0)


# ======================================================================
# Write-back transaction model
# ======================================================================

def word(tag: int) -> int:
    """A record whose every field shows its tag."""
    fields = ref.Axis(tag & ref.POSITION_MASK, tag & 0xFFFF, tag & 0x3FFF, tag & 0x3FF)
    return ref.pack_record(ref.Record(axes=(fields,) * 3, mass=tag & 0xFFFFFF, time=tag & 0xFFF, level=0))


def index(bank: int, address: int) -> int:
    return (bank << 9) | address


class WriteBackCase(unittest.TestCase):

    def setUp(self):
        self.model = ref.TransactionModel()

    def send(self, particle, tag, **options):
        return self.model.send_record(particle, word(tag), **options)

    def status(self):
        return self.model.ahb_read(ref.REG_STATUS)

    def settle(self):
        self.model.cross()
        while self.model.drain() is not None:
            pass

    def start_sweep(self, block_time=0, block_step=0):
        self.assertEqual(self.model.ahb_write(ref.REG_BLOCK_TIME, block_time), ref.OKAY)
        self.assertEqual(self.model.ahb_write(ref.REG_BLOCK_STEP, block_step), ref.OKAY)
        return self.model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP)

    def read_until(self, bank, address):
        """Run read slots of one bank until the address is issued; returns that slot's result."""
        for _ in range(2 * ref.BANK_RECORDS):
            result = self.model.read_slot(bank)
            if result.address == address:
                return result
        self.fail(f"address {address} never issued")

    def sent_record(self, bank, address):
        sent = [item for item in self.model.last_sweep[bank].sent if item.address == address]
        self.assertEqual(len(sent), 1)
        return sent[0]


class FramingTest(WriteBackCase):

    def test_tlast_on_beat_8_writes_record(self):
        self.assertEqual(self.send(index(3, 5), 0x605), 8)
        self.assertEqual(self.status() & ref.STATUS_WB_EMPTY, 0)
        self.settle()
        self.assertEqual(self.model.contents(index(3, 5)), word(0x605))
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)

    def test_early_tlast_is_void(self):
        for beats in range(1, 8):
            with self.subTest(beats=beats):
                model = self.model = ref.TransactionModel()
                model.preload(index(1, 9), word(1))
                self.assertEqual(self.send(index(1, 9), 2, last_beat=beats, beats=beats), beats)
                self.assertFalse(model.framing)
                self.assertEqual(self.send(index(1, 10), 3), 8)
                model.cross()
                self.assertEqual(model.drain(), "void")
                self.assertEqual(model.drain(), "written")
                self.assertEqual(model.contents(index(1, 9)), word(1))
                self.assertEqual(model.contents(index(1, 10)), word(3))
                self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_VOID)

    def test_missing_tlast_drops_to_next_tlast(self):
        model = self.model
        model.preload(index(0, 4), word(1))
        self.assertEqual(self.send(index(0, 4), 2, last_beat=None, beats=8), 8)
        self.assertTrue(model.framing)
        self.assertEqual(self.send(index(0, 6), 7, last_beat=3, beats=3), 3)
        self.assertEqual(self.send(index(0, 5), 4), 8)
        model.cross()
        self.assertEqual(len(model.scoreboard), 2)
        self.assertEqual(model.drain(), "void")
        self.assertEqual(model.drain(), "written")
        self.assertIsNone(model.drain())
        self.assertEqual(model.contents(index(0, 4)), word(1))
        self.assertIsNone(model.contents(index(0, 6)))
        self.assertEqual(model.contents(index(0, 5)), word(4))
        self.assertTrue(self.status() & ref.STATUS_VOID)

    def test_core_reset_mid_record(self):
        model = self.model
        data = ref.record_beats(word(2))
        for beat in range(4):
            self.assertTrue(model.send_beat(data[beat], index(2, 1), False))
        model.core_reset()
        self.assertTrue(model.framing)
        self.assertFalse(self.status() & ref.STATUS_WB_EMPTY)
        for beat in range(4, 8):
            self.assertTrue(model.send_beat(data[beat], index(2, 1), beat == 7))
        self.assertFalse(model.framing)
        self.assertEqual(self.send(index(2, 3), 3), 8)
        model.cross()
        self.assertEqual([(entry.bank, entry.address) for entry in model.scoreboard], [(2, 3)])
        self.settle()
        self.assertIsNone(model.contents(index(2, 1)))
        self.assertEqual(model.contents(index(2, 3)), word(3))
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)

    def test_core_reset_between_records(self):
        model = self.model
        self.assertEqual(self.send(index(2, 1), 1), 8)
        model.core_reset_assert()
        self.assertFalse(model.tready())
        self.assertTrue(self.status() & ref.STATUS_CORE_RESET)
        model.core_reset_release()
        self.assertFalse(self.status() & ref.STATUS_CORE_RESET)
        self.assertEqual(self.send(index(2, 3), 3), 8)
        self.settle()
        self.assertIsNone(model.contents(index(2, 1)))
        self.assertEqual(model.contents(index(2, 3)), word(3))

    def test_fabric_reset_mid_record(self):
        model = self.model
        data = ref.record_beats(word(2))
        for beat in range(4):
            self.assertTrue(model.send_beat(data[beat], index(2, 1), False))
        model.fabric_reset_assert()
        self.assertFalse(model.tready())
        model.fabric_reset_release()
        self.assertFalse(model.framing)
        self.assertEqual(self.send(index(2, 3), 3), 8)
        self.settle()
        self.assertIsNone(model.contents(index(2, 1)))
        self.assertEqual(model.contents(index(2, 3)), word(3))

    def test_flag_cleared_by_fabric_reset_after_core_reset(self):
        model = self.model
        model.send_beat(0, index(0, 0), False)
        model.core_reset()
        self.assertTrue(model.framing)
        model.fabric_reset()
        self.assertFalse(model.framing)
        self.assertEqual(self.send(index(0, 1), 1), 8)
        self.settle()
        self.assertEqual(model.contents(index(0, 1)), word(1))

    def test_core_reset_in_dropped_tail_keeps_dropping(self):
        # The flag stays set through the dropped tail, so eight tail beats
        # ending in tlast after the reset are dropped, not taken as a record.
        model = self.model
        self.assertEqual(self.send(index(0, 0), 1, last_beat=None, beats=9), 9)
        model.core_reset()
        self.assertTrue(model.framing)
        self.assertEqual(self.send(index(0, 1), 9), 8)
        self.assertFalse(model.framing)
        self.assertEqual(self.send(index(0, 2), 2), 8)
        self.settle()
        self.assertIsNone(model.contents(index(0, 1)))
        self.assertEqual(model.contents(index(0, 2)), word(2))


class BufferTest(WriteBackCase):

    def test_credit_stalls_first_beat(self):
        model = self.model
        for tag in range(ref.SB_DEPTH):
            self.assertEqual(self.send(index(0, tag), tag), 8)
        self.assertFalse(model.tready())
        self.assertEqual(self.send(index(0, 100), 100), 0)
        self.settle()
        self.assertTrue(model.tready())
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)

    def test_full_buffers_stall_with_credits_free(self):
        model = self.model = ref.TransactionModel(sb_depth=128)
        for tag in range(1 + ref.BUFFER_RECORDS):
            self.assertEqual(self.send(index(1, tag), tag), 8)
        self.assertEqual([buffer.owner for buffer in model.buffers], ["core", "core"])
        self.assertEqual(len(model.buffers[1].records), ref.BUFFER_RECORDS)
        self.assertEqual(model.credits, 128 - 65)
        self.assertFalse(model.tready())
        self.settle()
        for tag in range(1 + ref.BUFFER_RECORDS):
            self.assertEqual(model.contents(index(1, tag)), word(tag))

    def test_handover_waits_for_record_boundary(self):
        model = self.model
        self.assertEqual(self.send(index(0, 1), 1), 8)
        self.assertEqual(model.buffers[0].owner, "core")
        self.assertEqual(self.send(index(0, 2), 2), 8)
        data = ref.record_beats(word(3))
        for beat in range(2):
            model.send_beat(data[beat], index(0, 3), False)

        self.settle()
        self.assertEqual(model.buffers[0].owner, "fabric")
        self.assertEqual(model.buffers[1].owner, "fabric")
        self.assertEqual(len(model.buffers[1].records), 1)

        for beat in range(2, 8):
            model.send_beat(data[beat], index(0, 3), beat == 7)
        self.assertEqual(model.buffers[1].owner, "core")
        self.assertEqual(len(model.buffers[1].records), 2)
        self.settle()
        for tag in (1, 2, 3):
            self.assertEqual(model.contents(index(0, tag)), word(tag))

    def test_drain_waits_for_close(self):
        model = self.model
        self.assertEqual(self.send(index(0, 1), 1), 8)
        self.assertEqual(model.cross(1), 1)
        self.assertIsNone(model.drain())
        model.cross()
        self.assertEqual(model.drain(), "written")

    def test_release_in_arrival_order(self):
        model = self.model
        self.send(index(0, 1), 1)
        self.send(index(1, 1), 2, last_beat=3, beats=3)
        self.send(index(2, 1), 3)
        model.cross()
        self.assertEqual(model.drain(commit=False), "registered")
        self.assertEqual(model.drain(), "void")
        self.assertEqual(len(model.scoreboard), 3)
        self.assertEqual(model.credits, ref.SB_DEPTH - 3)
        self.assertTrue(model.commit(0))
        self.assertEqual(len(model.scoreboard), 1)
        self.assertEqual(model.drain(), "written")
        self.assertEqual(model.credits, ref.SB_DEPTH)


# ======================================================================
# Requests that meet
# ======================================================================

class MeetTest(WriteBackCase):

    def test_record_before_sweep_write_is_seen_new(self):
        model = self.model
        model.preload(index(0, 8), word(1))
        self.send(index(0, 8), 2)
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        self.assertEqual(self.read_until(0, 8).kind, "held")
        self.settle()
        self.assertTrue(model.run())
        self.assertEqual(self.sent_record(0, 8).particle, ref.predict(word(2), 0))

    def test_record_after_sweep_write_read_first_is_old(self):
        model = self.model
        model.preload(index(0, 8), word(1))
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        self.assertEqual(self.read_until(0, 8).kind, "sent")
        self.send(index(0, 8), 2)
        self.assertTrue(model.run())
        self.assertEqual(self.sent_record(0, 8).particle, ref.predict(word(1), 0))
        self.assertEqual(model.contents(index(0, 8)), word(2))

    def test_record_after_sweep_write_allocated_first_is_new(self):
        model = self.model
        model.preload(index(0, 8), word(1))
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        self.send(index(0, 8), 2, last_beat=None, beats=4)
        model.cross()
        self.assertEqual(self.read_until(0, 8).kind, "held")
        data = ref.record_beats(word(2))
        for beat in range(4, 8):
            model.send_beat(data[beat], 0, beat == 7)
        self.assertTrue(model.run())
        self.assertEqual(self.sent_record(0, 8).particle, ref.predict(word(2), 0))

    def test_open_record_stalls_sweep(self):
        model = self.model
        data = ref.record_beats(word(2))
        for beat in range(4):
            model.send_beat(data[beat], index(1, 3), False)
        self.assertEqual(self.start_sweep(), ref.OKAY)
        self.assertFalse(model.run())
        self.assertEqual(model.sweep[1].retry, deque([3]))
        for beat in range(4, 8):
            model.send_beat(data[beat], index(1, 3), beat == 7)
        self.assertTrue(model.run())
        self.assertEqual(self.sent_record(1, 3).particle, ref.predict(word(2), 0))

    def test_two_records_of_one_particle(self):
        model = self.model
        model.preload(index(3, 0), word(1))
        self.send(index(3, 0), 2)
        self.send(index(3, 0), 3)
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        self.assertEqual(model.read_slot(3).kind, "held")
        self.assertEqual(model.drain(), "written")
        self.assertEqual(model.contents(index(3, 0)), word(2))
        self.assertTrue(model.live(3, 0))
        self.assertEqual(model.drain(), "written")
        self.assertEqual(model.contents(index(3, 0)), word(3))
        self.assertTrue(model.run())
        self.assertEqual(self.sent_record(3, 0).particle, ref.predict(word(3), 0))

    def test_write_before_read_in_one_cycle(self):
        model = self.model
        model.preload(index(1, 0), word(1))
        model.preload(index(1, 7), word(2))
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        self.send(index(1, 7), 3)
        model.cross()
        self.assertEqual(model.drain(commit=False), "registered")
        result = model.read_slot(1)
        self.assertTrue(result.write_first)
        self.assertEqual(result.address, 0)
        self.assertEqual(model.contents(index(1, 7)), word(3))
        self.assertFalse(model.live(1, 7))

    def test_sweep_start_refused_while_busy(self):
        model = self.model
        self.assertEqual(self.start_sweep(), ref.OKAY)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.ERROR)
        model.cross()
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.ERROR)
        self.assertTrue(model.run())
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.ERROR)
        model.cross()
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.ERROR)
        model.bist_finish()
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.OKAY)

    def test_sweep_start_refused_for_bad_time_or_step(self):
        model = self.model
        self.assertEqual(self.start_sweep(block_time=48, block_step=5), ref.ERROR)
        self.assertEqual(self.start_sweep(block_time=0, block_step=11), ref.ERROR)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP | ref.COMMAND_BIST), ref.ERROR)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
        self.assertEqual(self.start_sweep(block_time=64, block_step=5), ref.OKAY)

    def test_block_time_written_during_sweep(self):
        model = self.model
        model.preload(index(2, 511), word(5))
        self.assertEqual(self.start_sweep(block_time=32, block_step=4), ref.OKAY)
        model.cross()
        self.assertEqual(model.ahb_write(ref.REG_BLOCK_TIME, 100), ref.OKAY)
        self.assertEqual(model.ahb_write(ref.REG_BLOCK_STEP, 2), ref.OKAY)
        self.assertTrue(model.run())
        self.assertEqual(self.sent_record(2, 511).particle, ref.predict(word(5), 32))
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_TIME), 100)
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_STEP), 2)

    def test_bist_start_refused_with_write_back_busy(self):
        model = self.model
        model.send_beat(0, index(0, 0), False)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)
        self.send(index(0, 0), 1, last_beat=7, beats=7)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)
        self.send(index(0, 1), 2, last_beat=None, beats=9)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)
        model.send_beat(0, 0, True)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)
        self.settle()
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        self.assertFalse(model.tready())

    def test_bist_start_refused_during_sweep(self):
        model = self.model
        self.assertEqual(self.start_sweep(), ref.OKAY)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)
        model.cross()
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)

    def test_command_during_core_reset(self):
        model = self.model
        model.core_reset_assert()
        self.assertEqual(self.start_sweep(), ref.ERROR)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.ERROR)
        model.core_reset_release()
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.OKAY)

    def test_command_in_flight_at_core_reset(self):
        model = self.model
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.core_reset()
        self.assertFalse(self.status() & ref.STATUS_SWEEP_BUSY)
        self.assertEqual(model.cross(), 0)
        self.assertIsNone(model.sweep)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.OKAY)
        model.cross()
        self.assertIsNotNone(model.sweep)

    def test_status_right_after_command(self):
        model = self.model
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_BUSY)
        model.cross()
        model.bist_finish(result=1 << 17)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE | ref.STATUS_BIST_FAIL)
        self.assertEqual(model.ahb_read(ref.REG_BIST_RESULT), 1 << 17)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_BUSY)
        model.cross()
        model.bist_finish()
        self.assertEqual(self.start_sweep(), ref.OKAY)
        self.assertEqual(self.status() & ref.STATUS_SWEEP_BUSY, ref.STATUS_SWEEP_BUSY)

    def test_framing_error_sets_void_until_cleared(self):
        model = self.model
        self.send(index(0, 0), 1, last_beat=2, beats=2)
        self.settle()
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_VOID)
        self.assertEqual(model.ahb_write(ref.REG_STATUS_CLEAR, 0xFF), ref.OKAY)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)

    def test_held_read_costs_one_slot(self):
        model = self.model
        for address in range(ref.BANK_RECORDS):
            model.preload(index(0, address), word(address))
        self.send(index(0, 10), 1000)
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        self.assertEqual(self.read_until(0, 10).kind, "held")
        self.settle()
        self.assertTrue(model.run())
        state = model.last_sweep[0]
        self.assertEqual(state.slots, ref.BANK_RECORDS + 1)
        order = [item.address for item in state.sent]
        self.assertEqual(sorted(order), list(range(ref.BANK_RECORDS)))
        self.assertGreater(order.index(10), order.index(11))

    def test_full_retry_list_stops_new_addresses(self):
        model = self.model
        for address in range(4):
            self.send(index(0, address), address)
        self.assertEqual(self.start_sweep(), ref.OKAY)
        model.cross()
        for address in range(4):
            self.assertEqual(model.read_slot(0).kind, "held")
        for _ in range(8):
            result = model.read_slot(0)
            self.assertEqual(result.kind, "held")
            self.assertLess(result.address, 4)
        self.assertEqual(model.sweep[0].next_address, 4)
        self.assertEqual(model.drain(), "written")
        result = model.read_slot(0)
        self.assertEqual((result.kind, result.address), ("sent", 0))
        result = model.read_slot(0)
        self.assertEqual((result.kind, result.address), ("sent", 4))


# ======================================================================
# Sweeps, BIST and resets
# ======================================================================

class SweepTest(WriteBackCase):

    def test_full_sweep(self):
        model = self.model
        for particle in range(2048):
            level = particle % 16
            record = ref.Record(mass=particle, time=(4096 - particle) % 4096, level=level)
            model.preload(particle, ref.pack_record(record))
        self.assertEqual(self.start_sweep(block_time=0, block_step=3), ref.OKAY)
        self.assertTrue(model.run())
        sent = [item for state in model.last_sweep for item in state.sent]
        self.assertEqual(len(sent), 2048)
        for state in model.last_sweep:
            self.assertEqual([item.address for item in state.sent], list(range(ref.BANK_RECORDS)))
        self.assertEqual(model.ahb_read(ref.REG_DUE_COUNT), 2048 * 4 // 16)
        self.assertTrue(self.status() & ref.STATUS_OVERDUE)
        self.assertFalse(self.status() & ref.STATUS_SWEEP_BUSY)
        due = [item.due for item in sent]
        overdue = [item.overdue for item in sent]
        self.assertEqual(due[:5], [True, True, True, True, False])
        self.assertEqual(overdue[:4], [False, False, False, False])
        self.assertTrue(overdue[15])
        self.assertTrue(overdue[2 + 16 * 64])

    def test_registers(self):
        model = self.model
        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D01)
        self.assertEqual(model.ahb_read(ref.REG_STATUS), 0x80)
        self.assertEqual(model.ahb_read(0x400), 0)
        self.assertEqual(model.ahb_write(ref.REG_BLOCK_TIME, 0xFFFF_F123), ref.OKAY)
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_TIME + 3), 0x123)
        self.assertEqual(model.ahb_write(ref.REG_ID, 0), ref.OKAY)
        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D01)


class ResetTest(WriteBackCase):

    def busy_model(self):
        model = self.model
        model.ahb_write(ref.REG_BLOCK_TIME, 64)
        model.ahb_write(ref.REG_BLOCK_STEP, 6)
        model.preload(index(0, 0), word(1))
        self.send(index(0, 0), 2)
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.OKAY)
        model.cross()
        model.read_slot(0)
        self.send(index(1, 0), 3, last_beat=2, beats=2)
        self.send(index(1, 1), 4)
        return model

    def test_core_reset_alone(self):
        model = self.busy_model()
        model.core_reset()
        self.assertIsNone(model.sweep)
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_TIME), 64)
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_STEP), 6)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_VOID)
        self.assertEqual(model.contents(index(0, 0)), word(1))
        self.assertIsNone(model.contents(index(1, 1)))
        self.assertEqual(model.cross(), 0)
        self.assertEqual(model.credits, ref.SB_DEPTH)

    def test_fabric_reset_alone(self):
        model = self.busy_model()
        model.fabric_reset()
        self.assertIsNotNone(model.sweep)
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_TIME), 0)
        self.assertEqual(model.ahb_read(ref.REG_BLOCK_STEP), 0)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_SWEEP_BUSY)
        self.assertTrue(model.run())
        self.assertEqual(sum(len(state.sent) for state in model.last_sweep), 2048)
        self.assertEqual(model.contents(index(0, 0)), word(1))
        self.assertIsNone(model.contents(index(1, 1)))

    def test_core_reset_stops_bist(self):
        model = self.model
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        model.cross()
        model.core_reset()
        model.bist_finish(result=5)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY)
        self.assertEqual(model.ahb_read(ref.REG_BIST_RESULT), 0)
        self.assertTrue(model.tready())

    def test_fabric_reset_keeps_bist_result(self):
        model = self.model
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        model.cross()
        model.fabric_reset()
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_BUSY)
        self.assertFalse(model.tready())
        model.bist_finish(result=5)
        self.assertEqual(self.status(), ref.STATUS_WB_EMPTY | ref.STATUS_BIST_DONE | ref.STATUS_BIST_FAIL)
        self.assertEqual(model.ahb_read(ref.REG_BIST_RESULT), 5)
        self.assertTrue(model.tready())

    def test_bist_overwrites_banks(self):
        model = self.model
        model.preload(index(2, 2), word(1))
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_BIST), ref.OKAY)
        self.assertFalse(model.tready())
        model.cross()
        model.bist_finish()
        self.assertIsNone(model.contents(index(2, 2)))
        self.assertTrue(model.tready())

    def test_ports_during_fabric_reset(self):
        model = self.model
        model.fabric_reset_assert()
        self.assertEqual(model.ahb_read(ref.REG_ID), 0)
        self.assertFalse(model.send_beat(0, 0, False))
        model.fabric_reset_release()
        self.assertEqual(model.ahb_read(ref.REG_ID), 0x4A504D01)
        self.assertTrue(model.send_beat(0, 0, False))

    def test_first_access_after_core_reset(self):
        model = self.model
        model.core_reset_assert()
        self.assertFalse(model.send_beat(0, 0, False))
        self.assertEqual(model.ahb_write(ref.REG_COMMAND, ref.COMMAND_SWEEP), ref.ERROR)
        model.core_reset_release()
        self.assertEqual(self.send(index(0, 0), 1), 8)
        self.settle()
        self.assertEqual(model.contents(index(0, 0)), word(1))


if __name__ == "__main__":
    unittest.main()
