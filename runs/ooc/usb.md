# USB bridge, out of context

The bridge (`acq_usb_bridge` with its candidate buffer, word FIFO and the usb
side's record buffer) was synthesized alone with `synth_ecp5 -nowidelut` and
placed and routed alone with nextpnr-ecp5 out of context on commit 8cffb6e
with the make target of the commit after it, on two seeds side by side. The
core side runs at 65 MHz, a third above 49.152 MHz, and the usb side at
88.9 MHz, a third above 66.67 MHz.

```
make usb-ooc
```

| Seed | clk_core | clk_usb |
|---|---|---|
| 1 | 137.25 MHz | 202.47 MHz |
| 2 | 137.01 MHz | 192.42 MHz |

Seed 1 used 674 TRELLIS_COMB, 264 TRELLIS_FF, 27 TRELLIS_RAMW and one DP16KD.
With the usb side asked for 400 MHz the same netlist fails (`Max frequency
for clock 'clk_usb': 202.47 MHz (FAIL at 400.00 MHz)`, exit 1), so the target
fails the make rule when a clock is missed.

The path from `usb_txe_n_f` to the usb side's registers has half a usb_clk
period in the device, because the input comes from the falling-edge I/O
register. Here it starts at a port, which nextpnr does not time, so only the
full-device check times it (runs/pnr/full-device.md, 2.86 ns of margin at
least on four seeds). The release run did not include this target.
