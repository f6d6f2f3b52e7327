#!/usr/bin/env python3
"""Build and run the core unit benches with Verilator."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
# Resolve both folders here, because each bench runs in its own build folder
BUILD = pathlib.Path(os.environ.get("BUILD_DIR", ROOT / "build" / "unit")).resolve() / "core"
RTL = pathlib.Path(os.environ.get("RTL_DIR", ROOT / "rtl")).resolve()

BENCHES = {
    "tb_capture_path": ["capture_input.sv", "async_fifo.sv", "sync_cell.sv", "capture_control.sv", "block_former.sv",
                        "clock_gate.sv"],
    "tb_tap_tracker": ["tap_tracker.sv", "clock_gate.sv"],
    "tb_response_sender": ["response_sender.sv"],
    "tb_sequencer": ["sequencer.sv", "clock_gate.sv"],
    "tb_header_holdoff": ["capture_control.sv", "block_former.sv", "sequencer.sv", "response_sender.sv",
                          "sram_arbiter.sv", "clock_gate.sv"],
}


def defines():
    """Connect a block former without queued_halves, so the benches can run on earlier RTL."""
    if "queued_halves" not in (RTL / "block_former.sv").read_text():
        print("the block former in %s has no queued_halves" % RTL, flush=True)
        return ["+define+FORMER_WITHOUT_QUEUE"]
    return []


def run(name, sources, extra):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    files = [str(RTL / source) for source in sources]
    files += [str(ROOT / "tb" / "unit" / model) for model in ("unit_sram.sv", "sg13g2_slgcp_1.sv", name + ".sv")]
    print("building %s" % name, flush=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                            "--top-module", name, "-Mdir", str(work)] + defines() + files,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("FAIL %s: build" % name)
        return False
    print("running %s" % name, flush=True)
    result = subprocess.run([str(work / ("V" + name))] + extra, capture_output=True, text=True,
                            cwd=str(work))
    output = result.stdout + result.stderr
    for line in output.splitlines():
        print("  " + line)
    passed = result.returncode == 0 and ("PASS " + name) in output and "FAIL" not in output
    print("%s %s" % ("PASS" if passed else "FAIL", name), flush=True)
    return passed


def main():
    names = sys.argv[1:] or list(BENCHES)
    print("writing vectors from the reference model", flush=True)
    vectors = subprocess.run([sys.executable, str(ROOT / "tests" / "unit" / "make_unit_vectors.py"),
                              str(BUILD / "vectors")])
    if vectors.returncode != 0:
        print("FAIL vectors")
        return 1
    failed = [name for name in names if not run(name, BENCHES[name], [])]
    print("%d of %d unit benches passed" % (len(names) - len(failed), len(names)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
