# Release 1.3

Release 1.3 keeps the image, pinout, rates and I/O standards of release 1.2.
It brings the fixes of release 1.2 into the top-level testbench, stops a
container header that fails its geometry or CRC from abandoning a line, and
merges the reset epoch into the one handshake module. `make release` ran on
a clean clone of commit fd9e4cb (VERSION "release 1.3") into an empty build
folder, all stages side by side with `RELEASE_JOBS=14`, from 16:59 to 18:31
UTC (91 min 18 s). Every stage was required, each of the four seeds at both
speed grades among them. Its summary ends "release: passed, every one of 33 required stages".

A first release run on a7598ed was stopped after 37 minutes, with 11 stages
finished and their results not kept, because CI on the same commit failed one check of
the register unit testbench: it still expected the VERSION value of release
1.2. fd9e4cb changes only that expectation and a testbench note, and the run
was started again from an empty build folder.

The RTL changes since release 1.2, each with its design review row and run
record: the container header passed on only at the end of a good frame
(SQ-2, "Container header that fails its geometry between the two halves of a
line") and the reset epoch as an option of bus_sync with one Gray conversion
(RV2-2, "One handshake module for the reset epoch"). The testbench gained
container headers between the halves of a line, short link clock pauses
across register-domain resets and the first-lag window (SQ-1, SQ-2, RS-6,
RV2-1, TB-1), and a poll pair with a lock-state record between its polls no
longer gives a state (TB-2).

Tools: Yosys 0.69+post, nextpnr-0.11.1, ecppack 1.4-12-ge821bcb, Verilator
5.046, Icarus Verilog 13.0, Rumur v2025.02.02-1.

## Stages

build/release/summary.md:

| Stage | Result | Wall time | Kind | Last line of its log |
| --- | --- | --- | --- | --- |
| versions | pass | 0 min 00 s | required | Rumur version v2025.02.02-1 |
| full_xga_disturbed | pass | 91 min 18 s | required | 1 passed, 0 failed |
| full_xga_log_load8 | pass | 70 min 26 s | required | 1 passed, 0 failed |
| full_xga_steady | pass | 41 min 14 s | required | 1 passed, 0 failed |
| full_xga_log_load | pass | 55 min 42 s | required | 1 passed, 0 failed |
| full_bitmap_tall | pass | 19 min 54 s | required | 1 passed, 0 failed |
| full_tall_lock | pass | 18 min 20 s | required | 1 passed, 0 failed |
| xcheck | pass | 10 min 44 s | required | 180 passed, 0 failed |
| xcheck_no_pulse | pass | 10 min 18 s | required | 196 passed, 0 failed |
| model | pass | 2 min 28 s | required | slot_pipeline            0.05 s, 8281 states |
| synth | pass | 4 min 21 s | required | 31267   TRELLIS_FF |
| unit_sizes | pass | 2 min 50 s | required | unit_sizes: pass, 50 units against tests/cases/sizes/release-1.0-units.csv |
| lpf_compare | pass | 0 min 00 s | required | lpf_compare: constraints/vashon.lpf has the 430 pin statements of tests/cases/pins/release-1.0-pins.txt |
| seed7_1 | pass | 17 min 02 s | required | input delay: PASS |
| seed7_2 | pass | 18 min 17 s | required | input delay: PASS |
| seed7_3 | pass | 18 min 05 s | required | input delay: PASS |
| seed7_4 | pass | 17 min 48 s | required | input delay: PASS |
| seed8_1 | pass | 17 min 03 s | required | input delay: PASS |
| seed8_2 | pass | 16 min 33 s | required | input delay: PASS |
| seed8_3 | pass | 16 min 08 s | required | input delay: PASS |
| seed8_4 | pass | 16 min 24 s | required | input delay: PASS |
| seeds7 | pass | 0 min 00 s | required | check_pnr: committed seed 2 passes, 3 of 3 other seeds pass |
| seeds8 | pass | 0 min 00 s | required | check_pnr: committed seed 2 passes, 3 of 3 other seeds pass |
| netlist_smoke | pass | 24 min 33 s | required | 1 passed, 0 failed |
| ooc_link_path | pass | 0 min 27 s | required | check_pnr: 6 of 6 checks passed |
| ooc_reg_domain | pass | 1 min 33 s | required | check_pnr: 6 of 6 checks passed |
| ooc_frame_lock | pass | 0 min 43 s | required | check_pnr: 6 of 6 checks passed |
| ooc_line_selector | pass | 0 min 23 s | required | check_pnr: 6 of 6 checks passed |
| crossings | pass | 0 min 57 s | required | PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds |
| tables | pass | 0 min 45 s | required | io_timing: build/crossings/io_timing_tables_seed2.rst, 15 rows |
| pictures | pass | 0 min 07 s | required | #dcbeff    1494  $glbnet$link_clk[3]$TRELLIS_IO_IN |
| bitstream | pass | 0 min 03 s | required | 1399320 bytes |
| coverage | pass | 12 min 52 s | required | coverage: RTL lines 2112 of 2152, 98.1% (limit 90%) |

    release: passed, every one of 33 required stages

## Timing

Every seed at both speed grades met every clock with setup and hold. Fmax in
MHz against 106.25 (link), 65 (pixel) and 50 (register):

| Speed grade, seed | worst link clock | pix_clk[0] | pix_clk[2] | register | router |
| --- | --- | --- | --- | --- | --- |
| 7, seed 1 | 118.76 (link 3) | 79.69 | 82.97 | 69.96 | 304 s |
| 7, seed 2 | 115.61 (link 2) | 81.69 | 82.21 | 70.96 | 354 s |
| 7, seed 3 | 122.84 (link 0) | 78.28 | 81.30 | 71.19 | 287 s |
| 7, seed 4 | 120.58 (link 3) | 75.68 | 84.77 | 72.17 | 335 s |
| 8, seed 1 | 135.70 (link 4) | 89.30 | 95.88 | 78.64 | 318 s |
| 8, seed 2 | 133.71 (link 1) | 88.03 | 94.73 | 79.90 | 318 s |
| 8, seed 3 | 139.30 (link 3) | 89.36 | 96.55 | 80.72 | 286 s |
| 8, seed 4 | 135.52 (link 6) | 91.56 | 97.88 | 77.21 | 264 s |

Router times are wall times on a machine running fourteen stages at once
(release 1.2: 473 to 555 s at speed grade 7 and 377 to 491 s at speed grade
8, with a CI run beside it). Against release 1.2 on seed 2 at speed grade 7,
the worst link clock rose from 114.18 to 115.61 MHz, the pixel clocks from
73.56 and 82.78 to 81.69 and 82.21 MHz, and the register clock from 63.77
to 70.96 MHz. Only the deframer and the handshake changed, so the moves of
the pixel and register clocks come from placement.

![Placement of seed 2 at speed grade 7, one colour per unit](img/release-1.3-seed2-units.png)

Worst paths of seed 2 at speed grade 7 (report_seed2.json):

    link_clk[2]  8.65 ns (2.28 logic, 6.37 routing)  deframer.hdr_seq_cnt -> line_store records mem
    link_clk[4]  8.58 ns (2.05 logic, 6.53 routing)  line_store.half_words -> records mem
    pix_clk[0]  12.24 ns (4.42 logic, 7.83 routing)  frame_lock lag_sample -> filtered_fine_next
    pix_clk[2]  12.16 ns (3.68 logic, 8.48 routing)  frame_lock loop_error -> sample_loop_in
    osc_clk     14.09 ns (2.57 logic, 11.52 routing) reg_bank.bus_read -> reg_bank.link_raw

Units alone at speed grade 7 (`make ooc`, seed 2):

| Unit | Fmax | Target | release 1.2 |
| --- | --- | --- | --- |
| link path (link clock) | 157.90 MHz | 141 | 154.63 |
| register domain (register clock) | 80.06 MHz | 67 | 74.67 |
| frame lock | 87.10 MHz | 87 | 87.10 |
| line selector | 88.18 MHz | 87 | 88.18 |

The link path gained 3.3 MHz, because the header decision no longer chooses
between words 11 and 13. The run of the deframer change alone, on a tree
without the handshake merge, gave 165.48 MHz, so the figure moves by several
MHz between netlists. The
frame lock and the line selector are unchanged.

## Size

Synthesis: 31,005 LUT4, 6,335 CCU2C, 31,267 FF, 146 DP16KD, 8 MULT18X18D.
After packing on seed 2 at speed grade 7: 48,281 LUT4 (57.7%), 31,107 FF,
146 DP16KD (70.2%), 8 MULT18X18D, 215 I/O, 13 primary clock nets.

`make unit-sizes` passed on 50 units against the baseline of release 1.0.
LUT4 counts a CCU2C as two.

| Kind | LUT4 | FF | largest instance growth |
| --- | --- | --- | --- |
| link capture | 5,840 (+0.0%) | 2,344 (+0.0%) | none |
| deframer | 5,835 (+1.5%) | 4,496 (+1.1%) | deframer[0] and [5] +4.0% LUT4 |
| line-store writer | 3,136 (+3.3%) | 2,208 (+0.4%) | |
| line selector | 6,788 (+2.8%) | 4,344 (+1.3%) | |
| frame lock | 13,872 (+4.4%) | 3,864 (+5.0%) | +5.0% FF |
| output formatter | 384 (+0.0%) | 220 (+0.0%) | none |
| statistics | 4,678 (+5.7%) | 5,668 (+4.1%) | skew_stats[2] +7.6% LUT4, link_stats[7] +7.2% LUT4 |
| register bus | 7,054 (-2.4%) | 5,123 (+4.3%) | |
| glue | 1,346 (-1.3%) | 3,228 (-0.0%) | |
| image, flattened | 43,675 (+2.1%) | 31,267 (+2.4%) | |

## Checks

- LPF: the 430 pin, bank, I/O standard and drive statements equal those of
  dd32ed2.
- Crossings on the speed grade 7 routing of seed 2: "PASS crossings: 11068
  crossings, 182 inputs and 376 dual-clock memories, all listed and within
  their bounds", the counts of release 1.2. MTBF with the assumed flop
  figures: 419 chains, each at least 1.3e10 years, the image 2.4e22 years
  against 3e7.
- Tables regenerated into doc/floorplan_tables.rst and
  doc/io_timing_tables.rst; placement picture img/release-1.3-seed2-units.png.
- Bitstream: 1,399,320 bytes, sha256
  c2bd93ce0d28b921c8075f31af08845017907d6beb567ea5bc124511cfabe16e.
- Models: slot_messages 24,023,273 states in 146 s, slot_pipeline 8,281
  states.
- Four-state runs: with the reset pulse 180 passed; from configuration with
  reset_n high 196 passed (191 in the run, 5 in the initial-value check).
- Netlist smoke test: crc_a passed in 565 s.

## Long runs

| Run | Result | Figures |
| --- | --- | --- |
| xga_steady | pass, 2,006 s | every display LOCKED from 76.9 ms, latency -0.5 to 2.0 pixel clocks against 6 T, spread 1.4 to 1.6, 60.004 Hz |
| xga_disturbed | pass, 4,999 s | every expectation, latency -1.2 to 2.8, spread 3.1 to 3.3, 1,001 records, 889 failed-line records, no torn line |
| xga_log_load | pass, 2,827 s | backlog at most 144 records at a regular read (bound 236), 220 at the late read (344) |
| xga_log_load8 | pass, 3,762 s | backlog 212 (236) and 304 (344), no overflow, every failed line logged, every expectation |
| tall_lock | pass, 609 s | |
| bitmap_tall | pass, 704 s | |

The long runs give the figures of release 1.2 to the record. Their
scenarios hold no container header between the halves of a line, no short
clock pause and no first-lag window, so neither RTL change of release 1.3
shows in them. The run times are shorter than in release 1.2, because no
CI run shared the machine.

## Coverage

RTL lines 2,112 of 2,152, 98.1% (limit 90%), over the 45 short scenarios.
The RTL has 29 counted lines fewer than in release 1.2 (2,181), from the
merged handshake and the simpler header decision of the deframer.

## What failed or was not run

Nothing failed in this run. The first run on a7598ed was stopped, as said
above, and its build folder was cleared for this one. Not run in the release: the budget
check (`make budget`, in CI) and any measurement on hardware. The
frame-lock unit testbench still has its 14 listed known misses (README
known issues 1 and 2). A clean clone of 9f638f7 (fd9e4cb with seven more
link-check cases) passed `.ci/run` with an empty HOME in 1,001 s, "252
passed, 0 failed", with the end of the release run's xga_disturbed beside
it for its first few minutes.
