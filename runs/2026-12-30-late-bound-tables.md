# The late bound of release 1.7 as two tables

## Fault

With the bound of c240494, 8 (H_TOTAL / 8 - H_ACTIVE / 8 + H_ACTIVE / 64 - 1) pixel
clocks (192 at H_ACTIVE 64 and H_TOTAL 256, where the ADVB profile's latest record is
168), a move of both sources between the two figures showed its first moved line at the
old phase while LOCKED whenever nothing else confirmed the move before the line was due.

New scenario late_step_near_bound: late_step_lost_record with steps of 181, 184, 186 and
188 pixel clocks, copy B 3.3 to 3.7 T ahead of A and taken out, half 1 of line 1 of the
moved frame lost on A. On the RTL of c240494 it failed on displays 0 to 2:

    ERROR display 0 frame 10 line 0 ... latency off by -181.5 pixel clocks, polls around it not both LOCKED
    ERROR display 1 frame 11 line 0 ... latency off by -182.0 pixel clocks, polls around it not both LOCKED
    ERROR display 2 frame 12 line 0 ... latency off by -184.0 pixel clocks, polls around it not both LOCKED

## The bound

A record of the profile measures at most its latest figure,
H_TOTAL - (48 + 1.5 H_ACTIVE) x 65 / 106.25, plus the loop's phase error (about 6 pixel
clocks at 300 ppm) and the record path's spread (up to +2), so the bound must lie at least
8 beyond that figure. At H_ACTIVE 64 and H_TOTAL 256 that is 175.85, and a step of 181
measures at least about 178 with sources within 100 ppm, so the bound must be 176 there.

The bound is H_TOTAL - (HIGH[H_ACTIVE / 128] + LOW[(H_ACTIVE / 8) mod 16]), two tables
of sixteen entries that scripts/late_bound.py makes and checks. Over every geometry that
the registers allow (H_ACTIVE a multiple of 8 up to 1024, H_TOTAL above 128 and at most
4095, at least 161 above H_ACTIVE) it lies 8.04 to 9.72 pixel clocks beyond the profile's
figure, 176 at 64/256, 81 at 256/336 and 383 at XGA. The check runs in the flow checks of
CI and fails, each with its own message, on four spoiled copies of the RTL (an entry one
up, an entry one down, the generated block missing, an entry it cannot read).

## The unit's tenth

The frame lock may take 3,654 LUT4 and 1,012 FF and stood at 3,646 and 1,012, so a wider
bound needed FF from elsewhere. The phase detector's serial multiplier now reads bit
12 - n of H_TOTAL from the configuration at step n instead of shifting a 12-bit copy, which
frees 12 FF. A host write of H_TOTAL during the twelve steps of a sample changes only that
sample, while the geometry changes anyway.

Sizes of the unit alone, synthesized as the unit-size check does (display 0 taken from the
elaboration of the whole image):

| Form | LUT4 | FF |
| --- | --- | --- |
| c240494 | 3,646 | 1,012 |
| shift-register multiplier replaced, old bound | 3,657 | 1,000 |
| bound H_TOTAL - H_ACTIVE + ((11 H_ACTIVE / 8 - 331) >> 4), 11 as a product | 3,637 | 1,011, and a third MULT18X18D |
| the same with 11 as shifts and adds, 18 orders and forms | 3,687 to 3,785 | 1,011 |
| two tables, 36 forms (multiplier read by index or by a loop or kept as a shift register, compare signed or unsigned, entries above 1024 zero, linear, saturated or don't-care) | 3,649 to 3,755 | 1,003, or 1,015 with the shift register kept |
| taken: two tables, multiplier read by a loop, signed compare, linear entries | 3,649 | 1,003 |
| the taken form with the multiplier's loop placed after the adder's assignment | 3,682 | 1,003 |

The product form was dropped because it adds a multiplier to the unit. The last two rows
differ only in the order of two statements, so the unit's figure moves by tens of LUT4
with any edit, and the check of the unit sizes in each release is what holds it.

## Results on the RTL of 9f0048f, outside a release

| Check | Result |
| --- | --- |
| late_step_near_bound | passes; under --break a check fails |
| all top-level scenarios | 58 passed, 1 failed: the listed display 0 of late_line_refused_without_reference (its line lies 200 pixel clocks late at H_TOTAL 336, beyond the bound of 81) |
| frame-lock bench | 378 passed, 14 listed misses (held rate) |
| display unit benches, lint, flow checks | pass |
| frame lock alone, speed grade 7, 87 MHz | seeds 1 to 4: 87.76, 91.14, 96.60, 87.89 MHz |

Not run: the XGA long runs with a move near the bound, and a proof that the tables give
the bound that the check computes beyond the synthesized behaviour of the RTL; the
scenarios simulate the RTL at H_ACTIVE 64 and H_TOTAL 256 only.
