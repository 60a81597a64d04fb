#!/usr/bin/env bash
# Afyon-CABAC testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-$root/build/bench}
threads=${BENCH_THREADS:-4}
period_ns=0.833
rtl_dir=${BENCH_RTL_DIR:-rtl}
sim_dir=sim
bench_file=tb/afyon_cabac_tb.sv
model_dir=model
cases_dir=tests/cases
cases_plusarg=
extra_plusargs=${BENCH_PLUSARGS:-}
simulator=verilator

# The runs: plusargs of each, one a line
runs=(
    "+test=traffic"
    "+test=backpressure"
    "+test=forward"
    "+test=commits"
    "+test=lanes"
    "+test=registers"
    "+test=core_reset +verilator+rand+reset+2 +verilator+seed+7"
    "+test=reg_reset +verilator+rand+reset+2 +verilator+seed+11"
    "+test=workload"
    "+test=contexts"
    "+test=conservation"
    "+test=reset_write"
    "+test=release_split"
)

usage() {
    echo "usage: tests/run_bench.sh [--simulator] [--build DIR] [--source DIR] [--rtl DIR] [--plusargs ARGS]"
    echo "                          [--add-run ARGS]... [RUN...]"
    echo "RUN is a run name such as traffic or workload; all runs by default."
    echo "--source takes rtl/, sim/, tb/, model/ and tests/cases/ from DIR, a patched copy of the sources."
    echo "--add-run appends a run, given by its plusargs such as +test=NAME, to the list."
}

selected=()
while [ $# -gt 0 ]; do
    case "$1" in
        --simulator) simulator=project ;;
        --build) build=$2; shift ;;
        --source)
            rtl_dir=$2/rtl
            sim_dir=$2/sim
            bench_file=$2/tb/afyon_cabac_tb.sv
            model_dir=$2/model
            cases_dir=$2/tests/cases
            cases_plusarg="+cases=$cases_dir/"
            shift
            ;;
        --rtl) rtl_dir=$2; shift ;;
        --add-run) runs+=("$2"); shift ;;
        --plusargs) extra_plusargs=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) selected+=("$1") ;;
    esac
    shift
done

sources() {
    ls "$rtl_dir"/*.v
    ls "$sim_dir"/*.v
    echo "$bench_file"
}

# Build the bench with Verilator
build_verilator() {
    mkdir -p "$build"
    echo "bench: building in $build"
    verilator --binary --timing -j "$threads" --threads 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
        --top-module afyon_cabac_tb -Mdir "$build/obj" -o afyon_cabac_tb \
        -CFLAGS -O2 $(sources) > "$build/build.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        tail -n 40 "$build/build.log"
        echo "bench: build failed, see $build/build.log"
        return 1
    fi
    echo "bench: built"
}

run_verilator() {
    local plusargs=$1
    "$build/obj/afyon_cabac_tb" $plusargs $cases_plusarg $extra_plusargs +period_ns=$period_ns
}

# The project's simulator is wired in through the make include in tools/, which
# sets BENCH_SIMULATOR to a command taking the source list file, the top and the plusargs.
build_project_simulator() {
    if [ -z "${BENCH_SIMULATOR:-}" ]; then
        echo "bench: BENCH_SIMULATOR is not set; the simulator path is not wired in"
        return 1
    fi
    mkdir -p "$build"
    sources > "$build/sources.f"
}

run_project_simulator() {
    local plusargs=$1
    $BENCH_SIMULATOR "$build/sources.f" afyon_cabac_tb $plusargs $cases_plusarg $extra_plusargs +period_ns=$period_ns
}

# Check the model, and that the vectors are its current output
check=$(python3 "$model_dir"/cabac_model.py)
status=$?
if [ $status -eq 0 ]; then
    echo "bench: model checks pass"
else
    echo "$check" | grep -v " ok$"
    echo "bench: the model fails its own checks"
    echo "0 passed, 1 failed"
    exit 1
fi
check=$(python3 "$model_dir"/gen_cases.py --check)
status=$?
echo "$check" | tail -n 5
if [ $status -ne 0 ]; then
    echo "bench: $cases_dir is stale; run python3 $model_dir/gen_cases.py"
    echo "0 passed, 1 failed"
    exit 1
fi

# Build once, then run each selected run
if [ "$simulator" = verilator ]; then
    build_verilator || { echo "0 passed, 1 failed"; exit 1; }
else
    build_project_simulator || { echo "0 passed, 1 failed"; exit 1; }
fi

passed=0
failed=0
mkdir -p "$build/logs"
for entry in "${runs[@]}"; do
    name=${entry%% *}
    name=${name#+test=}
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        continue
    fi
    log="$build/logs/$name.log"
    echo "bench: run $name"
    start=$(date +%s%N)
    if [ "$simulator" = verilator ]; then
        run_verilator "$entry" > "$log" 2>&1
    else
        run_project_simulator "$entry" > "$log" 2>&1
    fi
    status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^\s*$' -e '^FIGURE ' | tail -n 1)
    grep -E "^FIGURE " "$log"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf 'bench: %-13s pass  %4d.%d s\n' "$name" $((tenths / 10)) $((tenths % 10))
        passed=$((passed + 1))
    else
        grep -E "BENCH FAIL|%Error|bench: beat|bench:   " "$log" | head -n 20
        printf 'bench: %-13s FAIL  %4d.%d s  (%s)\n' "$name" $((tenths / 10)) $((tenths % 10)) "$log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
