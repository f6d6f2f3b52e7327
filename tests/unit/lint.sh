#!/usr/bin/env bash
# Lint the infrastructure modules
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
work=${BUILD_DIR:-$root/build/unit}/lint
mkdir -p "$work"
cd "${RTL_DIR:-$root/rtl}"

model_files=(
  "$root/tb/unit/sg13g2_slgcp_1.sv"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)
models=()
for f in "${model_files[@]}"; do
  models+=(-v "$f")
done
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
)

# top module and the files it needs
declare -A sources=(
  [sync_cell]="sync_cell.sv"
  [reset_sync]="reset_sync.sv"
  [clock_gate]="clock_gate.sv"
  [sram_512x32]="sram_512x32.sv clock_gate.sv"
  [sram_256x32]="sram_256x32.sv clock_gate.sv"
  [sram_64x64]="sram_64x64.sv clock_gate.sv"
  [async_fifo]="async_fifo.sv sync_cell.sv"
  [async_fifo_3]="async_fifo.sv sync_cell.sv"
  [register_ring]="register_ring.sv sync_cell.sv clock_gate.sv"
  [output_port]="output_port.sv"
  [memory_bist]="memory_bist.sv sync_cell.sv clock_gate.sv"
  [channel_estimator]="channel_estimator.sv $root/tb/unit/pad_ring/estimator_core.sv"
)
order=(sync_cell reset_sync clock_gate sram_512x32 sram_256x32 sram_64x64 async_fifo async_fifo_3
       register_ring output_port memory_bist channel_estimator)

# runs that lint a module with parameters other than its defaults
declare -A modules=([async_fifo_3]=async_fifo)
declare -A parameters=([async_fifo_3]="RD_SYNC_STAGES=3")
if [ $# -gt 0 ]; then
  order=("$@")
fi

failed=0
for name in "${order[@]}"; do
  files=${sources[$name]:?no file list for $name}
  top=${modules[$name]:-$name}
  verilator_parameters=()
  slang_parameters=()
  for parameter in ${parameters[$name]:-}; do
    verilator_parameters+=("-G$parameter")
    slang_parameters+=(-G "$parameter")
  done
  for f in $files; do
    if [ ! -f "$f" ]; then
      echo "FAIL $name: $f is missing"
      failed=1
      continue 2
    fi
  done

  # Run Verilator with the kit models as libraries
  echo "lint $name: verilator"
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL "$root/tests/unit/kit.vlt" \
        $files "${models[@]}" "${verilator_parameters[@]}" \
        --top-module "$top" > "$work/$name.verilator.log" 2>&1; then
    grep -m 10 "^%" "$work/$name.verilator.log" || true
    echo "FAIL $name: verilator"
    failed=1
    continue
  fi

  # Run Yosys with the kit cells as black boxes
  echo "lint $name: yosys read_slang"
  script=""
  for lib in "${liberty[@]}"; do
    script+="read_liberty -lib $lib; "
  done
  script+="read_slang $files ${slang_parameters[*]} --top $top; hierarchy -check -top $top; proc; check -assert; select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr"

  # Count the pads of the chip top against the pinout
  if [ "$top" = channel_estimator ]; then
    script+="; select -assert-count 35 t:sg13g2_IOPadIn; select -assert-count 31 t:sg13g2_IOPadOut30mA"
    script+="; select -assert-count 5 t:sg13g2_IOPadVdd; select -assert-count 5 t:sg13g2_IOPadVss"
    script+="; select -assert-count 4 t:sg13g2_IOPadIOVdd; select -assert-count 4 t:sg13g2_IOPadIOVss"
    script+="; select -assert-count 84 t:sg13g2_IOPad*; select -assert-none t:sg13g2_Corner"
  fi
  if ! yosys -p "$script" > "$work/$name.yosys.log" 2>&1; then
    grep -m 20 -iE "error|warning" "$work/$name.yosys.log" || true
    echo "FAIL $name: yosys"
    failed=1
    continue
  fi
  if grep -q "^Warning" "$work/$name.yosys.log"; then
    grep -m 20 "^Warning" "$work/$name.yosys.log" || true
    echo "FAIL $name: yosys warnings"
    failed=1
    continue
  fi
  echo "PASS $name"
done

exit $failed
