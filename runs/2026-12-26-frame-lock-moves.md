# Frame lock: reference moves, handover and held rate

The long run xga_disturbed on df9ab6d failed only its held-length check on
the two displays with drifting sources, and three review findings on the
frame lock (FL-7 to FL-9) were open. This record covers the fixes in commit
b4ecab1 and a second review of those fixes (FL-12 to FL-16).

## Held rate under drift (FL-11, FL-12, FL-13)

With a source drifting by 1 ppm per ms the loop carries a steady share of
the rate in its proportional part, and HOLDOVER held the integrator alone.
The testbench compared the held frames with the mean of the last four
locked frames, which lag a drifting source by one and a half frames (about
27 pixel clocks at XGA). Neither the design nor that reference was right.

We now keep a running mean of the proportional part over about 256 lines and
add it into the integrator on entry to HOLDOVER, and the testbench judges a
held frame against the source frame at the loss (V_TOTAL source line periods
at the end of the last line on either copy). A review of the first version
found that the mean outlived its lock (FL-12) and that a loop pulling out a
small reference move left both the integrator and the mean off the source
rate for about a frame (FL-13, up to 62 pixel clocks on the older RTL). The
mean now starts at each entry to SLEW and takes only settled lines, and a
move within the move limit is stepped in the next first blanking line.

Held frames against the source frame at the loss, frame lock alone at XGA
(bench of the frame lock alone, not committed, and the committed unit cases):

| Case | df9ab6d | b4ecab1 |
| --- | --- | --- |
| +250 ppm, +1 ppm/ms, loss 300 lines into LOCKED | +1.9 | -0.1 |
| -250 ppm, -1 ppm/ms, loss 500 lines into LOCKED | -1.4 to -2.4 | -0.4 to +0.6 |
| -300 ppm steady | 0.0 | 0.0 |
| drift reversed at the return, loss 20 lines after LOCKED | -2 to -3 | -1.1 |
| 8 pixel clock move, loss 50 lines later | -10 (unit case) | 0.0 |
| 16 pixel clock move, loss 50 lines later | -62 | 0.0 (leaves LOCKED) |
| loss in SLEW with nothing left to slew, 1 ppm/ms | +1.8 to +2.8 | -0.1 to -0.9 |
| loss 100 lines after a reseed at 300 ppm, step still due | not run | +3.0 |

The last row is a listed known issue. In SLEW the integrator runs at four
times KI and follows the bias of an offset seeded from one integer sample.

## Move limit, handover and remainder (FL-7, FL-8, FL-9, FL-14, FL-15)

The committed unit testbench of the frame lock gained eight groups of
checks, written from the specification. On the RTL of 9f8446b it ended 115
passed and 22 failed, one of them the existing record check, which now
expects the lock-state record a clock after the state. On b4ecab1 it ends 137
passed, 0 failed.

| Check | df9ab6d | b4ecab1 |
| --- | --- | --- |
| handover, lines shown LOCKED beyond +-16 against B | 10 lines, worst 5,375 | 0 |
| handover with B's record in the detector's busy time | 16 lines, worst 5,370 | 0 |
| move of 30 pixel clocks, lines beyond +-16 | 40 lines, worst 29 | 0 |
| move of 16 pixel clocks at -300 ppm, lines beyond +-16 | 7 lines, worst 18 | 0 |
| one-clock remainder at 350 ppm, frames to LOCKED (B earlier / later) | 2 / 1 | 1 / 1 |

## Timing of the frame lock alone

The first version of these fixes put the handover judgement and the settling
test in front of the state register and the lock-state record, 80.4 MHz at
speed grade 7. The settling test is now registered, the record follows the
state register a clock later, and the restart and the offset hold no longer
pass through the state decision or an adder.

| Out of context, target 87 MHz | Speed grade 8 | Speed grade 7 |
| --- | --- | --- |
| df9ab6d | 95.9 MHz | 83.7 MHz |
| first version | 92.7 MHz | 78.2 MHz |
| b4ecab1 | 99.4 MHz | 87.4 MHz |

## Short suite

33 of 33 scenarios pass on b4ecab1, holdover included. Its earlier miss came
from the testbench's reference, which needed a whole LOCKED frame between
two polls. The display at -300 ppm locked at the start of frame 6 and the
polls bracketed no whole frame before the loss in frame 8. Against the
source frame its held frames lie within 0.8 pixel clocks. Under --break the
held-length check of holdover and both_lost_in_slew fails as it must, with a
3 pixel clock shift.
