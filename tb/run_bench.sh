#!/usr/bin/env bash
# Kwango-MoE testbench build and runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-1.176}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# find the kit models of the cells that the RTL instantiates
kit_files=()
for cell in AND2x2_ASAP7_75t_R ICGx1_ASAP7_75t_R; do
  file=$(grep -l "^\s*module\s\+$cell\b" "$stdcell"/*.v | head -n 1)
  if [ -z "$file" ]; then
    echo "run_bench: no kit model of $cell in $stdcell" >&2
    exit 2
  fi
  kit_files+=("$file")
done
mapfile -t kit_files < <(printf '%s\n' "${kit_files[@]}" | sort -u)

# build
echo "run_bench: building in $build"
mkdir -p "$build"
# a failed build must not leave an earlier binary to run
rm -f "$build/obj/Vkw_tb"
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD \
  --top-module kw_tb -Mdir "$build/obj" \
  rtl/*.sv sim/macros/*.sv "${kit_files[@]}" \
  tb/kw_scoreboard.sv tb/kw_apb_driver.sv tb/kw_regulator_model.sv tb/kw_xbar_model.sv tb/kw_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vkw_tb" ]; then
  grep -m 20 "%Error" "$build/build.log" >&2
  echo "run_bench: build failed, see $build/build.log" >&2
  exit 2
fi

# run every plusargs entry, one a line in tb/plusargs.txt
mapfile -t entries < <(grep -v '^\s*$' tb/plusargs.txt)
passed=0
failed=0
start_all=$(date +%s.%N)
for entry in "${entries[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vkw_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # skip the report that Verilator prints after $finish
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "$log"
    grep -m 5 "BENCH FAIL\|%Error" "$log" | sed 's/^/      /'
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf '%d passed, %d failed, %.1f s of runs\n' "$passed" "$failed" "$total"
[ "$failed" -eq 0 ]
