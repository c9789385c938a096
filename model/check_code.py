#!/usr/bin/env python3
# =============================================================================
# check_code.py : exhaustive check of the component decode rules
# =============================================================================

import os

os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import sys

import numpy as np

import bch
import staircase

POSITIONS = list(range(255)) + [bch.PARITY_POSITION]


def position_syndrome(position):
    if position == bch.PARITY_POSITION:
        return 1 << 16
    return bch.exponent_syndrome(position)


def main():
    failures = []
    syndrome = np.array([position_syndrome(p) for p in POSITIONS], dtype=np.int64)
    uncorrectable = np.array([entry is None for entry in bch.DECODE_TABLE])

    # encoder
    stream = staircase.Stream(1, 0.0)
    previous = staircase.zero_block()
    for _ in range(8):
        sent, _ = stream.next_block()
        if np.any(staircase.block_syndromes(previous, sent)):
            failures.append("an encoded block has a nonzero syndrome")
        previous = sent

    # no error, one and two errors
    if bch.DECODE_TABLE[0] != ():
        failures.append("syndrome 0 is not decoded as no error")
    for a, first in enumerate(POSITIONS):
        if set(bch.DECODE_TABLE[syndrome[a]] or ()) != {first}:
            failures.append(f"one error at position {first} is not corrected")
        for b in range(a + 1, len(POSITIONS)):
            if set(bch.DECODE_TABLE[syndrome[a] ^ syndrome[b]] or ()) != {first, POSITIONS[b]}:
                failures.append(f"two errors at positions {first} and {POSITIONS[b]} are not corrected")

    # three errors are always detected
    triples = 0
    for a in range(len(POSITIONS)):
        for b in range(a + 1, len(POSITIONS)):
            pair = syndrome[a] ^ syndrome[b]
            rest = syndrome[b + 1:] ^ pair
            triples += len(rest)
            missed = np.nonzero(~uncorrectable[rest])[0]
            if len(missed):
                failures.append(f"three errors at positions {POSITIONS[a]}, {POSITIONS[b]} and "
                                f"{POSITIONS[b + 1 + missed[0]]} are not detected")

    for failure in failures[:20]:
        print(failure)
    print(f"single {len(POSITIONS)}, double {len(POSITIONS) * (len(POSITIONS) - 1) // 2}, triple {triples} patterns")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
