# Accumulator and peak search, out of context

Both units were synthesized alone with synth_ecp5 and placed and routed alone
with nextpnr-ecp5 out of context at 65 MHz, a third above the 49.152 MHz core
clock. The accumulator includes the prototype macro wrapper of
`acq_sram_1r1w` from `rtl/fpga`, so its 64 banks are real DP16KD blocks with
the wrapper's bypass register in front of them.

```
make accum-ooc          # acq_accum
make accum-peak-ooc     # acq_peak with acq_divider
```

which run, per unit,

```
yosys -p "read_verilog <sources>; synth_ecp5 -top <unit> -json <unit>.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json <unit>.json --freq 65 --report <unit>.report.json --detailed-timing-report
```

with nextpnr's default seed. Yosys 0.69 and nextpnr-ecp5 0.11.

## Results

| Unit | Run | LUT4 | CCU2C | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|
| acq_accum | first synthesis | 55,208 | 782 | 7,844 | 64 | 13 | not placed |
| acq_accum | constant loop indices | 10,968 | 782 | 7,844 | 64 | 4 | not placed |
| acq_accum | clear and read-out through the scan path | 8,402 | 782 | 8,990 | 64 | 4 | 89.53 MHz |
| acq_accum | final RTL | 8,378 | 759 | 8,966 | 64 | 4 | 93.91 MHz |
| acq_peak | one-cycle word maximum | 1,754 | 312 | 1,282 | 0 | 0 | 59.66 MHz, FAIL |
| acq_peak | final RTL, two-step word maximum | 2,127 | 295 | 1,867 | 0 | 0 | 123.32 MHz |

LUT4, CCU2C and FF are yosys `stat` counts. nextpnr reports 10,226
TRELLIS_COMB cells for the final accumulator and 2,895 for the peak search.

## Accumulator

The first synthesis came out at 55,208 LUT4 and 13 multipliers. One integer
loop variable was used in several clocked `always` blocks (the bank decode,
the scan read-out and the output mux), so yosys kept it as a register with
conflicting drivers, and every index built from it became a run-time barrel
shifter. We rewrote those loops as `generate` blocks with constant indices,
which brought the count to 10,968 LUT4 and the expected four multipliers
(two squares per lane).

That was still far above the 6,000 LUTs the requirements estimate for the
accumulator. The clear had its own write-address and write-data multiplexers
on every bank, and the scan read-out was a 16-to-1 multiplexer per column. We
now send the clear down the scan's own path (a scan op reads and then writes
zero, so a clear is a scan op on all 64 banks at once), and each bank keeps
its scanned value in a register that holds zero except in the cycle after
its own scan read, so the read-out is an OR of sixteen banks per column. This saved about 2,600 LUT4.

A build with two banks instead of 64 gives 980 LUT4, so one bank costs about
120 LUT4 and 10 CCU2C. By our count of the RTL these are the three-way
crossbar multiplexer of the index and the two-way one of the value (33), the
forwarding compare (5), the forwarding multiplexer, saturation and zeroing of
the write data (54), and the wrapper's collision compare and bypass
multiplexer (23). The accumulator therefore stays about 2,400 LUT4 above the
requirements' estimate for the unit. The device as a whole still has room,
since the accumulator fills 10,226 of its 83,640 logic cells.

The critical path is the read-modify-write loop of one bank, from the EBR
output through the wrapper's bypass multiplexer, our forwarding multiplexer,
the 18-bit add and the saturation:

```
Info:   clk-to-q  4.26  4.26 Source banks[17].cell_ram.mem.0.0.DOB9
Info:    routing  2.45  6.72 Net banks[17].cell_ram.mem_q[9] (37,70) -> (37,32)
...
Info: 5.71 ns logic, 4.94 ns routing
Info: Max frequency for clock 'clk': 93.91 MHz (PASS at 65.00 MHz)
```

The logic of bank 17 was placed 38 rows away from its EBR, so a third of
the path is that one net. The slack at 65 MHz is 4.7 ns.

## Peak search

The first run failed at 59.66 MHz. The best candidate of a scan word was
chosen by a chain of four compare-and-select steps in one cycle, after the
candidate-column compares. We now pick the better of columns 0 and 1 and of
columns 2 and 3 in one cycle, and the better of the two pairs in the next,
with ties to the lower column in both steps. The final run reaches
123.32 MHz (116.89 MHz on the same netlist before a change of signal names
moved the placement). The peak search uses no EBR and no multiplier: the next peak
comes from the six largest row maxima, kept in registers, instead of a
2048 x 18 row-maximum memory.

## Not checked

Only setup timing at one seed was looked at. Hold and other seeds were not
run, and neither unit has been placed with the rest of the device.
