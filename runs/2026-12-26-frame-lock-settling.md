# Frame-lock settling: the filter dead band and the lock test

## xga_disturbed on the RTL of commit 3f29341

The long run with every disturbance ran first on the RTL as it stood at
3f29341 (6,791 s of wall time, 360 ms simulated). It failed with 17 errors,
none of them against the two pass conditions: no line was shown wrong and no
fail-pattern line lacked its record.

    ERROR display 1 not LOCKED by frame 5
    ERROR display 3 not LOCKED by frame 5
    ERROR display 1 frame 5 line 100: expected video, scenario line 65
    ERROR display 0 left LOCKED (state 1, status 0xa5) at 326742300000000, scenario line 141
    ERROR display 0: HOLDOVER frame at 226892079909000 lasts 1083230.9 pixel clocks, the locked length 1083263.40 (last 1083236.9)
    display 0: latency spread 4.8 pixel clocks over 7006 locked lines
    link 0: occupancy 69.2% of 33257815 link words while the video ran
    event records: 1211 (sync lost 8, sync 20, admitted 20, out 12, clock stop 4, release 12, lock 20, failed lines 1103, copy changes 12, torn 0)

Displays 1 and 3 (sources at +200 and +250 ppm) first locked in frame 6,
because two frames had to pass the settling test. The four HOLDOVER length
errors come from the drift of the sources (1 ppm per ms): the testbench
takes the mean of the last four locked frames, which span about 60 ppm of
drift, and the held frames were within 6 pixel clocks of the last locked
frame but 26 to 34 from that mean.

## The dead band

A trace of the loop in holdover (display 0, +300 ppm) showed the filtered
error at 0 on every line while the loop's own error was 5 to 7 pixel
clocks, its proportional part held at the SLEW limit and the integrator
still rising. The filter added an eighth of the difference in whole pixel
clocks, so a positive difference under 8 never moved it. The lock test read
a settled zero and LOCKED came while the integrator still had half the rate
to learn, and the panel then moved by the remaining error. This was the
cause of the listed spread miss of the holdover scenario (6.7 pixel clocks
against 6).

The filter now keeps three fraction bits and rounds its step. With the
filter fixed the trace showed the real picture: an error steady at 7 with
the proportional part at its limit, which a test of drift alone still passes.
The lock test therefore also asks for the error within 4 pixel clocks of zero
at every line end. The loop needed about 300 lines to get there at 300 ppm,
more than the short scenarios allow, so SLEW now runs at twice KP and four
times KI with the same damping, and its proportional part runs free once
nothing is left to slew.

## Short suite, step by step

| RTL | Passed | Failed |
| --- | --- | --- |
| per-line drift test, one frame from 768 lines, exit on a reference move | 29 | both_lost_in_slew and holdover (spread 6.1 and 6.7) |
| the same with the zero test at 3, whole-clock filter | 29 | both_lost_in_slew, dr8, holdover (never locked at -300 ppm), foreign_frames (testbench expectation) |
| fractional filter, no zero test | 31 | both_lost_in_slew and holdover (spread 6.1 and 6.0) |
| fractional filter, zero test at 3 | 29 | both_lost_in_slew, dr8, holdover, reference_move (lock after 300 to 500 lines) |
| plus the SLEW gains | 32 | holdover (no whole LOCKED frame before the loss) |
| plus the free proportional part | 32 | holdover (displays 0 and 1) |
| zero test at 4 (commit 5be743f) | 32 | holdover (display 1) |

The bound of 4 leaves the detector's jitter of about 1.5 pixel clocks inside
the spread limit of 6. On 5be743f the holdover scenario shows spreads of 5.4
and 3.0 pixel clocks on displays 0 and 1, and display 1 (-300 ppm) reaches
LOCKED at the start of frame 6, so the polls see no whole LOCKED frame before
both copies go in frame 8. It stays listed as a known miss with that cause.
The full XGA runs on this RTL are recorded in runs/2026-12-26-full-xga.md.
