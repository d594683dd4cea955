#!/usr/bin/env bash
# Four-state reset simulation of mci_top

set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${RESET_SIM_BUILD:-build/reset_sim}
bench=tests/reset/reset_tb.sv

fail() {
  echo "reset_sim: $*"
  echo "RESET_SIM FAIL"
  exit 1
}

# Check the tools and the sources
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed nets of the kit timing checks undriven, so every kit cell reads X
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]\+\)\..*/\1/p' | head -1)
[ -n "$version" ] || fail "cannot read the iverilog version"
[ "$version" -ge 13 ] || fail "iverilog $version found, version 13 or later is needed for the kit cell models"
echo "reset_sim: $(command -v iverilog), Icarus Verilog $version"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$rtl/common/mci_pkg.sv" "$rtl/top/mci_top.sv" \
    "$rtl/lane/mci_lane.sv" tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "reset_sim: sources from $rtl, output in $build"

# Compile without random initialization, so every flop without a reset starts at X.
# The bench comes first because its timescale then covers the RTL, which has none.
mkdir -p "$build"
sources=("$bench" "$rtl/common/mci_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv; do
  [ "$file" = "$rtl/common/mci_pkg.sv" ] || sources+=("$file")
done
echo "reset_sim: compiling ${#sources[@]} sources with iverilog -g2012"
if ! iverilog -g2012 -s reset_tb -o "$build/reset_tb.vvp" "${sources[@]}" tb/models/*.v \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$build/compile.log" 2>&1; then
  grep -iE 'error' "$build/compile.log" | head -20
  fail "compile failed, see $build/compile.log"
fi
kit_notes=$(grep -cE 'ifnone with an edge-sensitive path|Timing checks are not supported' "$build/compile.log")
echo "reset_sim: compiled, $kit_notes notes on the kit specify blocks"
grep -vE 'ifnone with an edge-sensitive path|Timing checks are not supported|cannot be synthesized in an always_ff' \
  "$build/compile.log" | sed 's/^/    /'

# Run and keep the log
echo "reset_sim: running"
vvp -n "$build/reset_tb.vvp" >"$build/run.log" 2>&1
status=$?
grep -E '^reset_tb:' "$build/run.log"

# Judge the run from the per-output lines and the verdict
missing=0
for name in ref_prev_ready ref_next_ready vec_ready reg_ack reg_rdata \
    pix0_valid pix0_sol pix0_eol pix1_valid pix1_sol pix1_eol \
    pix2_valid pix2_sol pix2_eol pix3_valid pix3_sol pix3_eol scan_out swb_out_valid swb_out_data; do
  line=$(grep -E "^output $name " "$build/run.log")
  if [ -z "$line" ]; then
    echo "reset_sim: no state line for $name"
    missing=$((missing + 1))
  else
    echo "$line"
  fi
done
verdict=$(grep -E '^RESET_SIM (PASS|FAIL)' "$build/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict line in $build/run.log"
[ "$verdict" = "RESET_SIM PASS" ] || fail "bench verdict '$verdict'"
[ $missing -eq 0 ] || fail "$missing outputs have no state line, see $build/run.log"
if grep -qE 'ERROR|FATAL|Assertion' "$build/run.log"; then
  grep -E 'ERROR|FATAL|Assertion' "$build/run.log" | head -10
  fail "errors in $build/run.log"
fi
[ $status -eq 0 ] || fail "vvp exited with status $status, see $build/run.log"
echo "RESET_SIM PASS"
