import sys
from dataclasses import dataclass

import numpy as np

NEIGHBORS = 32
CHANNELS = 64
KERNEL_POINTS = 15
TILES = 8
LOCAL_CHANNELS = 8
OUTPUTS = 32
TABLE_ENTRIES = 64
MAX_INDEX = 63

FEATURE_BEATS = 4
POINT_BEATS = NEIGHBORS * (1 + FEATURE_BEATS)
WEIGHT_ROWS = 240
WEIGHT_BEATS = TILES * WEIGHT_ROWS
RESULT_BEATS = 4

ACC_BITS = 21
PARTIAL_BITS = 22

POINT_COUNT = 0x0003
CORR_SHIFT = 0x0004
REQ_SHIFT = 0x0005
KPOINT_XY = 0x0100
KPOINT_Z = 0x0101
TABLE = 0x0200


@dataclass
class Layer:
    kpoints: np.ndarray
    table: np.ndarray
    corr_shift: int
    req_shift: int
    weights: np.ndarray


@dataclass
class PointResult:
    acc: np.ndarray
    shifted: np.ndarray
    q: np.ndarray
    partials: np.ndarray
    results: np.ndarray


def fits(values, bits):
    limit = 1 << (bits - 1)
    return bool(np.all((values >= -limit) & (values < limit)))


# datapath

def correlation(coords, kpoints, table, corr_shift):
    delta = coords[:, None, :].astype(np.int64) - kpoints[None, :, :].astype(np.int64)
    d2 = np.sum(delta * delta, axis=2)
    index = np.minimum(d2 >> corr_shift, MAX_INDEX)
    return np.asarray(table, np.int64)[index]


def aggregate(weights, features):
    acc = weights.T @ features.astype(np.int64)
    assert fits(acc, ACC_BITS), "accumulator out of range"
    return acc


def shift_round(acc, req_shift):
    rounding = 1 << (req_shift - 1) if req_shift > 0 else 0
    return (acc + rounding) >> req_shift


def requantize(acc, req_shift):
    return np.clip(shift_round(acc, req_shift), -128, 127)


def matrix(q, weights):
    local = q.reshape(KERNEL_POINTS, TILES, LOCAL_CHANNELS).transpose(1, 0, 2)
    partials = np.einsum("tkc,tkco->to", local, weights.astype(np.int64))
    assert fits(partials, PARTIAL_BITS), "partial sum out of range"
    return partials


def reduce_tiles(partials):
    return partials.sum(axis=0)


def run_point(layer, coords, features):
    correlated = correlation(coords, layer.kpoints, layer.table, layer.corr_shift)
    acc = aggregate(correlated, features)
    shifted = shift_round(acc, layer.req_shift)
    q = np.clip(shifted, -128, 127)
    partials = matrix(q, layer.weights)
    return PointResult(acc, shifted, q, partials, reduce_tiles(partials))


# bus packing

def pack_bytes(values):
    assert fits(np.asarray(values), 8), "byte out of range"
    return int.from_bytes(np.asarray(values, np.int8).tobytes(), "little")


def unpack_bytes(word, count):
    return np.frombuffer(word.to_bytes(count, "little"), np.int8).astype(np.int64)


def pack_point(coords, features):
    assert fits(np.asarray(coords), 16), "coordinate out of range"
    beats = []
    for n in range(NEIGHBORS):
        beats.append(int.from_bytes(np.asarray(coords[n], "<i2").tobytes(), "little"))
        for b in range(FEATURE_BEATS):
            beats.append(pack_bytes(features[n, 16 * b:16 * b + 16]))
    return beats


def unpack_point(beats):
    coords = np.zeros((NEIGHBORS, 3), np.int64)
    features = np.zeros((NEIGHBORS, CHANNELS), np.int64)
    for n in range(NEIGHBORS):
        first = n * (1 + FEATURE_BEATS)
        coordinate_bytes = (beats[first] & ((1 << 48) - 1)).to_bytes(6, "little")
        coords[n] = np.frombuffer(coordinate_bytes, "<i2")
        for b in range(FEATURE_BEATS):
            features[n, 16 * b:16 * b + 16] = unpack_bytes(beats[first + 1 + b], 16)
    return coords, features


def pack_weights(weights):
    rows = np.asarray(weights).reshape(TILES * WEIGHT_ROWS, 16)
    return [pack_bytes(row) for row in rows]


def unpack_weights(beats):
    rows = np.array([unpack_bytes(beat, 16) for beat in beats])
    return rows.reshape(TILES, KERNEL_POINTS, LOCAL_CHANNELS, OUTPUTS)


def pack_results(results):
    values = np.asarray(results, "<i4")
    return [int.from_bytes(values[8 * b:8 * b + 8].tobytes(), "little") for b in range(RESULT_BEATS)]


def unpack_results(beats):
    return np.concatenate([np.frombuffer(beat.to_bytes(32, "little"), "<i4") for beat in beats]).astype(np.int64)


def register_writes(layer, point_count):
    writes = []
    for k in range(KERNEL_POINTS):
        kx, ky, kz = (int(v) & 0xFFFF for v in layer.kpoints[k])
        writes.append((KPOINT_XY + 2 * k, ky << 16 | kx))
        writes.append((KPOINT_Z + 2 * k, kz))
    table = np.asarray(layer.table, np.uint8)
    for m in range(TABLE_ENTRIES // 4):
        writes.append((TABLE + m, int.from_bytes(table[4 * m:4 * m + 4].tobytes(), "little")))
    writes.append((CORR_SHIFT, layer.corr_shift))
    writes.append((REQ_SHIFT, layer.req_shift))
    writes.append((POINT_COUNT, point_count))
    return writes


if __name__ == "__main__":
    import test_model
    sys.exit(test_model.main())
