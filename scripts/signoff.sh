#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps

engine=build/flow_engine/results/asap7/gse_engine/base
top=build/flow_top/results/asap7/gse_cluster/base
cores=${SIGNOFF_CORES:-8}

# The key of a step is the content of the committed sources and of the
# built files that the step reads. A step that passed with the same key is
# not run again, so that a run stopped part way resumes where it stopped;
# the layout steps always run, since make skips their stages by content.
sources_key() {
    {
        git rev-parse HEAD:rtl HEAD:tb HEAD:tests HEAD:model HEAD:signoff HEAD:constraints \
            HEAD:designs HEAD:scripts HEAD:flow HEAD:Makefile
        git diff HEAD -- rtl tb tests model signoff constraints designs scripts flow Makefile
    } | sha1sum | cut -d' ' -f1
}

step_key() {
    { sources_key; sha1sum "$@" 2>&1; } | sha1sum | cut -d' ' -f1
}

# Each step leaves its log, exit status and key; a failed step does not stop
# the ones after it unless they need its results.
step() {
    local name=$1 key=$2
    shift 2
    local status=build/signoff_steps/$name.status
    if [ "$key" != "-" ] && [ -f "$status" ] && [ "$(cat "build/signoff_steps/$name.key" 2>/dev/null)" = "$key" ]; then
        local code seconds
        read -r code seconds < "$status"
        if [ "$code" -eq 0 ]; then
            echo "signoff: $name passed before on the same inputs (key $key), not run again"
            return 0
        fi
    fi
    rm -f "$status" "build/signoff_steps/$name.key"
    local start=$SECONDS
    echo "signoff: $name"
    "$@" > "build/signoff_steps/$name.log" 2>&1
    local code=$?
    echo "$code $((SECONDS - start))" > "$status"
    [ "$key" != "-" ] && echo "$key" > "build/signoff_steps/$name.key"
    return $code
}

# both levels to GDS, the engine first; the layout stages run at the thread
# counts that flow/gse_engine/rules.mk and flow/gse_cluster/rules.mk pin, and
# $cores serves the rest
rm -f build/signoff_steps/engine-layout.status build/signoff_steps/cluster-layout.status
step engine-layout - make engine-gds engine-views ENGINE_CORES=$cores
layout=$?
if [ $layout -eq 0 ]; then
    step cluster-layout - make cluster-final CLUSTER_CORES=$cores
    layout=$?
fi

engine_files="$engine/1_2_yosys.v $engine/6_final.odb $engine/6_final.gds $engine/6_final.v"
top_files="$top/1_2_yosys.v $top/6_final.odb $top/6_final.gds $top/6_final.v"
both="$(step_key $engine_files $top_files)"

# hand-off views, which the command's rebuilt check compares with the
# committed ones
step views "$both" make views

# The command's own run on each level, the engine first since the top's
# levels check reads the engine's report. SIGNOFF_RECORD=1 renews
# runs/signoff.csv from these runs.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
step signoff-engine "$(step_key $engine_files)" signoff run signoff/gse_engine.toml -j $cores "${record[@]}"
step signoff-cluster "$(step_key $engine_files $top_files build/signoff/gse_engine/report.json)" \
    signoff run signoff/gse_cluster.toml -j $cores "${record[@]}"

# the project's own checks
step scan-shift "$both" make scan-shift
step reset-sim "$(step_key)" make reset-sim
step rebank "$(step_key)" make rebank
step flat-timing "$both" make flat-timing
step targets "$both" make targets
step withdrawn-shape "$both" make withdrawn-shape-final

passed=0
failed=0
for name in engine-layout cluster-layout views signoff-engine signoff-cluster scan-shift reset-sim rebank \
    flat-timing targets withdrawn-shape; do
    status=build/signoff_steps/$name.status
    if [ ! -f "$status" ]; then
        failed=$((failed + 1))
        echo "signoff: FAIL $name, not run"
        continue
    fi
    read -r code seconds < "$status"
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "signoff: pass $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "signoff: FAIL $name ($seconds s), see build/signoff_steps/$name.log"
    fi
done
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
