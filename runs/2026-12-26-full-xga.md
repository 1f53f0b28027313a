# Long runs at full size

`make full-runs` runs the scenarios of tests/cases/long side by side, each in
its own build folder.

## Runs on commits 40396ba and 1823388

40396ba gives the frame lock's loop the part of a clock that the trim owes,
and 1823388 slows the SLEW integrator after a frame with more than half of its
lines unsampled (runs/2026-12-26-held-rate-hunting.md). 1103af5, the commit
after them, moves one adder and leaves the behaviour unchanged (identical
logs of the frame-lock bench and of all 33 short scenarios), so these runs
were not repeated on it.

| Run | Commit | Result | Wall time |
| --- | --- | --- | --- |
| xga_steady | 40396ba | pass | 1,744 s |
| xga_disturbed | 40396ba | pass | 4,578 s |
| bitmap_tall | 40396ba | fail, display 3 not LOCKED at the end | 489 s |
| tall_lock | 40396ba | pass | 453 s |
| xga_steady | 1823388 | pass | 2,148 s |
| xga_disturbed | 1823388 | pass | 5,487 s |
| bitmap_tall | 1823388 | pass | 618 s |
| tall_lock | 1823388 | pass | 553 s |

Both long XGA runs pass on 1823388 with both pass conditions and every lock,
state, event and held-length expectation met. Their figures equal those of
40396ba line for line, because no frame of these two runs leaves more than
half of its lines unsampled. The runs shared the machine with place and
route, so their wall times are longer than on b4ecab1's machine.

xga_steady: every display LOCKED at 76.9 ms, latency -0.2 to +2.1 pixel
clocks, spread 1.2 to 1.5 (2.2 to 3.1 on b4ecab1), occupancy 69.2% on every
link, every locked frame 1,083,263.9 pixel clocks, 60.004 Hz, 324 records.

xga_disturbed, twelve frames or more after lock with CRC errors on either
copy and on both, dropped frames, a stopped link clock with its return,
both copies lost with HOLDOVER and reacquisition, and skews up to 4 lines:

    display 0: 7773 video lines at latency, 3936 fail lines logged, latency -0.3 to 6.1 (mean 2.03) pixel clocks, first LOCKED at 93573500000000
    display 1: 7778 video lines at latency, 3936 fail lines logged, latency -4.0 to 0.7 (mean -1.37) pixel clocks, first LOCKED at 93521000000000
    display 2: 9308 video lines at latency, 2400 fail lines logged, latency 0.1 to 3.5 (mean 1.29) pixel clocks, first LOCKED at 76934700000000
    display 3: 8542 video lines at latency, 3168 fail lines logged, latency -3.3 to 0.3 (mean -1.40) pixel clocks, first LOCKED at 93544000000000
    event records: 1001 (sync lost 8, sync 20, admitted 20, out 12, clock stop 4, release 12, lock 20, failed lines 889, copy changes 16, torn 0)
    link 0: occupancy 69.2% of 33255690 link words while the video ran
    display 0: latency spread 6.4 pixel clocks over 7773 locked lines
    display 1: latency spread 4.8 pixel clocks over 7778 locked lines
    display 2: 10 locked frames of 1083262.9 to 1083264.9 pixel clocks, 60.004 Hz (source 60.004 Hz)
    display 2: latency spread 3.4 pixel clocks over 9308 locked lines
    display 3: latency spread 3.6 pixel clocks over 8542 locked lines
    display 0: phase moved by at most 146.7 pixel clocks per frame over 14 frames, 4 in SLEW

The held frames of all four displays, display 2 among them, lie within 2
pixel clocks of the source frame at the loss. The phase moves of up to 147
pixel clocks per frame are the slews of the drifting displays 0 and 1, within
the line per frame that the requirements allow. The latency spreads of 4.8
and 6.4 pixel clocks on those displays lie within the lock tolerance of 16;
by our reading, not traced, they come from the drift of 1 ppm per ms, which
the loop follows with a steady error of a few pixel clocks.

## Runs on commit b4ecab1

| Run | Result | Wall time |
| --- | --- | --- |
| xga_steady | pass | 2,377 s |
| xga_disturbed | fail, 1 error, held length of display 2 | 5,972 s |
| bitmap_tall | pass | 652 s |
| tall_lock | pass | 547 s |

b4ecab1 adds the mean proportional part into the integrator on entry to
HOLDOVER, steps small reference moves in LOCKED, and judges a held frame
against the source frame at the loss (runs/2026-12-26-frame-lock-moves.md).

xga_steady gave the figures of df9ab6d: every display LOCKED at 76.9 ms,
latency -1.2 to +2.8 pixel clocks, spread 2.2 to 3.1, occupancy 69.2% on
every link, locked frames of 1,083,262.9 to 1,083,264.9 pixel clocks, 60.004
Hz, 324 records.

On xga_disturbed the held frames of displays 0 and 1, whose sources drift by
1 ppm per ms and which failed on df9ab6d, now pass. Every display locked
where the scenario expects, every locked line was exact at 6 T, and every
fail-pattern line had its record, so both pass conditions held. The one
error is the held frame of display 2, whose source is steady:

    ERROR display 2: HOLDOVER frame at 243547601487000 lasts 1083266.9 pixel clocks, the source frame at the loss (212180626944000) 1083264.00
    display 0: 7771 video lines at latency, 3936 fail lines logged, latency -1.2 to 5.7 (mean 1.97) pixel clocks, first LOCKED at 93573500000000
    display 2: 8540 video lines at latency, 3168 fail lines logged, latency -0.4 to 4.5 (mean 1.42) pixel clocks, first LOCKED at 76934700000000
    display 3: latency spread 3.5 pixel clocks over 7774 locked lines
    link 0: occupancy 69.2% of 33260929 link words while the video ran
    display 0: phase moved by at most 146.7 pixel clocks per frame over 14 frames, 4 in SLEW
    event records: 1049 (sync lost 8, sync 20, admitted 20, out 12, clock stop 4, release 12, lock 20, failed lines 937, copy changes 16, torn 0)

The held frame is 2.9 pixel clocks long, 0.0036 pixel clock per line, where
the specification allows 2. The held line length is the integrator at the
loss plus the mean proportional part. The run kept no trace of either, so
the cause below is our reading, not a measurement. With the detector's
jitter of about 1.5 pixel clocks per sample, the integrator can lie a few
thousandths of a pixel clock per line off the source rate at any one moment,
while the locked frames stay within 1 pixel clock of the source because the
phase loop corrects them (1,083,262.9 to 1,083,264.9 here). The frame-lock bench, whose records come
without link jitter, held within 0.6 pixel clocks. The run on df9ab6d judged
display 2 against the mean of its last four locked frames and passed, so its
held frame lay within 2 pixel clocks of about 1,083,264 there too. No fix
was made in this run. A held rate with less noise needs a longer average of
the loop's rate, which lags a drifting source, or an estimate of the drift
alongside it.

A trace of a later run of the same RTL showed a different cause: the
integrator hunted between two clock steps with a period of about 400 lines,
because the detector saw the panel's phase only in whole clocks
(runs/2026-12-26-held-rate-hunting.md).

## Runs on the RTL after the settling work

| Run | Commit | Result | Wall time |
| --- | --- | --- | --- |
| xga_steady | 5be743f | pass | 2,701 s |
| xga_steady | df9ab6d | pass | 2,433 s |
| xga_disturbed | 5be743f | fail, 4 errors, all held-length | 6,967 s |
| xga_disturbed | df9ab6d | fail, the same 4 held-length errors | 6,508 s |
| bitmap_tall | 5be743f | pass | 694 s |
| tall_lock | 5be743f | pass | 558 s |

The commit df9ab6d differs from 5be743f only in the timing of the frame
lock: the shift of a new reference is formed by one subtractor, the settle
start value is taken a clock later, and the exit from LOCKED on a reference
move is decided a clock later.

### xga_steady

All four displays now lock at the end of their first whole frame in SLEW
(76.9 ms, one frame earlier than before, because one XGA frame is enough
for the settling test), so the expectation of LOCKED from frame 4 holds.
The figures are the same on both commits:

    display 0: 3076 video lines at latency, 757 fail lines logged, latency -1.2 to 1.0 (mean 0.20) pixel clocks, first LOCKED at 76912300000000
    display 3: 3075 video lines at latency, 768 fail lines logged, latency -0.3 to 2.9 (mean 1.43) pixel clocks, first LOCKED at 76946800000000
    link 0: occupancy 69.2% of 12431724 link words while the video ran
    display 0: 3 locked frames of 1083263.9 to 1083264.9 pixel clocks, 60.004 Hz (source 60.004 Hz)
    display 3: latency spread 3.2 pixel clocks over 3075 locked lines
    event records: 324 (sync lost 0, sync 8, admitted 8, out 0, clock stop 0, release 8, lock 8, failed lines 292, copy changes 0, torn 0)

### xga_disturbed

Full XGA geometry, all eight links, sources from -150 to +250 ppm, three of
them drifting by 1 ppm per ms, skews of 4, -4, 2 and -1 lines, the host
reading the log every 15 ms, with CRC errors on either copy and on both,
dropped frames, a stopped link clock with its return and readmission, both
copies lost for 900 lines with HOLDOVER and reacquisition, and 20 frames.
On 5be743f every display locked by frame 5 and stayed LOCKED where the
scenario expects it, every locked line was exact at 6 T, and every
fail-pattern line had its record, so both pass conditions held. The run
fails on its held-length check alone:

    ERROR display 0: HOLDOVER frame at 226892079909000 lasts 1083230.9 pixel clocks, the locked length 1083263.40 (last 1083236.9)
    ERROR display 1: HOLDOVER frame at 226779049150000 lasts 1083243.9 pixel clocks, the locked length 1083209.90 (last 1083236.9)
    display 0: 7773 video lines at latency, 3936 fail lines logged, latency -1.2 to 3.8 (mean 1.67) pixel clocks, first LOCKED at 93573500000000
    display 1: latency spread 3.2 pixel clocks over 7778 locked lines
    display 0: phase moved by at most 162.7 pixel clocks per frame over 14 frames, 4 in SLEW
    link 0: occupancy 69.2% of 33255690 link words while the video ran
    event records: 1001 (sync lost 8, sync 20, admitted 20, out 12, clock stop 4, release 12, lock 20, failed lines 889, copy changes 16, torn 0)

The testbench takes as the locked length the mean of the last four locked
frames. Displays 0 and 1 have drifting sources (1 ppm per ms), so those four
frames span about 70 pixel clocks, and their mean lies 26 to 34 pixel clocks
from the held frames. The held frames lie 6 to 7 pixel clocks from the last
locked frame. That remainder is the proportional part of the loop, which
carries part of a rate ramp in LOCKED and is dropped in HOLDOVER. The
specification's rule that frames keep their locked length within 2 pixel
clocks is not defined for drifting sources, and neither the design nor the
check was changed. Displays 2 and 3 (no drift) passed the same check.

On df9ab6d the run gave the same 4 errors and the same figures line for line
(first LOCKED at 93.5 to 93.6 ms on displays 0, 1 and 3 and at 76.9 ms on
display 2, latency spread 3.0 to 5.0 pixel clocks, 1,001 records).

## Earlier runs

### bitmap_tall on commit 311c730

400 active lines (256 x 400, 336 x 404 total), so that failed lines fall in
thirteen 32-line groups, with lines failing on both copies around each group
boundary in ACQUIRE, SLEW, LOCKED and HOLDOVER. It passed in 587 s of wall
time for 41 ms of simulated time.

    display 0: 1955 video lines at latency, 2049 fail lines logged, latency -0.8 to 2.0 (mean 0.86) pixel clocks
    display 3: 1056 video lines at latency, 2926 fail lines logged, latency -0.7 to 2.0 (mean 0.53) pixel clocks
    link 0: occupancy 80.1% of 3378763 link words while the video ran
    display 0: 3 locked frames of 135744.0 to 135744.0 pixel clocks, 478.843 Hz (source 478.843 Hz)
    display 0: latency spread 2.8 pixel clocks over 1955 locked lines
    event records: 885 (sync lost 8, sync 16, admitted 16, out 8, clock stop 0, release 8, lock 20, failed lines 808, copy changes 1, torn 0)
    TB PASS tests/cases/long/bitmap_tall.scn

On the RTL before the frame-lock fixes the same scenario failed: lines 0 to 6
of the ACQUIRE frame before the timing restart had no failed-line record, and
lines 31 to 33 of one SLEW frame after HOLDOVER on displays 0 and 1 showed
the fault of the first XGA run. The restart now shows no active line until
the next line 0, and the frame's last bitmap is posted when its active lines
end.

### xga_steady on commit 311c730

Full XGA geometry (1024 x 768, 1344 x 806 total), all eight links clean and
both copies of every display in step, link clocks 1, 3, 5 and 7 offset by
+80, -100, -60 and +100 ppm, seven frames. It ran for about 40 minutes of wall
time on a loaded machine and failed with 4 errors, one per display:

    ERROR display 0 left LOCKED (state 1, status 0xa5) at 93477800000000, scenario line 9
    display 0: 2302 video lines at latency, 1525 fail lines logged, latency -1.2 to 0.9 (mean 0.19) pixel clocks, first LOCKED at 93707800000000
    display 1: 2302 video lines at latency, 1525 fail lines logged, latency -0.4 to 2.0 (mean 1.12) pixel clocks, first LOCKED at 93564600000000
    display 3: 2309 video lines at latency, 1536 fail lines logged, latency -0.3 to 2.9 (mean 1.49) pixel clocks, first LOCKED at 93587600000000
    link 0: occupancy 69.2% of 12431809 link words while the video ran
    display 0: 2 locked frames of 1083263.9 to 1083264.9 pixel clocks, 60.004 Hz (source 60.004 Hz)
    display 0: latency spread 2.1 pixel clocks over 2302 locked lines
    event records: 420 (sync lost 0, sync 8, admitted 8, out 0, clock stop 0, release 8, lock 8, failed lines 388, copy changes 0, torn 0)

All four displays locked, display 1 included, and every locked line was shown
bit-exact at 6 T within -1.2 to +2.9 pixel clocks. Every fail-pattern line
had its failed-line record, so both pass conditions held. The link occupancy
was 69.2% on every link and the panel frame rate 60.004 Hz, as the
specification states. The errors come from the scenario's own expectation
that every display reads LOCKED from frame 4 on: the displays reached LOCKED
0.1 to 0.3 ms after that point, because LOCKED now also waits for the
filtered error to settle across two frames. The expectation was left as it
is, and the run stands as failed.

### xga_disturbed on the RTL before the frame-lock fixes

Full XGA geometry, all eight links, drifting source and link clocks, the host
reading the log every 40 ms (the period specified at the time), twelve frames
after lock, with CRC errors on either copy and on both, a dropped frame, a
stopped link clock with its return, both copies lost with holdover and
reacquisition, and a skew of up to 4 lines. It ran for 5,689 s of wall time
(about 360 ms simulated) on the RTL of commit 8858728 and failed with 2,320
errors. The first 40 printed were all ACQUIRE lines from 736 on, before
admission, with no failed-line record: the last bitmap of a frame was posted
only when the next frame began, up to 70 lines after its first line. The
measured link occupancy was 69.2% on every link and the latency spread 2.9 to
4.9 pixel clocks.

That cause was fixed in commit 311c730, and the scenario now reads the log
every 15 ms as the specification requires. The run on 3f29341 (the same RTL)
is in runs/2026-12-26-frame-lock-settling.md.
