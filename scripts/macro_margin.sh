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

usage="usage: scripts/macro_margin.sh lane|top [--db ODB] [--signoff DIR] [--lane-lib LIB] [--build DIR] [--timeout S]"
level=${1:-}
[ "$level" = lane ] || [ "$level" = top ] || fail "$usage"
shift
signoff_run=build/signoff/mci_$level
db=
lane_lib=build/views/mci_lane_slow.lib
build=build/scripts/macro_$level
timeout=1800
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --signoff) signoff_run=$2; shift 2 ;;
    --lane-lib) lane_lib=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) fail "unknown argument $1; $usage" ;;
  esac
done

# Check the tools
for tool in openroad timeout cmp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Take sign-off's slow-corner parasitics and the layout they were extracted from.
# The flow's own SPEF is about 12% lighter, so it is never a substitute.
spef=$signoff_run/parasitics/slow_1p08V_125C.spef
[ -s "$spef" ] || fail "sign-off's slow-corner SPEF $spef is missing; run the sign-off of mci_$level first (make $level-signoff)"
signoff_db=$signoff_run/layout/final.odb
[ -f "$signoff_db" ] || fail "sign-off's layout $signoff_db is missing, so the SPEF has no database to belong to"
[ -n "$db" ] || db=$signoff_db
[ -f "$db" ] || fail "$db is missing"
cmp -s "$db" "$signoff_db" || fail "$db differs from sign-off's layout $signoff_db, which the SPEF was extracted from"

# Copy the inputs, since a sign-off run empties its folder
mkdir -p "$build"
build=$(cd "$build" && pwd)
cp "$db" "$build/$level.odb" || fail "cannot copy $db"
cp "$spef" "$build/$level.spef" || fail "cannot copy $spef"
echo "macro_margin: $level from $db with $spef, output in ${build#$root/}"

# Slow views as sign-off reads them: the cells, the SRAMs (sign-off's mended
# copy where it wrote one) and, at the top, the lane's view
libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram_dir=$(realpath "$FLOW_HOME")/platforms/ihp-sg13g2/lib
for sram in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  lib=$signoff_run/liberty$sram_dir/${sram}_slow_1p08V_125C.lib
  [ -f "$lib" ] || lib=$sram_dir/${sram}_slow_1p08V_125C.lib
  libs="$libs $(realpath "$lib")"
done
if [ "$level" = top ]; then
  [ -f "$lane_lib" ] || fail "$lane_lib is missing"
  libs="$libs $(realpath "$lane_lib")"
fi
for lib in $libs; do
  [ -f "$lib" ] || fail "$lib is missing"
  echo "macro_margin: view ${lib#$root/}"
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
    MACRO_MARGIN_SPEF=$build/$level.spef MACRO_MARGIN_LIBS="$libs" MACRO_MARGIN_SDC=$sdc \
    MACRO_MARGIN_BUILD=$build MACRO_MARGIN_LIMIT=0.5 MACRO_MARGIN_ROOT=$root \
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
if [ $status -eq 0 ]; then
  echo "MACRO_MARGIN PASS"
else
  echo "MACRO_MARGIN FAIL"
fi
exit $status
