#!/usr/bin/env bash
# release 1.4 from the committed files: make layout with the mended range
# stream, release 1.1's and 1.2's ECOs on the partition, the ECO on the
# top's PRI inputs, sign-off of the partition by release 1.2's configuration
# and of the top by its own, the project's own checks, flat timing and the
# strict antenna probe; a step that can't run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/signoff_logs

step layout make pri-layout
step views make pri-views
step signoff-bzf_sw_antenna verdict PASS build/signoff_logs/bzf_sw_antenna.log signoff run signoff/bzf_sw_antenna.toml
step targets-bzf_sw make antenna-check LEVEL=bzf_sw
step targets-bzf make pri-check
step power-sources python3 scripts/check_sources.py signoff/bzf_pri.toml build/pri/bzf/power_sources.txt
step ir-bzf_sw make antenna-ir LEVEL=bzf_sw
step ir-bzf make pri-ir
step ir-maps make pri-ir-maps
step scan-shift make pri-scan-shift
step four-state make pri-sim-fourstate
step isolation make pri-sim-isolation
step upf-check make upf-check UPF_SOURCE=build/pri/bzf

# Sign-off's antenna check does not see a gate whose driver joins only
# through a higher metal, so the strict probe stands in for it (the 'tool:'
# row of signoff/pending)
step antenna-probe make pri-probe

# The top's DRC and LVS take the partition as a black box only where the
# partition's report shows drc and lvs passed on the same GDS. Run nothing
# on the partition while this step runs: its sign-off empties that folder
# first, and the top then checks the partition in full.
step signoff-bzf_pri verdict PASS build/signoff_logs/bzf_pri.log signoff run signoff/bzf_pri.toml

# after both sign-off runs, so that it reads their extraction
step flat-timing make pri-flat

summary
