# Board events at the top level

## Loss of PLL lock

These runs take the loss of lock through the outcome table of the clock and
reset plan (Loss of PLL lock): a capture filling a slot with a job on the
other slot, single and continuous trace shots streaming, and the PLL outputs
running off frequency, glitching or stopped while LOCK is low. The tests are
lock_capture, lock_trace_single and lock_trace_continuous in
`tb/top/toptb_lock.cpp`, and lock_drop run with `+unlock_mode=1`
(lock_drop_fast) and `+unlock_mode=2` (lock_drop_stopped). The test plan
(Board event tests) gives what each one checks.

The tests were written and first run on the RTL of release 1.2's lane
change, before the SPI slave and accumulator fixes, in a history that was not
kept. They were run again on commit 25ece71, the release 1.2 RTL, with
`make toptb-build TOPTB_JOBS=4` and

```
python3 tb/top/run_tests.py --bin build/toptb/obj/Vtb_top --out build/toptb/lock --set smoke --jobs 4 \
  --only lock_drop_fast lock_drop_stopped lock_capture lock_trace_single lock_trace_continuous \
  spi_release usb_reset_stopped usb_stop_trace
```

under nice beside the release run (hence 2,000 to 3,400 core cycles/s):

```
PASS lock_capture: 102 checks passed, 0 failed, exit code 0 (224 s, 2427 core cycles/s)
PASS lock_trace_single: 79 checks passed, 0 failed, exit code 0 (260 s, 2007 core cycles/s)
PASS lock_drop_fast: 82 checks passed, 0 failed, exit code 0 (300 s, 2138 core cycles/s)
PASS lock_drop_stopped: 82 checks passed, 0 failed, exit code 0 (304 s, 2112 core cycles/s)
PASS usb_reset_stopped: 21 checks passed, 0 failed, exit code 0 (3 s, 3324 core cycles/s)
PASS lock_trace_continuous: 80 checks passed, 0 failed, exit code 0 (213 s, 2411 core cycles/s)
PASS usb_stop_trace: 23 checks passed, 0 failed, exit code 0 (182 s, 2556 core cycles/s)
PASS spi_release: 65 checks passed, 0 failed, exit code 0 (254 s, 3394 core cycles/s)
8 passed, 0 failed
```

Some figures from the logs:

| Test | Figures |
|---|---|
| lock_capture | LOCK falls 3.31 ms in, 3,154 words of slot 0 written, which still equal the model's after the release; first frame 1.1 ns after clk_core edge 2 reads STATUS 0x2000, IRQ_STATUS 0, RESET_CAUSE 0x2; job on slot 1 ends with STATUS 0x12 (ERROR 1); after the second loss the ARM frame ends at ADC count 63, the first sample is ADC sample 64, 6,216 words equal the model's, held stamp 64 |
| lock_trace_single | 429 records of the shot before the loss, 2 words of the next on the pins and 2 words outside good records at the host, one record dropped on its checksum; ARM takes effect 388 core cycles after the release; new shot 2,048 records, 0 differ |
| lock_trace_continuous | 426 records before the loss, all matched to the model's items, 6 words cut; ARM in the second frame, 3,672 core cycles after the release |
| lock_drop_fast | 1,995 clk_fwd edges in the 20 us, 249 of them after a runt low time, 1,746 sram_clk edges |
| lock_drop_stopped | no clk_fwd or sram_clk edge in reset, 2,000 grid samples |

### What failed first

lock_drop itself with the two new modes failed checks whose expectations
assumed nominal clocks. With `+unlock_mode=1` it failed "sram_clk runs in
reset (1746 edges in 20 us)", and with `+unlock_mode=2` "ports sampled
1 times in reset", "sram_clk runs in reset (0 edges in 20 us)" and "sram_a 0
before the first access after the release (1 of 57664 samples wrong)". The
plan says that sram_clk follows the PLL as it runs and that sram_a is 0 once
clk_sram runs, so the testbench now compares sram_clk with clk_fwd edge for
edge (leaving out the runt pulses that the ODDR's 3.5 ns output delay
swallows), samples the ports on a 10 ns grid in reset as well, and checks
sram_a from the second clk_sram edge after rst_async_n fell. The same runs
then passed with 82 checks each.

The first runs of the trace tests failed on three testbench expectations,
none of them in the RTL:

| Failed check | Cause | Fix |
|---|---|---|
| shot streaming, TRACE_STATUS 0x067c0002 | a complete single shot clears ARMED | the precondition asks for TRIGGERED |
| five port rules in reset, 1 of 3,967 samples each | an sram_clk edge inside the pads' 3.5 ns after LOCK fell was sampled before the presets reached the pins | the sram_clk-edge sampler starts 5 ns after the fall, as the first sample always did |
| no SRAM access in reset (3 reads) | the SRAM model counts a read two edges after its command, so the commands of the two edges before the loss and of one edge inside the pad delay complete in reset | up to three completions in the first three sram_clk edges are allowed, none after |

### Planted wrong expectations

Each new check was seen to fail with `+spoil=` (a list of names), run once
per test with all of its names. The figures are those of the runs on commit
25ece71, with the `cut` spoil as corrected below (the first runs had one
check fewer failing in each trace test):

| Run | Result | Names |
|---|---|---|
| lock_capture `+unlock_mode=2` | 66 passed, 36 failed | quiet, first, outcome, reset, lost, record, error1, count, stamp, word, setup, sample, capture, follow, held, causeheld, rate |
| lock_trace_single | 58 passed, 21 failed | quiet, outcome, lost, record, setup, next, stream, after, cut, follow, held, causeheld, rate, reset |
| lock_trace_continuous `+unlock_mode=1` | 58 passed, 22 failed | the same |
| lock_drop `+unlock_mode=1` | 78 passed, 4 failed | follow, held, causeheld, rate |

In those runs only the shared checks still passed (port rules and release
steps, whose `port` and `release` spoils were shown in earlier runs, the
record count, the grid comparison and the end-of-test monitors), with one
exception. The cut-record check passed under `cut`, because the spoil both
added a bad record and inverted the expectation. The extra record was
removed from the spoil, and the rerun is below.

### Smoke set

`python3 tb/top/run_tests.py --bin build/toptb/obj/Vtb_top --out build/toptb/smoke --set smoke --jobs 4`
ended `35 passed, 1 failed` in 6.1 minutes. The failure was adc_absent, "adc
absent, power-up: ports sampled 0 times in reset". The sram_clk-edge sampler
had been made to wait for the 5 ns after rst_async_n falls, and at power-up
Verilator gives rst_async_n no falling edge, so nothing was sampled. The flag
is now also set 5 ns after time zero when rst_async_n is low. Every other
test of the set passed, among them lock_drop (82 checks), pin_reset (83),
reset_cause (22) and the five new tests with the check counts above.

After that fix the binary was rebuilt and the tests that use the changed
sampler were run again (`--only adc_absent lock_drop pin_reset lock_drop_fast
lock_drop_stopped lock_capture lock_trace_single lock_trace_continuous
registers`, three at a time): `9 passed, 0 failed` in 4.5 minutes, adc_absent
with 82 checks and the others with the counts above. The rest of the smoke
set was not run again on this binary. With `+spoil=cut` lock_trace_single now
fails both cut checks ("the record on the pins is cut and fails its checksum
at the host" and "no record of the streaming shot after the loss of lock"),
77 passed, 2 failed.

No check contradicted the specification, so no RTL miss is listed. No fault
was planted in a copy of the RTL for these tests. Copies were prepared with
the slot valid bits left out of the capture reset and with RESET_CAUSE
LOCK_LOSS set on a clk_core edge instead of asynchronously, but they were
not built or run.
## SPI frames across the release and a stopped usb_clk

Three top-level tests (tb/top/toptb_release.cpp, listed in the test plan
under Board event tests) check the outcomes that the clock and reset plan
gives for an SPI frame whose CS_n is low across the release of the pin reset
or of a loss of lock, and those that the interface specification (USB bridge
records) gives for a usb reset written while usb_clk is stopped and for a
continuous trace shot running through a stop. They were first run on the
RTL of release 1.2's lane change, alone and within the smoke set
(`run_tests.py --set smoke --jobs 3`, 6,500 to 9,500 core cycles per
second), which is where the SPI slave's fault below was found; the wall times
in the table are from those runs. On commit 25ece71 they passed with the
same check counts and figures (run above).

| Test | Result | Figures | Wall |
|---|---|---|---|
| spi_release | pass, 65 checks | 9 frames, register reset ended at clk_core edge 2 each time, MISO never driven after a release or in reset, ID, VERSION, the 24 registers of the reset table and the 12 trace registers (38) and 256 rate-table words at their reset values after each | 93 s |
| usb_reset_stopped | pass, 21 checks | stopped after 2 words of the first job-end record, resets asserted 4.0 core cycles after the last SCK rising edge, usb reset released at usb_clk edge 2 and stream reset at edge 4 after the restart, usb_d driven from edge 5 and the first word at edge 19, 1 failed checksum, USB_RESENT +1, USB_DROPPED +0 | 1 s |
| usb_stop_trace | pass, 23 checks | stopped 106 us in trace record 100, WAITING 2,048 and TRACE_LOST 2,138 while stopped, 3,957 records received, the first 2,151 without a gap, TRACE_LOST 16,523 = 20,480 - 3,957, USB_RESENT and USB_DROPPED 0 | 60 s |

Wall times are those of the smoke set with the three tests in it, which
ended with `34 passed, 0 failed`, the 31 tests that were there before all
passing as they did on the same binary without the new tests (`31 passed,
0 failed`).

### Planted fault in the SPI slave

A copy of `acq_ctl_spi.v` whose frame start drops `&& cs_seen_high` was built
outside the checkout (`TOPTB_DESIGN` pointing at the copy, build folder of
its own), last from the RTL of commit 25ece71. spi_release fails 8 of its 65
checks on it: MISO and the register
map in the three stopped-clock cases whose CS_n falls while clk_core is
stopped, and in the pin case whose CS_n falls 5 ns before the release. The
slave then starts a frame at the first clk_core cycle after the register
reset, with the fall still in the pin synchronizer, and parses the rest of the
burst from wherever SCK is.

    FAIL: ... release at bit 3: MISO released from the release until CS_n rises (driven at 524 of 525 SCK edges)
    ... release at bit 3: SIG_LANE reads 0x00000008, expected 0x00000000
    ... release at bit 101: PRN_MASK reads 0x00000023, expected 0x00000000
    FAIL: ... release at bit 299: 38 registers at their reset values (1 differ)
    57 passed, 8 failed

The other five cases pass on the faulty copy, as they should. With the
clocks running through the reset, the synchronizer has passed the fall on
long before the release, so the frame start sees no falling CS either way, and
a frame cut by a reset after CS_n fell has nothing in the synchronizer at the
release. The pin case only catches the fault because the test places CS_n
5 ns and the release 10 ns after a clk_core edge, so that edge 1 samples both.
A fall between the release and the next edge cannot be told from one just
before it, so no test places CS_n there.

The spanning frame is a write from address 0 of 16 words whose first 13 are
zero. Scored over every starting bit, a parse from any of the first 390 bits
reads as a write to address 0 whose burst reaches JOB_CONFIG and SCALE with 0,
and 423 of the 527 starting points change a register that the test reads
back. The remaining 104 (reads and late starts) show only as MISO driven.

### Spoiled expectations

Every new check was also seen to fail on one run with `+spoil=` names that
plant a wrong expectation:

| Run | Spoils | Result |
|---|---|---|
| spi_release, `+span_case=5` | span_reset, span_cause, span_next, span_miso, span_stop | 7 passed, 7 failed, each check of the case |
| usb_reset_stopped | usb_setup, usb_records, usb_assert, usb_pins, usb_edge, usb_cut, usb_counts, usb_hold, usb_quiet | 7 passed, 14 failed, each new check |
| usb_stop_trace | trace_setup, trace_full, trace_pins, trace_cut, trace_model, trace_lost, trace_missing, trace_counts | 11 passed, 12 failed, each new check |

The passing checks in those runs are the bench's monitor checks at the end of
every test, and in usb_stop_trace the record comparison with the model,
which the selftest covers.

### What was found and what is left

No outcome contradicted the clock and reset plan or the interface
specification. Not checked: usb_reset_stopped sends only job-end records, so
USB_DROPPED is seen at 0 and not with trace records in flight, and USB_RESENT
only for a job-end record cut on the wire, not a candidate record. The
off-frequency and stopped PLL outputs run here only with the register port in
use, with no job or capture. The wrapper's new outputs (usb resets, pad drive,
usb_clk edge times) are left out of the netlist build with the other board
taps, so these tests are not in the netlist smoke list.
