# Held rate in the first line of LOCKED: two more attempts, neither taken

The known issue of the held rate in the first line of LOCKED stands. At 1.0
and 3.0 ppm without link-clock quantization, LOCKED begins with the rate that
HOLDOVER would hold 5.26 and 2.44 pixel clocks per XGA frame off the source,
against the 2 of the specification (section Holdover), and a loss in that
line holds frames 5 to 6 and 3 pixel clocks short. We tried two more ways of
fixing the rate at the entry to LOCKED. Each was a copy of the frame lock of
commit 85be6ad with one change, judged by every check of the frame-lock unit
testbench of that commit (tests/unit/display/run.sh, Verilator 5.046).
Neither was taken, and the copies are not committed.

## What the integrator carries into LOCKED

We printed the integrator at every eighth line end through the last frame of
SLEW at 1.0 ppm. Figures are frame lengths against nominal, in pixel clocks
per XGA frame, with the source at -1.08.

| Point | Integrator |
| --- | --- |
| start of the frame that passes the settling test | -4.06 |
| lines 232 to 676 | -0.05 to 0.00 |
| line 677, a quantization step of one clock | 0.00 |
| line 776 | -5.50 |
| first line of LOCKED | -5.07, mean proportional part -1.31 |

Between two steps the detector sees the source at exactly the nominal rate,
so the integrator of SLEW settles at zero, and each step swings it by about
5.5. The deciding frame began on the tail of the step before it (line 740 of
the frame before) and ended 130 lines after the next one. The filtered error
stayed between 0.25 and 0.625 pixel clocks, so the frame passed. The true rate
is only the mean of this sawtooth, which is why the last value is a poor
guess at any point of it.

## Attempt A: give back the excess of SLEW's integral gain at the entry

One clock after the entry to LOCKED the integrator was restated as
R + (I - R) / 4, with I its value and R a reference value, so that the
movement since R keeps only what the integral gain of LOCKED (a quarter of
that of SLEW) would have given. We tried three references:

* A1, the integrator at the start of the deciding frame
* A2, the integrator at the last sample that lay half a pixel clock or more
  from the filtered error after one that did not
* A3, the integrator at the last sample whose loop error moved by half a pixel
  clock or more from the sample before it on the same or the previous line

A1 keeps a quarter of a frame's drift, so a drifting source loses three
quarters of it: the drift-reversal case held frames 14 to 15 pixel clocks
short. It also took the 0.3 ppm case with 106.25 MHz link clocks from 0.83 to
2.03. At 1.0 ppm it left the first line 4.50 off, because the deciding frame
began on the tail of the step before.

A2 and A3 follow the steps instead, and leave a drift alone as long as steps
come often. Both picked a later event in the same swing (the error crossing
back past the lagging filter at line 739, and a second one-clock step at line
762), so the reference was already -5.5 and -5.2 and the restatement did
almost nothing or made the rate slightly worse. On the whole bench A3 also
held the second frame of the drift reversal 2.1 pixel clocks short.

## Attempt B: the rate of the deciding frame from its mean line length

Over any stretch of lines, the line lengths that the loop sets add up to the
source's own advance plus the change of the phase error, and quantization
only adds one clock at the two ends. The mean line length of a frame is
therefore the source rate to within that change plus a clock per frame,
whatever the integrator did inside it. The settling test keeps the filtered
error within 2 pixel clocks of its start, so this can reach 3 in the worst
case, and it was 0.5 in the 1.0 ppm case. The mean lags a drift by half a
frame, which we add back as half the integrator's change over the frame. One
clock after the entry to LOCKED the integrator was restated as that mean plus
half the change, less the mean proportional part, so that the rate HOLDOVER
holds is exactly this sum.

At 1.0 ppm the mean line length of the deciding frame was -1.58, half the
change -0.51, and the held rate in the first line of LOCKED came out 1.0 off
the source instead of 5.3. The first-line loss cases passed at both rates,
and the bench had no unlisted failure.

It was not taken, for three reasons. The mean needs a division by the
number of lines in the frame, which the prototype did in simulation only. By
our count a sequential divider with the narrowed sum takes about 52 flops (a
20-bit sum of line lengths against the integrator at the frame start, that
value at 14 bits, a 13-bit remainder, a 5-bit count), and the frame lock has
46 left under the growth limit of a tenth (966 of 1,012 flops), so it was not
built. It took the 0.3 ppm case with 106.25 MHz link clocks, which passes,
from 0.83 to 1.99 in the first line of LOCKED, and the worst 0.3 ppm figure
without a link clock from 3.73 to 4.20. And the half change carries whatever
the deciding frame still holds of a slew. With copy B admitted in SLEW one
clock earlier than A at 0 ppm, the integrator went from -4.20 to 0.02 over
that frame, and LOCKED began with the held rate 2.5 pixel clocks per frame
off, against 0.02 on 85be6ad. With copy B 16 clocks earlier than A at -300
ppm it began 1.7 off, against 0.0. No check samples the held rate in those
cases, so the bench did not fail them. A window of the last 512 lines, which
needs no division, left the 1.0 ppm loss 3 to 4 pixel clocks short.

## Results on the whole bench

Worst held rate in pixel clocks per XGA frame (limit 2), with the line of
LOCKED where it fell, and held frames in pixel clocks against the source
frame.

| Case | 85be6ad | A1 | A3 | B |
| --- | --- | --- | --- | --- |
| 0.1 ppm, no link clock | 3.93 (5947) | 3.93 (5947) | 3.93 (5947) | 3.92 (5948) |
| 0.3 ppm, no link clock | 3.73 (5947) | 3.73 (5947) | 3.73 (987) | 4.20 (988) |
| 0.6 ppm, no link clock | 3.39 (7211) | 3.39 (7211) | 3.70 (989) | 3.38 (3467) |
| 1.0 ppm, no link clock | 5.26 (0) | 4.50 (0) | 5.35 (0) | 3.55 (763) |
| 3.0 ppm, no link clock | 2.44 (0) | 1.95 (366), pass | 2.53 (0) | 2.40 (118) |
| 0.3 ppm, 106.25 MHz link clocks | 0.83 (1610) | 2.03 (73), fail | 0.83 (1610) | 1.99 (0) |
| 0.3 ppm, link clocks +60 and -40 ppm | 1.76 (1278) | 1.86 (1278) | 1.75 (1278) | 1.76 (1278) |
| loss at the worst line of 0.3 ppm (source 1,083,263.7) | 1,083,260 | 1,083,260 | 1,083,260 | 1,083,259 to 1,083,260 |
| loss in the first line, 1.0 ppm (source 1,083,262.9) | 1,083,257 to 1,083,258 | 1,083,258 to 1,083,259 | 1,083,257 to 1,083,258 | 1,083,262, pass |
| loss in the first line, 3.0 ppm (source 1,083,260.8) | 1,083,258 | 1,083,259, pass | 1,083,258 to 1,083,259 | 1,083,260, pass |
| holdover at -300 ppm (source 1,083,589.1) | 1,083,589 | 1,083,589 | 1,083,589 | 1,083,589 to 1,083,590 |
| holdover at 250 ppm, drift 1 ppm/ms (source 1,082,935.7) | 1,082,936 to 1,082,937 | 1,082,935 to 1,082,936 | 1,082,936 to 1,082,937 | 1,082,936 to 1,082,937 |
| drift reversal (source 1,083,315.1) | 1,083,314 to 1,083,315 | 1,083,300 to 1,083,301, fail | 1,083,313 to 1,083,314, fail | 1,083,315 |
| whole bench | 271 passed, 14 failed | 272 passed, 13 failed | 271 passed, 14 failed | 277 passed, 8 failed |

Every other check passed in every run. The 14 failures of 85be6ad are the
listed known misses. The run script judged the attempts as follows:

    A1: tb_frame_lock verilator: unlisted failure: drift reversal: held frame 0 lasts 1083301 clocks against 1083315.1
    A1: tb_frame_lock verilator: unlisted failure: held rate at 0.3 ppm, 106.25 MHz link clocks: 0 state changes, 9672 lines, held rate off by up to 2.03 clocks per frame (limit 2)
    A3: tb_frame_lock verilator: unlisted failure: drift reversal: held frame 1 lasts 1083313 clocks against 1083315.1
    B:  tb_frame_lock verilator: listed as a known miss but passes; take it off the list: held rate at 1.0 ppm, no link clock, loss at line 0
    B:  tb_frame_lock verilator: listed as a known miss but passes; take it off the list: held rate at 3.0 ppm, no link clock, loss at line 0

A2 and four other forms of B ran only on the held-rate cases at 1.0 and
3.0 ppm, the two holdover cases and the drift reversal, not on the whole
bench:

| Form | 1.0 ppm, first-line loss | 3.0 ppm, first-line loss | drift reversal |
| --- | --- | --- | --- |
| A2 | 1,083,257 to 1,083,258, fail | 1,083,258, fail | 1,083,314 to 1,083,315 |
| B, mean integrator of the frame only | 1,083,261 to 1,083,262 | 1,083,260 | 1,083,306, fail |
| B, mean integrator plus half its change | 1,083,260 to 1,083,261, one frame fails | 1,083,259 to 1,083,260 | 1,083,315 |
| B, mean line length only | 1,083,262 to 1,083,263 | 1,083,260 to 1,083,261 | 1,083,306, fail |
| B, mean line length of the last 512 lines plus half the change | 1,083,259 to 1,083,260, fail | 1,083,260 | 1,083,314 to 1,083,315 |

## Not run

No attempt was taken, so the out-of-context build, the unit sizes and the
top-level scenarios were not run with any of them. The flop count of B is
an estimate from its registers, not a synthesis figure. The known-miss list
and the frame lock are unchanged.
