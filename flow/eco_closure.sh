#!/usr/bin/env bash
# Close every mode on the extraction of the last ECO pass
#
# Times func and bist at the slow and fast corners and shift at both, each
# mode and corner in a session of its own, on a fresh extraction of the
# database. When func or bist misses setup or hold, or a pin other than the
# board-facing pad pins is over its slew or capacitance limit, it runs a func
# pass of flow/eco.tcl; when only shift misses, a shift pass. It then times
# the result again, up to ECO_ROUNDS rounds, and copies the first database
# that meets every mode to the output. It fails with the reason when a round
# cannot run or the last round still misses.
#
# Usage (from make, which exports the flow's variables):
#   flow/eco_closure.sh INPUT OUTPUT
# with INPUT and OUTPUT database names under ROUTE_DIR, without .odb.

set -u -o pipefail
cd "$(dirname "$0")/.."

route=$ROUTE_DIR
current=$1
output=$2
rounds=${ECO_ROUNDS:-3}
threads=${ROUTE_THREADS:-6}
openroad="openroad -no_splash -exit -threads $threads"
record=$route/reports/$output.rpt
: > $record

fail() {
  echo "CLOSURE FAIL: $*" | tee -a $record
  exit 1
}

[ -f $route/$current.odb ] || fail "no $route/$current.odb"

for round in $(seq 1 $((rounds + 1))); do
  # Extract the database unless its extraction is newer than it
  if [ ! -f $route/${current}_slow.spef ] || [ $route/$current.odb -nt $route/${current}_slow.spef ]; then
    EXTRACT_ODB=$route/$current.odb EXTRACT_SPEF=$route/$current \
      $openroad -log $route/logs/${current}_extract.log flow/extract.tcl > /dev/null 2>&1 \
      || fail "extraction of $current stopped, see $route/logs/${current}_extract.log"
  fi

  # Time every mode at the slow and fast corners
  summary=$route/reports/${current}_closure.rpt
  : > $summary
  for pair in "func slow" "func fast" "bist slow" "bist fast" "shift slow" "shift fast"; do
    set -- $pair
    TIMING_ODB=$route/$current.odb TIMING_SPEF=$route/$current TIMING_MODE=$1 TIMING_CORNER=$2 \
      TIMING_SUMMARY=$summary $openroad -log $route/logs/closure_${current}_$1_$2.log flow/timing_report.tcl \
      > /dev/null 2>&1 || fail "timing of $current in $1 mode at the $2 corner stopped"
  done
  [ $(wc -l < $summary) = 6 ] || fail "$summary does not hold six lines"
  echo "closure: round $round, $current" | tee -a $record
  sed 's/^/  /' $summary | tee -a $record

  # Judge each line: setup, hold and the pins over their limits
  verdict=$(awk '
    NF != 16 || $3 != "setup" || $8 != "hold" || $13 != "electrical" { bad = 1 }
    ($1 == "func" || $1 == "bist") && ($4 < 0 || $9 < 0 || $14 > 0) { func = 1 }
    $1 == "shift" && ($4 < 0 || $9 < 0 || $14 > 0) { shift = 1 }
    END { if (bad) print "unparsed"; else if (func) print "func"; else if (shift) print "shift"; else print "met" }
  ' $summary)
  case $verdict in
    unparsed) fail "a line of $summary could not be read" ;;
    met)
      cp $route/$current.odb $route/$output.odb
      for suffix in "" _slow _fast; do
        cp $route/$current$suffix.spef $route/$output$suffix.spef
      done
      echo "CLOSURE PASS: $current meets every mode; written as $output" | tee -a $record
      exit 0 ;;
  esac
  [ $round -le $rounds ] || fail "$current still misses in $verdict mode after $rounds rounds"

  # Repair the mode that misses
  next=${output}_$round
  echo "closure: round $round runs a $verdict pass into $next" | tee -a $record
  ECO_IN=$current ECO_OUT=$next ECO_MODE=$verdict \
    $openroad -log $route/logs/$next.log flow/eco.tcl > /dev/null 2>&1 \
    || fail "the $verdict pass into $next stopped, see $route/logs/$next.log"
  current=$next
done
