#!/usr/bin/env python3
# Transform engine unit bench runner

import argparse
import math
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel_model as model  # noqa: E402

KINDS = ["channel", "random13", "random16", "small", "unit"]


def word(point):
    return "%08x" % (((point[0] & 0xFFFF) << 16) | (point[1] & 0xFFFF))


def random_points(rng, low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(256)]


def channel_block(rng, header):
    # Convolve the header cyclically with up to four paths inside 64 samples
    paths = [(rng.randrange(8), complex(math.cos(rng.random() * 6.283), math.sin(rng.random() * 6.283)))]
    while len(paths) < rng.randint(1, 4):
        gain = rng.uniform(0.2, 0.6)
        phase = rng.random() * 6.283
        paths.append((rng.randrange(1, 64), gain * complex(math.cos(phase), math.sin(phase))))
    block = []
    for n in range(256):
        total = sum(gain * complex(*header[(n - delay) % 256]) for delay, gain in paths)
        noise = complex(rng.gauss(0, 16), rng.gauss(0, 16))
        value = total + noise
        block.append((model.sat(round(value.real), 13), model.sat(round(value.imag), 13)))
    return block


def make_vectors(directory, count, seed):
    rng = random.Random(seed)
    header = model.chu_header()
    header_table = model.reciprocal_table(header)
    blocks, tables, estimates, noises = [], [], [], []
    for index in range(count):
        kind = KINDS[index % len(KINDS)]
        if kind == "channel":
            block, table = channel_block(rng, header), header_table
        elif kind == "random13":
            block, table = random_points(rng, -4096, 4095), random_points(rng, -32768, 32767)
        elif kind == "random16":
            block, table = random_points(rng, -32768, 32767), random_points(rng, -32768, 32767)
            table[:4] = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
        elif kind == "small":
            block, table = random_points(rng, -8, 7), header_table
        else:
            block, table = [tuple(point) for point in header], [(rng.randint(-4096, 4095), 0) for _ in range(256)]
        estimate, noise = model.transform(block, table)
        blocks += block
        tables += table
        estimates += estimate
        noises.append(noise)
        print("block %d: %s, noise_sum %d" % (index, kind, noise))

    os.makedirs(directory, exist_ok=True)
    for name, points in (("blocks", blocks), ("tables", tables), ("estimates", estimates)):
        with open(os.path.join(directory, name + ".hex"), "w") as handle:
            handle.write("\n".join(word(point) for point in points) + "\n")
    with open(os.path.join(directory, "noise.hex"), "w") as handle:
        handle.write("\n".join("%08x" % noise for noise in noises) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Build and run the transform engine unit bench")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--blocks", type=int, default=10)
    parser.add_argument("--refuse", type=int, default=30, help="percent of grants refused after block 0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the engine sources")
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        print("FAIL PDK_ROOT is not set")
        return 1
    sram = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    work = os.path.join(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "unit")), "transform_engine")
    vectors = os.path.join(work, "vectors")

    # Write the stimulus and the expected estimates
    print("vectors: %d blocks, seed %d, into %s" % (args.blocks, args.seed, vectors))
    make_vectors(vectors, args.blocks, args.seed)

    sources = [os.path.join(args.rtl, name) for name in ("transform_engine.sv", "butterfly.sv", "twiddle_rom.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in
                ("clock_gate.sv", "sram_512x32.sv", "sram_256x32.sv", "sram_64x64.sv")]
    sources += [os.path.join(ROOT, "tb", "unit", "sg13g2_slgcp_1.sv"),
                os.path.join(ROOT, "tb", "unit", "transform_engine_tb.sv")]

    # Bind the proof's checker, so that its invariants and its one assumption hold in every run
    sources += [os.path.join(ROOT, "tests", "formal", "engine_pacing_check.sv")]
    sources += [os.path.join(sram, name) for name in
                ("RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                 "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    failed = False
    for lanes in args.lanes:
        bench = os.path.join(work, "lanes%d" % lanes)
        print("build lanes %d" % lanes)
        build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-SPECIFYIGN",
                                "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-GLANES=%d" % lanes,
                                os.path.join(ROOT, "tests", "unit", "kit.vlt")] + sources +
                               ["--top-module", "transform_engine_tb", "-Mdir", bench, "-o", "bench"],
                               capture_output=True, text=True)
        if build.returncode != 0:
            print("\n".join([line for line in build.stderr.splitlines() if line.startswith("%Error")][:10]))
            print("FAIL lanes %d: build" % lanes)
            failed = True
            continue

        print("run lanes %d: %d blocks, %d%% refused" % (lanes, args.blocks, args.refuse))
        run = subprocess.run([os.path.join(bench, "bench"), "+vectors=" + vectors, "+blocks=%d" % args.blocks,
                              "+refuse=%d" % args.refuse, "+verilator+seed+%d" % args.seed],
                             capture_output=True, text=True)
        with open(os.path.join(work, "lanes%d.log" % lanes), "w") as handle:
            handle.write(run.stdout + run.stderr)
        for line in run.stdout.splitlines():
            if re.match(r"(block|bank loop|grant|FIGURE|ERROR|PASS|FAIL|\[\d+\] %Error)", line):
                print("  " + line)
        if run.returncode != 0 or not re.search(r"^PASS transform_engine_tb", run.stdout, re.M):
            print("FAIL lanes %d" % lanes)
            failed = True

    if not failed:
        print("transform engine passed for lanes %s" % " and ".join(str(lanes) for lanes in args.lanes))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
