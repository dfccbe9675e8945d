#!/usr/bin/env bash
# release 1.1 from the committed files: release 1.0's layout, the ECO on its
# partition, sign-off of both levels by the ECO's configurations and the
# project's own checks on the ECO's databases; a step that can't run counts
# as failed
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
# PASS, or OPEN with every miss on the pending list
ACCEPTED="PASS|OPEN"

mkdir -p build/signoff_logs

step eco-layout make eco-layout
step top-unchanged scripts/top_unchanged.sh build/bzf build/eco/bzf
step views make eco-views
step signoff-bzf_sw_eco verdict "$ACCEPTED" build/signoff_logs/bzf_sw_eco.log signoff run signoff/bzf_sw_eco.toml
step targets make eco-check
step power-sources python3 scripts/check_sources.py signoff/bzf_eco.toml build/eco/bzf/power_sources.txt
step ir make eco-ir
step ir-maps make eco-ir-maps
step scan-shift make eco-scan-shift
step four-state make eco-sim-fourstate
step isolation make eco-sim-isolation
step upf-check make upf-check UPF_SOURCE=build/eco/bzf

# The top's DRC and LVS take the partition as a black box only where the
# partition's report shows drc and lvs passed on the same GDS. Run nothing
# on the partition while this step runs: its sign-off empties that folder
# first, and the top then checks the partition in full.
step signoff-bzf_eco verdict "$ACCEPTED" build/signoff_logs/bzf_eco.log signoff run signoff/bzf_eco.toml

# after both sign-off runs, so that it reads their extraction
step flat-timing make eco-flat

summary
