# Release 1.0 on commit dd32ed2

`make release` ran on a clean clone of commit dd32ed2 (VERSION "release 1.0")
into an empty build folder, on one machine with 15 cores, 14 stages at once.
It started at 23:58 and ended at 01:41 UTC, 102 min 54 s in all, set by
xga_disturbed. Every
required stage passed. The stages at speed grade 7 are reported only, and
all of them missed, as below.

A first release run on af49472 was stopped after 23 minutes, when the frame
lock alone missed 87 MHz at speed grade 8 (86.4 MHz). Commit dd32ed2 keeps
the lag in eighths in a register of its own, which takes one adder off the
path from the lag registers through the move judgement to leave_now; the
frame-lock bench log is identical to that of af49472, cycle stamps included.

## Tools

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5 -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Project Trellis ecppack Version 1.4-12-ge821bcb
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    Rumur version v2025.02.02-1

## Stages

| Stage | Result | Wall time |
| --- | --- | --- |
| synthesis | pass | 320 s |
| seeds 1 to 4, speed grade 8 | pass, all four | 1,427 to 1,526 s each |
| seeds 1 to 4, speed grade 7 (reported) | fail, all four | 1,444 to 1,905 s each |
| crossing check, seed 2 | pass | 104 s |
| floorplan and I/O timing tables into the documents | pass | 65 s |
| placement pictures, bitstream | pass | 12 s, 4 s |
| link path alone, speed grade 8 | pass | 32 s |
| register domain alone, speed grade 8 | pass | 126 s |
| frame lock alone, speed grade 8 | pass | 57 s |
| frame lock alone, speed grade 7 (reported) | fail | 60 s |
| Murphi models | pass | 123 s |
| four-state start-up run (Icarus) | pass | 963 s |
| netlist smoke test, crc_a zero-delay | pass | 2,004 s |
| xga_steady | pass | 2,606 s |
| xga_disturbed | pass | 6,174 s |
| xga_log_load | pass | 3,297 s |
| bitmap_tall | pass | 1,011 s |
| tall_lock | pass | 941 s |
| coverage | pass | 910 s |

## Place and route

The synthesized image uses 47,318 LUT4 (56.6%), 30,367 FF, 146 DP16KD
(70.2%), 8 MULT18X18D and 215 I/O on seed 2, against 45,771 LUT4 and 29,963
FF on 1103af5. `check_pnr` passed every check on all four seeds at speed
grade 8, setup and hold of every clock among them:

    check_pnr: committed seed 2 passes, 3 of 3 other seeds pass

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| worst link clock (106.25) | 124.8 | 122.3 | 132.0 | 125.1 |
| pixel clocks (65) | 78.5, 73.7 | 78.6, 74.5 | 75.8, 76.0 | 76.7, 75.0 |
| register clock (50) | 73.6 | 73.9 | 74.0 | 70.0 |
| router time | 506 s | 533 s | 528 s | 490 s |

Seed 1 routed as fast as the others on this RTL. The slow batches of earlier
seed 1 runs were spent on image_rst (runs/2026-12-27-crossings-and-seed1.md);
the placement of this run happens not to spread that reset as far.

The pixel clocks lost about 18 MHz against 1103af5 (92.6 and 90.5 MHz on
seed 2). The worst path on every seed now runs from the frame lock's lag and
filter registers through the move judgement of the first lag (move_base,
moved_fine and the compares) to video_ok and on into the selector's decision
for the line (`map_bits` clock enable on seed 2), 13.43 ns with 9.12 ns of
routing:

    clk-to-q  0.40  0.40 Source g_display[2].u_frame_lock....TRELLIS_FF_DI.Q
                         rtl/frame_lock.sv:724 (move_base) 725 (moved_fine) 728 (move_inside)
    setup     0.00 13.43 Source g_display[2].u_selector.map_bits_TRELLIS_FF_Q.CE
    4.31 ns logic, 9.12 ns routing

That path is the price of refusing video in the clock of the first lag
(FL-19). At speed grade 8 it leaves 1.95 ns of slack on seed 2. At speed
grade 7 every seed misses the pixel clock:

    check_pnr: committed seed 2 fails, 0 of 3 other seeds pass

| Speed grade 7 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| worst pixel clock (65) | 63.90 | 64.65 | 63.56 | 62.74 |
| link clock 3 (106.25) | met | 105.83 | met | met |

On 1103af5 all four seeds met every clock at speed grade 7. Computing the
move judgement from the lag sample before its register, so that leave_now
becomes a register in the clock of the lag, would take the path off the
selector; it was not done for this release.

![Placement of seed 2 by unit, release 1.0](img/release-1.0-seed2-units.png)

## Units alone

| Unit | Target | Result |
| --- | --- | --- |
| link path, speed grade 8 | link 141, pixel 87, register 67 MHz | 177.3, 149.5, 367.4 MHz |
| register domain, speed grade 8 | register 67 MHz | 91.1 MHz (6,399 LUT4) |
| frame lock, speed grade 8 | 87 MHz | 92.8 MHz, slack 0.72 ns |
| frame lock, speed grade 7 | 87 MHz | 81.3 MHz, slack -0.80 ns (reported) |

## Crossings, bitstream, models, four-state run, netlist

    PASS  crossings: 4172 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 323 chains, each at least 9.7e+09 years, the image 1e+23 years against 3e+07 years.
    The nextpnr report's worst path for each of its 36 clock pairs agrees with the SDF within 10 ps, and no crossing into a clock cell exceeds the report's worst path from its source clock to <async>.

The bitstream of seed 2 packs to 1,395,794 bytes:

    2719b381b7999ec8b89925e77bed48c71d49064373748ed89f3e6d0e3c58a1b9  vashon_top.bit

The slot models passed (slot_messages 24,023,273 states in 119 s,
slot_pipeline 8,281 states in 0.06 s). The four-state start-up run passed
180 checks in 962 s. The netlist smoke test built in 1,205 s and ran crc_a
on the synthesized netlist in 791 s: pass.

## Long runs

| Run | Result | Figures |
| --- | --- | --- |
| xga_steady | pass, 2,302 s | every display LOCKED from 76.9 ms, latency -0.4 to 2.0 pixel clocks against 6 T, spread 1.2 to 1.5, locked frames 1,083,263.9 pixel clocks (60.004 Hz) |
| xga_disturbed | pass, 5,859 s | every expectation met, held frames within 2 pixel clocks on all four displays; latency -1.2 to 2.8 pixel clocks, spread 3.0 to 3.6 (3.4 to 6.4 on 1823388); 1,001 records, 889 failed-line records |
| xga_log_load | pass, 3,297 s | 964 records, 1,557 fail lines logged per display, no overflow; reads 15,000.0 us apart found 144, 52, 88, 12, 48, 84, 68 and 80 records (bound 236), the late read 30,000.0 us after the last 220 (bound 344); link ports at most 8 records per window, type 6 counts 3 and 4 |
| bitmap_tall | pass, 702 s | |
| tall_lock | pass, 651 s | |

The worst regular read of xga_log_load (144 records) came before lock, while
every line failed in ACQUIRE; under the full load the regular reads found 48
to 84. At most four links toggle at once in that run, because a copy that
loses word sync leaves until it has sent clean containers, so the link term
of the bound is not reached together with the display term.

## Coverage

    coverage: RTL lines 2050 of 2092, 98.0% (limit 90%)

35 scenarios wrote coverage, so every short scenario passed in that stage.

## Not run or not met

- Speed grade 7: every seed misses the pixel clock, and the frame lock alone
  misses 87 MHz. Reported only; its closure is the next release.
- The frame-lock unit testbench and the short scenarios are not stages of
  the release. On the RTL of dd32ed2 the frame-lock bench gives 267 passed
  and 8 failed, the 8 being the listed known misses of the held rate without
  link-clock quantization; CI on af49472, whose RTL behaves the same, passed
  35 of 35 short scenarios.
- The frame-lock bench and the short suite were not run under --break in
  this release.
