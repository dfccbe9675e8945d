#!/usr/bin/env bash
# release 1.3 from the committed files: make layout with the mended range
# stream, release 1.1's and 1.2's ECOs on the partition, sign-off of the
# partition by release 1.2's configuration and of the new top by its own,
# the project's own checks and the strict antenna probe; a step that can't
# run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
# PASS, or OPEN with every miss on the pending list
ACCEPTED="PASS|OPEN"

mkdir -p build/signoff_logs

step layout make antenna-layout
step views make antenna-views
step signoff-bzf_sw_antenna verdict "$ACCEPTED" build/signoff_logs/bzf_sw_antenna.log signoff run signoff/bzf_sw_antenna.toml
step targets make antenna-check
step power-sources python3 scripts/check_sources.py signoff/bzf_arming.toml build/antenna/bzf/power_sources.txt
step ir make antenna-ir
step ir-maps make antenna-ir-maps
step scan-shift make antenna-scan-shift
step four-state make antenna-sim-fourstate
step isolation make antenna-sim-isolation
step upf-check make upf-check UPF_SOURCE=build/antenna/bzf

# Sign-off's antenna check does not see a gate whose driver joins only
# through a higher metal, so the strict probe stands in for it (the 'tool:'
# row of signoff/pending)
step antenna-probe make antenna-probe

# The top's DRC and LVS take the partition as a black box only where the
# partition's report shows drc and lvs passed on the same GDS. Run nothing
# on the partition while this step runs: its sign-off empties that folder
# first, and the top then checks the partition in full.
step signoff-bzf_arming verdict "$ACCEPTED" build/signoff_logs/bzf_arming.log signoff run signoff/bzf_arming.toml

# after both sign-off runs, so that it reads their extraction
step flat-timing make arming-flat

summary
