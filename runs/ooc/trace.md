# Trace unit, out of context

The trace unit (`acq_trace` with its event registers and input queue) was
synthesized alone with synth_ecp5 and placed and routed alone with
nextpnr-ecp5 out of context at 65 MHz, a third above the 49.152 MHz core
clock, on two seeds. The buffer is the prototype wrapper of `acq_sram_1r1w`
from `rtl/fpga` at 2048 x 72, so it maps to eight DP16KD blocks with the
wrapper's bypass register in front.

```
make trace-ooc
```

which runs

```
yosys -p "read_verilog <sources>; synth_ecp5 -top acq_trace -json acq_trace.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 65 --seed <1, 2> \
    --json acq_trace.json --report seed<n>.report.json --detailed-timing-report
```

## Results

| Seed | Fmax (clk) | Target |
|---|---|---|
| 1 | 98.40 MHz | 65 MHz, pass |
| 2 | 95.36 MHz | 65 MHz, pass |

| Cell | Count |
|---|---|
| LUT4 (yosys) | 1,761 |
| CCU2C (yosys) | 299 |
| TRELLIS_DPR16X4 (input queue) | 38 |
| TRELLIS_FF | 1,313 |
| TRELLIS_COMB (nextpnr) | 2,769 |
| DP16KD | 8 |
| MULT18X18D | 0 |

The estimate's row allows 3,500 LUTs and 12 RAMs. nextpnr reports 2,769
TRELLIS_COMB cells after packing, and even counted that way the unit sits
inside the row.

The critical path on seed 2 starts at the input queue's read pointer and runs
through the queue count and the accept decision into carry chains of the shot
counters, 10.49 ns against the 15.4 ns period (the cell names after packing do
not name the end flop more closely). Nothing needed to be changed for timing.
The figures above are for the unit alone, with its ports unconstrained.

## Whole design with the trace unit

`make synth resources` was run on the integrated design (probes in the
lanes, the accumulator, the sequencer, the peak search and the capture path,
the trace registers and the bridge's trace port), and on the same tree with
the trace unit left out and its probes unconnected, for the difference.

| Cell | Without trace | With trace | Difference | Trace unit alone (`-nowidelut`) |
|---|---|---|---|---|
| LUT4 | 37,882 | 39,961 | +2,079 | 1,693 |
| CCU2C | 8,479 | 8,812 | +333 | 299 |
| TRELLIS_DPR16X4 | 90 | 128 | +38 | 38 |
| TRELLIS_FF | 43,231 | 45,033 | +1,802 | 1,313 |
| DP16KD | 147 | 155 | +8 | 8 |
| MULT18X18D | 120 | 120 | 0 | 0 |

The rest of the difference is the probe registers, the 216 bits of trace
configuration in the register file and the bridge's trace path. The
multiplier count stays at 120 of the 140 allowed. The tree without the trace
unit was taken a few minutes before the capture fixes landed, so the
difference is close but not exact. The integrated design was not placed and
routed.
