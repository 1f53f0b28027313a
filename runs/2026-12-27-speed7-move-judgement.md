# Speed grade 7: the move judgement off the selector

Release 1.0 (dd32ed2) missed the pixel clock at speed grade 7 on every seed
(62.7 to 64.7 MHz against 65). The worst path ran from the frame lock's lag
sample and filter through three carry chains (the filter plus the old lag, plus
the new sample, then the two bound compares) to `leave_now`, then through
`video_ok` to the selector's line decision, whose enables fan out to the
failed-line bitmap, the statistics and the pixel pipeline. Out of context the
frame lock reached 81.3 MHz against 87 on the same three chains, ending at
`leave_q`.

Two changes, both in the working tree on top of 1c08dd1:

- Frame lock. The part of the move that depends on the new sample (eight times
  the sample when it comes from the known copy) is taken off the two move
  bounds in the clock before the lag, from the sample's value ahead of its
  register and the next value of `lag_known`, which is now formed in one
  combinational block. The clock of the lag keeps one adder (filter plus or
  minus the old lag) and the two compares. The judgement is the same in every
  clock in which the lock window does not change (a window written by the
  host reaches the bounds a pixel clock later), so the frame-lock bench log is
  identical to that of ef6a0cc apart from its wall time (267 passed, 8
  failed, the 8 listed known misses).
- Selector. The line decision moves to the clock after the DE rise, from
  registers that hold `video_ok`, the preparation result, the copy and the
  line number at the DE rise. The decision enters the pixel pipeline at its
  first two stages, so the words and the latency are unchanged. The found slot
  is held busy from the DE rise, and a refused line releases it a clock later.
  A failed line decided in a clock that closes the bitmap window now opens a
  new window rather than setting a bit in the closing one.

A new selector bench case (`video_ok_clock`) drops `video_ok` for one clock at
the DE rise of line 80 of a frame, a clock after the DE rise of line 81 and a
clock before that of line 82: only line 80 must fail. It passes on the new RTL
and on dd32ed2's selector (19 of 19), and fails on a copy whose decision reads
`video_ok` in the decision clock instead of its register ("line refused in the
clock of its DE rise was shown").

## Results

Units alone, speed grade 7, target 87 MHz (the RTL of commit
5684333; the line selector on the same frame lock):

| Unit | Seed | dd32ed2 | now |
| --- | --- | --- | --- |
| frame lock | 2 | 81.31 MHz | 87.10 MHz |
| frame lock | 1 | | 88.50 MHz |
| line selector | 2 | | 88.18 MHz |

The frame lock now has two paths near its limit: the lag filter on seed 1
(lag sample through the error, the rounded step and the eighths to
`lag_diff`, 11.30 ns, 4.74 ns of it logic) and the loop error into the
gated loop input on seed 2 (11.48 ns, 3.66 ns logic). An earlier form that
registered the two bounds from the configuration reached 88.32 and 89.04 MHz.
Its size alone is 2,077 LUT4, 741 CCU2C and 966 FF against 1,889, 741 and 920
on dd32ed2. A stage more in the lag filter would take about 50 flops, which
the tenth that a unit may grow does not leave.

Full image at speed grade 7, heap placer, same synthesis (47,936 LUT4 after
packing), on the RTL of commit 5684333:

| Clock | seed 1 dd32ed2 | seed 1 now | seed 2 dd32ed2 | seed 2 now |
| --- | --- | --- | --- | --- |
| pixel (pix_clk[2]) | 63.90 | 80.69 | 64.65 | 80.59 |
| pixel (pix_clk[0]) | 69.09 | 75.79 | 67.75 | 77.62 |
| worst link clock | 112.61 | 103.38 (link 1, FAIL) | 105.83 (link 3, FAIL) | 106.94 (link 1) |
| register clock | 66.97 | 67.59 | 66.08 | 69.68 |

Seed 2 passes every clock at speed grade 7 with hold ("check_pnr: 6 of 6
checks passed"), seed 1 fails link clock 1. The pixel clocks' worst paths are
now inside the frame lock's loop (`offset_next`, `loop_error`, 12.39 ns on
seed 1). The link clocks' worst paths are the ones the link-path changes
address:

    seed 1 link_clk[1]: half_pixels -> deframer pay_now -> line_store fifo_write -> records wr_ptr CE
        2.33 ns logic, 7.34 ns routing, 2.01 ns of it from (9,17) to (8,43)
    seed 2 link_clk[0]: decode_rom DOB10 -> capture entry_sym1, 5.05 ns clock to output, 2.88 ns routing
    seed 2 link_clk[1]: line_store records mem WRE, 2.66 ns logic, 6.69 ns routing

Placement of seed 2 by unit: img/speed7-move-judgement-seed2-units.png.

Not run on this state: the full-XGA runs, the four-state runs and seeds 3
and 4.
