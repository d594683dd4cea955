#!/usr/bin/env bash
# Recommended TopMetal2 spacing check

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "recommended_drc: $*"
  echo "RECOMMENDED_DRC FAIL"
  exit 1
}

gds=${1:-build/flow_top/results/ihp-sg13g2/mci_top/antenna/6_final.gds}
top=${2:-mci_top}
build=${RECOMMENDED_DRC_BUILD:-build/scripts/recommended_drc}
threads=${RECOMMENDED_DRC_THREADS:-4}
timeout=${RECOMMENDED_DRC_TIMEOUT:-3600}

# Check the tools and inputs
for tool in klayout timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
rules=$drc/rule_decks/beol/5_25_topmetal2.drc
for file in "$drc/ihp-sg13g2.drc" "$rules"; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -s "$gds" ] || fail "$gds is missing"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Patch TM2.bR to check with shielding off.
# The kit's rule measures TopMetal2 against its own wide part, so a wide
# neighbour's own TopMetal2 edge shields it and two wide lines at 2 um pass.
# The copy includes every other rule file from the kit by absolute path.
patched=$build/5_25_topmetal2.drc
sed -e 's/projection_limits(tm2_br_length.um + 0.001.um, nil))/projection_limits(tm2_br_length.um + 0.001.um, nil), transparent)/' \
    "$rules" > "$patched" || fail "cannot write $patched"
deck=$build/ihp-sg13g2.drc
sed -e "s|^# %include rule_decks/beol/5_25_topmetal2.drc|# %include $patched|" \
    -e "s|^# %include rule_decks/|# %include $drc/rule_decks/|" \
    -e "s|^ *script_dir = File.expand_path(File.dirname(__FILE__))|  script_dir = '$drc'|" \
    "$drc/ihp-sg13g2.drc" > "$deck" || fail "cannot write $deck"
grep -qF 'nil), transparent)' "$patched" || fail "the kit's TopMetal2 rules have changed: TM2.bR was not patched"
for pattern in "# %include $patched" "# %include $drc/rule_decks/layers_def.drc" "script_dir = '$drc'"; do
  grep -qF "$pattern" "$deck" || fail "the kit's deck has changed: '$pattern' was not written"
done
if grep -q '^# %include rule_decks/' "$deck"; then
  fail "the kit's deck has changed: a relative include was left in $deck"
fi

# Run the TopMetal2 table only, with the recommended rules on
report=$build/recommended_drc.lyrdb
log=$build/recommended_drc.log
rm -f "$report" "$log"
echo "recommended_drc: $gds ($top), $threads threads, report in ${report#$PWD/}"
start=$(date +%s)
timeout "$timeout" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd log="$log" -rd tables=topmetal2 -rd no_feol=true -rd no_beol=true -rd no_offgrid=true \
  -rd no_angle=true -rd no_pin=true -rd no_forbidden=true -rd no_recommended=false \
  -rd precheck_drc=false -rd threads="$threads" -rd run_mode=deep > "$build/klayout.out" 2>&1
status=$?
[ $status -eq 124 ] && fail "klayout timed out after $timeout s"
[ $status -eq 0 ] || fail "klayout stopped with status $status; see $build/klayout.out"
echo "recommended_drc: deck ran in $(( $(date +%s) - start )) s"

# Count the markers by rule
python3 - "$report" <<'EOF' || fail "markers found, TM2.bR not run or the report could not be read"
import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"recommended_drc: cannot read {sys.argv[1]}: {error}")
rules = [category.findtext("name") for category in root.findall("categories/category")]
print(f"recommended_drc: rules in the report: {' '.join(rules)}")
if "TM2.bR" not in rules:
    sys.exit("recommended_drc: the report lists no rule TM2.bR")
counts = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule in rules:
    print(f"recommended_drc: {rule}: {counts.get(rule, 0)} marker(s)")
unknown = sorted(set(counts) - set(rules))
if unknown:
    sys.exit(f"recommended_drc: markers under unlisted rules: {' '.join(unknown)}")
print(f"recommended_drc: {len(rules)} rules, {sum(counts.values())} markers")
sys.exit(1 if counts else 0)
EOF
echo "RECOMMENDED_DRC PASS"
