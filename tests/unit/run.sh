#!/usr/bin/env bash
# Run the unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
work=${BUILD_DIR:-$root/build/unit}/bench
mkdir -p "$work"

sram="$kit/sg13g2_sram/verilog"
sram_models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=${RTL_DIR:-$root/rtl}
tb="$root/tb/unit"
gate="$rtl/clock_gate.sv $tb/sg13g2_slgcp_1.sv"
core=$(ls "$rtl"/*.sv | grep -v /channel_estimator.sv)

# bench name, its files, and the plusargs of each run separated by |
declare -A files=(
  [tb_async_fifo]="$tb/tb_async_fifo.sv $rtl/async_fifo.sv $rtl/sync_cell.sv"
  [tb_register_ring]="$tb/tb_register_ring.sv $rtl/register_ring.sv $rtl/sync_cell.sv $rtl/reset_sync.sv $gate"
  [tb_ring_resets]="$tb/tb_ring_resets.sv $rtl/register_ring.sv $rtl/sync_cell.sv $rtl/reset_sync.sv $gate"
  [tb_ring_cut_shift]="$tb/tb_ring_cut_shift.sv $rtl/register_ring.sv $rtl/sync_cell.sv $rtl/reset_sync.sv $gate"
  [tb_output_port]="$tb/tb_output_port.sv $rtl/output_port.sv $rtl/async_fifo.sv $rtl/sync_cell.sv"
  [tb_memory_bist]="$tb/tb_memory_bist.sv $rtl/memory_bist.sv $rtl/sync_cell.sv $rtl/sram_512x32.sv
    $rtl/sram_256x32.sv $rtl/sram_64x64.sv $gate $sram_models"
  [tb_output_crossing]="$tb/tb_output_crossing.sv $core $tb/sg13g2_slgcp_1.sv $sram_models"
  [tb_pad_ring]="$tb/tb_pad_ring.sv $rtl/channel_estimator.sv $tb/pad_ring/estimator_core.sv
    $kit/sg13g2_io/verilog/sg13g2_io.v"
)
declare -A runs=(
  [tb_async_fifo]="+wr_half_ps=16534 +rd_half_ps=4134|+wr_half_ps=4134 +rd_half_ps=33069|+verilator+seed+1|+verilator+seed+2|+verilator+seed+3|+verilator+seed+4|+verilator+seed+5|+verilator+seed+6|+rd_sync_stages=3 +wr_half_ps=4134 +rd_half_ps=33069|+rd_sync_stages=3 +verilator+seed+7|+rd_sync_stages=3 +verilator+seed+8"
  [tb_register_ring]="+verilator+seed+1|+verilator+seed+2"
  [tb_ring_resets]="+verilator+seed+1|+random_phase +verilator+seed+2|+random_phase +verilator+seed+3"
  [tb_ring_cut_shift]="+verilator+seed+1|+random_phase +verilator+seed+2|+random_phase +late_reset +verilator+seed+3"
  [tb_output_port]="+verilator+seed+1|+verilator+seed+2"
  [tb_memory_bist]="+fault=none|+fault=bank|+fault=tracker|+fault=abort|+fault=cell|+entry=reset|+entry=reset +fault=cell"
  [tb_output_crossing]="+verilator+seed+1|+verilator+seed+2|+verilator+seed+3"
  [tb_pad_ring]="+verilator+seed+1"
)
order=(tb_async_fifo tb_register_ring tb_ring_resets tb_ring_cut_shift tb_output_port tb_output_crossing tb_memory_bist tb_pad_ring)
if [ $# -gt 0 ]; then
  order=("$@")
fi

# Connect a ring that still has its hand-over reset port, so the ring benches
# can be run on earlier RTL
defines=()
if grep -q handover_rst_n "$rtl/register_ring.sv"; then
  echo "the ring in $rtl has a hand-over reset port"
  defines+=(+define+RING_HANDOVER_RESET)
fi

failed=0
for bench in "${order[@]}"; do
  echo "build $bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL "${defines[@]}" \
        "$root/tests/unit/kit.vlt" ${files[$bench]:?no such bench $bench} --top-module "$bench" \
        -Mdir "$work/$bench" -o "$bench" > "$work/$bench.build.log" 2>&1; then
    grep -m 10 -E "^%Error" "$work/$bench.build.log" || true
    echo "FAIL $bench: build"
    failed=1
    continue
  fi

  IFS='|' read -ra arg_sets <<< "${runs[$bench]}"
  index=0
  for args in "${arg_sets[@]}"; do
    log="$work/$bench.$index.log"
    echo "run $bench $args"
    # shellcheck disable=SC2086
    if "$work/$bench/$bench" $args > "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
      grep -E "^(clocks|FIGURE|PASS)" "$log" | sed 's/^/  /'
    else
      grep -m 10 -E "ERROR|FAIL|Error" "$log" | sed "s/^/  /" || true
      echo "FAIL $bench $args"
      failed=1
    fi
    index=$((index + 1))
  done
done

if [ $failed -eq 0 ]; then
  echo "all unit benches passed"
fi
exit $failed
