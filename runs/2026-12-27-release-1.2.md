# Release 1.2

Release 1.2 keeps the image, pinout, rates and I/O standards of release 1.1
and fixes what its release run left open: the seed that did not route at
speed grade 7 and the long run that failed on its own expectations. `make
release` ran on a clean clone of commit 7c668f5 (VERSION "release 1.2") into
an empty build folder, all stages side by side with `RELEASE_JOBS=14`, from
11:17 to 13:13 UTC (116 min 02 s). Every stage was required, each of the four
seeds at both speed grades among them. Its summary ends "release: passed, every one of 33 required stages". A clean clone of the same
commit passed `.ci/run` with an empty HOME beside it: "246 passed, 0 failed"
in 1,914 s of scenarios and about 32 minutes in all, with the release run
loading the machine.

The RTL changes since release 1.1, each with its design review row and run
record: the register and image resets on primary clock nets (RT-1, "Seed 4
at speed grade 7"), the container header decided after its SEQ_ID (SQ-1,
"Foreign SEQ_ID header between the two halves of a line"), and the reset
epoch of the counter-snapshot and foreign-frame crossings (RS-4, RS-6,
RV2-1, "Register-domain reset: foreign frames, a paused link clock, display
resets"). The testbench changed in its scoreboard (LD-3, TB-1).

Tools: Yosys 0.69+post, nextpnr-0.11.1, ecppack 1.4-12-ge821bcb, Verilator
5.046, Icarus Verilog 13.0, Rumur v2025.02.02-1.

## Stages

build/release/summary.md:

| Stage | Result | Wall time | Kind | Last line of its log |
| --- | --- | --- | --- | --- |
| versions | pass | 0 min 00 s | required | Rumur version v2025.02.02-1 |
| full_xga_disturbed | pass | 116 min 02 s | required | 1 passed, 0 failed |
| full_xga_log_load8 | pass | 92 min 11 s | required | 1 passed, 0 failed |
| full_xga_steady | pass | 56 min 42 s | required | 1 passed, 0 failed |
| full_xga_log_load | pass | 67 min 12 s | required | 1 passed, 0 failed |
| full_bitmap_tall | pass | 28 min 36 s | required | 1 passed, 0 failed |
| full_tall_lock | pass | 26 min 09 s | required | 1 passed, 0 failed |
| xcheck | pass | 22 min 15 s | required | 180 passed, 0 failed |
| xcheck_no_pulse | pass | 21 min 50 s | required | 196 passed, 0 failed |
| model | pass | 3 min 19 s | required | slot_pipeline            0.07 s, 8281 states |
| synth | pass | 7 min 43 s | required | 31267   TRELLIS_FF |
| unit_sizes | pass | 4 min 18 s | required | unit_sizes: pass, 50 units against tests/cases/sizes/release-1.0-units.csv |
| lpf_compare | pass | 0 min 00 s | required | lpf_compare: constraints/vashon.lpf has the 430 pin statements of tests/cases/pins/release-1.0-pins.txt |
| seed7_1 | pass | 31 min 26 s | required | input delay: PASS |
| seed7_2 | pass | 30 min 01 s | required | input delay: PASS |
| seed7_3 | pass | 28 min 42 s | required | input delay: PASS |
| seed7_4 | pass | 27 min 47 s | required | input delay: PASS |
| seed8_1 | pass | 30 min 08 s | required | input delay: PASS |
| seed8_2 | pass | 31 min 32 s | required | input delay: PASS |
| seed8_3 | pass | 25 min 31 s | required | input delay: PASS |
| seed8_4 | pass | 23 min 23 s | required | input delay: PASS |
| seeds7 | pass | 0 min 00 s | required | check_pnr: committed seed 2 passes, 3 of 3 other seeds pass |
| seeds8 | pass | 0 min 00 s | required | check_pnr: committed seed 2 passes, 3 of 3 other seeds pass |
| netlist_smoke | pass | 34 min 21 s | required | 1 passed, 0 failed |
| ooc_link_path | pass | 1 min 13 s | required | check_pnr: 6 of 6 checks passed |
| ooc_reg_domain | pass | 2 min 43 s | required | check_pnr: 6 of 6 checks passed |
| ooc_frame_lock | pass | 0 min 58 s | required | check_pnr: 6 of 6 checks passed |
| ooc_line_selector | pass | 0 min 22 s | required | check_pnr: 6 of 6 checks passed |
| crossings | pass | 1 min 30 s | required | PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds |
| tables | pass | 1 min 02 s | required | io_timing: build/crossings/io_timing_tables_seed2.rst, 15 rows |
| pictures | pass | 0 min 10 s | required | #dcbeff    1494  $glbnet$link_clk[5]$TRELLIS_IO_IN |
| bitstream | pass | 0 min 03 s | required | 1398338 bytes |
| coverage | pass | 15 min 47 s | required | coverage: RTL lines 2141 of 2181, 98.2% (limit 90%) |

    release: passed, every one of 33 required stages

## Timing

Every seed at both speed grades met every clock with setup and hold. Fmax in
MHz against 106.25 (link), 65 (pixel) and 50 (register):

| Speed grade, seed | worst link clock | pix_clk[0] | pix_clk[2] | register | router |
| --- | --- | --- | --- | --- | --- |
| 7, seed 1 | 120.66 (link 2) | 72.60 | 80.63 | 65.97 | 480 s |
| 7, seed 2 | 114.18 (link 4) | 73.56 | 82.78 | 63.77 | 555 s |
| 7, seed 3 | 114.89 (link 3) | 76.16 | 81.75 | 67.11 | 473 s |
| 7, seed 4 | 118.62 (link 0) | 72.35 | 83.39 | 67.93 | 523 s |
| 8, seed 1 | 138.31 (link 3) | 87.07 | 94.26 | 76.28 | 427 s |
| 8, seed 2 | 139.35 (link 7) | 84.47 | 93.09 | 77.26 | 491 s |
| 8, seed 3 | 135.41 (link 6) | 85.30 | 94.21 | 76.19 | 417 s |
| 8, seed 4 | 134.39 (link 3) | 85.05 | 94.46 | 75.90 | 377 s |

Router times are wall times on a machine running fourteen stages at once. In
release 1.1 they were 513 to 2,694 s at speed grade 7, with seed 4 stopped
after 4,780 s, and 375 to 3,719 s at speed grade 8. The register and image
resets now run on primary clock nets (run record "Seed 4 at speed grade 7").

![Placement of seed 2 at speed grade 7, one colour per unit](img/release-1.2-seed2-units.png)

Worst paths of seed 2 at speed grade 7 (report_seed2.json):

    link_clk[4]  8.76 ns (2.25 logic, 6.51 routing)  line_store.half_words -> records mem
    link_clk[6]  8.13 ns (2.25 logic, 5.89 routing)  deframer.hdr_seq_cnt -> records mem
    pix_clk[0]  13.59 ns (3.66 logic, 9.94 routing)  selector r1_valid -> frame_lock fold_value
    pix_clk[2]  12.08 ns (3.79 logic, 8.29 routing)  frame_lock.frame_end -> offset_next carry chain
    osc_clk     15.68 ns (2.80 logic, 12.88 routing) reg_bank.bus_read -> reg_bank.link_raw

Units alone at speed grade 7 (`make ooc`, seed 2):

| Unit | Fmax | Target | release 1.1 |
| --- | --- | --- | --- |
| link path (link clock) | 154.63 MHz | 141 | 167.22 |
| register domain (register clock) | 74.67 MHz | 67 | 79.69 |
| frame lock | 87.10 MHz | 87 | 87.10 |
| line selector | 88.18 MHz | 87 | 88.18 |

The link path lost 12.6 MHz to the container header decided two words later
(SQ-1), the worst path now running inside the deframer into the enable of
`hdr_seq_cnt`. The frame lock and the line selector are unchanged.

## Size

Synthesis: 31,029 LUT4, 6,329 CCU2C, 31,267 FF, 146 DP16KD, 8 MULT18X18D.
After packing on seed 2 at speed grade 7: 48,283 LUT4 (57.7%), 31,107 FF,
146 DP16KD (70.2%), 8 MULT18X18D, 215 I/O, 13 primary clock nets.

`make unit-sizes` passed on 50 units against the baseline of release 1.0.
LUT4 counts a CCU2C as two.

| Kind | LUT4 | FF | largest instance growth |
| --- | --- | --- | --- |
| link capture | 5,840 (+0.0%) | 2,344 (+0.0%) | none |
| deframer | 5,817 (+1.2%) | 4,496 (+1.1%) | |
| line-store writer | 3,092 (+1.8%) | 2,208 (+0.4%) | |
| line selector | 6,788 (+2.8%) | 4,344 (+1.3%) | |
| frame lock | 13,872 (+4.4%) | 3,864 (+5.0%) | +5.0% FF |
| output formatter | 384 (+0.0%) | 220 (+0.0%) | none |
| statistics | 4,704 (+6.3%) | 5,668 (+4.1%) | skew_stats[2] +7.6% LUT4, link_stats +6.2% LUT4 |
| register bus | 7,000 (-3.1%) | 5,123 (+4.3%) | |
| glue | 1,346 (-1.3%) | 3,228 (-0.0%) | |
| image, flattened | 43,687 (+2.1%) | 31,267 (+2.4%) | |

## Checks

- LPF: the 430 pin, bank, I/O standard and drive statements equal those of
  dd32ed2.
- Crossings on the speed grade 7 routing of seed 2: "PASS crossings: 11068
  crossings, 182 inputs and 376 dual-clock memories, all listed and within
  their bounds". The count grew from 4,188 because the five-bit reset epoch
  stamped on every counter-snapshot and foreign-frame word reaches the
  capture enables of 1,360 receiving flops. MTBF with the assumed flop
  figures: 419 chains, each at least 1.3e10 years, the image 1.9e22 years
  against 3e7.
- Tables regenerated into doc/floorplan_tables.rst and
  doc/io_timing_tables.rst; placement picture img/release-1.2-seed2-units.png.
- Bitstream: 1,398,338 bytes, sha256
  57bfd5fb0a8a37e4566cfb58195dcc524c59a35d56f55b61b019e657a97b6b49.
- Models: slot_messages 24,023,273 states in 195 s, slot_pipeline 8,281
  states.
- Four-state runs: with the reset pulse 180 passed; from configuration with
  reset_n high 196 passed (191 in the run, 5 in the initial-value check).
- Netlist smoke test: crc_a passed in 732 s.

## Long runs

| Run | Result | Figures |
| --- | --- | --- |
| xga_steady | pass, 2,712 s | every display LOCKED from 76.9 ms, latency -0.5 to 2.0 pixel clocks against 6 T, spread 1.4 to 1.6, 60.004 Hz |
| xga_disturbed | pass, 6,320 s | every expectation, latency -1.2 to 2.8, spread 3.1 to 3.3, 1,001 records, 889 failed-line records, no torn line |
| xga_log_load | pass | backlog at most 144 records at a regular read (bound 236), 220 at the late read (344) |
| xga_log_load8 | pass | backlog 212 (236) and 304 (344), no overflow, every failed line logged, every expectation of the scenario as in 85be6ad |
| tall_lock | pass, 940 s | |
| bitmap_tall | pass, 1,076 s | |

xga_log_load8 failed in release 1.1 on four expected fail lines of frame 9
line 400. The trace (run record "xga_log_load8: the second loss of both
copies") showed the panel right and the scoreboard looking for the held
lines on the wrong reference. The scoreboard was fixed and the scenario
passes with its expectations unchanged.

## Coverage

RTL lines 2,141 of 2,181, 98.2% (limit 90%), over the 39 short scenarios.

## What failed or was not run

Nothing failed. Not run in the release: the budget check (`make budget`,
in CI) and any measurement on hardware. The frame-lock unit testbench still
has its 14 listed known misses (README known issues 1 and 2), and the
first-lag window rule of the scoreboard has decided no line (known issue
11).
