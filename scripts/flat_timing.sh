#!/usr/bin/env bash
set -u

export FLAT_OUT=${FLAT_OUT:-build/flat}
export PARTITION_PATH=${PARTITION_PATH:-u_sw}
export TOP_NETLIST=${TOP_NETLIST:-${TOP_BUILD:-build/bzf}/final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-${PARTITION_BUILD:-build/bzf_sw}/final.v}
# least slack that passes, setup and hold
export FLAT_SETUP_MIN=${FLAT_SETUP_MIN:-0}
export FLAT_HOLD_MIN=${FLAT_HOLD_MIN:-0}
# %s stands for the corner in a SPEF name and for the mode in the SDC's
sdc=${FLAT_SDC:-constraints/bzf/%s.sdc}

# Sign-off's own extraction of a level where its run read this very
# database; otherwise the flow's nominal extraction, whose slow and fast
# copies are scaled, and the figures are then estimates. Each level's build
# and sign-off folders default to release 1.0's.
top_build=${TOP_BUILD:-build/bzf}
partition_build=${PARTITION_BUILD:-build/bzf_sw}
top_signoff=${TOP_SIGNOFF:-build/signoff/bzf}
partition_signoff=${PARTITION_SIGNOFF:-build/signoff/bzf_sw}
extraction() {
  if cmp -s "$1/final.odb" "$2/layout/final.odb" &&
     [ -s "$2/parasitics/slow_1p08V_125C.spef" ] &&
     [ -s "$2/parasitics/fast_1p32V_m40C.spef" ]; then
    echo "signoff"
  else
    echo "flow"
  fi
}
top_source=$(extraction "$top_build" "$top_signoff")
partition_source=$(extraction "$partition_build" "$partition_signoff")
if [ "${FLAT_SIGNOFF_ONLY:-0}" = 1 ] && { [ "$top_source" != signoff ] || [ "$partition_source" != signoff ]; }; then
  echo "flat: FAIL sign-off's extraction is missing or stale (top $top_source, partition $partition_source)"
  exit 2
fi
spef_of() {
  if [ "$3" = signoff ]; then
    echo "$2/parasitics/%s.spef"
  else
    echo "$1/final_%s.spef"
  fi
}
top_spef=${TOP_SPEF:-$(spef_of "$top_build" "$top_signoff" "$top_source")}
partition_spef=${PARTITION_SPEF:-$(spef_of "$partition_build" "$partition_signoff" "$partition_source")}
modes=${FLAT_MODES:-func_on func_off shift}
corners=${FLAT_CORNERS:-slow fast}
export DERATE=${DERATE:-0.05}

# the kit's views come from make, which exports SLOW_LIBS and FAST_LIBS
if [ -z "${SLOW_LIBS:-}" ] || [ -z "${FAST_LIBS:-}" ]; then
  echo "flat: FAIL SLOW_LIBS and FAST_LIBS are not set; run through make"
  exit 2
fi
mkdir -p "$FLAT_OUT"

session() {
  mode=$1
  corner=$2
  MODE=$mode CORNER=$corner \
    TOP_SPEF=$3 PARTITION_SPEF=$4 FLAT_SDC=$(printf "$5" "$mode") \
    sta -no_splash -exit scripts/flat_timing.tcl > "$FLAT_OUT/${mode}_$corner.log" 2>&1
  echo $? > "$FLAT_OUT/${mode}_$corner.rc"
}
export -f session

corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
    *) echo "$1" ;;
  esac
}

# two sessions at a time
for mode in $modes; do
  for corner in $corners; do
    # sign-off names its parasitics by the kit's corner
    top_corner=$corner
    partition_corner=$corner
    [ "$top_source" = signoff ] && top_corner=$(corner_name "$corner")
    [ "$partition_source" = signoff ] && partition_corner=$(corner_name "$corner")
    echo "$mode $corner $(printf "$top_spef" "$top_corner") $(printf "$partition_spef" "$partition_corner") $sdc"
  done
done | xargs -P 2 -L 1 bash -c 'session "$@"' session

summary=$FLAT_OUT/summary.txt
status=0
{
  printf "%-9s %-5s %9s %10s %9s %10s %9s %9s %6s %6s %s\n" mode corner setup_wns setup_tns hold_wns hold_tns \
    cross_su cross_ho unann uncon verdict
  for mode in $modes; do
    for corner in $corners; do
      rc=$(cat "$FLAT_OUT/${mode}_$corner.rc")
      if [ "$rc" != 0 ]; then
        status=1
      fi
      if [ -s "$FLAT_OUT/${mode}_$corner/figures.txt" ] && [ "$rc" -le 1 ]; then
        cat "$FLAT_OUT/${mode}_$corner/figures.txt"
      else
        status=1
        printf "%-9s %-5s %s\n" "$mode" "$corner" "ERROR($(grep -m 1 -E 'FAIL|Error' "$FLAT_OUT/${mode}_$corner.log"))"
      fi
    done
  done
  echo "ns; setup passes from $FLAT_SETUP_MIN, hold from $FLAT_HOLD_MIN; cross: worst slack through the partition's pins; unann: loaded nets without parasitics; uncon: unconstrained endpoints"
  echo "parasitics: top from the $top_source extraction, partition from the $partition_source extraction"
  if [ "$top_source" = flow ] || [ "$partition_source" = flow ]; then
    echo "estimate: the flow's slow and fast parasitics are its nominal extraction, scaled"
  fi
} > "$summary"
cat "$summary"

if [ $status != 0 ]; then
  echo "flat: FAIL"
  exit 1
fi
echo "flat: PASS"
