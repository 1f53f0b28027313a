# vashon-a818

vashon-a818 is the FPGA image of a cockpit display unit's video receiver. It
takes eight ARINC 818 links, two redundant copies for each of four XGA
displays, and shows every line from whichever copy delivered it intact, so a
failing source never tears or repeats a line on the panel. Each display is
driven over 7:1 LVDS from a fixed 65 MHz pixel clock, six line periods behind
the earlier copy. A host configures and monitors the image over SPI.

The target is the LFE5U-85F in the CABGA756 package at speed grade 7, to
which release 1.1 moved the image of release 1.0 (speed grade 8) with the
same pinout, rates and I/O standards; every seed is still placed and routed
at speed grade 8 as well. The
RTL is SystemVerilog and builds with Yosys, nextpnr-ecp5 and ecppack.

## Documents

| Document | Contents |
| --- | --- |
| doc/specification.rst | the design, data formats, rules, sizes and margins |
| doc/interface.rst | ports, registers, SPI frames, event records, outcomes of colliding requests |
| doc/clocks_resets.rst | clock and reset plan, crossing table |
| doc/pinout.rst | pin and bank plan, board requirements |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/release_notes.rst | release 1.7: what is delivered, what changed since release 1.6, what is met, known issues and their effect on a panel, board requirements |
| doc/timing_budget.rst | timing budgets of the link inputs, LVDS outputs, SPI and slow inputs |
| doc/floorplan.rst | where each unit sits on the routed device and why, and what the flow constrains |
| runs/ | records of the runs that decided something |

## Build and test

The tools are those of the machine image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046 and Icarus Verilog 13.

The test command, which `.ci/run` calls, is:

    make ci

It runs the lint, the pin check (with the comparison of the LPF's pin
statements against release 1.0), the flow-check cases, the link input
figures of the timing budget against the Trellis timing database, every
unit testbench, the top-level scenarios on short frames, the planted-fault
check, the short four-state runs, synthesis of the whole image, packing for
the device and the unit-size check.

Outside CI:

| Target | What it does |
| --- | --- |
| `make model` | the two Murphi models of the slot protocol (needs the rumur package) |
| `make pnr` | place and route of the full image on the committed seed, with its checks |
| `make seeds` | four seeds side by side; the committed seed and one other must pass |
| `make pack` | the bitstream from the committed seed |
| `make ooc UNIT=name OOC_FREQ=mhz` | one unit placed and routed alone |
| `make unit-sizes` | every unit synthesized alone and judged against its release 1.0 size (a tenth at most) |
| `make size-baseline` | the release 1.0 size baseline again, from a clean tree of dd32ed2 |
| `make lpf-compare` | the LPF's pin, bank, I/O standard and drive statements against those of release 1.0 |
| `make xcheck`, `make xcheck-no-pulse` | the four-state runs, after a reset pulse and from configuration with reset_n high |
| `make coverage` | RTL line coverage of the top-level scenarios |
| `make full-runs` | the long scenarios at full XGA size, side by side (about 100 min alone; 166 min in the release run of b7527a1) |
| `make floorplan` | the floorplan and routed pin-delay tables of a routed seed |
| `make netlist-smoke` | scenario crc_a on the synthesized netlist, zero-delay (about 30 min) |
| `make budget` | the link input figures of the timing budget against the installed Trellis timing database, and on bad copies |
| `make release` | every result of a release, side by side, from a clean checkout into an empty build folder; every seed at both speed grades must pass; results, logs and a summary in build/release |

## Status

This is release 1.7 (VERSION reads 0x00010007). Every figure below comes
from `make release` on a clean clone of commit b7527a1 into an empty build
folder (runs/2027-01-01-release-1.7.md), unless a row names another run.
Later commits change the coverage script (known issue 15), documents, run
records and the tables generated from the release run; the RTL is that of
b7527a1. The committed seed is seed 2.
The release run's summary passes every one of its 36 required stages, among
them each of the four seeds at both speed grades, the frame lock alone on
each of seeds 1 to 4 and all six long runs.

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| All eight links and four displays at full width | built | 49,473 LUT4 (59.1%), 31,279 FF, 146 DP16KD (70.2%), 8 MULT18X18D, 215 I/O, 13 primary clock nets after packing on seed 2 at speed grade 7 | release record |
| Unit sizes against release 1.0 (a tenth at most) | met | 50 units pass; largest growth frame lock +9.8% LUT4 (3,649 of 3,654) and +9.0% FF (1,003 of 1,012); image +3.2% LUT4 | release record |
| Pinout of release 1.0 | unchanged | 430 pin, bank, I/O standard and drive statements equal | release record |
| Timing at speed grade 7, every clock, setup and hold | met on all four seeds | seed 2: worst link clock 112.97 MHz (106.25), pixel clocks 78.92 and 83.08 MHz (65), register clock 63.85 MHz (50); worst of the four: link 111.56 (seed 4), pixel 77.34 (seed 3), register 63.85 MHz (seed 2) | release record |
| Timing at speed grade 8, every clock, setup and hold | met on all four seeds | seed 2: worst link clock 137.19 MHz, pixel clocks 93.96 and 94.19 MHz, register clock 79.85 MHz; worst of the four: link 133.87 (seed 4), pixel 87.37 (seed 3), register 71.95 MHz (seed 1) | release record |
| Units alone at speed grade 7 | met | link path 161.71 MHz (141), register domain 77.62 MHz (67) and line selector 88.18 MHz (87) on seed 2; frame lock 87.76, 91.14, 96.60 and 87.89 MHz (87) on seeds 1 to 4 | release record |
| Clock crossings bounded in the routed delays, speed grade 7 | met on seed 2 | 11,068 crossings, 182 inputs and 376 dual-clock memories listed and within their bounds | release record |
| Synchronizer flops in one tile, MTBF bounded | met | 419 chains each at least 1.3e10 years, the image 2.2e22 years against 3e7, with assumed flop figures | release record |
| Bitstream | packs | 1,416,896 bytes, sha256 fafee13c4251ebdcda54fd693797fd8465d8a1c4b8836007f37b2d269933c1f7 | release record |
| Full XGA runs | xga_steady and xga_disturbed pass, every display | every expectation met | release record |
| Worst event load at 60 Hz (xga_log_load) | pass | backlog at most 144 records at a regular read (bound 236) and 220 at the late read (bound 344) | release record |
| All eight links toggling at once (xga_log_load8) | pass | backlog at most 212 records at a regular read (bound 236) and 304 at the late read (bound 344), no overflow, every failed line logged | release record |
| Short lines at the XGA line count (tall_lock), 400-line bitmap (bitmap_tall) | pass | | release record |
| Top-level scenarios, short frames | 58 of 59 pass, the other a listed miss | late_line_refused_without_reference on display 0, a line outside the ADVB profile (known issue 13); the scenarios of release 1.7 late_last_line_refused, later_copy_move_three_lost, later_copy_move_first_lost and late_step_near_bound pass | CI on e2f568f, whose RTL is that of b7527a1 |
| Unit testbenches | pass with listed misses | 7 of 7; the frame lock runs 392 checks, 14 of them known misses (held rate, known issues 1 and 2); the link receiver 555 | CI on e2f568f |
| Smoke test on the synthesized netlist, zero-delay | pass | crc_a | release record |
| Four-state runs (Icarus) | pass | after a reset pulse 180 checks; from configuration with reset_n high 196 checks | release record |
| Slot-protocol models | pass | 8,281 and 24,023,273 states | release record |
| RTL line coverage of the top-level scenarios | met (target 90%) | 97.4%, 2,215 of 2,274 lines, 58 of the 59 scenarios (the other the listed miss) | `make coverage` on a clean clone of a91fb9d, whose RTL is that of b7527a1; the release's own stage counted 48 scenarios, see known issue 15 |
| Link input budget at speed grade 7 | met with assumed figures | 1.41 ns setup and 1.14 ns hold margin; buffers and input register from the Trellis timing database | doc/timing_budget.rst; `make budget` in CI on e2f568f |
| Pin check against the Trellis database | pass, seen to fail on eight bad LPFs | | make pins, in CI on e2f568f |
| Planted faults | 4 of 4 caught, one in the constraints | rows 1, 2, 5, 6 equivalent | tests/faults/table.csv; make faults in CI on e2f568f |
| CI | passes from a clean clone with an empty HOME | e2f568f: 41 min 15 s of wall time, "265 passed, 1 failed", the failure the listed miss; the 59 scenarios (2,432 s at 8 at a time) set the time, over the aim of 20 min (b7527a1 took 1,451 s at its landing) | .ci/run |

The customer's LUT figures are estimates. In the release record the
flattened image synthesizes to 44,737 LUT4 (a CCU2C counted as two), under the 47,900 of the estimate, with
some units above theirs: the frame lock takes 3,649 LUT4 alone (estimate
1,100), and the register bus 7,007 (1,500, mostly the 32-bit read
multiplexer over the counter and snapshot bits). The link units stay under
their estimates.

## Known issues

Each item stands with its reason. Items marked "not built" or "not run" are
open work.

1. **Held rate near the nominal rate without link-clock quantization.** The
   detector counts the source's arrival in whole pixel clocks. A source 0.1
   to 3.0 ppm off nominal whose records arrive on pixel-clock edges moves
   them across an edge once in some hundreds to thousands of lines, and the
   loop answers each step: the rate that HOLDOVER would hold swings by up to
   3.9, 3.7, 3.4, 5.3 and 2.4 pixel clocks per XGA frame at 0.1, 0.3, 0.6,
   1.0 and 3.0 ppm, against the 2 of the specification, and a loss at the
   worst line of the 0.3 ppm case held frames 3.7 pixel clocks short. These
   checks of the frame-lock unit testbench are listed known misses. With the
   link receivers' quantization the same 0.3 ppm source stays within 0.72
   and 1.73 (0.83 and 1.76 since the bench counts the link clock from the
   start of each case). Four attempts failed other cases and were not taken:
   narrower gains in LOCKED, a longer proportional mean, a dead band in
   LOCKED (runs/2026-12-27-held-rate-attempts.md), and a rate measured from
   the source's own phase steps apart from the loop, which lagged a drifting
   source by 11 to 12 pixel clocks per held frame
   (runs/2026-12-27-held-rate-estimate.md). The frame lock is unchanged
   since release 1.0 in this respect. On a panel: frames held in HOLDOVER
   can be a few pixel clocks per frame off the source, which the panel does
   not show, and the next slew starts that much further away.
2. **Held rate in the first line of LOCKED.** At 1.0 and 3.0 ppm the worst
   held-rate figure of item 1 comes in the first line of LOCKED. A
   quantization step in the frame that passes the settling test is answered
   at the gains of SLEW, which swing the integrator twice as far as those of
   LOCKED. LOCKED then begins with the held rate 5.3 pixel clocks per frame
   off at 1.0 ppm and 2.4 at 3.0 ppm, and a loss in that line holds frames 5
   to 6 and 3 pixel clocks short. These checks of the frame-lock unit
   testbench are listed known misses. Three attempts were made and none was
   taken (design review FL-29 and FL-31): a second frame at the gains of
   LOCKED before LOCKED (1.0 ppm still 2.9 short, and a changed lock rule),
   restating the integrator at the entry to LOCKED (also threw away drift,
   a drift reversal held 14 to 15 short), and holding the rate from the
   deciding frame's mean line length (both first-line cases met, but a
   divider of about 52 flops where the frame lock has 46 left within its
   tenth, and the 0.3 ppm case with link clocks at 1.99 against 2)
   (runs/2026-12-27-held-rate-estimate.md,
   runs/2026-12-27-held-rate-first-line.md). The best figures stay those of
   release 1.1.
3. **The quantized held rate lost margin with the unbiased lag filter.**
   With the two copies' link clocks 60 ppm above and 40 ppm below nominal,
   the held rate reached 1.73 pixel clocks per frame against 0.68 with the
   old, biased lag filter, inside the bound of 2. The lag value itself makes
   the difference, not the filter's speed
   (runs/2026-12-27-held-rate-attempts.md).
4. **Limits of the SEQ_ID check.** Only the last good container header is
   remembered, so a line of an older count after a newer header is not
   checked. A source that restarts with the last count and a new SEQ_ID
   loses that one container on its link, which the specification accepts
   (section Header checks), because such a header cannot be told from a
   foreign source on the same addresses. A foreign container header between
   the two halves of a line no longer abandons the line (design review SQ-1,
   runs/2026-12-27-seq-id-between-halves.md, scenario seq_id_between_halves).
   Nor does one that fails only its geometry or its CRC, because a container
   header is passed on only at the end of a good frame (scenarios
   geometry_between_halves and geometry_between_halves_lost).
5. **Thin margins of the units alone at speed grade 7.** The frame lock
   placed alone meets the 87 MHz that leaves a third of its clock free on
   every seed of the release, but on seed 1 by 0.10 ns and on seed 4 by
   0.12 ns: 87.76, 91.14, 96.60 and 87.89 MHz on seeds 1 to 4 (release
   record). On seed 1 the critical path runs from the lag-known register
   through the relearn shift and the offset adder into the loop error
   register, 3.42 ns of logic and 7.97 ns of routing. The unit also stands
   at 3,649 LUT4 and 1,003 FF against its limits of 3,654 and 1,012, a
   tenth above release 1.0, and Yosys's mapping of the unit moved by up to
   100 LUT4 between equivalent forms of the RTL, among them two that differ
   only in the order of two statements. The line selector alone has 0.15 ns
   on the committed seed (88.18 MHz against 87).
   The decode table's block RAM runs without its output register, because
   Yosys maps the inferred table without it
   (runs/2026-12-27-link-path-speed7.md). Placement regions per link were
   tried and are not in the flow, because nextpnr 0.11.1 did not finish
   placing with them (runs/2026-12-27-link-regions.md).
6. **Link input timing rests partly on assumed figures.** The input buffers
   and the input register take the speed grade 7 figures of the Trellis
   timing database. The delay line at 59 taps and the primary clock tree
   have no entry there, and their difference is solved from the speed grade
   8 data-sheet pin figures, which were not confirmed. The margins are 1.41
   ns of setup and 1.14 ns of hold (doc/timing_budget.rst,
   runs/2026-12-27-input-timing-speed7.md). nextpnr's own I/O cell delays
   are the same at both speed grades and agree with neither.
7. **Panel figures are assumed.** HS and VS are active high, the ODDR71B
   send order (D0 first) and its latency are taken from the project's reading
   of the documentation, and the LVDS skew budget uses assumed panel figures.
8. **The eight-link load stays below its bound.** In xga_log_load8 all eight
   links toggle at once while every display loses both copies. The testbench
   empties the log at each read, so the next read counts only what was
   written after the emptying ended, and the measured backlogs (212 and 304
   records) stay below the estimates of about 232 and 328 records from the
   specification's arithmetic, under the bounds of 236 and 344
   (runs/2026-12-27-xga-log-load8.md).
9. **Metastability figures are assumed.** The MTBF bound uses tau = 100 ps
   and T0 = 20 ps, because the family has no published figures.
10. **The reset release on the primary nets is timed up to the buffer.**
    nextpnr gives a primary clock net no delay, for the two resets as for
    every clock, so the release from the reset buffers to the flops is timed
    with the net at zero. The worst release path to a buffer is about 5 ns
    against the register clock's 20 ns, and the clock reaches the same flops
    over the same kind of net (runs/2026-12-27-seed4-routing.md).
11. **Testbench limits.** The scoreboard judges a line against a new
    reference as soon as a first lag that stays within LOCKED has moved it,
    while the panel keeps the old phase until the next step point. A move of
    about 7 to 12 pixel clocks could therefore give false spread errors. No
    scenario makes such a move, and the first-lag window rule is exercised
    only by first_lag_window, where the move ends LOCKED. In
    clock_pause_two_resets the ID read that the second reset cuts is judged
    only on the bits that the interface document fixes (MISO low), and that
    check was never seen to fail, because the bits it receives come from the
    command byte before the reset. The two pause scenarios assume that the
    deframer reports a foreign frame 13 link clocks after its EOF, so a
    foreign frame ends 14 link clocks before the pause. A slower report would
    make them fail although the image is right.
12. **The start from configuration is simulated only.** The four-state run
    without a reset pulse starts from the initial values that Yosys maps to
    the flops; the device's global set and reset at the end of configuration
    is taken from the family's documentation and was not measured.
13. **Limits of the far-sample rules.** A far sample holds its own line
    and the two after it, and a held line shows the fail pattern only when a
    sample that arrives before it is due confirms a move: a far sample later
    than any record of the ADVB profile can be, or a far sample of either
    copy of the same or a later line (specification, States). The bound is
    H_TOTAL less two table entries chosen by H_ACTIVE, 8.0 to 9.7 pixel
    clocks beyond the latest record of the profile at every allowed
    geometry (176 against 168 at H_ACTIVE 64 and H_TOTAL 256, 383 against
    375 at XGA), the room that the loop's phase error of about 6 pixel
    clocks at 300 ppm and the record path's spread of -1 to +2 take
    (runs/2026-12-30-late-bound-tables.md). A move
    of both sources by no more than the bound measures like a record that
    the profile allows, so where nothing else tells it from a late record
    before its first moved line is due, that line is shown at the old
    phase, as early as the move: a move on the last active line with one
    copy admitted, or on a copy about 4 T behind an absent reference whose
    next record is lost. A record late beyond the bound is taken as a move:
    display 0 of
    late_line_refused_without_reference sends line 10 200 pixel clocks late
    at H_TOTAL 336, so its frames end about 130 pixel clocks past its line
    period, outside the profile, and with its next record lost the line
    shows the fail pattern; the scenario stays a listed miss for that
    display alone. When both copies bring the same line late and no near
    sample follows before it is due, as on the last active line, the line
    shows the fail pattern like a move. When both sources move while the
    reference loses five or more records in a row from the first moved line
    on, that line, and possibly the one four after it, is shown at the old
    phase. During a lone move of the later copy, seven lost records of the
    reference in a row cost one line of the fail pattern, and eight or more
    end LOCKED. A copy that loses three or more records in a row after a
    first moved one, with no other copy sampled, can show the lines after
    the three held ones at the old phase until its next far sample ends
    LOCKED. These cases of lost records follow from the rules and were not
    simulated. In SLEW the phase detector still takes one sample at a time,
    so when the copies lie a whole number of line periods apart less up to
    about 15 pixel clocks the later copy's records give no samples there.
    Late records on the last active line and on a copy 4 T behind an absent
    reference (late_last_line_refused, late_line_refused_without_reference
    displays 1 to 3), moves just under a line period with the samples from a
    copy 4 T behind an absent reference (near_line_step), with a lost record
    after the first moved one (late_step_lost_record), a move of both
    sources 181 to 188 pixel clocks with the next record lost
    (late_step_near_bound), and lone moves of the later copy with one or
    three lost records of the reference or its first records of a frame lost
    (later_copy_move_lost, later_copy_move_three_lost,
    later_copy_move_first_lost) are simulated, as are late_step and
    later_copy_move.
14. **Short-frame geometry below the HS limit.** The top-level scenarios run
    H_ACTIVE 256 and H_TOTAL 336, a blanking of 80 pixel clocks, below the
    specification's 161, so their HS pulses are cut at the line end. No check
    judges the HS width; the phase_step scenarios run a blanking of 192.
15. **The release run's coverage stage counted 48 of 59 scenarios.** In the
    release run of b7527a1 the coverage script started every scenario at
    once with a limit of 900 s each, beside the long runs; ten scenarios hit
    the limit and wrote no coverage, and the script did not report it, so
    the stage passed at 97.3% over 48 scenarios. The script now runs one
    scenario per core within an hour each and fails on a time-out, a crash
    or a failure that is not a listed miss (a91fb9d; it now runs them
    through the scenario runner and takes its verdicts); on the RTL of
    b7527a1 it gives 97.4% over 58 scenarios
    (runs/2027-01-01-release-1.7.md). No whole release has run with the
    new script.
