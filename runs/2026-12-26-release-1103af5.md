# Release runs on commit 1103af5

Every run below used a clean export of 1103af5 (`git archive`) with an empty
build folder: `make seeds`, `make pnr SPEED=7` for seeds 1 to 4, `make
crossings placement pack floorplan SEED=2`, `make ooc UNIT=frame_lock` at
both speed grades, `make netlist-smoke` and `make coverage`. The RTL differs
from b4ecab1 only in the frame lock (runs/2026-12-26-held-rate-hunting.md).
The long runs ran on 1823388, whose behaviour 1103af5 keeps, and are in
runs/2026-12-26-full-xga.md.

## Place and route, speed grade 8

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| link_clk[0] to [7] (106.25), worst | 126.6 (link 3) | 131.2 (link 1) | 134.6 (link 6) | 131.7 (link 6) |
| register clock (50) | 82.3 | 79.7 | 82.8 | 75.4 |
| pix_clk left / right (65) | 85.3 / 91.7 | 92.6 / 90.5 | 90.5 / 86.1 | 91.3 / 89.0 |
| router time | 2,067 s | 400 s | 391 s | 467 s |

Seeds 2, 3 and 4 meet every clock, setup and hold, with the heap placer.
2,067 sEXT

    LUT4               45771      83640  54.7%
    FF                 29963      83640  35.8%
    DP16KD               146        208  70.2%
    MULT18X18D             8        156   5.1%
    IO                   215        365  58.9%

Against b4ecab1 the image grew by 334 LUT4 and 296 FF, all in the four frame
locks: the owed part of a clock carried into the detector, the constant and
result of the detector in eighths, and the count of unsampled lines.

## Speed grade 7

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| link clocks, worst | 106.28 (link 3) | 109.4 (link 3) | 107.8 (link 1) | 118.4 (link 3) |
| register clock | 68.3 | 70.1 | 66.1 | 70.3 |
| pix_clk left / right | 78.5 / 80.2 | 80.9 / 78.8 | 75.9 / 78.0 | 77.7 / 82.3 |
| router time | 522 s | 390 s | 414 s | 436 s |

All four seeds meet every clock at speed grade 7:

    check_pnr: committed seed 2 passes, 3 of 3 other seeds pass

Seed 1 meets link clock 3 with no slack to spare (106.28 MHz against 106.26),
on the path from the deframer's payload state through the line store's
record FIFO write enable, 9.41 ns of which 7.00 ns is routing: the placer
spread that logic over rows 19 to 47 of columns 111 to 115.

    clk-to-q  0.46  0.46 Source g_link[3].u_path.u_deframer.pay_now_TRELLIS_FF_DI_Q_LUT4_A_Z_TRELLIS_FF_CE.Q
     routing  1.49  2.77 Net g_link[3].u_path.u_deframer.pay_now_TRELLIS_FF_DI_Q[3] (113,41) -> (112,19)
     routing  1.66  5.95 Net ...PFUMX_ALUT_Z[2] (111,19) -> (112,41)
     routing  1.32  8.12 Net g_link[3].u_path.u_line_store.fifo_write_LUT4_Z_D[1] (112,41) -> (115,47)
       setup  0.33  9.41 Source g_link[3].u_path.u_line_store.u_records.mem.0.7$DPRAM_COMB3.WRE

The speed-grade-7 result therefore still rests on placement: the margins of
the four seeds are 0.00, 0.27, 0.13 and 0.97 ns.

## Frame lock alone

`make ooc UNIT=frame_lock OOC_FREQ=87`: 99.7 MHz at speed grade 8 and
91.1 MHz at speed grade 7, 3,304 LUT4. On 1823388, where the owed part of a
clock was added after the detector, the unit reached 81.1 MHz at speed grade
7, its critical path running from the error register through that three-term
adder into the gate compare; 1103af5 moves the addition into the detector's
constant while the multiplier runs.

## Crossings, placement and bitstream

On seed 2:

    PASS  crossings: 4172 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 323 chains, each at least 9.7e+09 years, the image 1e+23 years against 3e+07 years.
    The nextpnr report's worst path for each of its 36 clock pairs agrees with the SDF within 10 ps.

The sync placement hook put all 324 chains in one tile on every seed that
routed, at both speed grades:

    sync placement: 324 chains, 173 moved, 324 in one tile, 0 in adjacent tiles, 0 farther apart
    sync placement: 324 chains routed inside their tile, longest 0.56 ns

The bitstream packs with ecppack from seed 2 (1,373,640 bytes, compressed).
The unit picture of seed 2 is img/release5-seed2-units.png. The floorplan
and I/O timing tables were generated from the same run; the documents keep
the tables of b4ecab1, seed 2, which they name.

## Simulation

| Run | Result |
| --- | --- |
| Short scenarios | 33 of 33 pass, logs identical to those of 1823388 |
| Frame-lock unit testbench | 147 passed, log identical to that of 1823388 |
| Netlist smoke test (crc_a on the Yosys netlist, zero-delay) | pass, synthesis 225 s, build 1,036 s, run 1,062 s on a loaded machine |
| Line coverage of the 33 scenarios | 98.0%, 2,021 of 2,062 RTL lines (frame_lock 412 of 424, event_log 176 of 188) |

The slot protocol did not change, so the Murphi models were not run again.
The full-length four-state start-up run was not repeated; it passed on
b4ecab1, and CI runs its short form on every commit.

    coverage: 33 scenarios wrote coverage
    coverage: RTL lines 2021 of 2062, 98.0% (limit 90%)
    crc_a (normal): pass (1062 s)
