# Frame-lock unit cases for five known issues

Five of the README's known issues had no case in the frame-lock unit
testbench: the held rate near the nominal rate (1), holdover from SLEW while
a step remains (2), lines at the old phase after a reference move (3), the
sparse-frame rule of SLEW (12) and the low bias of the lag filter (13). We
wrote one group of cases for each from the specification and ran the display
bench (`tests/unit/display/run.sh`) on a clean export of commit 7531308. The
sparse-frame cases also ran on a second export with `sparse` forced to 0 in
the frame lock. That copy is not committed.

## Results

| Case, as printed | Check | 7531308 | `sparse` forced to 0 |
| --- | --- | --- | --- |
| old phase, B back 4 T early, DE 0 clocks after the first lag | video lines beyond 16 clocks of 6 T after B | fail, 1 of 770, 5,375 late | same |
| old phase, B back 4 T early, DE 1 clocks after the first lag | the same | fail, 1 of 770, 5,375 late | same |
| old phase, A dropped after B came 4 T early | the same, from the drop on | fail, 1 of 770, 5,375 late | same |
| old phase, A back 4 T early (DE 0 and 1), B dropped after A came 4 T early | the same against A | fail, 1 of 770 in each of the three | same |
| lag filter, measurements 2687 and 2689 in turn | st_lag_b equals 2688 | fail, 2687 | same |
| lag filter, measurements 2686 and 2690 in turn | the same | fail, 2686 | same |
| lag filter, measurements 2685 and 2691 in turn | the same | fail, 2685 | same |
| held rate at 0.3 ppm, no link clock | within 2 clocks per frame | fail, worst 4.24 at line 990, 95th percentile 3.22 | same |
| held rate at 0.1 ppm, no link clock | the same | fail, 4.45 / 0.66 | same |
| held rate at 0.6 ppm, no link clock | the same | fail, 3.37 / 3.18 | same |
| held rate at 1.0 ppm, no link clock | the same | fail, 4.88 at line 0 / 2.63 | same |
| held rate at 3.0 ppm, no link clock | the same | pass, 1.95 at line 0 / 1.34 | same |
| held rate at 0.3 ppm, 106.25 MHz link clocks | the same | pass, 0.70 / 0.45 | same |
| held rate at 0.3 ppm, link clocks 60 and -40 ppm | the same | pass, 0.68 / 0.51 | same |
| held rate at 0.3 ppm, no link clock, loss at line 990 | held frames within 2 of the source frame | fail, 1,083,260, 1,083,259 and 1,083,259 against 1,083,263.7 | same |
| loss 20, 100 and 400 lines into a 4 T slew at 300 ppm | held frames within 2 of the locked frame (1,082,940) | pass, 1,082,939 to 1,082,941 | same |
| loss 806 and 1612 lines into a 4 T slew at 300 ppm | the same | pass, 1,082,938 to 1,082,940 | same |
| loss just after the last step of a 4 T slew at 300 ppm | the same | pass, 1,082,940 and 1,082,941 | same |
| sparse frames at 0 ppm, back 3 clocks later | LOCKED within 8 frames, then LOCKED with the filtered error within 4 for three frames | pass, LOCKED after 4 frames, filtered error up to 1 | fail, never LOCKED, filtered error up to 155 |
| sparse frames at 250 ppm, back 3 clocks later | the same | pass, LOCKED after 4 frames, filtered error up to 2 | fail, never LOCKED, filtered error up to 46 |

The frame-lock bench ends with "221 passed, 16 failed" on 7531308 and "217
passed, 20 failed" on the copy without the rule. Its 147 earlier checks all
pass on both copies, and the logs of both agree line for line outside the
sparse-frame cases. The other display benches pass (output formatter 9 of 9
and clock and reset 21 of 21, in Verilator and Icarus).

## Notes on the cases

**Old phase.** The cases lock on one copy alone at the nominal rate, so the
panel's lines are exactly H_TOTAL long, and bring the other copy back 4 T
early at source line 101. The reference copy's record of that line is moved
by a few clocks (5 or 6 earlier), so that its first lag falls in the clock
of a DE rise, or one clock before it. The bench checks that the DE rise
really falls there. In the handover cases the old reference drops 20 clocks
before the new copy's second record, with no lag measured, and a DE rise
lies between the drop and 16 clocks after that record. On 7531308 each of
the six runs shows exactly one line as video at the old phase:

    FAIL at cycle 229431768: old phase, B back 4 T early, DE 0 clocks after the first lag: 1 of 770 lines shown as video beyond 16 clocks of 6 T after the earlier copy, worst 5375.0

**Lag filter.** The records are driven directly with both copies admitted,
96 lines per case, and st_lag_b is read after each of the last 32 lines.
The filter stays at the first, lowest measurement, because a difference of
under 8 clocks never raises it.

**Held rate.** The experiment of the record "Held rate: the integrator
hunted between two clock steps", now committed, gives
the same figures: 4.24 and 3.22 at 0.3 ppm, against 4.24 and 3.30 there,
and 0.70 and 0.68 with the link clocks, against 0.60 and 0.69. The worst
line of the 0.3 ppm case is line 990 of the measurement, and a loss of both
copies there holds frames 3.7 to 4.7 clocks short. At 1.0 and 3.0 ppm the
worst figure is at line 0, one frame after LOCKED.

**Holdover from SLEW.** This case did not reproduce the 3 pixel clocks of
the record "Frame lock: reference moves, handover and held rate", which ran
on b4ecab1 after a reseed. Every held
frame lies within 2 clocks of the locked frame, and the loss 100 lines into
the slew holds frames of 1,082,941, 1.9 clocks above the source frame of
1,082,939.1. To see the check fail, we ran the same cases on a copy of
7531308 whose HOLDOVER rate had 256 units of 2^-16 pixel clock per line (3.1
clocks per frame) added. It
failed 13 of the 18 held frames, at 1,082,942 to 1,082,944.

**Sparse frames.** The copies return one frame after HOLDOVER began, 3
clocks later than before, because a loss of about a frame and a half held
within the specification's 2 clocks per frame leaves a phase error of that
size. Only the first 192 active lines of every frame arrive. We allow 8 frames
to LOCKED: one partly sampled frame of the return, one at the gain of SLEW,
five at the gain of LOCKED (the specification's 900 lines of settling at 192
samples a frame) and one that passes the settling test.

For each gap without a step, we take the phase error against the last
locked frame at the first line shown after the last sample and at line 0 of
the next frame. The error at the end of the sampled run was 0 or 1 clock in
every gap, because the proportional part pulls the phase in during the run,
so a ratio to it is not meaningful (the bench prints -2.00 from a single
1-clock gap, and no ratio at all at 250 ppm). Set against the error at the
start of the sampled run, which the integrator learns from, the drift
across the next gap is:

| Source | 7531308 | `sparse` forced to 0 |
| --- | --- | --- |
| 0 ppm | -0.77 (6 gaps) | -1.27 (6 gaps) |
| 250 ppm | -0.86 (6 gaps) | -1.60 (7 gaps) |

With the rule the figure is close to the specification's estimate of 0.8.
Without it the error grows by 1.3 to 1.6 times a frame, where the
specification estimates 3.4 for the 95 sampled and 309 unsampled lines of
bitmap_tall. At XGA we have 192 and 614.

    sparse frames at 0 ppm, back 3 clocks later: phase error at the end of the sampled run and after the gap, 7 gaps: 0.0>5.0 0.0>-7.0 1.0>10.0 -1.0>-14.0 2.0>21.0 -4.0>-30.0 5.0>43.0

A return at the held phase with no change (250 ppm) locked after one frame
on both copies. It was left out, because nothing then disturbs the loop.

## Bench changes and run time

The record generator has three new settings, all off unless a case sets
them: each record held to the next edge of its copy's link clock, one
line's record moved by a number of clocks, and only the first lines of
every frame kept. Two monitors record every DE rise with video_ok and its
latency error, and every line start for slew steps and the held rate
(the negation of `hold_estimate`). The bench's time-out is now 10 s of
simulated time instead of 4 s, because the bench now runs about 7.6 s.

The frame-lock bench took 397 s in Verilator on a machine with a load of
about 12, against 184 s before the new cases on the same machine. The
whole display run took 439 s.

## Not run

The top-level scenarios and the long runs were not run. The frame-lock
bench runs in Verilator only, as before. Because the new cases fail on
7531308, `make unit` and CI fail on that commit until the frame lock is
fixed.

## On the release commit

On dd32ed2 the same bench, with the cases that the review of the fixes
added (same-clock swap, a first lag of 2,689 followed by 2,688, a product one
clock before the line end), ends "267 passed, 8 failed". Every old-phase,
lag-filter, holdover-from-SLEW, sparse-frame and review case passes; the 8
failures are the held-rate checks without link-clock quantization, listed in
tests/unit/known_misses.txt (0.1 to 3.0 ppm: 3.93, 3.73, 3.39, 5.26 and 2.44
pixel clocks per frame; the loss at the worst line of 0.3 ppm held frames of
1,083,260 against 1,083,263.7). With link-clock quantization the 0.3 ppm
case stays within 0.72 (106.25 MHz) and 1.73 (60 ppm above and 40 ppm below)
pixel clocks per frame. The lag-filter case now runs 480 lines per
swing and judges the last 64, so that the filter settles from a first
measurement 3 clocks off.
