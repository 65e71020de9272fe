import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import kpc_model as kpc

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

COORD_RANGE = 2000
TYPICAL_CORR_SHIFT = 18
TYPICAL_REQ_SHIFT = 10
MIN16 = -32768
MAX16 = 32767


@dataclass
class Case:
    name: str
    purpose: str
    layer: kpc.Layer
    coords: np.ndarray
    features: np.ndarray
    upper_bits: bool = False
    check: object = None


def linear_table():
    table = np.zeros(kpc.TABLE_ENTRIES, np.int64)
    entry = np.arange(48)
    table[:48] = (255 * (48 - entry) + 24) // 48
    return table


def random_layer(rng, corr_shift=TYPICAL_CORR_SHIFT, req_shift=TYPICAL_REQ_SHIFT):
    kpoints = rng.integers(-COORD_RANGE, COORD_RANGE + 1, (kpc.KERNEL_POINTS, 3))
    weights = rng.integers(-128, 128, (kpc.TILES, kpc.KERNEL_POINTS, kpc.LOCAL_CHANNELS, kpc.OUTPUTS))
    return kpc.Layer(kpoints, linear_table(), corr_shift, req_shift, weights)


def random_points(rng, count):
    coords = rng.integers(-COORD_RANGE, COORD_RANGE + 1, (count, kpc.NEIGHBORS, 3))
    features = rng.integers(-128, 128, (count, kpc.NEIGHBORS, kpc.CHANNELS))
    return coords, features


# cases

def basic():
    rng = np.random.default_rng(101)
    layer = random_layer(rng)
    return Case("basic", "Random features and weights on a typical layer.", layer, *random_points(rng, 4))


def workload():
    rng = np.random.default_rng(102)
    layer = random_layer(rng)
    return Case("workload", "Sustained-throughput run with random data.", layer, *random_points(rng, 24))


def layer_pair():
    rng = np.random.default_rng(103)
    coords, features = random_points(rng, 4)
    first = random_layer(rng)
    second = random_layer(rng, TYPICAL_CORR_SHIFT - 1, TYPICAL_REQ_SHIFT - 1)
    second.kpoints = first.kpoints
    return coords, features, first, second


def layer_a():
    coords, features, first, _ = layer_pair()
    return Case("layer_a", "First layer of a pair that shares one stream.", first, coords, features)


def layer_b():
    coords, features, _, second = layer_pair()
    purpose = "Second layer over the stream of layer_a, with its own weights and shifts, run after layer_a."
    return Case("layer_b", purpose, second, coords, features)


def one_channel():
    rng = np.random.default_rng(104)
    layer = random_layer(rng)
    keep = np.zeros(kpc.OUTPUTS, bool)
    keep[13] = True
    layer.weights = np.where(keep, layer.weights, 0)
    purpose = "Weights are zero except for output channel 13 of every tile, so any channel mix-up in the drain or reduction fails."
    return Case("one_channel", purpose, layer, *random_points(rng, 4))


def extremes():
    rng = np.random.default_rng(105)
    corners = np.array([MIN16, MAX16])

    kpoints = rng.choice(corners, (kpc.KERNEL_POINTS, 3))
    kpoints[0] = (MIN16, MIN16, MIN16)

    # entries 0 and 63 are both full scale so that corner points drive the accumulators to their limits
    table = 255 - 4 * np.arange(kpc.TABLE_ENTRIES)
    table[kpc.MAX_INDEX] = 255

    weights = np.zeros((kpc.TILES, kpc.KERNEL_POINTS, kpc.LOCAL_CHANNELS, kpc.OUTPUTS), np.int64)
    shape = weights.shape[:3]
    for output in range(kpc.OUTPUTS):
        if output % 4 == 0:
            weights[..., output] = -128
        elif output % 4 == 1:
            weights[..., output] = 127
        elif output % 4 == 2:
            weights[..., output] = rng.choice([-128, 127], shape)
        else:
            weights[..., output] = rng.integers(-128, 128, shape)
    layer = kpc.Layer(kpoints, table, 0, 0, weights)

    coords = rng.choice(corners, (4, kpc.NEIGHBORS, 3))
    features = np.zeros((4, kpc.NEIGHBORS, kpc.CHANNELS), np.int64)
    tile_sign = np.arange(kpc.CHANNELS) // kpc.LOCAL_CHANNELS % 2

    # full-scale accumulators of both signs
    features[0] = np.where(tile_sign, 127, -128)
    features[1] = rng.choice([-128, 127], (kpc.NEIGHBORS, kpc.CHANNELS))
    coords[3] = kpoints[np.arange(kpc.NEIGHBORS) % kpc.KERNEL_POINTS]
    features[3] = np.where(tile_sign, -128, 127)

    # distances just above 2^32 and 2^33 from kernel point 0, cancelled by their features
    coords[2, 0] = (MAX16, MIN16 + 256, MIN16 + 256)
    coords[2, 1] = (MAX16, MAX16, MIN16 + 512)
    coords[2, 2] = (MIN16 + 5, MIN16, MIN16)
    coords[2, 3] = (MIN16, MIN16 + 6, MIN16)
    sign = rng.choice([-1, 1], kpc.CHANNELS)
    features[2, 0] = sign
    features[2, 1] = -sign
    features[2, 2] = sign
    features[2, 3] = -sign

    purpose = ("Coordinates at the INT16 limits with the correlation shift at 0, distances up to the 34-bit maximum "
               "and just above 2^32 and 2^33, accumulators and partials near their limits, and the requantize "
               "shift at 0 so that q saturates both ways.")
    return Case("extremes", purpose, layer, coords, features)


def sparse():
    rng = np.random.default_rng(106)
    layer = random_layer(rng)
    coords, features = random_points(rng, 4)

    # near, far and unused neighbors per point
    mix = [(16, 8, 8), (4, 4, 24), (0, 0, 32), (12, 20, 0)]
    for point, (near, far, unused) in enumerate(mix):
        kind = rng.permutation(np.repeat([0, 1, 2], [near, far, unused]))
        magnitude = rng.integers(20000, MAX16 + 1, (kpc.NEIGHBORS, 3))
        far_coords = magnitude * rng.choice([-1, 1], (kpc.NEIGHBORS, 3))
        unused_coords = rng.integers(MIN16, MAX16 + 1, (kpc.NEIGHBORS, 3))
        coords[point] = np.where((kind == 1)[:, None], far_coords, coords[point])
        coords[point] = np.where((kind == 2)[:, None], unused_coords, coords[point])
        features[point] = np.where((kind == 2)[:, None], 0, features[point])

    purpose = ("Unused neighbor slots (zero features) and neighbors beyond the kernel extent (index 63, weight 0), "
               "including a point with no used slot. Bits 127:48 of every coordinate beat are random.")
    return Case("sparse", purpose, layer, coords, features, upper_bits=True)


def shift_max():
    rng = np.random.default_rng(107)
    layer = random_layer(rng, 63, 31)
    purpose = "Largest shifts (s_c = 63, s_q = 31). Every index is 0 and every q is 0."
    return Case("shift_max", purpose, layer, *random_points(rng, 2))


def requant_targets():
    edges = [127 - 2**b for b in range(7)] + [-128 + 2**b for b in range(7)]
    targets = [2 * v + 1 for v in edges] + [2 * v for v in edges]
    return np.array(targets + [255, 256, -257, -258])


def check_requant_edges(case):
    targets = sorted(requant_targets())
    acc = np.array([point.acc for point in evaluate(case)])
    failures = []
    for k in range(kpc.KERNEL_POINTS):
        for i in range(kpc.CHANNELS):
            if sorted(acc[:, k, i]) != targets:
                failures.append(f"acc[{k}][{i}] misses requantize targets")
    return failures


def requant_edges():
    rng = np.random.default_rng(108)
    targets = requant_targets()
    count = len(targets)

    # T[0] = 1 on a kernel point, T[1] = 2 one unit away, so two neighbors set any accumulator from -384 to 381
    table = np.zeros(kpc.TABLE_ENTRIES, np.int64)
    table[0] = 1
    table[1] = 2
    kpoints = rng.integers(-COORD_RANGE, COORD_RANGE + 1, (kpc.KERNEL_POINTS, 3))
    weights = rng.integers(-128, 128, (kpc.TILES, kpc.KERNEL_POINTS, kpc.LOCAL_CHANNELS, kpc.OUTPUTS))
    layer = kpc.Layer(kpoints, table, 0, 1, weights)

    steps = np.concatenate([np.eye(3, dtype=np.int64), -np.eye(3, dtype=np.int64)])
    order = np.array([rng.permutation(count) for _ in range(kpc.KERNEL_POINTS * kpc.CHANNELS)])
    order = order.reshape(kpc.KERNEL_POINTS, kpc.CHANNELS, count)
    coords = rng.integers(-COORD_RANGE, COORD_RANGE + 1, (count, kpc.NEIGHBORS, 3))
    features = rng.integers(-128, 128, (count, kpc.NEIGHBORS, kpc.CHANNELS))
    for point in range(count):
        goal = targets[order[:, :, point]]
        low = np.maximum(-128, -((127 - goal) // 2))
        high = np.minimum(127, (goal + 128) // 2)
        double = low + (rng.random(goal.shape) * (high - low + 1)).astype(np.int64)
        single = goal - 2 * double
        slots = rng.permutation(kpc.NEIGHBORS)
        on_point = slots[:kpc.KERNEL_POINTS]
        beside = slots[kpc.KERNEL_POINTS:2 * kpc.KERNEL_POINTS]
        coords[point, on_point] = kpoints
        coords[point, beside] = kpoints + steps[rng.integers(0, len(steps), kpc.KERNEL_POINTS)]
        features[point, on_point] = single
        features[point, beside] = double

    purpose = ("Every accumulator of every tile meets each of 32 values at the requantize edges once (s_q = 1): "
               "2v and 2v + 1 for v = 127 - 2^b and -128 + 2^b (b = 0 to 6), and 255, 256, -257, -258. "
               "Neighbors sit on a kernel point or one unit from it, and the table holds 1 and 2 in entries 0 and 1.")
    return Case("requant_edges", purpose, layer, coords, features, check=check_requant_edges)


def check_wide_range(case):
    coords = case.coords[:, :, None, :].astype(np.int64)
    delta = np.abs(coords - case.layer.kpoints[None, None, :, :]).reshape(-1, kpc.KERNEL_POINTS, 3)
    d2 = np.sum(delta * delta, axis=2)
    inside = (d2 >> case.layer.corr_shift) < kpc.MAX_INDEX
    failures = []
    for k in range(kpc.KERNEL_POINTS):
        for axis in range(3):
            far = delta[:, k, axis] >= 1 << 15
            far_inside = far & inside[:, k]
            if not far.any() or 2 * far_inside.sum() < far.sum():
                failures.append(f"kernel point {k} axis {axis}: {far_inside.sum()} of {far.sum()} differences "
                                "of 32768 or more index the table below 63")
            for bit in range(16):
                if not np.any((delta[:, k, axis] >> bit & 1).astype(bool) & inside[:, k]):
                    failures.append(f"kernel point {k} axis {axis}: difference bit {bit} is never set below index 63")
    return failures


def wide_range():
    rng = np.random.default_rng(109)

    # kernel coordinates keep clear of 0 so that every axis sees differences beyond 32767
    kpoints = rng.integers(12000, MAX16 + 1, (kpc.KERNEL_POINTS, 3)) * rng.choice([-1, 1], (kpc.KERNEL_POINTS, 3))
    table = rng.choice(256, kpc.TABLE_ENTRIES, replace=False)
    weights = rng.integers(-128, 128, (kpc.TILES, kpc.KERNEL_POINTS, kpc.LOCAL_CHANNELS, kpc.OUTPUTS))
    layer = kpc.Layer(kpoints, table, 27, 11, weights)
    coords = rng.integers(MIN16, MAX16 + 1, (4, kpc.NEIGHBORS, 3))
    features = rng.integers(-128, 128, (4, kpc.NEIGHBORS, kpc.CHANNELS))
    purpose = ("Coordinates and kernel points over the whole INT16 range with s_c = 27 and 64 distinct table entries, "
               "so differences of 32768 and more on every axis of every kernel point still index the table below 63.")
    return Case("wide_range", purpose, layer, coords, features, check=check_wide_range)


CASE_BUILDERS = [basic, workload, layer_a, layer_b, one_channel, extremes, sparse, shift_max, requant_edges, wide_range]


# files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def evaluate(case):
    return [kpc.run_point(case.layer, case.coords[point], case.features[point]) for point in range(len(case.coords))]


def case_files(case):
    count = len(case.coords)
    points = evaluate(case)
    stream = [beat for point in range(count) for beat in kpc.pack_point(case.coords[point], case.features[point])]
    if case.upper_bits:
        rng = np.random.default_rng(len(stream))
        for beat in range(0, len(stream), 1 + kpc.FEATURE_BEATS):
            stream[beat] |= int.from_bytes(rng.bytes(10), "little") << 48
    results = [beat for point in points for beat in kpc.pack_results(point.results)]
    writes = [address << 32 | data for address, data in kpc.register_writes(case.layer, count)]
    return {
        "count.hex": hex_lines([count], 1),
        "regs.hex": hex_lines(writes, 12),
        "weights.hex": hex_lines(kpc.pack_weights(case.layer.weights), 32),
        "stream.hex": hex_lines(stream, 32),
        "results.hex": hex_lines(results, 64),
    }


def statistics(case):
    points = evaluate(case)
    shifted = np.array([point.shifted for point in points])
    return {
        "points": len(points),
        "high": float(np.mean(shifted > 127)),
        "low": float(np.mean(shifted < -128)),
        "acc": int(max(np.abs(point.acc).max() for point in points)),
        "partial": int(max(np.abs(point.partials).max() for point in points)),
    }


def readme(cases):
    lines = [
        ".. generated by model/make_cases.py",
        "",
        "==========",
        "Test cases",
        "==========",
        "",
        "Each folder holds the inputs and expected results of one testbench run. The folders and this",
        "file are generated by ``python3 model/make_cases.py`` from the bit-exact model in",
        "``model/kpc_model.py`` with fixed seeds, so they must not be edited by hand. The files are read",
        "with ``$readmemh`` and hold one value per line.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - lines",
        "     - content",
        "   * - ``count.hex``",
        "     - 1",
        "     - number of points N",
        "   * - ``regs.hex``",
        "     - 49",
        "     - register writes applied before the run, 4 hex digits of address then 8 of data:",
        "       ``KPOINT_XY[k]`` and ``KPOINT_Z[k]`` for k = 0 to 14, ``TABLE[0]`` to ``TABLE[15]``,",
        "       ``CORR_SHIFT``, ``REQ_SHIFT``, ``POINT_COUNT``",
        "   * - ``weights.hex``",
        "     - 1920",
        "     - weight beats in load order, 128 bits each",
        "   * - ``stream.hex``",
        "     - 160 N",
        "     - neighbor beats in stream order, 128 bits each",
        "   * - ``results.hex``",
        "     - 4 N",
        "     - expected result beats in order, 256 bits each",
        "",
        "Cases",
        "=====",
        "",
        "The random cases draw coordinates and kernel points from -2000 to 2000 and use a table that",
        "falls linearly from 255 at entry 0 to 0 at entry 48 (rounded half up). A correlation shift of 18",
        "spreads their typical distances over the table, and a requantize shift of 10 saturates a few",
        "percent of the q values.",
        "",
        "``layer_a`` and ``layer_b`` carry the same stream. They are meant to run in that order in one",
        "simulation, so the second weight set is loaded over the first.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - N",
        "     - purpose",
    ]
    for case in cases:
        lines += [f"   * - ``{case.name}``", f"     - {len(case.coords)}", f"     - {case.purpose}"]

    lines += [
        "",
        "Coverage",
        "========",
        "",
        "These figures are printed by the run of the generator that wrote the folders. A value of q is saturated when the shifted",
        "accumulator lies outside -128 to 127. The accumulator limit is 2^20 = 1048576 and the partial",
        "sum limit is 2^21 = 2097152.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - s_c",
        "     - s_q",
        "     - saturated at 127",
        "     - saturated at -128",
        "     - largest abs(acc)",
        "     - largest abs(partial)",
    ]
    for case in cases:
        stats = statistics(case)
        lines += [
            f"   * - ``{case.name}``",
            f"     - {case.layer.corr_shift}",
            f"     - {case.layer.req_shift}",
            f"     - {100 * stats['high']:.1f} %",
            f"     - {100 * stats['low']:.1f} %",
            f"     - {stats['acc']}",
            f"     - {stats['partial']}",
        ]
    return "\n".join(lines) + "\n"


def check_cases(cases):
    failures = []
    for case in cases:
        if case.check is not None:
            failures += [f"{case.name}: {text}" for text in case.check(case)]
    return failures


def main():
    cases = [builder() for builder in CASE_BUILDERS]
    failures = check_cases(cases)
    for text in failures:
        print(f"FAIL {text}")
    if failures:
        return 1
    for case in cases:
        folder = CASES_DIR / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case_files(case).items():
            (folder / name).write_text(text)
        stats = statistics(case)
        print(f"{case.name:14s} N={stats['points']:<3d} s_c={case.layer.corr_shift:<3d} s_q={case.layer.req_shift:<3d}"
              f" q>127 {100 * stats['high']:5.1f} %  q<-128 {100 * stats['low']:5.1f} %"
              f"  max|acc| {stats['acc']:8d} ({100 * stats['acc'] / 2**20:5.1f} %)"
              f"  max|partial| {stats['partial']:8d} ({100 * stats['partial'] / 2**21:5.1f} %)")
    (CASES_DIR / "README.rst").write_text(readme(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
