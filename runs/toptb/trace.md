# Trace unit at the top level

The trace tests of the top-level testbench (tb/top/toptb_trace.cpp, listed in
the test plan) on the RTL of commit 4a28718, as part of the full set
(runs/toptb/full-set.md, second testbench binary unless marked). The host side
parses the USB word stream with the model's parser, and the expected records
come from the model's trace streams and shot builder; shots whose loss or lane
interleaving depends on timing go through the model's stream checker.

| Test | Result | Wall |
|---|---|---|
| trace_selftest | pass, 20 checks | 1 s |
| trace_drain | pass: 98.3 MB/s over the worst 1 ms window (60 windows over 1.6 ms; source 1, lane 0, any segment and block, continuous, bridge ready), 6.14 M records/s | 38 s |
| trace_overflow | pass: TRACE_LOST 16,623 as expected, USB_DROPPED 0 plus 3,857 records received equal TRACE_SENT | 34 s |
| trace_pre | pass, PRE 0 and 2047, records exact (first binary) | 43 s |
| trace_correlation | pass, records exact (first binary) | 21 s |
| trace_power | pass, records exact (first binary) | 22 s |
| trace_accum | pass, both lanes through the stream checker and per lane | 89 s |
| trace_trigger | pass, FORCE, event, masked equal and magnitude; the FORCE shot has no history and triggers on delay 0 of a burst | 64 s |
| trace_rearm | pass, shot parity and the DONE rule (first binary) | 42 s |
| trace_events | pass | 120 s |
| trace_usb_reset | pass | 127 s |
| trace_job | pass: 26,221 records follow the model's streams (lane 0 matched 26,126, lane 1 95), candidate records and grid equal the model's | 128 s |
| trace_capture | pass: 204,800 records of a whole capture exact from SLOT0_STAMP, none lost (first binary) | 2,662 s |
| trace_queue | pass: TRACE_LOST 2,063 at the ARM (2,048 waiting, 15 queued); single shot B 2,048 records, TRACE_LOST 4,110 = 2,063 + 2,047 in LOST gaps + 0 after its last entry | 38 s |
| trace_force | pass: trigger on record 402 for 404 core cycles from ARM to FORCE with lane 0 (bound 408), on record 416 with both lanes (bound 424) | 20 s |
| trace_priority | pass: with the bridge held, 3 trace records finish before the candidate record (8 allowed), no record cut | 252 s |
| trace_capture_end | pass: event 7 and event 8 with slot 1 and the valid bit set, bit-exact, TRACE_LOST 0 | 2,059 s |

## Stream checker

trace_job runs source 3 on both lanes and every row beside a whole job. The
input queue stays full, lane 0 takes each free place first, and lane 1 gets
95 of its 409,600 entries through, so the index gaps mix both lanes' drops.
It failed in the run of cad74bf, because the checker assigned each lane's
missing items greedily to the leftmost gaps since that lane's previous record
and used up gaps that belonged to lane 1's drops before its first record. The
checker now sweeps the records once and keeps the exact set of amounts that
the two lanes' open windows can have taken, with a gap exact where both
lanes are bracketed and slack elsewhere. Its model tests build shots from
the queue rule, refuse bad ones (a gap one larger or smaller, a record
missing without a gap, swapped items, a drop outside its lane's window), and
agree with a brute-force listing on 3,000 random shots; a 30,015-record shot
checks in about 3 ms.

## Trigger at the queue's input

trace_force, written from the specification when it still made the trigger
entry the first one stored after FORCE, first failed with both lanes: the
trigger was on record 416 against a bound of 408. The RTL decides FORCE and
every trigger condition where an entry is taken into the input queue, so the
14 entries already queued were stored as history. The specification now
states that rule, which keeps the trigger in entry order whatever the drain
rate, together with a single shot's completion and the drop count at the
same point; the test's bound adds the queue's 16 entries, and trace_queue now
requires TRACE_LOST to be exact at completion.

Each test has been run once with a planted wrong expectation (`+spoil=`
rate, lost, argument, parity, sent, lane, stamp and entry on the testbench of
b17485b; queue, force, priority and valid on this RTL) and failed on it. The candidate record's wait for trace records is
bounded only by the rule of at most eight incomplete trace records, because
the bridge's word FIFO depth is not specified and nothing at the pins shows
when a candidate record became complete with the bridge ready.
