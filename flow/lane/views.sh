#!/bin/bash
# Lane hand-off views

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$root/build/flow_lane/results/ihp-sg13g2/mci_lane/base
views=$root/build/views

# Write each corner in a session of its own. With several corners loaded,
# every view gets the slow clock-to-output, which hides hold at the top.
for corner in fast typ slow; do
  echo "views: $corner corner"
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/lane/config.mk" \
    run RUN_SCRIPT="$root/flow/common/views.tcl" CORNERS=$corner VIEW_SDC="$root/constraints/mci_lane_flow.sdc" RUN_LOG_NAME_STEM=views_$corner
  test -s "$results/mci_lane_$corner.lib" || { echo "views: no $corner view written" >&2; exit 1; }
done

# Check the abstract's supply pins, then copy for the top
for supply in VDD VSS; do
  if ! awk -v pin="$supply" '$1 == "PIN" && $2 == pin {inside = 1} inside && /LAYER TopMetal1/ {found = 1} inside && $1 == "END" && $2 == pin {inside = 0} END {exit !found}' "$results/mci_lane.lef"; then
    echo "views: $supply has no pin on TopMetal1 in mci_lane.lef" >&2
    exit 1
  fi
done
# Add each pin's antenna data from the lane's database, which the abstract
# leaves out, so that the top's repair sees the lane's gates and wire
stage=${VIEW_STAGE:-6_final}
echo "views: antenna data from $stage.odb"
openroad -python -no_init "$root/flow/lane/antenna_lef.py" "$results/$stage.odb" "$results/mci_lane.lef"
if ! awk '$1 == "PIN" {pin = $2; data = 0; power = 0}
          pin != "" && $1 == "USE" && ($2 == "POWER" || $2 == "GROUND") {power = 1}
          pin != "" && $1 ~ /^ANTENNA/ {data = 1}
          pin != "" && $1 == "END" && $2 == pin {if (!power && !data) {print "views: pin " pin " has no antenna data" > "/dev/stderr"; bad = 1}; pin = ""}
          END {exit bad}' "$results/mci_lane.lef"; then
  exit 1
fi
mkdir -p "$views"
cp "$results/mci_lane.lef" "$views/"
if [ "${VIEW_STAGE:-6_final}" = 6_final ]; then
  cp "$results/6_final.gds" "$views/mci_lane.gds"
else
  echo "views: estimated from $VIEW_STAGE, without parasitics or GDS"
  rm -f "$views/mci_lane.gds"
fi
for corner in slow typ fast; do
  cp "$results/mci_lane_$corner.lib" "$views/mci_lane_$corner.lib"
done
echo "views: copied to $views"
ls -l "$views"
