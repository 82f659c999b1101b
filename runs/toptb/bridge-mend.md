# Sram abort after the last pass, and the bridge's one-word rule

Two faults were found at the pins on the release 1.2 RTL (commit 25ece71,
whose RTL a8c5ead shares).

- RST_SRAM did nothing once a job's last pass had been scanned or its START
  check had failed. The sequencer took the abort only in its running states,
  and in JOB_END, SETTLE and PEAK_WAIT BUSY waited for the host. With the
  bridge full, STATUS stayed 0x101 (or 0x031) for as long as usb_txe_n stayed
  high, and the waiting records then went out under their old sequence
  numbers.
- A word that the bridge chip took after refusing the one before it
  restarted the stream. The words taken before it stayed at the host as a
  fragment, and the next record, or the copy of the cut candidate record,
  followed right behind it, so the host's parser could splice the two into a
  false record whose 16-bit sum was zero. A usb reset in mid-record left the
  same kind of fragment.

The sequencer now aborts in those states too (commits d104730 and 1e0b88a;
the second keeps PEAK_WAIT from ending the job in the cycle the abort is
taken). The bridge drives one word at a time, only once every earlier word
is resolved, so the chip takes the words in order, and a record cut by a usb
reset is finished after the release from the words the chip had not taken
(commit d2bc25f, with a store of the incomplete trace records). The protocol
model was changed to these rules first and checked with a host that rejects
any word out of its record (runs/formal/usb_bridge.md).

## Before and after

The tests were run on the RTL before the mends (a8c5ead with the tests of
this history) and on a merge of the tests with the mended RTL of ee4fcf7,
with `tb/top/run_tests.py`, four to six at a time. The full set of the
release 1.3 run repeats the second column on commit 5093122
(runs/release/release-1.3.md).

| Test | Before the mends | After |
|---|---|---|
| usb_abort_job_end | 11 passed, 5 failed: STATUS stays 0x031, the ERROR 3 record goes out as sequence 0x0040 | 16 passed; BUSY falls 1,055 core cycles after RST_SRAM, last record 0xA5C2 0x0000 0x4122 |
| usb_abort_candidate | 12 passed, 6 failed: STATUS stays 0x101, one candidate record and then 0xA5C2 0x0041 0x7002 (status 0x02, sequence 65) | 18 passed; BUSY falls after 1,055 cycles, no candidate record, last record 0xA5C2 0x0000 0x7022 |
| usb_cut_job_end | 39 passed, 6 failed: "no fragment, 1 failed headers (at 0)" | 45 passed |
| usb_cut_candidate | 17 passed, 2 failed: 1 failed header and 8 words outside records | 19 passed |
| usb_cut_trace | 135 passed, 44 failed: every cut at word 2 left a fragment, the record never arrived whole, USB_RESENT rose by 0 | 95 passed |
| usb_cut_replay | 259 passed, 93 failed | 182 passed |
| usb_cut_twice | 248 passed, 163 failed | 191 passed |
| usb_backpressure_parse, fifo seed 33 | fails the order check (69,879 words taken behind a refused one at seed 9, 52,100 refused edges) and, at seed 33, the parser accepts record 2,207 with entry 0x10caa5c3afe62200, which the lane never made | 20 passed |
| usb_record | fails "no record fails its checksum (1)" | 18 passed |

usb_backpressure_parse runs the bridge chip as an 8-word FIFO that its host
drains with probability 0.25 in each usb_clk cycle. A false record needs a
splice whose sum happens to be zero: on the old RTL seeds 1 to 6, 8, 9, 16, 17
and 19 at a drain of 0.5, and 7, 10 to 15, 18, 20 to 32 and 34 to 39 at 0.25,
gave none, and seed 33 at 0.25 gave one. Seed 33 is the test's default, and
its `splice` spoil plants the eight words 0xA5C3 0xD231 0x2200 0x0000 0xCC00
0xA5C3 0xD249 0x2200 (sum 0) in place of a real record at any seed, which
the parser check catches.

On the mended RTL usb_cut_replay and usb_cut_twice also failed on planted
faults in a copy of the bridge: the taken words not skipped (41 and 37
checks failed), the cut trace record replayed behind the waiting record (79),
the skipped words counted off k (37), the cut trace record left out of
USB_RESENT (7) and USB_RESENT counted at every reset (18). Every spoil of the
new and adapted tests failed its check (doc/testplan.rst, Bridge protocol
tests).

## Tests adapted to the one-word rule

Nine existing tests assumed a word on every usb_clk edge or the old
fragment. usb_reset_on_pins and usb_lost_count step their reset sweeps at
three cycles a word; usb_bounce_push and usb_last_rejected expect the refused
word to be the next one taken; usb_record and usb_reset_stopped expect the
cut record finished after the release; trace_priority and trace_usb_reset
time their hold from START instead of from the records received; pin_reset
and the lock_drop tests let up to three SRAM commands issued before the reset
complete within three SRAM edges. The infrastructure bench's record floor
fell from 3,000 to 1,500 (1,835 sent) and the trace development bench starts
a candidate record one cycle in 100 (811 trace records received, 33
dropped). The smoke set passed (42 tests, 8.5 minutes) on the mended RTL.

trace_drain measures 44.4 MB/s in the worst 1 ms window, against 98.3 MB/s
before: the bridge's one word every three usb_clk cycles is now the limit,
above the 24 MB/s of the requirements.

Not repeated on the mended RTL: the earlier planted-fault runs of the bridge
tests, the second stall pattern and the usb_clk drift runs. The new unit
floors were not run on a bad input.
