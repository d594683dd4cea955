#!/usr/bin/env bash
# Hand-off SDC against the project's constraints

set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
source scripts/handoff_libs.sh
handoff=build/handoff
build=build/handoff_timing
levels="mci_lane mci_top"
modes="func bist shift"
corners="slow fast typ"
limit=0.001
timeout=1200

usage() {
  echo "usage: $0 [--handoff DIR] [--build DIR] [--levels LIST] [--modes LIST] [--corners LIST] [--timeout S]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --handoff) handoff=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) usage ;;
  esac
done

say() {
  echo "handoff_timing: $*"
}

fail() {
  say "$*"
  echo "HANDOFF_TIMING FAIL"
  exit 1
}

database() {
  case $1 in
    mci_lane) echo build/flow_lane/results/ihp-sg13g2/mci_lane/base/6_final.odb ;;
    mci_top) echo build/flow_top/results/ihp-sg13g2/mci_top/antenna/6_final.odb ;;
  esac
}

# Check the inputs of both sides
for level in $levels; do
  [ -s "$(database $level)" ] || fail "$(database $level) is missing"
  [ -s "$handoff/$level/$level.v" ] || fail "$handoff/$level/$level.v is missing"
  for corner in $corners; do
    [ -s "build/signoff/$level/parasitics/$(corner_pvt $corner).spef" ] ||
      fail "build/signoff/$level/parasitics/$(corner_pvt $corner).spef is missing"
    [ -s "$handoff/$level/${level}_$corner.spef" ] || fail "$handoff/$level/${level}_$corner.spef is missing"
  done
  for mode in $modes; do
    for corner in $corners; do
      sdc=$handoff/$level/${level}_${mode}_$corner.sdc
      [ -s "$sdc" ] || fail "$sdc is missing"
      if grep -n '/opt/signoff\|^ *source ' "$sdc"; then
        fail "$sdc sources another file"
      fi
    done
  done
done
rm -rf "$build"
mkdir -p "$build"

# Time one side of a level, mode and corner in a session of its own
run_side() {
  local side=$1 level=$2 mode=$3 corner=$4 log=$build/$2_$3_$4_$1.log tool
  local -a settings=(HANDOFF_TIMING_SIDE=$side HANDOFF_TIMING_LEVEL=$level HANDOFF_TIMING_MODE=$mode
    HANDOFF_TIMING_CORNER=$corner HANDOFF_TIMING_ROOT=$root)
  if [ $side = reference ]; then
    tool="openroad -no_init -no_splash -threads 3 -exit"
    settings+=(HANDOFF_TIMING_LIBS="$(corner_libs $level $corner build/views)"
      HANDOFF_TIMING_DB=$(database $level) HANDOFF_TIMING_SDC=constraints/${level}_$mode.sdc
      HANDOFF_TIMING_SPEF=build/signoff/$level/parasitics/$(corner_pvt $corner).spef)
  else
    tool="sta -no_init -no_splash -threads 3 -exit"
    settings+=(HANDOFF_TIMING_LIBS="$(corner_libs $level $corner $handoff/mci_lane)"
      HANDOFF_TIMING_NETLIST=$handoff/$level/$level.v HANDOFF_TIMING_SDC=$handoff/$level/${level}_${mode}_$corner.sdc
      HANDOFF_TIMING_SPEF=$handoff/$level/${level}_$corner.spef)
  fi
  env "${settings[@]}" timeout $timeout $tool scripts/handoff_timing.tcl > "$log" 2>&1
  echo $? > "$log.status"
}

# Run both sides of each case in turn, two cases at a time
start=$(date +%s)
cases=()
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      cases+=("$level $mode $corner")
    done
  done
done
say "${#cases[@]} cases, logs in $build"
running=0
for entry in "${cases[@]}"; do
  (run_side reference $entry; run_side handoff $entry) &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Compare the worst slacks
failed=0
printf 'handoff_timing: %-9s %-6s %-5s %10s %10s %10s %10s %9s\n' level mode corner setup_ref setup_sdc hold_ref hold_sdc diff_ps
for entry in "${cases[@]}"; do
  read -r level mode corner <<< "$entry"
  figures=()
  for side in reference handoff; do
    log=$build/${level}_${mode}_${corner}_$side.log
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    line=$(grep "^HANDOFF_TIMING_RUN $side " "$log" 2>/dev/null)
    if [ "$status" != 0 ] || [ -z "$line" ]; then
      say "$level $mode $corner: the $side session failed (status $status), see $log"
      failed=$((failed + 1))
      continue 2
    fi
    if grep -qE '^(\[)?(ERROR|Error)' "$log"; then
      say "$level $mode $corner: the $side session reported an error, see $log"
      grep -m3 -E '^(\[)?(ERROR|Error)' "$log" | sed 's/^/    /'
      failed=$((failed + 1))
      continue 2
    fi
    read -r _ _ _ _ _ _ setup _ hold <<< "$line"
    figures+=("$setup" "$hold")
  done
  verdict=$(awk -v sr="${figures[0]}" -v hr="${figures[1]}" -v sh="${figures[2]}" -v hh="${figures[3]}" -v limit=$limit '
    function abs(x) { return x < 0 ? -x : x }
    BEGIN {
      worst = abs(sr - sh) > abs(hr - hh) ? abs(sr - sh) : abs(hr - hh)
      printf "%.3f %s\n", worst * 1000, (worst > limit ? "FAIL" : "ok")
    }')
  printf 'handoff_timing: %-9s %-6s %-5s %10.4f %10.4f %10.4f %10.4f %9s\n' $level $mode $corner \
    "${figures[0]}" "${figures[2]}" "${figures[1]}" "${figures[3]}" "$verdict"
  [ "${verdict#* }" = ok ] || failed=$((failed + 1))
done

say "$(( $(date +%s) - start )) s"
if [ $failed -gt 0 ]; then
  fail "$failed of ${#cases[@]} cases differ by more than $limit ns or did not run"
fi
echo "HANDOFF_TIMING PASS"
