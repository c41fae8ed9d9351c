# Full-size cases with decimation and the trailer

`make tb-full` on commit 890b4c9 in its own worktree and build folder, 2026-12-22, all nine cases side by side beside four routes, 1,754 to 1,886 s each. Every case runs four 2,048 x 2,048 frames, checks every region image against the reference model and takes the rate over three completion intervals against 63.68 frames/s. The two new cases also check every trailer field against the reference model and the testbench's own triggers.

| Case | Frames/s | Checks |
|---|---|---|
| one full-frame region | 63.97 | 88 passed |
| eight tiled regions | 63.98 | 179 passed |
| SRAM worst layout | 63.96 | 180 passed |
| link worst layout, link 3 down | 63.81 | 183 passed |
| link 0 lost with the uplink | 63.98 | 186 passed |
| one link down from frame 0 | 62.94, fail | 179 passed, 1 failed |
| slow sensor, must fail on its rate | 59.31, fails as it must | 85 passed, 1 failed |
| eight regions with factors 1, 2, 4 and 8 and trailers, frames made by triggers 15.645 ms apart | 63.93 | 228 passed |
| link worst layout with trailers, link 3 down for good | 63.78 | 218 passed |

The cases of release 1.0 give the figures of `runs/release_1.0.md` to the last digit, with trailers and decimation off. `tb_full_link_down` still misses its rate for the reason in the README's known issues.

In the decimated case every trailer paired with its own request:

```
 79225.500 us  frame 0 pairs to exposure 1 at 997440 ns, width 125, aligned
 79225.500 us  frame 1 pairs to exposure 2 at 16642480 ns, width 125, aligned
 79225.500 us  frame 2 pairs to exposure 3 at 32287440 ns, width 125, aligned
 79225.500 us  frame 3 pairs to exposure 4 at 47932480 ns, width 125, aligned
```

The commit after 890b4c9 registers the record ring's output in the framer, which moves a trailer's payload a cycle later; these cases were not run again on it.
