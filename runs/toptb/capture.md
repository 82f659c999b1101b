# Capture from the ADC pins at the top level

The capture tests drive the ADC pins from the model's ADC stimulus
(`acq::adc_sample`, one satellite at IF with data bits and noise), with the
ADC clock offset by a set ppm and wandering slowly around it, and compare
against the model's capture path. Test descriptions and pass criteria are in
the test plan.

Every capture test passed again in the full set on the RTL of commit 4a28718
(runs/toptb/full-set.md), with the same figures for the SRAM load. The
figures below come from the run on cad74bf.

## Whole-capture runs

Built at 17:50 from the RTL of commit cad74bf and the testbench of commit
b17485b, run two or three at a time on a loaded machine:

| Test | ADC clock | Result | Wall |
|---|---|---|---|
| capture_slow | 8.192 MHz - 1 % with wander (8.110 MHz +- 17.2 kHz) | pass, 30 checks: 204,800 words equal to the model's, SLOT0_STAMP exact (ADC sample 584, one after the ARM frame), then a job on that snapshot matching the model's records and grid | 3,039 s |
| capture_fast | 8.192 MHz + 1 % with wander | pass, 30 checks, the same | 2,952 s |
| capture_sram_reset | | pass, 23 checks | 17 s |

An earlier run of the whole set, built at 15:28 on the RTL before the trace
unit and the DQ input delay, passed capture_slow, capture_fast (30 checks
each), clock_loss_slow and clock_loss_fast (73 checks each), snapshot_stamp
(27 checks, 3,771 s), capture_priority (24) and capture_sram_reset (23). Its
clock-loss figures:

```
PASS: clock loss, stop of 946 ns: not flagged, capture still running, IRQ_STATUS 0x00000000
PASS: clock loss, stop of 1027 ns: clock-lost IRQ 1.133375 us after the last edge
PASS: clock loss, stop of 10 us: clock-lost IRQ 1.149511 us after the last edge
PASS: clock loss, stop of 1 ms: clock-lost IRQ 1.156973 us after the last edge
```

## SRAM load

capture_priority, in the coverage run of the full set at commit cad74bf:

```
capture priority: SRAM carries 200.7 MB/s (lanes 196.6, capture 4.1) and uses 53.1 % of its cycles, against 275.3 MB/s usable (70 % of 393.2)
PASS: capture priority: load within the usable 275.3 MB/s and 70 % of the cycles
```

Both lanes read at full rate over a whole pass while capture writes, and no
sample is dropped and neither lane starves. With the SRAM clock at 50 MHz
(`+sram_period_ps=20000`) the same test fails the load check and both lanes'
starvation checks, as it should.

## Also on the final RTL

The same binary then passed clock_loss_slow and clock_loss_fast (2,290 and
2,319 s: the last capture valid with its stamp, the stamp not valid after the
10 us stop that follows, slot 0 still valid) and snapshot_stamp (5,183 s:
SLOT0_STAMP 527 and SLOT1_STAMP 1,639,622, 200.085 ms apart, both valid). capture_adc_reset_full passed too (2,002 s: stamp 2, 204,800 words equal).
The per-test figures are in the test plan's capture results.
