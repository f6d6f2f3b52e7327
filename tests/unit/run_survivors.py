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

# Wall-clock limit of one runner, well above the benches' own watchdogs
BENCH_SECONDS = 900
PROOF_SECONDS = 600


class Mutant:
    def __init__(self, name, file, line, old, new, check):
        self.name = name
        self.file = file
        self.line = line
        self.old = old
        self.new = new
        self.check = check

    def label(self):
        return "%s:%d %s" % (self.file, self.line, self.name)


# Survivors of the sign-off mutant check, by line of rtl/ and the check that must catch each
SURVIVORS = [
    Mutant("last_tail", "block_former.sv", 47, "beat_sample == 8'd63", "1'b1", "tb_capture_path"),
    Mutant("discard_head", "output_port.sv", 62, "~in_response_q & head_ready", "~1'b1 & head_ready",
           "tb_output_port"),
    Mutant("rcp_req_q", "transform_engine.sv", 479, "({1'b0, bin_next[7:2]} < group_next)", "1'b1",
           "transform_engine_tb"),
    Mutant("core_in_reset_brd", "estimator_core.sv", 203, "!core_ready_brd", "1'b0", "board_reset_window"),
    Mutant("mirror_fresh_q", "register_ring.sv", 288, "!mirror_req_at_brd", "!1'b0", "tb_register_ring"),
    # Sign-off names this one by the cell's instance line, 10, and its SCE pin is on line 13
    Mutant("tracker_gate_sce", "clock_gate.sv", 13, "(test_enable)", "(~test_enable)", "tb_tap_tracker"),
]

# An 8-bit counter compared with its top value, which >= cannot change
HARMLESS = Mutant("harmless", "output_port.sv", 63, "== 8'd255", ">= 8'd255", "tb_output_port")

CHECK_OF_FILE = {
    "block_former.sv": "tb_capture_path",
    "capture_control.sv": "tb_capture_path",
    "capture_input.sv": "tb_capture_path",
    "output_port.sv": "tb_output_port",
    "async_fifo.sv": "tb_output_port",
    "register_ring.sv": "tb_register_ring",
    "transform_engine.sv": "transform_engine_tb",
    "butterfly.sv": "transform_engine_tb",
    "twiddle_rom.sv": "transform_engine_tb",
    "estimator_core.sv": "channel_estimator_tb",
    "clock_gate.sv": "tb_tap_tracker",
}

# Proofs that settle a change the benches pass: the task file and its tasks, run on the unchanged RTL
# A prove task must end in a k-induction proof, and a cover task must reach every cover statement.
PROOFS = {
    "transform_engine_tb": ("engine_pacing.sby", ["lanes1", "lanes2"]),
    "tb_register_ring": ("ring_snapshot.sby", ["prove", "reach"]),
    "board_reset_window": ("board_reset_window.sby", ["prove", "cover"]),
}

# Checks that are a proof alone, with no bench to run on the changed copy
PROOF_CHECKS = ("board_reset_window",)

# Benches of run_core_units.py and of run.sh
CORE_BENCHES = ("tb_capture_path", "tb_tap_tracker", "tb_response_sender", "tb_sequencer")
SCRIPT_BENCHES = ("tb_async_fifo", "tb_register_ring", "tb_output_port", "tb_memory_bist")

# Runs of the top-level bench that exercise the core and board resets
TOP_RUNS = ["+test=core_reset", "+test=board_reset"]


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def parse_extra(spec):
    fields = spec.split(":")
    if len(fields) != 4 or not fields[1].isdigit():
        raise Failure("--extra-mutant %s is not FILE:LINE:OLD:NEW (OLD and NEW cannot hold a colon)" % spec)
    name, line, old, new = fields
    if name not in CHECK_OF_FILE:
        raise Failure("--extra-mutant %s: no check here covers %s" % (spec, name))
    return Mutant("extra", name, int(line), old, new, CHECK_OF_FILE[name])


def write_mutant(mutant, tag):
    lines = (ROOT / "rtl" / mutant.file).read_text().splitlines(keepends=True)
    if mutant.line > len(lines):
        raise Failure("%s has no line %d" % (mutant.file, mutant.line))
    if lines[mutant.line - 1].count(mutant.old) != 1:
        raise Failure("%s line %d does not hold '%s' exactly once" % (mutant.file, mutant.line, mutant.old))
    folder = WORK / tag / "rtl"
    if folder.parent.exists():
        shutil.rmtree(folder.parent)
    shutil.copytree(ROOT / "rtl", folder)
    lines[mutant.line - 1] = lines[mutant.line - 1].replace(mutant.old, mutant.new)
    (folder / mutant.file).write_text("".join(lines))
    return folder


def run_command(command, environment, seconds, cwd=ROOT):
    # Stop the whole process group on a time-out, since the runners start the simulators
    try:
        process = subprocess.Popen(command, env=environment, cwd=str(cwd), stdout=subprocess.PIPE,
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


def top_bench_command(rtl, work):
    # Build the top-level bench as the verification guide gives it, then run each reset run
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    sources = [str(ROOT / "tests" / "unit" / "kit.vlt"), str(kit / "sg13g2_io" / "verilog" / "sg13g2_io.v")]
    sources += [str(sram / ("RM_IHPSG13_1P_%s_c2_bm_bist.v" % size)) for size in ("512x32", "256x32", "64x64")]
    sources += [str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), str(ROOT / "tb" / "unit" / "sg13g2_slgcp_1.sv")]
    sources += sorted(str(path) for path in rtl.glob("*.sv"))
    sources += [str(ROOT / "tb" / "channel_estimator_tb_pkg.sv"), str(ROOT / "tb" / "channel_estimator_tb.sv")]
    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "channel_estimator_tb",
             "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "-Mdir", str(work / "top"), "-o", "bench"] + sources
    script = ["set -e", " ".join("'%s'" % part for part in build) + " > '%s/build.log' 2>&1" % work]
    for plusarg in TOP_RUNS:
        name = plusarg.split("=")[1]
        log = "'%s/%s.log'" % (work, name)
        script.append("if '%s/top/bench' %s +period_ns=8.267 > %s 2>&1 && grep -q '^BENCH PASS' %s && "
                      "! grep -q 'BENCH FAIL\\|%%Error' %s; then echo '  PASS channel_estimator_tb %s'; "
                      "else grep -m 3 'BENCH FAIL\\|%%Error' %s | sed 's/^/  /'; "
                      "echo '  FAIL channel_estimator_tb %s'; fi" % (work, plusarg, log, log, log, name, log, name))
    return ["bash", "-c", "\n".join(script)]


def run_bench(check, rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, BUILD_DIR=str(work), RTL_DIR=str(rtl))
    if check in CORE_BENCHES:
        command, runs = [sys.executable, str(ROOT / "tests" / "unit" / "run_core_units.py"), check], 1
    elif check in SCRIPT_BENCHES:
        command, runs = ["bash", str(ROOT / "tests" / "unit" / "run.sh"), check], None
    elif check == "transform_engine_tb":
        command, runs = [sys.executable, str(ROOT / "tests" / "unit" / "run_transform_engine.py"),
                         "--rtl", str(rtl)], 2
    else:
        command, runs = top_bench_command(rtl, work), len(TOP_RUNS)
    began = time.monotonic()
    code, output = run_command(command, environment, BENCH_SECONDS)
    seconds = time.monotonic() - began
    log = work / "runner.log"
    log.write_text(output)

    # Read the benches' own verdict lines, which the runners indent or prefix
    if runs is None:
        runs = len(re.findall(r"^run %s " % check, output, re.M))
    passes = len(re.findall(r"^[ \t]+PASS %s\b" % check, output, re.M))
    failures = re.findall(r"^\s*FAIL (?:%s|lanes \d)\b.*$" % check, output, re.M)
    if code is None:
        verdict = "stopped after %d s" % BENCH_SECONDS
    elif re.search(r"FAIL.*: build$", output, re.M) or code < 0:
        verdict = "error"
    elif passes == runs and not failures:
        verdict = "pass"
    elif failures:
        verdict = "fail"
    else:
        verdict = "error"
    return verdict, seconds, failures, log


def run_proof(check, task):
    sby, _ = PROOFS[check]
    folder = WORK / "formal" / ("%s_%s" % (pathlib.Path(sby).stem, task))
    if folder.exists():
        shutil.rmtree(folder)
    folder.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    began = time.monotonic()
    code, output = run_command(["sby", "-f", "-d", str(folder), sby, task], environment, PROOF_SECONDS,
                               cwd=ROOT / "tests" / "formal")
    seconds = time.monotonic() - began
    log = folder.parent / ("%s_%s.log" % (pathlib.Path(sby).stem, task))
    log.write_text(output)
    if code is None:
        return "undecided after %d s" % PROOF_SECONDS, seconds, log
    done = re.search(r"DONE \((\w+), rc=\d+\)", output)
    if done and done.group(1) == "PASS" and "successful proof by k-induction" in output:
        return "proved", seconds, log
    if done and done.group(1) == "PASS" and re.search(r"summary: +reached cover statement", output):
        return "reached", seconds, log
    failed = re.search(r"failed assertion \S+ at (\S+)", output)
    return "not proved (%s%s)" % (done.group(1) if done else "no result",
                                   ", " + failed.group(1) if failed else ""), seconds, log


def run_proofs(check):
    # Run every task of the check's proof and require each to close or reach its covers
    sby, tasks = PROOFS[check]
    passed = True
    seconds = 0.0
    for task in tasks:
        status, task_seconds, log = run_proof(check, task)
        seconds += task_seconds
        passed = passed and status in ("proved", "reached")
        say("  proof %s %s: %s in %.1f s, see %s" % (sby, task, status, task_seconds, log.relative_to(ROOT)))
    return passed, seconds


def main():
    parser = argparse.ArgumentParser(description="Apply each mutant survivor to a copy of rtl/ and run its check")
    parser.add_argument("--harmless", action="store_true",
                        help="add a change that alters nothing, which must be reported as survived")
    parser.add_argument("--extra-mutant", action="append", default=[], metavar="FILE:LINE:OLD:NEW",
                        help="one more change, by its line in rtl/FILE")
    parser.add_argument("--only", action="append", default=[], metavar="NAME",
                        help="check only the survivors of these names")
    args = parser.parse_args()

    began = time.monotonic()
    results = []
    try:
        mutants = [mutant for mutant in SURVIVORS if not args.only or mutant.name in args.only]
        mutants += [parse_extra(spec) for spec in args.extra_mutant]
        if args.harmless:
            mutants.append(HARMLESS)
        if not mutants:
            raise Failure("no survivor named %s" % ", ".join(args.only))
        for tool in ("verilator", "sby", "bash"):
            if shutil.which(tool) is None:
                raise Failure("%s is not installed" % tool)
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set")
        WORK.mkdir(parents=True, exist_ok=True)

        # Pass every check on the unchanged RTL first, built afresh
        if (WORK / "unchanged").exists():
            shutil.rmtree(WORK / "unchanged")
        baseline = {}
        proof_results = {}
        for check in sorted({mutant.check for mutant in mutants}):
            say("%s on the unchanged RTL" % check)
            if check in PROOF_CHECKS:
                proof_results[check] = run_proofs(check)
                baseline[check] = True
                continue
            verdict, seconds, failures, log = run_bench(check, ROOT / "rtl", WORK / "unchanged" / check)
            baseline[check] = verdict == "pass"
            say("  %s in %.1f s" % ("pass" if baseline[check] else "NOT PASSED (%s), see %s" %
                                    (verdict, log.relative_to(ROOT)), seconds))
            for line in failures[:3]:
                say("  " + line.strip())

        for index, mutant in enumerate(mutants):
            tag = "%d_%s" % (index, mutant.name)
            rtl = write_mutant(mutant, tag)
            say("%s: '%s' -> '%s', run %s" % (mutant.label(), mutant.old, mutant.new, mutant.check))
            if not baseline[mutant.check]:
                say("  ERROR: not judged, because %s did not pass on the unchanged RTL" % mutant.check)
                results.append((mutant, "ERROR", 0.0, "no baseline"))
                continue

            # Judge a change that only a proof covers by that proof's result on the unchanged RTL
            if mutant.check in PROOF_CHECKS:
                passed, seconds = proof_results[mutant.check]
                if passed:
                    outcome, note = "CAUGHT", "proved to change no signal"
                    say("  CAUGHT by proof: every task of %s passed on the unchanged RTL" % PROOFS[mutant.check][0])
                else:
                    outcome, note = "SURVIVED", "proof not closed"
                    say("  SURVIVED: the proof did not close")
                results.append((mutant, outcome, seconds, note))
                continue

            verdict, seconds, failures, log = run_bench(mutant.check, rtl, WORK / tag / "work")
            for line in failures[:3]:
                say("  " + line.strip())
            if verdict == "fail":
                outcome, note = "CAUGHT", "bench failed"
            elif verdict == "pass":
                outcome, note = "SURVIVED", "%s passed" % mutant.check
            else:
                outcome, note = "ERROR", "%s gave no verdict (%s), see %s" % (mutant.check, verdict,
                                                                              log.relative_to(ROOT))
            say("  %s: %s in %.1f s" % (outcome, note, seconds))

            # Settle a change that the bench passes by the proof on the unchanged RTL
            if outcome == "SURVIVED" and mutant.check in PROOFS and mutant is not HARMLESS:
                passed, proof_seconds = run_proofs(mutant.check)
                seconds += proof_seconds
                if passed:
                    outcome, note = "CAUGHT", "proved to change no signal"
                    say("  CAUGHT by proof: every task of %s passed on the unchanged RTL" % PROOFS[mutant.check][0])
                else:
                    note += ", proof not closed"
            results.append((mutant, outcome, seconds, note))
    except Failure as error:
        say("SURVIVORS FAIL: %s" % error)
        return 1

    # Summarize
    say("")
    say("%-44s %-22s %-9s %7s  %s" % ("Survivor", "Check", "Result", "Time", "Note"))
    for mutant, outcome, seconds, note in results:
        say("%-44s %-22s %-9s %5.1f s  %s" % (mutant.label(), mutant.check, outcome, seconds, note))
    survived = [result for result in results if result[1] != "CAUGHT"]
    summary = "%d changes: %d caught, %d survived, %d errors, in %.0f s" % (
        len(results), len(results) - len(survived), sum(1 for result in survived if result[1] == "SURVIVED"),
        sum(1 for result in survived if result[1] == "ERROR"), time.monotonic() - began)
    if survived:
        say("SURVIVORS FAIL: " + summary)
        return 1
    say("SURVIVORS PASS: " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
