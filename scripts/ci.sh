#!/usr/bin/env bash
# checks run at every landing; a step that can't run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
# signoff prints PARTIAL with exit 0 when every check it ran passed
ACCEPTED="PARTIAL|PASS|OPEN"

mkdir -p build/ci

step model python3 model/check_model.py

# the release's configurations, read without running a check
step configurations signoff validate signoff/bzf_sw_antenna.toml
step configurations-top signoff validate signoff/bzf_pri.toml

step function-bzf verdict "$ACCEPTED" build/ci/function_bzf.log \
  signoff run signoff/bzf_pri.toml --only lock,design,bench,coverage,mutants --out build/ci/function_bzf

step function-bzf_sw verdict "$ACCEPTED" build/ci/function_bzf_sw.log \
  signoff run signoff/bzf_sw_antenna.toml --only lock,design,bench,coverage,mutants --out build/ci/function_bzf_sw

step flow-bzf_sw make ci-flow

step early-bzf_sw verdict "$ACCEPTED" build/ci/early_bzf_sw.log \
  signoff run signoff/bzf_sw_antenna.toml --early build/bzf_sw/global.odb --out build/ci/early_bzf_sw

step synth-bzf make synth-level LEVEL=bzf

step early-bzf verdict "$ACCEPTED" build/ci/early_bzf.log \
  signoff run signoff/bzf_pri.toml --early build/bzf/synth.v --out build/ci/early_bzf

step targets-bzf_sw make check LEVEL=bzf_sw

summary
