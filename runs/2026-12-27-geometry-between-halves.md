# Container header that fails its geometry between the two halves of a line

A container header of the current count and SEQ_ID whose word 15 or length is
wrong, sent between half 0 and half 1 of a line, still cost the line. The
deframer passed a container header on at word 13, once its SEQ_ID was judged,
and the geometry and CRC of the frame are only known at its end. The writer
saw the header, abandoned the open line as bad and skipped the half 1 that
followed. Scenario geometry_between_halves_lost showed the cost: the line
arrived intact on the copy with the header alone, and the panel showed the
fail pattern.

## Fix

The deframer now raises `hdr_valid` for a container header on the frame-end
pulse that drives `cont_valid`, from the same `frame_accepted` term, so only a
container header with a good CRC that passes every check reaches the writer.
Line frames are still passed on at word 11, and `hdr_sof_i` is now set at word
11 for both kinds of frame. The writer takes the header and its own frame end
in one clock. It acts on the header alone, which moves it to SKIP and ends an
open line as bad, and the frame end of a container header frame has nothing
else to close. A foreign or bad-CRC container header is now invisible to the
writer, so a line in WAIT1 stays there and half 1 completes it. The link
counters, FOREIGN_LAST and the type 7 records count that header as before
(foreign or CRC error), and only the bad line and the good line change.

The writer's inputs still come straight from flops, so its timing is
unchanged. The link path got smaller, because the word 11 or 13 choice of the
header decision is gone.

## Benches

The link receiver bench now expects a container header with its frame end
(51 clocks after word 11 of the 88-byte frame, against 4 before) and no
container header at all from a frame with a bad CRC. The link-check bench
checks the early header sum on line frames only, and has three new cases.

| Case | Frame under test | Expected |
| --- | --- | --- |
| 73 | header with a wrong word 15 between the halves of line 5 | foreign 0x80, line 5 complete, no bad line |
| 74 | header of 92 bytes between the halves of line 5 | foreign 0x80, line 5 complete, no bad line |
| 75 | header with a bad CRC between the halves of line 5 | one CRC error, line 5 complete, no bad line |

Case 71, a good header of the known SEQ_ID between the halves, still
abandons the line. On the old deframer, with the new bench, cases 73 to 75
fail:

    FAIL 1841471000 container header word 15 between the halves of line 5: complete record 5 has count 149 line 6, expected count 149 line 5
    FAIL 1841471000 container header word 15 between the halves of line 5: counter bad lines is 1, expected 0
    linkcheck verilator: 1249 passed, 12 failed

The link receiver bench fails on the old deframer with "container header
latency 4 cycles, expected 51" and "container header passed on 1".

The top-level testbench no longer takes a line with a kind 12 header as a
bad line of its link. On the old deframer, with the new testbench, both
geometry scenarios fail:

    geometry_between_halves: ERROR link 5 snapshot 10: good lines is 263, expected 264
    geometry_between_halves_lost: ERROR display 0 frame 8 line 5 at 2609761633000, reference copy A: fail pattern shown for a line intact on      copy A

## Results

| Check | Old deframer | Fixed |
| --- | --- | --- |
| linkcheck, Verilator | 1249 passed, 12 failed | 1258 passed, 0 failed |
| linkcheck, Icarus | 1240 passed, 12 failed | 1249 passed, 0 failed |
| tb_link_rx, both simulators | 550 passed, 2 failed | 549 passed, 0 failed |
| geometry_between_halves | fail | pass |
| geometry_between_halves_lost | fail (listed miss) | pass |
| link path alone, link clock, seed 2, speed grade 7 | 154.63 MHz | 165.48 MHz (141) |
| link path alone, LUT4 and FF after packing | 2,158 and 1,609 | 2,115 and 1,609 |

The Fmax figures come from `make ooc UNIT=link_path OOC_FREQ=141 SPEED=7` with
the release's clock script and targets (link 141, pixel 87, register 67 MHz),
which passes 6 of 6 checks on both trees. The pixel clock of the same runs
reached 113.88 and 110.36 MHz against 87, with no pixel-side RTL changed.
Without the clock script the pixel clock is held to 141 MHz and fails on both
trees. Both trees were copies of 261eb5c, before the handshake merge. The
release run of release 1.3 (fd9e4cb, with the merge) placed the link path
alone at 157.90 MHz, so the gain over release 1.2 in the release is 3.3 MHz.

`make unit-sizes` passes 50 units on the fixed tree. The deframers take 703
to 760 LUT4 against release 1.0's 705 to 737, the largest growth is +4.0%
(760 against 731), and the flattened image has 43,848 LUT4. The sizes were
not run on the old deframer for this change.

On the fixed tree, tb_link_monitor passes 22 checks in both simulators, all
seven unit benches pass (`scripts/run_unit_tests.sh`, "unit: 7 passed, 0
failed"), the lint is clean, and the scenarios seq_id_between_halves,
geometry_between_halves, geometry_between_halves_lost, foreign_seq_id,
foreign_frames, crc_a and crc_b pass (7 passed, 0 failed, `-j 3`), as do
count_restart, dr2, dr3 and stopped_clock (4 passed, 0 failed, `-j 2`).
The other 31 scenarios of that tree pass too (31 passed, 0 failed,
`-j 4`), so all 42 of its scenarios passed, in three runs. The tree had
neither the pause scenarios nor first_lag_window. All 45 scenarios passed
together with this change in CI on a7598ed ("45 passed, 0 failed").

## Not run

The full image's place and route, coverage, the netlist smoke test and the
long runs were not run for this change alone. The release run of release 1.3
ran them all with it.
