#!/usr/bin/env bash
# runs each CI step, goes on after a failure, and ends with the count. The function checks of the RTL,
# the bench of C's patched RTL, and the flows of A, the derivative, the 1.0 GHz grade and the D
# stepping run side by side after the shared synthesis and the patched sources.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo passed > "build/ci/$name.status"
        echo "--- $name passed ($((SECONDS - start)) s)"
        tail -n 3 "build/ci/$name.log"
    else
        echo failed > "build/ci/$name.status"
        echo "--- $name FAILED ($((SECONDS - start)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

step synth make synth c-sources d-sources
step function signoff run signoff/evsched.toml --only lock,design,bench,coverage,mutants --out build/ci/function &
step function_c signoff run signoff/evsched_c.toml --only design,bench --out build/ci/function_c &
step flow env THREADS=4 bash .ci/flow.sh base &
step flow_compact env THREADS=4 bash .ci/flow.sh compact &
step flow_fast env THREADS=4 bash .ci/flow.sh fast &
step flow_d env THREADS=4 bash .ci/flow.sh d &
wait
step step_count_carry make test-step_count_carry
step selftest make selftest

passed=$(grep -l passed build/ci/*.status | wc -l)
failed=$(grep -l failed build/ci/*.status | wc -l)
if [ "$failed" -gt 0 ]; then
    echo "failed steps: $(grep -l failed build/ci/*.status | xargs -n1 basename | sed 's/\.status$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ]
