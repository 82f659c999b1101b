# Model speed

One full pass (both lanes, 20 segments each, 400 blocks through the mixer,
both transforms and the fine-Doppler bank, then the peak search) takes well
under a second. It was timed on one thread of the shared build host (Xeon at
2.0 GHz) with `g++ -O2 -std=c++17`, three passes per run.

```
build/model/acqruns --threads 1 speed build/model/runs
```

| Run | Bit-exact pass | Float twin pass |
|---|---|---|
| quiet host | 0.180 s | 0.188 s |
| during `make model-runs` on a loaded host | 0.27 to 0.33 s | 0.28 to 0.38 s |

A full search of one PRN over +-50 kHz and the 13 rates of the specification
is 5,103 passes (223 windows at 0 Hz/s up to 667 at +-1,500 Hz/s), about
15 minutes on one core. The handoff run therefore searches only the windows
about the signal (see the handoff record).

A pass at the prototype's 49.152 MHz core clock takes 409,600 cycles
(8.3 ms), so the model is about 20 to 40 times slower than the hardware.
