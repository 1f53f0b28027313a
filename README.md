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

The figures below come from the RTL of commit 1103af5 unless a row names
another commit. Each row names its run record in runs/. The long runs ran on
1823388, whose behaviour 1103af5 keeps: it moves one adder of the frame lock,
and the logs of the frame-lock unit testbench and of all 33 short scenarios
are identical on the two commits. The later commit 07bdcd1 merges two
equal gate constants of the frame lock and two copies of a testbench
sequence; the bench log and the short-scenario logs are unchanged, and it was
not placed and routed again. The committed seed is seed 2.

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| All eight links and four displays at full width | built | 45,771 LUT4 (54.7%), 29,963 FF, 146 DP16KD, 8 MULT18X18D, 215 I/O | runs/2026-12-26-release-1103af5.md |
| Timing at speed grade 8, every clock, setup and hold | met on all four seeds, 2 committed | seed 2: worst link clock 131.2 MHz (106.25), pixel clocks 92.6 and 90.5 MHz (65), register clock 79.7 MHz (50); worst of the four seeds: link 126.6, pixel 85.3, register 75.4 MHz | runs/2026-12-26-release-1103af5.md |
| Clock crossings bounded in the routed delays | met on seed 2 | 4,172 crossings listed and within their bounds; nextpnr and the SDF agree within 10 ps on all 36 clock pairs | runs/2026-12-26-release-1103af5.md |
| Synchronizer flops in one tile, MTBF bounded | met | every one of the 324 chains in one tile after the pre-route join on every seed | runs/2026-12-26-release-1103af5.md, runs/2026-12-26-sync-placement.md |
| Bitstream | packs | ecppack on seed 2 | runs/2026-12-26-release-1103af5.md |
| Timing at speed grade 7 | met on all four seeds, seed 1 with no slack to spare | seed 2: worst link clock 109.4 MHz (106.25), pixel 80.9 and 78.8 MHz (65), register 70.1 MHz (50); link-clock slack of the four seeds 0.00, 0.27, 0.13 and 0.97 ns | runs/2026-12-26-release-1103af5.md |
| Units alone, out of context | met | link path 191.6 MHz against 141 (speed grade 8, seed 1, commit 7537273); register domain 82 to 91 MHz against 67 (speed grade 8, seeds 1 to 3, commit 93bb499); frame lock 99.7 MHz at speed grade 8 and 91.1 MHz at speed grade 7 against 87 | runs/2026-12-26-release-1103af5.md |
| Top-level scenarios, short frames | 33 of 33 pass, each seen to fail under --break when it was written | none on the known-miss list | make scenarios |
| Unit testbenches | pass | 7 of 7; the frame lock alone runs 147 checks, among them holdover at the nominal rate, which fails on b4ecab1 | make unit, runs/2026-12-26-held-rate-hunting.md |
| Full XGA runs | xga_steady and xga_disturbed pass on 1823388, every display | xga_steady: every display LOCKED from frame 4, exact at 6 T within -0.2 to +2.1 pixel clocks, spread 1.2 to 1.5, occupancy 69.2%, 60.004 Hz; xga_disturbed: every expectation met, held frames within 2 pixel clocks on all four displays, latency spread 3.4 to 6.4 pixel clocks, 1,001 records, 889 failed-line records | runs/2026-12-26-full-xga.md |
| Short lines at the XGA line count (tall_lock) and 400-line bitmap (bitmap_tall) | pass on 1823388 | tall_lock 553 s, bitmap_tall 618 s | runs/2026-12-26-full-xga.md |
| Smoke test on the synthesized netlist, zero-delay | pass | crc_a, 1,062 s of simulation after a 1,036 s build, on a loaded machine | runs/2026-12-26-release-1103af5.md |
| Slot-protocol models | pass, protocol unchanged since | 24.0 M states in 121 s, 8,281 states in 0.08 s | runs/2026-12-25-slot-models.md |
| Pin check against the Trellis database | pass, seen to fail on eight bad LPFs | | make pins |
| Four-state start-up run (Icarus) | pass on b4ecab1, short run in CI on every commit | full run: 180 checks over 1.4 ms in 952 s | runs/2026-12-26-release-b4ecab1.md, CI |
| RTL line coverage of the top-level scenarios | met (target 90%) | 98.0%, 2,021 of 2,062 lines, 33 scenarios | runs/2026-12-26-release-1103af5.md |
| Planted faults | 4 of 4 caught, one in the constraints | rows 1, 2, 5, 6 equivalent | tests/faults/table.csv |
| CI | passes from a clean clone with an empty HOME | 12 min 37 s at commit 33ff7ef, "221 passed, 0 failed"; 18 min 30 s at 1103af5 on a machine loaded with the release runs | .ci/run |

The customer's LUT figures are estimates. The image uses 45,771 LUT4 on the
routed seed 2, under the 47,900 of the estimate overall, with some units above
theirs: the frame lock takes about 3,300 LUT4 alone out of context
(estimate 1,100), the selector about 1,700 (1,200) and the register domain
about 5,270 (1,500, mostly the 32-bit read multiplexer over the counter and
snapshot bits). The link units stay under their estimates.

## Known issues

Each item stands with its reason. Items marked "not built" or "not run" are
open work.

1. **Held rate near the nominal rate without link-clock jitter.** The
   detector still counts the source's arrival in whole pixel clocks. A source
   0.3 ppm off nominal moves its records across a pixel-clock edge about once
   in 2,500 lines, and where no link-clock quantization spreads that step,
   the loop's answer to it swings the rate that HOLDOVER would hold by up to
   4.2 pixel clocks per XGA frame for a few hundred lines, against the 2 of
   the specification. With the link receivers' quantization modelled the
   same source stayed within 0.7. Both figures come from a modified copy of
   the frame-lock unit testbench that is not committed
   (runs/2026-12-26-held-rate-hunting.md); no top-level run has shown it.
2. **Holdover from SLEW while a step remains.** In SLEW the integrator runs
   at four times KI and follows the small bias of an offset seeded from one
   integer sample, so a loss of both copies before the slew's last step holds
   the rate learnt so far. A frame-lock simulation at 300 ppm held frames
   3 pixel clocks long after a loss 100 lines into such a slew, against the
   2 pixel clocks of the specification for a settled loop
   (runs/2026-12-26-frame-lock-moves.md). That simulation ran on the RTL of
   b4ecab1 and was not repeated.
3. **A reference move can still show one or two lines at the old phase.**
   The exit from LOCKED on a reference move is decided in the clock after the
   first lag, and the state reads SLEW one clock later, so a line whose DE
   rises in those two pixel clocks is still shown as video. After a handover
   to a copy whose lag was never measured, a line whose DE rises before that
   copy's first captured sample has left the phase detector is shown at the
   old phase too. The frame-lock unit testbench saw one such line when the
   copy's first record came before the drop of the reference.
4. **Seed 1 routes slowly.** On 1103af5 the router of seed 1 at speed
   grade 8 held about 110,000 arcs unrouted for several minutes and finished
   in 2,067 s, about five times as long as the other seeds; on b4ecab1 it
   was still routing after 7,919 s when its run ended with the machine it
   ran on. The cause was not traced; the static placer and router2 were not
   tried on it. The committed seed is seed 2.
5. **Limits of the SEQ_ID check.** A foreign container header that passes
   every check but SEQ_ID, sent between the two halves of a line, still
   abandons that line, because its SEQ_ID is known only after its header. Only
   the last good container header is remembered, so a line of an older count
   after a newer header is not checked, and a source that restarts with the
   last count and a new SEQ_ID loses one container.
6. **Speed grade 7 rests on placement.** On 1103af5 all four seeds meet
   every clock at speed grade 7, but with link-clock slack of only 0.00,
   0.27, 0.13 and 0.97 ns. Seed 1's worst path runs from a link's deframer
   through the line store's record FIFO write enable with 7.00 ns of its
   9.41 ns in routing, because the placer spread it over 28 rows; on
   b4ecab1 seed 1 missed link clock 0 (98.5 MHz) on a far-placed 8b/10b
   decode ROM. Registering the ROM output and keeping each link's logic and
   RAMs near its pins would remove the dependence; neither was done.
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
12. **The sparse-frame rule of SLEW has no unit case.** After a frame with
    more than half of its active lines unsampled, SLEW integrates at the
    gain of LOCKED. Only the long run bitmap_tall loses that much of a frame,
    and the rule's margin (the drift carried across the gap at about 0.8
    times the error that caused it) is an estimate, not a measurement
    (runs/2026-12-26-held-rate-hunting.md).
13. **The lag filter is biased low.** The lag of the later copy is filtered
    as lag += (measurement - lag) >>> 3, and the shift rounds towards minus
    infinity, so any measurement below the filter lowers it by a clock while
    one above raises it only when 8 or more clocks higher. The filter
    therefore settles near the lowest measurements: in the trace of
    xga_disturbed on b4ecab1 it moved from 2,689 to 2,686 within a frame of
    a relearn, where the copies lay 2,688 pixel clocks apart. The later
    copy's phase samples carry that bias, so the latency against the earlier
    copy is off by about half of it with both copies present and by all of
    it with the later copy alone, a few pixel clocks within the tolerance of
    16. Found by reading the trace; no check fails on it and it is not fixed
    (runs/2026-12-26-held-rate-hunting.md).
