#!/usr/bin/env python3
"""Reference of the (72,64) SEC-DED code on the memory port, with the poison pattern of the outbound encoder."""

import argparse
import random
import sys

NONE = "none"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# Data bit i sits at the i-th code position from 3 to 71 that is not a power of two.
POSITIONS = [code for code in range(3, 72) if code & (code - 1)]
assert len(POSITIONS) == 64

POISON_MASK = 0b00000011


def encode(data, poison=False):
    """Return the eight check bits of a 64-bit word; a poisoned lane has check bits 0 and 1 inverted."""
    hamming = 0
    for i, code in enumerate(POSITIONS):
        if (data >> i) & 1:
            hamming ^= code
    overall = bin(data).count("1") + bin(hamming).count("1")
    check = hamming | ((overall & 1) << 7)
    if poison:
        check ^= POISON_MASK
    return check


def decode(data, check):
    """Return (corrected data, outcome) for a received word and its check bits."""
    expected = encode(data)
    syndrome = (expected ^ check) & 0x7F
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    if parity:
        if syndrome in POSITIONS:
            data ^= 1 << POSITIONS.index(syndrome)
        return data, CORRECTED
    if syndrome:
        return data, UNCORRECTABLE
    return data, NONE


def flip(data, check, bit):
    """Flip code bit `bit` (0 to 63 data, 64 to 71 check bits 0 to 7) of a word."""
    if bit < 64:
        return data ^ (1 << bit), check
    return data, check ^ (1 << (bit - 64))


def self_test(seed, words):
    """Run the built-in checks and return the list of failures."""
    failures = []
    generator = random.Random(seed)
    samples = [0, (1 << 64) - 1, 0x0123456789ABCDEF] + [generator.getrandbits(64) for _ in range(words)]

    for data in samples:
        check = encode(data)
        if decode(data, check) != (data, NONE):
            failures.append(f"clean word {data:016x} not decoded as clean")

        for bit in range(72):
            bad_data, bad_check = flip(data, check, bit)
            if decode(bad_data, bad_check) != (data, CORRECTED):
                failures.append(f"single error at bit {bit} of {data:016x} not corrected")

        for _ in range(64):
            first, second = generator.sample(range(72), 2)
            bad_data, bad_check = flip(*flip(data, check, first), second)
            if decode(bad_data, bad_check)[1] != UNCORRECTABLE:
                failures.append(f"double error at bits {first} and {second} of {data:016x} not flagged")

        if decode(data, encode(data, poison=True))[1] != UNCORRECTABLE:
            failures.append(f"poisoned lane {data:016x} not flagged")

    return failures


def check_vectors(path):
    """Check lines 'data check outcome [corrected]' (hex data and check) and return the list of failures."""
    failures = []
    count = 0
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) not in (3, 4) or fields[2] not in (NONE, CORRECTED, UNCORRECTABLE):
                failures.append(f"{path}:{number}: unparsed line")
                continue
            data = int(fields[0], 16)
            check = int(fields[1], 16)
            result, outcome = decode(data, check)
            if outcome != fields[2]:
                failures.append(f"{path}:{number}: outcome {outcome}, vector says {fields[2]}")
            if len(fields) == 4 and outcome != UNCORRECTABLE and result != int(fields[3], 16):
                failures.append(f"{path}:{number}: data {result:016x}, vector says {fields[3]}")
            count += 1
    if count == 0:
        failures.append(f"{path}: no vectors")
    return failures, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check every single error and random double errors")
    parser.add_argument("--vectors", metavar="FILE", help="check known-answer vectors from FILE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=200)
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.vectors:
        parser.error("nothing to do: give --self-test or --vectors")

    failures = []
    if arguments.self_test:
        failures += self_test(arguments.seed, arguments.words)
    if arguments.vectors:
        vector_failures, count = check_vectors(arguments.vectors)
        failures += vector_failures
        print(f"{count} vectors read from {arguments.vectors}")

    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        print(f"secded: {len(failures)} failures")
        return 1
    print("secded: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
