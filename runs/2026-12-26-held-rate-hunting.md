# Held rate: the integrator hunted between two clock steps

The long run xga_disturbed on b4ecab1 held display 2 (steady source) 2.9
pixel clocks per frame long against the 2 that the specification allows.
This record traces that miss to its cause and shows the fix of commit
40396ba, and the fault that its long runs showed, fixed in commit 1823388.

## Trace of the long run on b4ecab1

A copy of b4ecab1 with `$display` lines added to the frame lock (not
committed) ran a shortened xga_disturbed: the same scenario up to the loss of
both copies in frame 11, ending at frame 15. It printed, at every line end,
the integrator, the proportional part, the running mean of the proportional
part, the filtered error and the rate, and every phase sample.

At the entry to HOLDOVER display 2 had an integrator of -33,000 and a mean
proportional part of -24,270 (units of 2^-24 pixel clock per line), a held
rate 2.75 pixel clocks per XGA frame long; the source runs at exactly 1,344
pixel clocks per line. The held estimate (integrator plus mean
proportional part) against the source rate, every 50 lines while LOCKED,
swung between -3.4 and +3.8 pixel clocks per frame with a period of about
400 lines already in frames 3 to 5, before any fault of the scenario. The
phase samples alternate between two patterns whose means differ by one pixel
clock, for about 190 lines each, for example in frame 10:

    frame 10, lines 0-174:   0 -2 0 -2 0 -1 ...   mean -0.5
    frame 10, lines 175-374: 1 -1 1 -1 1  1 ...   mean +0.45

That is a limit cycle. The detector counted the error in whole pixel clocks,
and the panel's phase changes only when the trim accumulator carries a whole
clock. With a source at a whole number of pixel clocks per line the error
stays on one step until the integrator has drifted far enough for a trim,
then the loop swings back past the step. The integrator never settles, and
whatever it holds when both copies go is held for every later frame.

Over every LOCKED line of the run, faults included, the held estimate lay
up to 8.5 pixel clocks per frame off on display 2 (in frame 6, after the
stopped link clock), 5.4 and 6.6 on the drifting displays 0 and 1, and 2.5 on
display 3 (250 ppm, its records falling at a moving phase of the pixel
clock). The run's lock expectations held on all four displays.

The same trace showed the lag filter of the later copy walking from 2,689
to 2,686 pixel clocks within a frame of the relearn in frame 8, where the two
copies of display 2 lie 2,688 apart (a steady source, two lines of skew). The
filter's shift rounds towards minus infinity, so it settles near the lowest
measurements; this is listed in the README's known issues and not fixed.

## Frame-lock experiments

A modified copy of the frame-lock unit testbench (not committed) locked on A
with B two lines later and, at every line end in LOCKED, compared the rate
that HOLDOVER would hold (the integrator plus the mean proportional part)
with the source's line period, in pixel clocks per XGA frame, over 12 frames
from one frame after LOCKED. It optionally delayed each record to the next
edge of a link clock (106.25 MHz, or 60 ppm above and 40 ppm below it on
the two copies) before the pixel-clock edge, as the link receivers do. Worst and 95th percentile:

| Source | Link clock | b4ecab1 | 40396ba |
| --- | --- | --- | --- |
| 0 ppm | none | 5.89 / 4.42 | 0.03 / 0.01 |
| 0 ppm | 60 and -40 ppm | 5.89 / 4.42 | 0.03 / 0.01 |
| 0.3 ppm | none | 6.61 / 4.70 | 4.24 / 3.30 |
| 0.3 ppm | 106.25 MHz | 4.99 / 4.15 | 0.60 / 0.50 |
| 0.3 ppm | 60 and -40 ppm | 5.02 / 4.27 | 0.69 / 0.51 |
| -150 ppm | none | 0.18 / 0.08 | 0.30 / 0.18 |
| -150 ppm | 106.25 MHz | 0.43 / 0.26 | 0.32 / 0.19 |
| 0 ppm, drift 1 ppm/ms | none | 1.01 / 0.76 | 0.94 / 0.69 |
| 0 ppm, drift 1 ppm/ms | 106.25 MHz | 1.71 / 0.85 | 1.61 / 0.80 |
| 200 ppm, drift -1 ppm/ms | none | 3.84 / 1.42 | 1.61 / 0.81 |

Longer averages of the proportional part and of the integrator (256 to 2,048
lines, with and without a lag correction) were tried on the recorded line
data of the same runs. They cut the swing at 0.3 ppm but lagged behind
drifting sources, by up to 10 pixel clocks per frame at 1 ppm per ms, so none
was taken.

## Fix

Commit 40396ba gives the detector the part of a clock that the trim owes: the
trim of the current line and the remainder of the accumulator, in eighths of
a pixel clock. The loop and the filter take the error in eighths, with the
gains unchanged per pixel clock. The panel's phase then moves smoothly in the
loop's view and the integrator settles at a whole-clock line period.

What remains is the detector's own step: a source 0.3 ppm off nominal moves
its records across a pixel-clock edge about once in 2,500 lines, and with no
link-clock quantization to spread that step the loop's answer swings the held
estimate by up to 4.2 pixel clocks per frame. The link clocks' quantization
spreads it in every case tried (0.6 to 0.7).

## Long runs of 40396ba, and the sparse-frame fault

`make full-runs` on a clean export of 40396ba:

| Run | Result | Wall time |
| --- | --- | --- |
| xga_steady | pass | 1,744 s |
| xga_disturbed | pass | 4,578 s |
| bitmap_tall | fail, display 3 not LOCKED at the end | 489 s |
| tall_lock | pass | 453 s |

xga_disturbed passed every check, the held length of display 2 among them.
Its locked frames lay between 1,083,262.9 and 1,083,264.9 pixel clocks. On
xga_steady the latency spread fell from 2.2 to 3.1 pixel clocks on b4ecab1
to 1.2 to 1.5.

bitmap_tall failed on display 3. In frames 11 to 15 both copies of that
display fail every line from 95 on, after HOLDOVER, so the loop, back in
SLEW, has samples on lines 0 to 94 of each 404-line frame only. A trace
(the same `$display` lines, not committed) showed the SLEW integrator, at
four times KI, moving by 120,000 to 300,000 units of 2^-24 over each run of
samples and carrying that rate across the 309 lines without them, 2 to 4
pixel clocks off by the next frame, in an oscillation that never met the
settling condition. The same trace on b4ecab1 showed the same oscillation;
the display there met the condition on one frame, in frame 13, and stayed
LOCKED through the rest of the swing. The fault is older than the fix of
FL-17, which only moved the trajectory.

Commit 1823388 counts the active lines of each frame on which the loop, in
SLEW or LOCKED, took no sample, and after a frame with more than half of them
unsampled, SLEW integrates at the gain of LOCKED for the next frame. By our
estimate, for 95 sampled lines and 309 without, the drift that the integrator
carries across the gap is then about 0.8 times the error that caused it,
where at four times KI it was about 3.4 times, which cannot converge.
bitmap_tall passes on 1823388 (538 s) with display 3 LOCKED again after the
return, and the frame-lock unit testbench gives the same figures as on
40396ba, because none of its cases loses half a frame.

## Tests

- Frame-lock unit testbench, new case "holdover at the nominal rate" with
  losses 3,500 and 3,900 lines after LOCKED: on b4ecab1 the held frames are
  1,083,270 and 1,083,260/1,083,261 clocks against 1,083,264 (143 passed,
  4 failed); on 40396ba they are 1,083,264 exactly (147 passed, 0 failed).
- Short scenarios: 33 of 33 pass on 40396ba and on 1823388.
- The long runs of 1823388 are in runs/2026-12-26-full-xga.md.
