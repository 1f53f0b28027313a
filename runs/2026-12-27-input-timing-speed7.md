# Link input timing at speed grade 7

Release 1.1 kept the speed grade 8 data-sheet pin figures of the link input
register as assumptions for speed grade 7, because the speed grade 7 figures
of the data sheet were not found. The Trellis timing database installed with
the tools has cell figures per speed grade (`database/ECP5/timing/speed_7` and
`speed_8` in the Trellis share folder, Project Trellis 1.4-12-ge821bcb, as
`ecppack --version` prints it). We took the input buffer of the links' I/O
type (LVCMOS25, from the constraints) and the I/O register in input register
mode from there. The database has no entry for DELAYG and no interconnect
class for the primary clock network.

| Entry (cell type, pins) | speed grade 7, min, max (ns) | speed grade 8, min, max (ns) |
| --- | --- | --- |
| `PIO:IOTYPE=LVCMOS25`, IOPath PAD to PADDI (data and clock pins) | 0.857, 0.940 | 0.826, 0.876 |
| `IOLOGIC:MODE=IREG`, SetupHold DI to posedge CLK, setup | 0.378, 0.378 | 0.317, 0.317 |
| `IOLOGIC:MODE=IREG`, SetupHold DI to posedge CLK, hold | 0.285, 0.285 | 0.258, 0.258 |
| `IOLOGIC:MODE=IREG`, IOPath CLK to INFF | 0.419, 0.419 | 0.364, 0.364 |
| DELAYG, clock tree | no entry | no entry |

The budget now builds the pin figures from the buffers, the register and one
assumed figure, the delay line at 59 taps less the clock tree (d - c). We
solved d - c from the speed grade 8 data-sheet pin figures and the speed grade
8 database figures (0.31 to 0.83 ns with the delay, a clock tree of 0.37 to
2.39 ns without it), so the speed grade 8 margins come out as before, and kept
it for speed grade 7.

| Link input budget | release 1.1 (sg 8 data sheet) | now (sg 7 database, d - c assumed) |
| --- | --- | --- |
| Setup at the pins with the delay | 1.2 ns | 1.29 ns |
| Hold at the pins with the delay | 0.0 ns | 0.06 ns |
| Setup margin with the delay | 1.5 ns | 1.41 ns |
| Hold margin with the delay | 1.2 ns | 1.14 ns |
| Setup margin, no delay | 2.7 ns | 2.61 ns |
| Hold margin, no delay | -1.5 ns | -1.56 ns |

With d - c a fifth larger at speed grade 7, as the register's setup is, the
margins would be 1.24 ns and 1.20 ns. Setup holds for a latest d - c below
2.24 ns, hold for an earliest d - c above -0.83 ns. Still assumed: the tap
delay and the fixed part of DELAYG, the clock tree, hence d - c and the speed
grade 8 pin figures behind it (not checked against the data sheet), the
deserializer window and the board skew.

nextpnr does not use these figures. In the SDF of the release 1.3 run
(fd9e4cb, seed 2, speed grade 7, written by the crossing stage) every one of
the 160 link data cells has

    (INTERCONNECT link_data\[9\]\$tr_io/O link_data\[9\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
    (INTERCONNECT link_data\[9\]\$tr_io\$IOL/INDD link_data\[9\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
    (IOPATH CLK INFF (500:500:500) (500:500:500))
    (SETUPHOLD (posedge DI) (posedge CLK) (100:100:100) (0:0:0))

and the TRELLIS_IO cells carry no delay. The clock pins reach their global
buffers over 0.25 ns of routing (0.863 to 1.059 ns for `link_clk[2]`), and
the global buffer reaches every register with 0. This record first quoted
the SDF of the release 1.1 run (85be6ad), which has the same I/O logic
lines, with 0.750 to 0.855 ns for `link_clk[2]`. We placed and routed a probe
of one pin through DELAYG at 59 taps into an I/O register and one fabric flop
at speed grades 7 and 8 (`nextpnr-ecp5 --85k --package CABGA756 --speed 7|8
--sdf`). Both SDF files carry the same I/O logic lines as above, while the
fabric flop's clock to Q moved from (329:362:395) at speed grade 8 to
(379:419:460) at speed grade 7. nextpnr takes fixed I/O logic figures for
every grade, so its table of routed delays confirms neither grade. Its 0.50 ns
clock to output is 0.08 ns above the database's 0.419 ns, which overstates
the hold slack of the 160 fabric flops behind the I/O registers by that much.
The shortest such route in the release 1.3 run is 0.458 ns into M (0.321 ns
in release 1.1), which leaves 0.61 ns (0.47 ns) against the database's
largest M hold (0.269 ns) before any clock skew.

`scripts/link_input_figures.py` writes the database table of the budget and,
with `--check`, fails when the table is stale or the budget's rows marked
"database, speed grade 7" differ from the database. `tests/budget/run.sh`
runs it on the installed database and on a small hand-written database in
`tests/cases/budget`.

| `tests/budget/run.sh` | result |
| --- | --- |
| 85be6ad with the script and table added, release 1.1 budget | "FAIL .../doc/timing_budget.rst: no row 'Input buffer spread' marked database, speed grade 7", "budget: 14 passed, 4 failed" |
| this change | "budget: 18 passed, 0 failed" |
| this change, script weakened to skip the delay line, clock tree, missing path and budget checks | "budget: 10 passed, 8 failed" |

The four misses on 85be6ad are the first case and three budget cases whose
edits find nothing to change in the old budget. The harness is not in a make
target, so CI does not run it yet. Not run: no device was measured, no
board-delay simulation was run, and the data sheet's speed grade 7 figures
are still missing.
