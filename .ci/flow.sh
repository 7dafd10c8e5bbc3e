#!/usr/bin/env bash
# the flow through global placement of one variant (base for A, compact for the derivative, fast for
# the 1.0 GHz grade, d for the D stepping) with its checks
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${1:-base}
case $variant in
    base) name=evsched; config=flow/config.mk ;;
    compact) name=evsched_compact; config=flow/compact.mk ;;
    fast) name=evsched_fast; config=flow/fast.mk ;;
    d) name=evsched_d; config=flow/d.mk ;;
    *) echo "unknown variant $variant"; exit 2 ;;
esac
results=build/flow/results/asap7/evsched/$variant
logs=build/ci/$variant
mkdir -p "$logs"
flow() {
    make "$@" FLOW_VARIANT="$variant"
}

flow synth
flow place
flow flow-checks

# a floorplan or scan miss may stand only while signoff/pending lists it as floorplan_ITEM
if ! flow check-floorplan > "$logs/check_floorplan.log" 2>&1; then
    cat "$logs/check_floorplan.log"
    grep -q "^[0-9]* passed, [0-9]* failed" "$logs/check_floorplan.log"
    for item in $(sed -n 's/^FAIL \([a-z_]*\).*/\1/p' "$logs/check_floorplan.log" | sort -u); do
        if ! grep -q "^floorplan_$item\b" signoff/pending 2>/dev/null; then
            echo "floorplan check failed on $item, which signoff/pending does not list"
            exit 1
        fi
    done
    echo "floorplan check: every miss is pending"
fi

# the floorplan check must refuse a macro turned the wrong way
if flow check-floorplan CHECK_CASE=tests/cases/turned_macro.tcl > "$logs/check_floorplan_case.log" 2>&1; then
    echo "the floorplan check passed a turned macro"
    exit 1
fi
grep -q "^FAIL fanout_orientation" "$logs/check_floorplan_case.log"

# the derivative's own bad inputs: A's belt in its core, which loses the rows west of bitmap banks
# 0 and 1, and an outline of 600 rows by 4,200 sites, which is 63% full
if [ "$variant" = compact ]; then
    make selftest-compact
fi

flow timing
flow equiv
flow placed-def
signoff run "signoff/$name.toml" --early "$results/3_place.def" --out "build/ci/early_$variant"
