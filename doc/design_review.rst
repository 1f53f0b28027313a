==================
Design review
==================

Before design work the plan was reviewed by working concrete cases through it:
ordinary traffic, errors and mode changes at the limits, and the budgets of
rates, buffer depths, clock crossings, resources and pins. Each finding below
comes with the case that fails. The DR findings came from that review, and the
SR findings from a later reading of the fixed plan against the same kind of
cases. The plan was changed as given in the fix column, and no requirement was
eased. The FL findings are faults that the full-size runs and the settling work
showed, FL-7 to FL-10 from a review of the frame-lock changes that followed,
FL-12 to FL-16 from a review of the fixes of FL-7 to FL-11, FL-17 from
the long run after them, FL-18 from the long runs of the fix of FL-17,
FL-19 to FL-24 from frame-lock cases written for the faults then known,
FL-25 to FL-28 from a review of the fixes of FL-19 to FL-23, and FL-29 and
FL-30 from the held-rate cases that followed release 1.0. The CK findings
concern the checks of the flow, LD-1 the event load at the frame rate of
the specification, and LD-2 the same load with all eight links toggling at
once. The AR findings come from the same kind of review of the changes that
added the header checks, the skew statistics and the link record limits.

The SG findings come from closing the image again at speed grade 7, within a
tenth of the unit sizes of release 1.0 and on the same pinout. The RS findings
come from reading each reset against the rule that no port accepts a transfer
while the logic behind it is in reset, and from a start from configuration
without a reset pulse. TB-1 concerns what the top-level testbench can judge.
SQ-1 is the case that the fix of AR-2 left open, a foreign container header
between the two halves of a line.
SG-5 and RS-6 come from a review of the SG, RS and TB changes and of FL-29,
FL-30 and LD-2, which worked cases through the changed logic, ran a shadow of
the previous selector beside the new one (1,348,721 clocks, no mismatch),
proved the new frame lock equal to that of release 1.0 with a constant lock
window, and stressed the dropping handshake with 4,000 resets at random
phases.
LD-3, RT-1, RS-7, FL-31 and IO-1 come from the work for release 1.2 on
the faults that release 1.1 left open. RV2-1 comes from a review of the changes for release 1.2 (the reset
buffers, the reset epoch of the register-domain crossings, the container header
decided at payload word 0 and the new scoreboard rules). It worked cases through
the changed logic and ran the counter snapshot and foreign-frame sweeps of the
record testbenches again with more than one register-domain reset inside a
pause of the link clock.

PS-1, WS-1 and CF-1 come from faults seen at the ports in simulation of release 1.3 and were fixed in release 1.4. No separate review round was run on these changes.
PS-2 and PS-3 come from faults of the far-sample exit of release 1.4 seen at the ports in simulation and were fixed in release 1.5. No separate review round was run on these changes.
PS-4 and PS-5 come from faults of the far-sample exit of release 1.5 seen at the ports in simulation and were fixed in release 1.6. One review round of the changed frame lock worked lone late records, moves with lost records, lone moves near the end of a frame and the count's alignment with the DE rise; it found that the first form refused a late record on the last active line of a frame (scenario geometry_between_halves among others). The line-based rules of release 1.6 show that line when the late record is the later copy's, or when the other copy's record of it comes after the late one, and the cases that remain stand in known issue 13 of the README.
PS-6 and PS-7 come from faults of the far-sample rules of release 1.6 seen at the ports in simulation and were fixed in release 1.7. One review round of the changed frame lock worked the four faults, moves in the vertical blanking, late moves and lone moves of the later copy through the rules, checked the late bound's arithmetic over every geometry and probed doubts with scenarios of its own. It found that a lone move of the later copy still ended LOCKED when the reference lost the first lines of the next frame, because the reference's last line aged through the vertical blanking (fixed: that age is taken only in active lines), and that a far sample of an earlier line could confirm a hold (fixed: it must name the same line or a later one). It also found that moves between the profile's latest record and the bound are shown at the old phase where nothing else tells them from a late record, and that a line late on both copies is still refused. The first is PS-8. A move within the bound of PS-8 still measures like a late record, and such moves and a line late on both copies stand in known issue 13 of the README.
PS-8 comes from a move of both sources between the profile's latest record and the late bound of PS-6, seen at the ports in simulation, and was fixed in release 1.7. No separate review round was run on this change.

SQ-2, TB-2 and RV2-2 come from the work for release 1.3, which brought the
fixes of release 1.2 into the top-level testbench. That testbench can now
send a container header between the two halves of a line, pause a link
clock for a number of its own clocks across register-domain resets, and
reach the first-lag window of the scoreboard. A review of the two RTL
changes of release 1.3 worked cases through them (a good container header
whose end meets another writer action, line 0 right after a header, a header
cut by loss of sync before its end, back-to-back headers, and every instance
of the merged handshake), ran seven more link-check cases in a copy of that
bench (12 of their checks fail on the deframer of release 1.2) and a
co-simulation of the old and new handshake cells, and found no fault in the
RTL. A container header cut before its end is now never passed on, so a
line left open before it completes with its half 1, which the
specification's Header checks allow.

A finding is closed when the scenario or run named in its row has passed on
the complete image. The status column records the scenario runs of the RTL
committed with this table and the place-and-route runs recorded under runs/.
"Release run" marks a result that only the release run will show.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 8 30 32 14 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - serious
     - A leads B by 1.5 T and line 200 fails its CRC on A. The only phase
       sample for that line is B's, 2016 pixel clocks late against a window
       of 32, so the display drops to SLEW and blanks intact lines from B.
     - Each copy keeps its lag behind the earlier copy, learnt from lines
       complete on both. A sample is the time of a record minus the lag of its copy, a
       line with no good record gives none, and LOCKED is left only on a
       filtered error that persists for 16 lines.
     - scenarios dr1, crc_a
     - passed
   * - DR-2
     - serious
     - The first frame of line L on the selected copy is lost or fails its
       CRC and the second passes. The slot is marked good and the panel shows
       half of an older line and half of line L.
     - A line is complete and good only when both frames arrived in sequence
       since the invalidate, each passed its CRC and each had the full
       payload length.
     - scenario dr2
     - passed
   * - DR-3
     - serious
     - A header bit error turns line 100 into line 96. The writer overwrites
       the slot of pending line 96 before the CRC fails, and if B's line 96
       is also bad an intact line is lost.
     - Slots are filled in ring order and tagged only from CRC-checked
       headers (see SR-2), so a corrupted header can only overwrite the
       oldest slot, which is free anyway.
     - scenario dr3, make model
     - passed, model passed
   * - DR-4
     - serious
     - At power-up B is admitted first and A, 4 T earlier, later. Keeping the
       phase gives a latency of 10 T after A, and A's slots are overwritten at
       7.27 T, so A is never usable.
     - On each admission the reference is set again to the earliest admitted
       copy. A move beyond the lock window slews to 6 T after it with the
       fail pattern and a log record. A drop keeps the lags.
     - scenarios power_up_orders, skew_return
     - passed
   * - DR-5
     - serious
     - Link 5's clock stops and the host writes its configuration. The
       handshake waits on the stopped clock, and the write lands after the
       reset, out of order with later writes.
     - Link configuration stays in register-domain flops that the link
       samples only while its reset is asserted. A block whose domain is in
       reset answers not ready, with writes dropped.
     - scenarios stopped_clock, reset_each_domain
     - passed
   * - DR-6
     - serious
     - CRC errors on A's odd and B's even lines on all displays make 184,000
       switchover records per second, and lost alternate lines 92,000,
       against about 42,000 that the port drains. The log overflows within a
       frame, and the planned 1K x 72 log needs four EBR, not two.
     - The log is 512 x 72 in two EBR. Failed lines are logged as a start
       line and a 32-line bitmap, at most 24 records per display per frame,
       and copy changes are counted and logged once per frame, about 6,000
       records per second in the worst case.
     - scenarios both_lost and dr6_load, the alternating-error load on all
       four displays with the host reading the log at its specified period
     - passed; on short frames the load cannot reach its 60 Hz rate (known
       issues)
   * - DR-7
     - serious
     - The upper-left PLL cannot reach the edge clock muxes of bank 2. With
       fabric routing of edge clocks allowed, nextpnr routes the 227.5 MHz
       clock through the fabric with only an information line, and displays
       2 and 3 serialize from it with undefined skew.
     - ECLKBRIDGECS carries the edge clock to the right side, with a second
       PLL on the right as the fallback. The flow fails on general routing
       of any edge clock net.
     - make pnr, with the check seen to fail once without the bridge
     - passed on four seeds, check seen to fail without the bridge
   * - DR-8
     - minor
     - 300 ppm of a 1344-clock line is 0.40 pixel clocks per line, not under
       0.3, and the oscillator's own error was left out.
     - The budget is 0.47 pixel clocks per line with a 50 ppm oscillator,
       marked as assumed, against a trim range of 744 ppm.
     - scenario dr8
     - passed
   * - DR-9
     - minor
     - In SLEW the saturated loop trims every line and moves the phase by 1.6
       lines per frame. A display in SLEW that loses both links returns to
       nominal timing.
     - In SLEW the proportional part of the loop is limited to 1/16 pixel
       clock per line while a step remains and the phase steps by at most
       H_TOTAL - 128 per frame, so the total stays within one line per
       frame. A step waits a frame when the free proportional part went
       beyond the limit since the last step point. The loop is off in
       ACQUIRE. HOLDOVER is entered from SLEW too and keeps the line length
       held in the integrator.
     - scenarios skew_plus4, skew_minus4, both_lost, both_lost_in_slew,
       holdover, reference_move
     - passed
   * - DR-10
     - minor
     - A 53 MHz toggle of the link clock sampled at 50 MHz aliases to
       3 MHz, so a short watchdog can reset running links.
     - The link clock is divided by 16 before the synchronizer, and the
       watchdog spans at least eight divided periods.
     - scenarios dr8, stopped_clock
     - passed
   * - DR-11
     - minor
     - Banks 0 and 1 (A links) and banks 3 and 6 (B links) are all 2.5 V, so
       one regulator fault could take both copies.
     - The pin and bank plan requires separate regulators for the A-link and
       B-link banks.
     - make pins
     - passed
   * - SR-1
     - serious
     - A link drops while intact lines from it are stored but not yet shown.
       The plan threw them away with the tags of the link, so lines missing on the
       other copy showed the fail pattern.
     - Stored good lines of a copy that goes out stay usable for eight line
       periods. A link reset waits for this drain before it is asserted.
     - scenario link_drop_keeps_stored
     - passed
   * - SR-2
     - serious
     - One line is missing on a copy. With slot = line mod 8 and the
       writer's expected line number, the writer rejected the intact lines
       after it until a header set the number again.
     - Slots are filled in ring order and the pointer advances only after a
       good line. Tags come from CRC-checked headers, and the selector
       searches the mirrored tags for the line it needs.
     - scenario missing_line_then_intact, make model
     - passed, model passed
   * - SR-3
     - serious
     - SLEW moved the phase by whole blanking lines only, so a remaining
       fraction of a line was never removed and the display could stay
       unlocked.
     - The source rate is measured in SLEW and the fraction is removed with
       a partial blanking-line step, with the total movement within one line
       per frame.
     - scenarios skew_plus4, skew_minus4, power_up_orders
     - passed
   * - SR-4
     - serious
     - A source restarts its container count without losing word sync. Its
       records never match the learnt offset again, and the copy is never
       usable.
     - The copy is taken out on two consecutive count mismatches or on a
       frame without a good line, and readmitted by the clean-frame rule
       with its offset and lag learnt again.
     - scenario count_restart
     - passed
   * - SR-5
     - serious
     - The five serializers of a display can start on different edge clock
       edges after reset, which shifts the data pairs against the clock pair.
     - A start-up sequence stops the edge clock with ECLKSYNCB, releases the
       CLKDIVF and ODDR71B resets and restarts it. A reset of one display
       never touches these cells.
     - scenarios steady, reset_each_domain
     - passed, the start-up order is checked in the clocking unit testbench; the edge alignment itself cannot be seen in simulation
   * - FL-1
     - serious
     - In the full XGA run, display 1 entered SLEW on copy A and admitted
       the earlier copy B 73 us later. The new reference waited for fresh
       phase samples that the detector, still holding samples formed with
       the old lags, never accepted, and the display stayed in SLEW for the
       rest of the run.
     - The first lag measured after an admission sets the new reference in
       one clock: the remaining slew and the filtered error move by the
       shift, and the samples in the detector are discarded.
     - scenarios admit_in_slew_earlier, admit_in_slew_later,
       admit_in_slew_step
     - passed
   * - FL-2
     - serious
     - In the full XGA run, lines 32 to 34, 64 to 67 and 96 to 99 of the
       frame before lock showed the fail pattern with no failed-line record.
       The restart from ACQUIRE cut the frame short without a VS, so the
       panel counted the lines of the new frame from the wrong origin while
       the records named the lines of the timing.
     - The restart shows no active line until the next line 0 and holds VS
       high when it lands past VS, so the panel and the records count the
       same lines. A bitmap record is posted when a line beyond its 32
       starts or the active lines end.
     - scenarios bitmap_groups and, outside CI, long/bitmap_tall
     - passed, bitmap_tall too
   * - FL-3
     - serious
     - In power_up_orders, a line just after the slew lay 6.4 pixel clocks
       from the display's mean latency, because LOCKED was declared while
       the integrator was still learning the source rate.
     - LOCKED needs whole frames in which the filtered error stays within
       2 pixel clocks of its start value and within 4 of zero at every line
       end, one frame from 768 lines and two below. FL-6 was the rest of
       this fault.
     - scenarios power_up_orders, holdover, dr8, tall_lock (outside CI)
     - passed; holdover's spread is 5.4 and 3.0 pixel clocks on the
       displays at +300 and -300 ppm
   * - FL-4
     - minor
     - With a skew of 4 lines and the display about half a frame from the
       sources, the count offset of each copy was learnt from the display
       position alone, so the two copies of one line mapped to frames one
       apart and one copy was taken out for a count mismatch.
     - A copy's offset is placed from the other copy's last position when
       that copy is admitted, which brings in the lag.
     - scenario offset_with_lag
     - passed
   * - FL-5
     - minor
     - A link whose word sync toggles every few microseconds writes two
       records per toggle and fills the log within milliseconds.
     - Each link port writes at most eight records per 32,768 us window,
       with a type 6 record counting the rest, and a type 7 record for
       foreign frames at most once per window.
     - unit testbench records, scenario dr6_load
     - passed
   * - FL-6
     - serious
     - In holdover at +300 ppm the filtered error read 0 on every line
       while the loop's error was 5 to 7 pixel clocks. The filter added an
       eighth of the difference in whole pixel clocks, so a positive
       difference under 8 never moved it, and the lock test passed a loop
       that then moved the panel by 6.7 pixel clocks. With the filter fixed,
       the error sat steady at 7 with the proportional part at its SLEW
       limit, which a drift test alone still passes.
     - The filter keeps three fraction bits and rounds its step. The lock
       test also asks for the error within 4 pixel clocks of zero. SLEW runs
       at twice KP and four times KI with its proportional part free once
       nothing is left to slew, so that a 300 ppm source still locks within
       a few short frames.
     - scenarios holdover, both_lost_in_slew, dr8, power_up_orders
     - passed. Holdover failed until the testbench judged held frames
       against the source frame at the loss (FL-11), because its -300 ppm
       display locks at frame 6 and the polls bracketed no whole LOCKED
       frame before the loss in frame 8
   * - FL-7
     - minor
     - XGA, LOCKED on A alone. B returns 4 T earlier and is admitted at
       line 795 of a frame, and A drops two lines later, before A's line 0
       could give the first lag. Without a lag there is no relearn, B
       becomes the reference with lag 0, and LOCKED ends only by the
       16-line rule. Lines 0 to 11 of the next frame are shown 5,375 pixel
       clocks late against B.
     - The first sample captured from a reference taken over without a lag
       is judged alone. Beyond the move limit a LOCKED display goes to SLEW
       and a slewing one is seeded again, and within it the sample seeds
       the remaining step.
     - unit testbench of the frame lock, handover case (10 lines shown late
       on the previous RTL)
     - passed
   * - FL-8
     - minor
     - XGA, LOCKED on A. B returns 30 pixel clocks earlier, inside the lock
       window of 32, so LOCKED is kept and the loop pulls the panel: the
       latency against B starts at +28 and stays beyond the specification's
       +-16 for about 35 lines, then overshoots to -10.
     - LOCKED is left when the first lag moves the filtered error beyond
       the move limit, half the window less the settling bound (12 pixel
       clocks at the default window).
     - unit testbench of the frame lock, 30 and 12 pixel clock moves (40
       lines beyond +-16 on the previous RTL)
     - passed
   * - FL-9
     - minor
     - XGA, +350 ppm. B, one clock earlier than A, is admitted just after
       the restart on A, so a 1-pixel-clock remainder limits the
       proportional part while the integrator learns at four times KI. The
       error swings by +-23, the free part of the earlier lines holds the
       step back a frame, and LOCKED comes a frame later than with B one
       clock later.
     - A remainder of up to 4 pixel clocks is handed to the loop instead of
       stepped.
     - unit testbench of the frame lock, remainder case (2 frames against 1
       on the previous RTL)
     - passed
   * - FL-10
     - minor
     - With ADMIT_FRAMES at 1, a drop of A, an admission and drop of B and a
       readmission and drop of A give five lock-state records within 1.05
       frames, against the specification's four per two frames.
     - The rate paragraph now states the spacing of admissions and calls
       the figures averages, which the backlog margin covers.
     - reasoning only
     - fixed in the specification
   * - AR-1
     - minor
     - The first derivation of the log's worst backlog used the link
       ports' average rate. The windows are fixed, so a 25 ms read period
       can touch two windows per link (128 records for eight links), and a
       poll 25 ms late can find 546 records in a log of 512.
     - The backlog is bounded with the window count, and the host reads the
       log empty every 15 ms (at most 236 records, 344 for a late poll).
     - specification, Event log rate and capacity; scenario dr6_load
       polls at 15 ms
     - derivation corrected; the short-frame run cannot load the log as
       60 Hz frames do
   * - AR-2
     - minor
     - A foreign container header with the same count and another SEQ_ID,
       with the address checks off, becomes the last good header, and every
       later line frame of the real stream for that count fails the SEQ_ID
       check, so the copy loses the container.
     - The first good container header of a count sets the SEQ_ID of that
       count, and a later one with another SEQ_ID is foreign. A foreign
       header that comes between the two halves of a line still abandons
       that line, because its SEQ_ID is known only after its header.
     - unit testbench linkcheck cases 64 to 67, scenario foreign_seq_id
     - passed
   * - AR-3
     - minor
     - The earlier copy returns 4 T before the reference while the display
       is LOCKED. The reference moves at once, but LOCKED is kept for 16
       lines at the old phase, 10 T after the earlier copy, which breaks
       the fixed latency for those lines.
     - LOCKED is left for SLEW in the clock of the first lag when the shift
       takes the filtered error outside the window. The testbench now times a
       returning copy from its admission frame and judges video lines
       between a LOCKED and a SLEW poll, which it skipped before.
     - scenarios reference_move and skew_return, which fail on the previous
       RTL with lines shown 1,344 pixel clocks late
     - passed
   * - FL-11
     - minor
     - Long XGA run, sources drifting by 1 ppm per ms, both copies lost
       while LOCKED. The proportional part carries a steady share of the
       rate ramp, which HOLDOVER dropped, so the held frames lay 6 to 7
       pixel clocks from the last locked frame. The testbench judged them
       against the mean of the last four locked frames, 26 to 34 pixel
       clocks away under the drift.
     - A running mean of the proportional part over about 256 settled
       lines is added into the integrator on entry to HOLDOVER. The held
       length is defined as the source frame at the loss, which the
       testbench now takes from its source model.
     - long run xga_disturbed, unit testbench of the frame lock, drifting
       holdover case (5 to 6 pixel clocks long on the previous RTL)
     - passed
   * - FL-12
     - major
     - The first mean of the proportional part was cleared only at a
       restart. Lock at 1 ppm per ms, HOLDOVER, return with the drift
       stopped, LOCKED, and loss 20 lines later added the old share again:
       held frames 3.5 to 4.5 pixel clocks short.
     - The mean starts from zero at each entry to SLEW.
     - unit testbench of the frame lock, holdover after a drift change
       (3.1 pixel clocks off on the previous RTL)
     - passed
   * - FL-13
     - major
     - LOCKED on A, B returns 16 pixel clocks earlier and the loop pulls
       the phase, then both copies go 50 lines later. The integrator
       still carried the pull and the mean took in the large proportional
       part: held frames 62 pixel clocks short on the previous RTL and 82
       with the first mean.
     - A move within the move limit is stepped in the next first blanking
       line instead of pulled by the loop, and the mean leaves out lines
       beyond the settling bound. The same case now holds the source
       length exactly.
     - unit testbench of the frame lock, holdover after moves of 4 and 8
       pixel clocks (up to 22 pixel clocks short on the previous RTL)
     - passed
   * - FL-14
     - minor
     - A handover to a copy without a lag is judged by the next sample out
       of the detector, which can be one of the old reference. With CRC
       errors that keep B's lag unknown and A dropping one clock after its
       record, B was never judged and 16 lines were shown 5,370 pixel
       clocks late.
     - A flag travels with the capture through the detector, and only the
       sample of the first capture after the handover is judged.
     - unit testbench of the frame lock, handover judged on the right
       sample (16 lines shown 5,370 pixel clocks late on the previous RTL)
     - passed
   * - FL-15
     - minor
     - At -300 ppm the detector reads a few pixel clocks below the latency
       error, so a move of 16 pixel clocks kept LOCKED showed lines 17
       pixel clocks late against the +-16 of the specification.
     - The move limit is half the window less the settling bound of 4.
     - unit testbench of the frame lock, moves of 12 and 16 pixel clocks
       at -300 ppm (7 lines beyond +-16 on the previous RTL)
     - passed
   * - FL-16
     - minor
     - The specification still said that a returning copy lands inside the
       window and nothing moves, and gave the held-length bound without
       its limits. HOLDOVER from SLEW held the rate of the slew's
       integrator alone, 1.8 to 2.8 pixel clocks off at 1 ppm per ms.
     - Specification reworded and the bound stated for a settled loop. The
       mean is also taken in SLEW and added on entry to HOLDOVER from SLEW,
       which brings the same case within 0.9 pixel clocks. While a step
       remains, a loss holds the rate learnt so far, 3 pixel clocks off in
       a case at 300 ppm 100 lines after a reseed.
     - reading, and slew-holdover cases on a bench of the frame lock alone,
       not committed
     - fixed, the case with a step remaining in the known issues
   * - FL-17
     - minor
     - Long XGA run on the RTL with the fixes of FL-11 to FL-16. Display 2,
       steady source, both copies lost in frame 11: a held frame of
       1,083,266.9 pixel clocks against the source frame of 1,083,264, 2.9
       pixel clocks where the specification allows 2. The drifting
       displays passed the same check.
     - A trace of the run showed the integrator hunting between two clock
       steps with a period of about 400 lines from frame 3 on: the detector
       saw the panel's phase only in whole clocks, and at a whole-clock line
       period it moved only when a trim fell due. The loop now takes the
       error in eighths of a pixel clock, with the trim's owed part of a
       clock added.
     - frame-lock unit testbench, holdover at the nominal rate (held frames
       6 and -4 pixel clocks off on the previous RTL); long run
       xga_disturbed
     - fixed
   * - FL-18
     - major
     - Long run bitmap_tall on the first fix of FL-17. Both copies of
       display 3 fail every line from 95 on in frames 11 to 15, after
       HOLDOVER. The SLEW integrator, at four times KI, learnt a rate from
       the 95 sampled lines of each frame and carried it across the 309
       without samples, several pixel clocks off each frame, and the display
       never settled. The RTL before had locked there on one frame of the
       same oscillation.
     - After a frame in which the loop took no sample on more than half of
       the active lines, SLEW runs at the integral gain of LOCKED for the
       next frame.
     - long run bitmap_tall
     - fixed
   * - FL-19
     - major
     - Locked on A at the nominal rate, B returns 4 T early. The first lag
       falls in the clock of a DE rise, or one clock before it. The move was
       decided in the clock after the lag and the state read SLEW a clock
       later, so that line was shown as video 5,375 pixel clocks late
       against B.
     - The move is judged in the clock of its first lag, from the filter
       plus the shift, and video_ok is low in that clock and the next.
     - frame-lock unit testbench, the four "old phase, ... back 4 T early,
       DE 0 and 1 clocks after the first lag" cases (one line 5,375 late
       each on 7531308); scenario move_first_lag (five window lines on
       7531308)
     - fixed
   * - FL-20
     - major
     - Locked on A, B admitted 4 T early, A lost before any line arrived on
       both. Lines whose DE rose before B's first sample had been judged
       were shown at the old phase, one 5,375 pixel clocks late.
     - A reference that leaves while no other admitted copy has a measured
       lag ends LOCKED in that clock, samples formed with the old reference
       are dropped, and the new reference's first two samples seed the slew.
     - frame-lock unit testbench, "old phase, A dropped after B came 4 T
       early" and "B dropped after A came 4 T early"; scenario
       move_unmeasured (six window lines on 7531308)
     - fixed
   * - FL-21
     - minor
     - Lags alternating 2,685 and 2,691 (also 2,686 and 2,690, 2,687 and
       2,689) left the lag filter at 2,685 (2,686, 2,687): the shift rounds
       towards minus infinity, so the filter settled on the lowest
       measurement and the later copy's samples carried that bias.
     - The filter keeps nine fraction bits and rounds its step, and the
       phase detector takes the lag in eighths.
     - frame-lock unit testbench, "lag filter, measurements ... in turn"
     - fixed
   * - FL-22
     - major
     - A source 0.1 to 3.0 ppm off nominal whose records arrive on
       pixel-clock edges with no link-clock quantization: the rate that
       HOLDOVER would hold swings by 2.4 to 5.3 pixel clocks per XGA frame
       against 2, and a loss at the worst line of the 0.3 ppm case holds
       frames 3.7 clocks short. The detector counts the arrival in whole
       pixel clocks, and the loop answers each step of a clock.
     - None landed. Three changes were tried on the bench: the gains of
       LOCKED cut to a quarter (KP) and a sixteenth (KI), a proportional
       mean over 1,024 lines, and a dead band of one pixel clock in LOCKED.
       Each cut the swing at 0.1 to 0.6 ppm and failed elsewhere: the
       narrow gains and the longer mean failed the drifting holdover cases
       by up to 9 pixel clocks, and the dead band left 1.0 and 3.0 ppm at
       5.1 and 2.3.
     - frame-lock unit testbench, "held rate at ... ppm, no link clock",
       listed as known misses
     - open
   * - FL-23
     - minor
     - A loss of both copies 100 lines into a slew at 300 ppm held frames 3
       pixel clocks long on b4ecab1, because the slew's integrator followed
       the bias of the seeded offset. The same case holds within 2 pixel
       clocks on 7531308.
     - HOLDOVER entered from SLEW holds the line length of the last exit from
       LOCKED, which is the locked length of the requirement.
     - frame-lock unit testbench, "loss ... lines into a 4 T slew at 300 ppm"
       (20 to 1,612 lines and after the last step)
     - fixed
   * - FL-24
     - minor
     - The sparse-frame rule of SLEW (FL-18) had no unit case and its margin
       was an estimate.
     - A case after HOLDOVER with only the first quarter of each frame
       arriving. With the rule it locks in 4 frames; with the rule removed it
       never locks (filtered error up to 155). The drift carried across a gap
       measured 0.77 and 0.86 times the error at the start of the sampled run
       with the rule, 1.27 and 1.60 without.
     - frame-lock unit testbench, "sparse frames at 0 and 250 ppm"
     - covered
   * - FL-25
     - serious
     - In SLEW, A leaves in the same clock in which B is admitted, B 2 T
       earlier with no lag. B became the reference as if measured, the
       offset was never seeded, and at 0 ppm the display never locked, its
       filtered error stuck at 1,369.
     - A reference that leaves as another copy joins is treated as a plain
       leave: the new copy is judged by its first sample.
     - frame-lock unit testbench, "swap in SLEW ..." and "swap in LOCKED ..."
     - fixed
   * - FL-26
     - minor
     - A first lag of 2,689 and then lags of exactly 2,688 left the filter at
       2,688.5, read as 2,689: the first fix rounded its step half up.
     - The step is rounded half away from zero.
     - frame-lock unit testbench, "lag filter, first lag 2689, then 2688"
     - fixed
   * - FL-27
     - minor
     - The relearn shift and the move judgement took the old lag in whole
       clocks, while the later copy's samples carried it in eighths, so the
       filter moved by up to half a clock more or less than the true shift.
     - The filter moves by the shift in eighths, from the rounded lag and its
       fraction, and the move is judged on that.
     - reading of the RTL; no case
     - fixed
   * - FL-28
     - major
     - A loop product that lands one clock before a line end reached the
       rate register after that line end had taken its trim and was then
       cleared unused. With the error at a value that puts every sample
       there, the loop never trimmed: in FL-25 the error stayed at 1,367.
     - A proportional part loaded in the clock before a line end is kept
       for the next line.
     - frame-lock unit testbench, "product before the line end"
     - fixed
   * - CK-1
     - minor
     - The crossing check filed the PLL lock synchronizer among the input
       pins, and the join counted a chain more than the check.
     - The PLL lock is a crossing kind of its own. The extra chain is the
       register block's second sync_bit on the synchronized lock, which is
       not a crossing.
     - flow-check case pll_lock_unlisted
     - fixed
   * - CK-2
     - minor
     - The crossing check of an earlier seed 1 found nextpnr's worst reg_clk
       to pix_clk_r path 0.22 ns shorter than its own reading of the SDF.
       The check counted the route into the CLKDIVF reset in that pair,
       which nextpnr reports only as an async endpoint.
     - A crossing into a clock cell is bounded by the report's worst path to
       async from its source clock.
     - flow-check case divider_reset_slow
     - fixed
   * - CK-3
     - minor
     - Seed 1 routes about five times slower than the other seeds. In its
       slow router batches 16,679 of 19,981 arcs belong to image_rst, a
       non-global reset with 5,677 slice resets, most of them in the
       upper-left corner far from its driver.
     - Recorded. Putting the reset on a global net or splitting it by region
       changes the reset release of every domain and was not done.
     - runs/2026-12-27-crossings-and-seed1.md
     - open, speed only
   * - LD-1
     - minor
     - The worst event load of DR-6 and AR-1 ran only on short frames of
       145 us, where the read period of 15 ms holds 103 frames, so the log
       was read only at the start and in the final drain, and the window
       limit of the link ports was checked only in a unit testbench.
     - A long run at full XGA and 60 Hz reads the log every 15 ms with one
       read 15 ms late, with every line changing copy, 96 lines per frame
       lost on both copies, foreign frames on every link and word sync
       toggling past the limit. The testbench checks every backlog against
       236 and 344 records and every link port's window against eight
       records and its type 6 counts.
     - long run xga_log_load
     - covered; at most four links toggle at once, because a copy that
       loses word sync leaves until it has sent clean containers
   * - SG-1
     - serious
     - Release 1.0 at speed grade 7 missed the pixel clock on every seed,
       62.7 to 64.7 MHz against 65. The path ran from the frame lock's lag
       sample and filter through three carry chains to ``leave_now``, then
       through ``video_ok`` into the selector's decision for a line, whose
       enables fan out to the failed-line bitmap, the statistics and the
       pixel pipeline.
     - The part of a reference move that depends on the new lag sample is
       taken off the two move bounds in the clock before the lag, so the
       clock of the lag keeps one adder and the compares, and the judgement
       is the same in every clock with a constant lock window (SG-5). The
       selector registers ``video_ok`` and
       the preparation result at the DE rise and decides the line a clock
       later, entering the pixel pipeline at its first two stages, so the
       words and the latency are unchanged.
     - selector unit testbench, case video_ok_clock, which fails on a copy
       that reads ``video_ok`` unregistered; frame-lock unit testbench; full
       image at speed grade 7, seeds 1 and 2 (run record "Speed grade 7: the
       move judgement off the selector")
     - video_ok_clock passed, frame-lock log unchanged; pixel clocks 80.6
       and 77.6 MHz on seed 2, 80.7 and 75.8 on seed 1; release run of
       85be6ad: pixel clocks 72.7 and 78.8 MHz on seed 2, every clock met
       on the seeds of the release record
   * - SG-2
     - serious
     - Release 1.0 at speed grade 7 missed link clock 3 on seed 2 (105.83
       MHz against 106.25). The path ran inside the deframer from
       ``in_data`` through ``set_first`` and ``data_word`` into the header
       decision, 7.31 ns of its 9.45 ns in routing. With SG-1 in place, seed
       1 missed link clock 1 (103.38 MHz) on a path through the deframer's
       ``pay_now`` and the line store's ``fifo_write`` into the record FIFO.
     - The deframer decodes the word classes (K28.5, SOF, EOF) as the word
       is registered and sums the checks of header words 0 to 7 a clock
       ahead (``header_clean``). The line store compares the pixel count a
       clock ahead (``pixels_done``) and takes the record kind from the
       frame end. No latency changes. One placement region per link, beside
       its pins, was tried and not taken, because nextpnr either found no
       legal placement or did not finish its refinement (run record "Link
       regions at speed grade 7").
     - link-check unit testbench, both early registers against the live
       values at every use (4,443 each), each check seen to fail on a
       planted copy; scenario logs equal to those before the change; link
       path alone at speed grade 7 (run record "Link path alone at speed
       grade 7")
     - passed; link path alone 165.3 and 158.2 MHz on seeds 1 and 2 (141);
       release run of 85be6ad: worst link clock 115.5 MHz on seed 2 at speed
       grade 7
   * - SG-3
     - major
     - The frame lock alone at speed grade 7 reached 81.3 MHz on release
       1.0 against its target of 87, on the carry chains of SG-1, ending at
       ``leave_q``.
     - The fix of SG-1. A further stage in the lag filter would take about
       50 flops, which the growth limit of a tenth does not leave, and was
       not added.
     - ``make ooc UNIT=frame_lock`` at speed grade 7, seeds 1 and 2
     - 88.5 MHz on seed 1 and 87.1 on seed 2 (87), with the lag filter and
       the loop error as the two paths near the limit; release run: 87.10
       MHz on seed 2
   * - SG-4
     - minor
     - A unit may grow by a tenth at most against release 1.0 and the
       pinout must stay, but no check judged either. A first size check that
       shared the flattened netlist among the units by cell name gave the
       eight identical line stores 242 to 444 LUT4, so one of them showed
       +49.6% with no change of its RTL.
     - ``make unit-sizes`` synthesizes every unit root and the glue in a
       Yosys process of its own from an elaboration that keeps the
       hierarchy, and fails on any unit, kind or image more than a tenth
       above the baseline of dd32ed2. ``make pins`` compares the LOCATE,
       IOBUF and drive statements of the LPF with the 430 of dd32ed2 and
       fails naming the line.
     - flow-check cases of the size check (a tampered baseline, a missing
       unit, unparsed files and more); four bad LPFs and a reordered one
       (run record "Unit sizes of release 1.0, their check, and the release
       pins")
     - seen to fail on every bad input, the reordered LPF passes; sizes on
       an earlier state of this round's RTL passed, largest growth
       skew_stats[2] at +7.6% LUT4; release run: 50 units pass, the same
       largest growth, and the 430 pin statements equal
   * - RS-1
     - minor
     - The register domain is reset alone while a skew snapshot word crosses
       from a pixel side. ``bus_sync`` delivered the word after the reset, as
       an answer that the freshly reset register bank had not asked for.
     - ``bus_sync`` takes DROP_IN_DST_RESET, with which the destination
       leaves its reset acknowledging and drops a word in transfer or
       offered during the reset. The pixel side sees ``reg_rst`` through a
       ``sync_bit``, takes no figures while it is asserted and drops requests
       seen during it.
     - unit testbench of the skew statistics, a reset 3 to 233 ns after a
       request in steps of half a register clock, 2 or 30 register clocks
       long (892 failed checks on dd32ed2)
     - passed
   * - RS-2
     - minor
     - The register domain is reset alone while the counter snapshot of a
       link crosses to it through a ``bus_sync`` like that of RS-1. A sweep
       of this case failed 430 checks on the previous RTL.
     - The snapshot uses the same option. The link sees the end of
       ``reg_rst`` as a change of the reset epoch (RS-6, RV2-1) and drops a
       request still waiting, and COUNTERS0 to COUNTERS5 read zero until
       the next snapshot.
     - unit testbench of the link statistics, the counter-snapshot sweep
       across a register-domain reset
     - passed
   * - RS-3
     - major
     - The register domain is reset alone while every display sends events
       to the log. On the previous RTL the case failed 1,567 checks, and one
       display stalled and did not send its events.
     - The display events use the same option, and the pixel side of each
       display sees the reset through a ``sync_bit`` and confirms its last
       event once when the reset ends. Events crossing or waiting in the
       log are lost with the log, and so is an event sent before the pixel
       side sees the reset end, two pixel clocks after it.
     - register-bank unit testbench, case T19 (a reset 0 to 597 ns into the
       event stream, 2 or 30 register clocks long)
     - passed
   * - RS-4
     - minor
     - ``u_foreign_sync`` in ``rtl/reg_domain.sv`` carries a link's
       foreign-frame reasons to the register domain through ``bus_sync``
       without DROP_IN_DST_RESET. It has the fault class of RS-1: a reset of
       the register domain alone while a report crosses can deliver it after
       the reset, so FOREIGN_LAST and a type 7 record can name a foreign
       frame from before the reset.
     - The crossing uses DROP_IN_DST_RESET and ``bus_sync_epoch``, a
       ``bus_sync`` whose words carry the receiving half's count of its
       resets and are dropped when stamped before the last one. The link
       sees the end of ``reg_rst`` as a change of that count and drops a
       frame still waiting for the handshake.
     - unit testbench of the records, two foreign frames nine link clocks
       apart with a reset 0 to 177 ns after the first, 2 or 30 register
       clocks long, and the same in a pause of the link clock (130 failed
       checks on 85be6ad)
     - passed in the unit testbenches
   * - RS-5
     - minor
     - Release 1.0 assumed ``reset_n`` low at power-up, and no simulation
       started from configuration alone. In the four-state run of that start
       on the RTL without start values, the image reset is unknown at the
       configured start and shifts in zeros from ``reset_n`` without ever
       being asserted, so the reset requests of every link are still unknown
       when the register domain is released.
     - The reset synchronizers, the serializer start-up sequence and the
       link reset sequencers take their reset values as initial values, so
       every domain starts in reset from configuration and leaves it once
       its clock runs. Yosys stops on an initial value that differs from the
       reset value of an asynchronously reset flop. ``reset_n`` is needed
       only for a restart by the board.
     - four-state run without a reset pulse (``tests/xcheck/run.sh
       --no-reset-pulse``, PLL lock at 50 us, link clocks starting at
       different times, one never), with the check of the initial values in
       the netlist; ``--no-initial-values`` as the bad input
     - 196 passed; the RTL without its initial values fails 173 of 180
       checks, as it must
   * - TB-1
     - minor
     - The scoreboard let a returning copy count for the reference only from
       line 0 of its admission container, so it judged lines by their index
       rather than by the time of their DE rise. The planned end that it
       used for an absent reference ignored that copy's line delay, and it
       assumed that a returning copy's containers are clean. The scenarios
       move_first_lag and move_unmeasured had to be built so that their
       window lines fell under the index rule.
     - Every displayed line is judged by its DE rise against 6 T after the
       earlier intact copy. Admission is worked out from what arrived, the
       reference is followed as the frame lock forms it (first lag, a
       reference that leaves before its lag, drops), and an absent reference
       is timed from the other copy with each copy's own line delay. Video
       shown on a line that arrived intact only on a copy not admitted when
       the selector looked the line up is an error in every scenario, without
       an ``expect_fail`` line. A line whose DE rises 16 to 19 pixel clocks
       after a first lag is judged against the reference in force at its
       start, because a first lag never moves the timing by itself.
     - scenarios return_unclean and return_mid_frame (102 and 14 errors on
       the old scoreboard, and each fails under ``--break``); every short
       scenario and xga_steady; four planted RTL faults (one line late, a
       move that never leaves LOCKED, video two clocks after the lag,
       admission without clean frames)
     - passed, 37 short scenarios and xga_steady on 1c08dd1, every planted
       fault caught. The admission check fails scenario video_unadmitted on
       a planted admission after one clean frame (12 errors), which the old
       scoreboard passed. The first-lag window rule decides a line of
       each display in scenario first_lag_window (release 1.3), where the
       old reference's line 5 is sent 318 to 320 pixel clocks late in its
       slot, so that the DE of line 0 rises 17.0 to 18.2 pixel clocks after
       the lag. With the opposite rule planted in a copy of the scoreboard
       the scenario fails with 4 errors (latency off by 336 to 674 pixel
       clocks), and ``expect_first_lag_window`` fails when the lateness is
       312
   * - FL-29
     - major
     - A source 1.0 or 3.0 ppm off nominal without link-clock quantization.
       A quantization step in the frame that passes the settling test is
       answered at the gains of SLEW, which swing the integrator twice as
       far as those of LOCKED. LOCKED begins with the held rate 5.3 and 2.5
       pixel clocks per frame off, and a loss of both copies in the first
       line of LOCKED holds frames of 1,083,257 to 1,083,258 pixel clocks
       against a source frame of 1,083,262.9 (1.0 ppm), and 1,083,258
       against 1,083,260.8 (3.0 ppm).
     - None landed. A frame at the gains of LOCKED before LOCKED passed the
       3.0 ppm case and left held frames at 1.0 ppm 2.9 pixel clocks short,
       but it delays LOCKED by a frame and changes the specified lock rule,
       and was not taken.
     - frame-lock unit testbench, "held rate at 1.0 ppm, no link clock, loss
       at line 0" and the same at 3.0 ppm, listed as known misses (run
       record "Held rate: the first line of LOCKED, and a source-rate
       estimate apart from the loop")
     - open, known misses
   * - FL-30
     - major
     - FL-22 after its three attempts.
     - A fourth attempt held the rate measured from the source's own phase
       steps, an exponential mean over about 512 lines apart from the loop.
       Every held-rate case without a link clock stayed within 1.35 pixel
       clocks per frame, but the mean follows a drifting source about 512
       lines late. Held frames of the drift case came out 11 to 12 pixel
       clocks long and those of the drift reversal 10 to 11 short, so it was
       not taken.
     - frame-lock unit testbench on a copy that is not committed, "270
       passed, 5 failed", the five being the drift checks
     - not taken; FL-22 open
   * - LD-2
     - minor
     - In xga_log_load at most four links toggled at once, because a copy
       that loses word sync leaves until it has sent clean containers, so
       the link term of the backlog bound (eight links, two windows) never
       met the display term.
     - Long run xga_log_load8 toggles all eight links together twice,
       across the ends of two log windows, so every display loses both
       copies and fails every line in HOLDOVER. The arithmetic of the
       specification gives about 232 records at a regular read and 328 at
       the late read, against 236 and 344.
     - long run xga_log_load8
     - on 1c08dd1 at most 212 and 304 records, no overflow, every failed
       line logged; the run failed on the scenario's own LOCKED expectation
       in frame 12, which began six lines before the displays may relock.
       The scenario now expects LOCKED in frame 13. Release run of 85be6ad,
       14 frames: at most 212 and 304 records, no overflow, every failed
       line logged, but the four expected fail lines of frame 9 line 400
       were not found on the panel (LD-3)
   * - SG-5
     - minor
     - The host writes a narrower lock window (32 to 16, move limit 12 to 4)
       and in the same pixel clock the first lag of a returning copy moves the
       reference by 8 pixel clocks. The move bounds of SG-1 come from the
       window of the clock before, so the display stays LOCKED where release
       1.0 refused video, and a wider window refuses a move that it allows.
     - None in the RTL. A window change reaches the move judgement one pixel
       clock after the rest of the frame lock, and the specification says
       so. With the window constant the new frame lock was proved equal to
       that of release 1.0 (Yosys equivalence, 2,232 of 2,232 cells).
     - proof in the review; frame-lock unit testbench log unchanged
     - stated
   * - RS-6
     - minor
     - A link clock pauses for 640 ns, under the 64-clock watchdog, while a
       counter snapshot request waits in the link and the register domain
       is reset alone in the pause. The acknowledge that the reset raises
       falls inside the pause, so the link serves its old request at the
       first edge after it and COUNTERS2 reads five frames counted before the
       reset.
     - Accepting a counter snapshot on the register side only while that
       link's part is pending would drop a new request whose answer starts
       before the receiving half is free. Instead the snapshot transfer uses
       ``bus_sync_epoch`` (RS-4), so a snapshot that the link sends before it
       has seen the reset end is dropped on arrival. A request still in its synchronizer
       when the clock pauses arrives together with the reset end or before
       it, and the end now drops it even in the cycle of its arrival. The
       register side sends every request a register clock late, so a request
       made after the reset arrives after its end while the link clock runs.
       One made while the clock is still paused would be dropped, but the
       SPI port cannot deliver a write that soon after its own reset.
     - unit testbench of the link statistics, the clock paused 0 to 10 link
       clocks after a request for 640 ns with a reset of 2 or 10 register
       clocks inside the pause (12 failed checks on 85be6ad); scenario
       clock_pause_reset, link 2 paused for 40 link clocks with a SNAPSHOT
       request waiting and a foreign-frame report crossing, and a reset of
       10 register clocks from the first edge of the pause (4 errors on
       85be6ad, among them COUNTERS and FOREIGN_LAST read non-zero after
       the reset)
     - passed
   * - SQ-1
     - minor
     - With the addresses unchecked, a container header of the current count
       with another SEQ_ID arrives between half 0 and half 1 of line 3. Its
       SEQ_ID is judged at payload word 0, after the header has reached the
       writer, so the writer abandons line 3 and counts a bad line although
       both halves arrived intact.
     - The deframer passes a container header on at payload word 0, two link
       clocks later, so one with a foreign SEQ_ID is held back and line 3
       completes. A source that restarts with the last count and a new
       SEQ_ID still loses that container, which the specification accepts
       under Header checks. Release 1.3 moved the hand-over of a container
       header to its frame end (SQ-2), which keeps this case.
     - unit testbench linkcheck cases 68 to 72, link receiver bench header
       latencies, scenario seq_id_between_halves
     - passed
   * - LD-3
     - minor
     - xga_log_load8, second loss of both copies. The copies return in frame
       7 and lose alternate lines, so the lag of B is never measured. A
       leaves first at frame 8 line 141, B becomes the reference and the
       display goes to SLEW, and B leaves d + 1 lines later, before any step
       point, so HOLDOVER keeps the phase of A. The scoreboard kept B as the
       reference and looked for the held lines (d + 1) T late ("not found on
       the panel").
     - Testbench. When the copy that took over leaves as well, the
       scoreboard keeps the old reference, shifted by the slew steps that
       the display can have taken in between (at most H_TOTAL - 128 pixel
       clocks, only in the first blanking line of a panel frame after a
       record of the new reference). The panel and the RTL were right.
     - short scenario unmeasured_both_lost (fails on the old scoreboard with
       four "not found on the panel", and with every held frame one line
       short planted in the RTL); long run xga_log_load8
     - passed on the RTL of 85be6ad, xga_log_load8 in 4,057 s with backlogs
       212 and 304; passed in the release run of 7c668f5 with every
       expectation, backlogs 212 and 304
   * - RT-1
     - major
     - Seed 4 at speed grade 7. The register reset and the image reset,
       merged by Yosys into one fabric net of 5,706 arcs across the die,
       took 11,304 of the 12,031 arcs that router1 routed after iteration
       215,000. The router kept about 44,000 arcs unrouted and was stopped
       after 4,780 s.
     - Each reset drives a DCCA after its synchronizer and runs on a primary
       clock net. Assertion, release and their order are unchanged. The
       crossing check treats a DCCA behind a reset synchronizer as a buffer
       and stops on one behind any other flop.
     - four seeds at speed grade 7 and at speed grade 8 (run record "Seed 4
       at speed grade 7"), crossing check with two bad inputs
     - routed in 368 to 406 s at speed grade 7 and 418 to 458 s at speed
       grade 8, every clock met; release run of 7c668f5: every seed at both
       speed grades routed (473 to 555 s and 377 to 491 s) and met every
       clock, crossing check passed
   * - RS-7
     - minor
     - The pixel side of the display events confirms once after the display's
       own reset (DISPLAY_RESET), which read as an event the host could see
       although none happened.
     - None needed. ``display_status_tx`` takes no confirmation and sends
       nothing in its first seven pixel clocks after a reset, so the
       confirmation is never taken. A copy that clears the handshake word on
       a source reset and has no mask logs a record of payload 0 and fails
       the case, so the case does catch an invented record.
     - register testbench case T20, display 1 reset through DISPLAY_RESET at
       60 phases of a 200-event stream with the other displays loading the
       log
     - passed on 85be6ad and on the release RTL; not a fault
   * - FL-31
     - major
     - FL-29 after its first attempt.
     - Two more attempts, neither taken. Restating the integrator at the
       entry to LOCKED to the share of its last movement that the gains of
       LOCKED would have given also threw away drift (drift reversal held
       14 to 15 pixel clocks short, 0.3 ppm with link clocks 2.03 against
       2). Holding the rate from the deciding frame's mean line length
       passed both first-line cases, but needs a divider of about 52 flops
       where the frame lock has 46 left within its tenth, and brought the
       0.3 ppm case with link clocks to 1.99. The lock rule is unchanged.
     - frame-lock unit testbench on copies that are not committed (run
       record "Held rate in the first line of LOCKED: two more attempts")
     - not taken; FL-29 open after three attempts
   * - IO-1
     - minor
     - The link input budget at speed grade 7 used the speed grade 8 pin
       figures of the data sheet as assumptions.
     - The input buffers and the input register (IOLOGIC in IREG mode) now
       come from the Trellis timing database at speed grade 7. The delay
       line at 59 taps less the primary clock tree has no entry there and
       stays solved from the speed grade 8 data-sheet figures, marked
       assumed. Margins 1.41 ns setup and 1.14 ns hold.
     - ``tests/budget/run.sh`` (the budget's database rows against the
       installed database, 8 bad inputs), in CI
     - passed; the delay line and clock tree remain assumed
   * - RV2-1
     - minor
     - A link clock pauses for 640 ns, under the 64 register clocks of the
       watchdog, right after a counter snapshot request or two foreign frames,
       and the register domain is reset twice inside the pause, a few
       register clocks apart. The reset epoch changes twice and the
       toggle that carries the reset end changes twice, so the link sees
       neither. It serves its old request after the pause and the counters
       read 46 to 49 frames counted before the resets, or a foreign frame
       sent before them reaches FOREIGN_LAST.
     - The two handshakes now count the resets of their register side in a
       five-bit Gray epoch (bus_sync_epoch), each bit through its own
       synchronizer. The link takes any change of its copy as the end of a
       reset, in place of the toggle, so it drops the waiting request or
       report after any number of resets in the pause, and the register side
       drops a word stamped before the last of them. Steps are at least
       three register clocks apart, so a pause under the watchdog holds at
       most 23 of the 32 values (clock and reset plan, section Clock
       crossings). Holding the epoch until the link had seen its last change
       was tried first and cleared only part of the sweep (12 of 20 checks
       still failed). The register domain is reset alone only when forced in
       simulation, so the device itself cannot meet the case.
     - pause sweeps of the link statistics and records unit testbenches with
       a second reset of 2 register clocks, 2 or 6 and 3 or 7 register
       clocks after the first (24 and 22 failed checks of these rounds on
       85be6ad, 40 and 6 on the RTL before the fix); scenario
       clock_pause_two_resets, link 5 paused for 80 link clocks with resets
       from its first and twentieth register clock edges (4 errors on
       85be6ad, 2 on c8aeb03, the counters read non-zero after the resets)
     - passed
   * - SQ-2
     - minor
     - A container header of the current count and SEQ_ID whose word 15
       (or whose length, or CRC) is wrong arrives between half 0 and half 1
       of line 5 while the other copy has lost line 5. The deframer passed
       the header on at payload word 0, before its geometry and CRC were
       known, so the writer abandoned line 5 and the panel showed the fail
       pattern for a line that arrived intact on one copy.
     - The deframer passes a container header on only at its frame end,
       with cont_valid, and only when the frame has a good CRC and passes
       every check, so a failing header never reaches the writer and half 1
       completes the line. A good header still ends an open line as bad.
       The link path alone went from 154.6 to 157.9 MHz at speed grade 7
       in the release run, because the header decision lost its choice of
       word.
     - unit testbench linkcheck cases 73 to 75 (12 failed checks on the old
       deframer), link receiver bench header latency (51 clocks);
       scenarios geometry_between_halves and geometry_between_halves_lost
       (good lines 263 against 264, and the fail pattern on an intact line,
       on the old deframer)
     - passed
   * - TB-2
     - minor
     - A busy event log spaces the STATUS polls several hundred microseconds
       apart. A display went from SLEW to LOCKED and back between two polls
       that both read SLEW, and the scoreboard took the lines between them
       as shown while slewing, so it demanded the fail pattern on lines
       that were rightly shown as video.
     - A poll pair gives a lock state only when no lock-state record of the
       display falls between the two polls, for every state and no longer
       only for LOCKED. Such a line is left unjudged as to its state and is
       still held to the latency tolerance when it shows video.
     - scenario first_lag_window (four false "video shown while slewing"
       errors in a draft of display 3 before the change)
     - passed
   * - RV2-2
     - minor
     - bus_sync_epoch repeated the whole handshake of bus_sync (source
       side, hold, request and acknowledge synchronizers, destination
       capture) and wrote its Gray step inline, while record_fifo had Gray
       functions of its own, so a fix to one handshake would not reach the
       other.
     - bus_sync takes the epoch as the option RESET_EPOCH (with
       DROP_IN_DST_RESET, an elaboration error otherwise), and gray_pkg
       holds one Gray conversion for bus_sync and record_fifo. A first
       version of record_fifo converted the pointer plus one at 32 bits,
       which the equivalence check caught at the pointer wrap. Rows RS-4,
       RS-6 and RV2-1 name bus_sync_epoch as it stood in release 1.2.
     - Yosys equivalence of every old cell with the new one (73, 36, 36
       and 363 cells proven), unit testbenches and four-state runs with the
       results of 7c668f5, routed crossing check of seed 2 (11,068
       crossings, 419 chains)
     - passed
   * - PS-1
     - major
     - Both sources of a LOCKED display move their line timing by -26 to
       +89 pixel clocks in the vertical blanking and keep it. LOCKED was
       left only after 16 line ends with the filtered error outside the
       whole window, so 9 to 14 lines were shown up to the step from the
       fixed latency, and a step of 17 to 32 pixel clocks never left
       LOCKED while the loop pulled the panel over.
     - A far sample (beyond the move limit, at least 8 pixel clocks) is
       kept from the loop in LOCKED, and a second one in a row from the
       same copy ends LOCKED with video refused. In LOCKED a lag
       measurement counts at most 32 pixel clocks from the filter, so one
       late record does not make the later copy's samples far.
     - scenarios phase_step (78 errors on the old frame lock) and
       phase_step_small; frame-lock bench step and late-record cases
       (7 failed on the old frame lock)
     - passed
   * - WS-1
     - minor
     - Idles run on through a loss of signal, and a code violation follows
       the fall by four words. Word sync counted ordered sets received
       during the loss, because they reach the sync logic six link clocks
       after link_ok, so sync was back before the violation and it counted
       as an invalid word in sync.
     - Acquisition also needs link_ok high for the last eight link clocks.
       The drop of sync is unchanged.
     - scenario los_code_violation, link receiver bench (each fails on the
       old link capture)
     - passed
   * - CF-1
     - minor
     - A display is held in reset while a new geometry is written. The
       configuration handshake had its destination on the display reset,
       so line 0 after the release took the old H_TOTAL (1344 at
       power-up).
     - The handshake's destination is reset with the pixel side only.
     - scenario geometry_reset and the geometry check after every display
       release (fails at start-up in every scenario on the old RTL)
     - passed
   * - PS-2
     - major
     - The later copy alone moves its line timing by 20 to 50 pixel clocks
       in a LOCKED display and keeps it. Its samples, formed with its old
       lag, were far on every line until the lag followed, and the second
       one ended LOCKED, so about three frames of lines intact on the
       earlier copy showed the fail pattern.
     - A far sample of the other copy neither counts nor moves the filter
       while the last sample of the reference was near and of the same
       line, a later one or the line before. In LOCKED a record of the
       reference takes the phase detector from a sample of the other copy,
       so the reference gives a sample on every line.
     - scenario later_copy_move (388 errors on the old frame lock);
       frame-lock bench lone-move cases (5 failed on the old frame lock)
     - passed
   * - PS-3
     - major
     - Both sources move their line timing 5 T later with the copies
       together, or 2 T later with the samples from a copy 3 T behind an
       absent reference. The first moved record came less than a line
       period before its line was due, and LOCKED ended only at the second
       far sample, after that line's DE rise, so the line was shown as video
       away from the fixed latency.
     - A counting far sample more than a line period late ended LOCKED on
       its own, because the ADVB profile allows a late record only within
       the line period. Release 1.7 holds and refuses that line instead
       (PS-6).
     - scenario late_step (4 errors on the old frame lock); frame-lock bench
       late-step cases (6 failed on the old frame lock) and late records of
       1,000 clocks that keep LOCKED
     - passed
   * - PS-4
     - major
     - Both sources move their line timing just under a line period later
       with the samples from a copy about 4 T behind an absent reference,
       or 0.83 to 0.91 T later with that copy 3.3 to 3.7 T behind and its
       record of line 1 lost. The first moved line was due before the
       second far sample of the copy, so it was shown as video in LOCKED
       about a line period early.
     - A counting far sample refuses video for its own line and the two
       after it until a near sample of the same line or a later one, never
       for the lines before it. A lone late record costs no line when the
       copy's next record in the frame comes on time, or when the other
       copy's record of that line is near.
     - scenarios near_line_step and late_step_lost_record (4 errors each on
       the old frame lock); frame-lock bench late-step cases with B 4 T
       ahead and with line 1 lost (failed on the old frame lock), and late
       records of 1,000 and 1,300 clocks that refuse no line
     - passed
   * - PS-5
     - major
     - The later copy alone moves 30 to 50 pixel clocks while the earlier
       copy loses the record between the later copy's records of lines 1
       and 2. The second far sample of the later copy then counted, and
       the display left LOCKED and failed 48 to 96 lines intact on a copy.
     - A far sample of the other copy is ignored when the reference's last
       near sample was of the line before as well, and an ignored sample
       clears the copy's far mark.
     - scenario later_copy_move_lost (280 errors on the old frame lock);
       frame-lock bench lone-move cases with a lost line (3 failed on the
       old frame lock)
     - passed
   * - PS-6
     - major
     - A record 20 to 110 pixel clocks late, within its line period, on the
       last active line of a frame with one copy admitted, or with the other
       copy's on-time record of that line arriving first, or on a copy about
       4 T behind an absent reference with its next record lost, showed the
       logged fail pattern while LOCKED, because the hold of PS-4 refused
       the line whenever no near sample came before it was due.
     - A held line is refused only when a move is confirmed before it is
       due, by a sample later than any record of the ADVB profile can be
       (8.0 to 9.7 pixel clocks beyond the profile's latest record,
       specification, States) or by a
       further far sample of either copy of the same line or a later one. A
       counting far sample more than a line period late no longer ends
       LOCKED on its own, since the hold refuses its line.
     - scenarios late_last_line_refused (passes) and
       late_line_refused_without_reference (displays 1 to 3 pass; display
       0 sends a line outside the profile and stays a listed miss), both
       failing on the old frame lock; near_line_step, late_step_lost_record
       and late_step still pass
     - passed
   * - PS-7
     - major
     - The later copy alone moves 30 to 50 pixel clocks while the earlier
       copy loses three records in a row. The later copy's far samples then
       counted once the reference's last near line was two behind, and two
       of them ended LOCKED, so about 64 intact lines showed the fail
       pattern, although the reference's next record came before any of
       them was due.
     - A far sample of the other copy while the reference's last sample was
       near holds and confirms but never counts towards leaving LOCKED, and
       is kept from the filter. It counts once the reference's last near
       line is three lines past due, an age taken only in the active lines,
       so that the vertical blanking does not count.
     - scenarios later_copy_move_three_lost (311 errors on the old frame
       lock) and later_copy_move_first_lost (the reference loses the first
       lines of the moved frame; 40 errors on the old frame lock)
     - passed
   * - PS-8
     - major
     - A move of both sources between the ADVB profile's latest record and
       the late bound of PS-6, then 8 (H_TOTAL / 8 - H_ACTIVE / 8 +
       H_ACTIVE / 64 - 1) pixel clocks (169 to 192 at H_ACTIVE 64 and
       H_TOTAL 256), showed its first moved line at the old phase while
       LOCKED when the next record of the sampled copy was lost, because
       nothing confirmed the move before the line was due.
     - The bound is H_TOTAL less two table entries chosen by H_ACTIVE, 8.0
       to 9.7 pixel clocks beyond the profile's latest record at every
       allowed geometry, the room of the loop's phase error and the record
       path's spread; 176 at H_ACTIVE 64 and H_TOTAL 256. The serial
       multiplier of the phase detector reads the bits of H_TOTAL from the
       configuration instead of a shift register, which keeps the frame
       lock within its tenth of release 1.0.
     - scenario late_step_near_bound (steps of 181 to 188 pixel clocks;
       displays 0 to 2 failed on the old frame lock); the late-bound check
       of the flow checks over every allowed geometry
     - passed
