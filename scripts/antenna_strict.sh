#!/bin/bash
# Stricter antenna check of a merged GDS
#
# The kit's antenna deck treats a net as protected when any diode joins it, also one that only a
# higher metal reaches, so a gate that a hardened block drives across its edge can pass while it
# is exposed during the lower metals' etch. This check runs a copy of the kit's deck, made here at
# run time, that counts no diode as protection: every gate's cumulative ratio is judged against
# the limit without a diode. The copy is written to the work folder and never kept in the project.
#
# Usage: antenna_strict.sh GDS TOPCELL WORK
# Exit 0 only when the deck ran to its end and reported no violation.
set -uo pipefail

fail() { echo "antenna strict: FAIL $*"; exit 1; }

[ $# -eq 3 ] || { echo "usage: antenna_strict.sh GDS TOPCELL WORK"; exit 2; }
gds=$1 top=$2 work=$3
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$work" || fail "cannot make $work"
# The deck takes the report's path from the input's folder: give both in full
gds=$(realpath "$gds") work=$(realpath "$work")

# Count no diode as protection, and read the deck's own includes from the kit
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" || fail "cannot write $deck"
# Each edit must have taken, or the copy would be the stock deck under another name
grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag was not cleared in the deck copy"
grep -q '"d" => diode, var =>' "$deck" || fail "the ratio's diode input was not added in the deck copy"
grep -q "area(d) > 0.16 ? 0 : area(" "$deck" || fail "the ratio was not changed in the deck copy"
grep -q "^script_dir = '$deck_dir'" "$deck" || fail "the include folder was not set in the deck copy"

report=$work/antenna.lyrdb
rm -f "$report"
echo "antenna strict: checking $gds (top cell $top)"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" > "$work/antenna.log" 2>&1 \
    || { tail -5 "$work/antenna.log"; fail "the deck stopped (log $work/antenna.log)"; }
[ -s "$report" ] || fail "the deck wrote no report"

# One line for each rule with violations; the run fails on any
python3 - "$report" <<'PY' || exit 1
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna strict: FAIL cannot read the report: {error}")
rules = [name for name in (category.findtext("name") for category in root.iter("category")) if name]
needed = [f"Ant.b_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
missing = [rule for rule in needed if rule not in rules]
if missing:
    sys.exit(f"antenna strict: FAIL the report has no rule {', '.join(missing)}")
counts = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule in rules:
    if counts.get(rule):
        print(f"antenna strict: {rule} {counts[rule]} violations")
total = sum(counts.values())
print(f"antenna strict: {len(rules)} rules in the report, {total} violations")
if total:
    sys.exit(f"antenna strict: FAIL {total} violations")
print("antenna strict: PASS, no violation")
PY
