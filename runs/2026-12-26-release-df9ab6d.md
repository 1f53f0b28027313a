# Release runs on commit df9ab6d

Every run below used a clean export of df9ab6d (`git archive`) with an empty
build folder: `make seeds`, `make pnr SPEED=7` for seeds 1 and 2, `make
crossings placement pack` on seeds 1 and 2, `make netlist-smoke`, `make
coverage`, the full-length four-state run and `make full-runs`. The long
runs are in runs/2026-12-26-full-xga.md. CI ran from a clean clone with an
empty HOME.

## Place and route, speed grade 8

All four seeds meet every clock, setup and hold, with the heap placer.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- |
| link_clk[0] to [7] (106.25), worst | 131.6 (link 4) | 120.6 (link 4) | 132.7 (link 4) | 135.4 (link 6) |
| register clock (50) | 80.0 | 73.7 | 79.0 | 71.5 |
| pix_clk left / right (65) | 85.7 / 88.5 | 84.5 / 88.9 | 87.8 / 88.6 | 89.9 / 90.3 |

    Seed   Result  Worst clock                                           Fmax MHz  Target MHz  Failed checks
    1      PASS    $glbnet$link_clk[4]$TRELLIS_IO_IN                       131.63      106.26  -
    2      PASS    $glbnet$link_clk[4]$TRELLIS_IO_IN                       120.58      106.26  -
    3      PASS    $glbnet$link_clk[4]$TRELLIS_IO_IN                       132.66      106.26  -
    4      PASS    $glbnet$link_clk[6]$TRELLIS_IO_IN                       135.35      106.26  -
    check_pnr: committed seed 1 passes, 3 of 3 other seeds pass

    LUT4               43926      83640  52.5%
    FF                 29511      83640  35.3%
    DP16KD               146        208  70.2%
    MULT18X18D             8        156   5.1%
    IO                   215        365  58.9%

Seed 1 spent 3,035 s in the router against 371 to 654 s for the others,
with about 49,500 arcs left for most of that time before it converged, so a
full release on seed 1 now takes about an hour.

Against the previous record (runs/2026-12-26-release-pnr.md, RTL of
311c730), the register clock went from 53.7 to 80.0 MHz on seed 1 (the read
words are picked from an address held a clock ahead and registered, and the
event-log arbiter works in parallel). The pixel clocks went from 80.0 and
81.1 to 85.7 and 88.5 MHz. Commit 5be743f, with the frame-lock settling
changes but before their paths were shortened, reached only 66.5 to 68.5 MHz
on pix_clk[0] on its four seeds and 60.9 MHz at speed grade 7. Its worst
path ran from the lag sample through the reference shift, the filter sum and
a window compare into the lock state, with three carry chains in a row.

| Frame lock alone, out of context (87 MHz target) | Speed grade 8 | Speed grade 7 |
| --- | --- | --- |
| 5be743f | 78.2 MHz | 69.0 MHz |
| df9ab6d | 95.9 MHz | 83.7 MHz |

## Speed grade 7

| Clock (target MHz) | Seed 1 | Seed 2 |
| --- | --- | --- |
| link clocks, worst | 114.7 (link 1) | 103.0 (link 4), fails |
| register clock | 65.6 | 62.5 |
| pix_clk left / right | 78.9 / 77.9 | 77.9 / 74.6 |

Seed 2 misses link clock 4 by 0.29 ns and link clock 3 by a hair on the
path from the frame end of the deframer through the record FIFO write enable
of the line store, 2.45 ns of logic and 7.25 ns of routing:

    FAIL  setup: $glbnet$link_clk[3]$TRELLIS_IO_IN reaches 106.24 MHz of 106.25862884521484 MHz; $glbnet$link_clk[4]$TRELLIS_IO_IN reaches 103.04 MHz of 106.25862884521484 MHz

## Crossings, placement and bitstream

The crossing check passes on seeds 1 and 2. Seed 1:

    PASS  crossings: 4172 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 323 chains, each at least 9.7e+09 years, the image 9.5e+22 years against 3e+07 years.
    The nextpnr report's worst path for each of its 36 clock pairs agrees with the SDF within 10 ps.

The sync placement hook put all 324 chains in one tile on every seed. The
bitstream packs with ecppack from seed 1. The unit picture of seed 1 is
img/release3-seed1-units.png.

## Simulation

| Run | Result |
| --- | --- |
| CI (`.ci/run`, clean clone, empty HOME) | 18 min 20 s on a loaded machine, "220 passed, 1 failed", the 1 the listed holdover miss |
| Short scenarios | 32 of 33 pass, holdover listed |
| Netlist smoke test (crc_a on the Yosys netlist, zero-delay) | pass, build 1,286 s, run 1,217 s |
| Line coverage of the 32 scenarios that wrote coverage | 98.1%, 1,979 of 2,017 RTL lines (frame_lock 370 of 379, event_log 176 of 188) |
| Full-length four-state start-up run (Icarus) | pass, 180 checks over 1,400 us of simulated time in 1,422 s |

    ci: unit         pass  840 s  (7 passed, 0 failed)
    ci: scenarios    pass 1086 s  (32 passed, 1 failed)
    ci: pack-check   pass  273 s  (1 passed, 0 failed)
    ci: xcheck       pass   84 s  (172 passed, 0 failed)
    crc_a (normal): pass (1217 s)
    coverage: RTL lines 1979 of 2017, 98.1% (limit 90%)

The slot protocol did not change, so the Murphi models were not run again.
The out-of-context runs of the link path and the register domain were not
repeated on this commit; their figures come from commits 7537273 and 93bb499,
whose units are unchanged here.
