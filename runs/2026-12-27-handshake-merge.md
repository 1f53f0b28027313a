# One handshake module for the reset epoch

`bus_sync_epoch` repeated the whole handshake of `bus_sync` (source side,
hold, request and acknowledge synchronizers, destination capture) to add the
five-bit reset epoch, and wrote its Gray step inline, while `record_fifo` had
Gray functions of its own. The epoch is now the option RESET_EPOCH of
`bus_sync`, and both users take their Gray conversion from the package
`gray_pkg`. RESET_EPOCH needs DROP_IN_DST_RESET, and elaboration stops with an
error if it is set alone (seen in Verilator, Icarus and read_slang). The two
epoch instances (`snap_transfer` in `link_stats`, `u_foreign_sync` in
`reg_domain`) set both options. The four plain instances connect
`src_reset_seen` explicitly and leave it open under a PINCONNECTEMPTY waiver,
which answers the lint objection that once kept the epoch in a module of its
own. The crossing check sorts crossings by module, so its kinds now name
`bus_sync` where they named both modules, and its rules are unchanged.

Every run below used a copy of 261eb5c with the changed files, and the
"before" runs used a copy of 7c668f5 with the link-stats testbench of 261eb5c,
which is the only file of tests/, rtl/ and scripts/ that differs between them.

## Equivalence

Each cell of 7c668f5 was compared with the new one at W = 8 in Yosys
(read_slang, proc, flatten, clk2fflogic, then equiv_make, equiv_simple -seq 4,
equiv_induct -seq 4 and equiv_status -assert). The epoch signals sit in the
generate block `g_epoch` now, and were renamed back to their old names before
equiv_make. For the plain cells, `src_reset_seen` was first proved constant low
with sat and then taken out of the ports.

| Old cell | New cell | $equiv cells | Result |
| --- | --- | --- | --- |
| `bus_sync_epoch` | `bus_sync`, DROP_IN_DST_RESET and RESET_EPOCH | 73 | proven |
| `bus_sync` | `bus_sync` | 36 | proven |
| `bus_sync`, DROP_IN_DST_RESET | `bus_sync`, DROP_IN_DST_RESET | 36 | proven |
| `record_fifo` | `record_fifo` | 363 | proven |

The first version of the new `record_fifo` failed this check:

    Unproven $equiv ... \rd_ptr_gray_gold [3] \rd_ptr_gray_gate [3]
    Unproven $equiv ... \wr_ptr_gray_gold [3] \wr_ptr_gray_gate [3]
    Of those cells 359 are proven and 4 are unproven.

It converted `gray_pkg::WORD_W'(wr_ptr + 1'b1)`. A size cast evaluates its
operand at the width of the cast, as an assignment does, so the carry out of
the top pointer bit reached the Gray code when the pointer wrapped. The next
pointer values are now signals of the pointer width, and the package says
that a caller must wrap its count before the conversion. The check was also
seen to fail on a copy whose epoch steps by two (5 unproven cells).

## Results

| Check | 7c668f5 | after |
| --- | --- | --- |
| `make flow-checks`, crossing cases | good passes, 5 bad cases fail as expected | the same |
| crossing check on the good case | PASS, 118 crossings, 5 inputs and 3 dual-clock memories | the same output |
| `scripts/run_unit_tests.sh` | 7 passed, 0 failed | 7 passed, 0 failed, the same 21 result lines |
| link counter snapshots, both simulators | 13,349 passed, 0 failed | 13,349 passed, 0 failed |
| records, Verilator and Icarus (`+short`) | 839 and 539 passed, 0 failed | the same |
| skew snapshots, both simulators | 12,297 passed, 0 failed | the same |
| register domain (Verilator) | 3,617 passed, 0 failed | the same |
| `make xcheck` | 180 passed, 0 failed | the same log apart from the wall time |
| `make xcheck-no-pulse` | 196 passed, 0 failed (191 in the run, 5 initial values) | the same log apart from the wall time |
| `scripts/lint.sh` | clean | clean |
| `make unit-sizes` | pass, 50 units | pass, 50 units |

Unit sizes against release 1.0:

| Unit | 7c668f5 | after | release 1.0 |
| --- | --- | --- | --- |
| each link_stats | 425 LUT4 (+6.2%), 524 FF | 427 LUT4 (+6.8%), 429 in link_stats[7] (+7.2%), 524 FF | 400 LUT4, 497 FF |
| register_bus (reg_domain) | 7,000 LUT4, 5,123 FF | 7,000 LUT4, 5,123 FF | 7,224 LUT4, 4,911 FF |
| record_fifo, in each line_store | 32 LUT4, 52 FF | 32 LUT4, 52 FF | |
| line_store[1], [3], [6] and [7] | 384 LUT4, 276 FF | 395 LUT4, 276 FF | 383 or 376 LUT4, 275 FF |
| image, flattened | 43,687 LUT4, 31,267 FF | 43,676 LUT4, 31,267 FF | 42,772 LUT4, 30,527 FF |

Every flop count is unchanged. The LUT4 moves are mapping noise. The epoch
handshake inside link_stats maps to 24 LUT4 instead of 22 (26 in link_stats[7])
with the same 339 flops, and the growth of the four line stores lies in their
own logic, which did not change. The skew statistics went from 326 to 304 LUT4
each for the same reason.

The top-level scenarios ran once on the new RTL (`tests/run_scenarios.sh -j 4
--timeout 1800`), "39 passed, 0 failed" in 24 min with the build. Among them
the reset cases took reset_alone 96 s, reset_each_domain 114 s, image_reset
78 s, snapshot 87 s, stopped_clock 126 s and foreign_frames 80 s. They were
not run on 7c668f5 for this change. The CI steps `make faults` ("4 passed, 0
failed"), `tests/xcheck/run.sh --short` (172 passed), `--plant` (both planted
unknowns caught) and `--no-initial-values` (fails as it should) passed on the
new RTL.

## Crossing check after routing

Seed 2 at speed grade 7 was placed and routed on the new RTL (`make pnr`,
router1 in 211 s), and every check of that run passed, setup and hold
included. The worst clocks were 117.4 MHz for a link, 76.8 and 82.8 MHz for
the pixel clocks and 66.4 MHz for the register clock. `make crossings` then
gave the counts of the release run of 7c668f5:

    MTBF with the assumed flop figures (tau 100 ps, T0 20 ps): 419 chains, each at least 1.3e+10 years, the image 2.1e+22 years against 3e+07 years.
    PASS  crossings: 11068 crossings, 182 inputs and 376 dual-clock memories, all listed and within their bounds

The release run also had 419 chains, with the image at 1.9 x 10^22 years,
which follows the routed delays. 7c668f5 was not placed and routed again for
this change, so its side of the comparison is the release record. Coverage,
the netlist smoke test, the other seeds, the full runs and `make ci` as a
whole were not run.

The copy of 261eb5c had 39 scenarios, so the two scenarios that pause a link
clock across register-domain resets, which exercise the epoch handshake at
the top level, were not in these runs. They passed with this change in CI on
a7598ed and again on fd9e4cb (clock_pause_reset 42 s, clock_pause_two_resets
41 s). A co-simulation of the cells of 7c668f5 against the new ones in
Icarus (the epoch handshake, both plain options and record_fifo, random
clocks with source pauses and resets on either side, 20 ms) gave no mismatch
in 4,242,873 compares, with 78,981 epoch arrivals and 5,326 `src_reset_seen`
pulses, and 2,362 mismatches with the epoch check planted away. That bench is
not in the repository.
