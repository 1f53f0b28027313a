# Register-domain reset: foreign frames, a paused link clock, display resets

Three faults were reported against a reset of the register domain alone and
against the display events. Two of them failed their new cases on release
1.1 (85be6ad) and are fixed. The third did not fail and nothing was changed
for it. Every run used a copy of the tree at 6e30f10 with the changed files
laid over it, and the "before" runs put the same testbenches on a copy of
85be6ad. Both runners of the unit testbenches were used as committed
(`tests/unit/records/run.sh`, `tests/unit/regs/run.sh`).

The first fixes below used a one-bit reset epoch in `bus_sync` (RESET_EPOCH)
and a `pulse_sync` for the reset end. A review then showed two resets in
one pause defeating both, and the last section replaces them with
`bus_sync_epoch`, a five-bit Gray count of the receiving half's resets.

## Foreign-frame reports

`u_foreign_sync` in the register domain had no DROP_IN_DST_RESET, unlike
the snapshot and display event crossings, so a report in transfer when the
register domain was reset came out after the reset. A second frame that had
found the handshake busy was also sent once the handshake was free again,
after the reset.

The new case in the records testbench sends two foreign frames of link 4
nine link clocks apart and resets the register domain 0 to 177 ns after the
first, in steps of 3 ns, for 2 or 30 register clocks. A third sweep pauses
the link clock 0 to 10 link clocks after the first frame for 640 ns, with a
reset of 10 register clocks inside the pause. On 85be6ad:

    FAIL 77506750000 register reset 0 ns after two foreign frames, 2 clocks long: second frame at the end of the reset gave 2 reports, the last 80, FOREIGN_LAST 80
    FAIL 77551110000 register reset 54 ns after two foreign frames, 2 clocks long: 2 reports after the reset, the last 92, FOREIGN_LAST 92
    records verilator: 665 passed, 130 failed
    records icarus: 365 passed, 130 failed

The crossing now uses DROP_IN_DST_RESET, and the link sees the end of
`reg_rst` through a `pulse_sync` and drops a frame still waiting for the
handshake. A paused link clock defeats both: the acknowledge that the reset
raises can fall again inside the pause, and the link offers its waiting
frame at the first edge after it, before the end of the reset has reached
it. We added RESET_EPOCH to `bus_sync` for this. The receiving half counts
its resets in one bit that no reset clears, the sending half stamps every
word with that bit as it last saw it, and the receiving half drops a word
with the old stamp. With the gating taken out again the case failed 75
checks in Icarus, and with RESET_EPOCH off one check of the pause sweep, so
each part is needed.

## Counter snapshot across a link-clock pause

This is design review RS-6. The review's bench was never part of the
repository, so we wrote its case again as a sweep at the end of the link
statistics testbench: a request with lines arriving, the link clock paused 0 to 10 link
clocks after it for 640 ns (under the 64 register clocks of the watchdog),
and a reset of 2 or 10 register clocks 100 ns into the pause. No answer may
come after the reset without a new request, and the counters must read zero
until one comes. On 85be6ad:

    FAIL 8076230000 link clock paused 0 link clocks after a request, register reset 2 clocks long in the pause: 1 answers after the reset without a request
    FAIL 8076230000 link clock paused 0 link clocks after a request, register reset 2 clocks long in the pause: counters read 0000000000000000002e00000000000000000000 after the reset
    link counter snapshots verilator: 12765 passed, 12 failed

The review's objection to gating the register side holds, so the fix has
three parts. The snapshot transfer uses RESET_EPOCH, which drops a snapshot
that the link sends before it has seen the reset end. A request still in
its synchronizer when the clock stops reaches the link after the pause
together with the end of the reset, or one clock ahead of it, so the end now
drops a pending request even in the clock in which a send or a new request
would meet it. To keep that from dropping a request made in the first
register clock after the reset, the register side sends every request one
register clock late. Each part was taken out once:

| Copy of link_stats | Failed checks |
| --- | --- |
| 85be6ad | 12 |
| without RESET_EPOCH | 8 |
| without the end of the reset taking priority | 14 |
| without the late request | 1,425 |
| as committed | 0 |

A snapshot dropped this way takes its counts with it, as one dropped in
transfer does. A new request made while the link clock is still paused after
the reset would arrive together with the end and be dropped as well. The
device cannot make one, because a write frame of 56 bits takes 11.2 us at
the 5 MHz limit of the SPI port, against the 1.28 us of the watchdog, and
the sweep does not try.

## A display event after the display's own reset

The confirmation that follows a register-domain reset also fires two pixel
clocks after a display leaves its own reset, because its `sync_bit` is reset
to asserted with the display. The concern was that this could let the host
read an event that did not happen. It cannot. `display_status_tx` ignores
every confirmation and sends nothing for its first seven clocks after a
reset, and its credit starts set anyway.

Case T20 of the register-domain testbench resets display 1 through
DISPLAY_RESET while it sends 200 events and the other displays send 80 each,
0 to 177 ns into the stream in steps of 3 ns. Every record of display 1 must
be an event it sent, once and in order, every event sent more than 1 us away
from the reset must be logged, and every display must send all its events.
It passes on 85be6ad ("3617 passed, 0 failed" with T20) and after the
changes. Copies of 85be6ad without the seven-clock wait, without the credit
or without the reset mask of the log port passed too. A copy that clears the
handshake word on a source reset and has no reset mask failed 14 checks with
a record of payload 0, so the case does see an invented record. The RTL was
not changed for this item.

## Results

| Run | 85be6ad | after |
| --- | --- | --- |
| records, Verilator | 665 passed, 130 failed | 795 passed, 0 failed |
| records, Icarus (`+short`) | 365 passed, 130 failed | 495 passed, 0 failed |
| link counter snapshots, both simulators | 12,765 passed, 12 failed | 12,777 passed, 0 failed |
| skew snapshots, both simulators | 12,297 passed, 0 failed | 12,297 passed, 0 failed |
| register domain (Verilator) | 3,617 passed, 0 failed | 3,617 passed, 0 failed |

`scripts/lint.sh` is clean. `make unit-sizes` passes all 50 units: each
link_stats grows from 404 to 407 LUT4 and from 505 to 511 FF (+1.8% and
+2.8% on release 1.0), the register bus from 6,813 to 6,909 LUT4 and from
4,915 to 5,012 FF (-4.4% and +2.1%), and the glue stays at 1,346 LUT4 and
3,228 FF, so the option costs nothing where it is off. The flattened image
is 43,418 LUT4 and 30,979 FF (release 1.1: 43,494 and 30,867).

The short reset scenarios pass before and after (`tests/run_scenarios.sh -j
3`, 5 passed, 0 failed each time):

| Scenario | 85be6ad | after |
| --- | --- | --- |
| reset_alone | pass, 122 s | pass, 113 s |
| reset_each_domain | pass, 160 s | pass, 146 s |
| image_reset | pass, 93 s | pass, 88 s |
| snapshot | pass, 123 s | pass, 112 s |
| stopped_clock | pass, 167 s | pass, 179 s |

The scenarios ran before the waiting foreign frame got its own signal name
in the register domain, an equivalent rewrite. Lint, the unit testbenches
and the size check above ran again on the final files.

No top-level scenario covers the two fixed faults, because the testbench
stops a link clock only in whole line periods, far beyond the watchdog. The
short four-state run (`tests/xcheck/run.sh --short`) passed with 172 checks.
The full four-state runs, the crossing check after routing and the full CI
were not run for these changes.

## Several register-domain resets in one link-clock pause

This is design review RV2-1. The one-bit epoch and the `pulse_sync` toggle
that carried the end of `reg_rst` to the link both change once per reset, so
two resets inside one pause of the link clock cancel out. The link then
serves its old counter request, or sends its waiting foreign frame, after the
pause with a stamp that matches again.

These runs used a copy of the tree at d9600e5 with the changed files laid
over it, and the same testbenches on a copy of 85be6ad. We added rounds to
the two pause sweeps. In the link statistics testbench a
second reset of 2 register clocks follows 2 or 6 clocks after the first (of
2 or 10), and in the records testbench a second reset of 2 clocks follows 3
or 7 clocks after the first, both inside the 640 ns pause. On 85be6ad these
rounds fail 24 checks of the counter bench and 22 of the records bench, and
on the RTL just before the fix:

    FAIL 8259670000 link clock paused 0 link clocks after a request, register resets of 2 and 2 clocks 2 apart in the pause: 1 answers after the reset without a request
    FAIL 77905490000 link clock paused 9 link clocks after two foreign frames, two register resets 3 clocks apart in the pause: 1 reports after the reset, the last 89, FOREIGN_LAST 89
    records verilator: 833 passed, 6 failed
    link counter snapshots verilator: 13309 passed, 40 failed

The epoch option left `bus_sync` for a handshake of its own,
`bus_sync_epoch`, whose register side counts its resets in five Gray-coded
bits, each through its own `sync_bit`. The link takes any change of its copy
of the epoch as the end of a reset (`src_reset_seen`), so the two
`pulse_sync` cells and their `reset_ending` flops are gone. The bound on the
width is in the clock and reset plan, section Clock crossings: steps are at
least three register clocks apart, and a pause under the watchdog holds at
most 23 of them. The epoch has a module of its own rather than one more
output on `bus_sync`, because the lint would then ask for that pin on every
other `bus_sync` instance, and a hierarchical reference to it is refused by
the elaboration of `make unit-sizes`, which keeps the hierarchy. A copy with
the epoch cut to one bit but still seen as a change failed the same 40
checks, so the width is needed as well.

| Run | before the fix | after |
| --- | --- | --- |
| records, Verilator | 833 passed, 6 failed | 839 passed, 0 failed |
| records, Icarus (`+short`) | 533 passed, 6 failed | 539 passed, 0 failed |
| link counter snapshots, both simulators | 13,309 passed, 40 failed | 13,349 passed, 0 failed |
| skew snapshots, both simulators | 12,297 passed, 0 failed | 12,297 passed, 0 failed |
| register domain (Verilator) | not run | 3,617 passed, 0 failed |

The six short scenarios pass after the fix (`tests/run_scenarios.sh -j 3`,
6 passed, 0 failed): reset_alone 112 s, reset_each_domain 265 s,
image_reset 128 s, snapshot 146 s, stopped_clock 175 s and foreign_frames
95 s, all sharing three cores with a synthesis. `scripts/lint.sh` is clean
and the short four-state run passed with 172 checks. `make unit-sizes`
passes all 50 units before and after, against release 1.0:

| Unit | d9600e5 | after | release 1.0 |
| --- | --- | --- | --- |
| each link_stats | 407 LUT4, 511 FF | 425 LUT4 (+6.2%), 524 FF (+5.4%) | 400 LUT4, 497 FF |
| register_bus | 6,917 LUT4, 5,012 FF | 7,000 LUT4 (-3.1%), 5,123 FF (+4.3%) | 7,224 LUT4, 4,911 FF |
| image, flattened | 43,540 LUT4, 30,995 FF | 43,687 LUT4, 31,267 FF | 42,772 LUT4, 30,527 FF |

The crossing check after routing was not run. It sorts crossings by the
module that holds the flops, and the epoch, request, acknowledge and data
paths of the two handshakes now lie in `bus_sync_epoch`, which none of its
kinds names yet. The top-level scenarios cannot make the fault either,
because the testbench stops a link clock only in whole line periods.

## Crossing check after routing

Seed 2 at speed grade 7 was placed and routed on commit 3573485 (the one-bit
epoch), router1 in 426 s with every clock met. The crossing check then
failed on the stamp:

    FAIL  unlisted crossing link>reg: g_link[0].u_path.u_stats.snap_transfer.hold_epoch (bus_sync) -> panel_en_LUT4_A_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_1.CE (bus_sync)
    FAIL  crossings: 1344 problems in 5580 crossings

The stamp is held with its word and compared in the cycle that captures the
word, so it reaches the capture enables of the receiving flops, a pin that
the kind "bus_sync data, link counters" did not allow. That kind now allows
CE as well, with the same bound of one destination period, and the same
routed design then passed ("5580 crossings ... all listed and within their
bounds"). With the five-bit epoch of bus_sync_epoch the release run of
7c668f5 passed with 11,068 crossings.
