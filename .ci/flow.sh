#!/usr/bin/env bash
# synthesis and layout through placement, then the checks on the placed design
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/evsched/base
mkdir -p build/ci

make synth
make place
make flow-checks
make check-floorplan

# the floorplan check must refuse a macro turned the wrong way
if make check-floorplan CHECK_CASE=tests/cases/turned_macro.tcl > build/ci/check_floorplan_case.log 2>&1; then
    echo "the floorplan check passed a turned macro"
    exit 1
fi
grep -q "^FAIL fanout_orientation" build/ci/check_floorplan_case.log

make timing
make equiv
make placed-def
signoff run signoff/evsched.toml --early "$results/3_place.def" --out build/ci/early
