#!/usr/bin/env bash
# Power and static IR drop of both windows

set -u -o pipefail
cd "$(dirname "$0")/../.."
start=$SECONDS

database=${1:-build/flow/channel_estimator/3_place.odb}
run=${2:-build/power/$(basename $(dirname $database))_$(basename $database .odb)}
activity=${POWER_ACTIVITY:-$run/activity}
config=${POWER_CONFIG:-signoff/channel_estimator_lp.toml}
threads=${POWER_THREADS:-4}
mkdir -p $run

fail() {
  echo "IR FAIL: $*"
  exit 1
}

[ -f $activity/virus.saif ] && [ -f $activity/header.saif ] || fail "no activity in $activity, run flow/power/activity.sh first"

# Link an activity from elsewhere, where the maps look for its windows
if [ ! -e $run/activity ]; then
  ln -s $(realpath $activity) $run/activity
fi

# Record the run
cat > $run/run.txt <<EOF
database $database
commit $(git describe --always --dirty)
command flow/power/ir.sh $*
EOF

# List the feed points of sign-off
python3 - $config > $run/sources.txt <<'EOF' || fail "no power.sources in the sign-off configuration"
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, x, y)
EOF
echo "ir: $(wc -l < $run/sources.txt) feed points from the sign-off configuration"

# Solve each window
for window in virus header; do
  out=$run/$window
  mkdir -p $out
  echo "ir: $window window on $database"
  window_start=$SECONDS
  POWER_ODB=$database POWER_SAIF=$activity/$window.saif POWER_SCOPE=activity_tb/bench/dut \
    POWER_SOURCES=$run/sources.txt POWER_OUT=$out \
    openroad -no_splash -exit -threads $threads flow/power/ir.tcl > $out/ir.log 2>&1 \
    || fail "openroad stopped, see $out/ir.log"
  echo "${window}_seconds $((SECONDS - window_start))" >> $run/run.txt

  grep -q "IR report" $out/ir.log || fail "no IR report in $out/ir.log"

  # Check that the grid is fed at the feed points alone
  # NET.sp is the rail's resistive network as the solver built it, about
  # 40 MB. Its title and source list are kept in NET.sources.sp and the deck
  # is deleted once the check passes.
  for net in VDD VSS; do
    python3 flow/power/feed_check.py $net $run/sources.txt $out/$net.sp $out/ir.log --keep $out/$net.sources.sp \
      || exit 1
    rm $out/$net.sp
  done
done

# Draw the maps and judge the drop
# POWER_SCALE_MV fixes the colour scale, so that maps of two runs compare.
python3 flow/power/drop_map.py $run --scale-mv ${POWER_SCALE_MV:-0} || fail "see the lines above"
echo "IR PASS: results in $run ($((SECONDS - start)) s)"
