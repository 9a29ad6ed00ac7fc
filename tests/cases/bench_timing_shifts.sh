#!/bin/sh
# Testbench on RTL with one timing moved by a core cycle

# Each case copies the RTL, moves one timing of the interface by one core_clk cycle with a perl
# substitution, builds the testbench with Verilator and runs one run of design.json. A case passes
# when that run ends in BENCH FAIL with the reason given here. The script exits 1 when a run passes
# or gives another reason, or when a substitution matches nothing. Name cases to run only those.

set -u
cd "$(dirname "$0")/../.."
out=$(realpath -m "${OUT:-build/cases/bench_timing}")
threads=${THREADS:-4}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Apply one perl substitution to a file of the copy; fail when it matches nothing
change() {
    perl -0777 -i -pe '$count += '"$2"'; END { exit($count ? 0 : 1) }' "$copy/$1" \
        || { echo "bench_timing: $name: the change to $1 matches nothing"; return 1; }
}

# Cases: the run that must fail, the reason it must give, and the change
case_enable_late() {
    run=workload
    reason="must be 1: ENABLE set"
    change rtl/milksnake.sv 's/\.cfg_enable\(enable\)/.cfg_enable(enable_late)/' &&
    change rtl/milksnake.sv 's|(  // pipeline\n)|  logic enable_late;\n\n  always_ff \@(posedge core_clk) begin\n    enable_late <= enable;\n  end\n\n$1|'
}

# The core sees a CONTROL write in the last core cycle of its acceptance, one edge early
case_enable_early() {
    run=workload
    reason="must be 0: stopped"
    change rtl/milksnake.sv 's/\.cfg_enable\(enable\)/.cfg_enable(enable || (register_write \&\& axi_edge_next \&\& word_address == 12\x27h000 \&\& write_strobe[0] \&\& write_data[0]))/'
}

case_stop_early() {
    run=tables
    reason="must be 1: streaming"
    change rtl/milksnake.sv 's/\.cfg_enable\(enable\)/.cfg_enable(enable \&\& !(register_write \&\& axi_edge_next \&\& word_address == 12\x27h000 \&\& write_strobe[0] \&\& !write_data[0]))/'
}

# Only the turnaround sees ENABLE one edge late
case_stop_turnaround_late() {
    run=tables
    reason="must be 0: flush after a stop"
    change rtl/milksnake_stream_control.sv 's/(  \/\/ Sequence positions, padding and turnaround\n)/  logic enable_late;\n\n  always_ff \@(posedge clk) begin\n    enable_late <= cfg_enable;\n  end\n\n$1/' &&
    change rtl/milksnake_stream_control.sv 's/(input_line_d = input_line_q \+ 2\x27d1;.*?)if \(cfg_enable\)/${1}if (enable_late)/s'
}

case_flush_resume_late() {
    run=workload
    reason="must be 1: flush complete"
    change rtl/milksnake_stream_control.sv 's/(if \(cfg_enable \|\| resume_pair_q != 11\x27d0\) begin\n\s*)ready_d = 1\x27b1;\n\s*state_d = STREAMING;/${1}state_d = STOPPED;/'
}

case_flush_resume_early() {
    run=workload
    reason="must be 0: flush"
    change rtl/milksnake_stream_control.sv 's/(      PADDING: begin\n)/$1        if (flush_q \&\& tail_q == 2\x27d2 \&\& cfg_enable) begin\n          ready_d = 1\x27b1;\n        end\n/'
}

case_stop_flush_late() {
    run=tables
    reason="cycles after its position"
    change rtl/milksnake_stream_control.sv 's/(\n    FLUSHING)\n/$1,\n    FLUSH_WAIT\n/' &&
    change rtl/milksnake_stream_control.sv 's/(resume_pair_d = 11\x27d0;\n\s*flush_d = 1\x27b1;\n\s*state_d = )FLUSHING;/${1}FLUSH_WAIT;/' &&
    change rtl/milksnake_stream_control.sv 's/(\n      default: begin\n)/\n      FLUSH_WAIT: begin\n        state_d = FLUSHING;\n      end\n$1/'
}

case_error_clear_early() {
    run=counters
    reason="counter at 0028 reads"
    change rtl/milksnake_counters.sv 's/clear_error = clear\[2\] && axi_edge_next/clear_error = clear[2] \&\& !axi_edge_next/'
}

case_error_clear_late() {
    run=counters
    reason="counter at 0028 reads"
    change rtl/milksnake_counters.sv 's/assign clear_error = clear\[2\] && axi_edge_next;/logic clear_error_late;\n\n  always_ff \@(posedge clk) begin\n    clear_error_late <= clear[2] \&\& axi_edge_next;\n  end\n\n  assign clear_error = clear_error_late;/'
}

case_line_clear_early() {
    run=counters
    reason="counter at 0020 reads"
    change rtl/milksnake_counters.sv 's/clear_line = clear\[0\] && axi_edge_next/clear_line = clear[0] \&\& !axi_edge_next/'
}

case_line_clear_late() {
    run=counters
    reason="counter at 0020 reads"
    change rtl/milksnake_counters.sv 's/assign clear_line = clear\[0\] && axi_edge_next;/logic clear_line_late;\n\n  always_ff \@(posedge clk) begin\n    clear_line_late <= clear[0] \&\& axi_edge_next;\n  end\n\n  assign clear_line = clear_line_late;/'
}

case_table_write_early() {
    run=reset_length
    reason="expected the old data"
    change rtl/milksnake_table_port.sv 's/assign fire = request_hold && axi_edge_next;/assign fire = request_hold \&\& !axi_edge_next;/'
}

case_table_write_late() {
    run=reset_length
    reason="expected the new data"
    change rtl/milksnake_table_port.sv 's/(  \/\/ hand the request to the core\n)/  logic fire_late;\n\n  always_ff \@(posedge core_clk) begin\n    fire_late <= fire;\n  end\n\n$1/' &&
    change rtl/milksnake_table_port.sv 's/table_request <= fire;/table_request <= fire_late;/'
}

# The toggle of the phase tracker held, so that a table request acts on two core edges
case_phase_held() {
    run=reset_length
    reason="expected the old data"
    change rtl/milksnake_phase.sv 's/axi_toggle <= !axi_toggle;/axi_toggle <= axi_toggle;/'
}

all="enable_late enable_early stop_early stop_turnaround_late flush_resume_late flush_resume_early
    stop_flush_late error_clear_early error_clear_late line_clear_early line_clear_late table_write_early
    table_write_late phase_held"
[ $# -gt 0 ] && all="$*"

status=0
for name in $all; do
    copy=$out/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl model tb design.json "$copy/"
    echo "bench_timing: $name"
    if ! "case_$name"; then
        status=1
        continue
    fi

    # Build the bench on the changed copy
    # FUNCTIONAL selects the SRAM models without their timing checks. The C++ is compiled without
    # optimization, because the bench's main process alone takes 20 minutes at -O1.
    rtl_files=$(jq -r '.files[]' design.json | sed "s|^|$copy/|")
    bench_files=$(jq -r '.bench.files[]' design.json | sed "s|^|$copy/|")
    plusargs=$(jq -r --arg run "+test=$run " '.bench.plusargs[] | select(startswith($run))' design.json)
    # Word splitting of the file lists is intended
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
        -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$copy/obj" --top-module milksnake_tb -o bench -I"$copy/tb" $models $rtl_files $bench_files \
        > "$copy/build.log" 2>&1; then
        echo "bench_timing: $name: the build failed, see $copy/build.log"
        status=1
        continue
    fi

    # Run it and read the first failure
    # shellcheck disable=SC2086
    "$copy/obj/bench" $plusargs +period_ns=8.474 > "$copy/run.log" 2>&1
    failure=$(grep -m 1 '^BENCH FAIL' "$copy/run.log")
    case "$failure" in
        *"$reason"*)
            echo "bench_timing: $name caught by $run: $failure" ;;
        "")
            echo "bench_timing: $name not caught, $run passes"
            status=1 ;;
        *)
            echo "bench_timing: $name failed $run for another reason: $failure"
            status=1 ;;
    esac
done
exit $status
