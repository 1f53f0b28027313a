# Register-domain reset: foreign frames, a paused link clock, display resets

Three faults were reported against a reset of the register domain alone and
against the display events. Two of them failed their new cases on release
1.1 (85be6ad) and are fixed. The third did not fail and nothing was changed
for it. Every run used a copy of the tree at 6e30f10 with the changed files
laid over it, and the "before" runs put the same testbenches on a copy of
85be6ad. Both runners of the unit testbenches were used as committed
(`tests/unit/records/run.sh`, `tests/unit/regs/run.sh`).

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
