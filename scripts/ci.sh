#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each step leaves its log and its exit status in build/ci.
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

# CI stops the engine at global placement without its timing-driven mode, at
# eight threads, and the top is built on the views of that placement.
engine_results=$PWD/build/flow_engine/results/asap7/gse_engine/base
placed=(ENGINE_GP_TIMING_DRIVEN=0 ENGINE_PLACE_CORES=8 ENGINE_PLACED_SOURCE=3_3_place_gp ENGINE_VIEWS=$engine_results/placed_views)

# function checks of both levels beside the flow
step engine-bench signoff run signoff/gse_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/engine-bench &
step cluster-bench signoff run signoff/gse_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/cluster-bench &

flow() {
    step engine-place-gp make engine-place-gp ENGINE_CORES=8 "${placed[@]}"
    step engine-floorplan-targets make engine-check "${placed[@]}"
    step cluster-synth make cluster-synth "${placed[@]}"
    step withdrawn-shape make withdrawn-shape "${placed[@]}"
    step early make early "${placed[@]}"
}
flow
wait

passed=0
failed=0
for name in engine-bench cluster-bench engine-place-gp engine-floorplan-targets cluster-synth withdrawn-shape early; do
    if [ ! -f "build/ci/$name.status" ]; then
        failed=$((failed + 1))
        echo "ci: FAIL $name (no status)"
        continue
    fi
    read -r code seconds < "build/ci/$name.status"
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: pass $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "ci: FAIL $name ($seconds s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
done

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
