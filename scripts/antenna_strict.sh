#!/usr/bin/env bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck, in which a diode or driver
# protects a gate only on the layers from which it is joined to it. The kit's deck counts a diode joined
# by any metal for every layer, so a gate whose driver is reached only on a higher metal passes there.
# The copy is written at run time from the kit's deck, never committed.
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
set -euo pipefail
gds=$1
top=$2
out=$3
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: no kit deck $deck_dir/antenna.drc"; exit 1; }
[ -f "$gds" ] || { echo "antenna_strict: no GDS $gds"; exit 1; }
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log"

# The three edits; each must take exactly once, or the copy would be the kit's deck under another name
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc.new"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$edit" "$out/strict.drc.new" || true)
  if [ "$count" != 1 ]; then
    echo "antenna_strict: the edit '$edit' took $count times in the kit's deck, not once"
    exit 1
  fi
done
mv "$out/strict.drc.new" "$out/strict.drc"

start=$SECONDS
status=0
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd threads="$threads" \
  -rd report="$(realpath "$out")/antenna.lyrdb" > "$out/antenna.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$out/antenna.log"
  echo "antenna_strict: KLayout exited $status"
  exit 1
fi
python3 scripts/antenna_report.py "$out/antenna.lyrdb" "$gds" "$((SECONDS - start))"
