# Far-sample rules of release 1.7: confirmed holds, the late bound and the line end

Release 1.6 held and refused the line of every counting far sample until a
near sample of that line or a later one arrived. Four faults were seen at the
top-level ports on the RTL of 6fcc940, all at H_ACTIVE 64 and H_TOTAL 256:

1. a record 20 to 110 pixel clocks late on the last active line with one copy
   admitted showed the fail pattern while LOCKED;
2. the same on the reference with both copies admitted, when the other copy's
   on-time record of that line came first;
3. a late record on a copy about 4 T behind an absent reference whose next
   record was lost;
4. a lone move of the later copy while the reference lost three records in a
   row ended LOCKED and failed about 64 intact lines.

In cases 1 to 3 nothing that arrives before the line is due tells a late
record from a move of both sources, and the line arrived intact, so it must
be shown. In case 4 the later copy's far samples counted once the
reference's last near line was two behind, although the reference's next
record came before any of the lines was due.

## Fix

A far sample still holds its line and the two after it, but the hold refuses
a line only when the move is confirmed before the line is due: by the sample
itself lying later than any record of the ADVB profile can be, or by a far
sample of either copy of the same line or a later one. A near sample of the
same or a later line ends the hold as before. The one-sample exit for a
sample more than a line period late is gone, because the hold now refuses
that line. A far sample of the other copy while the reference's last sample
was near holds and confirms but does not count towards leaving LOCKED, and
is kept from the filter; it counts once the reference's last near line is
three lines past due, an age taken only in the display's active lines.

The profile puts both frames of a line within its period, and with six IDLE
words between them they take at least 48 + 1.5 H_ACTIVE link clocks, so no
record can be later than H_TOTAL - 29.4 - 0.918 H_ACTIVE pixel clocks. The
frame lock takes 8 (H_TOTAL / 8 - H_ACTIVE / 8 + H_ACTIVE / 64 - 1), which
lies 9.8 to 65 pixel clocks beyond that figure over every allowed geometry
(192 against 168 at H_ACTIVE 64 and H_TOTAL 256, 440 against 375 at XGA).

## Tests

| Scenario or bench | caa29e3 (release 1.6) | release 1.7 RTL |
| --- | --- | --- |
| late_last_line_refused | fails (displays 0 and 3) | passes |
| late_line_refused_without_reference | fails (displays 0 and 1) | display 0 fails, listed; its line ends 130 pixel clocks past its line period, outside the profile |
| later_copy_move_three_lost (new) | fails, 311 errors, SLEW on all four displays | passes |
| later_copy_move_first_lost (new) | fails, 40 errors (28 on display 0, 12 on display 1) | passes |
| near_line_step, late_step_lost_record, later_copy_move_lost, late_step, later_copy_move, phase_step | pass | pass |
| frame-lock unit bench | 376 passed, 14 listed | 378 passed, 14 listed (the line-end check in each half) |

later_copy_move_three_lost was written from the fault description by a
helper that did not write the RTL; on caa29e3 its four displays left LOCKED
3.43 to 3.90 ms into the run and failed 48 to 96 lines each. Its break mode
passes only with a failed check, and a copy without the moves passes and
fails 12 checks under the break. later_copy_move_first_lost comes from a probe
of the review round.

## The bound and the unit's tenth

The frame lock may take 3,654 LUT4 and 1,012 FF, a tenth above release 1.0,
and stood at 3,632 and 1,001. Bounds that follow the profile's figure more
closely were synthesized in sixteen forms by the release's per-part
synthesis. Yosys moved the unit by up to 270 LUT4 between forms that differ
in one adder, mostly in LUT4 and PFUMX outside the bound.

| Form of the bound | Margin over the profile | LUT4 | FF |
| --- | --- | --- | --- |
| H_TOTAL - 7/8 H_ACTIVE - 17, 12-bit register | 12 to 56 | 3,652 | 1,014 |
| units of 8, 7/8 H_ACTIVE, combinational | 2 to 57 | 3,712 | 1,002 |
| units of 8, 7/8 H_ACTIVE, registered (taken) | 9.8 to 65 | 3,623 | 1,011 |
| four-term H - H/16 - H/64, 12-bit registered | 8.7 to 21.1 | 3,876 | 1,011 |
| same, blanking registered, far limit combinational | 8.7 to 21.1 | 3,661 | 1,007 |
| same, share of H_ACTIVE registered (7 FF) | 8.7 to 21.1 | 3,662 | 1,011 |
| same, share in eighths registered (4 FF), far limit combinational | 8.7 to 21.1 | 3,660 | 1,008 |
| same, share in eighths combinational | 8.7 to 21.1 | 3,729 | 1,011 |
| same in a submodule of its own | 8.7 to 21.1 | 3,688 | 1,011 |
| nine further orders and roundings of the same terms | 2.5 to 28.8 | 3,648 to 3,764 | 1,011 |

The one form under the LUT limit among them (3,648) leaves 2.5 pixel clocks
of margin, within the loop's phase error, so it would refuse records that the
profile allows. The taken form is the cheap one, and moves between the
profile's figure and the bound stand in known issue 13 of the README.

## The frame lock alone at 87 MHz

With the review's fixes the unit placed alone at speed grade 7 and 87 MHz
missed on three of four seeds:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| caa29e3 (release 1.6 record) | 90.83 | 93.27 | 92.39 | 87.15 |
| first form (bound constant -2) | 92.73 | 87.67 | 87.77 | 86.95 |
| first form (bound constant -1) | 92.70 | 88.25 | 91.72 | 90.04 |
| with the review's fixes | 81.45 | 86.73 | 91.73 | 86.20 |
| line end taken a clock ahead (taken) | 88.87 | 92.38 | 89.44 | 88.86 |

Seed 1 failed on the line end: the 13-bit compare of pixel against
pixel_last started a path through take_step into the sample gating (12.28 ns
against 11.49). Seeds 2 and 4 failed on the relearn shift into the offset, as
in earlier releases. The line end is now a register, set where the next pixel
equals pixel_last. Every line starts below pixel_last and counts up to it, so
the equality holds wherever the compare did, given the geometry limits. The
top-level testbench and the frame-lock bench compare it with stall == 0 &&
pixel >= pixel_last in every clock; with a planted fault (the register set
one pixel early) the bench counted 437,536 and 406,155 mismatches in its two
halves, and the top-level scenario crc_a failed with 555 mismatching clocks on each display. Written as pixel + 1 >=
pixel_last the register took 3,718 LUT4, and as pixel >= pixel_last - 1
3,681, so the equality form (3,646 LUT4, 1,012 FF) is taken. The worst path
is now the filtered error into the state decision on seeds 1 and 4.

## Not done

Moves between the profile's latest record and the bound, a line late on both
copies, and the cases of five or more lost records stand in known issue 13.
A probe of the review with steps of 175 to 190 pixel clocks and line 1 lost
showed line 0 at the old phase, 174 to 190 pixel clocks early, on the RTL
before the review's fixes, which did not change the bound; it was not added
to the tests, because its expectations of a failed-line record did not match
on either RTL.
