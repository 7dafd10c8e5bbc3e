#!/usr/bin/env bash
# runs each CI step, goes on after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
        tail -n 3 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

step function signoff run signoff/evsched.toml --only lock,design,bench,mutants --out build/ci/function
step step_count_carry make test-step_count_carry
step selftest make selftest
step flow bash .ci/flow.sh

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
