# Floralan-CCD bit-exact decoder

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccd_code as code

ITERATIONS = 8
APP_LIMIT = 63
MAG_LIMIT = 31


def clamp_llr(llr):
    llr = np.asarray(llr, dtype=np.int16)
    if llr.min(initial=0) < -16 or llr.max(initial=0) > 15:
        raise ValueError("LLR outside the 5-bit range")
    return np.maximum(llr, -15)


def combine(llr_a=None, llr_b=None):
    if llr_a is None and llr_b is None:
        raise ValueError("combine needs at least one copy")
    total = 0
    for llr in (llr_a, llr_b):
        if llr is not None:
            total = total + clamp_llr(llr)
    return np.asarray(total, dtype=np.int16)


def count(stats, name, mask):
    if stats is not None:
        stats[name] = stats.get(name, 0) + int(np.count_nonzero(mask))


def saturate(value, stats=None, name=None):
    if name is not None:
        count(stats, name, np.abs(value) > APP_LIMIT)
    return np.clip(value, -APP_LIMIT, APP_LIMIT)


class Record:
    def __init__(self, lanes_shape):
        self.min1 = np.full(lanes_shape, MAG_LIMIT, dtype=np.int16)
        self.min2 = np.full(lanes_shape, MAG_LIMIT, dtype=np.int16)
        self.pos = np.zeros(lanes_shape, dtype=np.int16)
        self.sign = np.zeros(lanes_shape + (code.POSITIONS,), dtype=bool)

    def update(self, position, magnitude, sign):
        lower = magnitude < self.min1
        second = ~lower & (magnitude < self.min2)
        self.min2 = np.where(lower, self.min1, np.where(second, magnitude, self.min2))
        self.min1 = np.where(lower, magnitude, self.min1)
        self.pos = np.where(lower, position, self.pos)
        self.sign[..., position] = sign

    def message(self, position, offset):
        chosen = np.where(self.pos == position, self.min2, self.min1)
        magnitude = np.maximum(chosen - offset, 0)
        negative = np.logical_xor.reduce(self.sign, axis=-1) ^ self.sign[..., position]
        return np.where(negative, -magnitude, magnitude).astype(np.int16)

    def pack(self):
        weights = 1 << np.arange(code.POSITIONS, dtype=np.int64)
        signs = (self.sign.astype(np.int64) * weights).sum(axis=-1)
        return (self.min1.astype(np.int64) | (self.min2.astype(np.int64) << 5)
                | (self.pos.astype(np.int64) << 10) | (signs << 14))


def decode(channel, offset, table, iterations=ITERATIONS, stats=None):
    channel = np.asarray(channel, dtype=np.int16)
    single = channel.ndim == 1
    channel = channel.reshape(-1, code.N)
    if not 0 <= offset <= 7:
        raise ValueError("offset must be 0..7")
    if channel.min() < -APP_LIMIT or channel.max() > APP_LIMIT:
        raise ValueError("channel value outside the APP range")

    batch = channel.shape[0]
    lanes = (batch, code.Z)
    app = channel.reshape(batch, code.COLUMNS, code.Z).copy()
    records = [None] * code.LAYERS
    parity = np.zeros(batch, dtype=bool)
    changed = np.zeros(batch, dtype=bool)

    for iteration in range(iterations):
        last = iteration == iterations - 1
        for layer in range(code.LAYERS):
            new = Record(lanes)
            held = []

            # read, subtract the old message and search the minima
            for position, (column, shift) in enumerate(table[layer]):
                value = np.roll(app[:, column, :], -shift, axis=1)
                if iteration == 0:
                    old = 0
                else:
                    old = records[layer].message(position, offset)
                q = saturate(value - old, stats, "q_saturated")
                magnitude = np.minimum(np.abs(q), MAG_LIMIT)
                count(stats, "magnitude_limited", np.abs(q) > MAG_LIMIT)
                new.update(position, magnitude, q < 0)
                held.append((q, value < 0))

            # add the new messages and write back
            layer_parity = np.zeros(lanes, dtype=bool)
            for position, (column, shift) in enumerate(table[layer]):
                q, read_negative = held[position]
                updated = saturate(q + new.message(position, offset), stats, "app_saturated")
                app[:, column, :] = np.roll(updated, shift, axis=1)
                if last:
                    layer_parity ^= updated < 0
                    changed |= ((updated < 0) != read_negative).any(axis=1)
            if last:
                parity |= layer_parity.any(axis=1)
            records[layer] = new

    bits = (app[:, :code.INFO_COLUMNS, :] < 0).reshape(batch, code.K).astype(np.uint8)
    ok = ~parity & ~changed
    final = app.reshape(batch, code.N)
    if single:
        return bits[0], bool(ok[0]), final[0]
    return bits, ok, final


def output_words(bits):
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 32)
    weights = np.uint64(1) << np.arange(32, dtype=np.uint64)
    return [int(w) for w in (bits * weights).sum(axis=1)]


def main():
    shift = code.load_base_matrix()
    table = code.load_rom()
    rng = np.random.RandomState(1)
    info = rng.randint(0, 2, code.K).astype(np.uint8)
    codeword = code.encode(info, shift)
    llr = np.where(codeword == 0, 8, -8)
    stats = {}
    bits, ok, _ = decode(combine(llr), 1, table, stats=stats)
    print(f"noise-free codeword: ok = {int(ok)}, bit errors = {int(np.count_nonzero(bits != info))}, {stats}")


if __name__ == "__main__":
    main()
