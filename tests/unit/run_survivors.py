#!/usr/bin/env python3
# Mutant survivor check

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "survivors"
PATCH = ROOT / "eco" / "release_1_1.patch"

# Copy the model as well, because two of the runners import it
SOURCES = ["rtl", "tb", "tests", "model"]

# Wall-clock limit of one runner, well above the benches' own watchdogs
BENCH_SECONDS = 900
PROOF_SECONDS = 600


class Mutant:
    def __init__(self, name, file, line, old, new, proof=False):
        self.name = name
        self.file = file
        self.line = line
        self.old = old
        self.new = new
        self.proof = proof

    def label(self):
        return "%s:%d %s" % (self.file, self.line, self.name)


# Survivors of the sign-off mutant check, by release 1.0 line
SURVIVORS = [
    Mutant("last_tail", "block_former.sv", 43, "beat_sample == 8'd63", "1'b1"),
    Mutant("discard_head", "output_port.sv", 56, "~in_response_q & head_ready", "~1'b1 & head_ready"),
    Mutant("rcp_req_q", "transform_engine.sv", 479, "({1'b0, bin_next[7:2]} < group_next)", "1'b1", proof=True),
]

BENCH_OF_FILE = {
    "block_former.sv": "tb_capture_path",
    "capture_control.sv": "tb_capture_path",
    "capture_input.sv": "tb_capture_path",
    "output_port.sv": "tb_output_port",
    "async_fifo.sv": "tb_output_port",
    "transform_engine.sv": "transform_engine_tb",
    "butterfly.sv": "transform_engine_tb",
    "twiddle_rom.sv": "transform_engine_tb",
}


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def parse_extra(spec):
    fields = spec.split(":")
    if len(fields) != 4 or not fields[1].isdigit():
        raise Failure("--extra-mutant %s is not FILE:LINE:OLD:NEW (OLD and NEW cannot hold a colon)" % spec)
    name, line, old, new = fields
    if name not in BENCH_OF_FILE:
        raise Failure("--extra-mutant %s: no unit bench here covers %s" % (spec, name))
    return Mutant("extra", name, int(line), old, new)


def make_source_set(release):
    target = WORK / ("release_" + release.replace(".", "_"))
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in SOURCES:
        shutil.copytree(ROOT / name, target / name, ignore=shutil.ignore_patterns("__pycache__"))
    if release == "1.1":
        with open(PATCH) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(target)], stdin=handle,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure("patch %s failed: %s" % (PATCH.name, (result.stdout + result.stderr).strip()))
    return target


def place(mutant, source):
    # Find the line by its release 1.0 text, so that the patch may move it
    original = (ROOT / "rtl" / mutant.file).read_text().splitlines(keepends=True)
    if mutant.line > len(original):
        raise Failure("%s has no line %d" % (mutant.file, mutant.line))
    anchor = original[mutant.line - 1]
    if anchor.count(mutant.old) != 1:
        raise Failure("%s line %d does not hold '%s' exactly once" % (mutant.file, mutant.line, mutant.old))
    lines = (source / "rtl" / mutant.file).read_text().splitlines(keepends=True)
    found = [index for index, text in enumerate(lines) if text == anchor]
    if len(found) != 1:
        raise Failure("line %d of %s found %d times in %s" % (mutant.line, mutant.file, len(found), source.name))
    lines[found[0]] = anchor.replace(mutant.old, mutant.new)
    return found[0] + 1, lines


def write_mutant(mutant, source, tag):
    number, lines = place(mutant, source)
    folder = WORK / "mutants" / source.name / tag
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source / "rtl", folder)
    (folder / mutant.file).write_text("".join(lines))
    return number, folder


def bench_command(bench, source, rtl):
    unit = source / "tests" / "unit"
    if bench == "tb_capture_path":
        return [sys.executable, str(unit / "run_core_units.py"), bench], {"RTL_DIR": str(rtl)}, 1
    if bench == "tb_output_port":
        return ["bash", str(unit / "run.sh"), bench], {"RTL_DIR": str(rtl)}, 2
    return [sys.executable, str(unit / "run_transform_engine.py"), "--rtl", str(rtl)], {}, 2


def run_command(command, environment, folder, seconds):
    # Stop the whole process group on a time-out, since the runners start the simulators
    try:
        process = subprocess.Popen(command, env=environment, cwd=str(folder), stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        return -1, str(error)
    try:
        output, _ = process.communicate(timeout=seconds)
        return process.returncode, output
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        output, _ = process.communicate()
        return None, output


def run_bench(bench, source, rtl, tag):
    # Give each run its own build folder, as an absolute path the runners can use from any directory
    work = WORK / "work" / source.name / tag
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command, extra, runs = bench_command(bench, source, rtl)
    environment = dict(os.environ, BUILD_DIR=str(work), **extra)
    log = work / "runner.log"
    began = time.monotonic()
    code, output = run_command(command, environment, source, BENCH_SECONDS)
    seconds = time.monotonic() - began
    log.write_text(output)

    # Read the benches' own verdict lines, which the runners indent
    passes = len(re.findall(r"^[ \t]+.*\bPASS %s\b" % bench, output, re.M))
    failures = re.findall(r"^[ \t]+.*\bFAIL %s\b.*$" % bench, output, re.M)
    if code is None:
        verdict = "stopped after %d s" % BENCH_SECONDS
    elif re.search(r"^FAIL .*: build$", output, re.M) or code < 0:
        verdict = "error"
    elif code == 0 and passes == runs and not failures:
        verdict = "pass"
    elif code != 0 and failures:
        verdict = "fail"
    else:
        verdict = "error"
    return verdict, seconds, failures, log


def run_proof(source, task):
    sby = source / "tests" / "formal" / "engine_pacing.sby"
    folder = WORK / "formal" / source.name / task
    if folder.exists():
        shutil.rmtree(folder)
    folder.parent.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    code, output = run_command(["sby", "-f", "-d", str(folder), sby.name, task], dict(os.environ), sby.parent,
                               PROOF_SECONDS)
    if code is None:
        return "undecided after %d s" % PROOF_SECONDS, time.monotonic() - began, None
    seconds = time.monotonic() - began
    log = folder.parent / (task + ".log")
    log.write_text(output)
    depth = re.search(r"^depth (\d+)", sby.read_text(), re.M)
    depth = depth.group(1) if depth else "?"
    done = re.search(r"DONE \((\w+), rc=\d+\)", output)
    if done and done.group(1) == "PASS" and "successful proof by k-induction" in output:
        return "proved by k-induction at depth %s" % depth, seconds, log
    if done and done.group(1) == "FAIL":
        return "counterexample in the base case", seconds, log
    return "undecided at depth %s (%s)" % (depth, done.group(1) if done else "no result"), seconds, log


def check_release(release, mutants, results):
    say("== release %s" % release)
    began = time.monotonic()
    source = make_source_set(release)
    say("sources in %s (%.0f s)" % (source.relative_to(ROOT), time.monotonic() - began))

    # Pass every bench on the unchanged RTL first
    benches = sorted({BENCH_OF_FILE[mutant.file] for mutant in mutants})
    baseline = {}
    for bench in benches:
        say("%s on the unchanged RTL" % bench)
        verdict, seconds, failures, log = run_bench(bench, source, source / "rtl", bench + "_unchanged")
        baseline[bench] = verdict == "pass"
        say("  %s in %.1f s" % ("pass" if baseline[bench] else "NOT PASSED (%s), see %s" %
                                (verdict, log.relative_to(ROOT)), seconds))
        for line in failures[:3]:
            say("  " + line.strip())
        results.append((release, bench + " unchanged", "pass" if baseline[bench] else "error", seconds))

    for index, mutant in enumerate(mutants):
        bench = BENCH_OF_FILE[mutant.file]
        try:
            number, rtl = write_mutant(mutant, source, "%d_%s" % (index, mutant.name))
        except Failure as error:
            say("%s: %s" % (mutant.label(), error))
            results.append((release, mutant.label(), "error", 0.0))
            continue
        say("%s, at line %d here: '%s' -> '%s', run %s" % (mutant.label(), number, mutant.old, mutant.new, bench))
        if not baseline[bench]:
            say("  not judged, because %s did not pass on the unchanged RTL" % bench)
            results.append((release, mutant.label(), "error", 0.0))
            continue
        verdict, seconds, failures, log = run_bench(bench, source, rtl, "%d_%s" % (index, mutant.name))
        for line in failures[:3]:
            say("  " + line.strip())
        if verdict == "fail":
            outcome = "caught"
            say("  caught in %.1f s" % seconds)
        elif verdict == "pass":
            outcome = "survived"
            say("  survived: %s passed in %.1f s" % (bench, seconds))
        else:
            outcome = "error"
            say("  ERROR: %s gave no verdict (%s) in %.1f s, see %s" % (bench, verdict, seconds,
                                                                       log.relative_to(ROOT)))

        # Settle the engine survivor by its proof
        if outcome == "survived" and mutant.proof:
            proved = True
            for task in ("lanes1", "lanes2"):
                say("  proof of the compare, %s" % task)
                status, proof_seconds, proof_log = run_proof(source, task)
                where = ", see %s" % proof_log.relative_to(ROOT) if proof_log else ""
                say("    %s in %.1f s%s" % (status, proof_seconds, where))
                seconds += proof_seconds
                proved = proved and status.startswith("proved")
            if proved:
                outcome = "proved"
                say("  the compare is true in every reachable cycle, so the mutant changes no signal")
        results.append((release, mutant.label(), outcome, seconds))


def main():
    parser = argparse.ArgumentParser(description="Check that unit benches or a proof settle the mutant survivors")
    parser.add_argument("--release", choices=["1.0", "1.1"], action="append",
                        help="source set to check, both by default")
    parser.add_argument("--extra-mutant", action="append", default=[], metavar="FILE:LINE:OLD:NEW",
                        help="one more change, by its release 1.0 line in rtl/FILE")
    args = parser.parse_args()

    began = time.monotonic()
    results = []
    try:
        mutants = SURVIVORS + [parse_extra(spec) for spec in args.extra_mutant]
        for tool in ("verilator", "sby", "patch", "bash"):
            if shutil.which(tool) is None:
                raise Failure("%s is not installed" % tool)
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set")
        WORK.mkdir(parents=True, exist_ok=True)
        for release in args.release or ["1.0", "1.1"]:
            check_release(release, mutants, results)
    except Failure as error:
        say("SURVIVORS FAIL: %s" % error)
        return 1

    say("")
    say("%-8s %-48s %-10s %s" % ("Release", "Run", "Result", "Time"))
    for release, label, outcome, seconds in results:
        say("%-8s %-48s %-10s %.1f s" % (release, label, outcome, seconds))

    counts = {outcome: sum(1 for result in results if result[2] == outcome)
              for outcome in ("caught", "proved", "survived", "error")}
    total = sum(1 for result in results if "unchanged" not in result[1])
    summary = "%d mutant runs: %d caught, %d proved to change no signal, %d survived, %d errors, in %.0f s" % (
        total, counts["caught"], counts["proved"], counts["survived"], counts["error"], time.monotonic() - began)
    if counts["survived"] or counts["error"]:
        say("SURVIVORS FAIL: " + summary)
        return 1
    say("SURVIVORS PASS: " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
