# Release 1.1

Release 1.1 closes the image at speed grade 7 with the pinout, rates and I/O
standards of release 1.0. `make release` ran on a clean clone of commit
85be6ad (VERSION "release 1.1") into an empty build folder, all stages side by side with
`RELEASE_JOBS=14`, from 05:55 to 08:07 UTC (132 min 11 s). Its
summary fails the release on one required stage, xga_log_load8, below. A clean clone of the same
commit passed `.ci/run` with an empty HOME beside it: "226 passed, 0 failed"
in 1,923 s, with the release run loading the machine.

Tools: Yosys 0.69+post, nextpnr-0.11.1, ecppack 1.4-12-ge821bcb, Verilator
5.046, Icarus Verilog 13.0, Rumur v2025.02.02-1.

## Stages

build/release/summary.md:

| Stage | Result | Wall time | Kind | Last line of its log |
| --- | --- | --- | --- | --- |
| versions | pass | 0 min 01 s | required | Rumur version v2025.02.02-1 |
| full_xga_disturbed | pass | 118 min 01 s | required | 1 passed, 0 failed |
| full_xga_log_load8 | FAIL (exit 2) | 89 min 44 s | required | make[2]: *** [Makefile:37: full-runs] Error 1 |
| full_xga_steady | pass | 56 min 47 s | required | 1 passed, 0 failed |
| full_xga_log_load | pass | 68 min 26 s | required | 1 passed, 0 failed |
| full_bitmap_tall | pass | 30 min 33 s | required | 1 passed, 0 failed |
| full_tall_lock | pass | 27 min 17 s | required | 1 passed, 0 failed |
| xcheck | pass | 24 min 01 s | required | 180 passed, 0 failed |
| xcheck_no_pulse | pass | 23 min 25 s | required | 196 passed, 0 failed |
| model | pass | 3 min 35 s | required | slot_pipeline            0.08 s, 8281 states |
| synth | pass | 7 min 57 s | required | 30867   TRELLIS_FF |
| unit_sizes | pass | 4 min 18 s | required | unit_sizes: pass, 50 units against tests/cases/sizes/release-1.0-units.csv |
| lpf_compare | pass | 0 min 01 s | required | lpf_compare: constraints/vashon.lpf has the 430 pin statements of tests/cases/pins/release-1.0-pins.txt |
| seeds7 | pass | 0 min 00 s | required | check_pnr: committed seed 2 passes, 2 of 3 other seeds pass |
| netlist_smoke | pass | 39 min 51 s | required | 1 passed, 0 failed |
| ooc_link_path | pass | 0 min 56 s | required | check_pnr: 6 of 6 checks passed |
| ooc_reg_domain | pass | 2 min 12 s | required | check_pnr: 6 of 6 checks passed |
| ooc_frame_lock | pass | 1 min 04 s | required | check_pnr: 6 of 6 checks passed |
| ooc_line_selector | pass | 0 min 25 s | required | check_pnr: 6 of 6 checks passed |
| crossings | pass | 1 min 28 s | required | PASS  crossings: 4188 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds |
| tables | pass | 0 min 58 s | required | io_timing: build/crossings/io_timing_tables_seed2.rst, 15 rows |
| pictures | pass | 0 min 10 s | required | #dcbeff    1457  $glbnet$link_clk[0]$TRELLIS_IO_IN |
| bitstream | pass | 0 min 03 s | required | 1406512 bytes |
| coverage | pass | 16 min 40 s | required | coverage: RTL lines 2114 of 2154, 98.1% (limit 90%) |
| seed7_1 | pass | 49 min 47 s | reported | input delay: PASS |
| seed7_2 | pass | 34 min 43 s | reported | input delay: PASS |
| seed7_3 | pass | 69 min 48 s | reported | input delay: PASS |
| seed7_4 | FAIL (exit 2) | 106 min 48 s | reported | make[2]: *** [flow/flow.mk:48: build/pnr/checked_seed4] Error 1 |
| seed8_1 | pass | 33 min 27 s | reported | input delay: PASS |
| seed8_2 | pass | 79 min 39 s | reported | input delay: PASS |
| seed8_3 | pass | 27 min 38 s | reported | input delay: PASS |
| seed8_4 | pass | 80 min 39 s | reported | input delay: PASS |
| seeds8 | pass | 0 min 00 s | reported | check_pnr: committed seed 2 passes, 3 of 3 other seeds pass |

    release: FAILED, 1 of 24 required stages failed: full_xga_log_load8

The seed 4 stage at speed grade 7 (reported) failed because its router was
stopped by hand after 4,780 s with about 44,000 overused wires and no sign of
converging, so that the coverage stage, which waits for every other stage,
could start. A place and route of seed 4 at speed grade 7 made
before the release, on the RTL of commit db31f1c with rtl/link_stats.sv and
rtl/reg_domain.sv as in commit 365bf5e (the release RTL without the reset
fixes of the counter snapshot and the display events), routed in 670 s and
met every clock.

## Timing

Speed grade 7 is required (the committed seed 2 and one other), speed grade 8
is reported. Every seed that finished met every clock with hold at both speed
grades. Fmax in MHz against 106.25 (link), 65 (pixel) and 50 (register):

| Speed grade, seed | worst link clock | pix_clk[0] | pix_clk[2] | register | router |
| --- | --- | --- | --- | --- | --- |
| 7, seed 1 | 126.66 (link 0) | 69.04 | 82.77 | 69.23 | 1,565 s |
| 7, seed 2 | 115.46 (link 6) | 72.74 | 78.78 | 71.37 | 513 s |
| 7, seed 3 | 116.85 (link 1) | 76.14 | 81.77 | 64.99 | 2,694 s |
| 7, seed 4 | no result: router stopped after 4,780 s with about 44,000 overused wires | | | | |
| 8, seed 1 | 134.61 (link 3) | 81.43 | 94.16 | 77.68 | 566 s |
| 8, seed 2 | 121.64 (link 1) | 81.31 | 90.90 | 78.31 | 3,243 s |
| 8, seed 3 | 133.10 (link 6) | 90.02 | 94.11 | 77.75 | 375 s |
| 8, seed 4 | 141.46 (link 1) | 85.81 | 92.46 | 76.99 | 3,719 s |

Router times are wall times on a machine running fourteen stages at once.
Release 1.0 at speed grade 7 reached 62.7 to 64.7 MHz on its worst pixel
clock and 105.83 MHz on link clock 3 of seed 2.

Worst paths of seed 2 at speed grade 7 (pnr_seed2.log):

    link_clk[6]  8.66 ns (2.04 logic, 6.62 routing)  line_store.half_words -> records mem WRE
    link_clk[0]  8.11 ns (2.33 logic, 5.78 routing)  line_store.next_seq -> busy synchronizer input
    pix_clk[0]  13.75 ns (3.56 logic, 10.19 routing) selector.copy_admitted -> frame_lock.low_bound
    pix_clk[2]  12.69 ns (3.91 logic, 8.78 routing)  frame_lock.frame -> frame_end carry chain
    osc_clk     14.01 ns (2.54 logic, 11.47 routing) reg_bank.bus_read -> reg_bank.link_raw

The worst pixel path now runs from the selector's admission flags into the
move bounds that the frame lock forms a clock ahead of the lag; it no longer
reaches the selector's line decision.

Units alone at speed grade 7 (`make ooc`, seed 2):

| Unit | Fmax | Target |
| --- | --- | --- |
| link path (link clock) | 167.22 MHz | 141 |
| register domain (register clock) | 79.69 MHz | 67 |
| frame lock | 87.10 MHz | 87 |
| line selector | 88.18 MHz | 87 |

## Size

Synthesis: 30,920 LUT4, 6,287 CCU2C, 30,867 FF, 146 DP16KD, 8 MULT18X18D.
After packing on seed 2 at speed grade 7: 48,034 LUT4 (57.4%), 30,707 FF,
146 DP16KD (70.2%), 8 MULT18X18D, 215 I/O.

`make unit-sizes` passed on 50 units against the baseline of release 1.0
(runs/2026-12-27-unit-size-baseline.md). LUT4 counts a CCU2C as two.

| Kind | LUT4 | FF | largest instance growth |
| --- | --- | --- | --- |
| link capture | 5,840 (+0.0%) | 2,344 (+0.0%) | none |
| deframer | 5,748 (-0.0%) | 4,496 (+1.1%) | +1.6% LUT4 |
| line-store writer | 3,092 (+1.8%) | 2,208 (+0.4%) | +3.5% LUT4 |
| line selector | 6,788 (+2.8%) | 4,344 (+1.3%) | +2.8% LUT4 |
| frame lock | 13,872 (+4.4%) | 3,864 (+5.0%) | +5.0% FF |
| output formatter | 384 (+0.0%) | 220 (+0.0%) | none |
| statistics | 4,536 (+2.5%) | 5,516 (+1.3%) | skew_stats[2] +7.6% LUT4 |
| register bus | 6,813 (-5.7%) | 4,915 (+0.1%) | |
| glue | 1,346 (-1.3%) | 3,228 (-0.0%) | |
| image, flattened | 43,494 (+1.7%) | 30,867 (+1.1%) | |

## Checks

- LPF: the 430 pin, bank, I/O standard and drive statements equal those of
  dd32ed2.
- Crossings on the speed grade 7 routing of seed 2: "PASS crossings: 4188
  crossings, 182 inputs and 376 dual-clock memories, all listed and within
  their bounds". MTBF with the assumed flop figures: 339 chains, each at
  least 1e10 years, the image 3.4e22 years against 3e7.
- Tables regenerated into doc/floorplan_tables.rst and
  doc/io_timing_tables.rst; placement picture img/release-1.1-seed2-units.png.
- Bitstream: 1,406,512 bytes, sha256
  a455b94f2c029969ca7bc7a72d6ec239e304948b8f69de8bfb5a43254f14f95d.
- Models: slot_messages 24,023,273 states in 210 s, slot_pipeline 8,281
  states.
- Four-state runs: with the reset pulse 180 passed; from configuration with
  reset_n high 196 passed (191 in the run, 5 in the initial-value check).
- Netlist smoke test: crc_a passed in 772 s.

## Long runs

| Run | Result | Figures |
| --- | --- | --- |
| xga_steady | pass, 2,757 s | every display LOCKED from 76.9 ms, latency -0.5 to 2.0 pixel clocks, spread 1.4 to 1.6, 60.004 Hz |
| xga_disturbed | pass, 7,081 s | every expectation met; latency -1.2 to 2.8 pixel clocks, spread 3.1 to 3.3; 1,001 records, 889 failed-line records; backlog at most 88 |
| xga_log_load | pass, 3,441 s | backlog at most 144 records at a regular read (236) and 220 at the late read (344) |
| xga_log_load8 | FAIL, 5,384 s | backlog 212 (236) and 304 (344), no overflow, every failed line logged; 4 errors: "display d frame 9 line 400: not found on the panel" |
| tall_lock | pass, 968 s | |
| bitmap_tall | pass, 1,090 s | |

xga_log_load8 ran here for the first time with 14 frames and under the
scoreboard that judges each line by its DE rise. Its backlog, overflow and
failed-line checks passed, and its four `expect_fail` lines of display frame
9 line 400, in the second loss of both copies, found no panel line. The same
lines of the first loss (frame 5 line 400) passed, and the 13-frame run on
1c08dd1 under the previous scoreboard passed them too. We did not trace it
before landing. It is a listed known miss in tests/known_misses.txt.

Coverage: RTL lines 2,114 of 2,154, 98.1% (limit 90%), 37 scenarios.

## What failed or was not run

- xga_log_load8, above.
- Seed 4 at speed grade 7: no result, router stopped.
- The CI run beside the release shared the machine, so its 1,923 s is not an
  idle figure; no idle CI time was measured for this commit.
- The speed grade 7 data-sheet figures of the I/O budgets were not found; the
  budgets keep those of speed grade 8 as assumptions.
