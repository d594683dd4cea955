#!/usr/bin/env bash
# Hand-off views of mci_top and mci_lane

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top_results=build/flow_top/results/ihp-sg13g2/mci_top/antenna
top_placed=build/flow_top/results/ihp-sg13g2/mci_top/base
lane_results=build/flow_lane/results/ihp-sg13g2/mci_lane/base
top_signoff=build/signoff/mci_top
lane_signoff=build/signoff/mci_lane
corners="slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C"
out=build/handoff

fail() {
  echo "handoff: $*" >&2
  echo "HANDOFF FAIL"
  exit 1
}

# Check the routed levels, and the parasitics by corner from their sign-off runs
for file in $top_results/6_final.gds $top_results/6_final.odb $top_results/6_final.v $top_placed/scan_chains.txt \
            $lane_results/6_final.gds $lane_results/6_final.v \
            build/views/mci_lane.lef build/views/mci_lane_slow.lib build/views/mci_lane_typ.lib build/views/mci_lane_fast.lib; do
  [ -s "$file" ] || fail "$file is missing"
done
for entry in $corners; do
  for run in $top_signoff $lane_signoff; do
    [ -s "$run/parasitics/${entry#*:}.spef" ] || fail "$run/parasitics/${entry#*:}.spef is missing (run the level's sign-off first)"
  done
done

# Write the top's timing views, one corner in each session
for corner in fast typ slow; do
  echo "handoff: top view at the $corner corner"
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/top/config.mk" FLOW_VARIANT=antenna run \
    RUN_SCRIPT="$root/flow/common/views.tcl" CORNERS=$corner VIEW_SDC="$root/constraints/mci_top_flow.sdc" \
    RUN_LOG_NAME_STEM=views_$corner > build/handoff_views_$corner.log 2>&1 ||
    fail "the $corner view failed; see build/handoff_views_$corner.log"
  [ -s $top_results/mci_top_$corner.lib ] || fail "no $corner view written"
done
[ -s $top_results/mci_top.lef ] || fail "no top abstract written"

# Collect the views
rm -rf $out
mkdir -p $out/mci_top $out/mci_lane
cp $top_results/6_final.gds $out/mci_top/mci_top.gds
cp $top_results/mci_top.lef $out/mci_top/mci_top.lef
cp $top_results/6_final.v $out/mci_top/mci_top.v
cp $top_placed/scan_chains.txt $out/mci_top/mci_top_chains.txt
for corner in slow typ fast; do
  cp $top_results/mci_top_$corner.lib $out/mci_top/mci_top_$corner.lib
  cp build/views/mci_lane_$corner.lib $out/mci_lane/mci_lane_$corner.lib
done
cp constraints/mci_top_*.sdc $out/mci_top/
cp $lane_results/6_final.gds $out/mci_lane/mci_lane.gds
cp build/views/mci_lane.lef $out/mci_lane/mci_lane.lef
cp $lane_results/6_final.v $out/mci_lane/mci_lane.v
for entry in $corners; do
  cp $top_signoff/parasitics/${entry#*:}.spef $out/mci_top/mci_top_${entry%%:*}.spef
  cp $lane_signoff/parasitics/${entry#*:}.spef $out/mci_lane/mci_lane_${entry%%:*}.spef
done
cp constraints/mci_lane_*.sdc $out/mci_lane/

# Record what was handed off
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
sums=$(cd $out && find . -type f ! -name MANIFEST | sort | xargs sha256sum) || fail "cannot checksum $out"
{ echo "# Baraboo-MCI hand-off views from commit $commit"; echo "$sums"; } > $out/MANIFEST
echo "handoff: $(($(wc -l < $out/MANIFEST) - 1)) files in $out"
echo "HANDOFF PASS"
