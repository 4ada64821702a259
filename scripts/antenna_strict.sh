#!/usr/bin/env bash
# ------------------------------------------------------------------
# antenna_strict.sh: the kit's antenna rules on a GDS, strict reading
# ------------------------------------------------------------------
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
#
# The kit's antenna deck counts any driver or diode on a net as
# protection on every layer, and then applies the diode limits. This run
# reads the same deck with three edits made at run time in OUTDIR: a
# layer's metal (or via) area counts unless a driver or diode of over
# 0.16 um2 is joined to the gate by that layer and those below it, and
# every net is held to the limits without a diode (Ant.b, Ant.d). It sees
# the metal and gates inside the SRAMs, which check_antennas does not.
# scripts/antenna_strict.py reads the report; an Ant.b ratio up to 220
# is listed and stands, anything else fails.

set -euo pipefail
gds=$1 top=$2 out=$3 threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "FAIL antenna_strict: $*"; exit 1; }
[ -f "$gds" ] || fail "no layout $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out"
deck=$out/antenna_strict.drc
report=$(cd "$out" && pwd)/antenna_strict.lyrdb
rm -f "$report"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"

# each edit must have taken
grep -q "put('has_diode', 0)" "$deck" || fail "deck edit: diode flag not found in the kit's deck"
grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$deck" || fail "deck edit: layer evaluation not found"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "deck edit: layer ratio not found"
grep -q "^script_dir = '$deck_dir'" "$deck" || fail "deck edit: rule values folder not found"

start=$(date +%s)
if ! klayout -b -r "$deck" -rd input="$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" \
        -rd topcell="$top" -rd report="$report" -rd threads="$threads" > "$out/antenna_strict.log" 2>&1; then
    tail -5 "$out/antenna_strict.log"
    fail "klayout stopped (log $out/antenna_strict.log)"
fi
grep -q "Executing rule Ant.i" "$out/antenna_strict.log" || fail "the deck did not reach its last rule"
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s"
python3 "$here/antenna_strict.py" "$report"
