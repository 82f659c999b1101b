# Whole-device synthesis for the LFE5U-85F
yosys -import

set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

foreach file $::env(SYNTH_FILES) {
    read_verilog -I rtl/core $file
}
synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -q -o $out/stat.json stat -json
tee -q -o $out/stat.txt stat
