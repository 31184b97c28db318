#!/usr/bin/env python3
"""Write the imager unit testbench's input and expected-output files."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import check_imaging  # noqa: E402
from bfe import imaging  # noqa: E402

WAVENUMBER = 3072

# name, scene, seed, nu, width, height, bin, shift override, grid, wavenumber
CASES = [
    ("two sources, nu 1", "two sources, 30 dB", 1, 1, 5, 3, 2, None, (-30000, -25000, 12000, 20000), WAVENUMBER),
    ("one source, nu 255", "one source, 60 dB", 2, 255, 4, 4, 7, None, (-20000, -20000, 9000, 11000), WAVENUMBER),
    ("three sources, nu 7", "three sources, 10 dB", 3, 7, 7, 2, 0, None, (30000, -10000, -8000, 15000), WAVENUMBER),
    ("below the floor", "floor", 4, 3, 3, 2, 9, None, (0, 0, 1000, 1000), WAVENUMBER),
    ("single pixel", "rank one", 5, 2, 1, 1, 14, -11, (6000, 3000, 0, 0), WAVENUMBER),
    ("high wavenumber", "two sources, 30 dB", 6, 64, 5, 3, 5, 21, (-32768, -32768, 13107, 21845), 40000),
    ("wide row", "three sources, 10 dB", 7, 3, 9, 4, 11, None, (-32000, -30000, 7000, 15000), WAVENUMBER),
]


def floor_scene(seed, mic_pos):
    """Eigenvalues at, below and under zero around the floor."""
    eigenvalues, table, shift = check_imaging.scene(seed, *check_imaging.SCENES["two sources, 30 dB"],
                                                    mic_pos, WAVENUMBER)
    values = [16, -3, 0, 16, 5, -1000, 16, 9, 1, 2, 3, 16, -16, 0, 15, 14]
    return values, table, shift


def random_bins(seed, count):
    """Bins of random, unphysical data that reach the limits of every format."""
    rng = random.Random(seed)
    mic_pos = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(imaging.NUM_MICS)]
    bins = []
    for index in range(count):
        eigenvalues = []
        for _ in range(imaging.NUM_MICS):
            kind = rng.random()
            if kind < 0.2:
                eigenvalues.append(rng.randint(-2 ** 27, 16))
            elif kind < 0.3:
                eigenvalues.append(2 ** 27 - 1)
            else:
                eigenvalues.append(rng.randint(17, 2 ** rng.randint(5, 27) - 1))
        limit = 2 ** 26 if index % 2 else 2 ** 27 - 1
        table = [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(imaging.NUM_MICS)]
                 for _ in range(imaging.NUM_MICS)]
        ctx = {"bin": rng.randint(0, 14), "shift": rng.randint(-32, 31),
               "nu": rng.choice([1, 2, 255, rng.randint(1, 255)]), "sweeps": 6, "width": rng.randint(1, 6), "height": rng.randint(1, 4),
               "u0": rng.randint(-32768, 32767), "v0": rng.randint(-32768, 32767),
               "du": rng.randint(-32768, 32767), "dv": rng.randint(-32768, 32767),
               "wavenumber": rng.choice([65535, rng.randint(0, 65535)])}
        bins.append((f"random {index}", eigenvalues, table, ctx))
    bins.append(full_scale_bin(rng))
    return mic_pos, bins


def full_scale_bin(rng):
    """A bin whose every projection saturates, so that the lane sums add to the top of their total.

    With wavenumber 0 every phasor is the same, equal eigenvalues give every slot the full factor,
    and equal elements then reach every limit of the coefficient and the projection.
    """
    top = 2 ** 27 - 1
    eigenvalues = [top] * imaging.NUM_MICS
    table = [[(top, top)] * imaging.NUM_MICS for _ in range(imaging.NUM_MICS)]
    ctx = {"bin": 13, "shift": rng.randint(-32, 31), "nu": 1, "sweeps": 6, "width": 3, "height": 2,
           "u0": 0, "v0": 0, "du": 0, "dv": 0, "wavenumber": 0}
    return "full scale", eigenvalues, table, ctx


def scene_bins():
    """Bins of simulated scenes, with the cases above."""
    mic_pos = check_imaging.mic_layout()
    bins = []
    for name, scene_name, seed, nu, width, height, bin_tag, shift, grid, wavenumber in CASES:
        if scene_name == "floor":
            eigenvalues, table, scene_shift = floor_scene(seed, mic_pos)
        else:
            sources, snr_db = check_imaging.SCENES[scene_name]
            eigenvalues, table, scene_shift = check_imaging.scene(seed, sources, snr_db, mic_pos, wavenumber)
        u0, v0, du, dv = grid
        ctx = {"bin": bin_tag, "shift": scene_shift if shift is None else shift, "nu": nu, "sweeps": 6,
               "width": width, "height": height, "u0": u0, "v0": v0, "du": du, "dv": dv,
               "wavenumber": wavenumber}
        bins.append((name, eigenvalues, table, ctx))
    return mic_pos, bins


def pack_ctx(ctx):
    """bin_ctx_t as one packed vector, first field in the top bits."""
    fields = [("bin", 4), ("shift", 6), ("nu", 8), ("sweeps", 4), ("width", 8), ("height", 7),
              ("u0", 16), ("v0", 16), ("du", 16), ("dv", 16), ("wavenumber", 16)]
    value = 0
    for name, bits in fields:
        value = (value << bits) | (ctx[name] & ((1 << bits) - 1))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--bad", action="store_true", help="flip the lowest bit of one expected map word")
    parser.add_argument("--random", type=int, metavar="SEED", help="random bins from this seed instead of scenes")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.random is None:
        mic_pos, bins = scene_bins()
    else:
        mic_pos, bins = random_bins(args.random, 8)
    ctx_lines = []
    eig_lines = []
    vec_lines = []
    expect_lines = []
    for name, eigenvalues, table, ctx in bins:
        width = ctx["width"]
        bin_tag = ctx["bin"]
        words = imaging.bin_map(eigenvalues, table, ctx, mic_pos, 2)
        print(f"case {len(ctx_lines)}: {name}, {width}x{ctx['height']} pixels, nu {ctx['nu']}, shift {ctx['shift']}")

        ctx_lines.append(f"{pack_ctx(ctx):030x}")
        eig_lines.extend(f"{value & 0xFFFFFFF:07x}" for value in eigenvalues)
        for slot in range(imaging.NUM_MICS):
            for mic in range(imaging.NUM_MICS):
                re, im = table[mic][slot]
                vec_lines.append(f"{re & 0xFFFFFFFF:08x}{im & 0xFFFFFFFF:08x}")
        for index, word in enumerate(words):
            x = index % width
            y = index // width
            user = (bin_tag << 1) | (x == 0 and y == 0)
            last = x == width - 1
            expect_lines.append(f"{(user << 33) | (last << 32) | word:010x}")

    if args.bad:
        expect_lines[len(expect_lines) // 2] = f"{int(expect_lines[len(expect_lines) // 2], 16) ^ 1:010x}"
        print("flipped one expected word on request")

    files = {
        "imager_ctx.hex": ctx_lines,
        "imager_eig.hex": eig_lines,
        "imager_vec.hex": vec_lines,
        "imager_expect.hex": expect_lines,
        "imager_mic.hex": [f"{(y & 0xFFFF) << 16 | (x & 0xFFFF):08x}" for x, y in mic_pos],
        "imager_count.hex": [f"{len(ctx_lines):08x}", f"{len(expect_lines):08x}"],
    }
    for file_name, lines in files.items():
        with open(os.path.join(args.out, file_name), "w", encoding="ascii") as handle:
            handle.write("// generated by tests/unit/gen_imager_vectors.py\n")
            handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(ctx_lines)} bins and {len(expect_lines)} map words to {args.out}")


if __name__ == "__main__":
    main()
