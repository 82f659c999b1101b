# Reference model

The reference model is the bit-exact definition of every result of the
acquisition subsystem. Each stage of the specification is a plain function in
`model/include/acq_model.h` (namespace `acq`), and `run_job` chains them into
a whole search job: both lanes, all segments, the trajectories, the
accumulator, the peak search and the candidate sort. It returns the record
words that the USB bridge must send and calls back after every pass with the
accumulator grid (2048 rows by 32 columns) and the pass result, so a
testbench can compare the accumulator bit for bit. `lane_segment` gives one
lane's updates of one segment in emission order for lane-level tests.

`run_job_float` is the floating-point twin. It reads the same blocks, uses the
same grid, track and peak search, and computes everything else in double
precision without rounding or saturation. It is used to measure the
fixed-point loss. Its `FloatOptions` can add the two cubic terms of the jerk
that the datapath leaves out, the cubic phase in each segment's dechirp and
the cubic delay of each segment (as a fraction of a row, through a linear
phase on the product spectrum), and both are off by default.

A rate entry can also carry a jerk. `make_rate_entry(a, J, f_lo, f_hi)` fills
JCHIRP and KJERK and plans the windows from the column walk with the
quadratic term, and the three-argument form is the same call with J = 0. In
the lane, `chirp_of_segment` gives each segment its own chirp CHIRP_m, and the
back end adds the quadratic term through `dcol(kcol, kjerk, m)`. `run_job`
ends a job with ERROR 3 before any pass when an entry fails
`entry_fits_window`. Every value of `+-19 KCOL + 361 KJERK` is a multiple of
19, so that check is the same as `|KCOL| + 19 |KJERK| <= 22,420`.
`track_offset_hz` gives the bias that the rounding of the quadratic term
leaves in the reported Doppler (+3.3 Hz at a = 0 and J = 2,000 Hz/s^2), which
firmware subtracts. With J = 0 every result is the same as before the jerk
term. The twin keeps each segment's chirp unrounded, `256 CHIRP + JCHIRP u_m`
in 2^-56 cycle/sample^2, so it dechirps with the entry's exact
`a_m = a - J u_m 5 ms`.

The library also holds the signal generator (`model/include/siggen.h`) and
the case file parser (`model/include/jobfile.h`), so a testbench can read a
case file and build its snapshot without the tools.

The capture path is in `model/include/acq_capture.h`. `capture_words` turns
the 1,638,403 ADC words of a capture into the slot's 204,800 SRAM words
through the IF mixer, the decimator and the packing (about 0.05 s), and
`capture_samples` gives any range of decimated samples with their overrange
flags. `adc_sample` makes ADC word n of one satellite in noise as a pure
function of the signal description and n. The noise comes from a hash of
the seed and n, so a testbench can make each sample as it drives the pins,
in any order (about 0.3 us a sample). The capture unit testbench takes its
expected words from this code.

The trace unit is in `model/include/acq_trace.h`. It encodes the entries of
the five sources and their compare values, and `trace_job` runs a job
through `run_job` while it collects the items that a `TraceConfig` selects.
The items are kept in two streams whose order does not depend on timing: the
two lanes for sources 1 to 3, and the job events (1 to 4) and capture events
(5 to 8) for source 4. `run_job` takes a `JobProbe` for this, which sees
every lane segment's correlations and updates and can stop the job after a
number of passes, so a testbench gets the records and the items of the first
passes from one run. `capture_items` gives the source-0 items of capture
words.

`build_shot` frames a shot from one ordered stream of entries as the
hardware does when nothing is lost: history, trigger, the rest of a single
or continuous shot, the index, the flags and the checksum. The position of
the trigger entry of FORCE, or of an event trigger on sources 0 to 3, is
given by the caller, because it depends on timing. For streams with loss or
with both lanes of source 3, `check_trace_shot` takes the records that a
testbench received and checks every entry against the next item of its
stream. Items may be missing only where the index shows a gap, with LOST
set unless records were lost on the way, and the check reports the first
record that breaks a rule. `parse_host_stream` is the host's parser of the
bridge stream. It scans for the three header words and accepts a record
only when its sum is zero.

The sine, cosine and twiddle tables are generated at start-up in
`model/src/tables.cpp` from the formulas of the specification.

## Build

```
make refmodel
```

builds `build/model/libacqmodel.a` and the tools `build/model/acqmodel` and
`build/model/siggen` with `g++ -O2 -std=c++17`. `make model-cases` generates
the snapshots of `tests/cases/*.case` into `build/model/cases/`. Snapshots are
never committed.

`make model-runs` builds `build/model/acqruns` and runs the model experiments
on three threads (about 20 minutes), outside CI. Each run prints its figures
to `build/model/runs/NAME.txt` and ends with a `N passed, M failed` line, and
the records are in `runs/model/`.

| Run | Checks |
|---|---|
| `signs` | track coefficient signs at +-45 kHz and +-1,500 Hz/s |
| `jerk-signs` | KJERK and JCHIRP signs at +-45 kHz, +-1,500 Hz/s and +-3,000 Hz/s^2 |
| `speed` | time of one full pass |
| `scaling` | loss of candidate SCALE and SCALE2 values, 30 to 50 dB-Hz |
| `loss` | fixed-point loss of the recommended values, at most 1 dB |
| `handoff` | handoff error of the specification's procedure (`--snapshots 4 --last-pair`, the make default; `--snapshots 3` and `--snapshots 4` alone run the earlier drafts) with the steady, throttle and cutoff profiles, at most 12.5 Hz at 35 dB-Hz and above |
| `cn0cal` | C/N0 estimate from a refine's rank-0 best, within 0.5 dB from 30 to 45 dB-Hz |
| `jerk-loss` | fixed-point loss of the launch-vehicle table on ascent-profile signals, at most 1 dB, and the loss of its J = 0 entries alone |
| `boundary` | reported Doppler across a window boundary |
| `ratebias` | reported Doppler bias over the rate span |
| `cubic` | the cubic phase and cubic delay that the datapath leaves out, against the specification's bounds, and the loss and peak shifts when the float twin includes them, at the corners of the rate and jerk span and of the launch-vehicle table |

`build/model/acqruns --threads 3 RUN OUTDIR [TRIALS]` runs one of them.
Every run but `handoff` and `jerk-loss` belongs to `make model-runs-basic`,
which is part of both `make model-runs` and the release, and
`make model-handoff` and `make model-jerk-loss` run those two. `make model-cubic` runs the `cubic` run
alone in a few seconds. Its options `--cubic-jerk J` (one more case at
a = 0 with jerk J) and `--cubic-bounds RAD,SAMPLES` (other bounds) can only
make it fail, and make passes them in `MODEL_CUBIC_FLAGS`.

## Tools

```
build/model/siggen [-e LINE]... CASEFILE SNAPSHOT
build/model/acqmodel [options] SNAPSHOT JOBFILE
build/model/acqmodel capture [-s SNAPSHOT] [--time] [KEY=VALUE]... WORDFILE
build/model/acqmodel trace [-o FILE] [-i FILE] [-e LINE]... [KEY=VALUE]... SNAPSHOT JOBFILE
```

`siggen` writes a snapshot from the `seed`, `noise_sigma` and `signal` lines
of a case file and ignores the job lines. `acqmodel` runs the job lines on a
snapshot. A case file is therefore both the signal description and the job
file. Both tools take extra lines with `-e`, read after the file, and fail
with the file name and line number on anything they do not understand.

| acqmodel option | Effect |
|---|---|
| `-c FILE` | candidate list, one line each (default stdout) |
| `-r FILE` | record words in hex, one record a line (default stdout) |
| `-g N FILE` | accumulator grid of pass N (from 0), 2048 x 32 uint32 little-endian, row-major |
| `--float` | also list the float twin's candidates |
| `--time` | run time on stderr |

A candidate line reads

```
prn 5 rank 0 rate 0 window 0 row 731 col 12 frac 125 best 52456 next 699 ratio 19211 doppler 1337.207
```

where `doppler` is the reference-epoch Doppler in Hz.

`acqmodel capture` makes the ADC words of an `AdcSignal`, captures them with
a `CaptureConfig` and writes the slot's 204,800 words to WORDFILE, nine hex
digits a line from the slot's first word. It prints the slot stamp on
stdout, and `-s` also writes the
snapshot file, so a search can be run on the captured snapshot. The keys
are the field names of the two structures (`seed`, `prn`, `if_hz`,
`rate_hz_per_s`, `code_phase_chips`, `cn0_dbhz`, `noise_rms`, `amplitude`,
`nav_data`, `if_freq`, `cap_shift`) and `start`, the ADC sample after the adc
reset at which the snapshot begins. `if_freq` is 0x40000000 (2.048 MHz)
unless given. For example

```
build/model/acqmodel capture -s cap.snap prn=12 if_hz=2.0495e6 rate_hz_per_s=-300 start=1000 cap.hex
```

gives a snapshot on which a job with `prns 12` and `rate -300 1300 1600`
finds PRN 12 at row 1797 and 1,469.6 Hz, and the tool prints
`stamp 0x0000000003e8 valid 1`. From the signal description, with the
filter's delay of three ADC samples, a code period starts 1,797.1 samples
after the reference epoch and the Doppler there is 1,470.0 Hz.

`acqmodel trace` runs a job and writes the trace records of one shot, one
record of eight hex words a line, to `-o FILE` or stdout, and `-i FILE` lists
the items as `stream entry` lines. The keys are the fields of `TraceConfig`
(`source`, `continuous`, `trigger`, `event`, `lane`, `both_lanes`,
`segment`, `any_segment`, `block`, `any_block`, `first_row`, `last_row`,
`pre`, `threshold`, `mask`, `value`), the `ShotOptions` fields `force_at`,
`event_at`, `parity` and `continuous_entries`, and `pass_limit`. The shot is
armed before the job starts. Source 0 and source 3 with both lanes are
refused, because a job makes no capture words and the order of the two
lanes depends on timing. For example

```
build/model/acqmodel trace source=4 trigger=1 event=1 build/model/cases/single_pass.snap tests/cases/single_pass.case
```

gives the job start, the pass end with the pass's best (0xcce8, the best of
the candidate record) and the job end.

## Snapshot file

A snapshot file holds 409,600 samples as pairs of signed bytes (I then Q), in
sample order, 819,200 bytes with no header.

## Case and job file

One setting per line, `#` starts a comment. Unknown keys are errors.

| Key | Values | Default |
|---|---|---|
| `seed` | noise seed | 1 |
| `noise_sigma` | noise per component in LSB, after the front-end gain | 16 |
| `noise_reference` | the sigma that C/N0 refers to, when noise_sigma is 0 | noise_sigma |
| `signal` | `prn=P delay=D doppler=F rate=A cn0=C [amplitude=L] [phase=X] [jerk=J]`, and an event with `event_time=T event_duration=D event_rate=R` | |
| `job_id`, `slot` | integers | 0 |
| `prns` | list of PRNs, adds to the mask | |
| `prn_mask` | PRN_MASK as an integer | 0 |
| `rate` | `A F_LO F_HI [jerk=J]`: rate in Hz/s, span in Hz and jerk in Hz/s^2, through `make_rate_entry` | |
| `rate_entry` | `NWIN F0 FSTEP CHIRP SIG0 SIGSTEP ALPHA0 ASTEP BETA KCOL [JCHIRP KJERK]` as integers | |
| `scale`, `scale2` | SCALE and SCALE2 register values | 0x02AA0124, 0x0A080555 |
| `fscale`, `iscale`, `rscale`, `mshift`, `pshift` | single fields | from the reset values |
| `sig_lane`, `alpha_lane` | lane 1 offsets | -11, -106 (`lane_offsets`) |
| `flags` | candidate record flags | 0 |
| `slot_valid` | 0 makes the job end with ERROR 1 | 1 |

Rate lines are taken in order as entries 0, 1 and so on. A `rate_entry`
without the last two fields has JCHIRP and KJERK 0. Integers may be
decimal or 0x-prefixed hex. For example

```
rate -500 -23550 -23350 jerk=2000
```

is entry -500 Hz/s with a jerk of 2,000 Hz/s^2 (JCHIRP -171,799, KJERK -66).

In a `signal` line, `delay` is the sample of the block at the reference epoch
(100 ms into the snapshot) at which the code period starts, `doppler` is the
Doppler at that epoch, `rate` its rate of change and `jerk` the rate's rate
of change. `cn0` sets the amplitude
from `noise_sigma` (complex noise of power 2 sigma^2 over 2.048 MHz), and
`amplitude` gives it in LSB directly. `phase` is the carrier phase at the
epoch in cycles.

## Signal generator

`siggen` samples the continuous-time signal at 2.048 Msps. The carrier phase
is `phase + f (t - t_ref) + a (t - t_ref)^2 / 2 + J (t - t_ref)^3 / 6`
cycles, and the code phase runs at 1.023 MHz scaled by
`1 + f(t) / 1575.42 MHz`, so the code Doppler follows the carrier exactly.
An acceleration event adds a rate that ramps linearly from 0 at
`event_time` (seconds from the reference epoch) to `event_rate` over
`event_duration` seconds and then stays. Its frequency and phase are
integrated from the reference epoch, so `doppler` and `phase` keep their
meaning there, and `rate` leaves out the event's own rate at the epoch. For
example, `event_time=-0.05 event_duration=0.1 event_rate=-3000` takes
3,000 Hz/s off the rate over the middle 100 ms of the snapshot, and the rate
at the epoch is `rate - 1500`. With `event_duration` 0 there is no event.

A signal with a nonzero `data_seed` carries 50 bit/s navigation data: the
sign of each code period follows a random bit drawn from the seed, and
`data_phase` places the bit edges. There is no front-end filter. Gaussian noise
comes from `std::mt19937_64` through a Box-Muller transform, so a seed gives
the same snapshot on every host. The sum is rounded to the nearest integer
and saturated to 8 bits.

The default noise of 16 LSB per component is what a front end with its AGC
set for the 8-bit capture gives (about 8 sigma to full scale). A signal at
45 dB-Hz then has an amplitude of 2.8 LSB.

## Decisions where the specification is silent

* A job that is both bad (ERROR 3) and on a slot that is not valid ends with
  ERROR 3. Either way the job-end record follows at once with 0 passes.
* Event 3 carries STATUS[7:0] as its argument and PASS_COUNT in its pass
  field, and event 4 carries ERROR the same way, following the events
  table's column "Argument and pass field".
* `check_trace_shot` asks for an index gap at every missing item, also in
  the history before the trigger.
* The per-lane sigma and alpha are wrapped to 32 bits, F_L to 48 bits, and
  the trajectory products to 40 bits before rounding.
* `make_rate_entry` refuses a rate or jerk whose entry field would not fit
  in 32 bits, as it refuses a walk that leaves no candidate column. A walk of
  seven or eight columns still gives an entry, which the job then refuses
  with ERROR 3.

## Detection runs

`acqdetect` (built from model/tools/acqdetect.cpp) runs the detection
probability and the full-search handoff. It carries vectorized copies of the
pass arithmetic, 38 ms a pass against 0.2 s for the library, and compares
them cell by cell with `run_job` in every run, so a difference stops the run.
`make model-detect` and `make model-handoff-search` run them; the records are
runs/model/detection.md and runs/model/handoff.md.
