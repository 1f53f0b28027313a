# Release 1.5: make release on 5bac71a

`make release RELEASE_JOBS=11` ran on a clean clone of 5bac71a into an empty build
folder, 18:45 to 20:50, 125 min 08 s of wall time, beside two testbench runs and a CI run. Its
summary reads "release: passed, every one of 33 required stages". rumur was installed
before the run, and every stage passed at its first run.

## What changed since release 1.4

Two faults of the far-sample exit of release 1.4, both in the frame lock:

| Fault | Cause | Mend | Tests on d97cba4 (RTL of release 1.4) |
| --- | --- | --- | --- |
| A move of the later copy alone ended LOCKED and showed about three frames of intact lines as the fail pattern | its samples, formed with its old lag, were far until the lag followed, and two in a row ended LOCKED | a far sample of the other copy right after a near sample of the reference neither counts nor moves the filter; in LOCKED a reference record takes the phase detector from a sample of the other copy | later_copy_move: 388 errors, every display in SLEW, 64, 48, 192 and 80 intact lines as fail pattern; bench: 5 lone-move cases fail |
| A late move of both sources showed its first moved line as video in LOCKED | the first moved record came less than a line before its line was due, and LOCKED ended only at the second far sample | a counting far sample more than a line period late ends LOCKED on its own | late_step: line 0 shown -1,303, -513, -547 and -806 pixel clocks off the latency; bench: 6 checks of 3 late-step cases fail |

On 5bac71a both scenarios pass (later_copy_move spreads 3.0 to 4.6 pixel clocks), the
frame-lock bench gives 336 passed and 14 failed (the listed held-rate misses), and the
whole scenario set gave 51 passed, 0 failed.

The first version of the mend placed alone at speed grade 7 reached 83.14, 83.69, 89.57
and 86.75 MHz on seeds 1 to 4 against 87. The critical paths differed by seed: the loop
gate (offset, loop_error subtractor, two compares, gate_ok, sample_loop_in), the capture
path (frame_distance to line_distance) and the move judgement (lag_known to leave_now).
The loop and filter gates were then judged from the bits above the gate, the low bits
that lag_fine, lag_fine_32 and lag_fine_288 share were kept once (13 flops) and far_limit
was cut to 7 bits. That gave 90.48, 93.86, 90.98 and 87.14 MHz and 1,001 flops in Yosys
against 1,011 for release 1.4.

## Figures

| Item | Release 1.4 | Release 1.5 |
| --- | --- | --- |
| Packed, seed 2, speed grade 7 | 49,153 LUT4, 31,351 FF | 49,073 LUT4 (58.7%), 31,311 FF, 146 DP16KD, 8 MULT18X18D |
| Synthesis | 31,319 LUT4, 6,560 CCU2C, 31,511 FF | 31,465 LUT4, 6,475 CCU2C, 31,471 FF |
| Speed grade 7, seed 2: worst link / pixel / register | 110.9 / 76.1, 81.7 / 71.7 MHz | 111.5 / 75.1, 83.7 / 67.3 MHz |
| Speed grade 7, all four seeds | pass | pass; worst link 108.4 (seed 4), pixel 72.3 (seed 1), register 65.2 MHz (seed 3) |
| Speed grade 8, all four seeds | pass | pass; seed 2 link 128.5, pixel 87.4 and 93.8, register 80.6 MHz |
| Link path alone (141) | 167.7 | 167.7 MHz |
| Register domain alone (67) | 80.4 | 82.3 MHz |
| Frame lock alone (87) | 90.72 | 93.86 MHz |
| Line selector alone (87) | 88.18 | 88.18 MHz |
| Unit sizes (a tenth at most) | 50 pass; frame lock +8.8% LUT4, +9.9% FF | 50 pass; frame lock +7.2% LUT4, +8.8% FF; image +1.5% LUT4 |
| Crossings | 11,068, 419 chains, image 1.8e22 y | 11,068, 419 chains, each at least 1.3e10 y, image 1.8e22 y |
| Bitstream | 1,412,810 B | 1,408,588 B, sha256 79aac40ae14ec8c60a8f89c7f2def8471431a1e351197378ea9a829425b236bf |
| Coverage | 98.5%, 2,151 of 2,183 | 98.5%, 2,158 of 2,190 lines, 49 scenarios |
| Four-state runs | 180, 196 | 180, 196 checks |
| Netlist smoke (crc_a) | pass | pass, 1,782 s (beside the release) |
| Slot-protocol models | 8,281 states | pass, 8,281 and 24,023,273 states |

Every long run passed: xga_disturbed 125 min, xga_log_load8 98 min, xga_log_load 63 min,
xga_steady 51 min, bitmap_tall 23 min, tall_lock 22 min (wall times beside the other
stages). Their per-display latency and backlog figures were not copied into this record.
Place and route took 19 to 21 min per seed at speed grade 7 and 17 to 20 min at speed
grade 8.

Placement of seed 2 by unit: runs/img/release-1.5-seed2-units.png.

From build/pnr/check_seed2.txt (speed grade 7, seed 2):

    PASS  setup
    PASS  hold
    $glbnet$link_clk[3]$TRELLIS_IO_IN                       111.48      106.26      0.44
    $glbnet$osc_clk$TRELLIS_IO_IN                            67.34       50.00      5.15
    $glbnet$pix_clk[0]                                       75.14       65.01      2.07
    $glbnet$pix_clk[2]                                       83.69       65.01      3.43
    LUT4               49073      83640  58.7%

From build/ooc/frame_lock/check.txt and the unit-size log:

    clk                                                      93.86       87.00      0.84
    pass  kind frame lock         14,244/13,288 +7.2%    4,004/3,680 +8.8%

From the crossing check:

    PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 419 chains, each at least 1.3e+10 years, the image 1.8e+22 years against 3e+07 years.

CI on a clean clone of 8071f12 (the release commit plus the new scenarios and bench cases)
with an empty HOME: "258 passed, 0 failed", 32 min 44 s beside the release run, scenarios
1,878 s (51 scenarios).

## Unchecked

The release ran the scenario set of 5bac71a for coverage, without later_copy_move and
late_step, which came in the next commit. No ECO was made: the whole image was placed and
routed again. A move of both sources just under a line period with the samples from a
copy about four line periods behind an absent reference, a move with the record after the
first moved one missing, and a missing reference record during a lone move of the later
copy were not simulated (README known issue 13). The frame lock alone has 0.02 ns on
seed 4.
