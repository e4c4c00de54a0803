#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit="$root/tests/unit"
work="${INFRA:-$root/build/infra}/mutants"
threads="${THREADS:-4}"
models="$root/tb/models/fakeregfile_64x64.v $unit/models/fakeram_256x128.v $unit/models/fakeram_256x64.v"
survivors=0

clock_files="synchronizer.sv clock_gate.sv clock_mux.sv clock_controller.sv"
fifo_files="synchronizer.sv reset_sync.sv regfile_64x64.sv cdc_fifo.sv"
capture_files="synchronizer.sv reset_sync.sv regfile_64x64.sv sram_256x128.sv sram_256x64.sv cdc_fifo.sv arm_receiver.sv capture_front.sv capture_writer.sv memory_router.sv"
router_files="memory_router.sv"

# mutant NAME FILE SED_EXPRESSION TESTBENCH "RTL FILES"
mutant() {
    local name=$1 file=$2 expression=$3 testbench=$4 files=$5
    local dir="$work/$name"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for source in $files; do
        cp "$root/rtl/$source" "$dir/rtl/"
    done
    sed -e "$expression" "$root/rtl/$file" > "$dir/rtl/$file"
    if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
        echo "MUTANT $name: pattern not found in $file"
        exit 1
    fi
    verilator --binary --timing -j "$threads" -Wno-fatal --top-module "$testbench" -Mdir "$dir/obj" \
        "$unit/$testbench.sv" $(printf "$dir/rtl/%s " $files) $models > "$dir/build.log" 2>&1
    if "$dir/obj/V$testbench" > "$dir/run.log" 2>&1 && grep -q "^PASS $testbench" "$dir/run.log"; then
        echo "MUTANT $name: survived $testbench"
        survivors=$((survivors + 1))
    else
        echo "MUTANT $name: killed by $testbench ($(grep -m1 -E 'ERROR|FAIL' "$dir/run.log" || echo no message))"
    fi
}

# CLOCK CONTROLLER
mutant window_not_closed clock_controller.sv 's/| (window & ~window_second);/| window;/' clock_controller_tb "$clock_files"
mutant select_ignored clock_controller.sv 's/(ready & select & test_mode)/(ready \& test_mode)/' clock_controller_tb "$clock_files"
mutant gate_test_enable_on_scan_en clock_controller.sv "s/.test_enable (1'b0)/.test_enable (scan_en)/" clock_controller_tb "$clock_files"
mutant enable_ignores_test_mode clock_controller.sv 's/assign gate_enable = ~test_mode | window;/assign gate_enable = 1'"'"'b1;/' clock_controller_tb "$clock_files"

# FIFO
mutant full_without_msb_flip cdc_fifo.sv 's/{~read_gray_synced\[6:5\], read_gray_synced\[4:0\]}/{~read_gray_synced[6], read_gray_synced[5:0]}/' cdc_fifo_tb "$fifo_files"
mutant write_while_full cdc_fifo.sv 's/write_enable & ~full & ~write_reset/write_enable \& ~write_reset/' cdc_fifo_tb "$fifo_files"
mutant empty_from_current_pointer cdc_fifo.sv 's/empty       <= read_gray_next == write_gray_synced;/empty       <= read_gray == write_gray_synced;/' cdc_fifo_tb "$fifo_files"
mutant no_flush_on_read_reset cdc_fifo.sv 's/if (read_reset) begin/if (1'"'"'b0) begin/' cdc_fifo_tb "$fifo_files"

# CAPTURE PATH
mutant start_at_trigger capture_front.sv 's/assign start = ref_valid_q & (/assign start = (/' capture_tb "$capture_files"
mutant trigger_without_arm capture_front.sv 's/assign start = ref_valid_q & ((armed & trigger_q) | waiting_ref);/assign start = ref_valid_q \& (trigger_q | waiting_ref);/' capture_tb "$capture_files"
mutant skip_one_short capture_front.sv "s/skip_done  <= skip_count == 12'd1;/skip_done  <= skip_count == 12'd2;/" capture_tb "$capture_files"
mutant obs_pair_swapped capture_front.sv 's/fifo_obs_data <= {obs_data_q, obs_first};/fifo_obs_data <= {obs_first, obs_data_q};/' capture_tb "$capture_files"
mutant second_trigger_restarts capture_front.sv 's/armed       <= armed & ~trigger_q;/armed       <= armed;/' capture_tb "$capture_files"
mutant overflow_not_set capture_front.sv 's/overflow <= 1.b1;/overflow <= 1'"'"'b0;/' capture_tb "$capture_files"
mutant obs_lanes_swapped capture_writer.sv 's/obs_wdata <= {obs_read_data, obs_word_first};/obs_wdata <= {obs_word_first, obs_read_data};/' capture_tb "$capture_files"
mutant obs_ram_select capture_writer.sv 's/obs_word_count\[10:9\]/obs_word_count[9:8]/' capture_tb "$capture_files"
mutant ref_bands_swapped capture_writer.sv 's/ref_wdata0 <= {ref_read_data\[31:0\], band0_history};/ref_wdata0 <= {ref_read_data[63:32], band1_history};/' capture_tb "$capture_files"
mutant writer_keeps_before_start capture_writer.sv 's/assign obs_store = obs_word_valid & active & ~obs_finished;/assign obs_store = obs_word_valid \& ~obs_finished;/' capture_tb "$capture_files"

# MEMORY ROUTER
mutant solve_address_unqualified memory_router.sv 's/({8{solver_solve_ce\[ram\]}} & solver_solve_addr)/solver_solve_addr/' memory_router_tb "$router_files"
mutant solve_write_unqualified memory_router.sv 's/(solver_solve_ce\[ram\] & solver_solve_we)/solver_solve_we/' memory_router_tb "$router_files"

if ((survivors > 0)); then
    echo "FAIL infra_mutants: $survivors mutants survived"
    exit 1
fi
echo "PASS infra_mutants"
