#!/usr/bin/env bash
# Four-state reset check of the final netlists
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${FOURSTATE_BUILD:-$root/build/fourstate_final}
top_netlist=build/afyon_cabac/final/afyon_cabac.v
lane_netlist=build/cabac_lane/final/cabac_lane.v
[ $# -ge 1 ] && top_netlist=$1
[ $# -ge 2 ] && lane_netlist=$2

fail() {
    echo "fourstate_final: $1"
    echo "FOURSTATE FAIL"
    exit 1
}

# Check the simulator command and every input
if [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_TOP:-}" ]; then
    fail "SIM_RUN and SIM_TOP are not set, as make fourstate-final sets them"
fi
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_files=("$cell_dir"/asap7sc7p5t_*.v "$cell_dir/empty.v")
for file in "$top_netlist" "$lane_netlist" "${cell_files[@]}" sim/fakeram_256x128.v tests/fourstate_tb.sv; do
    [ -s "$file" ] || fail "missing input $file"
done

# Name the kit's cell models for every Vt flavour of the netlists
# The kit ships its models for the regular-Vt cells only, and a cell's logic
# is the same at every Vt.
rm -rf "$build"
mkdir -p "$build/cells"
for file in "${cell_files[@]}"; do
    name=$(basename "$file" .v)
    for flavour in L SL R; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$build/cells/${name}_$flavour.v" \
            || fail "could not copy $file"
    done
done

# Run the reset check on the netlists, from unknown flops and SRAM words
echo "fourstate_final: top $top_netlist, lane $lane_netlist"
$SIM_RUN +define+FINAL_NETLIST "$build"/cells/*.v sim/fakeram_256x128.v "$lane_netlist" "$top_netlist" \
    tests/fourstate_tb.sv $SIM_TOP fourstate_tb > "$build/sim.log" 2>&1
status=$?
grep -E "^fourstate: " "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q "^1 passed, 0 failed$" "$build/sim.log"; then
    tail -n 20 "$build/sim.log"
    fail "simulation status $status"
fi
echo "FOURSTATE PASS"
