# Held rate near the nominal rate: three attempts, none taken

The frame-lock unit testbench now holds the experiment of the record "Held
rate: the integrator hunted between two clock steps" as committed cases:
lock on A with B two lines later, sources 0.1 to 3.0 ppm off nominal whose
records arrive on pixel-clock edges with no link-clock quantization, and at
every line end in LOCKED, from one frame after LOCKED for 12 frames, the
rate that HOLDOVER would hold against the source's line period. The
specification's bound is 2 pixel clocks per XGA frame. The cases are listed
as known misses in tests/unit/known_misses.txt.

## The cause, and why it resists a linear fix

A source 0.3 ppm off nominal moves its records across a pixel-clock edge
about once in 2,500 lines. Between two such steps the detector sees a
source at exactly the nominal rate, and at the step it sees a phase step of
one clock. The PI loop answers that step, and its integrator swings by
about KI / KP times the step for a few hundred lines: 5.96e-5 / 0.011 of a
clock per line, 4.4 pixel clocks per frame, which a line-by-line model of
the loop (not committed) reproduced at 3.7 against 4.2 on the bench.

Whole-clock arrivals cannot give the rate to 2 pixel clocks per frame
(0.0025 of a clock per line) from fewer than about 400 lines. The holdover
cases with a source drifting by 1 ppm per ms need the rate of the last 100
lines or so, because the rate moves by about 18 pixel clocks per frame in
each frame. Any estimate with a memory long enough for the first case lags
in the second. The link receivers' own quantization spreads the steps,
and with it the same 0.3 ppm source stays within 0.72 (106.25 MHz link
clocks) and 1.73 (60 ppm above and 40 ppm below).

## Attempts

Each attempt is a copy of commit c36b0e9 with one change, run with the
display bench of commit 55642e2. None was committed.

| Case (worst, pixel clocks per frame) | c36b0e9 | A: KP/4, KI/16 in LOCKED | B: proportional mean over 1,024 lines | C: dead band of one clock in LOCKED |
| --- | --- | --- | --- | --- |
| 0.1 ppm, no link clock | 3.93 | 1.29 | 2.98 | 0.26 |
| 0.3 ppm, no link clock | 3.72 | 1.08 | 2.75 | 0.45 |
| 0.6 ppm, no link clock | 3.36 | 1.04 | 2.42 | 2.56 |
| 1.0 ppm, no link clock | 5.07 | 5.09 | 4.21 | 5.10 |
| 3.0 ppm, no link clock | 2.25 | 2.27 | 1.94 | 2.28 |
| 0.3 ppm, 106.25 MHz link clocks | 0.75 | 0.44 | 0.60 | 1.76 |
| 0.3 ppm, link clocks +60 and -40 ppm | 1.78 | 0.75 | 1.27 | 1.05 |
| other checks failed | none | holdover at 250 ppm, drift 1 ppm/ms: held frames 1,082,945 against 1,082,935.7 | holdover at 250 ppm, drift 1 ppm/ms (2.3 off) and drift reversal (2.1 off) | none |

A narrows the loop in LOCKED, so a step moves the integrator a quarter as
far, but the loop then needs far longer to carry a drifting source, and a
loss two frames after LOCKED held frames 9.3 pixel clocks long. B averages
the proportional part over a longer window, which lags the drift in the
same way. C ignores errors within a clock in LOCKED, so the quantization
sawtooth of a slow source no longer drives the loop, but from 0.6 ppm on
the steps come too often for the band and the swing stays.

At 1.0 and 3.0 ppm the worst figure comes at the first line of the
measurement, one frame after LOCKED, on the RTL and in every attempt. That
points at the change from the gains of SLEW to those of LOCKED rather than
at a quantization step. It was not traced.

## The lag filter and the quantized case

With the two copies' link clocks 60 ppm above and 40 ppm below nominal, the
held rate reached 0.68 pixel clocks per frame on 7531308 and 1.73 on
131ecff. To find which change did it, 7531308 was run with only an unbiased
lag filter (nine fraction bits, a sixty-fourth of the difference, whole
clocks to the detector): 1.82. The lag filter of 7531308 sat at its lowest
measurement, and with the lag at the mean the two copies' samples combine
differently. The speed of the filter made no difference (1.78 with an
eighth, 1.79 with a sixty-fourth, both with the fraction to the detector,
and 2.01 with an eighth and whole clocks). The case stays within the bound
of 2.

## Not run

The attempts ran only on the frame-lock bench, not at the top level. The
line model of the loop is not committed.
