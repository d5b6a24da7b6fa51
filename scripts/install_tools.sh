#!/usr/bin/env bash
set -euo pipefail

# tools the project runs, and the Debian package that provides each where one exists
declare -A package=(
    [python3]=python3
    [make]=make
    [git]=git
    [verilator]=verilator
    [iverilog]=iverilog
    [yosys]=yosys
    [openroad]=
    [sta]=
    [klayout]=klayout
    [signoff]=
)

missing=()
for tool in "${!package[@]}"; do
    command -v "$tool" >/dev/null 2>&1 || missing+=("$tool")
done

if [ ${#missing[@]} -gt 0 ]; then
    installable=()
    for tool in "${missing[@]}"; do
        if [ -n "${package[$tool]}" ]; then
            installable+=("${package[$tool]}")
        fi
    done
    if [ ${#installable[@]} -gt 0 ]; then
        apt-get update -qq
        DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${installable[@]}"
    fi
fi

status=0
for tool in "${!package[@]}"; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install_tools: $tool is missing and has no package here"
        status=1
    fi
done

# the flow's platform and the sign-off's SDC helpers
for path in "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/config.mk" /opt/signoff/sdc.tcl; do
    if [ ! -e "$path" ]; then
        echo "install_tools: $path is missing"
        status=1
    fi
done
exit $status
