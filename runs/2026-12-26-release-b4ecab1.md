# Release runs on commit b4ecab1

Every run below used a clean export of b4ecab1 (`git archive`) with an empty
build folder: `make seeds`, `make pnr SPEED=7` for seeds 1 to 4, `make
crossings placement pack floorplan SEED=2`, `make netlist-smoke`, `make
coverage`, `make xcheck` and `make full-runs`. The long runs are in
runs/2026-12-26-full-xga.md. The RTL differs from df9ab6d only in the frame
lock (runs/2026-12-26-frame-lock-moves.md).

## Place and route, speed grade 8

Seeds 2, 3 and 4 meet every clock, setup and hold, with the heap placer.
Seed 1 did not finish: its router brought the arcs left to about 80,000 in
386 s and stayed near there until about 6,000 s, had about 37,000 left at
7,919 s, and was still routing when the machine it ran on was shut down, so
no timing report exists for it. It was not run again on this RTL. Seed 1
needed 3,035 s in the router on df9ab6d. The committed seed is now
seed 2, so that a release does not wait on a router that may not converge.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| link_clk[0] to [7] (106.25), worst | not routed | 126.1 (link 3) | 125.7 (link 6) | 132.7 (link 4) |
| register clock (50) | not routed | 80.5 | 78.0 | 75.7 |
| pix_clk left / right (65) | not routed | 89.5 / 91.7 | 89.6 / 93.6 | 90.2 / 96.4 |
| router time | over 7,919 s, cut off | 419 s | 576 s | 401 s |

    LUT4               45437      83640  54.3%
    FF                 29667      83640  35.5%
    DP16KD               146        208  70.2%
    MULT18X18D             8        156   5.1%
    IO                   215        365  58.9%

Against df9ab6d the image grew by 1,511 LUT4 and 156 FF, all in the four
frame locks: the running mean of the proportional part and its add into the
integrator, the move limit and its two compares, and the flag that travels
with a capture. The pixel clocks rose from 84.5 to 90.3 MHz (worst and best
of four seeds) to 89.5 to 96.4 MHz, because the settling test and the
lock-state record no longer hang off the state decision.

## Speed grade 7

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| link clocks, worst | 98.5 (link 0), fails | 111.1 (link 1) | 112.8 (link 1) | 113.4 (link 4) |
| register clock | 69.3 | 69.5 | 69.0 | 65.8 |
| pix_clk left / right | 77.2 / 85.0 | 80.8 / 79.7 | 76.8 / 83.3 | 83.2 / 77.0 |

Seed 1 misses link clock 0 on the read of the 8b/10b decode ROM, whose
block RAM the placer put at X69/Y46 in the middle of the die while its
reader sits at X11/Y9 next to the pins. The RAM's output is not registered,
so its 5.05 ns clock-to-output and 5.11 ns of routing make the whole path:

    clk-to-q  5.05  5.05 Source g_link[0].u_path.u_capture.decode_rom.0.0.DOB5
     routing  5.11 10.15 Net g_link[0].u_path.u_capture.read_sym1[5] (69,46) -> (11,9)

Seeds 2, 3 and 4 meet every clock at speed grade 7, so the committed seed
and two others pass. On df9ab6d it was seed 2 that failed, on a different
link path, so the speed-grade-7 result still rests on where the placer puts
a few far-out cells. Seed 2 at speed grade 7 needed 4,698 s in the router,
seeds 1, 3 and 4 needed 569, 789 and 527 s.

## Crossings, placement and bitstream

On seed 2:

    PASS  crossings: 4172 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 323 chains, each at least 9.7e+09 years, the image 1.2e+23 years against 3e+07 years.
    The nextpnr report's worst path for each of its 36 clock pairs agrees with the SDF within 10 ps.

The sync placement hook put all 324 chains in one tile on every seed at
both speed grades. The bitstream packs with ecppack from seed 2. The unit
picture of seed 2 is img/release4-seed2-units.png, and the floorplan and
I/O timing tables of the documents come from the same run.

## Simulation

| Run | Result |
| --- | --- |
| Short scenarios | 33 of 33 pass |
| Netlist smoke test (crc_a on the Yosys netlist, zero-delay) | pass, synthesis 259 s, build 1,297 s, run 736 s |
| Line coverage of the 33 scenarios | 98.1%, 2,003 of 2,042 RTL lines (frame_lock 394 of 404, event_log 176 of 188) |
| Full-length four-state start-up run (Icarus) | pass, 180 checks in 952 s |
| xga_steady, bitmap_tall, tall_lock | pass, see runs/2026-12-26-full-xga.md |

    coverage: 33 scenarios wrote coverage
    coverage: RTL lines 2003 of 2042, 98.1% (limit 90%)
    crc_a (normal): pass (736 s)
    xcheck: full run took 952 s of wall time
    180 passed, 0 failed

The slot protocol did not change, so the Murphi models were not run again.
The out-of-context runs of the link path and the register domain were not
repeated; their units are unchanged since commits 7537273 and 93bb499. The
frame lock alone reached 99.4 MHz at speed grade 8 and 87.4 MHz at speed
grade 7 against 87 MHz.
