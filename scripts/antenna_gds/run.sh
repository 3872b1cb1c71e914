#!/bin/bash
# Antenna ratios measured on a GDS, with the metal and gates inside the
# SRAMs: the kit's antenna deck, made strict at run time so that a driver
# or diode counts only from the metal that joins it (the kit's deck counts
# a driver that only a higher metal joins, and so passes nets that break
# the technology LEF's ratio).
#
#   scripts/antenna_gds/run.sh GDS TOPCELL OUT_DIR
#
# THREADS pins klayout's thread count. A gate whose only items are
# cumulative metal ratios up to STAND (220 unless set) stands, and report.py
# says why. Prints ANTENNA_GDS PASS or FAIL. A missing kit deck, a klayout
# failure or an unreadable report fails.
set -euo pipefail
gds=$1 top=$2 out=$3
threads=${THREADS:-4}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "ANTENNA_GDS FAIL $*"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's antenna deck is not at $deck_dir"
[ -f "$gds" ] || fail "no layout at $gds"
command -v klayout > /dev/null || fail "klayout is not on PATH"
rm -rf "$out"
mkdir -p "$out"
# klayout reads relative paths from the deck's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# The strict copy, written outside the repository: the diode flag that the
# deck evaluates once over the whole net is dropped, and each layer's ratio
# reads 0 where diffusion (a diode or a driver) is joined at that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each substitution must have taken
grep -q '"d" => diode, var =>' "$out/strict.drc" || fail "the deck's per-layer evaluation was not found"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "the deck's ratio expression was not found"
grep -q "area(d) > 0.16 ? 1 : 0" "$out/strict.drc" && fail "the deck's diode flag is still in the strict copy"
grep -q "script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck's script folder was not set"

start=$SECONDS
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/klayout.log" > "$out/run.log" 2>&1; then
  tail -5 "$out/run.log"
  fail "klayout stopped, see $out/run.log"
fi
echo "klayout took $((SECONDS - start)) s on $threads threads"
python3 "$here/report.py" "$out/antenna.lyrdb" "$out/antenna.txt" "${STAND:-220}"
