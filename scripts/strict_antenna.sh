#!/usr/bin/env bash
# Strict antenna check of the top's GDS

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "strict_antenna: $*"
  echo "STRICT_ANTENNA FAIL"
  exit 1
}

gds=${1:-build/flow_top/results/ihp-sg13g2/mci_top/antenna/6_final.gds}
top=${STRICT_ANTENNA_TOP:-mci_top}
build=${STRICT_ANTENNA_BUILD:-build/scripts/antenna}
threads=${STRICT_ANTENNA_THREADS:-4}
timeout=${STRICT_ANTENNA_TIMEOUT:-7200}

# Check the tools and inputs
for tool in klayout timeout python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc is missing"
[ -s "$gds" ] || fail "$gds is missing"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Count a diode only on the part of the net that reaches it at each layer.
# The kit's deck takes a diode anywhere on the net, so a lane input whose
# diode joins it only through a higher metal passes there. The signoff
# antenna check cannot see these nets, because the lane's abstract has no
# gate areas.
deck=$build/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$deck" || fail "the kit's antenna deck has changed: '$pattern' was not written"
done

# Run the deck
report=$build/antenna.lyrdb
log=$build/antenna.log
rm -f "$report" "$log"
echo "strict_antenna: $gds ($top), $threads threads, report in ${report#$PWD/}"
start=$(date +%s)
timeout "$timeout" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd log="$log" -rd threads="$threads" -rd run_mode=deep > "$build/klayout.out" 2>&1
status=$?
[ $status -eq 124 ] && fail "klayout timed out after $timeout s"
[ $status -eq 0 ] || fail "klayout stopped with status $status; see $build/klayout.out"
echo "strict_antenna: deck ran in $(( $(date +%s) - start )) s"

# Count the markers by rule
python3 - "$report" <<'EOF' || fail "markers found or the report could not be read"
import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"strict_antenna: cannot read {sys.argv[1]}: {error}")
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit("strict_antenna: the report lists no rules")
counts = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"strict_antenna: {rule}: {count} marker(s)")
print(f"strict_antenna: {len(rules)} rules, {sum(counts.values())} markers")
sys.exit(1 if counts else 0)
EOF
echo "STRICT_ANTENNA PASS"
