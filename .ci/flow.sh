#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/evsched/base
mkdir -p build/ci

make synth
make place
make flow-checks

# a floorplan or scan miss may stand only while signoff/pending lists it as floorplan_ITEM
if ! make check-floorplan > build/ci/check_floorplan.log 2>&1; then
    cat build/ci/check_floorplan.log
    grep -q "^[0-9]* passed, [0-9]* failed" build/ci/check_floorplan.log
    for item in $(sed -n 's/^FAIL \([a-z_]*\).*/\1/p' build/ci/check_floorplan.log | sort -u); do
        if ! grep -q "^floorplan_$item\b" signoff/pending 2>/dev/null; then
            echo "floorplan check failed on $item, which signoff/pending does not list"
            exit 1
        fi
    done
    echo "floorplan check: every miss is pending"
fi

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
