#!/usr/bin/env bash
# Clock-gate cell model check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=${BUILD_DIR:-$root/build/unit}/gate_cell
model=${CELL_MODEL:-$root/tb/unit/sg13g2_slgcp_1.sv}
mkdir -p "$work"
failed=0

# Report one simulation by the bench's own verdict
verdict() {
  local name=$1 log=$2
  if grep -q "^PASS tb_gate_cell" "$log" && ! grep -q "FAIL" "$log"; then
    echo "PASS $name: $(grep -m 1 samples "$log")"
  else
    grep -m 5 -E "ERROR|FAIL|rror" "$log" | sed 's/^/  /' || true
    echo "FAIL $name"
    failed=1
  fi
}

# Run the bench on the unit benches' model with Verilator
echo "tb_gate_cell on $(basename "$model") with Verilator"
if verilator --binary --timing -Wno-fatal --top-module tb_gate_cell -Mdir "$work/verilator" \
      "$root/tb/unit/tb_gate_cell.sv" "$model" > "$work/verilator.build.log" 2>&1; then
  "$work/verilator/Vtb_gate_cell" > "$work/verilator.log" 2>&1 || true
else
  echo "build failed" > "$work/verilator.log"
fi
verdict "model, Verilator" "$work/verilator.log"

# Run it on the same model with Icarus
echo "tb_gate_cell on $(basename "$model") with Icarus"
if iverilog -g2012 -o "$work/model.vvp" "$root/tb/unit/tb_gate_cell.sv" "$model" > "$work/model.build.log" 2>&1; then
  vvp -n "$work/model.vvp" > "$work/model.log" 2>&1 || true
else
  echo "build failed" > "$work/model.log"
fi
verdict "model, Icarus" "$work/model.log"

# Run it on the PDK's cell model, whose specify block gives the delayed pins
echo "tb_gate_cell on the PDK's sg13g2_slgcp_1 with Icarus"
if iverilog -g2012 -gspecify -o "$work/kit.vvp" "$root/tb/unit/tb_gate_cell.sv" "$cells/sg13g2_udp.v" \
      "$cells/sg13g2_stdcell.v" > "$work/kit.build.log" 2>&1; then
  vvp -n "$work/kit.vvp" > "$work/kit.log" 2>&1 || true
else
  echo "build failed" > "$work/kit.log"
fi
verdict "PDK model, Icarus" "$work/kit.log"

exit $failed
