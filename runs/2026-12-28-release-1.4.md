# Release 1.4: make release on fd49ba2

`make release RELEASE_JOBS=12` ran on a clean clone of fd49ba2 into an empty build
folder, 11:12 to 13:04, 112 min 02 s of wall time, beside a full scenario run. Its
summary reads "release: passed, every one of 33 required stages". The model stage first
failed after 0 s because rumur was not installed on this machine ("rumur: command not
found"). rumur was installed from Debian and the stage was run again in the same build
folder before the summary was written: pass, 8,281 states. The versions stage had already
recorded "rumur not installed".

## What changed since release 1.3

Three faults at the ports, each with a top-level scenario that fails on 9211bbd:

| Fault | Cause | Mend | Scenario on 9211bbd |
| --- | --- | --- | --- |
| Video shown away from the fixed latency after a phase step of both sources | LOCKED left only after 16 line ends outside +-LOCK_WINDOW; samples in the gate still drove the loop | two successive far samples of one copy (beyond the move limit, at least 8) end LOCKED; far samples kept from the loop; lag measurements bounded to 32 clocks from the filter in LOCKED | phase_step: 78 errors, lines 13 to 212 pixel clocks off; -26 never left LOCKED |
| Word sync regained from ordered sets received during LOS | link_ok about 2 link clocks after the pins, words at set_q about 8 | acquisition needs link_ok high for the last 8 link clocks | los_code_violation: 1 invalid word counted on six links |
| First line after a display release in the old geometry | configuration handshake's destination on the display reset | destination on the side reset | every scenario: line 0 of 1344 at start-up; geometry_reset: 256 against 506 |

The full scenario set on fd49ba2 gave "49 passed, 0 failed" (-j 3, beside the release).

## Figures

| Item | Release 1.3 | Release 1.4 |
| --- | --- | --- |
| Packed, seed 2, speed grade 7 | 48,281 LUT4, 31,107 FF | 49,153 LUT4 (58.8%), 31,351 FF, 146 DP16KD, 8 MULT18X18D |
| Synthesis | 31,005 LUT4, 6,335 CCU2C, 31,267 FF | 31,319 LUT4, 6,560 CCU2C, 31,511 FF |
| Speed grade 7, seed 2: worst link / pixel / register | 115.6 / 81.7, 82.2 / 71.0 MHz | 110.9 / 76.1, 81.7 / 71.7 MHz |
| Speed grade 7, all four seeds | pass | pass; worst link 110.9 (seed 2), pixel 76.1 (seed 2), register 64.1 MHz (seed 1) |
| Speed grade 8, all four seeds | pass | pass; seed 2 link 125.0, pixel 80.2 and 98.1, register 81.6 MHz |
| Link path alone (141) | 157.9 | 167.7 MHz |
| Register domain alone (67) | 80.1 | 80.4 MHz |
| Frame lock alone (87) | 87.10 | 90.72 MHz |
| Line selector alone (87) | 88.18 | 88.18 MHz |
| Unit sizes (a tenth at most) | 50 pass | 50 pass; frame lock +8.8% LUT4, +9.9% FF; image +2.0% LUT4 |
| Crossings | 11,068, 419 chains, 2.4e22 y | 11,068, 419 chains, each at least 1.3e10 y, image 1.8e22 y |
| Bitstream | 1,399,320 B | 1,412,810 B, sha256 53ffd9ad876284c453d05c9df7aa30c6468bfcb7c56e1ba208ca56562b243b0a |
| Coverage | 98.1%, 2,112 of 2,152 | 98.5%, 2,151 of 2,183 lines, 49 scenarios |
| Four-state runs | 180, 196 | 180, 196 checks |
| Netlist smoke (crc_a) | 565 s | pass, 27 min 52 s (beside the release) |

Every long run passed: xga_disturbed 112 min, xga_log_load8 87 min, xga_log_load 57 min,
xga_steady 48 min, bitmap_tall 20 min, tall_lock 17 min (wall times beside the other
stages). Their per-display latency and backlog figures were not copied into this record.

The frame lock placed alone varies with the seed. In runs outside the release at speed
grade 7 the final RTL gave 85.03, 90.72, 79.94 and 86.54 MHz on seeds 1 to 4 against
88.50, 87.10, 86.07 and 90.93 MHz for 9211bbd on the same machine, so only the committed
seed meets 87 MHz. The full image closes the pixel clocks at 76 MHz or more on every seed
against 65.

Placement of seed 2 by unit: runs/img/release-1.4-seed2-units.png.

From build/pnr/check_seed2.txt (speed grade 7, seed 2):

    PASS  setup
    PASS  hold
    $glbnet$link_clk[7]$TRELLIS_IO_IN                       110.89      106.26      0.39
    $glbnet$osc_clk$TRELLIS_IO_IN                            71.65       50.00      6.04
    $glbnet$pix_clk[0]                                       76.11       65.01      2.24
    $glbnet$pix_clk[2]                                       81.74       65.01      3.15
    LUT4               49153      83640  58.8%

From build/ooc/frame_lock/check.txt and the unit-size log:

    clk                                                      90.72       87.00      0.47
    pass  kind frame lock         14,456/13,288 +8.8%    4,044/3,680 +9.9%

From the crossing check:

    PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds
    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 419 chains, each at least 1.3e+10 years, the image 1.8e+22 years against 3e+07 years.

CI on a clean clone of fd49ba2 with an empty HOME: "256 passed, 0 failed", scenarios 1,281 s.

## Unchecked

The widened latency spread that phase_step_small allows after a step within the move limit
was not seen to fail on a bad input. A step of more than one line period (for example -362)
was not run. The frame-lock unit-size growth of +9.9% FF leaves about 10 flops within the
tenth.
