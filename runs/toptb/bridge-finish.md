# Records finished through every reset but the pin, and the trace drain at the framer's rate

Two faults were found at the pins on the release 1.3 RTL (commit 5093122,
whose bridge e97860a shares).

- A core reset cut the record on the USB pins. The usb side's stream and
  words were reset with the core, so the words the chip had taken stayed at
  the host as a fragment, and a header value inside it (here PRN_MASK
  0xA5C3037A in a job-start trace record) let the host's scan take the
  fragment's tail and the next record for one record whose sum was zero:
  A5C3 037A A5C3 0000 4100 7000 0000 0000. The record after it was lost to
  the scan. A loss of lock did the same, and so did the pin reset.
- The bridge drove one word only once the word before it was resolved, and
  it saw usb_txe_n two clocks late, so each word took three usb_clk cycles
  and the trace drained at 44.4 MB/s, against the 98.3 MB/s that the
  specification had derived its trace-rate figures from.

The bridge now takes usb_txe_n from the falling-edge input register, which
holds the level the chip uses at the next rising edge, so it knows at each
edge whether the word on the pins was taken (commit 3bb1933). It gathers a
record whole in a 32-word buffer on usb_clk before driving it and finishes a
started record through a usb reset, a core reset and a loss of lock. The
buffer, the word on the pins and the USB I/O registers follow the pin reset
alone, and the host starts its scan anew after a bridge chip reset. A review
of the new RTL (design review B1 to B9) found that the asynchronous stream
reset fed the drive decision directly, so the usb_wr_n and tristate I/O
registers and the bridge's own flop could see a reset at different edges,
and that the word FIFO's ready, which the usb side resets at any time, was
used in the same cycle by the bridge and the trace unit. Commit d041c93 takes
the stream state through two flops and lets a record start only two edges
after its last word came in, and commit beea9bc has the core side act on a
registered copy of the ready.

## Before and after

The new tests were run on the release 1.3 RTL (e97860a with the tests of this
history) and on 3bb1933, with `tb/top/run_tests.py`, and again on 8cffb6e
(the smoke set, 49 passed). The release 1.4 run repeats the last column on
commit 8cffb6e (runs/release/release-1.4.md).

| Test | Before (e97860a) | After |
|---|---|---|
| usb_finish_core (7 words taken, core reset) | 16 passed, 7 failed: the host's parser accepts A5C3 037A A5C3 0000 4100 7000 0000 0000, 39 of 40 words taken, no capture-start record | 23 passed; the cut record arrives whole once, then the capture-start and capture-end records |
| usb_finish_core_1, _3, _5 | 19 passed, 4 failed each: the cut record never arrives whole | 23 passed each |
| usb_finish_core_capture (whole 200 ms capture) | 15 passed, 7 failed (the same false record) | 22 passed (on 3bb1933, 1,475 s) |
| usb_finish_lock | 17 passed, 8 failed: usb_d released 3.4 ns after LOCK falls, the record never finished | 25 passed; last word taken 37.7 ns after the chip became ready |
| usb_finish_lock_relock | 18 passed, 7 failed | 25 passed |
| usb_finish_pin | 22 passed, 1 failed (the refused word was not waiting on the pins) | 23 passed; pins idle 3.5 ns after the pin falls |
| trace_drain_full | 15 passed, 3 failed: one record every 17.694 core cycles, 44.4 MB/s, first loss after 2173 entries, then 1 in 17.69 kept | 18 passed; 8.000 cycles, 6.144 M records/s, 98.3 MB/s, first loss after 2341 entries (2340.6 derived), then 1 in 8.00 kept |

usb_finish_pin passes on both for the pin reset itself, which behaves the same
before and after, and its parser check applies the host's restart rule to the
cut words. The drain is measured from 1 ms to 3 ms after the first record
(12,288 records) with a 1 % tolerance.

The split of B1 needs a routing delay, so it shows only in the bridge rules
bench (`make infra-test-usb-rules`, run `split+route=2000`): with the I/O
cells 2 ns further away and a usb reset 1 ns before an edge, the chip took a
header that the bridge counted as not taken, and the host received a stray
word. It passes on d041c93.

## Tests adapted

The bridge, board, lock and trace tests that encoded the rules of release 1.3
(one word every three cycles, a cut record pushed again by the core, the USB
pins at their reset levels at once after a loss of lock, the old FIFO depth)
were adapted to the new rules; the test plan gives each one's checks and
figures. On 8cffb6e the smoke set ended `49 passed, 0 failed`. The bridge,
usb, trace, lock, reset, pin and SPI-release tests of the full set, without
the six whole-capture tests, ended `61 passed, 0 failed` on the same RTL with
the tests of a35115e's parent (a35115e changes one check's message). The
release run ran the whole full set.

## Not run

usb_finish_core_capture was run on 3bb1933 only before the release run. The
third edge of the synchronizer window is never reached in simulation, where
the synchronizer always sees a reset at the second edge.
