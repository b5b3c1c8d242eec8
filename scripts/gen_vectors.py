#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py    predictor test vectors from the reference model
# ----------------------------------------------------------------------

from __future__ import annotations

import argparse
import random
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import jpm_ref as ref  # noqa: E402

VECTOR_COUNT   = 512
VECTOR_DIGITS  = 112
DEFAULT_SEED   = 1
DEFAULT_TIME   = 416
DEFAULT_STEP   = 5
DEFAULT_OUTPUT = "tests/cases/predict_vectors.hex"

TERM_NAMES = ("v", "a", "j")

# Branches the vectors must reach. A velocity term limit is reachable
# only by the jerk term: the others stay below 2^62 for every input.
REQUIRED = (
    [f"position.{name}.{kind}" for name in TERM_NAMES
     for kind in ("zero", "left", "right", "tie", "tie_negative", "up", "down", "exact", "term_wrap")]
    + [f"velocity.{name}.{kind}" for name in TERM_NAMES
       for kind in ("zero", "left", "right", "tie", "tie_negative", "up", "down", "exact", "flush")]
    + ["velocity.j.limit", "position.wrap_up", "position.wrap_down",
       "convert.zero", "convert.flush", "convert.cancel", "convert.short", "convert.aligned",
       "convert.tie", "convert.tie_negative", "convert.up", "convert.down", "convert.exact",
       "convert.carry", "convert.saturate", "convert.saturate_negative",
       "dt.zero", "dt.max", "time.wrap", "due", "not_due",
       "overdue.dt", "overdue.boundary", "overdue.level", "overdue.wrap_level10"]
    + [f"level.{level}" for level in range(16)]
)


# ======================================================================
# Branch classification
# ======================================================================

def rounding_kind(product: int, shift: int) -> str:
    if shift >= 0:
        return "left"
    remainder = product & ((1 << -shift) - 1)
    half = 1 << (-shift - 1)
    if remainder == half:
        return "tie"
    if remainder == 0:
        return "exact"
    return "up" if remainder > half else "down"


def signed32(value: int) -> int:
    value &= ref.POSITION_MASK
    return value - (1 << 32) if value >> 31 else value


def classify(record: ref.Record, block_time: int, block_step: int) -> set[str]:
    tags = set()
    dt = ref.time_step(block_time, record.time)

    for axis in record.axes:

        # Position terms
        exact_sum = signed32(axis.position)
        for name, term in zip(TERM_NAMES, ref.position_products(axis, dt)):
            if term.exponent == 0:
                tags.add(f"position.{name}.zero")
                continue
            kind = rounding_kind(term.product, term.shift)
            tags.add(f"position.{name}.{kind if kind == 'left' else 'right'}")
            if kind != "left":
                tags.add(f"position.{name}.{kind}")
            if kind == "tie" and term.sign:
                tags.add(f"position.{name}.tie_negative")
            value = ref.rounded_term(term)
            if abs(value) >> 32:
                tags.add(f"position.{name}.term_wrap")
            exact_sum += value
        if exact_sum >= 1 << 31:
            tags.add("position.wrap_up")
        if exact_sum < -(1 << 31):
            tags.add("position.wrap_down")

        # Velocity terms
        nonzero_inputs = False
        for name, term in zip(TERM_NAMES, ref.velocity_products(axis, dt)):
            if term.exponent == 0:
                tags.add(f"velocity.{name}.zero")
                continue
            kind = rounding_kind(term.product, term.shift)
            tags.add(f"velocity.{name}.{kind if kind == 'left' else 'right'}")
            if kind != "left":
                tags.add(f"velocity.{name}.{kind}")
            if kind == "tie" and term.sign:
                tags.add(f"velocity.{name}.tie_negative")
            value = ref.rounded_term(term)
            if term.product and value == 0:
                tags.add(f"velocity.{name}.flush")
            if abs(value) > ref.VELOCITY_TERM_LIMIT:
                tags.add(f"velocity.{name}.limit")
            nonzero_inputs |= term.product != 0

        # Conversion to the velocity format
        terms = ref.velocity_terms(axis, dt)
        total = sum(terms)
        if total == 0:
            tags.add("convert.zero")
            if nonzero_inputs:
                tags.add("convert.flush")
            if any(terms):
                tags.add("convert.cancel")
            continue
        magnitude = abs(total)
        top_bit = magnitude.bit_length() - 1
        if top_bit < 9:
            tags.add("convert.short")
        elif top_bit == 9:
            tags.add("convert.aligned")
        else:
            kind = rounding_kind(magnitude, 9 - top_bit)
            tags.add(f"convert.{kind}")
            if kind == "tie" and total < 0:
                tags.add("convert.tie_negative")
        rounded = ref.round_shift(magnitude, 9 - top_bit)
        exponent = top_bit + 8 + (rounded >> 10)
        if rounded >> 10:
            tags.add("convert.carry")
        if exponent > 63:
            tags.add("convert.saturate" if total > 0 else "convert.saturate_negative")

    # Time step and level
    if dt == 0:
        tags.add("dt.zero")
    if dt == ref.TIME_MODULUS - 1:
        tags.add("dt.max")
    if record.time > block_time:
        tags.add("time.wrap")
    tags.add(f"level.{record.level}")
    tags.add("due" if ref.is_due(record.level, block_step) else "not_due")
    if record.level > ref.MAX_LEVEL:
        tags.add("overdue.level")
    elif dt > 1 << record.level:
        tags.add("overdue.dt")
        if record.level == ref.MAX_LEVEL and record.time > block_time:
            tags.add("overdue.wrap_level10")
    elif dt == 1 << record.level:
        tags.add("overdue.boundary")
    return tags


# ======================================================================
# Field construction
# ======================================================================

class Builder:

    def __init__(self, rng: random.Random, block_time: int):
        self.rng = rng
        self.block_time = block_time

    def velocity(self, exponent: int | None = None, mantissa: int | None = None,
                 sign: int | None = None) -> int:
        return self._float(ref.VELOCITY, exponent, mantissa, sign)

    def accel(self, exponent: int | None = None, mantissa: int | None = None,
              sign: int | None = None) -> int:
        return self._float(ref.HALF_ACCEL, exponent, mantissa, sign)

    def jerk(self, exponent: int | None = None, mantissa: int | None = None,
             sign: int | None = None) -> int:
        return self._float(ref.SIXTH_JERK, exponent, mantissa, sign)

    def _float(self, fmt: ref.FloatFormat, exponent, mantissa, sign) -> int:
        if exponent is None:
            exponent = self.exponent(fmt)
        if mantissa is None:
            mantissa = self.rng.randrange(1 << fmt.mantissa_bits)
        if sign is None:
            sign = self.rng.randrange(2)
        return fmt.encode(sign, exponent, mantissa)

    def exponent(self, fmt: ref.FloatFormat) -> int:
        thresholds = {ref.VELOCITY: (41, 17), ref.HALF_ACCEL: (47, 22), ref.SIXTH_JERK: (51, 27)}[fmt]
        choice = self.rng.random()
        if choice < 0.08:
            return 0
        if choice < 0.14:
            return 63
        if choice < 0.60:
            centre = self.rng.choice(thresholds)
            return min(63, max(1, centre + self.rng.randint(-4, 4)))
        return self.rng.randint(1, 63)

    def tie_mantissa(self, fmt: ref.FloatFormat, bits_below: int) -> int:
        """A mantissa whose product with any odd factor ends in exactly one half."""
        step = 1 << bits_below
        base = 1 << (bits_below - 1)
        return base + step * self.rng.randrange((1 << fmt.mantissa_bits) // step)

    def position(self) -> int:
        choice = self.rng.random()
        if choice < 0.1:
            return (0x7FFFFFFF - self.rng.randrange(1 << 12)) & ref.POSITION_MASK
        if choice < 0.2:
            return (0x80000000 + self.rng.randrange(1 << 12)) & ref.POSITION_MASK
        return self.rng.getrandbits(32)

    def axis(self, **fields) -> ref.Axis:
        values = {
            "position":   self.position(),
            "velocity":   self.velocity(),
            "half_accel": self.accel(),
            "sixth_jerk": self.jerk(),
        }
        values.update(fields)
        return ref.Axis(**values)

    def odd_dt(self) -> int:
        return 2 * self.rng.randrange(1, 2048) - 1

    def dt(self) -> int:
        choice = self.rng.random()
        if choice < 0.15:
            return self.rng.randrange(17)
        if choice < 0.25:
            return ref.TIME_MODULUS - 1 - self.rng.randrange(17)
        if choice < 0.40:
            return min(4095, (1 << self.rng.randrange(12)) + self.rng.randint(-1, 1))
        return self.rng.randrange(ref.TIME_MODULUS)

    def record(self, dt: int | None = None, level: int | None = None, axes=None) -> ref.Record:
        if dt is None:
            dt = self.dt()
        if level is None:
            level = self.rng.randrange(16)
        axes = list(axes or [])
        while len(axes) < 3:
            axes.append(self.axis())
        return ref.Record(axes=tuple(axes),
                          mass=self.rng.getrandbits(24),
                          time=(self.block_time - dt) % ref.TIME_MODULUS,
                          level=level)


# ======================================================================
# Directed groups
# ======================================================================

def directed(build: Builder) -> list[tuple[str, list[ref.Record]]]:
    rng = build.rng
    groups = []

    # dt = 0 across the small velocity exponents
    records = []
    exponents = list(range(0, 21))
    for start in range(0, len(exponents), 3):
        axes = [build.axis(velocity=build.velocity(exponent)) for exponent in exponents[start:start + 3]]
        records.append(build.record(dt=0, axes=axes))
    groups.append(("dt = 0, velocity exponents 0 to 20", records))

    # Largest fields at dt = 4,095
    records = []
    for signs in ((0, 0, 0), (1, 1, 1), (0, 1, 0), (1, 0, 1)):
        axes = [build.axis(velocity=build.velocity(63, 511, signs[0]),
                           half_accel=build.accel(63, 127, signs[1]),
                           sixth_jerk=build.jerk(63, 7, signs[2])),
                build.axis(velocity=build.velocity(0),
                           half_accel=build.accel(0),
                           sixth_jerk=build.jerk(60, rng.randrange(8), signs[0])),
                build.axis(velocity=build.velocity(63),
                           half_accel=build.accel(63),
                           sixth_jerk=build.jerk(0))]
        records.append(build.record(dt=ref.TIME_MODULUS - 1, axes=axes))
    groups.append(("dt = 4,095, largest exponents, term limit", records))

    # Zero exponents with sign and mantissa set
    records = []
    for _ in range(2):
        axes = [build.axis(velocity=build.velocity(0, 511, 1), half_accel=build.accel(0, 127, 1),
                           sixth_jerk=build.jerk(0, 7, 1)),
                build.axis(velocity=build.velocity(0, rng.randrange(512), 0)),
                build.axis(half_accel=build.accel(0, rng.randrange(128), 1),
                           sixth_jerk=build.jerk(0, rng.randrange(8), 0))]
        records.append(build.record(axes=axes))
    groups.append(("zero exponent fields", records))

    # Shifts of -1, 0 and +1 at every term's threshold
    records = []
    for offset in (-1, 0, 1):
        axes = [build.axis(velocity=build.velocity(41 + offset), half_accel=build.accel(47 + offset),
                           sixth_jerk=build.jerk(51 + offset)),
                build.axis(velocity=build.velocity(17 + offset), half_accel=build.accel(22 + offset),
                           sixth_jerk=build.jerk(27 + offset)),
                build.axis(velocity=build.velocity(41 + offset), half_accel=build.accel(22 + offset),
                           sixth_jerk=build.jerk(51 + offset))]
        records.append(build.record(dt=build.odd_dt(), axes=axes))
        records.append(build.record(dt=rng.randrange(2, 4096, 2), axes=axes))
    groups.append(("shifts -1, 0 and +1 at each term threshold", records))

    # Position term ties, 1 to 3 bits below the point
    records = []
    for bits_below in (1, 2, 3):
        for sign in (0, 1):
            axes = [build.axis(velocity=build.velocity(41 - bits_below,
                                                       build.tie_mantissa(ref.VELOCITY, bits_below), sign),
                               half_accel=build.accel(0), sixth_jerk=build.jerk(0)),
                    build.axis(velocity=build.velocity(0),
                               half_accel=build.accel(47 - bits_below,
                                                      build.tie_mantissa(ref.HALF_ACCEL, bits_below), sign),
                               sixth_jerk=build.jerk(0)),
                    build.axis(velocity=build.velocity(0), half_accel=build.accel(0),
                               sixth_jerk=build.jerk(51 - bits_below,
                                                     build.tie_mantissa(ref.SIXTH_JERK, bits_below), sign))]
            records.append(build.record(dt=build.odd_dt(), axes=axes))
    groups.append(("position term ties", records))

    # Velocity term ties
    records = []
    for bits_below in (1, 2, 3):
        for sign in (0, 1):
            axes = [build.axis(velocity=build.velocity(17 - bits_below,
                                                       build.tie_mantissa(ref.VELOCITY, bits_below), sign),
                               half_accel=build.accel(0), sixth_jerk=build.jerk(0)),
                    build.axis(velocity=build.velocity(0),
                               half_accel=build.accel(22 - bits_below,
                                                      build.tie_mantissa(ref.HALF_ACCEL, bits_below), sign),
                               sixth_jerk=build.jerk(0)),
                    build.axis(velocity=build.velocity(0), half_accel=build.accel(0),
                               sixth_jerk=build.jerk(27 - bits_below,
                                                     build.tie_mantissa(ref.SIXTH_JERK, bits_below), sign))]
            records.append(build.record(dt=build.odd_dt(), axes=axes))
    groups.append(("velocity term ties", records))

    # Velocity conversion at dt = 1: v sets the leading one, a the bits below
    records = []
    for sign in (0, 1):
        conversions = []
        for _ in range(2):
            exponent = rng.randint(20, 56)
            half = exponent - 3
            conversions += [
                (build.velocity(exponent, 0, sign), build.accel(half, 0, sign)),
                (build.velocity(exponent, 0, sign), build.accel(half - 1, 0, sign)),
                (build.velocity(exponent, 0, sign), build.accel(half, 64, sign)),
                (build.velocity(exponent, 511, sign), build.accel(half, 0, sign)),
                (build.velocity(exponent, 0, sign), build.accel(half, 0, 1 - sign)),
                (build.velocity(exponent, 0, sign), build.accel(exponent + 7, 0, 1 - sign)),
            ]
        for start in range(0, len(conversions), 3):
            axes = [build.axis(velocity=velocity, half_accel=accel, sixth_jerk=build.jerk(0))
                    for velocity, accel in conversions[start:start + 3]]
            records.append(build.record(dt=1, axes=axes))
    groups.append(("velocity conversion ties, carry and cancellation", records))

    # Velocity saturation by carry into exponent 64
    records = []
    for sign in (0, 1):
        axes = [build.axis(velocity=build.velocity(63, 511, sign), half_accel=build.accel(61, 0, sign),
                           sixth_jerk=build.jerk(0)),
                build.axis(velocity=build.velocity(63, 511, sign), half_accel=build.accel(60, 0, sign),
                           sixth_jerk=build.jerk(0)),
                build.axis(velocity=build.velocity(63, 0, sign), half_accel=build.accel(0),
                           sixth_jerk=build.jerk(0))]
        records.append(build.record(dt=1, axes=axes))
    groups.append(("velocity saturation at exponent 64", records))

    # Position wrap up and down
    records = []
    for sign in (0, 1):
        start = 0x7FFFFF00 if sign == 0 else 0x80000100
        axes = [build.axis(position=start, velocity=build.velocity(45, rng.randrange(512), sign),
                           half_accel=build.accel(0), sixth_jerk=build.jerk(0))
                for _ in range(3)]
        records.append(build.record(dt=rng.randint(64, 4095), axes=axes))
    groups.append(("position wrap", records))

    # Step levels at dt = 0, 2^L and 2^L + 1
    records = []
    for level in range(16):
        if level <= ref.MAX_LEVEL:
            records.append(build.record(dt=1 << level, level=level))
            records.append(build.record(dt=(1 << level) + 1, level=level))
        else:
            records.append(build.record(dt=0, level=level))
            records.append(build.record(level=level))
    groups.append(("levels 0 to 15, overdue boundaries", records))

    # Level 10 with the update missed across the time wrap
    records = []
    for dt in (1024, 1025, 2048, 3072, 4095):
        records.append(build.record(dt=dt, level=ref.MAX_LEVEL))
    groups.append(("level 10 across the time wrap", records))

    return groups


# ======================================================================
# Vector file
# ======================================================================

def vector_word(record: ref.Record, block_time: int, block_step: int) -> int:
    record_word = ref.pack_record(record)
    particle = ref.predict_word(record_word, block_time)
    return (block_time << 432) | (block_step << 424) | (record_word << 168) | particle


def compress(indices: list[int], limit: int = 12) -> str:
    ranges = []
    for index in indices:
        if ranges and ranges[-1][1] == index - 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    text = [str(low) if low == high else f"{low}-{high}" for low, high in ranges[:limit]]
    if len(ranges) > limit:
        text.append("...")
    return " ".join(text)


def generate(seed: int, block_time: int, block_step: int) -> tuple[list[ref.Record], str, list[str]]:
    if not 0 <= block_time < ref.TIME_MODULUS:
        raise ValueError("block time must be below 4,096")
    if not 0 <= block_step <= ref.MAX_LEVEL or block_time % (1 << block_step):
        raise ValueError("block step must be 0 to 10, and the block time a multiple of 2^step")

    rng = random.Random(seed)
    build = Builder(rng, block_time)
    groups = directed(build)
    records = [record for _, record_list in groups for record in record_list]
    if len(records) > VECTOR_COUNT:
        raise ValueError("directed vectors exceed the file")
    first_random = len(records)
    while len(records) < VECTOR_COUNT:
        records.append(build.record())

    tags = [classify(record, block_time, block_step) for record in records]
    missing = [name for name in REQUIRED if not any(name in item for item in tags)]

    # Summary
    lines = []
    position = 0
    lines.append("// vectors     group")
    for title, record_list in groups:
        lines.append(f"// {position:>3}-{position + len(record_list) - 1:<6}  {title}")
        position += len(record_list)
    lines.append(f"// {first_random:>3}-{VECTOR_COUNT - 1:<6}  random, seed {seed}")
    due = sum("due" in item for item in tags)
    overdue = sum(any(name.startswith("overdue.") and name != "overdue.boundary" for name in item)
                  for item in tags)
    lines.append(f"// {due} due and {overdue} overdue particles among the vectors")
    lines.append("// branch                       count  vectors")
    for name in REQUIRED:
        indices = [index for index, item in enumerate(tags) if name in item]
        lines.append(f"// {name:<28} {len(indices):>5}  {compress(indices)}")

    body = [f"{vector_word(record, block_time, block_step):0{VECTOR_DIGITS}x}" for record in records]
    return records, "\n".join(lines + body) + "\n", missing


def command_line(args: argparse.Namespace) -> str:
    words = ["python3", "scripts/gen_vectors.py", "--seed", str(args.seed), "--time", str(args.time),
             "--step", str(args.step), "--out", args.out]
    return " ".join(shlex.quote(word) for word in words)


def parse(argv: list[str] | None = None) -> argparse.Namespace:
    parser = argparse.ArgumentParser(description="Write the predictor test vectors.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--time", type=int, default=DEFAULT_TIME, help="block time T")
    parser.add_argument("--step", type=int, default=DEFAULT_STEP, help="block step S")
    parser.add_argument("--out", default=DEFAULT_OUTPUT)
    return parser.parse_args(argv)


def render(args: argparse.Namespace) -> tuple[str, list[str]]:
    _, text, missing = generate(args.seed, args.time, args.step)
    header = [
        f"// Generated by scripts/gen_vectors.py: {command_line(args)}",
        "// predict_vectors.hex    predictor vectors from the reference model",
        f"// Block time {args.time}, block step {args.step}, {VECTOR_COUNT} vectors. Vector i is particle 4i"
        " (bank i/128, address 4i mod 512).",
        "// Each line is {block_time[15:0], block_step[7:0], record[255:0], expected_particle[167:0]}.",
    ]
    return "\n".join(header) + "\n" + text, missing


def main(argv: list[str] | None = None) -> int:
    args = parse(argv)
    try:
        text, missing = render(args)
    except ValueError as error:
        print(f"gen_vectors: {error}", file=sys.stderr)
        return 2
    if missing:
        print("gen_vectors: branches not reached: " + ", ".join(missing), file=sys.stderr)
        return 1
    output = Path(args.out)
    if not output.is_absolute():
        output = ROOT / output
    output.write_text(text)
    print(f"gen_vectors: wrote {VECTOR_COUNT} vectors to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
