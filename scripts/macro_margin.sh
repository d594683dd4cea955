#!/usr/bin/env bash
# SRAM macro setup margin, func and bist modes

set -u
cd "$(dirname "$0")/.."
root=$PWD

fail() {
  echo "macro_margin: $*"
  echo "MACRO_MARGIN FAIL"
  exit 1
}

usage="usage: scripts/macro_margin.sh lane|top [--db ODB] [--spef SPEF|none] [--lane-lib LIB] [--build DIR] [--timeout S]"
level=${1:-}
[ "$level" = lane ] || [ "$level" = top ] || fail "$usage"
shift
results=build/flow_$level/results/ihp-sg13g2/mci_$level/base
db=
spef=
lane_lib=
build=build/scripts/macro_$level
timeout=1800
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --lane-lib) lane_lib=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) fail "unknown argument $1; $usage" ;;
  esac
done

# Check the tools
for tool in openroad timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Pick the database, routed first, and its SPEF
if [ -z "$db" ]; then
  db=$results/6_final.odb
  [ -f "$db" ] || db=$results/3_place.odb
fi
[ -f "$db" ] || fail "$db is missing"
if [ -z "$spef" ] && [ "$(basename "$db")" = 6_final.odb ]; then
  spef=$(dirname "$db")/6_final.spef
  [ -f "$spef" ] || fail "$spef is missing beside the routed database"
fi
[ "$spef" = none ] && spef=
[ -z "$spef" ] || [ -f "$spef" ] || fail "$spef is missing"

# Copy the inputs, since the flows rewrite their own folders
mkdir -p "$build"
build=$(cd "$build" && pwd)
cp "$db" "$build/$level.odb" || fail "cannot copy $db"
copied_spef=
if [ -n "$spef" ]; then
  cp "$spef" "$build/$level.spef" || fail "cannot copy $spef"
  copied_spef=$build/$level.spef
fi
echo "macro_margin: $level from $db${spef:+ with $spef}, output in ${build#$root/}"

# Slow views: the cells, the flow's converted SRAM copies and, at the top, the lane
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
if [ "$level" = lane ]; then
  libs="$libs $root/build/flow_lane/views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
else
  libs="$libs $root/build/flow_top/views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  if [ -z "$lane_lib" ]; then
    lane_lib=build/flow_lane/results/ihp-sg13g2/mci_lane/base/mci_lane_slow.lib
    [ -f "$lane_lib" ] || lane_lib=build/flow_top/lane_views/mci_lane_slow.lib
  fi
  [ -f "$lane_lib" ] || fail "$lane_lib is missing"
  libs="$libs $(realpath "$lane_lib")"
  echo "macro_margin: lane timing view $lane_lib"
fi
for lib in $libs; do
  [ -f "$lib" ] || fail "$lib is missing"
done

# Time each mode in a session of its own
status=0
summary=()
for mode in func bist; do
  sdc=constraints/mci_${level}_$mode.sdc
  [ -f "$sdc" ] || fail "$sdc is missing"
  log=$build/$mode.log
  echo "macro_margin: timing mode $mode with $sdc, log ${log#$root/}"
  MACRO_MARGIN_LEVEL=$level MACRO_MARGIN_MODE=$mode MACRO_MARGIN_DB=$build/$level.odb \
    MACRO_MARGIN_SPEF=$copied_spef MACRO_MARGIN_LIBS="$libs" MACRO_MARGIN_SDC=$sdc \
    MACRO_MARGIN_BUILD=$build MACRO_MARGIN_LIMIT=0.5 \
    timeout "$timeout" openroad -no_init -no_splash -threads 3 -exit scripts/macro_margin.tcl >"$log" 2>&1
  code=$?
  grep -E '^macro_margin: ' "$log" | grep -v 'macro_margin: reading'
  [ $code -eq 124 ] && fail "openroad timed out after $timeout s in mode $mode"

  # Judge the session from its verdict, exit code and warnings
  verdict=$(grep -E "^MACRO_MARGIN_MODE $mode (PASS|FAIL) " "$log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -15 "$log" | sed 's/^/    /'
    fail "no verdict from mode $mode (exit $code), see ${log#$root/}"
  fi
  echo "$verdict"
  summary+=("$verdict")
  case $verdict in
    *PASS*) [ $code -eq 0 ] || fail "mode $mode passed but openroad exited with $code" ;;
    *) status=1 ;;
  esac
  spef_lines=$(grep -c '\.spef line' "$log")
  if [ "$spef_lines" -gt 0 ]; then
    grep '\.spef line' "$log" | head -3 | sed 's/^/    /'
    echo "macro_margin: $spef_lines SPEF lines were not applied, so the parasitics are incomplete"
    status=1
  fi
  errors=$(grep -cE '^\[ERROR|^Error' "$log")
  if [ "$errors" -gt 0 ]; then
    grep -E '^\[ERROR|^Error' "$log" | head -3 | sed 's/^/    /'
    status=1
  fi
done

# Verdict over both modes
echo "macro_margin: summary"
for line in "${summary[@]}"; do
  echo "    $line"
done
estimate=
grep -q ESTIMATE <<<"${summary[*]}" && estimate=" (estimate, placement parasitics)"
if [ $status -eq 0 ]; then
  echo "MACRO_MARGIN PASS$estimate"
else
  echo "MACRO_MARGIN FAIL$estimate"
fi
exit $status
