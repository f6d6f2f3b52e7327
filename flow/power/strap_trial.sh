#!/usr/bin/env bash
# Strap trial over the hot spots

set -u -o pipefail
cd "$(dirname "$0")/../.."
start=$SECONDS

run=$1
placed=$2
shift 2
final=$(awk '$1 == "database" {print $2}' $run/activity/windows.txt)
trial=${TRIAL_DIR:-$run/straps}
threads=${POWER_THREADS:-4}
scale=${POWER_SCALE_MV:-6}
export POWER_SCALE_MV=$scale
mkdir -p $trial

fail() {
  echo "TRIAL FAIL: $*"
  exit 1
}

[ -f $run/hotspots.txt ] || fail "no $run/hotspots.txt, run flow/power/hotspots.py first"
[ -f $final ] && [ -f $placed ] || fail "need the final database $final and the placed database $placed"

# Route one placed database as the flow does
# A fix whose route or maps exist from an earlier trial keeps them.
route() {
  local dir=$1
  if [ ! -f $dir/route/5_1_grt.guide ]; then
    route_fresh $dir
  fi
  grep -E "overflow|slack|tns" $dir/route/reports/5_1_grt.rpt | sed "s|^|trial: $(basename $dir) |"
  python3 flow/power/metal5_use.py $dir/route/5_1_grt.guide $run/virus/layout.txt > $dir/metal5.txt \
    || fail "see $dir/metal5.txt"
  sed "s|^|trial: $(basename $dir) |" $dir/metal5.txt
}

route_fresh() {
  local dir=$1
  mkdir -p $dir/route
  cp $dir/placed.odb $dir/route/3_place.odb
  ROUTE_DIR=$dir/route openroad -no_splash -exit -threads $threads -log $dir/route/cts.log flow/cts.tcl \
    > /dev/null 2>&1 || fail "clock trees stopped, see $dir/route/cts.log"
  ROUTE_STEP=global ROUTE_DIR=$dir/route openroad -no_splash -exit -threads $threads -log $dir/route/grt.log \
    flow/power/grt_guides.tcl > /dev/null 2>&1 || fail "global route stopped, see $dir/route/grt.log"
}

# Start the list of spots from the grid as built
# Spots found after fix N join it as fN.<name>, so that a later fix can
# strap them too.
cp $run/hotspots.txt $trial/hotspots.txt

# Route the placed database as it is and redraw the maps on the common scale
echo "trial: fix0, the grid as built"
mkdir -p $trial/fix0
cp $placed $trial/fix0/placed.odb
route $trial/fix0
python3 flow/power/drop_map.py $run --scale-mv $scale > $trial/fix0/drop_map.log
grep "virus" $trial/fix0/drop_map.log | sed "s|^|trial: fix0 |"

# Add each fix to the ones before it
names=""
number=0
for fix in "$@"; do
  number=$((number + 1))
  names="$names $fix"
  dir=$trial/fix$number
  mkdir -p $dir
  echo "trial: fix$number, straps over$names"
  for database in placed final; do
    [ -f $dir/$database.odb ] && continue
    source_odb=$placed
    [ $database = final ] && source_odb=$final
    HOTSPOT_ODB=$source_odb HOTSPOT_OUT=$dir/$database.odb HOTSPOT_LIST=$trial/hotspots.txt HOTSPOT_NAMES="$names" \
      openroad -no_splash -exit -log $dir/$database.log flow/pdn_hotspots.tcl > /dev/null 2>&1 \
      || fail "the strap stage stopped, see $dir/$database.log"
  done
  grep "^pdn_hotspots" $dir/placed.log | sed "s|^|trial: fix$number |"
  route $dir
  if [ ! -f $dir/ir/summary.json ]; then
    POWER_ACTIVITY=$run/activity POWER_SPEF=$run/parasitics.spef flow/power/ir.sh $dir/final.odb $dir/ir \
      > $dir/ir.log 2>&1 || grep -q "drop_map: " $dir/ir.log || fail "ir.sh stopped, see $dir/ir.log"
  fi
  grep "drop_map: virus" $dir/ir.log | sed "s|^|trial: fix$number |"
  python3 flow/power/hotspots.py $dir/ir --windows virus > $dir/hotspots.log 2>&1 || fail "see $dir/hotspots.log"
  grep -E "^hotspots: virus (VDD|VSS)" $dir/hotspots.log | sed "s|^|trial: fix$number |"
  grep -v '^#' $dir/ir/hotspots.txt | sed "s|^|f$number.|" >> $trial/hotspots.txt
done

# Tabulate the fixes
python3 - $run $trial $number "$@" > $trial/trial.rst <<'TABLE' || fail "no table of the fixes"
import json
import re
import sys
from pathlib import Path

run, trial, count = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
fixes = ["none"] + sys.argv[4:]
rows = []
for number in range(count + 1):
    folder = trial / f"fix{number}"
    report = (folder / "route" / "reports" / "5_1_grt.rpt").read_text()
    slack = dict(re.findall(r"^(worst slack max|worst slack min|tns max|overflow) (\S+)", report, re.M))
    metal5 = re.search(r"([0-9.]+) mm2 within", (folder / "metal5.txt").read_text()).group(1)
    stages = (folder / "placed.log").read_text() if number else ""
    stacks = sum(int(value) for value in re.findall(r"(\d+) stacks,", stages))
    near = sum(int(value) for value in re.findall(r"(\d+) stacks within", stages))
    maps = run if number == 0 else folder / "ir"
    summary = json.loads((maps / "summary.json").read_text())["windows"]["virus"]["rails"]
    spots = json.loads((maps / "hotspots.json").read_text())["spots"]
    cells = [f"{number}", fixes[number], f"{stacks} ({near})", slack["overflow"], slack["worst slack max"],
             slack["tns max"], slack["worst slack min"], metal5]
    for rail in ("VDD", "VSS"):
        figures = summary[rail]
        cells.append(f"{figures['worst_mv']:.2f} at {figures['worst_x_um']:.0f}, {figures['worst_y_um']:.0f}")
        cells.append(f"{figures['worst_at_margin_mv']:.2f}")
    cells.append(" / ".join(str(sum(spot["window"] == "virus" and spot["rail"] == rail for spot in spots))
                            for rail in ("VDD", "VSS")))
    rows.append(cells)
header = ["Fix", "Spots strapped", "Stacks (near banks)", "Overflow", "Setup WNS (ns)", "Setup TNS (ns)",
          "Hold WNS (ns)", "Metal5 near banks (mm2)", "VDD worst (mV at um)", "VDD at 1.25x (mV)",
          "VSS worst (mV at um)", "VSS at 1.25x (mV)", "Hot spots VDD / VSS"]
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(f".. Generated by flow/power/strap_trial.sh in {trial}. Do not edit.")
print()
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
TABLE
cat $trial/trial.rst

# Copy the table and the maps into the documents
if [ -n "${TRIAL_DOC:-}" ]; then
  cp $trial/trial.rst $TRIAL_DOC/straps.rst
  for fix in $(seq 0 $number); do
    maps=$trial/fix$fix/ir
    [ $fix = 0 ] && maps=$run
    for rail in vdd vss; do
      cp $maps/${rail}_virus.png $TRIAL_DOC/straps_fix${fix}_$rail.png
    done
  done
  echo "trial: table and maps in $TRIAL_DOC"
fi
echo "TRIAL DONE: $trial ($((SECONDS - start)) s)"
