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

## Across domain resets

The tests of the test plan's section Trace across domain resets
(tb/top/toptb_trace_reset.cpp), on the RTL of commit 6df5202, three at a
time on the shared machine:

```
make toptb-build BUILD=<build> TOPTB_JOBS=3
python3 tb/top/run_tests.py --bin <build>/toptb/obj/Vtb_top --out <build>/runs --set full \
  --only trace_reset_core trace_reset_sram trace_reset_sram_events trace_reset_adc trace_clear --jobs 3
```

| Test | Result | Figures | Wall |
|---|---|---|---|
| trace_reset_core | pass, 32 checks | RST_CORE 3,257 records into a source-2 shot (TRACE_LOST 19,646 by then); in reset TRACE_STATUS, TRACE_LOST and TRACE_SENT 0, TRACE_* kept; 3,305 records follow the model's items, 7 words of one cut record; the next shot's 2,048 records exact with parity 0, USB_DROPPED unchanged | 142 s |
| trace_reset_sram | pass, 26 checks | 1,037 entries waiting at the reset, 1,054 records after it; 5,302 records exact, equal to TRACE_SENT; next shot of source 3 exact | 150 s |
| trace_reset_sram_events | pass, 24 checks | events 1, 4 and 3 of the aborted job (PASS_COUNT 0), then 1, 2 and 3 of the next job, exact | 158 s |
| trace_reset_adc | pass, 21 checks | events 7 and 8 (slot 1, valid 0); 314 capture records exact up to the reset, 314 words written; next capture 314 records exact | 16 s |
| trace_clear | pass, 28 checks | STOP after 2 passes of 3; 800 updates per lane of both passes, then 400 per lane of the next job, all equal to the model's; next job's grid and records equal | 349 s |

In every case the ARM acted 404.0 core cycles after the release took effect,
the frame length plus the chip-select gap:

```
trace reset core: ARM takes effect 404.0 core cycles after the release
PASS: trace reset core: in reset TRACE_STATUS 0x00000000, TRACE_LOST 0, TRACE_SENT 0 read 0
PASS: trace reset sram: 1054 records follow the reset, at least the 1037 entries waiting a frame after it
PASS: trace reset adc, events: 2 records received, model 2, 0 differ
```

No test found a difference between the RTL and the specification.

Each test was run once more with a planted wrong expectation and failed on
it, exit code 1 each time:

| Run | Failed check |
|---|---|
| trace_reset_core +spoil=entry | streaming shot, record 200 not among the model's items |
| trace_reset_core +spoil=parity | new shot, 2,048 records differ |
| trace_reset_core +spoil=kept | TRACE_CTRL to TRACE_VALUE_HI keep their values (1 differs) |
| trace_reset_sram +spoil=entry | streaming shot, record 3,000 not among the model's items |
| trace_reset_sram +spoil=parity | new shot, 2,048 records differ |
| trace_reset_sram_events +spoil=order | aborted job, 2 of 3 records differ |
| trace_reset_adc +spoil=valid | events, 1 of 2 records differs |
| trace_reset_adc +spoil=sample | both capture prefixes, 314 records differ each |
| trace_clear +spoil=entry | next job, lane 1's item 10; 20 of 400 and 10 of 400 matched |

trace_reset_core was also run on a copy of the RTL in which the core reset
leaves the trace unit's lost count alone (`lost_count <= lost_count` in the
reset branch of acq_trace.v). It fails 3 of 32 checks, the first being
"in reset TRACE_STATUS 0x00000008, TRACE_LOST 21097". The older trace tests
always ARM after a core reset before they read TRACE_LOST, and they were not
run on that copy.

Some outcomes were not checked. The pass counts and pending events at 0
after a core reset cannot be told apart from the next job start, which
clears the counts too. In trace_clear nothing at the pins shows whether an
update actually waited for its row to be cleared. trace_reset_sram_events saw
no pass end before the reset, because single_pass has one pass.
