# vashon-a818

vashon-a818 is the FPGA image of a cockpit display unit's video receiver. It
takes eight ARINC 818 links, two redundant copies for each of four XGA
displays, and shows every line from whichever copy delivered it intact, so a
failing source never tears or repeats a line on the panel. Each display is
driven over 7:1 LVDS from a fixed 65 MHz pixel clock, six line periods behind
the earlier copy. A host configures and monitors the image over SPI.

The target is the LFE5U-85F in the CABGA756 package at speed grade 8. The RTL
is SystemVerilog and builds with Yosys, nextpnr-ecp5 and ecppack.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | the design, data formats, rules, sizes and margins |
| doc/interface.rst | ports, registers, SPI frames, event records, outcomes of colliding requests |
| doc/clocks_resets.rst | clock and reset plan, crossing table |
| doc/pinout.rst | pin and bank plan, board requirements |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/timing_budget.rst | timing budgets of the link inputs, LVDS outputs, SPI and slow inputs |
| doc/floorplan.rst | where each unit sits on the routed device and why, and what the flow constrains |
| runs/ | records of the runs that decided something |

## Build and test

The tools are those of the machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046 and Icarus Verilog 13.

The test command, which `.ci/run` calls, is:

    make ci

It runs the lint, the pin check, the flow-check cases, every unit testbench,
the top-level scenarios on short frames, the planted-fault check, synthesis of
the whole image and packing for the device.

Outside CI:

| Target | What it does |
| --- | --- |
| `make model` | the two Murphi models of the slot protocol (needs the rumur package) |
| `make pnr` | place and route of the full image on the committed seed, with its checks |
| `make seeds` | four seeds side by side; the committed seed and one other must pass |
| `make pack` | the bitstream from the committed seed |
| `make ooc UNIT=name OOC_FREQ=mhz` | one unit placed and routed alone |
| `make coverage` | RTL line coverage of the top-level scenarios |
| `make full-runs` | the long scenarios at full XGA size, side by side (about 95 min) |
| `make floorplan` | the floorplan and routed pin-delay tables of a routed seed |
| `make netlist-smoke` | scenario crc_a on the synthesized netlist, zero-delay (about 30 min) |
| `make release` | every result of a release from a clean checkout |

## Status

The figures below come from the RTL of commit df9ab6d unless a row names
another commit. Each row names its run record in runs/. The one later RTL
change folds the frame lock's per-frame settling flag into its frame_good
flag, which it only ever appeared beside, with the same behaviour. That
change was checked with lint, the display unit testbenches and the short
suite (32 of 33, holdover listed, the same figures), and was not placed and
routed or run at full size.

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| All eight links and four displays at full width | built | 43,926 LUT4 (52.5%), 29,511 FF, 146 DP16KD, 8 MULT18X18D, 215 I/O | runs/2026-12-26-release-df9ab6d.md |
| Timing at speed grade 8, every clock, setup and hold | met on all four seeds, 1 committed | seed 1: worst link clock 131.6 MHz (106.25), pixel clocks 85.7 and 88.5 MHz (65), register clock 80.0 MHz (50); worst of the four seeds: link 120.6, pixel 84.5, register 71.5 MHz | runs/2026-12-26-release-df9ab6d.md |
| Clock crossings bounded in the routed delays | met on seeds 1 and 2 | 4,172 crossings listed and within their bounds; nextpnr and the SDF agree within 10 ps on all 36 clock pairs | runs/2026-12-26-release-df9ab6d.md |
| Synchronizer flops in one tile, MTBF bounded | met | every one of the 324 chains in one tile after the pre-route join on every seed | runs/2026-12-26-release-df9ab6d.md, runs/2026-12-26-sync-placement.md |
| Bitstream | packs | ecppack on seed 1 | runs/2026-12-26-release-df9ab6d.md |
| Timing at speed grade 7 | met on seed 1, missed on seed 2 | seed 1: worst link clock 114.7 MHz (106.25), pixel 77.9 MHz (65), register 65.6 MHz (50); seed 2: link clock 4 at 103.0 MHz | runs/2026-12-26-release-df9ab6d.md |
| Units alone, out of context, speed grade 8 | met | link path 191.6 MHz against 141 (seed 1, commit 7537273); register domain 82 to 91 MHz against 67 (seeds 1 to 3, commit 93bb499); frame lock 95.9 MHz against 87 | runs/2026-12-26-release-df9ab6d.md |
| Top-level scenarios, short frames | 32 of 33 pass, each seen to fail under --break when it was written | holdover is a known miss (no whole LOCKED frame before the loss on its -300 ppm display) | make scenarios |
| Unit testbenches | pass | 7 of 7, including the header checks (SEQ_ID cases 64 to 67), record limits and skew snapshot | make unit |
| Full XGA runs | xga_steady passes on 5be743f and df9ab6d; xga_disturbed meets both pass conditions on 5be743f and df9ab6d and fails only its held-length check (drifting sources) | xga_steady: every display LOCKED from frame 4, exact at 6 T within -1.2 to +2.9 pixel clocks, occupancy 69.2%, 60.004 Hz; xga_disturbed: latency spread 3.0 to 5.0 pixel clocks, 1,001 records, 889 failed-line records | runs/2026-12-26-full-xga.md |
| Short lines at the XGA line count (tall_lock) and 400-line bitmap (bitmap_tall) | pass on commit 5be743f | tall_lock 558 s, bitmap_tall 694 s | runs/2026-12-26-full-xga.md |
| Smoke test on the synthesized netlist, zero-delay | pass | crc_a, 1,217 s of simulation after a 1,286 s build | runs/2026-12-26-release-df9ab6d.md |
| Slot-protocol models | pass, protocol unchanged since | 24.0 M states in 121 s, 8,281 states in 0.08 s | runs/2026-12-25-slot-models.md |
| Pin check against the Trellis database | pass, seen to fail on eight bad LPFs | | make pins |
| Four-state start-up run (Icarus) | pass, short run in CI and full-length run | full run: 180 checks over 1.4 ms in 1,422 s; short run 172 checks | runs/2026-12-26-release-df9ab6d.md, CI |
| RTL line coverage of the top-level scenarios | met (target 90%) | 98.1%, 1,979 of 2,017 lines, 32 scenarios | runs/2026-12-26-release-df9ab6d.md |
| Planted faults | 4 of 4 caught, one in the constraints | rows 1, 2, 5, 6 equivalent | tests/faults/table.csv |
| CI | passes from a clean clone with an empty HOME | 18 min 20 s at commit df9ab6d on a loaded machine, "220 passed, 1 failed", the 1 being the listed known miss holdover | .ci/run |

The customer's LUT figures are estimates. The image uses 43,926 LUT4 on the
routed seed 1, under the 47,900 of the estimate overall, with some units above
theirs: the frame lock took about 2,430 LUT4 alone before the settling work
(estimate 1,100), the selector about 1,700 (1,200) and the register domain
about 5,270 (1,500, mostly the 32-bit read multiplexer over the counter and
snapshot bits). The link units stay under their estimates.

## Known issues

Each item stands with its reason. Items marked "not built" or "not run" are
open work.

1. **holdover scenario: no whole LOCKED frame before the loss.** Display 1
   (sources at -300 ppm) reaches LOCKED at the start of frame 6, once its
   loop error has stayed within 4 pixel clocks of zero for two short frames.
   Both copies go in frame 8, so the polls see no whole LOCKED frame before
   HOLDOVER, and the held length has nothing to be judged against. The
   latency spread of the scenario, its former miss, is now 5.4 and 3.0 pixel
   clocks on the displays at +300 and -300 ppm. Listed in
   tests/known_misses.txt (runs/2026-12-26-frame-lock-settling.md).
2. **xga_disturbed fails its held-length check under drifting sources.**
   With sources drifting by 1 ppm per ms, the testbench compares each
   HOLDOVER frame with the mean of the last four locked frames, which span
   about 70 pixel clocks of drift. The held frames of displays 0 and 1 lie
   26 to 34 pixel clocks from that mean and 6 to 7 from the last locked
   frame, because the proportional part of the loop carries part of the rate
   ramp in LOCKED and is dropped in HOLDOVER. The specification's rule that
   frames keep their locked length within 2 pixel clocks is not defined for
   drifting sources. Both pass conditions held and every lock expectation
   was met (runs/2026-12-26-full-xga.md).
3. **A reference move can still show one or two lines at the old phase.**
   The exit from LOCKED on a reference move is decided in the clock after the
   first lag, and the state reads SLEW one clock later, so a line whose DE
   rises in those two pixel clocks is still shown as video.
4. **Frame-lock review findings FL-7 to FL-9 (design review).** A drop of the
   reference before a returning copy's first lag keeps LOCKED at the old
   phase for up to 20 lines. A reference move inside the lock window but
   beyond half of it keeps LOCKED while the latency is outside +-16 pixel
   clocks for about 35 lines. A one-clock remainder after an admission early
   in SLEW delays LOCKED by a frame at 350 ppm. Each was shown on a bench of
   the frame lock alone, which is not committed, and none is fixed.
5. **Limits of the SEQ_ID check.** A foreign container header that passes
   every check but SEQ_ID, sent between the two halves of a line, still
   abandons that line, because its SEQ_ID is known only after its header. Only
   the last good container header is remembered, so a line of an older count
   after a newer header is not checked, and a source that restarts with the
   last count and a new SEQ_ID loses one container.
6. **Speed grade 7 is met on one seed of two.** On the RTL of df9ab6d,
   seed 1 meets every clock and seed 2 misses link clock 4 (103.0 MHz against
   106.25) on the path from the frame end through the record FIFO write of
   the line store, 7.25 ns of it routing.
7. **Crossing check self-consistency.** On an earlier copy of this RTL, the
   crossing check of seed 1 listed and bounded every crossing but found
   nextpnr's worst reg_clk to pix_clk_r path 0.22 ns shorter than its own
   reading of the SDF, and so failed. It passed on seed 2 of that run and on
   later runs. The cause was not found (runs/2026-12-26-release-pnr.md).
8. **Link input hold rests on assumed figures.** The input registers take
   the data through DELAYG at 59 taps, the zero-hold setting. The tap delay
   and the data-sheet hold figure are not confirmed (doc/timing_budget.rst).
9. **Panel figures are assumed.** HS and VS are active high, the ODDR71B
   send order (D0 first) and its latency are taken from the project's reading
   of the documentation, and the LVDS skew budget uses assumed panel figures.
10. **Short frames cannot load the log as 60 Hz frames do.** The DR-6 load
    runs on 145 us frames, where the specification's 15 ms read period holds
    103 frames, so dr6_load reads the log only at its start and in the final
    drain. The window limit of the link ports (32,768 us) is longer than any
    short-frame run and is checked only in the records unit testbench.
11. **Metastability figures are assumed.** The MTBF bound uses tau = 100 ps
    and T0 = 20 ps, because the family has no published figures. The PLL
    lock synchronizer is joined in one tile but is not listed by the crossing
    check.
