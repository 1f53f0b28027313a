# Foreign SEQ_ID header between the two halves of a line

A container header of the current count with another SEQ_ID, sent between
half 0 and half 1 of a line, was counted as foreign but still cost the line.
The deframer passed every header on at word 11, the end of the header, and
the count that the SEQ_ID check of a container header needs is payload word 0
(words 12 and 13). The writer saw a container header, abandoned the open line
as bad and skipped the half 1 that followed.

## Cases

Five cases were added to the link-check bench (`tests/unit/linkcheck`), each
followed by a good container as the other cases are.

| Case | Frame under test | Expected |
| --- | --- | --- |
| 68 | header with another SEQ_ID between the halves of line 3 | foreign 0x40, line 3 complete, no bad line |
| 69 | the same between the halves of the last line | foreign 0x40, every line complete |
| 70 | the same with a bad CRC, between the halves of line 5 | one CRC error, line 5 complete |
| 71 | header of the known SEQ_ID between the halves of line 5 | line 5 abandoned, one bad line, one gap |
| 72 | a whole container again with the last count and a new SEQ_ID | 25 foreign frames, no line, next count shown |

On 85be6ad with the new bench, cases 68 to 70 fail and 71 and 72 pass, in both
simulators:

    FAIL 1713611000 container header of the same count with another SEQ_ID between the halves of line 3: 23 complete records, expected 24
    FAIL 1713611000 container header of the same count with another SEQ_ID between the halves of line 3: complete record 3 has count 140 line 4, expected count 140 line 3
    FAIL 1713611000 container header of the same count with another SEQ_ID between the halves of line 3: counter bad lines is 1, expected 0
    linkcheck verilator: 1198 passed, 12 failed
    linkcheck icarus: 1191 passed, 12 failed

Cases 71 and 72 were seen to fail on planted copies of the fixed deframer.
Holding back every container header fails case 71 ("24 complete records,
expected 23", "counter bad lines is 0, expected 1"), and a SEQ_ID check on
container headers only fails case 72 ("1 foreign pulses, expected 25", "24
complete records, expected 12").

## Fix

The deframer now decides a container header at word 13, where the SEQ_ID
verdict against the count already exists, and holds it back when that verdict
fails. Line frames are still decided at word 11. The writer sees nothing of
the foreign header, so the line stays in WAIT1 and half 1 completes it. A
container header that fails only its geometry still abandons an open line,
because that check needs the whole payload.

A container header's `hdr_valid` now comes two link clocks later. The link
receiver bench checked its header latency on the container header, so it now
expects 4 clocks there and checks the 2 clocks, the capture latency of 9 and
the frame-end latency of 3 on a tracked XGA line frame as well. On 85be6ad
that bench fails with "container header latency 2 cycles, expected 4".

A source that restarts with the last count and a new SEQ_ID still loses one
container (case 72). The specification, section Header checks, now says why
we accept that and why the fix that would adopt the new SEQ_ID is not made.

## Results

| Check | 85be6ad | Fixed |
| --- | --- | --- |
| linkcheck, Verilator | 1198 passed, 12 failed | 1207 passed, 0 failed |
| linkcheck, Icarus | 1191 passed, 12 failed | 1200 passed, 0 failed |
| tb_link_rx, both simulators | 551 passed, 1 failed | 552 passed, 0 failed |
| link path alone, link clock, seed 2, speed grade 7 | 167.22 MHz | 160.62 MHz (141) |
| link path alone, LUT4 and FF after packing | 2,075 and 1,587 | 2,027 and 1,587 |
| deframer LUT4 (release 1.0: 705 to 737) | 716 to 721 | 717 to 739 |
| deframer FF (release 1.0: 556) | 562 | 562 |
| flattened image LUT4 | 43,494 | 43,492 |

The Fmax figures come from `make ooc UNIT=link_path OOC_FREQ=141 SPEED=7` with
the release's clock script and targets (link 141, pixel 87, register 67 MHz),
which passes 6 of 6 checks on both trees. The worst link path now runs
inside the deframer into the enable of `hdr_seq_cnt` (6.23 ns, five LUT
levels and 4.73 ns of routing), where it was the decode table's block RAM
into its fabric register (5.98 ns). The pixel clock of the same runs reached
111.30 and 105.10 MHz against 87, with no pixel-side RTL changed. `make unit-sizes` passes 50 units on both trees. The largest
deframer growth is +4.8% LUT4 (739 against 705), and the limit is 775.

On the fixed tree, tb_link_monitor passes 22 checks in both simulators, the
slot bench passes 14 checks, the lint is clean, and the scenarios
foreign_frames, foreign_seq_id, count_restart, dr2, dr3, crc_a, crc_b and
stopped_clock pass (8 passed, 0 failed, `-j 3`).

## Not run

The plain `make ooc UNIT=link_path OOC_FREQ=141 SPEED=7` holds the pixel clock
to 141 MHz too and fails it on both trees (111.30 MHz before, 105.10 MHz
after). The link clock figures are those above. The other scenarios, the full
image's place and route, coverage and the long runs were not run. The
top-level testbench cannot place a container header between the halves of a
line, so this case has no scenario.
