#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# function checks of both levels, then the engine's flow through global placement
step engine-bench signoff run signoff/gse_engine.toml --only lock,design,bench,mutants -j 4 --out build/ci/engine-bench
step cluster-bench signoff run signoff/gse_cluster.toml --only lock,design,bench,mutants -j 4 --out build/ci/cluster-bench
step engine-place make engine-place ENGINE_CORES=8
step engine-floorplan-targets make engine-check
step cluster-synth make cluster-synth
step withdrawn-shape make withdrawn-shape
step early make early

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
