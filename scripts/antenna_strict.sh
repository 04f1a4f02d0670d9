#!/bin/bash
# Strict antenna check of a GDS, by the kit's antenna deck with one change: at each metal and via
# layer, a gate counts as protected only where more than 0.16 um2 of contacted diffusion (a diode,
# or a driver's drain) joins it through that layer and those below, and its ratio is then 0; the
# rules for gates with a diode are never applied. The kit's deck as installed takes protection from
# the whole net, so a driver that only a higher metal joins also protects the lower layers' wires,
# which hides gates at the lanes' edges, whose abstract has no antenna areas. The deck is derived
# from the installed one at each run and is not kept in the repository.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUTDIR [extra arguments of scripts/antenna_strict.py]
#
# LAYOUT_TOOL names the layout tool (default klayout), ANTENNA_THREADS its threads (default 4).
set -u
gds=$1 topcell=$2 out=$3
shift 3
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna strict: no $deck_dir/antenna.drc"; exit 2; }
[ -f "$gds" ] || { echo "antenna strict: no $gds"; exit 2; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
# each of the three edits must have taken, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
    grep -qF -- "$pattern" "$deck" || { echo "antenna strict: the deck's edit '$pattern' did not apply"; exit 2; }
done
rm -f "$out/report.lyrdb"
"${LAYOUT_TOOL:-klayout}" -b -r "$deck" -rd input="$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" \
    -rd topcell="$topcell" -rd threads="${ANTENNA_THREADS:-4}" -rd report="$out/report.lyrdb" \
    -rd log="$out/deck.log" > "$out/run.log" 2>&1 \
    || { tail -n 5 "$out/run.log"; echo "antenna strict: the deck stopped"; exit 2; }
python3 "$(dirname "$0")/antenna_strict.py" "$out/report.lyrdb" "$@"
