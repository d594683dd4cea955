#!/usr/bin/env bash
# Build and run the top-level development harness with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl/harness}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
stub=$root/build/top_rtl/stub
mkdir -p "$build"

# Pick the lane and bank: the real ones once they exist, else the local stand-ins (LANE=stub forces them)
lane=$root/rtl/lane/mci_lane.sv
if [ -f "$lane" ] && [ "${LANE:-}" != stub ]; then
  lane_files=$(ls "$root"/rtl/lane/*.sv)
  echo "harness: using the lane RTL in rtl/lane"
elif [ -f "$stub/mci_lane.sv" ] && [ -f "$stub/mci_bank.sv" ]; then
  lane_files="$stub/mci_lane.sv $stub/mci_bank.sv"
  echo "harness: using the stand-in lane from $stub"
else
  echo "harness: no lane RTL and no stand-in in $stub" >&2
  exit 1
fi

# Check the kit models
for model in "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$stub/cells.v"; do
  if [ ! -f "$model" ]; then
    echo "harness: missing model $model" >&2
    exit 1
  fi
done

# Build
echo "harness: building in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_harness -Mdir "$build/obj" +define+FUNCTIONAL \
  "$root"/rtl/common/mci_pkg.sv \
  "$root"/rtl/common/mci_sync.sv \
  "$root"/rtl/common/mci_clock_gate.sv \
  "$root"/rtl/common/mci_sram_256x48.sv \
  "$root"/rtl/common/mci_sram_1024x64.sv \
  "$root"/rtl/top/*.sv \
  $lane_files \
  "$stub/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/top/top_harness.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run and require an explicit pass
echo "harness: running"
"$build/obj/Vtop_harness" | tee "$build/run.log"
grep -q "^RESULT PASS" "$build/run.log"
