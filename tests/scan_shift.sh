#!/usr/bin/env bash
# Scan shift simulation of the final netlists
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=$root/build/scan_shift
top_netlist=build/afyon_cabac/final/afyon_cabac.v
lane_netlist=build/cabac_lane/final/cabac_lane.v
top_chains=flow/scan/afyon_cabac.chains
lane_chains=flow/scan/cabac_lane.chains
time_limit=${SCAN_TIME_LIMIT:-1800}

usage() {
    echo "usage: tests/scan_shift.sh [--build DIR] [--top NETLIST] [--lane NETLIST]"
    echo "                           [--top-chains FILE] [--lane-chains FILE]"
    echo "SIM_RUN and SIM_TOP give the simulator command, as make passes them."
}

while [ $# -gt 0 ]; do
    case "$1" in
        --build) build=$2; shift ;;
        --top) top_netlist=$2; shift ;;
        --lane) lane_netlist=$2; shift ;;
        --top-chains) top_chains=$2; shift ;;
        --lane-chains) lane_chains=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done

fail() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# Check the simulator command and every input
if [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_TOP:-}" ]; then
    fail "SIM_RUN and SIM_TOP are not set, as make scan-shift sets them"
fi
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_files=("$cell_dir"/asap7sc7p5t_*.v "$cell_dir/empty.v")
inputs=("$top_netlist" "$lane_netlist" "$top_chains" "$lane_chains" "${cell_files[@]}"
        sim/fakeram_256x128.v tb/scan_shift_tb.sv tests/scan_chains.py)
missing=0
for file in "${inputs[@]}"; do
    if [ ! -s "$file" ]; then
        echo "scan_shift: missing input $file"
        missing=$((missing + 1))
    fi
done
[ $missing -eq 0 ] || fail "$missing inputs missing"
echo "scan_shift: top $top_netlist"
echo "scan_shift: lane $lane_netlist"

# Name the kit's cell models for every Vt flavour of the netlists
# The kit ships its models for the regular-Vt cells only, and the logic of a
# cell is the same at every Vt, so a renamed run-time copy serves the LVT and
# SLVT cells, and a plain copy the RVT cells.
rm -rf "$build/cells" "$build/scan_chains.sv" "$build/chains.txt" "$build/sim.log"
mkdir -p "$build/cells"
for file in "${cell_files[@]}"; do
    name=$(basename "$file" .v)
    for flavour in L SL R; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$build/cells/${name}_$flavour.v" \
            || fail "could not copy $file"
    done
done
echo "scan_shift: cell models renamed into $build/cells"

# Trace the chains and write their lengths and parities
python3 tests/scan_chains.py --top "$top_netlist" --lane "$lane_netlist" \
    --top-chains "$top_chains" --lane-chains "$lane_chains" \
    --models "$build"/cells/*.v sim/fakeram_256x128.v \
    --out "$build/scan_chains.sv" --report "$build/chains.txt" \
    || fail "the chains do not match their chain files"

# Shift through every chain
echo "scan_shift: simulating, log in $build/sim.log"
start=$(date +%s)
timeout "$time_limit" $SIM_RUN "$build"/cells/*.v sim/fakeram_256x128.v "$lane_netlist" "$top_netlist" \
    "$build/scan_chains.sv" tb/scan_shift_tb.sv $SIM_TOP scan_shift_tb 2>&1 \
    | tee "$build/sim.log" | grep --line-buffered -E "^scan_shift: "
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "scan_shift: simulation ended with status $status after $seconds s"
if [ $status -eq 124 ]; then
    fail "simulation timed out after $time_limit s"
fi

# Pass only on a clean exit, a pass line and a pass for every chain
expected=$(sed -n 's/^ *localparam int CHAINS = \([0-9]*\);/\1/p' "$build/scan_chains.sv")
passed=$(grep -Ec "^scan_shift: chain [0-9]+ pass," "$build/sim.log")
last=$(grep -E "^SCAN SHIFT (PASS|FAIL)$" "$build/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ] || [ -z "$expected" ] || [ "$passed" != "$expected" ]; then
    tail -n 20 "$build/sim.log" | grep -v -E "^scan_shift: "
    fail "$passed of ${expected:-?} chains pass"
fi
echo "scan_shift: $passed of $expected chains pass"
echo "SCAN SHIFT PASS"
