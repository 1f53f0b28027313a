# xga_log_load8: the second loss of both copies

In the release 1.1 run of 85be6ad, long/xga_log_load8 failed on its four
`expect_fail` lines of display frame 9 line 400, in the second loss of both
copies, while the same lines of the first loss passed:

    [260461500000000] ERROR display 0 frame 9 line 400: not found on the panel, scenario line 248
    [260461500000000] ERROR display 1 frame 9 line 400: not found on the panel, scenario line 249

The panel was right and the scoreboard was wrong. The display held the phase
of copy A through frames 9 and 10, but the scoreboard looked for the line at
the phase of copy B, one to four lines later.

## Cause

The copies come back from the first loss in frame 7. A is admitted with line 0
and becomes the reference, and B is admitted with line 1. In frames 7 and 8, A
loses its odd lines and B its even lines and every eighth odd line, so no line
arrives intact on both copies and the lag of B is never measured. At line 141
of frame 8, A loses its signal first. That is the reference leaving before the
lag of the other copy (specification, Frame lock, States, the second
exception), so B becomes the reference, LOCKED ends and the display goes to
SLEW. B loses its signal one to four lines later (its skew), before the next
step point in the first blanking line, and the display goes to HOLDOVER. The
timing had taken no step, so the held frames keep the phase of A.

The scoreboard followed the reference as the frame lock forms it, and took B
as the reference from the first drop on. When B dropped too, it kept B and
timed every held line from B's planned ends. The line it looked for was
therefore (d + 1) T later than the panel showed it on display d, beyond the
half line within which a panel line is tied to a source line, and the line
was "not found". In the first loss both copies had been in from the start, so
the lag was known, A stayed the reference and its planned ends were right.

## Evidence

The full run takes more than an hour, so we built the same case on short
frames in `unmeasured_both_lost`: B returns with line 1 of frame 10, the
copies lose alternate lines of that frame, A is lost at line 12 and B (d + 1)
lines later, and the scenario expects the logged fail pattern at frame 12 line
10, in HOLDOVER. On the testbench and RTL of 85be6ad (the same files as at
6e30f10) it fails exactly as the long run did, in 168 s:

    [11259600000000] ERROR display 0 frame 12 line 10: not found on the panel, scenario line 41
    [11259600000000] ERROR display 3 frame 12 line 10: not found on the panel, scenario line 44

We added a trace to the scoreboard, switched on with `+reference_trace`. It
prints the reference list of every display, the slew steps it credits when
both copies drop in this way, and the panel lines of every `expect_video` and
`expect_fail` line with their distance from the due time on each reference,
in line periods. For display 3 of the short case (reference 2 is B taking
over at the first drop, references 1 and 3 are A):

    display 3 reference 2: from 8495800000000, sure 8500800000000, copy B timed by link 7, lag line -1, shift 0.0
    display 3: reference left at 8495800000000 before its lag, copy B left at 8516476923000; seeded 8505334092000, 0.0 of 1344.0 pixel clocks stepped
    display 3 line 10: panel frame 12 at 8810037998000, fail pattern, state 3, lines from the due time on references -0.00 -0.00 -4.00 -0.00 -0.00 -0.00

The panel shows line 10 in HOLDOVER exactly at the due time on A and four
lines early on B, and displays 0 to 2 show it one to three lines early on B.
The panel's own frame count matches the source frame (panel frame 12), so no
frame was dropped or repeated and the held frames kept their length.

## Fix

When the copy that took over leaves as well, the scoreboard now holds the old
reference, timed by its planned ends and shifted by the slew steps that the
display can have taken in between. A step is credited only in the first
blanking line of a panel frame after a record of the new reference has
seeded it, and is at most H_TOTAL - 128 pixel clocks (specification, Frame
lock, Slew). If the slew has finished, the new reference stays. The tests/tb
README describes the rule under Scoreboard.

| Run | Testbench | RTL | Result |
| --- | --- | --- | --- |
| unmeasured_both_lost | 85be6ad | 85be6ad | fail, 4 errors "not found on the panel" (168 s) |
| unmeasured_both_lost | fixed | 85be6ad | pass (184 s) |
| unmeasured_both_lost | fixed | held frames one line short | fail, 8 errors (206 s) |
| long/xga_log_load8 | fixed | 85be6ad | pass (4,057 s) |

To check that the fixed scoreboard still finds a panel that is wrong in that
window, we planted a fault in a copy of the RTL: the frame lock skips a line
in the first blanking line of every HOLDOVER frame, so each held frame is one
line short. The short case then fails on all four expected lines, which the
panel shows two lines early, and on the `expect_locked` lines:

    display 0 line 10: panel frame 12 at 8799699538000, fail pattern, state 3, lines from the due time on references -2.00 -2.00 -3.00 -2.00 -2.00 -2.00
    [12134400000000] ERROR display 0 frame 12 line 10: not found on the panel, scenario line 41

## Full run

`tests/run_scenarios.sh --out DIR --timeout 14400 --plusarg +reference_trace
long/xga_log_load8` passed on the RTL of 85be6ad with the fixed scoreboard in
4,057 s, beside other runs on the machine. Its trace shows the same picture
as the short case, with reference 4 the takeover by B:

    display 3: reference left at 162995984615000 before its lag, copy B left at 163078692308000; seeded 163011197559000, 0.0 of 5375.8 pixel clocks stepped
    display 3 line 400: panel frame 9 at 185155899050000, fail pattern, state 3, lines from the due time on references 0.00 0.00 0.00 0.00 -4.00 0.00 0.00 0.00 0.00
    event log backlog: at most 212 records at a read 15000 us after the last (bound 236)
    event log backlog: 304 records at the late read 30000 us after the last (bound 344)
    TB PASS tests/cases/long/xga_log_load8.scn

Displays 0 to 2 show line 400 one to three lines before the due time on B and
exactly at it on A. The other figures equal those of the release run: 2,485 to
2,488 video lines per display at latency -0.4 to 1.6 pixel clocks, 6,713 to
6,715 failed lines logged, and 1,516 records.

## Scoreboard checks added with the fix

Two limits of the scoreboard were closed in the same change, and the full run
above ran with them.

Video from a copy not admitted at the line's start is now an error by itself.
The pixels are the same on both copies, so the scoreboard asks which copies
brought the line intact and whether one of them was admitted when the selector
looked the line up, in the horizontal blanking before it. We planted an
admission one frame early in a copy of the selector (one clean frame instead
of ADMIT_FRAMES) and ran `video_unadmitted`, a new scenario with no
`expect_fail` line, in which the other copy loses three lines of the frame
before the admission:

    video_unadmitted: fail (155 s)
    ERROR display 0 frame 9 line 3 at 8339622656000, reference copy A: video shown, but the line is intact only on a copy not admitted at its start (B ended at 8308614743000)

All twelve planted lines were reported and nothing else. `return_unclean`
failed on the same fault with four such errors beside its four `expect_fail`
lines. With the RTL of 85be6ad both scenarios pass. On the scoreboard of
85be6ad the planted fault passed `video_unadmitted` (139 s), so without
`expect_fail` lines it went unseen.

| Run | Testbench | RTL | Result |
| --- | --- | --- | --- |
| video_unadmitted | 85be6ad | admission one frame early | pass (139 s), fault missed |
| video_unadmitted | changed | admission one frame early | fail, 12 errors (155 s) |
| video_unadmitted | changed | 85be6ad | pass (159 s) |

A line whose DE rises 16 to 19 pixel clocks after a first lag is now judged
against the reference in force at its start, the old one, instead of the one
that suited it. The first lag moves no timing by itself, so the panel is at
the old phase in that span whether or not the frame lock has seen the lag yet.
A copy of the scoreboard that prints every line judged in a first-lag window,
and with `+new_reference` judges it against the new reference instead, ran
move_first_lag, reference_move, move_unmeasured, admit_in_slew_step,
admit_in_slew_earlier, skew_return, return_mid_frame and offset_with_lag on
the RTL of 85be6ad. All passed, and no panel line fell in a window. At the
pins a first lag comes within about 2 pixel clocks of the DE of the line six
before it, and the next DE is a line later, so only a lag record 16 to 19
pixel clocks early against the reference's other lines puts a DE in the
window. No short scenario does that yet, so this rule has not been seen to
fail on a planted fault.

## Short scenarios

All 39 short scenarios passed under the changed scoreboard on the RTL of
85be6ad, in two runs of `tests/run_scenarios.sh` beside the long run (8
scenarios with `-j 1`, 31 with `-j 2`), from 82 to 250 s each. That includes
the two new scenarios, unmeasured_both_lost (163 s) and video_unadmitted
(159 s).

## What failed or was not run

- All runs used the RTL of 85be6ad (HEAD had the same RTL and testbench
  files). The RTL edits in the working tree at the time were not under these
  runs.
- The first-lag rule has no failing case on a planted fault, above.
- xga_steady and xga_disturbed were not run under the changed scoreboard.
- The short scenarios ran with two and one jobs, not four, beside the long
  run.
- After the runs, the trace line of a takeover was reworded to print "no
  step seeded" instead of -1 as a time. The final testbench then ran
  unmeasured_both_lost (172 s) and video_unadmitted (147 s) again, both
  passing, and with `--break` (broken expectation `log`), where both fail
  their checks as they must. The other 37 scenarios and the long run ran on
  the testbench before that rewording.
