#!/usr/bin/env bash
# Quick Yosys synthesis of mci_lane for cell and flop counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
depth=${1:-2}
out=${2:-$root/build/lane_rtl/synth_depth$depth}
: "${PDK_ROOT:?PDK_ROOT is not set}"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
for file in "$cells" "$macro"; do
  [ -f "$file" ] || { echo "synth_lane: missing $file" >&2; exit 1; }
done

mkdir -p "$out"
sources=("$root/rtl/common/mci_pkg.sv" "$root/rtl/common/mci_sram_1024x64.sv" "$root/rtl/common/mci_sram_256x48.sv")
sources+=("$root"/rtl/lane/*.sv)

echo "synth_lane: depth $depth into $out"
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $macro
  read_slang --ignore-assertions --top mci_lane -G GATHER_DEPTH=$depth ${sources[*]}
  hierarchy -top mci_lane
  synth -top mci_lane -flatten
  dfflibmap -liberty $cells
  abc -liberty $cells
  opt_clean -purge
  tee -o $out/stat.txt stat -liberty $cells
  write_verilog -noattr $out/mci_lane.v
"

# Summarise cells, area and flops
awk '
  /cells$/ && !total { total = $1 }
  /Chip area/ { area = $NF }
  /sg13g2_.*df/ { flops += $1 }
  /RM_IHPSG13/ { macros += $1 }
  END {
    if (!total || !area) { print "synth_lane: no statistics found" > "/dev/stderr"; exit 1 }
    printf "synth_lane: depth %s cells %d (macros %d) flops %d area %s um2\n", depth, total, macros, flops, area
  }' depth="$depth" "$out/stat.txt"
