#!/bin/sh
# Build the top-level testbench and run one or more of its runs.
#   tests/run_bench.sh              every run
#   tests/run_bench.sh redirect rvc some runs
# SEED=N adds +seed=N; VERILATOR, BUILD_DIR, MACRO_MODELS (the macros'
# models), BENCH_RUNS (every run) and PERIOD_NS (the clk period, 1.25)
# override the defaults.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/work-tb}
verilator=${VERILATOR:-verilator}
all_runs=${BENCH_RUNS:-workload branchy latency redirect credits reset_core reset_ring reset_tap rvc fusion tap_bist ring}
macro_models=${MACRO_MODELS:-model/fakeregfile_64x64.v model/fakeregfile_32x46.v}
period_ns=${PERIOD_NS:-1.25}
runs=${*:-$all_runs}

mkdir -p "$build"
cd "$root"

"$verilator" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ifq_tb -Mdir "$build/obj" -o ifq_tb \
    model/ifq_model.sv tb/ifq_stim.sv \
    rtl/*.v $macro_models tb/cells/*.v \
    tb/ifq_tb.sv > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
}

failed=0
for run in $runs; do
    seed_arg=""
    if [ -n "${SEED:-}" ]; then
        seed_arg="+seed=$SEED"
    fi
    start=$(date +%s.%N)
    "$build/obj/ifq_tb" +test="$run" $seed_arg +period_ns=$period_ns > "$build/$run.log" 2>&1 || true
    end=$(date +%s.%N)
    # the simulator's own closing lines follow the verdict
    last=$(grep -v -e '^- ' -e '^FIGURE ' "$build/$run.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$run.log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-11s %-4s %6.1f s  %s\n' "$run" "$verdict" "$(echo "$end - $start" | bc)" \
        "$(grep '^FIGURE' "$build/$run.log" | tr '\n' ' ')"
done
exit $failed
