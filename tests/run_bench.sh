#!/usr/bin/env bash
# Build and run the Baraboo-MCI testbench

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
jobs=${BENCH_JOBS:-3}
period=9.876
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

runs=(
  "+test=workload"
  "+test=bist"
  "+test=bist_fault +fault_macro=u_lane2.u_bank_ne.u_sram.u_macro,u_vrow0.u_sram.u_macro +fault_bit=37 +fault_value=1 +fault_runs=1"
  "+test=jumps"
  "+test=matte"
  "+test=edges"
  "+test=ahead"
  "+test=bist_midline"
  "+test=reset"
  "+test=stalls"
  "+test=regs"
  "+test=streams"
)

all_runs=("${runs[@]}")

# Pick runs by name if any are given
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    found=0
    for entry in "${runs[@]}"; do
      if [ "${entry%% *}" = "+test=$name" ]; then
        selected+=("$entry")
        found=1
      fi
    done
    # A scenario of the streams run can also run alone
    if [ $found -eq 0 ] && [ -f "tests/cases/$name/expected.hex" ]; then
      selected+=("+test=$name")
      found=1
    fi
    if [ $found -eq 0 ]; then
      echo "run_bench: unknown run $name"
      exit 2
    fi
  done
  runs=("${selected[@]}")
fi

# Check the tools
command -v verilator >/dev/null || { echo "run_bench: verilator not found"; exit 2; }
command -v python3 >/dev/null || { echo "run_bench: python3 not found"; exit 2; }

# Check that both design files list exactly these runs
for design in designs/mci_top.json designs/mci_lane.json; do
  if ! printf '%s\n' "${all_runs[@]}" | python3 -c '
import json, sys
listed = json.load(open(sys.argv[1]))["bench"]["plusargs"]
sys.exit(0 if listed == [line.rstrip("\n") for line in sys.stdin] else 1)' "$design"; then
    echo "run_bench: the bench plusargs in $design differ from this script's runs"
    exit 2
  fi
done

# Check the sources and the case files
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" rtl/common/mci_pkg.sv rtl/lane/mci_lane.sv tb/mci_tb.sv; do
  [ -f "$file" ] || { echo "run_bench: $file is missing"; exit 2; }
done
depth=$(sed -n 's/.*parameter[^;]*GATHER_DEPTH[[:space:]]*=[[:space:]]*\([0-9]\+\).*/\1/p' rtl/lane/mci_lane.sv | head -1)
[ -n "$depth" ] || { echo "run_bench: no GATHER_DEPTH default in rtl/lane/mci_lane.sv"; exit 2; }
for folder in tests/cases/*/; do
  title=$(head -1 "$folder/expected.hex" 2>/dev/null)
  case "$title" in
    *"GATHER_DEPTH $depth)"*) ;;
    *) echo "run_bench: $folder was not generated for GATHER_DEPTH $depth, run tests/gen_cases.py"; exit 2 ;;
  esac
done
echo "run_bench: GATHER_DEPTH $depth, case files match"

# Build
mkdir -p "$build"
echo "run_bench: building in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --Mdir "$build/obj" --top-module mci_tb -o mci_tb \
    rtl/common/mci_pkg.sv $(ls rtl/common/*.sv | grep -v mci_pkg.sv) rtl/lane/*.sv rtl/top/*.sv tb/models/*.v \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tb/mci_tb.sv >"$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi
printf 'run_bench: built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry and judge its log
passed=0
failed=0
total_time=0
printf '%-14s %-8s %10s %8s\n' run verdict cycles seconds
for entry in "${runs[@]}"; do
  name=${entry%% *}
  name=${name#+test=}
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mci_tb" $entry +period_ns=$period >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_time=$(echo "$total_time + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  cycles=$(sed -n 's/.*: \([0-9]\+\) cycles simulated.*/\1/p' "$log" | tail -1)
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-14s %-8s %10s %8.1f\n' "$name" "$verdict" "${cycles:-?}" "$seconds"
  if [ $verdict = FAIL ]; then
    grep -E 'ERROR|%Error|Assertion|%Fatal' "$log" | head -5 | sed 's/^/    /'
  fi
  grep -E '^FIGURE|WARNING' "$log" | sed 's/^/    /'
  grep -E '^\[[0-9]+\] [a-z_]+: [0-9]+ errors$' "$log" | sed 's/^\[[0-9]*\] /    /'
done
printf 'run_bench: %.1f s of simulation in all\n' "$total_time"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
