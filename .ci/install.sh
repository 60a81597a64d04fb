#!/usr/bin/env bash
# Tool check and packages
set -euo pipefail

# Install the Debian packages that the scripts use, where missing
packages=()
command -v make >/dev/null || packages+=(make)
command -v tclsh >/dev/null || packages+=(tcl)
command -v bc >/dev/null || packages+=(bc)
if [ ${#packages[@]} -gt 0 ]; then
    echo "installing: ${packages[*]}"
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# Check the tools that the machine provides
missing=0
for tool in signoff verilator openroad python3 $(make -s -f tools/tools.mk -f - print-tools <<<'print-tools: ; @echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))'); do
    if command -v "$tool" >/dev/null; then
        echo "found $tool"
    else
        echo "missing $tool"
        missing=1
    fi
done
exit $missing
