#!/bin/sh
# Plants one bug per run in a copy of the RTL and expects the unit tests to catch it.
# Usage: selftest.sh BUILD_DIR "CONTROL_SOURCES"
set -u
if [ $# -ne 2 ] || [ -z "$2" ]; then
    echo "usage: selftest.sh BUILD_DIR \"CONTROL_SOURCES\""
    echo "0 passed, 1 failed"
    exit 1
fi
build=$1
ctrl_rtl=$2
mkdir -p "$build"
caught=0
missed=0

tb=tb/unit/ctrl

# name, file, sed expression, testbench
plant() {
    name=$1 file=$2 expr=$3 bench=$4
    dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    sed "$expr" "$file" > "$dir/$(basename "$file")"
    if cmp -s "$file" "$dir/$(basename "$file")"; then
        echo "MISSED $name: the bug did not apply"
        missed=$((missed + 1))
        return
    fi
    swap() {
        for f in "$@"; do
            if [ "$f" = "$file" ]; then echo "$dir/$(basename "$f")"; else echo "$f"; fi
        done
    }
    case $bench in
        ca)      sources="$tb/tb_ca_code.sv $(swap rtl/core/acq_ca_code.v)" ;;
        replica) sources="$tb/tb_replica.sv $(swap rtl/core/acq_replica.v rtl/fpga/acq_sram_1r1w.v)" ;;
        ctrl)    sources="$tb/tb_ctrl.sv $(swap $ctrl_rtl) $tb/models/*.v" ;;
    esac
    if ! iverilog -g2012 -Irtl/core -o "$dir/sim" $sources > "$dir/build.log" 2>&1; then
        echo "caught $name: does not build"
        caught=$((caught + 1))
        return
    fi
    timeout 150 vvp -n "$dir/sim" > "$dir/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$dir/run.log"; then
        echo "caught $name: $(grep -E '^[0-9]+ passed' "$dir/run.log" || echo "exit status $status")"
        caught=$((caught + 1))
    else
        echo "MISSED $name"
        missed=$((missed + 1))
    fi
}

# The unplanted sources must build and pass, or a plant that breaks the build
# would count as caught
base=$build/baseline
mkdir -p "$base"
if ! iverilog -g2012 -Irtl/core -o "$base/sim" $tb/tb_ctrl.sv $ctrl_rtl $tb/models/*.v > "$base/build.log" 2>&1; then
    echo "baseline: control testbench does not build"
    cat "$base/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! timeout 150 vvp -n "$base/sim" > "$base/run.log" 2>&1 || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$base/run.log"; then
    echo "baseline: control testbench fails without a planted bug"
    tail -5 "$base/run.log"
    echo "0 passed, 1 failed"
    exit 1
fi

plant ca_tap rtl/core/acq_ca_code.v 's/6.d7:  begin sel_a = 4.d1; sel_b = 4.d8;/6'"'"'d7:  begin sel_a = 4'"'"'d1; sel_b = 4'"'"'d9;/' ca
plant replica_lane rtl/core/acq_replica.v 's/rep_rbuf\[lane\]/rep_rbuf[0]/' replica
plant spi_prefetch rtl/core/acq_ctl_spi.v 's/rd_addr   <= addr + 12.d1;/rd_addr   <= addr;/' ctrl
plant busy_writes rtl/core/acq_spi_regs.v 's/wire wr_allow  = ~wr_config | ~busy;/wire wr_allow  = 1'"'"'b1;/' ctrl
plant lane1_sigma rtl/core/acq_sequencer.v 's/sigma + cfg_sig_lane/sigma/' ctrl
plant replica_gate rtl/core/acq_sequencer.v 's/(~head1_first | (rep_tokens != 6.d0))/1'"'"'b1/' ctrl
plant stop_catch_up rtl/core/acq_sequencer.v 's/(~stopping | (taken1 < taken_max))/~stopping/' ctrl
plant start_in_reset rtl/core/acq_spi_regs.v 's/start_write \& ~busy \& ~rst_bits\[0\] \& ~wr_data\[8\]/start_write \& ~busy/' ctrl
plant sweep_read rtl/core/acq_spi_regs.v 's/tbl_unswept <= sweeping \& (tbl_raddr >= sweep\[7:0\]);/tbl_unswept <= 1'"'"'b0;/' ctrl
plant miso_release rtl/core/acq_ctl_spi.v 's/assign spi_miso_oe = active \& ~spi_cs_n;/assign spi_miso_oe = active;/' ctrl
plant abort_boundary rtl/core/acq_core.v 's/else if (!rec_open \&\& !rec_move)/else/' ctrl
plant abort_waits_bridge rtl/core/acq_sequencer.v 's/if ((!fifo_pi_not_empty \&\& !peak_busy) || error == 4.d2) begin/if (!fifo_pi_not_empty \&\& !peak_busy) begin/' ctrl
plant sweep_half_rate rtl/core/acq_spi_regs.v 's/^        else if (sweeping)$/        else if (sweeping \&\& ctl_phase)/' ctrl
plant slot_check rtl/core/acq_sequencer.v 's/end else if (!slot_valid\[cfg_slot\]) begin/end else if (1'"'"'b0) begin/' ctrl
plant scale2_reset rtl/core/acq_spi_regs.v 's/cfg_pshift     <= 5.d10;/cfg_pshift     <= 5'"'"'d5;/' ctrl
plant search_refusal rtl/core/acq_core.v 's/\.search_busy        (seq_busy | start)/.search_busy        (1'"'"'b0)/' ctrl
plant sample_count_latch rtl/core/acq_spi_regs.v 's/count_latch <= {sample_count_valid, sample_count};/count_latch <= {sample_count_valid, 48'"'"'d0};/' ctrl
plant kcol_sign rtl/core/acq_sequencer.v 's/wire signed \[41:0\] kcol42     = {{10{check_kcol\[31\]}}, check_kcol};/wire signed [41:0] kcol42     = {10'"'"'d0, check_kcol};/' ctrl
plant walk_32_bits rtl/core/acq_sequencer.v 's/reg  signed \[41:0\] walk_jerk;/reg  signed [31:0] walk_jerk;/' ctrl
plant walk_one_side rtl/core/acq_sequencer.v 's/walk_last  < -42.sd22420 || walk_last  > 42.sd22420;/1'"'"'b0;/' ctrl
plant walk_bound rtl/core/acq_sequencer.v 's/walk_first > 42.sd22420 ||/walk_first > 42'"'"'sd22421 ||/' ctrl
plant walk_reads_jchirp rtl/core/acq_sequencer.v 's/tbl_addr   <= {rate, 4.d13};/tbl_addr   <= {rate, 4'"'"'d12};/' ctrl
plant lane1_jchirp rtl/core/acq_sequencer.v '/sigma + cfg_sig_lane/s/kcol, jchirp, kjerk}/kcol, 32'"'"'d0, kjerk}/' ctrl
plant table_words_12_13 rtl/core/acq_spi_regs.v 's/(wr_addr\[3:1\] != 3.b111)/(wr_addr[3:2] != 2'"'"'b11)/' ctrl
plant stop_across_end rtl/core/acq_sequencer.v 's/^    reg        stopping;/    reg        stopping;\n    reg        stop_late = 1'"'"'b0;/; s/^            job_end   <= 1.b0;/            job_end   <= 1'"'"'b0;\n            stop_late <= (stop_late | (stop \& busy \& ~running)) \& ~(running \& stop_late);/; s/end else if (running \&\& stop \&\& !stopping) begin/end else if (running \&\& (stop | stop_late) \&\& !stopping) begin/' ctrl

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
