#!/usr/bin/env bash
# Hand-off views of mci_top and mci_lane

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
source scripts/handoff_libs.sh
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top_results=build/flow_top/results/ihp-sg13g2/mci_top/antenna
top_placed=build/flow_top/results/ihp-sg13g2/mci_top/base
lane_results=build/flow_lane/results/ihp-sg13g2/mci_lane/base
top_signoff=build/signoff/mci_top
lane_signoff=build/signoff/mci_lane
corners="slow typ fast"
modes="func bist shift"
out=build/handoff
work=build/handoff_work

fail() {
  echo "handoff: $*" >&2
  echo "HANDOFF FAIL"
  exit 1
}

# Check the routed levels, and the parasitics by corner from their sign-off runs
for file in $top_results/6_final.gds $top_results/6_final.odb $top_results/6_final.spef $top_results/6_final.v \
            $top_placed/scan_chains.txt \
            $lane_results/6_final.gds $lane_results/6_final.odb $lane_results/6_final.def $lane_results/6_final.v \
            build/views/mci_lane.lef build/views/mci_lane_slow.lib build/views/mci_lane_typ.lib build/views/mci_lane_fast.lib; do
  [ -s "$file" ] || fail "$file is missing"
done
for corner in $corners; do
  for run in $top_signoff $lane_signoff; do
    [ -s "$run/parasitics/$(corner_pvt $corner).spef" ] ||
      fail "$run/parasitics/$(corner_pvt $corner).spef is missing (run the level's sign-off first)"
  done
done

# Check that each level's sign-off passed on the GDS that is handed off
signed_off() {
  python3 - "$1" "$2" <<'EOF'
import hashlib, json, sys
report, gds = sys.argv[1], sys.argv[2]
run = json.load(open(report))
digest = hashlib.sha256(open(gds, "rb").read()).hexdigest()
if run.get("verdict") != "PASS":
    sys.exit(f"{report} gives {run.get('verdict')}, not PASS")
if run.get("inputs", {}).get(gds) != digest:
    sys.exit(f"{gds} is not the GDS that {report} judged")
print(f"{run['name']} sign-off PASS, version {run['version']}, {gds} sha256 {digest}")
EOF
}
lane_verdict=$(signed_off $lane_signoff/report.json $lane_results/6_final.gds) || fail "lane: see above"
top_verdict=$(signed_off $top_signoff/report.json $top_results/6_final.gds) || fail "top: see above"
echo "handoff: $lane_verdict"
echo "handoff: $top_verdict"

# Write the top's timing views, one corner in each session. The flow runs
# with its own work folder here, so the routed results stay untouched.
rm -rf $work
views_home=$root/$work/flow_top
views=$views_home/results/ihp-sg13g2/mci_top/antenna
mkdir -p $views
ln -s $root/$top_results/6_final.odb $views/6_final.odb
ln -s $root/$top_results/6_final.spef $views/6_final.spef
for corner in fast typ slow; do
  echo "handoff: top view at the $corner corner"
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/top/config.mk" FLOW_VARIANT=antenna run \
    WORK_HOME=$views_home NUM_CORES=3 RUN_SCRIPT="$root/flow/common/views.tcl" CORNERS=$corner \
    VIEW_SDC="$root/constraints/mci_top_flow.sdc" RUN_LOG_NAME_STEM=views_$corner > $work/views_$corner.log 2>&1 ||
    fail "the $corner view failed; see $work/views_$corner.log"
  [ -s $views/mci_top_$corner.lib ] || fail "no $corner view written"
done
[ -s $views/mci_top.lef ] || fail "no top abstract written"

# Resolve the SDC of each mode and corner on the routed level, in a session
# with that corner alone, as sign-off reads it. The register nearest the
# mean clock arrival differs from corner to corner, and at the top no single
# register comes within 1 ps of the mean at all three.
resolve() {
  local level=$1 mode=$2 corner_list=$3 output=$4 lane_views=build/views database signoff_run
  shift 4
  if [ $level = mci_lane ]; then
    database=$lane_results/6_final.odb signoff_run=$lane_signoff
  else
    database=$top_results/6_final.odb signoff_run=$top_signoff
  fi
  local -a settings=(HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_DB=$database HANDOFF_ROOT=$root
    "HANDOFF_CORNERS=$corner_list" HANDOFF_SDC_OUT=$root/$work/sdc/$output.sdc "$@")
  for corner in $corner_list; do
    settings+=("HANDOFF_LIBS_$corner=$(corner_libs $level $corner $lane_views)"
      HANDOFF_SPEF_$corner=$signoff_run/parasitics/$(corner_pvt $corner).spef)
  done
  env "${settings[@]}" timeout 1800 openroad -no_init -no_splash -threads 3 -exit scripts/handoff_sdc.tcl \
    > $work/sdc/$output.log 2>&1
}

# Write the netlists in the slow functional sessions, and the lane's budgets
# in a session with all corners, so that one reference pin serves them all
mkdir -p $work/sdc
running=0
start_session() {
  resolve "$@" &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait -n || true
    running=$((running - 1))
  fi
}
start_session mci_lane func "$corners" mci_lane_budgets_session HANDOFF_BUDGETS_OUT=$root/$work/sdc/mci_lane_budgets.sdc
for level in mci_lane mci_top; do
  for mode in $modes; do
    for corner in $corners; do
      if [ $mode = func ] && [ $corner = slow ]; then
        start_session $level $mode $corner ${level}_${mode}_$corner HANDOFF_NETLIST_OUT=$root/$work/sdc/$level.v
      else
        start_session $level $mode $corner ${level}_${mode}_$corner
      fi
    done
  done
done
wait
echo "handoff: resolved SDC in $work/sdc"
for session in mci_lane_budgets_session $(for level in mci_lane mci_top; do for mode in $modes; do
    for corner in $corners; do echo ${level}_${mode}_$corner; done; done; done); do
  grep -q '^HANDOFF_SDC PASS' $work/sdc/$session.log || fail "the SDC of $session was not resolved; see $work/sdc/$session.log"
  grep '^HANDOFF_REFERENCE' $work/sdc/$session.log | sed 's/^/handoff: /'
done

# Collect the views
rm -rf $out
mkdir -p $out/mci_top $out/mci_lane
cp $top_results/6_final.gds $out/mci_top/mci_top.gds
cp $views/mci_top.lef $out/mci_top/mci_top.lef
cp $work/sdc/mci_top.v $out/mci_top/mci_top.v
cp $top_placed/scan_chains.txt $out/mci_top/mci_top_chains.txt
for corner in $corners; do
  cp $views/mci_top_$corner.lib $out/mci_top/mci_top_$corner.lib
  cp build/views/mci_lane_$corner.lib $out/mci_lane/mci_lane_$corner.lib
done
cp $lane_results/6_final.gds $out/mci_lane/mci_lane.gds
cp build/views/mci_lane.lef $out/mci_lane/mci_lane.lef
cp $work/sdc/mci_lane.v $out/mci_lane/mci_lane.v
cp $work/sdc/mci_lane_budgets.sdc $out/mci_lane/mci_lane_budgets.sdc
for corner in $corners; do
  cp $top_signoff/parasitics/$(corner_pvt $corner).spef $out/mci_top/mci_top_$corner.spef
  cp $lane_signoff/parasitics/$(corner_pvt $corner).spef $out/mci_lane/mci_lane_$corner.spef
done
for level in mci_lane mci_top; do
  for mode in $modes; do
    for corner in $corners; do
      cp $work/sdc/${level}_${mode}_$corner.sdc $out/$level/
    done
  done
done

# Write the order of the lane's scan chains, which the top's order refers to
python3 scripts/chain_order.py $out/mci_lane/mci_lane.v $out/mci_lane/mci_lane_chains.txt > $work/chain_order.log 2>&1 || {
  cat $work/chain_order.log
  fail "the lane's chains could not be traced; see $work/chain_order.log"
}
grep '^chain_order: chain' $work/chain_order.log | sed 's/^/handoff: /'

# Check the lane abstract against the lane's layout
python3 scripts/check_lane_lef.py --lef $out/mci_lane/mci_lane.lef --def $lane_results/6_final.def \
  --gds $out/mci_lane/mci_lane.gds > $work/check_lane_lef.log 2>&1 || {
  cat $work/check_lane_lef.log
  fail "the lane abstract does not match its layout; see $work/check_lane_lef.log"
}
sed 's/^/handoff: /' $work/check_lane_lef.log

# Check that the resolved SDC times each level as constraints/ does
bash scripts/handoff_timing.sh --handoff $out --build $work/timing > $work/timing.log 2>&1 || {
  cat $work/timing.log
  fail "the hand-off SDC does not time as constraints/; see $work/timing.log"
}
grep '^handoff_timing: ' $work/timing.log | sed 's/^handoff_timing: /handoff: /'

# Check that no view is missing or empty
for level in mci_lane mci_top; do
  expected="$level.gds $level.lef $level.v"
  for corner in $corners; do
    expected="$expected ${level}_$corner.lib ${level}_$corner.spef"
  done
  for mode in $modes; do
    for corner in $corners; do
      expected="$expected ${level}_${mode}_$corner.sdc"
    done
  done
  if [ $level = mci_top ]; then
    expected="$expected mci_top_chains.txt"
  else
    expected="$expected mci_lane_budgets.sdc mci_lane_chains.txt"
  fi
  for view in $expected; do
    [ -s $out/$level/$view ] || fail "$out/$level/$view is missing or empty"
  done
done

# Record what was handed off
commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
sums=$(cd $out && find . -type f ! -name MANIFEST | sort | xargs sha256sum) || fail "cannot checksum $out"
{
  echo "# Baraboo-MCI hand-off views"
  echo "# commit $commit, $changes tracked files differing from it"
  echo "# run ${HANDOFF_RUN:-not named}"
  echo "# $lane_verdict"
  echo "# $top_verdict"
  echo "$sums"
} > $out/MANIFEST
echo "handoff: $(echo "$sums" | wc -l) files in $out"
echo "HANDOFF PASS"
