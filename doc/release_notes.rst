=========================
vashon-a818 release 1.7
=========================

Release 1.7 is the production image of the video receiver of a cockpit
display unit, for the LFE5U-85F in the CABGA756 package at speed grade 7,
with the pinout, rates and I/O standards of releases 1.0 to 1.6. It receives eight ARINC 818 links, two
redundant copies of the video of each of four XGA displays (1024 x 768, 60 Hz,
24-bit), and shows every line from whichever copy delivered it intact, so a
failing source does not tear or repeat a line on the panel. Each panel is
driven over 7:1 LVDS from a fixed 65 MHz pixel clock, six line periods after
the earlier copy, and the image follows the sources by moving only blanking.
A line that neither copy delivered, or that falls due while the display is
not locked, shows the fail pattern and is recorded in the event log. A host
configures and monitors the image through an SPI register port, and the
VERSION register reads 0x00010007.

Delivered
=========

The release is built by ``make release`` from a clean checkout into an empty
build folder, with the tools named in the README, and it refuses a checkout
with uncommitted changes or a build folder that is not empty. It runs every
stage of a release side by side, each with its own log and status:
synthesis, the unit sizes against release 1.0, the comparison of the pins in
the constraints with release 1.0, place and route of seeds 1 to 4 at speed
grades 7 and 8 with their checks, the crossing check of the committed seed 2,
the floorplan and I/O timing tables, the placement pictures, the bitstream,
the link path, register domain and line selector out of context at speed
grade 7 on seed 2 and the frame lock on each of seeds 1 to 4, the Murphi models of the slot protocol, the four-state
start-up runs with and without a reset pulse, the smoke test on the
synthesized netlist, the six long runs and line coverage. Every stage must
pass, each of the four seeds at both speed grades among them, and a place
and route that runs past 135 minutes fails.

.. list-table:: Release contents
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - RTL
     - ``rtl/``, SystemVerilog, with the file list ``rtl/files.f``
   * - Constraints
     - ``constraints/vashon.lpf``, the pin and I/O standard of each of the
       215 port bits and the frequencies of the link clocks (106.25 MHz) and
       the oscillator (50 MHz), with the pin statements unchanged from
       release 1.0
   * - Bitstream
     - ``build/pack/vashon_top.bit``, packed by ecppack with compression from
       seed 2 at speed grade 7. Its sha256 checksum is written to
       ``build/release/vashon_top.bit.sha256`` and quoted in the run record
       of the release. The bitstream is not kept in the repository.
   * - Release results
     - ``build/release/summary.md``, one row per stage with its result and
       wall time and a last line that passes or fails the release, next to
       the log and status of every stage, the tool versions, the crossing
       report and the placement pictures of seed 2
   * - Documents
     - the specification, the interfaces document, the clock and reset
       plan, the pin and bank plan, the floorplan, the external interface
       timing and the design review, with the run records under runs/. The
       release rewrites the tables of the floorplan and of the external
       interface timing from its own routed seed 2.

The RTL differs from release 1.6 in the frame lock, the link capture and
the VERSION value:

* A far sample still holds its own line and the two after it, but a held
  line shows the fail pattern only when a move is confirmed before it is
  due: by the sample itself lying later than any record of the ADVB profile
  can be, or by a far sample of either copy of the same or a later line. In
  release 1.6 a record 20 to 110 pixel clocks late, within its line period,
  showed the logged fail pattern while LOCKED on the last active line with
  one copy admitted, or with the other copy's on-time record first, and on
  a copy four line periods behind an absent reference whose next record was
  lost. These lines are now shown (scenarios late_last_line_refused and
  late_line_refused_without_reference). Moves beyond the bound still show
  the fail pattern from the first moved line on (near_line_step,
  late_step_lost_record, late_step_near_bound, late_step).
* The bound is H_TOTAL less two table entries chosen by H_ACTIVE, 8.0 to
  9.7 pixel clocks beyond the profile's latest record at every geometry
  that the registers allow (176 at H_ACTIVE 64 and H_TOTAL 256, 383 at
  XGA), the room of the loop's phase error and the record path's spread.
  A move of both sources just beyond the profile's figure, 181 to 188 pixel
  clocks at H_ACTIVE 64 and H_TOTAL 256 with the next record lost, now
  shows its first moved line as the logged fail pattern
  (late_step_near_bound). The serial multiplier of the phase detector reads
  the bits of H_TOTAL from the configuration instead of a shift register,
  which keeps the frame lock within its tenth of release 1.0.
* A far sample of the other copy while the reference's last sample was
  near no longer counts towards leaving LOCKED, and the reference's last
  near line ages only in the active lines. During a lone move of the later
  copy, three lost records of the reference in a row, or its first records
  of a frame lost, ended LOCKED in release 1.6 and failed 48 to 96 intact
  lines per display. The display now stays LOCKED (scenarios
  later_copy_move_three_lost and later_copy_move_first_lost).
* The price, in known issue 13: a move of both sources by no more than the
  bound measures like a late record of the profile, so where nothing else
  tells it from one before its first moved line is due, that line is shown
  at the old phase, and a line late on both copies with no later sample
  before it is due shows the fail pattern like a move.
* The frame lock's line end is registered a clock ahead, which keeps the
  unit alone at 87 MHz. Both testbenches compare it with its definition in
  every clock.
* The link capture's word-sync decision no longer feeds the enables of its
  registers: one register follows the word offset while the capture is out
  of word sync, the set count is cleared while it is in sync, and the
  counters no longer wait for the next sync decision. With the decision on
  those enables, two seeds of the first release run of this RTL missed the
  link clock at speed grade 7.

Results
=======

The figures come from the release run on commit b7527a1 (run record
"Release 1.7"), which passed every one of its 36 required stages.

.. list-table:: Release 1.7 figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Size after packing, seed 2, speed grade 7
     - 49,473 LUT4 (59.1%), 31,279 FF, 146 DP16KD, 8 MULT18X18D, 215 I/O
   * - Speed grade 7, all four seeds, setup and hold
     - met; seed 2 link 112.97 MHz (106.25), pixel 78.92 and 83.08 MHz (65),
       register 63.85 MHz (50); worst of the four link 111.56 MHz (seed 4)
       and pixel 77.34 MHz (seed 3)
   * - Speed grade 8, all four seeds, setup and hold
     - met; seed 2 link 137.19 MHz, pixel 93.96 and 94.19 MHz, register
       79.85 MHz
   * - Units alone at speed grade 7
     - link path 161.71 MHz (141), register domain 77.62 (67) and line
       selector 88.18 (87) on seed 2; frame lock 87.76, 91.14, 96.60 and
       87.89 (87) on seeds 1 to 4
   * - Unit sizes against release 1.0
     - 50 units within a tenth, largest frame lock +9.8% LUT4 and +9.0% FF
   * - Pins
     - the 430 statements of release 1.0
   * - Crossings
     - 11,068 listed and bounded, 419 chains, image MTBF 2.2e22 years
       with assumed flop figures
   * - Long runs, four-state runs, models, netlist smoke test
     - all pass; 180 and 196 four-state checks
   * - Top-level scenarios and coverage
     - 58 of 59 pass in CI on e2f568f (RTL of b7527a1), the other the listed miss
       late_line_refused_without_reference (display 0); 97.4% of RTL lines
       over 58 scenarios by the corrected coverage script on the same RTL,
       97.3% over 48 in the release run's own stage
   * - Bitstream
     - 1,416,896 bytes, sha256 fafee13c4251ebdcda54fd693797fd8465d8a1c4b8836007f37b2d269933c1f7

Known issues
============

These are the known issues of the README, with what each means for a panel.

.. list-table:: Known issues and their effect on a panel
   :header-rows: 1
   :widths: 5 35 60

   * - No.
     - Issue
     - Effect on a panel
   * - 1
     - Held rate near the nominal rate without link-clock quantization
     - Nothing visible beyond the fail pattern that holdover shows in any
       case. With a source within a few ppm of nominal whose records fall on
       pixel-clock edges, a held frame can be up to 5.3 pixel clocks off the
       source's frame of 1,083,264, where the specification allows 2, and
       the slew after the return starts that much further away. With the
       link receivers' own quantization it stays within 1.76.
   * - 2
     - Held rate in the first line of LOCKED
     - As for item 1. A loss of both copies in the first line of LOCKED
       holds frames 5 to 6 pixel clocks short of the source at 1.0 ppm and 3
       short at 3.0 ppm. Three attempts at a fix were not taken.
   * - 3
     - The quantized held rate lost margin with the unbiased lag filter
     - None while it stays within the bound of 2 pixel clocks (1.76 in the
       case with the widest spread).
   * - 4
     - Limits of the SEQ_ID check
     - A restarted source that sends its last count under a new SEQ_ID
       loses that container on its link. The other copy covers it, and a
       line that is missing on both copies shows the fail pattern and is
       logged. A foreign container header between the two halves of a line
       no longer costs the line.
   * - 5
     - Thin margins of the units alone at speed grade 7
     - None for this image, which is packed only from a committed seed that
       meets every clock at speed grade 7. An image must not be built from a
       seed that misses a clock.
   * - 6
     - Link input timing rests partly on assumed figures
     - If the real delay line or clock tree leaves no margin, link words are
       captured with errors and the lines they carry fail their CRC. A line
       lost on one copy is shown from the other, but a margin problem of the
       board design affects both copies, and their lines then show the fail
       pattern and are logged. The input buffers and register now use the
       speed grade 7 figures of the Trellis timing database, and the
       delay line less the clock tree must be confirmed for speed grade 7
       and the chosen deserializer.
   * - 7
     - Panel figures are assumed
     - If the panel expects other sync polarities, another bit order or
       more skew margin, the picture can be shifted, miscoloured or not
       synchronized at all. These figures must be confirmed against the
       panel before the first unit is shown.
   * - 8
     - The eight-link load stays below its bound
     - None. With all eight links toggling at once the backlog stays below
       the bounds of 236 and 344 records, and below the estimates of the
       specification's arithmetic because the testbench empties the log at
       each read.
   * - 9
     - Metastability figures are assumed
     - Nothing visible at the assumed figures. Much worse real figures could
       let a crossing deliver a wrong value on rare occasions.
   * - 10
     - The reset release on the primary nets is timed up to the buffer
     - None known. The release runs at about 5 ns against 20 ns, and a
       late release would at worst leave one register-domain flop in reset
       a clock longer than another at the end of a reset by ``reset_n``.
   * - 11
     - Testbench limits
     - None. The scoreboard could report false spread errors after a small
       first-lag move that stays within LOCKED, which no scenario makes, and
       one check of an SPI frame cut by a reset was never seen to fail.
   * - 12
     - Start from configuration is simulated in the four-state run only
     - None known. The four-state run starts with ``reset_n`` high and
       passes, while the top-level scenarios still begin with a
       ``reset_n`` pulse.

Item 13 of the README, the limits of the far-sample rules, can show the
first moved line of a move of both sources at the old phase when the move
lies within the late bound, 8.0 to 9.7 pixel clocks beyond the profile's
latest record, and nothing else tells it from a late record before the line
is due. It refuses a line that both copies
bring late when no later sample comes before it is due, and with five or
more lost records of the reference during a move of both sources, or seven
during a lone move of the later copy, it can show lines at the old phase,
refuse a line or slew. The short test frames run a blanking below the specification's HS
limit, and no check judges the HS width. Item 15 concerns a figure, not
the image: the release run's coverage stage counted 48 of the 59 scenarios,
because ten hit a time limit that its script did not report; the corrected
script gives 97.4% of RTL lines over 58 scenarios on the same RTL.

Board requirements
==================

The image assumes the board below. The requirements come from the pin and
bank plan (section Board requirements) and the external interface timing
unless a row names another source. Figures marked assumed must be confirmed
when the parts are chosen.

.. list-table:: Deserializer interface, per link
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Requirement
     - Source
   * - Data
     - 20-bit words of two 8b/10b symbols at 106.25 MHz (2.125 Gbaud) on
       ``link_data[20k+19:20k]``
     - specification, section Timing and rates
   * - Clock
     - the recovered clock on ``link_clk[k]``, a PCLKT pin of the link's
       bank, data taken on its rising edge
     - pin and bank plan
   * - Status
     - ``link_los[k]`` high for no signal and ``link_lock[k]`` high for CDR
       lock, asynchronous levels held for at least 18.8 ns
     - interfaces document, external interface timing
   * - Pins and banks
     - 23 pins of one bank per link: A0 and A1 in bank 0, A2 and A3 in bank
       1, B0 and B1 in bank 6, B2 and B3 in bank 3, pins as in the pin tables
     - pin and bank plan
   * - I/O standard
     - LVCMOS25
     - ``constraints/vashon.lpf``
   * - Connectors
     - the two links of a display on separate connectors
     - pin and bank plan
   * - Data timing
     - data change only between 1.5 ns and 6.4 ns after a rising clock edge,
       so they are stable from 3.0 ns before each rising edge until 1.5 ns
       after it
     - assumed
   * - Skew between the clock and any data bit on the board
     - at most 0.3 ns
     - assumed
   * - Input register with the 59-tap input delay
     - setup 1.29 ns and hold 0.06 ns at the pins at speed grade 7, which
       leaves 1.41 ns of setup and 1.14 ns of hold margin
     - Trellis timing database for the buffers and the register, the delay
       line less the clock tree solved from the speed grade 8 data sheet,
       assumed

.. list-table:: Bank supplies
   :header-rows: 1
   :widths: 10 30 12 48

   * - Bank
     - Use
     - VCCIO
     - Supply
   * - 0, 1
     - links A0 to A3
     - 2.5 V
     - one regulator, which supplies no bank of a B link
   * - 3, 6
     - links B0 to B3
     - 2.5 V
     - a second regulator, separate from that of banks 0 and 1
   * - 2, 7
     - LVDS outputs, oscillator (bank 7)
     - 2.5 V
     - either link supply
   * - 4
     - host port, reset, panel enables
     - 3.3 V
     - the only 3.3 V bank

The oscillator must deliver 50 MHz at 2.5 V LVCMOS levels to C5
(ULC_GPLL0T_IN, bank 7). The design assumes a total tolerance of 50 ppm,
which the specification adds to the 300 ppm of the sources in its trim
budget (section Trim range and drift). C28 is left free, and a footprint for
a link from the oscillator to C28 keeps open the fallback of a second PLL.

The twenty LVDS pairs run at 455 Mb/s and must be routed as 100 ohm
differential pairs, terminated with 100 ohm across each pair at the panel
receiver, because the device has no output termination of its own. Each
pair uses the true and complement pins of the pin tables. The skew budget
assumes at most 0.10 ns of board skew between the pairs of one display and a
receiver that needs 0.40 ns of skew margin. DE, HS and VS are active high
(the specification, section Timing and rates).

``reset_n`` enters on AJ32 (bank 4, LVCMOS33), active low. The image does
not need it at power-up. Every domain starts in reset from configuration and
leaves it once its clock runs, so a board may hold ``reset_n`` high from the
start. The four-state start-up run covers this start, with the PLL locking
50 us after configuration and one link clock that never starts (the clock
and reset plan, section Start from configuration). ``reset_n`` is still
needed for a restart of the whole image by the board, for example from a
supply supervisor after a brown-out. Such a restart also clears the
configuration registers, so the host must configure the image again. The pin
must come from a driver without glitches and stay low for at least 1 us
(assumed), because any low pulse that reaches the reset synchronizers resets
the whole image. A board without a restart must hold it high, since the
constraints give the pin no pull-up.

After configuration, or after ``reset_n`` rises, the image starts as
follows:

#. The register domain leaves reset after two register clocks, and the SPI
   port serves the frames that start after that.
#. The serializer start-up sequence waits until the PLL has been locked for
   1024 register clocks (20.5 us), releases the serializers, starts the edge
   clocks and releases the pixel sides (the clock and reset plan, section
   Serializer start-up). Every LVDS pair is held low until the serializers
   are released.
#. Every display starts in ACQUIRE and sends the fail pattern at the
   nominal XGA timing. ``panel_en`` stays low until the host sets
   PANEL_CONTROL.
#. Each link is held in reset until its clock has run cleanly for 1.31 ms.
   A copy is admitted after ADMIT_FRAMES clean frames (2 after reset), and
   the display locks and shows video once its phase has settled.
