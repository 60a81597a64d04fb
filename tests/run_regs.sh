#!/usr/bin/env bash
# Register file unit test and mutants
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=$root/build/regs
rtl=$root/rtl/cabac_regs.v
bench=$root/tests/regs_tb.sv
faults=0
start=$(date +%s%N)

fail() {
    echo "run_regs: $1"
    echo "REGS FAIL"
    exit 1
}

# Check the simulator command and the inputs
if [ -z "${SIM_RUN:-}" ] || [ -z "${SIM_TOP:-}" ]; then
    fail "SIM_RUN and SIM_TOP are not set, as make sets them"
fi
for file in "$rtl" "$bench"; do
    [ -s "$file" ] || fail "missing input $file"
done
rm -rf "$build"
mkdir -p "$build/real" "$build/mutants" || fail "could not make $build"

# Run the bench on one copy of the register file
# Sets result to PASS, FAIL, or BROKEN where the run ends without its
# result line or a passing run exits nonzero.
run_bench() {
    local folder=$1
    local source=$2
    local log=$folder/sim.log
    local status

    echo "run_regs: $SIM_RUN $source $bench $SIM_TOP regs_tb"
    (cd "$folder" && timeout 120 $SIM_RUN "$source" "$bench" $SIM_TOP regs_tb) > "$log" 2>&1
    status=$?
    grep -E '^regs_tb: ' "$log" | grep -v '^regs_tb: error' | sed 's/^/    /'
    grep -m 1 -E '^regs_tb: error' "$log" | sed 's/^/    first /'

    if grep -qx 'regs_tb: PASS' "$log" && [ $status -eq 0 ]; then
        result=PASS
    elif grep -qE '^regs_tb: FAIL \([0-9]+ errors\)$' "$log"; then
        result=FAIL
    else
        result=BROKEN
        echo "    simulator status $status, last lines of $log:"
        tail -n 10 "$log" | sed 's/^/    /'
    fi
}

# Run the real register file, which must pass
echo "run_regs: real RTL"
cp "$rtl" "$build/real/cabac_regs.v"
run_bench "$build/real" "$build/real/cabac_regs.v"
real_result=$result
if [ "$real_result" != PASS ]; then
    faults=$((faults + 1))
fi

# Write the mutants from the real file
# Each edit must match exactly once, so a mutant that no longer applies to
# the RTL stops the script instead of running a copy of the real file.
python3 - "$rtl" "$build/mutants" <<'EOF' || fail "could not write the mutants"
import pathlib
import sys

source = pathlib.Path(sys.argv[1]).read_text()
out = pathlib.Path(sys.argv[2])
counters = ["BEATS", "RESULTS", "COMMITS", "DROPPED", "MASKED"]

mutants = {
    "m1": ("a clearing write of BEATS drops the event of its cycle", [
        ("beats <= {31'd0, beat_q};",
         "beats <= access_we ? 32'd0 : {31'd0, beat_q};"),
    ]),
    "m2": ("BEATS split at bit 16, the upper half one cycle late", [
        ("reg [31:0] beats;\n",
         "reg [31:0] beats;\n    reg        beats_carry;\n"),
        ("                beats <= beats + 32'd1;\n            end\n",
         "                beats[15:0] <= beats[15:0] + 16'd1;\n"
         "            end\n"
         "            beats_carry <= beat_q && beats[15:0] == 16'hFFFF && !(access_valid && access_addr == ADDR_BEATS);\n"
         "            if (beats_carry) begin\n"
         "                beats[31:16] <= beats[31:16] + 16'd1;\n"
         "            end\n"),
    ]),
    "m3": ("reads leave every counter as it is", [
        ("access_valid && access_addr == ADDR_" + name,
         "write && access_addr == ADDR_" + name) for name in counters
    ]),
    "m4": ("DROPPED adds in 16 bits, the upper half stuck", [
        ("dropped <= dropped + {28'd0, drop_count};",
         "dropped[15:0] <= dropped[15:0] + {12'd0, drop_count};"),
    ]),
    "m5": ("a clearing write of DROPPED drops the drops of its cycle", [
        ("dropped <= {28'd0, drop_count};",
         "dropped <= access_we ? 32'd0 : {28'd0, drop_count};"),
    ]),
    "m6": ("the drop count misses lane 7", [
        ("lane < 8;", "lane < 7;"),
    ]),
    "m7": ("BEATS also read at word 0x208", [
        ("ADDR_BEATS: read_data = beats;",
         "ADDR_BEATS: read_data = beats;\n            10'h208: read_data = beats;"),
    ]),
    "m8": ("LANE_MASK also written at word 0x201", [
        ("if (write && access_addr == ADDR_LANE_MASK) begin",
         "if (write && access_addr[8:0] == ADDR_LANE_MASK[8:0]) begin"),
    ]),
}

for name, (description, edits) in mutants.items():
    text = source
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            sys.exit(f"run_regs: {name}: edit matches {found} times: {old.strip()}")
        text = text.replace(old, new)
    folder = out / name
    folder.mkdir(parents=True)
    (folder / "cabac_regs.v").write_text(text)
    (folder / "description").write_text(description + "\n")
EOF

# Run every mutant, which must fail
summary=()
for folder in "$build"/mutants/m*; do
    name=$(basename "$folder")
    description=$(cat "$folder/description")
    echo "run_regs: mutant $name, $description"
    run_bench "$folder" "$folder/cabac_regs.v"
    if [ "$result" != FAIL ]; then
        faults=$((faults + 1))
    fi
    summary+=("$(printf '%-4s %-7s %s' "$name" "$result" "$description")")
done

# Report
echo "run_regs: results (the real RTL must pass, every mutant must fail)"
printf '    %-4s %-7s %s\n' real "$real_result" "rtl/cabac_regs.v"
printf '    %s\n' "${summary[@]}"
echo "run_regs: $(( ($(date +%s%N) - start) / 1000000 )) ms"
if [ $faults -ne 0 ]; then
    fail "$faults unexpected results"
fi
echo "REGS PASS"
