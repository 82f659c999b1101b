#!/usr/bin/env bash
# Install the tools of one entry point (ci or release) that are missing
set -euo pipefail

declare -A package=([yosys]=yosys [nextpnr-ecp5]=nextpnr-ecp5 [ecppack]=fpga-trellis
                    [verilator]=verilator [iverilog]=iverilog [g++]=g++ [make]=make
                    [python3]=python3 [git]=git [sta]=opensta [rumur]=rumur)

case "${1:-}" in
    ci)      tools=(yosys nextpnr-ecp5 ecppack verilator iverilog g++ make python3 git sta) ;;
    release) tools=(yosys nextpnr-ecp5 ecppack verilator iverilog g++ make python3 git sta rumur) ;;
    *)       echo "usage: $0 ci|release" >&2; exit 2 ;;
esac

need=()
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || need+=("$tool")
done
if [ ${#need[@]} -gt 0 ]; then
    apt-get update -qq
    for tool in "${need[@]}"; do
        DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${package[$tool]}"
    done
fi
python3 -c "import docutils" 2> /dev/null || python3 -m pip install -q docutils

# A tool that is still missing fails the entry point here
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || { echo "install_tools: $tool not available" >&2; exit 1; }
done
