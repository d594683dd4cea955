#!/usr/bin/env bash
# Bench runs on planted RTL faults

set -u
cd "$(dirname "$0")/../.."
work=${FAULT_BUILD:-build/faults}
jobs=${FAULT_JOBS:-2}
patches=${FAULT_PATCHES:-tests/faults}

# Each fault: patch, bench run, and the check that must report it
faults=(
  "regs_mask_count|regs|STANDIN_COUNT read at once after a write"
  "bist_wait_count|bist_fault|BIST_FAIL after a clean run that follows a failing one"
)

# Pick faults by name if any are given
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    found=0
    for entry in "${faults[@]}"; do
      if [ "${entry%%|*}" = "$name" ]; then
        selected+=("$entry")
        found=1
      fi
    done
    [ $found -eq 1 ] || { echo "run_faults: unknown fault $name"; echo "FAULT_RUNS FAIL"; exit 1; }
  done
  faults=("${selected[@]}")
fi

command -v patch >/dev/null || { echo "run_faults: patch not found"; echo "FAULT_RUNS FAIL"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
patches=$(cd "$patches" && pwd) || { echo "FAULT_RUNS FAIL"; exit 1; }

# Build and run each faulty copy in the background
for entry in "${faults[@]}"; do
  IFS='|' read -r name run message <<<"$entry"
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/src"
  cp -r rtl tb tests designs model "$copy/src/"
  if ! patch -d "$copy/src" -p1 --quiet <"$patches/$name.patch" >"$copy/patch.log" 2>&1; then
    echo "run_faults: $name: the patch does not apply, see $copy/patch.log"
    echo "FAIL" >"$copy/status"
    continue
  fi
  echo "run_faults: $name: bench run $run on the patched RTL"
  (cd "$copy/src" && BENCH_BUILD="$copy/build" BENCH_JOBS=$jobs bash tests/run_bench.sh "$run" >"$copy/bench.log" 2>&1;
   echo $? >"$copy/status") &
done
wait

# Judge each fault: the bench built, the run failed, and the named check reported it
caught=0
missed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name run message <<<"$entry"
  copy=$work/$name
  status=$(cat "$copy/status" 2>/dev/null)
  if [ "$status" = "FAIL" ]; then
    missed=$((missed + 1))
  elif ! grep -q '^run_bench: built in' "$copy/bench.log"; then
    echo "run_faults: $name: the bench did not build, see $copy/bench.log"
    missed=$((missed + 1))
  elif [ "$status" = "0" ] || ! grep -qE "^$run +FAIL" "$copy/bench.log"; then
    echo "run_faults: $name: bench run $run passed, the fault survives"
    missed=$((missed + 1))
  elif ! grep -qF "$message" "$copy/build/$run.log"; then
    echo "run_faults: $name: bench run $run failed, but not at '$message'"
    grep -E 'ERROR' "$copy/build/$run.log" | head -3 | sed 's/^/    /'
    missed=$((missed + 1))
  else
    echo "run_faults: $name: caught by bench run $run"
    grep -F "$message" "$copy/build/$run.log" | head -1 | sed 's/^/    /'
    caught=$((caught + 1))
  fi
done
echo "run_faults: $caught caught, $missed missed"
if [ $missed -eq 0 ] && [ $caught -gt 0 ]; then
  echo "FAULT_RUNS PASS"
else
  echo "FAULT_RUNS FAIL"
  exit 1
fi
