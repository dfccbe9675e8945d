#!/usr/bin/env bash
# sign-off of both levels from the committed files: layout to GDS, the
# sign-off command on each level, then the project's own checks; a step that
# can't run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
# PASS, or OPEN with every miss on the pending list
ACCEPTED="PASS|OPEN"

mkdir -p build/signoff_logs

step layout make layout
step views make views
step signoff-bzf_sw verdict "$ACCEPTED" build/signoff_logs/bzf_sw.log signoff run signoff/bzf_sw.toml
step targets-bzf_sw make check LEVEL=bzf_sw CHECK_DB=build/bzf_sw/final.odb
step targets-bzf make check LEVEL=bzf CHECK_DB=build/bzf/final.odb
step power-sources python3 scripts/check_sources.py signoff/bzf.toml build/bzf/power_sources.txt
step ir-bzf_sw make ir LEVEL=bzf_sw IR_DB=build/bzf_sw/final.odb
step ir-bzf make ir LEVEL=bzf IR_DB=build/bzf/final.odb
step ir-maps make ir-maps
step scan-shift make scan-shift
step four-state make sim-fourstate
step isolation make sim-isolation
step upf-check make upf-check

# The top's DRC and LVS take the partition as a black box only where the
# partition's report in build/signoff/bzf_sw shows drc and lvs passed on the
# same GDS. Run nothing on the partition while this step runs: its sign-off
# empties that folder first, and the top then checks the partition in full.
step signoff-bzf verdict "$ACCEPTED" build/signoff_logs/bzf.log signoff run signoff/bzf.toml

# after both sign-off runs, so that it reads their extraction
step flat-timing make flat

summary
