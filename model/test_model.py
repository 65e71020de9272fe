import sys

import numpy as np

import kpc_model as kpc
import make_cases

failures = []


def check(name, condition):
    if not condition:
        failures.append(name)
        print(f"FAIL {name}")


def reference_point(layer, coords, features):
    results = [0] * kpc.OUTPUTS
    for t in range(kpc.TILES):
        partials = [0] * kpc.OUTPUTS
        for k in range(kpc.KERNEL_POINTS):
            kx, ky, kz = (int(v) for v in layer.kpoints[k])
            for c in range(kpc.LOCAL_CHANNELS):
                acc = 0
                for n in range(kpc.NEIGHBORS):
                    dx, dy, dz = (int(v) for v in coords[n])
                    d2 = (dx - kx) ** 2 + (dy - ky) ** 2 + (dz - kz) ** 2
                    index = min(d2 >> layer.corr_shift, 63)
                    acc += int(layer.table[index]) * int(features[n][8 * t + c])
                rounding = 1 << (layer.req_shift - 1) if layer.req_shift > 0 else 0
                q = max(-128, min(127, (acc + rounding) >> layer.req_shift))
                for o in range(kpc.OUTPUTS):
                    partials[o] += q * int(layer.weights[t][k][c][o])
        for o in range(kpc.OUTPUTS):
            results[o] += partials[o]
    return results


def check_arithmetic():
    cases = [(3, 1, 2), (-3, 1, -1), (-5, 1, -2), (5, 2, 1), (6, 2, 2), (-6, 2, -1), (-7, 2, -2),
             (255, 1, 127), (-257, 1, -128), (1000, 0, 127), (-1000, 0, -128), (-1044480, 31, 0)]
    for acc, shift, expected in cases:
        got = int(kpc.requantize(np.array([acc]), shift)[0])
        check(f"requantize({acc}, {shift}) = {got}, expected {expected}", got == expected)

    kpoints = np.array([[-32768, -32768, -32768]])
    table = np.arange(64)
    distances = [((32767, 32767, 32767), 0, 63), ((32767, -32512, -32512), 0, 63), ((32767, -32512, -32512), 27, 32),
                 ((32767, 32767, -32256), 31, 4), ((-32763, -32768, -32768), 0, 25), ((-32763, -32768, -32768), 63, 0)]
    for coords, shift, expected in distances:
        got = int(kpc.correlation(np.array([coords]), kpoints, table, shift)[0, 0])
        check(f"index of {coords} with s_c = {shift} is {got}, expected {expected}", got == expected)


def check_packing():
    coords = np.zeros((kpc.NEIGHBORS, 3), np.int64)
    coords[0] = (1, -2, 3)
    features = np.zeros((kpc.NEIGHBORS, kpc.CHANNELS), np.int64)
    features[1, 17] = -1
    beats = kpc.pack_point(coords, features)
    check("point beat count", len(beats) == kpc.POINT_BEATS)
    check("coordinate beat", beats[0] == 0x0003FFFE0001)
    check("feature beat", beats[7] == 0xFF << 8)

    weights = np.zeros((kpc.TILES, kpc.KERNEL_POINTS, kpc.LOCAL_CHANNELS, kpc.OUTPUTS), np.int64)
    weights[1, 2, 3, 20] = 7
    beats = kpc.pack_weights(weights)
    check("weight beat count", len(beats) == kpc.WEIGHT_BEATS)
    check("weight beat", beats[279] == 7 << 32 and sum(beats) == 7 << 32)

    results = np.zeros(kpc.OUTPUTS, np.int64)
    results[10] = -1
    beats = kpc.pack_results(results)
    check("result beat", beats == [0, 0xFFFFFFFF << 64, 0, 0])

    layer = make_cases.random_layer(np.random.default_rng(1))
    layer.kpoints[0] = (-1, 2, -3)
    writes = kpc.register_writes(layer, 5)
    check("register write count", len(writes) == 49)
    check("kernel point writes", writes[:2] == [(0x0100, 0x0002FFFF), (0x0101, 0x0000FFFD)])
    check("table write", writes[30] == (0x0200, 0xEFF4FAFF))
    check("shift and count writes", writes[46:] == [(0x0004, 18), (0x0005, 10), (0x0003, 5)])


def check_points():
    cases = {builder.__name__: builder() for builder in make_cases.CASE_BUILDERS}
    picks = [("basic", 0), ("layer_b", 1), ("one_channel", 2), ("sparse", 0), ("sparse", 2), ("shift_max", 0)]
    picks += [("extremes", point) for point in range(4)]
    picks += [("requant_edges", 0), ("requant_edges", 31), ("wide_range", 1)]
    for name, point in picks:
        case = cases[name]
        coords, features = kpc.unpack_point(kpc.pack_point(case.coords[point], case.features[point]))
        weights = kpc.unpack_weights(kpc.pack_weights(case.layer.weights))
        unpacked = kpc.Layer(case.layer.kpoints, case.layer.table, case.layer.corr_shift, case.layer.req_shift, weights)
        expected = reference_point(unpacked, coords, features)
        model = kpc.run_point(case.layer, case.coords[point], case.features[point]).results
        packed = kpc.unpack_results(kpc.pack_results(model))
        check(f"{name} point {point} against the loop version", list(packed) == expected)
    for text in make_cases.check_cases(cases.values()):
        check(text, False)
    return cases


def check_files(cases):
    for name, case in cases.items():
        folder = make_cases.CASES_DIR / name
        for file_name, text in make_cases.case_files(case).items():
            path = folder / file_name
            check(f"{path} matches the model", path.is_file() and path.read_text() == text)
    path = make_cases.CASES_DIR / "README.rst"
    check(f"{path} matches the model", path.is_file() and path.read_text() == make_cases.readme(list(cases.values())))


def main():
    check_arithmetic()
    check_packing()
    cases = check_points()
    check_files(cases)
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
