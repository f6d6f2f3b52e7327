#!/usr/bin/env python3
"""Measure the reset figures of the interface description on the chip."""

import argparse
import collections
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD_DIR", ROOT / "build" / "unit")).resolve() / "reset_timing"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

CORE_PS = 8267
SMP_PS = 33069
BRD_PS = 66137

TESTS = ["board_fall", "board_write", "board_pulse", "core_fall", "core_low", "handover", "cancel"]


def rtl_folder(name, before):
    """Return the RTL folder of a variant, exporting the earlier commit's RTL."""
    if name == "new":
        return ROOT / "rtl"
    folder = BUILD / ("rtl_" + before)
    folder.mkdir(parents=True, exist_ok=True)
    listing = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "--name-only", before, "rtl/"],
                             capture_output=True, text=True, check=True).stdout.split()
    for path in listing:
        text = subprocess.run(["git", "-C", str(ROOT), "show", "%s:%s" % (before, path)],
                              capture_output=True, text=True, check=True).stdout
        (folder / pathlib.Path(path).name).write_text(text)
    return folder


def build(rtl_name, model, before):
    """Build one bench binary and return its path."""
    rtl = rtl_folder(rtl_name, before)
    sources = sorted(rtl.glob("*.sv"))
    # Swap in the synchronizer models that settle late
    if model == "late":
        sources = [source for source in sources if source.name not in ("sync_cell.sv", "reset_sync.sv")]
        sources += [ROOT / "tb" / "unit" / "late_sync_cell.sv", ROOT / "tb" / "unit" / "late_reset_sync.sv"]
    sram = KIT / "sg13g2_sram" / "verilog"
    sources += [ROOT / "tb" / "unit" / "sg13g2_slgcp_1.sv"]
    sources += [sram / ("RM_IHPSG13_1P_%s_c2_bm_bist.v" % size) for size in ("512x32", "256x32", "64x64")]
    sources += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    sources += [ROOT / "tb" / "unit" / "tb_reset_timing.sv"]
    work = BUILD / ("%s_%s" % (rtl_name, model))
    print("building %s RTL, %s synchronizers" % (rtl_name, model), flush=True)
    result = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-SPECIFYIGN",
                             "--timescale", "1ns/1ps", "+define+FUNCTIONAL", str(ROOT / "tests" / "unit" / "kit.vlt")]
                            + [str(source) for source in sources]
                            + ["--top-module", "tb_reset_timing", "-Mdir", str(work), "-o", "tb_reset_timing"],
                            capture_output=True, text=True)
    (BUILD / ("%s_%s.build.log" % (rtl_name, model))).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        raise SystemExit("FAIL build %s %s" % (rtl_name, model))
    return work / "tb_reset_timing"


def phase_settings(index, count):
    """Spread the reset phases over a brd_clk period and the clock offsets quasi-randomly."""
    fraction = lambda value: value - int(value)
    return {
        "fall_phase": (index + 0.5) / count,
        "rise_phase": ((index * 7 + 3) % count + 0.5) / count,
        "core_offset_ps": int(fraction(index * 0.381966 + 0.13) * CORE_PS),
        "smp_offset_ps": int(fraction(index * 0.618034 + 0.29) * SMP_PS),
        "brd_offset_ps": 23900,
    }


def run(binary, variant, test, index, settings):
    """Run one phase of one test and return its figures and anomalies."""
    args = [str(binary), "+test=" + test] + ["+%s=%s" % (key, value) for key, value in settings.items()]
    if variant.endswith("late"):
        args.append("+late")
    result = subprocess.run(args, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    log = BUILD / "logs" / ("%s.%s.%02d.log" % (variant, test, index))
    log.write_text(output)
    figures = {}
    for match in re.finditer(r"^MEASURE (\S+) (-?\d+)$", output, re.M):
        figures[match.group(1)] = int(match.group(2))
    anomalies = re.findall(r"^ANOMALY .*$", output, re.M)
    if "DONE " + test not in output:
        anomalies.append("ANOMALY run did not finish")
    return variant, test, index, figures, anomalies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phases", type=int, default=24)
    parser.add_argument("--tests", nargs="*", default=TESTS)
    parser.add_argument("--variants", nargs="*", default=["new_early", "new_late", "old_early", "old_late"])
    parser.add_argument("--before", default="81cf144", help="commit of the RTL before the change")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--write", metavar="FILE", help="also write the table to FILE")
    options = parser.parse_args()

    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    binaries = {}
    for variant in options.variants:
        rtl_name, model = variant.split("_")
        binaries[variant] = build(rtl_name, model, options.before)

    jobs = [(variant, test, index) for test in options.tests for variant in options.variants
            for index in range(options.phases)]
    print("running %d simulations on %d threads" % (len(jobs), options.jobs), flush=True)
    values = collections.defaultdict(list)
    anomalies = []
    done = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run, binaries[variant], variant, test, index, phase_settings(index, options.phases))
                   for variant, test, index in jobs]
        for future in concurrent.futures.as_completed(futures):
            variant, test, index, figures, found = future.result()
            for name, value in figures.items():
                values[(name, variant)].append(value)
            anomalies += ["%s %s phase %d: %s" % (variant, test, index, line) for line in found]
            done += 1
            if done % 20 == 0 or done == len(jobs):
                print("  %d of %d done, %d anomalies so far" % (done, len(jobs), len(anomalies)), flush=True)

    # Tabulate each figure as min..max over the phases
    names = sorted({name for name, _ in values})
    rows = []
    header = "%-40s" % "figure" + "".join("%16s" % variant for variant in options.variants)
    print(header)
    for name in names:
        cells = []
        for variant in options.variants:
            seen = values.get((name, variant), [])
            cells.append("%d..%d (%d)" % (min(seen), max(seen), len(seen)) if seen else "-")
        rows.append({"figure": name, **{variant: values.get((name, variant), []) for variant in options.variants}})
        print("%-40s" % name + "".join("%16s" % cell for cell in cells))
    (BUILD / "results.json").write_text(json.dumps({"rows": rows, "anomalies": anomalies}, indent=1))
    if options.write:
        lines = ["Generated by tests/unit/measure_resets.py --phases %d --before %s. Do not edit by hand."
                 % (options.phases, options.before),
                 "Each cell is the smallest and largest value over the phases, with the number of values.",
                 "", header]
        for row in rows:
            cells = ["%d..%d (%d)" % (min(row[variant]), max(row[variant]), len(row[variant])) if row[variant]
                     else "-" for variant in options.variants]
            lines.append("%-40s" % row["figure"] + "".join("%16s" % cell for cell in cells))
        lines += ["", "%d anomalies" % len(anomalies)] + anomalies
        pathlib.Path(options.write).write_text("\n".join(lines) + "\n")
    for line in anomalies[:200]:
        print(line)
    print("%d anomalies, results in %s" % (len(anomalies), BUILD / "results.json"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
