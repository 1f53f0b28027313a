# Release 1.6: make release on 6fcc940

`make release RELEASE_JOBS=11` ran on a clean clone of 6fcc940 into an empty build
folder, 04:42 to 06:33, 110 min 30 s of wall time, beside testbench and synthesis runs of
the working tree. Its summary reads "release: passed, every one of 33 required stages",
and every stage passed at its first run.

## What changed since release 1.5

Three far-sample faults of release 1.5, all in the frame lock, seen at the top-level ports:

| Fault | Cause | Mend | Tests on ccdfc97 (RTL of release 1.5) |
| --- | --- | --- | --- |
| Both sources move just under a line period later, samples from a copy 4 T behind an absent reference: line 0 shown as video about a line period early | LOCKED ended only at the second far sample, after line 0's DE rise | a counting far sample refuses video for its own line and the two after it until a near sample of that line or a later one | near_line_step: 4 errors, line 0 at -246.5 to -255.3 pixel clocks; bench: B 4.0 T ahead, 1,330 clocks, fails |
| The same with 0.83 to 0.91 T and the record after the first moved one lost | the second far sample came two lines later | as above | late_step_lost_record: 4 errors, -213.4 to -229.2; bench case fails |
| Lone move of the later copy with one lost record of the reference | the later copy's next far sample counted, and two ended LOCKED | a far sample of the other copy is ignored while the reference's last near sample was of the same line, a later one or the line before | later_copy_move_lost: 280 errors, 48 to 96 fail lines per display; bench: 3 cases fail |

The scenarios and bench cases were written from the fault descriptions, apart from the
writing of the RTL. Each passes on 6fcc940, and each break mode fails as it says.

The first form of the mend (23438d4: refusal cleared by a near sample of the same copy or
of the reference, and one sample of the other copy allowed between the reference's near
sample and an ignored one) failed geometry_between_halves in the whole scenario set (50
passed, 1 failed): the later copy's last active line came late in the vertical blanking,
counted, and nothing cleared the refusal before the line was due. A review of that form,
made apart from its writing, found the same with probe scenarios and bench probes
(a late last active line of the reference refused, also at XGA). b19928a names lines by
counts of display lines until they are due: the ignore rule compares the sample's line
with the reference's last near line, and a near sample of the same or a later line from
either copy ends a refusal. On the RTL of 6fcc940 the three new scenarios and
geometry_between_halves pass, and the frame-lock bench gives 376 passed and the 14
listed held-rate misses. The whole scenario set on that RTL ran in CI (below).

Two probe scenarios of the review still fail on 6fcc940 and are listed misses:
late_last_line_refused on display 0 (copies together, A 40 pixel clocks late on line 15,
intact on both copies) and display 3 (one copy), and
late_line_refused_without_reference on displays 0 and 1 (B 4 T behind absent A, a late
line and the next one lost). A form that keeps the last near line of each copy, meant to
show display 0's line, measured 3,670 and 3,692 LUT4 against the limit of 3,654 and was
not simulated or taken.

## Size and speed of the frame lock alone

The unit-size limit is 3,654 LUT4 (a tenth above 3,322) and 1,012 FF. Yosys's mapping
moved by up to 50 LUT4 between forms proven equivalent, so each form was measured by the
release's own per-part synthesis:

| Form | LUT4 | FF | sg7 alone, seeds 1-4 (MHz, 87 target) |
| --- | --- | --- | --- |
| release 1.5 | 3,561 | 1,001 | 90.48, 93.86, 90.98, 87.14 |
| 23438d4 | 3,710 | 1,002 | 90.92, 90.56, 88.90, 90.47 |
| range check for the count instead of an early compare | 3,637 | 1,003 | 93.55, 89.44, 90.56, 93.82 |
| line-based rules, first form (size before two one-clock guards) | 3,618 | 1,001 | 87.85, 82.71, 85.90, 89.27 |
| + offset step in the last mux | 3,670 | 1,001 | 88.82, 87.71, 89.72, 90.98 |
| + narrow far and line-period compares | 3,642 | 1,001 | 86.49, 88.87, 89.83, 86.99 |
| + refusal not gated by take_step | 3,658 | 1,001 | 92.59, 89.68, 90.09, 88.47 |
| + lag clamp by an 11-bit increment (6fcc940) | 3,632 | 1,001 | 90.83, 93.27, 92.39, 87.15 |

The critical paths of the failing forms were the line end into the slew step and the
offset adder (mended by taking the step in the last mux), the relearn shift into the
offset adder, and the line end into the refusal through take_step. Each rewrite of the
offset, compare and clamp logic was proven equivalent to the form before it with
yosys equiv_make, equiv_simple and equiv_induct (equiv_status -assert); a planted change
of the remainder drop failed the same proof with 21 unproven cells. The sample_error
register went (21 flops), because the detector holds its error for twelve clocks.

## Figures

| Item | Release 1.5 | Release 1.6 |
| --- | --- | --- |
| Packed, seed 2, speed grade 7 | 49,073 LUT4, 31,311 FF | 49,443 LUT4 (59.1%), 31,311 FF, 146 DP16KD, 8 MULT18X18D |
| Synthesis | 31,465 LUT4, 6,475 CCU2C, 31,471 FF | 31,783 LUT4, 6,468 CCU2C, 31,471 FF |
| Speed grade 7, seed 2: worst link / pixel / register | 111.5 / 75.1, 83.7 / 67.3 MHz | 115.6 / 78.0, 85.0 / 66.4 MHz |
| Speed grade 7, all four seeds | pass | pass; worst link 108.6 (seed 1), pixel 75.9 (seed 4), register 65.7 MHz (seed 1) |
| Speed grade 8, all four seeds | pass | pass; seed 2 link 130.7, pixel 90.9 and 97.2, register 74.5 MHz |
| Link path alone (141) | 167.7 | 167.7 MHz |
| Register domain alone (67) | 82.3 | 81.2 MHz |
| Frame lock alone (87) | 93.86 | 93.27 MHz |
| Line selector alone (87) | 88.18 | 88.18 MHz |
| Unit sizes (a tenth at most) | 50 pass; frame lock +7.2% LUT4, +8.8% FF | 50 pass; frame lock +9.3% LUT4, +8.8% FF; image +2.0% LUT4 |
| Crossings | 11,068, 419 chains, image 1.8e22 y | 11,068, 419 chains, each at least 1.3e10 y, image 2e22 y |
| Bitstream | 1,408,588 B | 1,411,599 B, sha256 90e6b9490e3fc8a860c9cd4f3cd1c255cae2461496f3b9f7de5896596e6bc33a |
| Coverage | 98.5%, 2,158 of 2,190 | 98.6%, 2,198 of 2,229 lines, 54 scenarios |
| Four-state runs | 180, 196 | 180, 196 checks |
| Netlist smoke (crc_a) | pass | pass, 33 min (beside the release) |
| Slot-protocol models | 8,281 and 24,023,273 states | the same |

Every long run passed: xga_disturbed 111 min, xga_log_load8 87 min, xga_log_load 56 min,
xga_steady 46 min, bitmap_tall 22 min, tall_lock 17 min (wall times beside the other
stages). Their per-display figures were not copied into this record. Place and route took
18 to 21 min per seed at speed grade 7 and 17 to 22 min at speed grade 8.

Placement of seed 2 by unit: runs/img/release-1.6-seed2-units.png.

From build/pnr/check_seed2.txt (speed grade 7, seed 2):

    PASS  setup
    PASS  hold
    $glbnet$link_clk[1]$TRELLIS_IO_IN                       115.57      106.26      0.76
    $glbnet$osc_clk$TRELLIS_IO_IN                            66.43       50.00      4.95
    $glbnet$pix_clk[0]                                       77.97       65.01      2.56
    $glbnet$pix_clk[2]                                       85.01       65.01      3.62
    LUT4               49443      83640  59.1%

From build/ooc/frame_lock/check.txt and the unit-size log:

    clk                                                      93.27       87.00      0.77
    pass  kind frame lock         14,528/13,288 +9.3%    4,004/3,680 +8.8%

From the crossing check:

    PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 419 chains, each at least 1.3e+10 years, the image 2e+22 years against 3e+07 years.

CI on a clean clone of 2e2dbf4 (the release commit plus the two listed-miss scenarios)
with an empty HOME: "261 passed, 2 failed", every step passing, the two failures being
late_last_line_refused and late_line_refused_without_reference as listed; 20 min 17 s,
scenarios 1,198 s (54 passed, 2 known misses), unit benches 269 s.

Not run: the new scenarios under --stub, the XGA long runs with late records, a
top-level scenario at XGA for the last-line cases (the review's bench probes at XGA only).
