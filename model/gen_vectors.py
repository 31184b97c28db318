# Testbench vector generator

import argparse
import os
import sys

import numpy as np

import scenes
from bfe import block
from bfe import eigen

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SMALL_MAP = {"width": 6, "height": 4, "origin": (-20000, -12000), "step": (8000, 8000)}
WIDE_MAP = {"width": 8, "height": 5, "origin": (-21000, -16000), "step": (6000, 8000)}


def wavenumbers(bins):
    return {bin: 6000 + 700 * bin for bin in bins}


def hold_writes(mic_pos, bins, snapshots, sweeps, nu, grid, wavenumber=None):
    return scenes.configuration(mic_pos, wavenumber or wavenumbers(bins), snapshots=snapshots, sweeps=sweeps,
                                nu=nu, width=grid["width"], height=grid["height"], origin=grid["origin"],
                                step=grid["step"])


def tagged(bin, snapshots):
    return [(bin, word) for word in scenes.words(snapshots)]


# Cases whose spectra all arrive under HOLD
def simple_case(writes, spectra):
    _, results = block.simulate(writes, spectra)
    return {"writes": writes, "spectra": spectra, "results": results}


def random_hermitian(rng, mic_pos):
    writes = hold_writes(mic_pos, [0, 7], 16, 4, 2, SMALL_MAP)
    spectra = tagged(0, scenes.random_field(rng, 0.7, 16)) + tagged(7, scenes.random_field(rng, 0.5, 16))
    return simple_case(writes, spectra)


def one_source_40db(rng, mic_pos):
    writes = hold_writes(mic_pos, [4], 32, 6, 1, WIDE_MAP)
    wavenumber = wavenumbers([4])[4]
    spectra = tagged(4, scenes.sources(rng, mic_pos, wavenumber, [(0.2, -0.1)], [0.5], 0.005, 32))
    return simple_case(writes, spectra)


def rank1(rng, mic_pos):
    writes = hold_writes(mic_pos, [1], 4, 4, 1, SMALL_MAP)
    wavenumber = wavenumbers([1])[1]
    spectra = tagged(1, scenes.rank_one(rng, mic_pos, wavenumber, (-0.3, 0.25), 0.99, 4))
    return simple_case(writes, spectra)


def angle_range(rng, mic_pos):
    writes = hold_writes(mic_pos, [9], 16, 5, 2, SMALL_MAP)
    falling = [2.0 ** (-mic / 4) for mic in range(16)]
    spectra = tagged(9, scenes.random_field(rng, 0.9, 16, falling))
    case = simple_case(writes, spectra)
    case["note"] = f"{reversed_pivots(spectra, 5)} of {5 * len(eigen.PROGRAM)} pivots have a_qq < a_pp"
    return case


def reversed_pivots(spectra, sweeps):
    model = block.Block()
    for bin, data in spectra:
        model.spectrum(bin, data)
    bin = model.accumulator.choose(1)
    _, work = eigen.harvest(model.accumulator.harvest(bin))
    count = 0

    def observe(sweep, index, before, after, *extra):
        nonlocal count
        slot_a, slot_b, _ = eigen.PROGRAM[index]
        count += before[eigen.HALF + slot_b][eigen.HALF + slot_b][0] < before[slot_a][slot_a][0]

    eigen.solve(work, sweeps, observe)
    return count


def half_amplitude(rng, mic_pos):
    writes = hold_writes(mic_pos, [3, 4], 16, 3, 2, SMALL_MAP, {3: 8000, 4: 8000})
    snapshots = scenes.sources(rng, mic_pos, 8000, [(0.1, 0.3)], [0.5], 0.005, 16, step=256)
    case = simple_case(writes, tagged(3, snapshots) + tagged(4, scenes.halve(snapshots)))
    full, half = case["results"]
    assert half["shift"] == full["shift"] + 2
    assert all(a - b == 2 * 2**16 for a, b in zip(full["map"], half["map"]))
    return case


def sparse_bins(rng, mic_pos):
    writes = hold_writes(mic_pos, [2, 5, 9, 12], 8, 3, 1, SMALL_MAP)
    spectra = []
    for bin, count in ((2, 8), (5, 7), (9, 8), (12, 8)):
        spectra += tagged(bin, scenes.random_field(rng, 0.6, count))
    case = simple_case(writes, spectra)
    assert [result["bin"] for result in case["results"]] == [2, 9, 12]
    case["note"] = "bin 5 holds 7 of the 8 snapshots and is skipped"
    return case


def nu_mid_bin(rng, mic_pos):
    writes = hold_writes(mic_pos, [0, 1, 2], 8, 3, 1, SMALL_MAP)
    spectra = []
    for bin in (0, 1, 2):
        wavenumber = wavenumbers([bin])[bin]
        spectra += tagged(bin, scenes.sources(rng, mic_pos, wavenumber, [(0.15, -0.2)], [0.5], 0.005, 8))
    return simple_case(writes, spectra)


def sustained(rng, mic_pos):
    grid = {"width": 16, "height": 8, "origin": (-24000, -14000), "step": (3200, 4000)}
    bins = list(range(15))
    writes = hold_writes(mic_pos, bins, 4, 1, 1, grid)
    spectra = []
    for bin in bins:
        spectra += tagged(bin, scenes.random_field(rng, 0.6, 4))
    return simple_case(writes, spectra)


CASES = {
    "random_hermitian": random_hermitian,
    "one_source_40db": one_source_40db,
    "rank1": rank1,
    "angle_range": angle_range,
    "half_amplitude": half_amplitude,
    "sparse_bins": sparse_bins,
    "nu_mid_bin": nu_mid_bin,
    "sustained": sustained,
}


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    results = case["results"]
    map_words = [word for result in results for word in result["map"]]
    files = {
        "counts.hex": hex_lines([len(case["writes"]), len(case["spectra"]), len(results), len(map_words)], 8),
        "config.hex": hex_lines([((address & 0xFFF) << 32) | (data & 0xFFFF_FFFF)
                                 for address, data in case["writes"]], 11),
        "spectra.hex": hex_lines([((bin & 0xF) << 36) | data for bin, data in case["spectra"]], 10),
        "expect_eig.hex": hex_lines([value for result in results
                                     for value in [result["bin"], result["shift"]] + result["eigenvalues"]], 8),
        "expect_map.hex": hex_lines(map_words, 8),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return map_words


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    mic_pos = scenes.spiral_positions()

    for name in arguments.cases:
        rng = np.random.default_rng([arguments.seed, list(CASES).index(name)])
        case = CASES[name](rng, mic_pos)
        map_words = write_case(os.path.join(arguments.out, name), case)
        bins = " ".join(str(result["bin"]) for result in case["results"])
        shifts = " ".join(str(result["shift"]) for result in case["results"][:4])
        print(f"{name}: {len(case['writes'])} writes, {len(case['spectra'])} words, bins {bins}, "
              f"shifts {shifts}{' ...' if len(case['results']) > 4 else ''}, {len(map_words)} map words", flush=True)
        if "note" in case:
            print(f"  {case['note']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
