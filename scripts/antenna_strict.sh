#!/bin/bash
# Antenna ratios of a GDS with the kit's deck changed so that a diode
# protects only the layers that already reach it. The kit's deck takes any
# diode on a net as protection of the whole net, and so passes a gate whose
# driver is joined only by a higher metal. The change is the one that
# signoff's help on closing gives, and a ratio over the kit's limit of 200
# is reported.
set -euo pipefail

gds=$1
top=$2
out=$3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -f "$gds" ]; then
  echo "antenna_strict: no GDS at $gds" >&2
  exit 1
fi
mkdir -p "$out"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" \
  "$deck/antenna.drc" > "$out/antenna_strict.drc"

# each change must have taken, or the deck is the kit's own
for pattern in '"d" => diode, var =>' "put('has_diode', 0)" 'area(d) > 0.16 ? 0 : area('; do
  if ! grep -qF "$pattern" "$out/antenna_strict.drc"; then
    echo "antenna_strict: the kit's deck has changed, '$pattern' was not made" >&2
    exit 1
  fi
done

klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna_strict.lyrdb" > "$out/antenna_strict.log" 2>&1
python3 scripts/antenna_markers.py "$out/antenna_strict.lyrdb"
