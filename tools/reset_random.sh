#!/bin/sh
# Reset run from random start states

# The testbench's reset_length run goes through the simulator with the design in two states, every
# register and memory bit of milksnake drawn at random from a seed. A seed fails when the simulator
# exits non-zero, prints BENCH FAIL, or does not end with BENCH PASS.

set -u
cd "$(dirname "$0")/.."

out=build/tb/reset_random
mkdir -p "$out"
seeds=${SEEDS:-"11 29 4093"}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(jq -r '.files[]' design.json)
bench=$(jq -r '.bench.files[]' design.json)
run=$(jq -r '.bench.plusargs[] | select(startswith("+test=reset_length"))' design.json)
if [ -z "$run" ] || [ -z "$rtl" ]; then
    echo "reset_random: design.json names no RTL or no reset_length run"
    exit 1
fi

status=0
for seed in $seeds; do
    log="$out/seed_$seed.log"
    echo "reset_random: $run from random state $seed"
    # Word splitting of the file lists is intended
    # shellcheck disable=SC2086
    poppy sim --threads 1 -nospecify --timescale 1ns/1ps -Itb $models $rtl $bench --top milksnake_tb \
        --two-state=random:"$seed" --two-state-module milksnake --seed "$seed" \
        $run +period_ns=8.474 > "$log" 2>&1
    code=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ $code -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
        echo "reset_random: state $seed failed (exit $code), see $log"
        grep -E 'BENCH FAIL|rror' "$log" | head -5
        status=1
    else
        echo "reset_random: state $seed passed"
    fi
done
exit $status
