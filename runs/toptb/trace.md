# Trace unit at the top level

The trace tests of the top-level testbench (tb/top/toptb_trace.cpp, listed in
the test plan) were run on the working tree that became commit b17485b, before
the inverse-transform rounding change of cad74bf, which the model and the RTL
took together. The host side parses the USB word stream with the model's
parser, and the expected records come from the model's trace streams and shot
builder.

```
python3 tb/top/run_tests.py --bin <Vtb_top> --out <dir> --set full --only trace_...
```

| Test | Result | Wall |
|---|---|---|
| trace_selftest | pass, 20 checks | 1 s |
| trace_drain | pass: 98.3 MB/s over the worst 1 ms window (60 windows over 1.6 ms; source 1, lane 0, any segment and block, continuous, bridge ready), 6.14 M records/s | 38 s |
| trace_overflow | pass: TXE held high for 1,747 us; 2,051 records without a gap, then a gap of 255 with LOST; TRACE_LOST 16,623 of 20,480 entries | 39 s |
| trace_pre | pass, PRE 0 and 2047, records exact | 49 s |
| trace_correlation | pass, records exact | 23 s |
| trace_power | pass, records exact | 22 s |
| trace_accum | pass, both lanes compared per lane | 61 s |
| trace_trigger | pass, FORCE, event, masked equal and magnitude | 80 s |
| trace_rearm | pass, shot parity and the DONE rule | 46 s |
| trace_events | pass, event 5 argument n - 3 | 133 s |
| trace_usb_reset | pass, USB_DROPPED rose by 2 and the per-shot rule held | 138 s |
| trace_capture | pass: 204,800 records of a whole capture exact from SLOT0_STAMP, none lost; a failed capture gives a prefix of 306 records | 2,264 s |
| trace_job | **fail**: the model's checker reports an index gap 13 entries larger than the model items missing there | 155 s |

trace_job runs source 3 on both lanes and every row beside a whole job. The
input queue stays full, lane 0 takes each free place first, and lane 1 gets
98 of its 409,600 entries through, as the specification's queue rule gives.
The index gaps then mix both lanes' drops, and the model's checker, which
assigns gaps to the missing items of one lane, cannot place the drops of lane
1 after its last record. A separate program that builds a shot straight from
the specification's queue rule (two lanes, a 16-entry queue, one entry taken
every eighth cycle) fails the checker the same way, so the fault is in the
checker, not in the RTL. On the same run the test's own per-lane check
passes, every candidate record and grid matches the model, and 26,221 records
received plus 1,610 counted in USB_DROPPED equal TRACE_SENT (27,831). The
test stays in the full set and fails until the checker is fixed.

Each test was run once with a planted wrong expectation (`+spoil=` rate,
lost, argument, parity, sent, lane, stamp, entry) and failed on exactly that
check.

Not covered at the top level: the end of a valid capture as a source-4
entry, the input queue at ARM, DISARM and completion (the lanes run out of
step in trace_accum, so the queue never fills there), a tight bound on the
FORCE trigger entry, and a measurement of the candidate records' priority
(checked only by every candidate record arriving).
