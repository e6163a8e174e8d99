#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh    Build the testbench in Verilator and run every run
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-rtl}
flags=${BENCH_FLAGS:-}
filter=${1:-}
period="+period_ns=1"

runs=(
  "+test=hits"
  "+test=fills"
  "+test=latency"
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=directed"
  "+test=core_reset"
  "+test=regport"
  "+test=tap"
  "+test=mbist"
  "+test=mbist +mem_fault=u_bank3:255:127:1 +mask_fault=u_rob0:0"
)

# Build
# The output-queue depth check binds into the RTL, so it stays out of the
# sign-off bench, which also runs on netlists.
mkdir -p "$build"
sources=("$rtl/tl1_pkg.sv" $(ls "$rtl"/*.sv | grep -v "^$rtl/tl1_pkg.sv\$") "$rtl"/models/*.sv tb/models/*.sv tb/tl1_tb.sv
         tb/tl1_out_queue_check.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 -Itb -I"$rtl" $flags \
     --Mdir "$build/obj" -o tl1_tb --top-module tl1_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed; see $build/build.log"
  exit 1
fi

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  [[ -n "$filter" && "$run" != *"$filter"* ]] && continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/tl1_tb" +verilator+seed+1 $run $period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-62s %s %6.2f s  %s\n' "$run" "$verdict" "$seconds" \
    "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ')"
  if [[ $verdict == FAIL ]]; then
    grep -m 3 -E 'BENCH ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
done
printf 'all runs: %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[[ $failed -eq 0 ]]
