# Release 1.7: make release on b7527a1

`make release RELEASE_JOBS=12` ran on a clean clone of b7527a1 into an empty build
folder, from 06:45 to 09:31 on 2027-01-01, 165 min 37 s of wall time, with rumur installed
by apt-get beforehand. Nothing else ran on the machine until about 08:42, when the first
of the three coverage runs below started beside its last long runs. Its summary reads "release: passed,
every one of 36 required stages", and every stage passed at its first run. The RTL of
b7527a1 is that of 9f0048f; the earlier runs of the release 1.7 RTL, none of which
finished, are in the run record "Release 1.7: the first release runs".

## What changed since release 1.6

The frame lock's far-sample rules (run record "Far-sample rules of release 1.7"), its
late bound as two tables chosen by H_ACTIVE (run record "The late bound of release 1.7 as
two tables"), the link capture's word-sync decision taken off the register enables, and
VERSION 0x00010007. The release notes list the changes and their scenarios.

## Figures

| Item | Release 1.6 | Release 1.7 |
| --- | --- | --- |
| Packed, seed 2, speed grade 7 | 49,443 LUT4 (59.1%), 31,311 FF | 49,473 LUT4 (59.1%), 31,279 FF, 146 DP16KD (70.2%), 8 MULT18X18D, 215 I/O, 13 global clocks |
| Synthesis | 31,783 LUT4, 6,468 CCU2C, 31,471 FF | 31,803 LUT4, 6,467 CCU2C, 31,439 FF |
| Speed grade 7, seed 2: worst link / pixel / register | 115.6 / 78.0, 85.0 / 66.4 MHz | 112.97 (link_clk[7]) / 78.92, 83.08 / 63.85 MHz |
| Speed grade 7, all four seeds | pass | pass; worst link 111.56 MHz (seed 4, link_clk[3]), pixel 77.34 (seed 3), register 63.85 (seed 2) |
| Speed grade 8, all four seeds | pass | pass; seed 2 link 137.19, pixel 93.96 and 94.19, register 79.85 MHz; worst link 133.87 (seed 4), pixel 87.37 (seed 3), register 71.95 MHz (seed 1) |
| Link path alone (141) | 167.7 | 161.71 MHz |
| Register domain alone (67) | 81.2 | 77.62 MHz |
| Frame lock alone (87), seeds 1 to 4 | 90.83, 93.27, 92.39, 87.15 | 87.76, 91.14, 96.60, 87.89 MHz |
| Line selector alone (87) | 88.18 | 88.18 MHz |
| Unit sizes (a tenth at most) | 50 pass; frame lock +9.3% LUT4, +8.8% FF | 50 pass; frame lock 3,649 LUT4 (+9.8% on 3,322) and 1,003 FF (+9.0% on 920); image 49,473 LUT4 by hierarchy (+3.2%), 44,737 flattened (+4.6%) |
| Pins | the 430 statements of release 1.0 | the same |
| Crossings | 11,068, 419 chains, image 2e22 y | 11,068, 419 chains, each at least 1.3e10 y, image 2.2e22 y |
| Bitstream | 1,411,599 B | 1,416,896 B, sha256 fafee13c4251ebdcda54fd693797fd8465d8a1c4b8836007f37b2d269933c1f7 |
| Coverage | 98.6%, 2,198 of 2,229 lines, 54 scenarios | 97.3%, 2,213 of 2,274 lines over 48 scenarios in the release stage (see below); 97.4%, 2,215 of 2,274 over 58 in the run of a91fb9d |
| Four-state runs | 180, 196 checks | 180, 196 checks |
| Netlist smoke (crc_a) | pass | pass, 897 s of simulation |
| Slot-protocol models | 8,281 and 24,023,273 states | the same |

Place and route took 29 to 33 min per seed at speed grade 7 and 28 to 34 min at speed
grade 8, beside the long runs, against 18 to 22 min in the release 1.6 run.

The long runs (wall times beside the other stages):

| Run | Result |
| --- | --- |
| tall_lock | pass, 26 min; 2 or 3 locked frames per display, latency spread 1.2 to 2.4 pixel clocks |
| bitmap_tall | pass, 29 min |
| xga_steady | pass, 69 min; 3 locked frames per display of 1,083,263.9 to 1,083,264.9 pixel clocks, latency spread 1.5 to 2.2 pixel clocks |
| xga_log_load | pass, 88 min; event-log backlog at most 144 records at a regular read (bound 236) and 220 at the late read (bound 344) |
| xga_log_load8 | pass, 131 min; backlog at most 212 records at a regular read (bound 236) and 304 at the late read (bound 344), no overflow, every display's failed lines logged |
| xga_disturbed | pass, 166 min; every expectation met on all four displays, latency -0.9 to 3.0 pixel clocks, spread 3.1 to 3.5; 1,001 records, 889 failed-line records, torn 0 |

## Coverage: ten scenarios cut by a time limit that nothing reported

The coverage stage passed with 97.3% of RTL lines, but over 48 of the 59 scenarios. One
is the known miss late_line_refused_without_reference, which stops on its failed check
and writes no coverage. The other ten (admit_in_slew_earlier, bitmap_groups,
both_lost_in_slew, dr6_load, holdover, move_first_lag, offset_with_lag,
return_mid_frame, skew_return and unmeasured_both_lost) left empty logs: the script
started all 59 simulations at once, each with a limit of 900 s, beside the remaining
long runs, and took a scenario without coverage for a failed one without
saying so. In the release 1.6 run the same script counted 54 of 56.

a91fb9d changes the script and a comment of the Makefile alone: the scenarios run one per core, each within an hour,
and a scenario without coverage is named, and fails the check unless it failed a check
and is a known miss. It was seen to fail on a bad input, a limit too short for the
scenarios, with each scenario named as a time-out: at 20 s none wrote coverage ("coverage:
no scenario wrote coverage"), and at 150 s ten of the 59 did, and the script ended with
"coverage: FAIL, 49 scenarios ended by a time-out, a crash or an unlisted failure".
`make coverage` on a clean clone of a91fb9d, whose RTL is that of b7527a1, gave:

    coverage: late_line_refused_without_reference: known miss, failed and wrote no coverage
    coverage: 58 of 59 scenarios wrote coverage
    frame_lock.sv              554 /   588   94.2%
    coverage: RTL lines 2215 of 2274, 97.4% (limit 90%)

in 33 min 12 s, beside the release's last two long runs.

The next commit runs the scenarios of the coverage script through tests/run_scenarios.sh
(its new --coverage builds with line coverage and has each run write its own file), so the
verdicts and the known-miss list are judged by one piece of code, and that runner now
takes a listed miss only when it fails its checks, not when it times out or crashes. In
the working tree of that change, coverage.sh gave the same 58 of 59 scenarios and 2,215
of 2,274 lines (97.4%) in 38 min 35 s; a limit of 60 s failed it ("0 passed, 59 failed",
"coverage: FAIL, the scenarios did not pass as listed"); the listed miss with a limit of
5 s failed the runner, and without one passed it as the known miss; steady and
late_step_near_bound passed through the runner's normal build.

Placement of seed 2 by unit: runs/img/release-1.7-seed2-units.png.

From the speed grade 7 check of seed 2:

    PASS  setup
    PASS  hold
    $glbnet$link_clk[7]$TRELLIS_IO_IN                       112.97      106.26      0.56
    $glbnet$osc_clk$TRELLIS_IO_IN                            63.85       50.00      4.34
    $glbnet$pix_clk[0]                                       78.92       65.01      2.71
    $glbnet$pix_clk[2]                                       83.08       65.01      3.35
    LUT4               49473      83640  59.1%

From the frame lock alone, seeds 1 to 4, and the unit-size log:

    clk                                                      87.76       87.00      0.10
    clk                                                      91.14       87.00      0.52
    clk                                                      96.60       87.00      1.14
    clk                                                      87.89       87.00      0.12
    pass  frame_lock[0]             3,649/3,322 +9.8%      1,003/920 +9.0%
    pass  image_flat              44,737/42,772 +4.6%  31,439/30,527 +3.0%

From the crossing check:

    PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 419 chains, each at least 1.3e+10 years, the image 2.2e+22 years against 3e+07 years.

CI on a clean clone of e2f568f (RTL of b7527a1) with an empty HOME
on the otherwise idle machine: "265 passed, 1 failed", every step passing, the failure
being late_line_refused_without_reference as listed; 41 min 15 s (2,475 s), scenarios
2,432 s (58 passed, 1 known miss; late_last_line_refused, later_copy_move_three_lost,
later_copy_move_first_lost and late_step_near_bound pass), unit benches 703 s (frame lock
378 passed and the 14 listed held-rate misses, link receiver 555 passed).

Not run: a top-level scenario at XGA for the late-record cases (the scenarios run on
short frames; scripts/late_bound.py checks the bound's tables against the profile at
every geometry that the registers allow, in the flow checks), and the new scenarios
under --stub.
