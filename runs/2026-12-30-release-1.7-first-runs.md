# Release 1.7: the first release runs, on 70100d4, c240494 and 9f0048f

Four runs of `make release` (RELEASE_JOBS=11, the last 12) on clean clones of the release 1.7 RTL as it
stood then, each into an empty build folder. None of them finished with a summary, so none
of them is a layout of a release. Their build folders were lost with the machine, and the
figures below were read off their logs while they ran.

## 70100d4, first run

Stopped at once: this machine had no rumur, so the model stage failed. rumur was
installed with apt-get and the run started again into an empty folder. The release target
does not install rumur; a missing tool fails its stage, as it should.

## 70100d4, second run: speed grade 7 missed on seeds 1 and 4

The run was stopped after 50 minutes, once two seeds at speed grade 7 had failed:

    seed 1  FAIL  setup: $glbnet$link_clk[1]$TRELLIS_IO_IN reaches 102.39 MHz of 106.26
    seed 4  FAIL  setup: $glbnet$link_clk[2]$TRELLIS_IO_IN reaches 104.65 MHz of 106.26

Both paths ran inside link capture, from the sync flop through the offset compare and the
word-sync decision into the enables of the word-sync registers: 9.77 ns with ten LUT
levels, 7 ns of it routing. The frame lock's changes of release 1.7 had moved the whole
placement, and release 1.6 had kept only 0.2 ns of slack on its worst seed (108.6 MHz).

The fix that followed, c240494, takes the word-sync decision off every register enable of
link capture: one register follows the word offset while the capture is out of word sync,
the set count is cleared while it is in sync, and the counters no longer wait for the next
sync decision. It was checked by a co-simulation of the unit of caa29e3 against the new one
on one random line (idles, data, disparity and code errors, noise, bit slips of 1 to 19
bits, LOS, CDR lock and reset toggles), comparing every output in every clock: six runs of
40 M clocks, 240 M compares and 382,559 sync acquisitions, no mismatch. With the new unit's
offset not following the line out of sync, the same bench counted 457,432 mismatches in
2 M clocks. That bench ran outside the tree and is not kept. The link receiver bench (555
checks) and the link check (1,363) passed.

## c240494: cut off before its last two long runs

The run started at 04:49. At 06:14 every stage had passed except full_xga_log_load8 and
full_xga_disturbed, which were still running when the session ended and took the run
with it. It has no summary, so it is not a finished layout. Read off its stage logs at
06:14:

| Item | Figure |
| --- | --- |
| Speed grade 7, all four seeds | pass; seed 2 link 119.95, pixel 82.12 and 82.07, register 71.77 MHz; worst link 118.08 (seed 4), pixel 77.19 (seed 3), register 70.90 MHz (seed 1) |
| Speed grade 8, all four seeds | pass; seed 2 link 137.23, pixel 91.17 and 95.91, register 82.43 MHz; worst link 133.10 MHz (seed 1) |
| Packed, seed 2, speed grade 7 | 49,337 LUT4 (59.0%), 31,315 FF, 146 DP16KD, 8 MULT18X18D |
| Units alone, seed 2 | link path 161.71 (141), register domain 77.62 (67), frame lock 92.38 (87), line selector 88.18 MHz (87) |
| Unit sizes | 50 pass; frame lock 3,646 of 3,654 LUT4 and 1,012 of 1,012 FF |
| Crossings | 11,068 listed and bounded, 419 chains, image MTBF 2.2e22 years |
| Long runs finished | tall_lock, bitmap_tall, xga_steady (2,891 s), xga_log_load (3,537 s) |
| Four-state runs, models, netlist smoke test, coverage | passed |

These are figures of c240494's RTL, whose late bound lay 9.8 to 65 pixel clocks beyond
the ADVB profile's latest record. 9f0048f replaced that bound ("Far-sample rules of
release 1.7" and the commit message of 9f0048f), so the release 1.7 layout is the run on
the RTL of 9f0048f, in the run record "Release 1.7".

## 9f0048f: cut off before its last long runs

The run on a clean clone of 9f0048f (RELEASE_JOBS=12) started at 21:36 on 2026-12-30.
At 22:35 every stage that had ended had passed, and full_xga_log_load8,
full_xga_disturbed and coverage were still running when the session ended and took the
run and its build folder with it. It has no summary, so it is not a finished layout.
Read off its stage logs while it ran:

| Item | Figure |
| --- | --- |
| Speed grade 7 and 8, all four seeds | pass; seed 2 at speed grade 7: worst link clock 112.97 MHz (link_clk[7], 106.26), pixel 78.92 and 83.08 MHz, register 63.85 MHz |
| Packed, seed 2, speed grade 7 | 49,473 LUT4 (59.1%) |
| Units alone | link path 161.71 MHz (141); frame lock seeds 1 to 4: 87.76, 91.14, 96.60 and 87.89 MHz (87); register domain and line selector passed |
| Unit sizes | 50 pass; frame lock 3,649 LUT4 (+9.8% on 3,322) and 1,003 FF (+9.0% on 920); image 49,473 LUT4 by hierarchy (+3.2%), 44,737 flattened |
| Long runs finished | bitmap_tall 1,048 s, tall_lock 1,182 s, xga_steady 2,494 s, xga_log_load 3,161 s; netlist smoke test 1,618 s |

The RTL of b7527a1 is that of 9f0048f (b7527a1 adds run records and a README line), so
the run record "Release 1.7" is that of the next run, on a clean clone of b7527a1.
