#!/bin/bash
# Equivalence of the surviving mutants with the RTL: tools/mutant_proofs.sh BUILD_DIR [NUMBER...]

set -u -o pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:?usage: tools/mutant_proofs.sh BUILD_DIR [NUMBER...]}")
shift
numbers=${*:-23 24 25 27 33}

THREADS=${THREADS:-4}
LIMIT_S=${LIMIT_S:-600}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export PLATFORM_DIR

# CPUS (a taskset list such as 8-11) pins every tool to those cores.
pin=()
if [ -n "${CPUS:-}" ]; then
    pin=(taskset -c "$CPUS")
fi

# Libraries and sources, as in tools.mk
cell_libs=()
for vt in L R SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        cell_libs+=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*)
    done
done
macro_libs=("$PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib" "$PLATFORM_DIR/lib/NLDM/fakeregfile_32x46.lib")
read -r -a rtl_files <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json")"

mkdir -p "$build"
summary=$build/summary.tsv
printf 'mutant\tscope\tjob\texit\tverdict\twall_s\tcpu_s\tdetail\n' > "$summary"
status=0

# Mutated copy, references of both texts and a netlist of the mutant.
# With "models" the macros are built from the behavioural models in model/
# instead of staying black boxes, so that their contents take part.
prepare() {
    local number=$1 top=$2 models=${3:-}
    local sources=("${rtl_files[@]}") libs=("${cell_libs[@]}" "${macro_libs[@]}")
    local boxes=(--blackbox fakeregfile_64x64 --blackbox fakeregfile_32x46)
    if [ -n "$models" ]; then
        sources+=(model/fakeregfile_64x64.v model/fakeregfile_32x46.v)
        libs=("${cell_libs[@]}")
        boxes=()
    fi

    dir=$build/mutant_$number.$top${models:+.$models}
    rm -rf "$dir"
    mkdir -p "$dir/in" "$dir/mutant"
    cp -r "$repo/rtl" "$repo/model" "$dir/mutant/"
    patch -s -p1 -d "$dir/mutant" < "$repo/tests/cases/mutant_$number.patch" || return 1
    cd "$dir" || return 1

    local lib_args=()
    for lib in "${libs[@]}"; do
        lib_args+=(--lib "$lib")
    done
    lib_list=$(printf '%s, ' "${libs[@]}")
    lib_list=${lib_list%, }

    gatesyn ref --top "$top" --threads "$THREADS" "${boxes[@]}" "${lib_args[@]}" \
        --findings in/golden.findings -o in/golden.v "${sources[@]/#/$repo/}" > ref_golden.log 2>&1 || return 1
    gatesyn ref --top "$top" --threads "$THREADS" "${boxes[@]}" "${lib_args[@]}" \
        --findings in/mutant.findings -o in/mutant.v "${sources[@]/#/mutant/}" > ref_mutant.log 2>&1 || return 1

    if [ "$top" = ifq ]; then
        /usr/bin/time -f '%e %U %S' -o synth.time "${pin[@]}" gatesyn "$repo/tools/synth.tcl" synth \
            "$repo/constraints/ifq_flow.sdc" "$THREADS" "${sources[@]/#/mutant/}" > synth.log 2>&1 || return 1
        cp synth/ifq.v in/netlist.v
        cp -r synth/stages in/stages
    else
        {
            printf 'read_liberty %s\n' "${libs[@]}"
            echo "set_register_policy keep"
            echo "set_keep_registers"
            echo "set_design_rules -same_polarity"
            echo "set_thread_count $THREADS"
            echo "read_rtl -top $top ${boxes[*]/--blackbox/-blackbox} ${sources[*]/#/mutant/}"
            echo "synthesize -period 1250 -stages in/stages"
            echo "write_netlist -flat in/netlist.v"
        } > synth.tcl
        /usr/bin/time -f '%e %U %S' -o synth.time "${pin[@]}" gatesyn synth.tcl > synth.log 2>&1 || return 1
    fi
}

# One job: a reference (golden or mutant) against the mutant's netlist
prove() {
    local number=$1 scope=$2 job=$3 golden=$4 keys=$5
    local top=${scope%%.*}
    cat > "$job.yaml" <<EOF
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/netlist.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $LIMIT_S
report_json: '$job.json'
log_file: '$job.detail.log'
trace_vcd: '$job.vcd'
$keys
EOF
    /usr/bin/time -f '%e %U %S' -o "$job.time" "${pin[@]}" eqcheck --config "$job.yaml" > "$job.log" 2>&1
    local code=$?
    python3 - "$number" "$scope" "$job" "$code" "$job.json" "$job.time" >> "$summary" <<'EOF'
import json, sys
number, scope, job, code, report, times = sys.argv[1:]
wall, user, system = (float(x) for x in open(times).read().split()[-3:])
try:
    result = json.load(open(report))
    verdict, why = result["verdict"], result.get("why") or result.get("claim", "")
except (OSError, ValueError, KeyError):
    verdict, why = "NO-REPORT", ""
print(f"{number}\t{scope}\t{job}\t{code}\t{verdict}\t{wall:.0f}\t{user + system:.0f}\t{why}")
EOF
    tail -1 "$summary"
    return $code
}

# Job keys
block_reset="mode: reset
reset: {rst_n: 0}
reset_cycles: 1
unset_registers: coupled
clock: ['clk']"
top_reset="mode: reset
reset: {rst_n: 0, ring_rst_n: 0, tap_trst_n: 0}
reset_cycles: 3
unset_registers: coupled
clock: ['clk', 'ring_clk', 'tap_tck']
control_rule: off"

# run NUMBER TOP[.models] KEYS [JOB MORE_KEYS]...
# The netlist must match its own text before a verdict on the mutant counts.
run() {
    local number=$1 scope=$2 keys=$3
    shift 3
    if ! prepare "$number" "${scope%%.*}" "$(echo "$scope" | cut -s -d. -f2)"; then
        printf '%s\t%s\tprepare\t-\tFAILED\t-\t-\tsee %s\n' "$number" "$scope" "$dir" | tee -a "$summary"
        status=1
        return
    fi
    prove "$number" "$scope" synthesis mutant "$keys" || status=1
    prove "$number" "$scope" proof golden "$keys"
    while [ $# -gt 0 ]; do
        prove "$number" "$scope" "$1" golden "$keys
$2"
        shift 2
    done
}

for number in $numbers; do
    case $number in
        23) run 23 ifq "$top_reset" proof_scan_en_0 "constants: {scan_en: 0}" ;;
        24) run 24 ifq_back "$block_reset" ;;
        25) run 25 ifq_front "$block_reset" ;;
        27) run 27 ifq_count "$block_reset"
            run 27 ifq_front "$block_reset" ;;
        33) run 33 ifq_queue "$block_reset"
            run 33 ifq_back.models "$block_reset" proof_ram_hold_0 "constants: {ram_hold: 0}" ;;
        *) echo "no proof is set up for mutant $number" >&2; status=1 ;;
    esac
done

echo "summary: $summary"
exit $status
