#!/usr/bin/env bash
# Equivalence check of one level
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/eq.sh cabac_lane|afyon_cabac NETLIST WORK_DIR [STAGES_DIR]" >&2
    exit 2
fi
level=$1
netlist=$(realpath "$2")
reference=""
if [ -n "${EQ_REFERENCE_NETLIST:-}" ]; then
    reference=$(realpath "$EQ_REFERENCE_NETLIST")
fi
work=$3
stages=${4:-}
root=$(pwd)
threads=${THREADS:-8}
wall=${EQ_WALL_S:-3600}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}

case $level in
    cabac_lane)
        clocks="['clk']"
        resets="{rst_n: 0}"
        boxes=()
        control=""
        ;;
    afyon_cabac)
        clocks="['clk', 'clk_reg']"
        resets="{rst_n: 0, rst_reg_n: 0}"
        boxes=(--blackbox cabac_lane)
        # Two clocks: glitches and crossings are left to the crossing check
        control="control_rule: off"
        ;;
    *)
        echo "eq: unknown level $level" >&2
        exit 2
        ;;
esac

# Collect the slow-corner libraries, as synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
libs+=("$lib_dir/fakeram_256x128.lib")

# Start in the real folder, with every input one level below it
# The checker refuses paths through a symbolic link and inputs in its own
# folder, and the build folder is a link.
rm -rf "$work"
mkdir -p "$work/in"
cd "$(realpath "$work")"
echo "eq: $level, $netlist in $(pwd)"

# Write the reference without the scan outputs
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
rtl=("$root"/rtl/*.v)
"$synth" ref --top "$level" "${lib_words[@]}" "${boxes[@]}" \
    --remove-port scan_out --findings in/ref.findings \
    -o in/ref.v "${rtl[@]}" > ref.log 2>&1
echo "eq: reference written, $(wc -l < in/ref.findings) findings"

# Turn the scan outputs of a netlist into plain wires
strip_scan_out() {
awk '
    !done && /^module / { collecting = 1 }
    collecting {
        header = header $0 "\n"
        if ($0 ~ /\);/) {
            collecting = 0
            done = 1
            gsub(/,[ \t\n]*scan_out[ \t\n]*/, "", header)
            gsub(/\([ \t\n]*scan_out[ \t\n]*,/, "(", header)
            printf "%s", header
        }
        next
    }
    /^[ \t]*output[ \t]+\[15:0\][ \t]+scan_out[ \t]*;/ { sub(/output/, "wire") }
    { print }
' "$1" > "$2"
if grep -q "output .*scan_out" "$2"; then
    echo "eq: scan_out is still an output of $2" >&2
    exit 3
fi
}
strip_scan_out "$netlist" in/net.v

# Take another netlist as the reference where one is given, such as the base
# revision's final netlist for the refit. The RTL reference above still
# gives the black boxes.
if [ -n "$reference" ]; then
    strip_scan_out "$reference" in/ref.v
    stages=""
    echo "eq: reference is the netlist $reference"
fi

# Tie the lanes' scan inputs on both sides at the top
# Stitching rewires them from the RTL's chain to the placed order. With
# scan_en held at 0 they reach no register, but as pins of the boxes they
# would still be compared.
if [ "$level" = afyon_cabac ]; then
    for design in in/ref.v in/net.v; do
        python3 - "$design" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
out = []
position = 0
for instance in re.finditer(r"\bcabac_lane\s+\\?[\w.\[\]]+\s*\(", text):
    start = text.find(".scan_in(", instance.end())
    if start < 0:
        continue
    depth = 0
    for index in range(start + len(".scan_in"), len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                break
    out.append(text[position:start])
    out.append(".scan_in(16'b0)")
    position = index + 1
out.append(text[position:])
open(path, "w").write("".join(out))
print(f"eq: tied the lane scan inputs in {path}")
PYTHON
    done
fi

# Take the synthesis stages as hints
hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
    cp -r "$stages" in/stages
    hints="hints: ['in/stages']"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
reset: $resets
reset_cycles: 8
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
$control
$hints
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
log_file: 'eq.log'
EOF

# Prove from the end of a reset of the minimum length, and pass only on exit 0
echo "eq: proving with a budget of $wall s on $threads threads"
start=$SECONDS
set +e
"$equiv" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log | sed "s/^.*Verdict/Verdict/" || tail -5 run.log
echo "eq: $level exit $status after $((SECONDS - start)) s"
exit $status
