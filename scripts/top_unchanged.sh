#!/usr/bin/env bash
# The ECO leaves the top's layout as release 1.0 built it: the ECO's copy of
# each of the top's files must equal release 1.0's byte for byte. Only the
# GDS, which merges the new partition, may differ.
#   scripts/top_unchanged.sh [RELEASE_FOLDER] [ECO_FOLDER]
set -u
release=${1:-build/bzf}
eco=${2:-build/eco/bzf}
status=0
for file in final.odb final.def final.v final_pg.v final_slow.spef final_typ.spef final_fast.spef scan_order.tsv \
  power_sources.txt; do
  if [ ! -s "$release/$file" ] || [ ! -s "$eco/$file" ]; then
    echo "top_unchanged: FAIL $file is missing"
    status=1
  elif ! cmp -s "$release/$file" "$eco/$file"; then
    echo "top_unchanged: FAIL $eco/$file differs from $release/$file"
    status=1
  fi
done
if [ $status = 0 ]; then
  echo "top_unchanged: PASS"
fi
exit $status
