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
| `make full-runs` | the long scenarios at full XGA size, side by side (about 100 min) |
| `make floorplan` | the floorplan and routed pin-delay tables of a routed seed |
| `make netlist-smoke` | scenario crc_a on the synthesized netlist, zero-delay (about 30 min) |
| `make release` | every result of a release from a clean checkout |

## Status

The figures below come from the RTL of commit b4ecab1 unless a row names
another commit. Each row names its run record in runs/. The committed seed is
now seed 2, because seed 1's router had not converged on this RTL when the
release runs were recorded.

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| All eight links and four displays at full width | built | 45,437 LUT4 (54.3%), 29,667 FF, 146 DP16KD, 8 MULT18X18D, 215 I/O | runs/2026-12-26-release-b4ecab1.md |
| Timing at speed grade 8, every clock, setup and hold | met on seeds 2, 3 and 4, 2 committed; seed 1 did not finish routing | seed 2: worst link clock 126.1 MHz (106.25), pixel clocks 89.5 and 91.7 MHz (65), register clock 80.5 MHz (50); worst of the three seeds: link 125.7, pixel 89.5, register 75.7 MHz | runs/2026-12-26-release-b4ecab1.md |
| Clock crossings bounded in the routed delays | met on seed 2 | 4,172 crossings listed and within their bounds; nextpnr and the SDF agree within 10 ps on all 36 clock pairs | runs/2026-12-26-release-b4ecab1.md |
| Synchronizer flops in one tile, MTBF bounded | met | every one of the 324 chains in one tile after the pre-route join on every seed | runs/2026-12-26-release-b4ecab1.md, runs/2026-12-26-sync-placement.md |
| Bitstream | packs | ecppack on seed 2 | runs/2026-12-26-release-b4ecab1.md |
| Timing at speed grade 7 | met on seeds 2, 3 and 4, missed on seed 1 | seed 2: worst link clock 111.1 MHz (106.25), pixel 79.7 MHz (65), register 69.5 MHz (50); seed 1: link clock 0 at 98.5 MHz | runs/2026-12-26-release-b4ecab1.md |
| Units alone, out of context, speed grade 8 | met | link path 191.6 MHz against 141 (seed 1, commit 7537273); register domain 82 to 91 MHz against 67 (seeds 1 to 3, commit 93bb499); frame lock 99.4 MHz against 87 (87.4 MHz at speed grade 7) | runs/2026-12-26-frame-lock-moves.md |
| Top-level scenarios, short frames | 33 of 33 pass, each seen to fail under --break when it was written | none on the known-miss list | make scenarios |
| Unit testbenches | pass | 7 of 7; the frame lock alone runs 137 checks, among them the handover, move-limit, remainder and holdover cases | make unit |
| Full XGA runs | xga_steady passes; xga_disturbed meets both pass conditions and fails one held-length check (display 2, steady source) | xga_steady: every display LOCKED from frame 4, exact at 6 T within -1.2 to +2.8 pixel clocks, occupancy 69.2%, 60.004 Hz; xga_disturbed: held frame of display 2 2.9 pixel clocks long against 2, the drifting displays 0 and 1 now within it, 1,049 records, 937 failed-line records | runs/2026-12-26-full-xga.md |
| Short lines at the XGA line count (tall_lock) and 400-line bitmap (bitmap_tall) | pass | tall_lock 547 s, bitmap_tall 652 s | runs/2026-12-26-full-xga.md |
| Smoke test on the synthesized netlist, zero-delay | pass | crc_a, 736 s of simulation after a 1,297 s build | runs/2026-12-26-release-b4ecab1.md |
| Slot-protocol models | pass, protocol unchanged since | 24.0 M states in 121 s, 8,281 states in 0.08 s | runs/2026-12-25-slot-models.md |
| Pin check against the Trellis database | pass, seen to fail on eight bad LPFs | | make pins |
| Four-state start-up run (Icarus) | pass, short run in CI and full-length run | full run: 180 checks over 1.4 ms in 952 s | runs/2026-12-26-release-b4ecab1.md, CI |
| RTL line coverage of the top-level scenarios | met (target 90%) | 98.1%, 2,003 of 2,042 lines, 33 scenarios | runs/2026-12-26-release-b4ecab1.md |
| Planted faults | 4 of 4 caught, one in the constraints | rows 1, 2, 5, 6 equivalent | tests/faults/table.csv |
| CI | passes from a clean clone with an empty HOME | 20 min 34 s at commit e2e807f on a loaded machine, "221 passed, 0 failed" | .ci/run |

The customer's LUT figures are estimates. The image uses 45,437 LUT4 on the
routed seed 2, under the 47,900 of the estimate overall, with some units above
theirs: the frame lock took about 2,430 LUT4 alone before the settling work
(estimate 1,100), and the fixes of b4ecab1 added about 380 LUT4 to each of
the four, the selector about 1,700 (1,200) and the register domain about
5,270 (1,500, mostly the 32-bit read multiplexer over the counter and
snapshot bits). The link units stay under their estimates.

## Known issues

Each item stands with its reason. Items marked "not built" or "not run" are
open work.

1. **xga_disturbed fails one held-length check.** Display 2, whose source
   is steady, held a frame of 1,083,266.9 pixel clocks against the source
   frame of 1,083,264 at the loss, 2.9 pixel clocks where the specification
   allows 2. The held line length is the integrator plus the mean
   proportional part at the loss, and by our reading, which the run did not
   trace, the integrator alone lies that far off the source rate at times
   because of the detector's jitter. The drifting displays 0 and 1, which
   failed the same check before, now pass it. Both pass conditions held
   (runs/2026-12-26-full-xga.md).
2. **Holdover from SLEW while a step remains.** In SLEW the integrator runs
   at four times KI and follows the small bias of an offset seeded from one
   integer sample, so a loss of both copies before the slew's last step holds
   the rate learnt so far. A frame-lock simulation at 300 ppm held frames
   3 pixel clocks long after a loss 100 lines into such a slew, against the
   2 pixel clocks of the specification for a settled loop
   (runs/2026-12-26-frame-lock-moves.md).
3. **A reference move can still show one or two lines at the old phase.**
   The exit from LOCKED on a reference move is decided in the clock after the
   first lag, and the state reads SLEW one clock later, so a line whose DE
   rises in those two pixel clocks is still shown as video. After a handover
   to a copy whose lag was never measured, a line whose DE rises before that
   copy's first captured sample has left the phase detector is shown at the
   old phase too. The frame-lock unit testbench saw one such line when the
   copy's first record came before the drop of the reference.
4. **Seed 1 does not route in reasonable time.** On the RTL of b4ecab1 the
   router of seed 1 at speed grade 8 held about 80,000 arcs unrouted from
   386 s to about 6,000 s and had about 37,000 left at 7,919 s, when the run
   ended unfinished with the machine it ran on. The same seed routed in
   3,035 s on df9ab6d. The cause was not traced; the static placer and
   router2, which might avoid it, were not tried on this seed.
5. **Limits of the SEQ_ID check.** A foreign container header that passes
   every check but SEQ_ID, sent between the two halves of a line, still
   abandons that line, because its SEQ_ID is known only after its header. Only
   the last good container header is remembered, so a line of an older count
   after a newer header is not checked, and a source that restarts with the
   last count and a new SEQ_ID loses one container.
6. **Speed grade 7 rests on placement.** On the RTL of b4ecab1, seeds 2, 3
   and 4 meet every clock and seed 1 misses link clock 0 (98.5 MHz against
   106.25): the placer put that link's 8b/10b decode ROM in the middle of the
   die, and its unregistered output needs 5.05 ns plus 5.11 ns of routing. On
   df9ab6d it was seed 2 that missed, on another link path. Registering the
   ROM output, or keeping each link's RAMs near its pins, would remove the
   dependence; neither was done.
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
