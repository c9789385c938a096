#!/usr/bin/env python3
# =============================================================================
# run_load.py : staircase decode load and residual errors of one lane
# =============================================================================

import os

os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import argparse
import sys
import time

import numpy as np

import bch
from decoder import WindowedDecoder, PASS_LIMIT, WINDOW_BLOCKS, WORDS_PER_BLOCK
from staircase import Stream


class Figure:
    def __init__(self):
        self.total = 0
        self.count = 0
        self.largest = 0

    def add(self, value):
        self.total += value
        self.count += 1
        self.largest = max(self.largest, value)

    def mean(self):
        return self.total / self.count if self.count else 0.0


def main():
    parser = argparse.ArgumentParser(description="Decode a random staircase stream and report the decode load.")
    parser.add_argument("--blocks", type=int, default=10000, help="blocks that leave the decoder and are compared")
    parser.add_argument("--error-rate", type=float, default=1e-3, help="raw bit error rate of the channel")
    parser.add_argument("--seed", type=int, default=1, help="seed of payload and channel")
    parser.add_argument("--decoders", type=int, default=0, help="decode slots per block period = DECODERS x 256 (0: unlimited)")
    parser.add_argument("--check", action="store_true", help="compare every bank with the corrected data at each rotation")
    arguments = parser.parse_args()

    start = time.monotonic()
    stream = Stream(arguments.seed, arguments.error_rate)
    decoder = WindowedDecoder(arguments.decoders, arguments.check)
    sent_blocks = {}

    channel_errors = 0
    residual_payload = 0
    residual_bits = 0
    residual_unflagged = 0
    rows_flagged = 0
    uncorrectable = 0
    failed = 0
    exhausted = 0
    pass_limited = 0
    deferred = 0
    formed = Figure()
    rotation = Figure()
    decodes = Figure()
    passes = Figure()
    block_flips = Figure()
    period_flips = 0
    settled_decodes = 0
    settled_flips = 0

    # main loop
    # The stream runs six blocks longer than the comparison, so the last
    # compared block leaves at the final rotation.
    for _ in range(arguments.blocks + WINDOW_BLOCKS):
        sent, received = stream.next_block()
        channel_errors += int(np.count_nonzero(sent ^ received))
        report = decoder.period(received)
        sent_blocks[report.landing] = sent

        formed.add(report.formed_nonzero)
        rotation.add(report.rotation_nonzero)
        decodes.add(report.decodes)
        passes.add(report.passes)
        failed += report.failed
        exhausted += report.slots_exhausted
        pass_limited += report.pass_limited
        deferred += report.deferred
        flips = max(report.flips_by_block.values(), default=0)
        period_flips = max(period_flips, flips)
        if not report.pass_limited:
            settled_decodes = max(settled_decodes, report.decodes)
            settled_flips = max(settled_flips, flips)

        leaving = report.leaving
        if leaving is None:
            continue
        errors = leaving.data ^ sent_blocks.pop(leaving.sequence)
        residual_payload += int(np.count_nonzero(errors[:, :bch.PAYLOAD_COLUMNS]))
        residual_bits += int(np.count_nonzero(errors))
        residual_unflagged += int(np.count_nonzero(errors[~leaving.row_flags]))
        flagged = int(np.count_nonzero(leaving.row_flags))
        rows_flagged += flagged
        uncorrectable += flagged > 0
        block_flips.add(leaving.flips)

    elapsed = time.monotonic() - start

    # report
    periods = arguments.blocks + WINDOW_BLOCKS
    lines = [
        ("command", "python3 model/run_load.py " + " ".join(sys.argv[1:])),
        ("blocks compared", f"{arguments.blocks} (stream of {periods} blocks)"),
        ("raw error rate", f"{arguments.error_rate:.1e} ({channel_errors / periods:.2f} errored bits per block)"),
        ("decode slots per period", f"{arguments.decoders} x {WORDS_PER_BLOCK}" if arguments.decoders else "unlimited"),
        ("residual payload bit errors", f"{residual_payload}"),
        ("residual bit errors, all columns", f"{residual_bits} ({residual_unflagged} in unflagged rows)"),
        ("rows flagged", f"{rows_flagged}"),
        ("uncorrectable blocks", f"{uncorrectable}"),
        ("nonzero codewords at formation", f"mean {formed.mean():.2f}  max {formed.largest}"),
        ("nonzero codewords at rotation", f"mean {rotation.mean():.2f}  max {rotation.largest}"),
        ("decodes per period", f"mean {decodes.mean():.2f}  max {decodes.largest}"),
        ("failed decodes", f"{failed}"),
        ("passes per period", f"mean {passes.mean():.2f}  max {passes.largest}"),
        ("flips per block", f"mean {block_flips.mean():.2f}  max {block_flips.largest}"),
        ("flips into one block in a period", f"max {period_flips}"),
        ("slots used, largest period", f"{decodes.largest} of {3 * WORDS_PER_BLOCK} (3 decoders), "
                                        f"{4 * WORDS_PER_BLOCK} (4 decoders)"),
        ("periods out of slots", f"{exhausted}"),
        ("periods at the pass limit", f"{pass_limited} (limit {PASS_LIMIT})"),
        ("periods below the pass limit", f"decodes max {settled_decodes}  flips into one block max {settled_flips}"),
        ("codewords left pending", f"{deferred} (summed over periods)"),
        ("bank check", "every rotation" if arguments.check else "off"),
        ("run time", f"{elapsed:.1f} s"),
    ]
    width = max(len(label) for label, _ in lines)
    for label, value in lines:
        print(f"{label:<{width}}  {value}")


if __name__ == "__main__":
    main()
