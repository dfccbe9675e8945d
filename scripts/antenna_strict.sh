#!/bin/bash
# Antenna ratios of a GDS with the kit's deck changed so that a diode
# protects only the layers that already reach it. The kit's deck takes any
# diode on a net as protection of the whole net, and so passes a gate whose
# driver is joined only by a higher metal. The change is the one that
# signoff's help on closing gives, and a ratio over the kit's limit of 200
# is reported.
set -euo pipefail

# klayout takes a relative report path from the input's folder: make both
# absolute
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
# reports from this cumulative ratio, the kit's limit unless given lower
report=${4:-}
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
if [ -n "$report" ] && ! awk -v ratio="$report" 'BEGIN { exit !(ratio > 0 && ratio <= 200) }'; then
  echo "antenna_strict: a reporting ratio must lie above 0 and at most the limit of 200" >&2
  exit 1
fi
if [ -n "$report" ]; then
  sed -i "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f.*$/ant_b_ratio = $report/" "$out/antenna_strict.drc"
  if ! grep -q "^ant_b_ratio = $report\$" "$out/antenna_strict.drc"; then
    echo "antenna_strict: the kit's deck has changed, the reporting ratio was not set" >&2
    exit 1
  fi
fi

# each change must have taken, or the deck is the kit's own
for pattern in '"d" => diode, var =>' "put('has_diode', 0)" 'area(d) > 0.16 ? 0 : area('; do
  if ! grep -qF "$pattern" "$out/antenna_strict.drc"; then
    echo "antenna_strict: the kit's deck has changed, '$pattern' was not made" >&2
    exit 1
  fi
done

rm -f "$out/antenna_strict.lyrdb"
status=0
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna_strict.lyrdb" > "$out/antenna_strict.log" 2>&1 || status=$?
if [ $status -ne 0 ] || grep -qi "error\|unable to" "$out/antenna_strict.log" || [ ! -s "$out/antenna_strict.lyrdb" ]; then
  echo "antenna_strict: klayout failed (exit $status), see $out/antenna_strict.log" >&2
  exit 1
fi
python3 scripts/antenna_markers.py "$out/antenna_strict.lyrdb"
