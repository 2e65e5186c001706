#!/bin/sh
# Stricter antenna check of a GDS
#
# The kit's antenna deck counts a gate as protected when a diode joins its net on any metal, also
# one above the gate's own antenna, and the sign-off command's antenna check reads the routed
# database, in which a hardened block's abstract has no gate area. This check runs a run-time copy
# of the kit's deck that counts such a diode as absent, and reads its report with read_report.py.
#
# Usage: tests/antenna/strict.sh GDS TOPCELL [OUTPUT_FOLDER]
set -u
gds=${1:?GDS file}
top=${2:?top cell}
out=${3:-build/antenna/$top}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() {
    echo "antenna: $1"
    echo "ANTENNA FAIL"
    exit 1
}
[ -f "$gds" ] || fail "no GDS $gds"
# The deck saves its report relative to the GDS's folder: give it absolute paths
gds=$(realpath "$gds")
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")
[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck in $deck_dir"
command -v klayout >/dev/null || fail "no klayout"
rm -f "$out/antenna.lyrdb"

# The copy: a diode on the net counts only where the gate's own antenna has none, and the deck's
# other files are read from the kit
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc" ||
    fail "cannot write the deck's copy"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$out/strict.drc" || fail "the kit's deck has changed: the edit '$edit' did not apply"
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    >"$out/klayout.log" 2>&1 || fail "klayout stopped, see $out/klayout.log"
# KLayout ends with status 0 when the deck cannot save its report
! grep -q "^ERROR" "$out/klayout.log" || fail "klayout reported an error, see $out/klayout.log"
python3 "$(dirname "$0")/read_report.py" "$out/antenna.lyrdb"
