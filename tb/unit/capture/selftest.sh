#!/bin/sh
# Plants one bug per run in a copy of the capture RTL; the unit test must fail on each.
# Usage: selftest.sh BUILD_DIR
set -u
build=$1
mkdir -p "$build"
caught=0
missed=0
tb=tb/unit/capture
rtl="rtl/core/acq_capture.v rtl/core/acq_cap_adc.v rtl/core/acq_cap_filter.v rtl/core/acq_cap_done.v
  rtl/core/acq_async_fifo.v rtl/core/acq_sync2.v rtl/core/acq_reset_sync.v rtl/core/acq_sram_ctrl.v"

plant() {
    name=$1 file=$2 expr=$3
    dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir/src"
    sed "$expr" "$file" > "$dir/src/$(basename "$file")"
    if cmp -s "$file" "$dir/src/$(basename "$file")"; then
        echo "MISSED $name: the bug did not apply"
        missed=$((missed + 1))
        return
    fi
    files=""
    for f in $rtl; do
        if [ "$f" = "$file" ]; then files="$files $dir/src/$(basename "$f")"; else files="$files $f"; fi
    done
    if ! verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/core -I$tb \
        --top-module tb_capture -CFLAGS "-O2 -std=c++17 -I$(pwd)/$tb" -Mdir "$dir/obj" -o Vtb_capture \
        $tb/tb_capture.v $files "$(pwd)/$tb/capture_main.cpp" > "$dir/build.log" 2>&1; then
        echo "MISSED $name: does not build"
        missed=$((missed + 1))
        return
    fi
    timeout 170 "$dir/obj/Vtb_capture" > "$dir/run.log" 2>&1
    status=$?
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log")
    if [ $status -ne 0 ] && ! echo "$result" | grep -q ' 0 failed$'; then
        echo "caught $name: $result, first: $(grep -m1 FAIL "$dir/run.log")"
        caught=$((caught + 1))
    else
        echo "MISSED $name: exit $status, $result"
        missed=$((missed + 1))
    fi
}

plant refuse_searched rtl/core/acq_capture.v 's/(search_busy & (search_slot == arm_slot)) |//'
plant done_when_queued rtl/core/acq_capture.v 's/(state == WAIT_DONE) & done_seen & ~fail/(state == WAIT_DONE) \& ~fail/'
plant loss_ignored rtl/core/acq_capture.v 's/(early & (lost_rise | adc_reset))/(early \& adc_reset)/'
plant refuse_when_lost rtl/core/acq_capture.v 's/core_reset | adc_reset | sram_reset;/core_reset | adc_reset | sram_reset | clock_lost;/'
plant sram_reset_early_only rtl/core/acq_capture.v 's/(state != IDLE) & (core_reset | sram_reset |/(state != IDLE) \& (core_reset | (early \& sram_reset) |/'
plant loss_threshold rtl/core/acq_capture.v 's/(idle_cycles >= loss_cycles)/(idle_cycles >= loss_cycles + 8'"'"'d2)/'
plant refusal_ignored rtl/core/acq_cap_adc.v 's/                refused <= ~refused;/                refused <= refused;/'
plant pointer_kept rtl/core/acq_cap_filter.v '/if (!run) begin/,/end else if/s/word_index <= 18.d0;//'
plant mixer_rounding rtl/core/acq_cap_filter.v 's/{product_qs\[15\], product_qs} + 17.sd64/{product_qs[15], product_qs} + 17'"'"'sd63/'
plant filter_tap rtl/core/acq_cap_filter.v 's/(middle_im16 <<< 2)/(middle_im16 <<< 1)/'
plant stamp_from_count rtl/core/acq_cap_adc.v 's/stamp_held <= {start_sync, count};/stamp_held <= {start_sync, count_held};/'
plant done_early rtl/core/acq_sram_ctrl.v 's/      cw_last_done <= wlast_d;/      cw_last_done <= wlast_pipe[1];/'

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
