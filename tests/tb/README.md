# Top-level testbench

The testbench drives `vashon_top` at its pins. Eight source models send ARINC 818
traffic on their own recovered clocks, an SPI host model sets the image up and
polls it, and four LVDS monitors turn the serial pins back into lines. At the end
of a run the scoreboard compares every panel line with a reference model of the
sources and applies the customer's two pass conditions to it.

Run everything with `tests/run_scenarios.sh`. It builds the testbench once with
Verilator into `build/tb/rtl`, runs every scenario of `tests/cases` in parallel
(8 at a time, 600 s each), and ends with a line such as `16 passed, 0 failed`.
A scenario passes only when the simulation prints `TB PASS` and exits cleanly, so
a time-out, a crash or a scenario file that does not parse is a failure.
The long scenarios of `tests/cases/long` run outside CI with `make full-runs`,
side by side, each with its own build folder under `build/full`.

| Option | Effect |
| --- | --- |
| `-j N` | runs N scenarios at once |
| `--timeout S` | wall-clock limit per scenario |
| `--stub` | builds against the behavioural stand-in in `stub/` instead of `rtl/files.f` |
| `--break` | runs with each scenario's broken expectation; a scenario then passes only when a check fails |
| `--plusarg ARG` | passes a diagnostic plusarg to every run |
| `--out DIR` | builds and logs in DIR, so that several runs can go side by side |

## Sources

A source model (`tb_link_source.sv`) is one link as the deserializer delivers it.
Its clock runs at 106.25 MHz with its own offset and drift in ppm and can be
stopped. It encodes 8b/10b with running disparity and shifts the 20-bit words by a
fixed bit offset, so that the word boundary is never the symbol boundary the
source used. The two links of a display carry the same video on one timeline,
copy B delayed against copy A by the display's skew in line periods (negative
when B is early).

Each video frame is one ADVB container. The container header frame goes out in
the last blank line slot before line 0, and every active line follows in its own
slot as two FC frames of 3 x H_ACTIVE / 2 payload bytes, SEQ_CNT = 1 + 2L + h and
Parameter = the container count. The source line period is H_TOTAL / 65 MHz,
scaled by the display's source rate offset. The pixel values are a hash of the
display, the video frame, the line and the pixel, so the scoreboard can recompute
any line without storing it. A copy's container count is the video frame plus a
per-link base, so the two copies need not agree on their counts.

The source records for every line whether both frames left it intact and when the
last EOF word reached the pins. That table is the ground truth of the scoreboard.
It also records every FC frame it queued, with its SEQ_CNT, container count, a bad
CRC, the header checks it fails and the time its last word left, and the expected
link counters are counted from that record.

The headers follow the ADVB profile of the specification. Every frame carries
R_CTL 0x44, D_ID 0x0010kk for link k, CS_CTL 0, S_ID 0x0020dd for display d,
TYPE 0x61, F_CTL 0x300000, DF_CTL 0 and OX_ID and RX_ID 0xFFFFFFFF. SEQ_ID is the
low byte of 37 x count + 5, so it is the same in every frame of a container and
changes from one container to the next. Word 15 of the container header payload
is 3 x H_ACTIVE x V_ACTIVE, big endian, and word 0 the container count.

A foreign frame (keyword `foreign`) replaces one half of a line by a frame with a
good CRC that fails one header check. Its payload still holds the line's own
pixels, so a foreign frame that got through would show as valid video. The ground
truth counts such a line as not delivered by that copy.

| Kind | Frame sent | Reasons |
| --- | --- | --- |
| 0 | R_CTL 0x04 | 0x01 |
| 1 | D_ID with bit 6 of its last byte inverted | 0x02 |
| 2 | S_ID with bit 6 of its last byte inverted | 0x04 |
| 3 | TYPE 0x08 | 0x08 |
| 4 | DF_CTL 0x20 (a network header announced) | 0x10 |
| 5 | F_CTL 0x200000 | 0x20 |
| 6 | another SEQ_ID | 0x40 |
| 7 | container header of the XGA geometry, another SEQ_ID and the container's own count, sent after the line and replacing nothing | 0xC0 |
| 8 | half 0 eight pixels wider, half 1 eight pixels narrower | 0x80 |
| 9 | line number 256 higher, so its low eight bits are unchanged | 0x80 |
| 10 | container header of the scenario's own geometry, another SEQ_ID and the container's own count, sent after the line and replacing nothing | 0x40 |
| 11 | container header of the scenario's own geometry, another SEQ_ID and the container's own count, sent between half 0 and half 1 of the line and replacing nothing (h is 0) | 0x40 |
| 12 | container header of the XGA geometry and the container's own count and SEQ_ID, sent between half 0 and half 1 of the line and replacing nothing (h is 0) | 0x80 |

Kinds 11 and 12 put a container header frame (74 link words) between the two
halves of a line, so the line takes 518 of the 549 link words of its slot and
its half 1 ends 74 link words late. The latency of that line and its configured
skew leave those words out, as for the idles of a `late` line. The line still
counts as delivered by that copy, because both of its frames arrived intact.
The link holds both headers back, because a container header is passed on only
at the end of a good frame (the specification, section Header checks), and the
line completes on that copy.

A loss of signal from `los` flushes the source and sends random words with
`link_lock` low. One from `los_code` keeps the source running instead. The
source raises `link_los` with the first word of an idle at least 16 link words
after the given line has ended, while `link_lock` stays high and the idles run
on at the same word boundary. It lowers `link_los` the given number of link
clocks later, an even number, so that the fall also comes at the start of an
idle, and the n-th word from the fall carries a code violation in its second
symbol. Word 1 is the first word sampled with `link_los` low, so ordered sets
start in the odd words. The violation replaces D21.4 or D21.5 by an invalid
symbol with the same number of ones (0x08F, 0x0F0 or 0x30F, bit a in bit 0),
so the running disparity after it is the source's own and no comma appears
anywhere in the stream. A loss that would meet an FC frame before its
violation has gone out is an error. The vertical blanking after the last
active line leaves about 1,700 link words in the short-frame geometry.

Word sync decides only some positions of the violation (specification, Word
sync). In words 1 to 5 fewer than three ordered sets have arrived since the
fall, so sync cannot be back and the word must not count as an invalid word.
The third set fills words 5 and 6, and the image may take a few more words to
declare sync, so a violation from word 32 on must count exactly once. A
scenario with a violation in words 6 to 31 does not parse.

## Short-frame geometry

Every scenario runs H_ACTIVE 256, H_TOTAL 336, V_ACTIVE 24 and V_TOTAL 28, so a
frame lasts 145 us.

| Figure | Value |
| --- | --- |
| Line period T | 336 / 65 MHz = 5.169 us = 549.2 link clocks |
| One FC frame of a line | 4 + 24 + 384 + 4 + 4 bytes and 6 idles = 444 bytes = 222 link words |
| One line | 444 link words, 80.8 % of the line slot |
| Container header frame | 124 bytes and 6 idles = 74 link words, in a blank line slot |
| Nominal latency | 6 T = 2016 pixel clocks = 31.02 us |

## Host

The host model (`tb_spi_host.sv`) runs SPI mode 0 at 5 MHz. At start-up it waits
for PLL lock in STATUS, holds all links and then all displays in reset, writes the
geometry, LOCK_WINDOW 32, ADMIT_FRAMES 2 and PANEL_CONTROL, reads the geometry
back, and loads its own fail pattern of H_ACTIVE pixels for every display at
0x1000 + 0x400 x d. It then releases the displays and the links. Loading the
patterns takes 6.6 ms of the run, because each display needs one 8,216-bit frame.
A display named by `default_pattern` gets no pattern and keeps the built-in one,
red and black bars of 32 pixels, red first (R = 0xFF). The host releases the
displays and links no earlier than 1.33 ms after `reset_n` rises, when the clock
watchdogs have let the links go, so that the release is the moment the event
timestamps are calibrated against even when no pattern is loaded. PANEL_CONTROL
is 0x0F with bit d + 4 set for every display named by `jeida`.

While the links are held in reset, before the geometry is written, the host
writes HDR_EXPECT 0x00036144 (R_CTL 0x44, TYPE 0x61, D_ID and S_ID checked),
HDR_D_ID and HDR_S_ID of every link. A write not answered 0xA5 is reported with
the other checks at the end of the run.

A `snapshot` round writes SNAPSHOT of each link at a quiet time of that link,
between a quarter line period after its last active line ends and a quarter line
period before its container header, so that no frame or line of the link ends
near the snapshot. The word takes effect at the last rising SCK edge of the
write. Two writes fit in one quiet time when the skews allow it, and the host
keeps the bus between writes that close together. It reads offsets 0x1 to 0xF
of every link in one 15-word burst each, repeated while SNAPSHOT [0] reads 1,
in the gaps between writes and the rest at the end of the round with the bus
held. A round takes about eight frames and waits for the one before it, so that
no figure is overwritten before it is read. A `link_snapshot` writes SNAPSHOT of
one link at its quiet time in the same way, reads it at once and also waits for
a round in progress.

A `link_enable` write takes out every copy whose bit it clears, from the
end of its frame on, and the copy counts as disturbed until a later write
sets the bit again. The host does not write LINK_ENABLE again after a reset
of the register domain, so a scenario with both does not parse.

The poller, the scenario actions and the snapshot rounds get the SPI bus in the
order they asked for it.

While the video runs, the host starts a poll every 64 us. A poll reads the four
display STATUS registers, reads EVLOG_COUNT on its own and pops up to 12 records
(one three-word burst each). EVLOG_COUNT is never read in a burst, so that no read
runs on into EVLOG_POP. After the last frame the log is drained completely.
`poll_period` sets another poll period. With `evlog_period` the polls leave the
log alone, and the host reads it empty once per period instead, in a loop of its
own that pops until EVLOG_COUNT reads 0. The EVLOG_COUNT frame of each read
starts exactly one period after that of the read before, and `evlog_late` holds
one read back by a given time. The first count of a read is the backlog since
the last read, and every read prints it.

With `geometry_reset` the host changes the geometry as the interface document
asks (Global block). At the given line of display 0 it takes the bus, holds
every link and then every display in reset, writes H_ACTIVE, H_TOTAL, V_ACTIVE
and V_TOTAL, and writes DISPLAY_RESET 0 the given number of microseconds after
the end of that write. It keeps the bus throughout, so that no poll comes in
between. The links stay in reset to the end of the run, so every display runs
in ACQUIRE at the new nominal timing. The sources keep the scenario's own
geometry, which no link takes in any more. The checks that need video (the
panel lines, the frame steps, the failed-line records and their lines) end
one line period before the change, and lock is judged on the last poll before
it instead of at the end.

## Monitors

An LVDS monitor (`tb_lvds_monitor.sv`) takes each rising edge of the clock pair
as the start of slot 5, samples the data pairs in the middle of every slot and
checks the clock pair for the 1100011 pattern. Slot 0 is sent first and the data
pairs follow the VESA 24-bit table, or the JEIDA 24-bit table of the specification
for a display named by `jeida`.

| Pair | Slot 0 | 1 | 2 | 3 | 4 | 5 | 6 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| data 0 | G0 | R5 | R4 | R3 | R2 | R1 | R0 |
| data 1 | B1 | B0 | G5 | G4 | G3 | G2 | G1 |
| data 2 | DE | VS | HS | B5 | B4 | B3 | B2 |
| data 3 | 0 | B7 | B6 | G7 | G6 | R7 | R6 |

A line is a run of DE, and the first DE line after a change of VS is line 0. A
line matches the fail pattern or the content of one video frame, or neither. The
monitor also counts full-width lines with the slots read last to first, so that a
serializer sending its slots in the other order shows up as one clear error.
It keeps the time of every HS and VS rise and of every DE run with its width
for the geometry check after a release.

## Scoreboard

Each panel line is judged by the time at which its DE rises. The scoreboard
follows the reference copy of every display through the run as the frame lock
does, and takes the reference in force at that time. Of the source lines with
the panel line's number, the line is tied to the one whose end on the reference
copy plus 6 T lies nearest, and the latency is the time from that end to the
first DE slot of the panel line, less 6 T.

The reference changes at these events:

* a copy admitted while the other copy is out becomes the reference;
* a copy admitted while the other copy is in is measured at its first lag, the
  later arrival of the first line, from its admission record on, that both
  copies brought intact while in service. The earlier copy at that line becomes
  the reference;
* when the reference leaves before that first lag, the copy that stays becomes
  the reference.

Any other drop of the reference keeps it, because the frame lock keeps the lag
of the copy that stays. A line that the reference copy did not bring while in service
is timed from its end on the other copy, less the difference of the planned
ends of the two copies (slot start, the copy's own line delay and 50 + 1.5 x
H_ACTIVE link words). With neither copy the planned end of the reference is
used. The extra idles of a `late` line are left out, since one late record does
not move the display.

A record reaches the frame lock, and a DE decided in that clock reaches the
pins, 16 to 19 pixel clocks after the record ended at the pins (specification,
Frame lock, Latency). A DE that rises 16 to 19 pixel clocks after the first lag
may therefore come before or after the frame lock has seen the lag. The lag
never moves the timing by itself, though. A move beyond the move limit ends
LOCKED, and a smaller one waits for the next step point, so the panel still
runs at the old phase. Such a line is judged against the reference in force
at its start, which is the old one, whether it shows video or not. A line
lost on both copies and due in that window is looked for at the old phase too.

Steady timing never puts a DE in that window. The reference changes at a first
lag only when the admitted copy is the earlier one, so the lag is the arrival
of the lag line j on the old reference, and the panel runs 6 T behind that
copy. The DE of line j - 6 rises within a pixel clock or two of the lag and
that of line j - 5 one line period (336 pixel clocks) after it. A `line_delay`
of the old reference moves its lines and the panel together, and one of the new
copy does not move the lag, nor does a late line of that copy. A rate offset
adds a phase error of about 6 pixel clocks at 300 ppm (specification, Frame
lock, Latency), too little to reach the window. What remains is a late lag line
on the old reference. With x pixel clocks of `late` idles and a latency of d
(-1 to +2 pixel clocks), the DE of line j - 5 rises 336 + d - x pixel clocks
after the lag, so x must lie near 318. The idles go out in pairs of link words
(1.22 pixel clocks), and such a line fills the slot of the next one, which is
then lost on that copy.

In `first_lag_window`, copy A of display 0 is one line ahead of B, starts late
and is admitted with line 5 of frame 7, because its lines 0 to 4 are bad. Line
5 of B comes 319 pixel clocks late (261 pairs, 319.3 pixel clocks). The DE of
line 0 of frame 7 then rises 17.0 pixel clocks after the lag and shows video
from B, at the old phase. Displays 1 and 2 repeat the case with lateness 318
and 320 and A one and two lines ahead, and on display 3 copy B is ahead and A
brings the late line. `move_first_lag` is the same case with a lateness of
312 pixel clocks, where the DE rises 23 to 25 pixel clocks after the lag and
falls outside the window.

When the reference leaves, the new reference may take over at any time from
the start of the disturbance to 5 us later, or to 100 us later for a host link
reset (its SPI write may wait for the bus) and three line periods later for a
count restart (the copy leaves at the second record of the new count). Inside
that span a video line is judged against the reference that puts the frame it
shows nearest, and any other line against the new one.

When the reference leaves before the first lag and the copy that took over
leaves too, the display goes from SLEW to HOLDOVER without reaching the new
phase. The timing moves only by slew steps, in the first blanking line of a
panel frame and only after a record of the new reference has seeded the step,
so HOLDOVER holds the old reference moved by the steps taken, each at most
H_TOTAL - 128 pixel clocks. The scoreboard follows the old reference in that
case, timed by its planned ends and shifted by those steps. In
`long/xga_log_load8`, A leaves at line 141 of frame 8 and B one to four lines
later, before any step point, so frames 9 and 10 are held at the phase of A.
`unmeasured_both_lost` is the same case on short frames.

For example, in `return_mid_frame` copy B of display 1 returns one line before
A and is admitted with line 5 of frame 10, because its lines 0 to 4 are bad.
A loses lines 5 to 11, so the first lag comes with line 12 on A. Lines 0 to 6
rise before that lag and are shown 6 T after A, lines 5 and 6 from B, and the
lines after it show the fail pattern while the display slews to B.

A display counts as LOCKED for a panel line when the last STATUS poll before the
line and the first one after it both read LOCKED and the log holds no lock-state
record of that display between the two polls. It counts as slewing when both
polls read SLEW, again with no lock-state record between them. While the log
is busy, each poll also pops up to 12 records and the polls come several
hundred microseconds apart, so a whole LOCKED spell can lie between two SLEW
polls. Only LOCKED shows video, so a video line whose polls do not
both read LOCKED is still held to the latency tolerance, for example when
LOCKED ends between two polls. Such a line does not count towards the spread of
the display's latency.

A copy delivers a line intact when both FC frames left the source untouched and
the link carried them to the end. After any disturbance of a link (a stopped
clock, loss of signal, a late start, a count restart or a host link reset) the
copy is admitted again with the first good record of the frame that completes
ADMIT_FRAMES clean frames in a row. The frames are counted from the first
container whose header slot starts after the disturbance has cleared, and a
frame is clean when every active line of it arrived intact on that link, so bad
lines in the first frames of a returning copy put its admission off. For a
stopped clock the clearing time includes the 1.31 ms for which the clock monitor
holds the link in reset. The copy counts again for delivered lines from the
frame after its admission frame, so that a decision one frame late still
passes. A copy with no disturbance before its first line counts from line 0.

That allowance covers only a fail pattern. Every video line must also come
from a copy that was admitted at the line's start, because the selector looks
the line up in the horizontal blanking before it and takes only the slots of
an admitted copy (specification, Display side, and Admission and removal). The
pixels are the same on both copies, so the scoreboard asks which copies brought
the line intact. For one of them, the admission record must have ended at the
pins at least 4 pixel clocks before the blanking starts there (the 16 clocks
of the record path less 12 for the selector's scan), and the line must have
ended before that copy was taken out. Records that arrived before the admission count, since they fill the
mirror, and so do those that drain after a drop. A line whose only intact
copy fails this test is an error whether or not the scenario names it, for
example a line of frame 9 in `video_unadmitted`, where the other copy lost it
and the returning copy is admitted only with line 0 of frame 10. Lines before
a display or image reset has been followed by LOCKED again are left out, as
for the other checks.

The checks are:

| Check | Rule |
| --- | --- |
| Intact line while LOCKED | video of exactly that line, at 6 T within +-16 pixel clocks |
| Video line | the line arrived intact on a copy that was admitted at the line's start |
| Constant latency | every locked line within +-6 pixel clocks of the display's mean latency |
| Line lost on both copies, or shown while slewing | fail pattern, and a failed-line record (type 9) with its bit set, stamped within 40 line periods of the line. A register-domain reset or `reset_n` clears the log, so lines shown within 40 line periods before such a reset ends are exempt from the record check |
| Fail pattern in ACQUIRE or HOLDOVER | a failed-line record as above |
| Fail pattern for a line intact only on a copy not yet admitted | a failed-line record as above, for lines shown after the first lock and at least 40 line periods before the end of the run |
| Every failed-line record | names only lines that did show the fail pattern |
| Any panel line after the first lock | full width, inside V_ACTIVE, either the fail pattern or video of the due frame |
| Frame phase | each panel frame within one line plus the line trim of the nominal frame length |
| Lock | every display LOCKED by the scenario's `lock_by` frame and at the end, or at the last poll before a `geometry_reset` |
| Log | no overflow and no lost-record report (type 12) |
| Log backlog | the first count of a read at most 236 records when the read starts at most 15 ms after the last one, and at most 344 when it starts at most 30 ms after it (specification, Event log rate and capacity) |
| Link log windows | at most eight records of a link in each log window (timestamp bits [21:15]), and a type 6 record only as the link's first record in the window after one with eight. In every full window the records written and the counts of the next type 6 record add up to the sync and reset events the scenario made there, and the type 6 record reports a foreign frame only if the window had one but no type 7 record |
| Log reads | every pop returns a valid record (EVLOG_DATA2 bit 31), since each follows an EVLOG_COUNT that named it |
| `expect_held_length` | every panel frame in HOLDOVER within 2 pixel clocks of the locked length, the mean of the last four frames in LOCKED |
| `expect_nominal_length` | every panel frame in ACQUIRE exactly H_TOTAL x V_TOTAL pixel clocks (within 0.5) |
| `expect_phase_rate` | every panel frame outside ACQUIRE differs from the source frame by at most H_TOTAL + 1 pixel clocks |
| `expect_log_rate` | at most n records of the display per frame |
| `expect_offsets` | every copy admitted while the other copy is in learns the count offset of the other one, corrected by the difference of their container counts |
| Link snapshot | each count equals the source's events between the link's two snapshots: frames ended, CRC errors, good lines, bad lines, sequence gaps, foreign frames, sync lost and sync acquired (the first snapshot counts from the start-up release, with one sync acquired); invalid words 0 to 3 per `los`, and for a `los_code` exactly one when its violation comes from word 32 on and none otherwise; overruns 0 |
| Link skew | late lines, SKEW_MIN and SKEW_MAX of each snapshot and the live SKEW against the configured skew, within +-3 pixel clocks |
| Link registers | HDR_EXPECT, HDR_D_ID and HDR_S_ID read back as loaded; FOREIGN_LAST holds the reasons of the link's last foreign frame since the last register domain reset; RESETS 0 or 1 on a link never reset by the scenario |
| Foreign-frame records | exactly one type 7 record per link and log window with a foreign frame, with the reasons of the window's first one and payload 0, and none in other windows. After a register domain reset the windows start again from the reset and hold only the frames that ended after it |
| Geometry after a release | in the release window after every display release, each line lasts H_TOTAL pixel clocks from HS rise to HS rise and each DE run is H_ACTIVE pixels wide, and each whole frame lasts V_TOTAL x H_TOTAL pixel clocks with V_ACTIVE DE runs, all within 0.5 pixel clock, for the geometry written before the release |

The window check places the events of a link from the scenario: reset released
and sync acquired at the start-up release, and sync lost and sync acquired at
the start and the end of every loss of signal. An event may reach the log up to
50 us after its cause. A full window is an error when it cannot be judged,
because one of its events lies that close to its edge, because the link also
has a stopped clock, a host reset, a late start, a geometry change or a reset of
the image or the register domain, or because the run ends before the next
window begins.

The configured skew of a line is the display's `skew` (or `skew_change`) x
H_TOTAL plus the `late` and `line_delay` idles of copy B less those of copy A.
The tolerance of +-3 pixel clocks is the sum of the word timing of the two
sources (each line ends on a clock edge of its own link, up to 0.6 pixel clock
apart), the 3 to 4 pixel clock spread of the record path that the specification
gives under Frame lock, Latency (1 pixel clock between the copies) and the one
pixel clock resolution of the timestamps. A line whose skew lies within the tolerance of four line periods
may or may not count as late, and a line measured within 2 us of a snapshot or
while a copy is not established may fall in either interval. Bad lines and
sequence gaps are judged only in an interval without foreign frames, because the
specification leaves open whether a foreign frame opens a line or continues the
SEQ_CNT order. A snapshot interval with a reset of the link or of the register
domain is not judged, except one across a short pause of the link's clock
(Resets, below).

The tolerance of +-16 pixel clocks is `LATENCY_TOLERANCE` in `tb_pkg.sv`, the
specification's bound of half the default lock window. The image takes its own
fixed pipeline delays out with RECORD_DELAY (specification, Frame lock,
Latency), so the latency is judged at the pins against 6 T directly.

A `source_step` moves the line slots of both copies in the source timeline,
so the line ends, the planned ends of lines lost on a copy and the configured
skew all follow it, and each panel line is judged against the moved arrivals
as usual. The move limit is half the lock window less 4 pixel clocks (12 at
the default window). A step within it keeps LOCKED while the loop pulls the
panel over, so the lines after it may lie off the display's mean latency by
the step as well, on the side of the old phase. The mean is then taken from
the lines before the step. A larger step must end LOCKED before a line of
the moved frame is shown and gets no such allowance, so a video line shown
at the old phase fails the spread or the tolerance. Every fail-pattern line
after a step must be logged, whatever the polls around it read. The frame
phase check and `expect_phase_rate` compare each panel frame with the source
frame at the source's rate and leave the step out, because the panel has to
make the step up by its own moves of at most one line per frame. The
scoreboard also measures line 0 of the stepped frame on both links against
line 0 of the frame before, and that distance must be the source frame plus
the step, within 1.5 pixel clocks. In `phase_step` the four displays step by
+89, -57, -26 and -210 pixel clocks before frames 10 to 13 and must each go
to SLEW and lock again, and in `phase_step_small` they step by +8, -8, +10
and -10 and must stay LOCKED throughout.

A `link_step` moves the line slots of one copy alone, and its line ends,
planned ends and configured skew follow it in the same way. Line 0 of the
stepped frame must then have moved by the step on that link and stayed put
on the other one. The moved copy must stay the later copy, or the scenario
does not parse, so the reference does not change and the display must stay
LOCKED while it learns the new lag. A fail-pattern line after the move is
therefore an error whenever an admitted copy brought the line intact, whatever
the polls around it read, and every video line is held to 6 T after the
earlier copy. In `later_copy_move` the later copy moves by +45, +35, -30
and -50 pixel clocks at lags of 0.5 T to 3.1 T, with A later on two
displays and B on the others. On display 2, B goes from 3 T + 20 to 3 T - 10
behind A. A snapshot round after the moves reads the skew figures against
the moved timing.

In `late_step` both sources move two to five line periods later, so the
moved line 0 arrives less than a line period before the old phase would show
it. Display 0 steps by 5.1 T with its copies 12 pixel clocks apart. On
displays 1 to 3, copy B runs 2.96 T, 3.04 T and 1.8 T ahead of A and is taken
out through LINK_ENABLE two frames before steps of 2.0 T, 2.15 T and 3.15 T,
so the display keeps B's lag on A alone. Line 0 and the lines after it must
show the logged fail pattern, and a video line shown at the old phase is an
error whatever the polls read. The slew moves the display by
at most H_TOTAL - 128 pixel clocks per frame, so display 0 needs 11 frames
to get there.

`near_line_step`, `late_step_lost_record` and `late_step_near_bound` move both sources by less than
a line period, with copy B taken out through LINK_ENABLE two frames before
the step, so the samples come from A with B's lag. In `near_line_step` B
runs 3.96 T to 4.0 T ahead of A and the step is 250 to 254 pixel clocks.
The second far sample of A then reaches the frame lock only after the DE
rise of the moved line 0 at the old phase has been decided. In
`late_step_lost_record` B runs 3.3 T to 3.7 T ahead, the step is 213 to 232
pixel clocks, and A loses half 1 of line 1 of the moved frame, so the second
far sample comes only from line 2, after line 0 is due.
`late_step_near_bound` is `late_step_lost_record` with steps of 181 to 188
pixel clocks, just beyond the late bound of 176 at H_ACTIVE 64 and H_TOTAL
256, so only line 0's own sample can confirm the move. In all three, line 0
must show the logged fail pattern like the lines after it. Line 0 shown as
video at the old phase lies as many pixel clocks early as the step and fails
the latency tolerance whatever the polls read. `expect_fail` cannot name line 0, because
it looks for the line within half a line period of its due time, and line 0
comes at the old phase.

In `later_copy_move_lost` copy B lies k + 0.3 T to k + 0.7 T behind A (k is
0, 1 or 2) and alone moves 30 to 50 pixel clocks earlier or later, and A
loses half 1 of line k + 2 of the moved frame. That record of A comes
between B's records of lines 1 and 2, so B's far sample of line 2 follows
its own sample of line 1 with no sample of A between them. It still means
only that B has moved, so the display must stay LOCKED and show line k + 2
as video from B.

`late_last_line_refused` and `late_line_refused_without_reference` bring one
record late within the line period while the display is LOCKED, on the last
active line of a frame or on a copy 4 T behind an absent reference whose next
line is lost, and expect the late line as video. They are listed misses
(tests/known_misses.txt): on displays where the frame lock cannot tell the
late record from a move before the line is due, it shows the fail pattern.

Event timestamps count microseconds from the register domain reset. The
scoreboard fixes their origin from the first reset-released record after the
start-up release, to about one microsecond, and starts a new origin after a
register domain reset.

Every release of a display by the host (at start-up, after `display_reset`,
`image_reset` and `geometry_reset`) opens a release window in which the display
runs in ACQUIRE, where the line length is nominal (specification, Frame lock,
States). The release window closes at the next hold of the display, or at the
earliest time the display could leave ACQUIRE. A copy is admitted at the
earliest with the first record of the container that completes ADMIT_FRAMES
clean frames, and the first of those frames must start with a line 0 that the
selector sees after the release (specification, Admission). ACQUIRE ends no
earlier than that admission, so the release window closes at the start of that
container's slot on whichever copy comes first, and a timing restart never falls
inside it. After a `geometry_reset` the links stay in reset and the release
window runs to the end. The timing starts from reset with a blank line of one
clock, so the first DE run after the release is line 0, and each later frame
starts with the first DE run after a VS rise. A release window longer than three
lines in which no line was judged is an error. For example, the start-up release
in the short-frame geometry gives each display a release window of 64 lines, 57
DE runs and two whole frames.

## Run figures

Every run ends with the figures a run record needs. For each link it prints the
occupancy, the share of link words sent while the video ran that belong to an FC
frame or its six trailing idles (69.8% on short frames, 69.2% at XGA), and its
sync and reset records. For each
display it prints the length of its panel frames in LOCKED and the frame rate
they give against the source's, the latency spread of its locked lines, the
largest phase movement per frame where `expect_phase_rate` applies, the
number of its lines judged in the window after a first lag, and its records
by type, and for each link its records in every log window. With
`evlog_period` it also prints the largest backlog at a read one period after
the last and the backlog at the late read. Every display release gets a note
of the lines, DE runs and frames judged in its release window, and every
`los_code` one of the times of its `link_los` pulse. A panel frame runs from the first
active pixel of one line 0 to the next, and its lock state is taken from the
polls inside it and on either side. `+frame_trace` prints every panel frame.
`+reference_trace` prints the references of every display as the scoreboard
follows them, the slew steps it credits when both copies leave as described
above, the DE rises on either side of each first lag that moves the
reference and every line judged in its window, and for each `expect_video`
and `expect_fail` line the panel lines of that number near it, with their
distance from the due time on each reference in line periods.

## Scenario files

A scenario in `tests/cases/*.scn` is a list of keywords with integer arguments.
Frame and line numbers are those of the display's video timeline, and a link's
actions happen at its own copy of that timeline.

| Keyword | Arguments | Meaning |
| --- | --- | --- |
| `frames` | n | video frames to run |
| `geometry` | H_ACTIVE, H_TOTAL, V_ACTIVE, V_TOTAL | frame geometry (default 256, 336, 24, 28) |
| `lock_by` | f | every display must be LOCKED by frame f (default 10) |
| `skew` | d, lines | copy B of display d late by lines (negative: early) |
| `source_ppm`, `source_drift` | d, ppm | rate offset of display d's sources, and its drift per ms |
| `link_ppm`, `link_drift` | k, ppm | recovered clock offset of link k, and its drift per ms |
| `count_base` | k, value | container count of link k at frame 0 |
| `crc` | k, f, l, h | flip a payload bit in half h of line l |
| `drop` | k, f, l, h | leave out half h of line l |
| `seq` | k, f, l, h, v | send half h of line l with the line number v in SEQ_CNT |
| `clock_stop`, `los` | k, f, l, lines | stop the clock, or assert loss of signal, for a number of line periods |
| `clock_pause` | k, f, l, after, clocks | the clock of link k leaves out `clocks` rising edges, the first of them `after` link clocks after line l has ended at the pins |
| `link_start` | k, f | link k stays dark until shortly before frame f |
| `count_restart` | k, f, value | the count of link k restarts at value from frame f |
| `link_reset`, `display_reset` | k or d, f, l, lines | host reset through LINK_RESET or DISPLAY_RESET |
| `reg_reset` | f, l, lines | register domain reset alone (forced on `reg_rst`) |
| `pause_reset` | k, start, length | register domain reset alone inside the `clock_pause` of link k, from register clock `start` of the pause for `length` register clocks |
| `expect_locked` | d, f1, f2 | every poll of display d in frames f1 to f2 reads LOCKED |
| `expect_video`, `expect_fail` | d, f, l | that line must appear on the panel as video, or as the logged fail pattern |
| `expect_event` | source, type, min, max | records after warm-up (source -1 for any) |
| `expect_state` | d, state | display d reports that lock state at least once after locking |
| `jeida` | d | display d uses the JEIDA mapping |
| `default_pattern` | d | display d keeps the built-in fail pattern |
| `foreign` | k, f, l, h, kind | half h of line l goes out as a foreign frame of that kind (table above) |
| `line_delay` | k, pixels | every line of link k starts that many pixel clocks into its slot |
| `late` | k, f, l, pixels | that line of link k starts that many more pixel clocks into its slot |
| `snapshot` | f | a snapshot round from the vertical blanking after frame f |
| `link_snapshot` | k, f | a snapshot of link k alone at its first quiet time after the lines of frame f, read at once |
| `pause_snapshot` | k, lead | a SNAPSHOT write of link k that takes effect `lead` register clocks before its `clock_pause` |
| `image_reset` | f, l, lines | `reset_n` low for a number of line periods, then the host sets the image up again |
| `poll_period` | us | time between STATUS polls (default 64) |
| `evlog_period` | us | the host reads the log empty once per period (default 0, a few records at every poll) |
| `evlog_late` | f, l, us | the log read due first from that line of display 0 on comes that many microseconds late |
| `expect_window_limit` | k, n | link k writes eight records and holds more back in at least n log windows |
| `skew_change` | d, f, lines | copy B of display d lags copy A by lines from frame f on |
| `source_pause` | d, f, lines | both sources of display d pause for that many line periods before frame f |
| `source_step` | d, f, pixels | both sources of display d move their line timing by that many pixel clocks (negative: earlier) from two lines after the last active line of frame f - 1 on, and keep it |
| `link_step` | k, f, pixels | link k alone moves its line timing in the same way, and must be the later copy of its display before and after the move |
| `link_enable` | f, l, value | the host writes LINK_ENABLE at line l of frame f of display 0 |
| `lose_both` | d, f, l, lines | loss of signal on both links of display d, each from line l of frame f of its own timeline |
| `crc_lines` | k, f1, f2, first, step | flip a payload bit in half 0 of lines first, first + step, and so on, of frames f1 to f2 |
| `expect_state_in` | d, f1, f2, state | every poll of display d in frames f1 to f2 reads that lock state |
| `expect_held_length`, `expect_nominal_length`, `expect_phase_rate` | d, f1, f2 | panel frames of display d shown from frame f1 + 6 T to frame f2 + 6 T (checks table) |
| `expect_log_rate` | d, f1, f2, n | display d logs at most n records per frame in frames f1 to f2 |
| `expect_offsets` | d | the admission records of display d's two copies name consistent count offsets |
| `expect_first_lag_window` | d, n | at least n panel lines of display d rise 16 to 19 pixel clocks after a first lag that moves the reference |
| `los_code` | k, f, l, clocks, word | loss of signal on link k after line l of frame f for an even number of link clocks, with the idles running on, and a code violation in that word after the fall (1 to 5, or 32 to 200) |
| `geometry_reset` | f, l, H_ACTIVE, H_TOTAL, V_ACTIVE, V_TOTAL, us | every link and display held at line l of frame f, the geometry written, the displays released us (2 to 20) microseconds after that write and the links held to the end |
| `break` | mode | expectation broken under `--break`, one of the modes below |

Under `--break` the scenario's own mode is applied. `content` changes one expected
pixel of display 0, `truth` counts every line with a fault on either copy as lost on
both copies, `log` ignores the event log, and `latency` moves the expected latency
by three tolerances. `foreign` counts a line with a foreign frame as delivered,
`counters` expects every snapshot to count from the start-up release as if
snapshots did not clear the counters, `mapping` decodes the JEIDA displays by the
VESA table, `pattern` expects the host's pattern on the displays that keep the
built-in one, and `reset` expects the other answer from the first access after
each reset. `length` expects every HOLDOVER and ACQUIRE frame 3 pixel clocks longer,
and `phase` allows a phase movement of only 8 pixel clocks per frame. `window`
judges the link log windows against a limit of seven records, `summary` reads
every type 6 record as holding nothing back, and `backlog` divides the backlog
bounds by ten. `invalid` expects one more invalid word for every `los_code`,
and `release` expects the geometry of the release before (the reset values for
the first one) in every window after a display release.

Resets are checked through the host as well. During a link or display reset an
access to that block must answer 0x3C, and an access whose frame starts in the
first register clock after the reset ends must answer 0xA5 (a display block may
answer 0x3C until its first status snapshot, for at most 50 us). During a register
domain reset the port must stay silent (status 0x00), and a frame starting in the
first register clock after it must read the ID.

A link clock can also pause for less than the watchdog's 64 register clocks
across one or more register domain resets (`clock_pause`, `pause_reset`). The
source holds its clock low in place of the given number of rising edges and then
runs on in phase. We count register clock edges from the start of the pause, the
first edge after it being edge 1. A reset from edge s for n clocks is forced
1 ns after edge s and released 1 ns after edge s + n. With `pause_snapshot` the
host sends the SNAPSHOT write early and holds `spi_sck` low before its last bit,
so that the word takes effect 1 ns after the edge that lies `lead` clocks before
edge 1. The host keeps the bus from before the write until it has read the link
block after the last reset.

During each of these resets `spi_miso` and `host_irq` must be low and `panel_en`
must keep its value at every register clock. An ID read starts in the first
register clock after each reset, as for `reg_reset`, and must read the ID. When
the next reset cuts it, the host raises `spi_cs_n` at once, and every bit it
received must be 0. The interface document (Where requests meet) says only that
such a frame is abandoned with MISO low, so nothing else is judged of it. After
the last reset the link block must answer 0xA5 with LINK_STATUS 0x1B, SNAPSHOT,
RESETS, COUNTERS0 to COUNTERS5 and FOREIGN_LAST zero, SKEW_MIN and SKEW_MAX
empty and the headers as loaded, and the configuration registers must hold what
the host set. The link must not be reset, which the scenarios check with
`expect_event`.

A request that waits in the paused link when a reset starts is either not
served, or served after the pause and dropped with its counts. The next
snapshot of the link must therefore count exactly the events since the
snapshot before the pause or exactly those since the end of the pause, and the
log says which. A foreign frame that ended before a register domain reset must
not show in FOREIGN_LAST or in a type 7 record after it. The deframer sends its
report 13 link clocks after the EOF of the frame reaches the link (RTL of
releases 1.2 and 1.3), and a frame still inside the deframer when its clock stops is
reported after the pause as usual, so a foreign frame must end 14 or more link
clocks before the pause.

In `clock_pause_reset` and `clock_pause_two_resets` the foreign frame ends 14
link clocks before the pause, the SNAPSHOT word takes effect 5 register clocks
before edge 1 and the first reset starts at edge 1. With the RTL of releases
1.2 and 1.3 the request toggles in the register domain at edge 1, so it is still on
its way into the stopped link. The report's request rose at the last link
clock edge before the pause, and when the reset starts it has passed both
synchronizer flops and would be taken at the next register clock edge. The
second scenario resets again at edge 20, 8 register clocks after the ID read
began.

The whole image is reset through `reset_n` (`image_reset`). While it is low the
port must answer 0x00 with zero data, and `panel_en` and `host_irq` must be low.
A frame whose `spi_cs_n` falls 1 ns after the register clock edge that releases
the register domain is in its first register clock and must read 0x00
throughout, and the next frame must read the ID. The configuration registers
must read their reset values, a link block must answer 0x3C while the clock
watchdog holds the link, and `panel_en` must stay low until PANEL_CONTROL is
written. The host then sets the image up as at power-up and checks the first
access after the release of display 0 and of link 0 as above. It releases the
links only after their own 1.31 ms hold, so that its release ends their reset.
Every link counts as disturbed from the reset to that release. Panel lines
until a display is LOCKED again are judged as after a display reset, and event
timestamps start a new origin at the rising edge of `reset_n`.

The stand-in in `stub/` decodes the links and shows lines behaviourally, but takes
its frame numbering from the reference model. It serves only to debug the
testbench itself.

One check looks inside the RTL. The frame lock takes its line end a clock
ahead, from how its pixel count runs, and the testbench compares it with
`stall == 0 && pixel >= pixel_last` in every pixel clock out of reset on each
display; any difference is an error. The frame-lock unit testbench makes the
same check. The netlist run and the stand-in have no such signals and are
built with `TB_NO_RTL_PROBES`, which leaves the check out.
