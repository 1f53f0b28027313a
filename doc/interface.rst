=======================
vashon-a818 interfaces
=======================

The image has three kinds of external interface: eight link inputs from
deserializers, four LVDS panel outputs, and a host SPI port with an interrupt
and panel enables. This document gives what is seen at each port and register,
fully enough to verify from. Pin numbers are in the pin plan (Pin and bank
plan), and the behaviour behind the registers is in the specification.

Ports
=====

Link k (0 to 3) is link A of display k, and link k (4 to 7) is link B of
display k - 4. In a vector, bit k belongs to link k and bit d to display d.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 14 6 8 16 10 46

   * - Name
     - Dir
     - Width
     - Bank
     - I/O standard
     - Timing
   * - ``link_data``
     - in
     - 160
     - 0 (links 0, 1), 1 (links 2, 3), 6 (links 4, 5), 3 (links 6, 7)
     - LVCMOS25
     - link k on bits [20k+19:20k], passed through a fixed input delay
       (DELAYG at 59 taps, the zero-hold setting) into the I/O cell register
       on the rising edge of ``link_clk[k]``
   * - ``link_clk``
     - in
     - 8
     - as the data of the link, on a PCLK input
     - LVCMOS25
     - 106.25 MHz, recovered by the deserializer
   * - ``link_los``
     - in
     - 8
     - as the data of the link
     - LVCMOS25
     - asynchronous, high means no signal, synchronized in the link domain
   * - ``link_lock``
     - in
     - 8
     - as the data of the link
     - LVCMOS25
     - asynchronous, high means the CDR is locked, synchronized in the link
       domain
   * - ``lvds_data``
     - out
     - 16
     - 7 (displays 0, 1), 2 (displays 2, 3)
     - LVDS
     - display d on bits [4d+3:4d], 455 Mb/s, seven bit slots per pixel
       clock
   * - ``lvds_clk``
     - out
     - 4
     - 7 (displays 0, 1), 2 (displays 2, 3)
     - LVDS
     - 65 MHz, pattern 1100011 per pixel clock
   * - ``osc_clk``
     - in
     - 1
     - 7, on the PLL input pin
     - LVCMOS25
     - 50 MHz
   * - ``reset_n``
     - in
     - 1
     - 4
     - LVCMOS33
     - asynchronous, active low, free of glitches
   * - ``spi_sck``
     - in
     - 1
     - 4
     - LVCMOS33
     - SPI mode 0, up to 5 MHz
   * - ``spi_cs_n``
     - in
     - 1
     - 4
     - LVCMOS33, pull-up
     - active low, frames the transfer
   * - ``spi_mosi``
     - in
     - 1
     - 4
     - LVCMOS33
     - sampled at the rising edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - 1
     - 4
     - LVCMOS33
     - changes after the falling edge of ``spi_sck``
   * - ``host_irq``
     - out
     - 1
     - 4
     - LVCMOS33
     - level, active high, from a ``reg_clk`` flop
   * - ``panel_en``
     - out
     - 4
     - 4
     - LVCMOS33
     - static, bit d high switches panel d on

The LVDS outputs are true differential pairs, and only the true side of each
pair is a port. The LVCMOS33 outputs drive 8 mA. The board must supply the VCCIO of banks 0 and 1 (A links) and
that of banks 3 and 6 (B links) from separate regulators.

Timing
======

The timing budget of each external interface, with its assumed figures
marked, is given in External interface timing. That document also derives
the limits behind the port rules above, such as the shortest phases of
``spi_sck`` and the hold time of the link inputs.

Registers
=========

The host sees 32-bit registers at 15-bit word addresses. A global block is
followed by one block per link, one per display and the fail patterns. The
configuration registers (LINK_RESET to PANEL_CONTROL, except STATUS and
RESET_STATUS, and HDR_EXPECT, HDR_D_ID and HDR_S_ID of every link) are reset
only by ``reset_n``. Everything else in the register
domain, IRQ_STATUS and IRQ_ENABLE included, is also reset by a reset of the
register domain alone.
Addresses with no register read zero with status 0xA5 and ignore writes. The
unused offsets of a display block (0x9 to 0xF) belong to that block, so they
answer 0x3C while it is in reset, like its registers.

Global block
------------

.. list-table:: Global registers
   :header-rows: 1
   :widths: 8 16 26 7 10 33

   * - Address
     - Name
     - Fields
     - Access
     - Reset
     - Effect
   * - 0x0000
     - ID
     - [31:0]
     - RO
     - 0x56413831
     - reads "VA81"
   * - 0x0001
     - VERSION
     - [31:0]
     - RO
     - 0x00010007
     - major number in [31:16] and minor in [15:0]
   * - 0x0002
     - LINK_RESET
     - [7:0] one bit per link
     - RW
     - 0x00
     - setting bit k drains link k and then holds it in reset, clearing it
       releases the reset once the link clock runs cleanly
   * - 0x0003
     - DISPLAY_RESET
     - [3:0] one bit per display
     - RW
     - 0x0
     - bit d holds display d's pixel side in reset
   * - 0x0004
     - LINK_ENABLE
     - [7:0] one bit per link
     - RW
     - 0xFF
     - a cleared bit counts as the link being down, so the copy goes out
       and is not admitted again until the bit is set
   * - 0x0005
     - STATUS
     - [7:0] admitted, [15:8] word sync, [23:16] clock running, [24] PLL
       lock, [25] a link in reset, [26] a display block busy
     - RO
     -
     -
   * - 0x0006
     - RESET_STATUS
     - [7:0] link reset requested, [11:8] display block busy, [23:16] link
       draining
     - RO
     -
     -
   * - 0x0008
     - H_ACTIVE
     - [10:0]
     - RW
     - 1024
     - active pixels per line
   * - 0x0009
     - H_TOTAL
     - [11:0]
     - RW
     - 1344
     - pixel clocks per line
   * - 0x000A
     - V_ACTIVE
     - [10:0]
     - RW
     - 768
     - active lines per frame
   * - 0x000B
     - V_TOTAL
     - [11:0]
     - RW
     - 806
     - lines per frame
   * - 0x000C
     - LOCK_WINDOW
     - [7:0]
     - RW
     - 32
     - lock window in pixel clocks
   * - 0x000D
     - ADMIT_FRAMES
     - [3:0]
     - RW
     - 2
     - consecutive clean frames before a copy is admitted
   * - 0x000E
     - PANEL_CONTROL
     - [3:0] panel enable, [7:4] JEIDA mapping
     - RW
     - 0x00
     - bit d drives ``panel_en[d]``, bit d + 4 selects JEIDA for display d
   * - 0x0010
     - IRQ_STATUS
     - [0] log not empty, [1] record lost, [2] lock lost
     - RW1C
     - 0
     - [0] follows the log and cannot be cleared, [2:1] are sticky and
       cleared by writing 1, and an event in the same clock as the clear
       wins. Lock lost is set when a display leaves LOCKED while it is not
       held in reset
   * - 0x0011
     - IRQ_ENABLE
     - [2:0]
     - RW
     - 0
     - ``host_irq`` is high while any bit of IRQ_STATUS is set together with
       its bit of IRQ_ENABLE, one register clock later
   * - 0x0018
     - EVLOG_COUNT
     - [9:0]
     - RO
     - 0
     - records held, 0 to 512
   * - 0x0019
     - EVLOG_OVERFLOW
     - [31:0]
     - RO
     - 0
     - records lost since reset, saturating, counted two clocks after the
       loss
   * - 0x001A
     - EVLOG_POP
     - [31:0] record bits [31:0]
     - RO
     -
     - returns the payload of the oldest record and removes it, see the
       event log
   * - 0x001B
     - EVLOG_DATA1
     - [31:0] record bits [63:32]
     - RO
     - 0
     - of the record last popped
   * - 0x001C
     - EVLOG_DATA2
     - [7:0] record bits [71:64], [31] valid
     - RO
     - 0
     - of the record last popped, [31] is 0 after a pop of an empty log

The geometry registers must keep to the limits of the specification.
H_ACTIVE and V_ACTIVE reach a link only through a copy taken in the register
domain while the reset of that link is requested, and the link loads that copy
while its reset is asserted. The pixel side of each display receives every
configuration register continuously through a handshake and uses a new value
a few clocks after it is written. The handshake keeps running while the
display is held in reset, so a display starts from the values written while
it was held. A changed geometry must therefore be written with the affected
links and displays held in reset.

Link block
----------

Link k occupies 0x0100 + 0x10 x k to 0x0100 + 0x10 x k + 0xF.

.. list-table:: Link registers (offsets)
   :header-rows: 1
   :widths: 8 14 36 8 34

   * - Offset
     - Name
     - Fields
     - Access
     - Effect
   * - 0x0
     - LINK_STATUS
     - [0] word sync, [1] clock running, [2] clock stopped, [3] admitted,
       [4] enabled, [5] draining, [6] snapshot pending
     - RO
     -
   * - 0x1
     - SNAPSHOT
     - [0]
     - RW
     - writing 1 copies the counters and skew figures of the link into
       offsets 0x4 to 0x7 and 0xC to 0xF and clears them at their source,
       and [0] reads 1 until both parts of the copy are done
   * - 0x2
     - RESETS
     - [15:0] resets, [31:16] resets forced after a drain time-out
     - RO
     - saturating counts since the last reset of the register domain. The
       link reset that follows the image reset is not counted
   * - 0x3
     - SKEW
     - [31:0] signed
     - RO
     - lag of this copy behind the other copy of its display, in pixel
       clocks, zero while the display block is busy
   * - 0x4
     - COUNTERS0
     - [15:0] sync lost, [31:16] sync acquired
     - RO
     - 16-bit saturating counts between the last two snapshots
   * - 0x5
     - COUNTERS1
     - [15:0] invalid words while in sync, [31:16] frames with a CRC error
     - RO
     -
   * - 0x6
     - COUNTERS2
     - [15:0] frames ended, aborted ones included, [31:16] good lines
     - RO
     -
   * - 0x7
     - COUNTERS3
     - [15:0] bad lines, [31:16] overruns
     - RO
     -
   * - 0x8
     - HDR_EXPECT
     - [7:0] R_CTL, [15:8] TYPE, [16] check D_ID, [17] check S_ID
     - RW
     - expected header values, 0x00006144 after reset, loaded by the link
       while it is in reset. Offsets 0x8 to 0xA are held in the register
       domain, so they answer 0xA5 and take writes even while the link is in
       reset
   * - 0x9
     - HDR_D_ID
     - [23:0]
     - RW
     - expected D_ID, 0 after reset, loaded like HDR_EXPECT
   * - 0xA
     - HDR_S_ID
     - [23:0]
     - RW
     - expected S_ID, 0 after reset, loaded like HDR_EXPECT
   * - 0xB
     - FOREIGN_LAST
     - [7:0] reasons
     - RO
     - the failed checks of the last foreign frame, one bit per check as in
       the specification's header checks, cleared by a reset of the link
   * - 0xC
     - SKEW_MIN
     - [31:0] signed
     - RO
     - smallest skew of this copy behind the other copy between the last
       two snapshots, pixel clocks, 0x7FFFFFFF when no line was measured
       and before the first snapshot
   * - 0xD
     - SKEW_MAX
     - [31:0] signed
     - RO
     - largest skew, 0x80000000 when no line was measured
   * - 0xE
     - COUNTERS4
     - [15:0] late lines, [31:16] sequence gaps
     - RO
     - 16-bit saturating counts between the last two snapshots
   * - 0xF
     - COUNTERS5
     - [15:0] foreign frames, [31:16] zero
     - RO
     -

Display block
-------------

Display d occupies 0x0200 + 0x10 x d to 0x0200 + 0x10 x d + 0xF. Its figures
come from a snapshot taken continuously from the pixel domain, about every ten
register clocks. Each word of a read is consistent, but a burst can mix two
consecutive snapshots. The counters wrap and are cleared by a reset of the
display.

.. list-table:: Display registers (offsets)
   :header-rows: 1
   :widths: 8 18 44 8 22

   * - Offset
     - Name
     - Fields
     - Access
     - Effect
   * - 0x0
     - DISPLAY_STATUS
     - [1:0] lock state (0 ACQUIRE, 1 SLEW, 2 LOCKED, 3 HOLDOVER),
       [2] copy of the last line shown, [4:3] admitted copies
     - RO
     -
   * - 0x1
     - PHASE_ERROR
     - [31:0] signed
     - RO
     - filtered phase error, whole pixel clocks, held at -32768 or 32767
       beyond that range
   * - 0x2
     - LAG_B
     - [31:0] signed
     - RO
     - filtered lag of B behind A, rounded to whole pixel clocks
   * - 0x3
     - LINES_A
     - [31:0]
     - RO
     - lines shown from A, wrapping
   * - 0x4
     - LINES_B
     - [31:0]
     - RO
     - lines shown from B, wrapping
   * - 0x5
     - LINES_FAILED
     - [31:0]
     - RO
     - lines shown as the fail pattern. A line that a restart from
       ACQUIRE cuts short counts, and has its bit in the type 9 record.
   * - 0x6
     - SWITCHES
     - [31:0]
     - RO
     - copy changes, not counting the first line shown after a reset of
       the display
   * - 0x7
     - TORN_WORDS
     - [31:0]
     - RO
     - words whose tag bits did not match
   * - 0x8
     - SLEWS
     - [31:0]
     - RO
     - entries into SLEW

Fail patterns
-------------

The fail pattern of display d is written at 0x1000 + 0x400 x d + p for pixel
p (0 to 1023), with the pixel in bits [23:0] (R in [23:16]). It is write-only,
and a read returns zero. The pattern RAM is written from the register clock,
so the region always answers 0xA5 and a write is accepted even while the
display is in reset. A pixel written
while it is being shown appears from the next line on or in that line,
whichever the RAM gives. After configuration the patterns hold their built-in
default of red and black bars, 32 pixels each, and no reset restores it.

SPI frames
==========

The port is an SPI slave in mode 0 (clock idle low, data sampled on the
rising edge), most significant bit first. A frame runs while ``spi_cs_n`` is
low.

.. list-table:: SPI frame
   :header-rows: 1
   :widths: 15 40 45

   * - Bytes
     - MOSI
     - MISO
   * - 0
     - bit 7 = 1 for read, 0 for write, bits [6:0] = address [14:8]
     - 0x00
   * - 1
     - address [7:0]
     - 0x00
   * - 2
     - 0x00
     - status byte
   * - 3 to 6
     - write word, or 0x00 on a read
     - read word
   * - further groups of four
     - next word
     - next word

.. list-table:: Status byte
   :header-rows: 1
   :widths: 15 85

   * - Value
     - Meaning
   * - 0xA5
     - ready, the first addressed block is out of reset
   * - 0x3C
     - not ready, the first addressed block (a link or a display) is in
       reset
   * - 0x00
     - the register domain itself is in reset and the port is silent

Bursts
------

A frame may carry any number of words. The address rises by one after each
word and wraps from 0x7FFF to 0x0000. If the status byte was 0x3C, the whole
frame is treated as busy: its read words are zero and its write words are
dropped, even if the block leaves reset during the frame. Otherwise every
word is still checked on its own at its own address, so a burst can cross
block boundaries, and a word that meets a block in reset is dropped (write)
or returned as zero (read). A write word takes effect once its last bit has been
clocked in. A word cut short by ``spi_cs_n`` rising is discarded.

A read word is fetched at the rising edge that completes the previous byte or
word, so it reflects the register at that moment. Reads have no side effect
until the host has clocked out the whole word. A burst read of EVLOG_POP,
EVLOG_DATA1 and EVLOG_DATA2 returns one complete record.

Event log
=========

The log holds 512 records of 72 bits. A new record is written at most once
per register clock. When the log is full a new record is dropped and counted
in EVLOG_OVERFLOW.

.. list-table:: Event record
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [71:50]
     - timestamp
     - microseconds since the register domain reset, 22 bits, wrapping
   * - [49:46]
     - source
     - 0 to 7 link k, 8 to 11 display d - 8
   * - [45:42]
     - type
     - see below
   * - [41:32]
     - aux
     - depends on the type
   * - [31:0]
     - payload
     - depends on the type

Read through the registers, EVLOG_POP holds the payload, EVLOG_DATA1 holds
timestamp [13:0] in [31:18], source in [17:14], type in [13:10] and aux in
[9:0], and EVLOG_DATA2 holds timestamp [21:14] in [7:0].

.. list-table:: Event types
   :header-rows: 1
   :widths: 8 12 20 60

   * - Type
     - Source
     - aux
     - payload and meaning
   * - 0
     - link
     - 0
     - word sync lost
   * - 1
     - link
     - 0
     - word sync acquired
   * - 2
     - display
     - copy
     - copy admitted, payload [15:0] = learnt count offset
   * - 3
     - display
     - copy
     - copy taken out, payload = reason (1 link down, 2 count mismatch,
       3 no good line for a frame, 4 reset)
   * - 4
     - link
     - 0
     - link reset asserted, payload bit 0 = clock stopped, bit 1 = host
       request, bit 2 = forced after a drain time-out
   * - 5
     - link
     - 0
     - link reset released
   * - 6
     - link
     - 0
     - link records not written in the previous window, payload [7:0] =
       sync lost and acquired, [15:8] = reset asserted and released, each
       saturating at 255, [23:16] = 1 if the window's type 7 record was
       not written
   * - 7
     - link
     - reasons of the first foreign frame in the window, [7:0]
     - a foreign frame, the first of its window, payload 0; the others of
       the window are counted only in COUNTERS5
   * - 8
     - display
     - new lock state
     - lock state changed, payload = filtered phase error [31:16] and display
       frame number [15:0]. A change not yet taken by the log is replaced
       by the next one
   * - 9
     - display
     - start line
     - failed lines, payload bit i set means line start + i showed the fail
       pattern
   * - 10
     - display
     - display frame number bits [9:0] of that frame
     - copy changes in the frame just ended, counted as SWITCHES, payload =
       count, only if not zero
   * - 11
     - display
     - display frame number bits [9:0] of that frame
     - torn words in the frame just ended, payload [19:0] = count
       (saturating), only if not zero
   * - 12
     - display
     - 0
     - records lost in the display before reaching the log, payload [15:0] =
       count

The log takes one record per register clock from twelve ports (links 0 to
7, displays 0 to 3). A link port holds one pending record of each kind, and a
second event of a kind still pending is counted as lost instead of logged. A
link port writes at most eight records in each window of 32,768 us of the
timestamp (bits [21:15]), and at most one type 7 record per window. Records
beyond the limit are counted by kind instead, and the port's first record in
the next window is a type 6 record with those counts. The specification
derives the worst rate of the log from these limits and sets the host's
polling period. A
display holds up to eight records in its own queue, sends them one at a time,
and reports any it had to drop with a type 12 record.

Where requests meet
===================

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host writes H_ACTIVE or V_ACTIVE while a link is in reset
     - the register takes the value at once, and the link uses the value
       held in the last register clock of its reset request, so a write
       before the release takes effect at the release
   * - Host writes H_ACTIVE or V_ACTIVE while a link runs
     - the link keeps the value it loaded at its last reset, and the new
       value takes effect at its next reset
   * - Host writes a geometry register or ADMIT_FRAMES while a copy is being
       admitted
     - the pixel side uses the new value a few clocks later, and a frame
       in progress that no longer fits the geometry is not clean, so the
       admission can start again
   * - Host writes the link block (SNAPSHOT) while the link is in reset
     - status 0x3C, the word is dropped and no snapshot is taken
   * - Host writes HDR_EXPECT, HDR_D_ID or HDR_S_ID
     - status 0xA5 and the register takes the value at once, also while the
       link is in reset. The link uses it from its next reset, as for H_ACTIVE
   * - A container header of the current count with another SEQ_ID, a wrong
       geometry or a bad CRC arrives between the two halves of a line
     - the header is foreign (COUNTERS5, FOREIGN_LAST bit 6 or 7) or a CRC
       error (COUNTERS1), and the line completes. A container header that
       passes every check ends the open line as bad (COUNTERS3)
   * - A source restarts with its last container count and a new SEQ_ID
     - the header and every line frame of that count are foreign, and the
       lines come from the next count on
   * - Display reset while a snapshot of one of its links is pending, or a
       snapshot requested while the display is in reset
     - the skew part completes at once with the empty figures (SKEW_MIN
       0x7FFFFFFF, SKEW_MAX 0x80000000, late lines 0), also when the reset
       meets the figures in transfer, and SNAPSHOT [0] clears when the link
       part has arrived
   * - Link reset while its snapshot is pending
     - the link part ends at once and the skew part completes as usual
   * - Register domain reset while a snapshot is pending
     - the snapshot is abandoned and SNAPSHOT [0] reads 0. If its skew
       figures were already taken they are dropped, and those lines appear in
       no snapshot. SKEW_MIN, SKEW_MAX and the late lines read empty until
       the next snapshot, which holds every later line, those measured during
       the reset included. Counters already taken are dropped in the same
       way, and COUNTERS0 to COUNTERS5 read zero until the next snapshot,
       which holds every event counted after them. The same holds when the
       link clock pauses across the reset for less than 64 register clocks
   * - Register domain reset while a foreign frame of a link is being
       reported
     - the report is dropped, and so is the report of a frame that waits in
       the link for the handshake until the link sees the reset end.
       FOREIGN_LAST reads 0 and no type 7 record names that frame. The next
       foreign frame is reported as usual, also when the link clock paused
       across the reset
   * - Host clears a LINK_ENABLE bit while the copy is being admitted
     - the run of clean frames is cleared, and admission starts again from
       zero once the bit is set
   * - Host sets a LINK_RESET bit while the copy is being admitted
     - the drain starts at once, the admission is abandoned and starts again
       after the reset is released
   * - Host clears a LINK_RESET bit during the drain
     - the drain completes and the link reset is asserted, then released 16
       register clocks later if the link clock is running cleanly
   * - Host sets a LINK_RESET bit while the display of that link is in
       reset
     - the selector cannot acknowledge the drain, so the link reset is
       asserted after the 2 ms time-out and logged as forced (type 4,
       payload bit 2)
   * - EVLOG_POP is read while a record is written
     - the record is appended behind the head and the pop returns the head
       as fetched, and a pop fetched while the log was empty returns zero
       even if a record arrives before the word is complete
   * - A record arrives at a full log in the same cycle as a pop
     - the record is dropped and counted, since fullness is judged before
       the pop
   * - A record is written and a pop happens in one cycle, log not full
     - both take place and EVLOG_COUNT stays the same
   * - A link resets while it has sync events in flight to the log
     - sync records of the link are discarded from the assertion of the link
       reset (RESET_STATUS [k] set) to its release. Sync events during the
       drain are logged
   * - Events from several domains in one register clock
     - one record is written per register clock. The log takes the lowest
       requesting port at or above its pointer (ports 0 to 7 are the links,
       8 to 11 the displays), else the lowest requesting port, and moves the
       pointer past the port taken. For example, with the pointer at 5 and
       ports 1, 3, 5 and 10 requesting, the records are written in the order
       5, 10, 1, 3. Each carries the timestamp of the clock it is written in
   * - Two events of one link in one cycle
     - a type 6 record leaves first, then reset records, then sync records
       (sync lost before sync acquired), then a type 7 record
   * - Register domain reset during an SPI frame
     - the frame is abandoned: MISO goes low, a write word not yet complete
       is not performed, and the port waits for ``spi_cs_n`` to rise before
       it accepts a new frame
   * - Link or display reset during an SPI frame
     - the words before the reset are performed, and each later word that
       meets the block in reset is dropped or read as zero
   * - SPI frame starting in the first register clock after the register
       domain reset ends
     - the frame is ignored and reads 0x00 throughout, as is a frame that
       started during the reset, so the host retries. A frame whose
       ``spi_cs_n`` falls in the second clock or later is served normally
   * - Access to a link block in the first cycle after its reset ends
     - the block answers 0x3C for three more register clocks, until the
       reset synchronizer of the link has released, and ready after that
   * - Access to a display block in the first cycle after its reset ends
     - the block answers 0x3C until the first status snapshot taken after
       the reset has arrived, then ready
   * - A display event is crossing to the log when the display is reset
     - the event is discarded, because a reset in mid-transfer can deliver a
       cleared word
   * - Register domain reset while a display event is crossing to the log or
       waiting in it
     - the event is lost with the log, and so is an event that the display
       sends before its pixel side has seen the reset end, two pixel clocks
       after it. The display then gets one confirmation, and its next event
       is logged as usual
   * - Host writes a fail pattern pixel while it is being read for display
     - the order is free: the pixel shows the old or the new value in that
       line, and the new value from the next line on
