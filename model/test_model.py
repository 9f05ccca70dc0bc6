#!/usr/bin/env python3
# Erfurt-VRU model tests

import argparse
import random
import struct
import sys
import time
from fractions import Fraction
from pathlib import Path

import gen_vectors
import vru_model
from vru_model import (
    CANONICAL_NAN,
    FLAG_NV,
    FLAG_NX,
    FLAG_OF,
    NEGATIVE_INFINITY,
    NEGATIVE_ZERO,
    POSITIVE_INFINITY,
    POSITIVE_ZERO,
    SIGN_BIT,
    beat_count,
    fp_add,
    is_nan,
    is_signalling_nan,
    passes_missing_operand,
    reduce_command,
    reduce_command_flat,
    tree_levels,
)

LARGEST_FINITE = 0x7FEFFFFFFFFFFFFF
HALF_ULP_OF_LARGEST = 0x7C90000000000000
SMALLEST_NORMAL = 0x0010000000000000
LARGEST_SUBNORMAL = 0x000FFFFFFFFFFFFF
SIGNALLING_NAN = 0x7FF0000000000001
QUIET_NAN_PAYLOAD = 0xFFF8000000000123
ONE = 0x3FF0000000000000
OVERFLOW_THRESHOLD = Fraction(2) ** 1024 - Fraction(2) ** 970
DOUBLE = struct.Struct("<d")
WORD = struct.Struct("<Q")

SPECIAL_OPERANDS = (
    POSITIVE_ZERO,
    NEGATIVE_ZERO,
    POSITIVE_INFINITY,
    NEGATIVE_INFINITY,
    CANONICAL_NAN,
    QUIET_NAN_PAYLOAD,
    SIGNALLING_NAN,
    0xFFF4000000000000,
    LARGEST_FINITE,
    LARGEST_FINITE | SIGN_BIT,
    LARGEST_FINITE - 1,
    HALF_ULP_OF_LARGEST,
    HALF_ULP_OF_LARGEST - 1,
    SMALLEST_NORMAL,
    SMALLEST_NORMAL | SIGN_BIT,
    SMALLEST_NORMAL + 1,
    1,
    1 | SIGN_BIT,
    2,
    LARGEST_SUBNORMAL,
    LARGEST_SUBNORMAL | SIGN_BIT,
    ONE,
    ONE | SIGN_BIT,
    ONE + 1,
    0x4340000000000000,
    0x3CA0000000000000,
)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.group_failures = 0

    def start(self, name):
        self.group_name = name
        self.group_passed = self.passed
        self.group_failures = 0
        self.group_start = time.monotonic()
        print(f"checking {name}", flush=True)

    def check(self, condition, detail):
        if condition:
            self.passed += 1
            return
        self.failed += 1
        self.group_failures += 1
        if self.group_failures <= 5:
            print(f"  FAIL {detail()}", flush=True)

    def finish(self):
        elapsed = time.monotonic() - self.group_start
        print(f"  {self.passed - self.group_passed} passed, {self.group_failures} failed "
              f"in {elapsed:.1f} s", flush=True)


def to_float(bits):
    return DOUBLE.unpack(WORD.pack(bits))[0]


def to_bits(number):
    return WORD.unpack(DOUBLE.pack(number))[0]


def describe(a, b, result, flags):
    return f"{a:016x} + {b:016x} -> {result:016x} flags {flags:03b}"


# Random operand pairs
def random_normal(rng, exponent_low, exponent_high):
    return (rng.getrandbits(1) << 63) | (rng.randint(exponent_low, exponent_high) << 52) | rng.getrandbits(52)


def pair_any_bits(rng):
    return rng.getrandbits(64), rng.getrandbits(64)


def pair_near_exponents(rng):
    a = random_normal(rng, 1, 2046)
    field = min(max((a >> 52 & 0x7FF) + rng.randint(-3, 3), 0), 2046)
    b = (rng.getrandbits(1) << 63) | (field << 52) | rng.getrandbits(52)
    return a, b


def pair_cancellation(rng):
    a = random_normal(rng, 1, 2046)
    b = (a ^ SIGN_BIT) + rng.randint(-4, 4)
    if (b >> 52 & 0x7FF) == 0x7FF:
        b = a ^ SIGN_BIT
    return a, b


def pair_sticky_boundary(rng):
    a = random_normal(rng, 100, 2000)
    field = (a >> 52 & 0x7FF) - rng.randint(50, 60)
    b = (rng.getrandbits(1) << 63) | (field << 52) | (0 if rng.random() < 0.3 else rng.getrandbits(52))
    return a, b


def pair_tie(rng):
    a = random_normal(rng, 60, 2046)
    field = (a >> 52 & 0x7FF) - 53
    fraction = 0 if rng.random() < 0.6 else rng.getrandbits(rng.randint(1, 52))
    b = ((a & SIGN_BIT) ^ (rng.getrandbits(1) << 63)) | (field << 52) | fraction
    return a, b


def pair_subnormal(rng):
    def tiny():
        if rng.random() < 0.7:
            return (rng.getrandbits(1) << 63) | rng.getrandbits(rng.randint(1, 52))
        return random_normal(rng, 1, 3)
    return tiny(), tiny()


def pair_near_overflow(rng):
    a = random_normal(rng, 2040, 2046)
    b = random_normal(rng, 1990, 2046)
    if rng.random() < 0.7:
        b = (b & ~SIGN_BIT) | (a & SIGN_BIT)
    return a, b


def pair_special(rng):
    a = rng.choice(SPECIAL_OPERANDS)
    b = rng.choice(SPECIAL_OPERANDS) if rng.random() < 0.5 else rng.getrandbits(64)
    return (a, b) if rng.random() < 0.5 else (b, a)


PAIR_MAKERS = (
    pair_any_bits,
    pair_near_exponents,
    pair_cancellation,
    pair_sticky_boundary,
    pair_tie,
    pair_subnormal,
    pair_near_overflow,
    pair_special,
)


def expected_flags(a, b, rounded):
    if is_nan(a) or is_nan(b):
        return FLAG_NV if is_signalling_nan(a) or is_signalling_nan(b) else 0
    a_infinite = a & ~SIGN_BIT == POSITIVE_INFINITY
    b_infinite = b & ~SIGN_BIT == POSITIVE_INFINITY
    if a_infinite and b_infinite:
        return FLAG_NV if (a ^ b) & SIGN_BIT else 0
    if a_infinite or b_infinite:
        return 0

    # Compare the correctly rounded sum with the exact sum
    exact = Fraction(to_float(a)) + Fraction(to_float(b))
    if abs(exact) >= OVERFLOW_THRESHOLD:
        return FLAG_OF | FLAG_NX
    return FLAG_NX if Fraction(to_float(rounded)) != exact else 0


def check_pair(results, a, b, outputs):
    result, flags = fp_add(a, b)
    expected = to_bits(to_float(a) + to_float(b))
    if is_nan(expected):
        expected = CANONICAL_NAN
    results.check(result == expected, lambda: describe(a, b, result, flags) + f", float gives {expected:016x}")
    wanted = expected_flags(a, b, expected)
    results.check(flags == wanted, lambda: describe(a, b, result, flags) + f", exact sum gives flags {wanted:03b}")
    outputs.append(result)


def check_special_operands(results):
    results.start("special operands")
    table = (
        (POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO, 0),
        (POSITIVE_ZERO, NEGATIVE_ZERO, POSITIVE_ZERO, 0),
        (NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, 0),
        (POSITIVE_INFINITY, POSITIVE_INFINITY, POSITIVE_INFINITY, 0),
        (NEGATIVE_INFINITY, NEGATIVE_INFINITY, NEGATIVE_INFINITY, 0),
        (POSITIVE_INFINITY, NEGATIVE_INFINITY, CANONICAL_NAN, FLAG_NV),
        (POSITIVE_INFINITY, LARGEST_FINITE | SIGN_BIT, POSITIVE_INFINITY, 0),
        (NEGATIVE_INFINITY, ONE, NEGATIVE_INFINITY, 0),
        (CANONICAL_NAN, ONE, CANONICAL_NAN, 0),
        (QUIET_NAN_PAYLOAD, NEGATIVE_ZERO, CANONICAL_NAN, 0),
        (QUIET_NAN_PAYLOAD, POSITIVE_INFINITY, CANONICAL_NAN, 0),
        (SIGNALLING_NAN, ONE, CANONICAL_NAN, FLAG_NV),
        (SIGNALLING_NAN, QUIET_NAN_PAYLOAD, CANONICAL_NAN, FLAG_NV),
        (0xFFF0000000000001, NEGATIVE_INFINITY, CANONICAL_NAN, FLAG_NV),
        (LARGEST_FINITE, LARGEST_FINITE, POSITIVE_INFINITY, FLAG_OF | FLAG_NX),
        (LARGEST_FINITE | SIGN_BIT, LARGEST_FINITE | SIGN_BIT, NEGATIVE_INFINITY, FLAG_OF | FLAG_NX),
        (LARGEST_FINITE, HALF_ULP_OF_LARGEST, POSITIVE_INFINITY, FLAG_OF | FLAG_NX),
        (LARGEST_FINITE, HALF_ULP_OF_LARGEST - 1, LARGEST_FINITE, FLAG_NX),
        (LARGEST_FINITE, LARGEST_FINITE | SIGN_BIT, POSITIVE_ZERO, 0),
        (ONE, ONE | SIGN_BIT, POSITIVE_ZERO, 0),
        (1, 1 | SIGN_BIT, POSITIVE_ZERO, 0),
        (1, 1, 2, 0),
        (1, POSITIVE_ZERO, 1, 0),
        (1 | SIGN_BIT, NEGATIVE_ZERO, 1 | SIGN_BIT, 0),
        (LARGEST_SUBNORMAL, 1, SMALLEST_NORMAL, 0),
        (LARGEST_SUBNORMAL, LARGEST_SUBNORMAL, 0x001FFFFFFFFFFFFE, 0),
        (SMALLEST_NORMAL, 1 | SIGN_BIT, LARGEST_SUBNORMAL, 0),
        (SMALLEST_NORMAL + 1, SMALLEST_NORMAL | SIGN_BIT, 1, 0),
        (0x4340000000000000, ONE, 0x4340000000000000, FLAG_NX),
        (0x4340000000000000, ONE + 1, 0x4340000000000001, FLAG_NX),
        (0x4340000000000001, ONE, 0x4340000000000002, FLAG_NX),
        (ONE, 0x3CA0000000000000, ONE, FLAG_NX),
        (ONE, 0x3CA0000000000001, ONE + 1, FLAG_NX),
    )
    for a, b, want, want_flags in table:
        for left, right in ((a, b), (b, a)):
            result, flags = fp_add(left, right)
            results.check((result, flags) == (want, want_flags),
                          lambda: describe(left, right, result, flags) + f", expected {want:016x} flags {want_flags:03b}")

    # Cross every pair of special operands
    outputs = []
    for a in SPECIAL_OPERANDS:
        for b in SPECIAL_OPERANDS:
            check_pair(results, a, b, outputs)
    results.finish()


def check_random_pairs(results, count, rng):
    results.start(f"{count} random operand pairs against float addition and exact sums")
    outputs = []
    for index in range(count):
        a, b = PAIR_MAKERS[index % len(PAIR_MAKERS)](rng)
        check_pair(results, a, b, outputs)
        if (index + 1) % 50000 == 0:
            print(f"  {index + 1} pairs", flush=True)
    results.finish()
    return outputs


def check_adder_outputs(results, outputs, rng):
    results.start("missing tree operand (x + -0.0 = x without a flag) on adder outputs")

    # Adder outputs carry no signalling or non-canonical NaN
    nan_outputs = [value for value in outputs if is_nan(value)]
    results.check(all(value == CANONICAL_NAN for value in nan_outputs),
                  lambda: "an add produced a NaN other than the canonical one")

    # Every class of output passes a missing operand unchanged
    classes = {
        "zero": lambda value: value & ~SIGN_BIT == 0,
        "subnormal": lambda value: value >> 52 & 0x7FF == 0 and value & ~SIGN_BIT != 0,
        "normal": lambda value: 0 < value >> 52 & 0x7FF < 0x7FF,
        "infinity": lambda value: value & ~SIGN_BIT == POSITIVE_INFINITY,
        "NaN": is_nan,
    }
    sample = rng.sample(outputs, min(len(outputs), 50000))
    for name, member in classes.items():
        found = [value for value in outputs if member(value)]
        results.check(len(found) > 0, lambda: f"no adder output of class {name}")
    sample.extend((POSITIVE_ZERO, NEGATIVE_ZERO, POSITIVE_INFINITY, NEGATIVE_INFINITY, CANONICAL_NAN))
    for value in sample:
        results.check(passes_missing_operand(value), lambda: f"{value:016x} + -0.0 changes the value or raises a flag")
    results.finish()


# Random commands
def random_command(rng, lanes):
    length = rng.randint(0, 64) if rng.random() < 0.4 else rng.randint(0, 511)
    density = rng.choice((0.0, 0.5, 1.0, 1.0))
    special_rate = rng.choice((0.0, 0.0, 0.01, 0.05))
    exponent_low, exponent_high = rng.choice(((1013, 1033), (1, 2046), (0, 3), (2040, 2046)))
    beats = []
    for beat in range(beat_count(length, lanes)):
        data = []
        mask = 0
        for lane in range(lanes):
            if rng.random() < special_rate or beat * lanes + lane >= length:
                data.append(rng.choice(SPECIAL_OPERANDS))
            elif exponent_low == 0 and rng.random() < 0.7:
                data.append((rng.getrandbits(1) << 63) | rng.getrandbits(52))
            else:
                data.append(random_normal(rng, max(exponent_low, 1), exponent_high))
            if rng.random() < density:
                mask |= 1 << lane
        beats.append((mask, data))
    scalar = rng.choice(SPECIAL_OPERANDS) if rng.random() < 0.05 else random_normal(rng, exponent_low + 1, exponent_high)
    return length, scalar, beats


def check_tree_shape(results):
    results.start("tree shape at 12, 14 and 16 lanes")
    for lanes in (12, 14, 16):
        levels = tree_levels(lanes)
        adds = sum(1 for level in levels for left, right in level if left is not None and right is not None)
        passes = sum(1 for level in levels for left, right in level if (left is None) != (right is None))

        # Expect one adder per tile, the scalar add included
        print(f"  {lanes} lanes: {adds} node adds, {passes} pass-through nodes", flush=True)
        results.check(adds + 1 == lanes, lambda: f"{lanes} lanes need {adds + 1} adders")
        results.check(len(levels[-1]) == 1 and levels[-1][0] == (0, 1), lambda: f"{lanes} lanes: root is not an add")
    results.finish()


def check_reduction_orders(results, rng, count):
    results.start(f"reduction against the unreduced tree, {count} commands per lane count")
    for lanes in (12, 14, 16):
        for _ in range(count):
            length, scalar, beats = random_command(rng, lanes)
            reduced = reduce_command(length, scalar, beats, lanes)
            flat = reduce_command_flat(length, scalar, beats, lanes)
            results.check(reduced == flat, lambda: f"{lanes} lanes, length {length}: {reduced[0]:016x}/{reduced[1]:03b} "
                                                   f"against {flat[0]:016x}/{flat[1]:03b}")
        print(f"  {lanes} lanes done", flush=True)
    results.finish()


def hand_command(lanes, length, scalar, elements, garbage=SIGNALLING_NAN):
    beats = []
    for beat in range(beat_count(length, lanes)):
        data = []
        for lane in range(lanes):
            index = beat * lanes + lane
            if index in elements:
                data.append(elements[index])
            elif index < length:
                data.append(NEGATIVE_ZERO)
            else:
                data.append(garbage)
        beats.append(((1 << lanes) - 1, data))
    return length, scalar, beats


def check_hand_reductions(results):
    results.start("hand-computed reductions")
    two_53 = 0x4340000000000000
    cases = (
        ("1 + 2 + 3 + 0.5", 16, hand_command(16, 3, 0x3FE0000000000000, {0: ONE, 1: 0x4000000000000000, 2: 0x4008000000000000}),
         (0x401A000000000000, 0)),
        ("sixteen ones", 16, hand_command(16, 16, POSITIVE_ZERO, {lane: ONE for lane in range(16)}), (0x4030000000000000, 0)),
        ("thirteen ones at 12 lanes", 12, hand_command(12, 13, NEGATIVE_ZERO, {index: ONE for index in range(13)}),
         (0x402A000000000000, 0)),
        ("2^53 with ones in accumulators 1 and 2", 16, hand_command(16, 33, NEGATIVE_ZERO, {0: two_53, 16: ONE, 32: ONE}),
         (two_53, FLAG_NX)),
        ("2^53 with ones in accumulators 2 and 3", 16, hand_command(16, 49, NEGATIVE_ZERO, {0: two_53, 32: ONE, 48: ONE}),
         (0x4340000000000001, 0)),
        ("length 0, scalar sNaN", 16, hand_command(16, 0, SIGNALLING_NAN, {}), (CANONICAL_NAN, FLAG_NV)),
        ("length 0, scalar +0", 16, hand_command(16, 0, POSITIVE_ZERO, {}), (POSITIVE_ZERO, 0)),
        ("length 0, scalar -0", 14, hand_command(14, 0, NEGATIVE_ZERO, {}), (NEGATIVE_ZERO, 0)),
        ("overflow in lanes 12 and 13 meets -inf in lane 0", 14,
         hand_command(14, 14, POSITIVE_ZERO, {0: NEGATIVE_INFINITY, 12: LARGEST_FINITE, 13: LARGEST_FINITE}),
         (CANONICAL_NAN, FLAG_NV | FLAG_OF | FLAG_NX)),
        ("1.5 in lane 0 cancels -1.5 in lane 15", 16,
         hand_command(16, 16, NEGATIVE_ZERO, {0: 0x3FF8000000000000, 15: 0xBFF8000000000000}), (POSITIVE_ZERO, 0)),
        ("tail of sNaN beyond length 1", 16, hand_command(16, 1, NEGATIVE_ZERO, {0: ONE}), (ONE, 0)),
    )
    for name, lanes, (length, scalar, beats), want in cases:
        got = reduce_command(length, scalar, beats, lanes)
        results.check(got == want, lambda: f"{name}: {got[0]:016x}/{got[1]:03b}, expected {want[0]:016x}/{want[1]:03b}")
        flat = reduce_command_flat(length, scalar, beats, lanes)
        results.check(flat == want, lambda: f"{name} (unreduced): {flat[0]:016x}/{flat[1]:03b}")

    # Mask off a signalling NaN inside the length
    length, scalar, beats = hand_command(16, 2, NEGATIVE_ZERO, {0: SIGNALLING_NAN, 1: 0x4000000000000000})
    beats = [(0b10, beats[0][1])]
    got = reduce_command(length, scalar, beats, 16)
    results.check(got == (0x4000000000000000, 0), lambda: f"masked sNaN: {got[0]:016x}/{got[1]:03b}")

    # Mask off every lane, so the sum stays -0.0
    for lanes in (12, 16):
        length, scalar, beats = hand_command(lanes, 40, NEGATIVE_ZERO, {index: ONE for index in range(40)})
        beats = [(0, data) for _, data in beats]
        got = reduce_command(length, scalar, beats, lanes)
        results.check(got == (NEGATIVE_ZERO, 0), lambda: f"all masked, {lanes} lanes: {got[0]:016x}/{got[1]:03b}")
    results.finish()


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], [line for line in lines[1:] if line and not line.startswith("//")]


def check_vector_files(results):
    results.start("vector files in tests/cases against the generator and the model")
    lanes = gen_vectors.LANES
    for name, commands in gen_vectors.build_sets().items():
        try:
            files, _ = gen_vectors.render_set(name, commands)
        except ValueError as error:
            results.check(False, lambda: str(error))
            continue

        # Compare with the checked-in files byte for byte
        for file_name, text in files.items():
            path = gen_vectors.CASES_DIRECTORY / file_name
            present = path.is_file()
            results.check(present, lambda: f"{path} is missing")
            if present:
                results.check(path.read_text() == text, lambda: f"{path} differs from the generator output")

        # Parse the files and recompute every result
        directory = gen_vectors.CASES_DIRECTORY
        if not all((directory / file_name).is_file() for file_name in files):
            continue
        headers = []
        header, command_words = read_hex(directory / f"{name}_cmd.hex")
        headers.append(header)
        header, beat_words = read_hex(directory / f"{name}_beats.hex")
        headers.append(header)
        header, expected_words = read_hex(directory / f"{name}_exp.hex")
        headers.append(header)
        results.check(all(header == gen_vectors.HEADER for header in headers), lambda: f"{name}: header line missing")
        results.check(all(len(word) == 32 for word in command_words + expected_words),
                      lambda: f"{name}: a 128-bit line is not 32 digits")
        results.check(all(len(word) == 260 for word in beat_words), lambda: f"{name}: a beat line is not 260 digits")
        results.check(int(command_words[-1], 16) >> 112 == 0xFFFF, lambda: f"{name}: end marker missing")
        results.check(len(expected_words) == len(command_words) - 1, lambda: f"{name}: result count differs from commands")

        beat_index = 0
        for command_word, expected_word in zip(command_words[:-1], expected_words):
            command = int(command_word, 16)
            length = command >> 112
            tag = command >> 104 & 0xFF
            scalar = command & ((1 << 64) - 1)
            results.check(command >> 64 & ((1 << 40) - 1) == 0 and length <= 511, lambda: f"{name}: bad command {command_word}")
            beats = []
            for word in beat_words[beat_index:beat_index + beat_count(length, lanes)]:
                beat = int(word, 16)
                data = [beat >> (64 * lane) & ((1 << 64) - 1) for lane in range(lanes)]
                beats.append((beat >> 1024, data))
            beat_index += beat_count(length, lanes)
            value, flags = reduce_command(length, scalar, beats, lanes)
            want = (tag << 120) | (flags << 112) | value
            results.check(int(expected_word, 16) == want, lambda: f"{name} tag {tag:02x}: {expected_word} against {want:032x}")
        results.check(beat_index == len(beat_words), lambda: f"{name}: {len(beat_words) - beat_index} beats left over")
    results.finish()


def truncate_significand(extended):
    return extended >> vru_model.EXTRA_BITS, extended & ((1 << vru_model.EXTRA_BITS) - 1) != 0


def main():
    parser = argparse.ArgumentParser(description="Erfurt-VRU reference model tests")
    parser.add_argument("--pairs", type=int, default=200000, help="random operand pairs (default 200000)")
    parser.add_argument("--commands", type=int, default=150, help="random commands per lane count (default 150)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    parser.add_argument("--fault-truncate", action="store_true",
                        help="round by truncation in the model, to show that the checks catch a rounding fault; "
                             "the run must then fail")
    arguments = parser.parse_args()

    if arguments.fault_truncate:
        print("injecting truncation in place of round to nearest even", flush=True)
        vru_model.round_significand = truncate_significand

    start = time.monotonic()
    rng = random.Random(arguments.seed)
    results = Results()
    outputs = []
    groups = (
        lambda: check_special_operands(results),
        lambda: outputs.extend(check_random_pairs(results, arguments.pairs, rng)),
        lambda: check_adder_outputs(results, outputs, rng),
        lambda: check_tree_shape(results),
        lambda: check_reduction_orders(results, rng, arguments.commands),
        lambda: check_hand_reductions(results),
        lambda: check_vector_files(results),
    )

    # Count a check that crashes as a failure and go on
    for group in groups:
        try:
            group()
        except Exception as error:
            results.check(False, lambda: f"{type(error).__name__}: {error}")
            results.finish()

    print(f"run time {time.monotonic() - start:.1f} s")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
