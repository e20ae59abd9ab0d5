#!/usr/bin/env bash
# Scan entry and APB reset simulation

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${SCAN_ENTRY_OUT:-$root/build/scan_entry}
limit=${SCAN_ENTRY_TIMEOUT:-120}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
benches=$root/tests/fourstate

fail() {
  echo "scan_entry_sim: $*"
  echo "scan_entry_sim: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "no $tool on the path"
done
always_on=(kwango_moe kw_parser kw_dispatch_buf kw_sram_256x64 kw_replicator kw_apb kw_regs kw_pwr_ctrl kw_ret_front
           kw_result_out kw_clamp kw_sync kw_clock_gate)
units=()
for unit in "${always_on[@]}"; do
  units+=("$rtl/$unit.sv")
done
models=("$root/sim/macros/fakeram_256x64.sv" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for file in "$benches/kw_apb_xstart_tb.sv" "$benches/kw_scan_entry_tb.sv" "$benches/kw_cmb_rail_model.sv" \
            "$benches/kw_apb_access.svh" \
            "${units[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$out" || fail "cannot create $out"
echo "scan_entry_sim: RTL from $rtl"
echo "scan_entry_sim: building in $out"
start=$SECONDS

# Check that the testbench watches every clamp of the top level
# The clamped nets are listed by hand in the testbench, so a new clamp would go unwatched.
clamps=$(grep -cE '^\s*kw_clamp\b' "$rtl/kwango_moe.sv")
watched=$(grep -c '_clamped !==' "$benches/kw_scan_entry_tb.sv")
echo "scan_entry_sim: kwango_moe has $clamps clamps, the testbench watches $watched"
[ "$clamps" -gt 0 ] && [ "$clamps" = "$watched" ] || fail "the testbench does not watch every clamp"

# Compile and run one testbench
# Icarus reads no concurrent assertion, so -gsupported-assertions skips those in the RTL and the Verilator testbench
# keeps them.
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local folder=$out/$name
  local status
  local verdict
  rm -rf "$folder"
  mkdir -p "$folder" || return 1
  echo "scan_entry_sim: compiling $name"
  iverilog -g2012 -gsupported-assertions -I "$benches" -o "$folder/sim.vvp" -s "$top" "$@" > "$folder/compile.log" 2>&1
  status=$?
  grep -v "sorry: ifnone with an edge-sensitive path" "$folder/compile.log" | head -20
  if [ $status -ne 0 ]; then
    echo "scan_entry_sim: $name: iverilog failed, see $folder/compile.log"
    return 1
  fi
  echo "scan_entry_sim: running $name (time-out ${limit} s)"
  timeout "$limit" vvp -n "$folder/sim.vvp" 2>&1 | tee "$folder/sim.log"
  status=$?
  if [ $status -eq 124 ]; then
    echo "scan_entry_sim: $name: timed out after $limit s"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "scan_entry_sim: $name: vvp exited with $status"
    return 1
  fi
  verdict=$(grep -x "$name: \(PASS\|FAIL\)" "$folder/sim.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    echo "scan_entry_sim: $name: no result line in $folder/sim.log"
    return 1
  fi
  [ "$verdict" = "$name: PASS" ]
}

# Run the APB slave and register file from an unknown state
failures=()
run_bench kw_apb_xstart kw_apb_xstart_tb "$benches/kw_apb_xstart_tb.sv" "$rtl/kw_apb.sv" "$rtl/kw_regs.sv" \
  "$rtl/kw_sync.sv" || failures+=(kw_apb_xstart)

# Run the top level with the combine region model
run_bench kw_scan_entry kw_scan_entry_tb "$benches/kw_scan_entry_tb.sv" "$benches/kw_cmb_rail_model.sv" "${units[@]}" \
  "${models[@]}" || failures+=(kw_scan_entry)

echo "scan_entry_sim: $((SECONDS - start)) s in all"
[ ${#failures[@]} -eq 0 ] || fail "failed: ${failures[*]}"
echo "scan_entry_sim: PASS"
