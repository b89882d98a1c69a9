#!/usr/bin/env bash
# Antenna ratios of a GDS by the kit's antenna deck, counting a driver or diode only from the metal that joins it
#
# usage: scripts/antenna_strict.sh GDS TOPCELL WORKDIR
#
# check_antennas (and signoff's antenna check) reads a macro only through its LEF, and the kit's antenna.drc takes a
# net's driver or diode as protection on every layer once any metal joins it. This check writes a copy of the kit's
# deck into WORKDIR at run time, in which a diode or driver diffusion counts on a layer only when the metal up to that
# layer joins it to the gate, and runs it on the whole GDS, macros included. Every marker of the report fails the
# check; a missing tool, deck, GDS or report, a deck that the edits no longer fit, or an unread report fails too.
set -o pipefail
fail() { echo "antenna-strict: FAIL $*"; exit 1; }
[ $# -eq 3 ] || fail "usage: $0 GDS TOPCELL WORKDIR"
gds=$1 top=$2 work=$3
threads=${ANTENNA_THREADS:-4}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$gds" ] || fail "no GDS $gds"
[ -s "$deck_dir/antenna.drc" ] || fail "no deck $deck_dir/antenna.drc"
command -v klayout >/dev/null || fail "klayout is not installed"
mkdir -p "$work" || fail "cannot make $work"
# The deck takes a relative report path from the GDS's folder, so both are made absolute
gds=$(realpath "$gds") && work=$(realpath "$work") || fail "cannot resolve $gds or $work"
rm -f "$work/antenna.lyrdb" "$work/strict.drc"

# The three edits: no net-wide diode flag, the diode layer joined to each layer's ratio, and a ratio of zero on a
# layer where a diode or driver of more than 0.16 um2 is joined
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc" ||
    fail "cannot write $work/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$work/strict.drc" || fail "the kit's deck no longer takes the edit: $edit"
done

echo "antenna-strict: $gds ($top), $threads threads"
start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    -rd threads="$threads" > "$work/klayout.log" 2>&1 || { tail -20 "$work/klayout.log"; fail "klayout stopped"; }
# KLayout can end with status 0 after an error in the deck's last step, such as writing the report
if grep -q '^ERROR' "$work/klayout.log"; then
    grep -m3 -A3 '^ERROR' "$work/klayout.log"
    fail "klayout reported an error"
fi
echo "antenna-strict: the deck took $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/antenna_report.py" "$work/antenna.lyrdb"
