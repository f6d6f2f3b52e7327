#!/usr/bin/env python3
# Late clock-gate enable check

import argparse
import pathlib
import re
import shutil
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import run_survivors as survivors  # noqa: E402

ROOT = survivors.ROOT
WORK = ROOT / "build" / "late_gates"

# Every gate of the RTL by file and instance, and the unit bench that must fail when its enable comes a cycle late
GATES = [
    ("memory_bist.sv", "u_unit_clock_gate", "tb_memory_bist"),
    ("memory_bist.sv", "u_data_clock_gate", "tb_memory_bist"),
    ("sram_512x32.sv", "u_read_clock_gate", "tb_memory_bist"),
    ("sram_256x32.sv", "u_read_clock_gate", "tb_memory_bist"),
    ("sram_64x64.sv", "u_read_clock_gate", "tb_memory_bist"),
    ("capture_control.sv", "u_pop_clock_gate", "tb_capture_path"),
    ("capture_control.sv", "u_beat_clock_gate", "tb_capture_path"),
    ("sequencer.sv", "u_config_clock_gate", "tb_sequencer"),
    ("sequencer.sv", "u_frame_clock_gate", "tb_sequencer"),
    ("sequencer.sv", "u_track_clock_gate", "tb_sequencer"),
    ("sequencer.sv", "u_dispatch_clock_gate", "tb_sequencer"),
    ("sequencer.sv", "u_drop_clock_gate", "tb_sequencer"),
    ("sequencer.sv", "u_word_clock_gate", "tb_sequencer"),
    ("register_ring.sv", "u_config_clock_gate", "tb_register_ring"),
    ("register_ring.sv", "u_handover_clock_gate", "tb_register_ring"),
    ("register_ring.sv", "u_command_clock_gate", "tb_register_ring"),
    ("register_ring.sv", "u_mirror_clock_gate", "tb_register_ring"),
    ("register_ring.sv", "u_status_clock_gate", "tb_register_ring"),
    # The tracker's gate sits in estimator_core, and its bench instantiates the wrapper the same way
    ("clock_gate.sv", "u_cell", "tb_tap_tracker"),
]

INSTANCE = r"(?P<head>(?:clock_gate|sg13g2_slgcp_1)\s+{name}\s*\(\s*\.(?:clk|CLK)\s*\((?P<clock>\w+)\),\s*" \
           r"\.(?:enable|GATE)\s*)\((?P<enable>[^;]*?)\)(?P<tail>,\s*\.(?:test_enable|SCE))"


def write_late(file, instance, folder):
    # Copy rtl/ and feed the gate from a register of its enable
    if folder.parent.exists():
        shutil.rmtree(folder.parent)
    shutil.copytree(ROOT / "rtl", folder)
    text = (folder / file).read_text()
    matches = list(re.finditer(INSTANCE.format(name=instance), text, re.S))
    if len(matches) != 1:
        raise survivors.Failure("%s holds %d gates named %s" % (file, len(matches), instance))
    match = matches[0]
    late = "%s_late_q" % instance
    start = text.rfind("\n", 0, match.start()) + 1
    register = ("  logic %s;\n\n  always_ff @(posedge %s) begin\n    %s <= %s;\n  end\n\n"
                % (late, match.group("clock"), late, match.group("enable")))
    gate = "%s(%s)%s" % (match.group("head"), late, match.group("tail"))
    text = text[:start] + register + text[start:match.start()] + gate + text[match.end():]
    (folder / file).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Delay each clock gate's enable by one register in a copy of rtl/ "
                                                 "and require its unit bench to fail")
    parser.add_argument("--only", action="append", default=[], metavar="FILE:INSTANCE")
    args = parser.parse_args()

    began = time.monotonic()
    gates = [gate for gate in GATES if not args.only or "%s:%s" % gate[:2] in args.only]
    results = []
    try:
        if not gates:
            raise survivors.Failure("no gate named %s" % ", ".join(args.only))
        if (WORK / "unchanged").exists():
            shutil.rmtree(WORK / "unchanged")
        baseline = {}
        for check in sorted({gate[2] for gate in gates}):
            survivors.say("%s on the unchanged RTL" % check)
            verdict, seconds, failures, log = survivors.run_bench(check, ROOT / "rtl", WORK / "unchanged" / check)
            baseline[check] = verdict == "pass"
            survivors.say("  %s in %.1f s" % (verdict, seconds))

        for file, instance, check in gates:
            tag = "%s_%s" % (pathlib.Path(file).stem, instance)
            folder = WORK / tag / "rtl"
            write_late(file, instance, folder)
            survivors.say("%s %s enable one cycle late, run %s" % (file, instance, check))
            if not baseline[check]:
                results.append((file, instance, check, "ERROR", 0.0, "no baseline"))
                survivors.say("  ERROR: %s did not pass on the unchanged RTL" % check)
                continue
            verdict, seconds, failures, log = survivors.run_bench(check, folder, WORK / tag / "work")
            for line in failures[:2]:
                survivors.say("  " + line.strip())
            outcome = {"fail": "CAUGHT", "pass": "MISSED"}.get(verdict, "ERROR")
            note = "" if outcome != "ERROR" else "%s, see %s" % (verdict, log.relative_to(ROOT))
            survivors.say("  %s in %.1f s %s" % (outcome, seconds, note))
            results.append((file, instance, check, outcome, seconds, note))
    except survivors.Failure as error:
        survivors.say("LATE GATES FAIL: %s" % error)
        return 1

    # Summarize
    survivors.say("")
    survivors.say("%-42s %-18s %-8s %7s" % ("Gate", "Check", "Result", "Time"))
    for file, instance, check, outcome, seconds, note in results:
        survivors.say("%-42s %-18s %-8s %5.1f s  %s" % ("%s %s" % (file, instance), check, outcome, seconds, note))
    caught = sum(1 for result in results if result[3] == "CAUGHT")
    summary = "%d gates: %d caught, %d missed, %d errors, in %.0f s" % (
        len(results), caught, sum(1 for result in results if result[3] == "MISSED"),
        sum(1 for result in results if result[3] == "ERROR"), time.monotonic() - began)
    survivors.say("LATE GATES %s: %s" % ("PASS" if caught == len(results) else "FAIL", summary))
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
