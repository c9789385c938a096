# =============================================================================
# staircase.py : staircase encoder and binary symmetric channel
# =============================================================================

import numpy as np

import bch


def zero_block():
    return np.zeros((bch.ROWS, bch.COLUMNS), dtype=np.uint8)


def encode_block(previous, payload):
    # Codeword i takes column i of the previous block as its column part.
    return bch.encode_rows(previous.T, payload)


def block_syndromes(previous, block):
    return bch.syndromes(previous.T, block)


def binary_symmetric_channel(block, error_rate, rng):
    errors = (rng.random(block.shape) < error_rate).astype(np.uint8)
    return block ^ errors


def lane_words(block):
    # Word w holds row w/2, bit b is column 64*(w%2) + b.
    weights = 1 << np.arange(64, dtype=np.uint64)
    halves = block.reshape(2 * bch.ROWS, 64).astype(np.uint64)
    return [int(word) for word in halves @ weights]


# -----------------------------------------------------------------------------
# Encoded stream of one lane
# -----------------------------------------------------------------------------
class Stream:
    # Payload and channel draw from separate generators, so the sent blocks of
    # a seed do not depend on the error rate.

    def __init__(self, seed, error_rate):
        payload_seed, channel_seed = np.random.SeedSequence(seed).spawn(2)
        self.payload_rng = np.random.default_rng(payload_seed)
        self.channel_rng = np.random.default_rng(channel_seed)
        self.error_rate = error_rate
        self.previous = zero_block()

    def next_block(self):
        payload = self.payload_rng.integers(0, 2, (bch.ROWS, bch.PAYLOAD_COLUMNS), dtype=np.uint8)
        sent = encode_block(self.previous, payload)
        self.previous = sent
        received = binary_symmetric_channel(sent, self.error_rate, self.channel_rng)
        return sent, received
