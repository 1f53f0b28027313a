=========================
vashon-a818 specification
=========================

vashon-a818 is the video receiver image of a cockpit display unit. It takes
eight ARINC 818 links and drives four XGA panels over 7:1 LVDS. Every display
has two links, A and B, that carry the same video from redundant sources, and
the image shows each line from whichever copy delivered it intact, so a source
can fail or return without a torn or repeated line on the panel.

Each link is captured on its own recovered clock, decoded, deframed and
written into its own ring of eight line slots. On the display side a per-line
selector picks an intact copy of each line from either ring, and a frame-lock
loop places the panel timing six line periods after the earlier copy. The
panel runs from a fixed 65 MHz pixel clock and the loop moves only blanking.
A host configures the image and reads its status and event log through an SPI
port on the 50 MHz register clock.

The device is the LFE5U-85F in the CABGA756 package. The first release was
closed at speed grade 8, and from release 1.1 the same image, pinout and
rates are closed at speed grade 7, with each unit allowed to grow by a tenth
at most against the first release.

Link k (0 to 3) is link A of display k, and link k (4 to 7) is link B of
display k - 4. A is copy 0 of its display and B is copy 1.

Units
=====

.. list-table:: Unit kinds
   :header-rows: 1
   :widths: 34 8 16 10 8 8

   * - Unit
     - Count
     - Clocks
     - LUTs each (estimate)
     - EBR each
     - MULT18 each
   * - Link capture, comma alignment, 8b/10b decode, loss of sync and
       stopped-clock detection (``link_capture``, ``link_clock_monitor``)
     - 8
     - link, register
     - 1,400
     - 1
     -
   * - Fibre Channel deframer, CRC-32 check, ADVB header parser
       (``fc_deframer``)
     - 8
     - link
     - 1,500
     -
     -
   * - Line-store writer with eight slots of 1K x 36 and the record FIFO
       (``line_store``)
     - 8
     - link, pixel
     - 700
     - 16
     -
   * - Per-line selector and switchover log (``line_selector``)
     - 4
     - pixel
     - 1,200
     -
     -
   * - Frame lock, holdover and display timing (``frame_lock``)
     - 4
     - pixel
     - 1,100
     -
     - 2
   * - Output formatter, fail pattern and 7:1 serializer
       (``output_formatter``)
     - 4
     - pixel, edge
     - 900
     - 2
     -
   * - Per-link error and skew statistics (``link_stats``)
     - 8
     - link, register
     - 600
     -
     -
   * - SPI register bus and event log (``spi_port``, ``reg_bank``,
       ``event_log``)
     - 1
     - register
     - 1,500
     - 2
     -

The LUT figures are estimates made before the RTL and add up to 47,900. The
first full-size place and route of the image, kept in the run records, used
36,165 LUT4 (43.2% of 83,640), 22,252 flip-flops, 146 DP16KD and 8
MULT18X18D, and met every clock at speed grade 8. The
block RAM figures are exact. The one EBR of link capture is the decode table,
used as two read ports that decode the two symbols of a word. The two EBR of
the formatter hold a host-loadable fail pattern of 1024 pixels, with a built-in
default from the bitstream (red and black bars, 32 pixels each, red first).
The event log is 512 records of 72 bits in two
512 x 36 blocks.

Timing and rates
================

The panel timing is the XGA 60 Hz mode of the VESA Display Monitor Timing
standard: 1344 pixel clocks per line with
1024 active, and 806 lines per frame with 768 active, at 65 MHz. We write T
for one line period.

.. list-table:: Main rates
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Source
   * - Line period T
     - 20.677 us
     - 1344 / 65 MHz
   * - Frame period
     - 16.666 ms (60.004 Hz)
     - 806 T
   * - Link word rate
     - 106.25 MHz, 20 bits
     - deserializer
   * - Link symbol rate
     - 2.125 Gbaud
     - 106.25 MHz x 20
   * - Link byte rate
     - 212.5 MB/s
     - 2 bytes per link clock
   * - Video payload of one display
     - 141.6 MB/s
     - 3072 bytes x 768 lines x 60.004 Hz
   * - LVDS bit rate
     - 455 Mb/s per pair
     - 7 x 65 MHz, DDR on a 227.5 MHz edge clock

Each line starts with its active pixels, followed by its blanking, and each
frame starts with its active lines. HS is high for pixels H_ACTIVE + 24 to
H_ACTIVE + 159 of every line, and VS for lines V_ACTIVE + 3 to V_ACTIVE + 8,
which are the XGA porches and sync widths. DE, HS and VS are all active high,
and panels are expected to work from DE.

The geometry registers make short frames possible for simulation. Any
geometry must keep to these limits, which the design relies on:

* H_ACTIVE is a multiple of 8 and at most 1024, the size of a slot, so that
  each half line fills whole link words;
* H_TOTAL is above 128 and at most 4095, with H_TOTAL - H_ACTIVE of at least
  161, so that a line that the loop shortens by one pixel clock still has a
  complete HS pulse (the selector alone needs 43 clocks of blanking to
  prepare a line);
* V_ACTIVE is at least 9, more than the eight slots of a ring;
* V_TOTAL is at most 2047, with V_TOTAL - V_ACTIVE of at least 3.

Normal operation
================

This section follows one line, line L of a video frame, from the link pins to
the panel, with both links up and both copies admitted.

Link side
---------

The deserializer delivers 20-bit words on the recovered clock. Link capture
finds the comma, aligns the word boundary so that every ordered set starts in
symbol 0, and decodes both symbols. The deframer recognizes SOF and EOF,
checks the CRC, and passes the header fields, the payload and a good or bad
verdict for each frame to the line-store writer.

A line travels as two Fibre Channel frames, each carrying half the pixels.
When the header of the first half arrives, the writer claims the slot at its
write pointer, posts an invalidate record for it and writes the pixels. When
the second half has ended and both halves passed every check, it posts a
complete record with the line number and container count taken from the
CRC-checked header, and only then advances the write pointer. The records
reach the pixel side through a small FIFO in order, where the selector keeps
a mirror of the tags of every slot for both copies.

Display side
------------

At the start of the horizontal blanking before line L, the selector looks up
line L of the current display frame in the mirrored tags of both copies. It
raises a busy flag on each slot it found, waits out a guard interval, checks
the mirror again, and then reads the slot of the chosen copy through the 36-bit
line-store word at one pixel per clock. It keeps the copy it used for the
previous line as long as that copy has the line, so copy changes happen only
when a line is missing on one side. Every word read carries tag bits that are
compared with the expected line, so a torn read would be counted.

The frame-lock loop measures when each line completed on each copy and sets
the panel timing so that the first active pixel of line L leaves the image
6 T after line L ended on the earlier copy. It trims the horizontal blanking
of each line by at most one pixel clock to follow the sources. The formatter maps
the pixel and the sync signals onto four LVDS data pairs and the clock pair.

Pass conditions
---------------

The image meets its purpose when both of these hold at every line:

* every line that arrived intact on either copy while the display is LOCKED is
  shown bit-exact at the fixed latency;
* every line lost on both copies, or due while the display is not LOCKED,
  shows the fail pattern and is reported in the event log.

Data formats
============

Link word and symbols
---------------------

A link word holds two 10-bit symbols. Bits [9:0] are the earlier symbol in
time and bits [19:10] the later one. Inside a symbol, bit 0 is bit a of
abcdeifghj, which is transmitted first. The word boundary from the deserializer
is arbitrary, so capture searches all 20 bit offsets.

Decoded bytes come out two per word. Symbol 0 gives ``dec_data[7:0]``, the
earlier byte, and symbol 1 gives ``dec_data[15:8]``. Byte bit 0 is bit A of
ABCDEFGH, and Dx.y is the byte (y << 5) | x.

Word sync
---------

Capture looks for the 7-bit comma (bits a to g equal to 0011111 or 1100000)
and moves the boundary so that the comma starts at bit 0 of symbol 0.
Ordered sets always start on an even character, so an aligned K28.5 is always
in symbol 0.

Word sync is acquired after three ordered sets at the same offset with no
invalid word between them, while the signal is present and the CDR locked.
Only words that reached the pins after ``link_los`` fell and ``link_lock``
rose count. The two pin synchronizers take about two link clocks and a word
takes about eight to reach the sync logic, so acquisition also waits until
both pins have been good for the last eight link clocks.
While in sync the offset is frozen. An invalid word is a word with a code violation, a running-disparity error, or a comma
that is not at the frozen offset, and a K28.5 in symbol 1 counts as invalid.

Sync is lost through a leaky counter. It goes up by one on each invalid word
and down by one, not below zero, after every 16 consecutive valid words, and
sync is lost when it reaches 4. A high ``link_los`` or a low ``link_lock``
drops sync within three link clocks.

Fibre Channel frames
--------------------

The ordered sets, the frame header and the CRC are those of the Fibre Channel
standard (Fibre Channel Framing and Signaling, FC-FS), of which the image uses
only what is listed here. A frame is an SOF, 24 header bytes, the payload, 4
CRC bytes and an EOF. The source leaves at least six IDLE words (24 bytes) between frames. Ordered sets
are two link words, K28.5 first.

.. list-table:: Ordered sets used
   :header-rows: 1
   :widths: 20 40 40

   * - Set
     - Bytes in order
     - Use
   * - IDLE
     - BC 95 B5 B5
     - between frames
   * - SOFi3
     - BC B5 56 56
     - container header frame
   * - SOFn3
     - BC B5 36 36
     - line frames
   * - EOFn
     - BC 95 D5 D5 or BC B5 D5 D5
     - end of every frame but the last of a container
   * - EOFt
     - BC 95 75 75 or BC B5 75 75
     - end of the last frame of a container

The second byte of an EOF depends on the running disparity, and both forms are
accepted. Header bytes are numbered from 0 in link order.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bytes
     - Use
   * - R_CTL, D_ID, CS_CTL, S_ID, TYPE, F_CTL, SEQ_ID, DF_CTL
     - 0 to 13
     - covered by the CRC only
   * - SEQ_CNT
     - 14 and 15, big endian
     - frame position in the container, gives line and half
   * - OX_ID, RX_ID
     - 16 to 19
     - covered by the CRC only
   * - Parameter
     - 20 to 23, big endian
     - container count on line frames

A frame is good when it ends with a valid EOF, its CRC checks, it has at
least the header and the CRC, no symbol in it was invalid, and none of its
data words carries a K character. Which EOF ends a frame is not checked. The
deframer closes an open frame as bad when a second SOF arrives, when word
sync is lost, or when anything but an EOF follows the K28.5 of an ordered set
inside the frame.

CRC-32
------

The frame CRC is the CRC-32 of the Fibre Channel frame. The generator
polynomial is 0x04C11DB7, processed reflected (0xEDB88320), with an initial
value of 0xFFFFFFFF and a final XOR with 0xFFFFFFFF. It runs over the header
and payload bytes in link order, least significant bit of each byte first, and
the four CRC bytes are sent least significant byte first. For example,
Python's ``zlib.crc32`` over header, payload and the four CRC bytes of a good
frame gives the constant 0x2144DF1C.

ADVB profile
------------

The image assumes the following profile of ARINC Specification 818
(Avionics Digital Video Bus, High Data Rate). It is an assumption of this
image and must be agreed with the interface control document of the
source equipment before the image is used.

* Every video frame is one ADVB container.
* The first Fibre Channel frame of a container is the container header frame.
  It starts with SOFi3, has SEQ_CNT = 0, ends with EOFn, and its payload is the
  88-byte ADVB container header. Word 0 of that header (bytes 0 to 3, big
  endian) is the container count. The other 21 words are checked by the CRC
  and not used.
* Two frames per active line follow, with SOFn3. Half h (0 or 1) of line L has
  SEQ_CNT = 1 + 2L + h, and its Parameter field repeats the container count.
  The last frame of the container ends with EOFt, and every other with EOFn.
* The first frame of a line carries pixels 0 to H/2 - 1 and the second pixels
  H/2 to H - 1, where H is the active width. The payload of a line frame is
  exactly 3H/2 bytes (1536 bytes at XGA).
* A pixel is three bytes in the order R, G, B, and pixels follow in order
  along the line.
* The container count rises by one per video frame, modulo 2^32.
* Each active line is sent within its own source line period, and no line
  frames are sent in the 38 lines of vertical blanking. For the latency
  figures to hold, every line frame of a source also ends at the same point
  of its line period (section Latency).

Inside the image, the line number of a frame is (SEQ_CNT - 1) >> 1 and its
half is bit 0 of SEQ_CNT - 1. The container count is taken from the Parameter
field of the line frames, of which the low 16 bits are used. The container
header frame is checked and its count decoded by the deframer, but lines are
tagged from the Parameter field so that every line carries its own
CRC-checked tag.

At XGA a line frame is 4 + 24 + 1536 + 4 + 4 = 1572 bytes, or 1596 bytes with
the six IDLE words, which is 798 link clocks.

Header checks
-------------

A link carries only the video stream of its display, but a good CRC says
nothing about where a frame came from. The deframer therefore checks the
header of every frame against the profile and against the link's own
expected values, and a frame with a good CRC that fails any check is a
foreign frame. A foreign frame never completes a line in the line store and
never decodes a container count. A frame whose header fields fail is written
nowhere, like a frame whose line number disagrees with the writer, and so is
a frame that ends before its 24 header bytes are complete. Unlike the frame
with the wrong line number, these two leave a line that is open between its
two halves open. A payload
of the wrong length is only known at the EOF, so such a frame may have filled
a slot, but that slot is never posted complete and is reused by the next
line. It is counted in the link's COUNTERS5, its reasons
are kept in FOREIGN_LAST, and it is logged as a type 7 record at most once per
log window (32.768 ms, about two frame periods) of its link.

The SEQ_ID check of a container header frame needs the count in word 0 of
its payload, and the geometry check needs the whole payload. The deframer
therefore passes a container header on only at the end of its frame, in the
same clock as the frame end and cont_valid, and only when the frame has a
good CRC and passes every check. The line-store writer never sees a container
header that is foreign or has a bad CRC, so a line whose two halves it
separates still completes. For example, when half 0 of line 5 is followed by
a header of the current count and SEQ_ID whose word 15 is wrong, the header is
counted as foreign with bit 7 in FOREIGN_LAST, and half 1 still completes
line 5. A container header that passes every check ends an open line as bad.
The writer takes that header and its own frame end in one clock and acts on
the header alone, which is safe because the frame end of a container header
frame has nothing to close.

.. list-table:: Header checks on frames with a good CRC
   :header-rows: 1
   :widths: 8 30 62

   * - Bit
     - Field
     - Expected
   * - 0
     - R_CTL (byte 0)
     - HDR_EXPECT [7:0], 0x44 after reset
   * - 1
     - D_ID (bytes 1 to 3)
     - HDR_D_ID, checked only when HDR_EXPECT [16] is set
   * - 2
     - S_ID (bytes 5 to 7)
     - HDR_S_ID, checked only when HDR_EXPECT [17] is set
   * - 3
     - TYPE (byte 8)
     - HDR_EXPECT [15:8], 0x61 after reset
   * - 4
     - CS_CTL (byte 4) and DF_CTL (byte 13)
     - both 0x00, so no optional header shifts the payload
   * - 5
     - F_CTL (bytes 9 to 11)
     - bits 23 to 20 equal 0011 (originator, sequence initiator, first and
       last sequence of its exchange); the other bits are not checked
   * - 6
     - SEQ_ID (byte 12)
     - the SEQ_ID of the last good container header frame, when that header
       has the same container count (all 32 bits of the Parameter of a line
       frame or of word 0 of a container header); not checked otherwise, so
       a good container header of another count sets the SEQ_ID of its count
   * - 7
     - geometry
     - a container header frame has an 88-byte payload and word 15 of its
       ADVB header (the size of object 2, the video object) equals
       3 x H_ACTIVE x V_ACTIVE bytes; a line frame has SEQ_CNT from 1 to
       2 x V_ACTIVE and a payload of exactly 3 x H_ACTIVE / 2 bytes

The reset values of D_ID, S_ID and their enables leave the addresses
unchecked, because they differ between installations and the host must
load them. R_CTL and TYPE are the values of the profile and are checked from
reset. All expected values are link configuration, held in the register
domain and loaded by the link while it is in reset, like H_ACTIVE. The
geometry check uses H_ACTIVE and V_ACTIVE loaded the same way. Word 15 of the
container header as the video object's size is part of the assumed profile
and must be confirmed against the interface control document.

A source that restarts and sends its last container count again under a new
SEQ_ID loses that container on its link. Its container header has the count
of the last good header and another SEQ_ID, which is the foreign header that
the SEQ_ID check exists to refuse, so the header and every line frame of
that count are foreign. The next container has the next count, its header
sets the new SEQ_ID, and its lines are shown. We accept the loss because the
profile has the count rise by one per video frame, so two containers of one
count are never two frames of the same stream, and the link cannot tell a
restarted source from another source on the same addresses. The lines of
that container come from the other copy, or show the fail pattern and are
logged when the other copy lost them too. A fix that adopts the new SEQ_ID
when line 0 of the same count follows the refused header with that SEQ_ID
would fit in the growth limit, but it would let a foreign source that sends
a header and line 0 of the current count take over that count, which is the
fault the check was added for, so it is not made.

A frame with a bad CRC is not foreign. It is a bad frame of the line it
claims, as described under Slot protocol. The header fields are checked at the
end of the header, before the CRC is known, so a corrupted header that fails a
field check also keeps its frame out of the line store, as for a foreign
frame. A line whose half 0 is lost this way is never claimed and not counted
as a bad line. A line whose half 1 is lost this way stays open until the next
line header or good container header abandons it as bad.

Line-store word
---------------

.. list-table:: Line-store word, 36 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [23:16]
     - R
   * - [15:8]
     - G
   * - [7:0]
     - B
   * - [31:24]
     - line number bits [7:0]
   * - [35:32]
     - container count bits [3:0]

LVDS mapping
------------

Each display drives four data pairs and a clock pair, with seven bit slots per
pixel clock. Slot 0 is sent first, and the clock pair carries 1100011 in slots
0 to 6. Data pair n of display d is ``lvds_data[4d + n]`` and its clock pair
is ``lvds_clk[d]``. The default is the VESA 24-bit mapping. Bit d + 4 of
PANEL_CONTROL selects the JEIDA 24-bit mapping for display d.

.. list-table:: VESA 24-bit mapping (default)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Pair
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
     - Slot 4
     - Slot 5
     - Slot 6
   * - Data 0
     - G0
     - R5
     - R4
     - R3
     - R2
     - R1
     - R0
   * - Data 1
     - B1
     - B0
     - G5
     - G4
     - G3
     - G2
     - G1
   * - Data 2
     - DE
     - VS
     - HS
     - B5
     - B4
     - B3
     - B2
   * - Data 3
     - 0
     - B7
     - B6
     - G7
     - G6
     - R7
     - R6
   * - Clock
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1

.. list-table:: JEIDA 24-bit mapping (PANEL_CONTROL option)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Pair
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
     - Slot 4
     - Slot 5
     - Slot 6
   * - Data 0
     - G2
     - R7
     - R6
     - R5
     - R4
     - R3
     - R2
   * - Data 1
     - B3
     - B2
     - G7
     - G6
     - G5
     - G4
     - G3
   * - Data 2
     - DE
     - VS
     - HS
     - B7
     - B6
     - B5
     - B4
   * - Data 3
     - 0
     - B1
     - B0
     - G1
     - G0
     - R1
     - R0

These are the mappings of the VESA Notebook Panel Standard and of the JEIDA
Digital Interface Standards for Monitor.

Slot protocol
=============

The slot protocol is what keeps a line from being shown torn, repeated or
stale. The writer runs on the link clock and the reader on the pixel clock,
and the two sides talk only through records (link to pixel) and busy flags
(pixel to link).

Writer
------

The writer fills its eight slots in ring order. Its write pointer advances
only after a complete and good line, so a failed line is overwritten by the
next one and the slot being written is always the oldest.

#. A line starts with the header of a half-0 frame (SOFn3, SEQ_CNT odd). The
   writer reads the synchronized busy flag of the slot at its write pointer
   and the free space of the record FIFO.
#. If the slot is busy, or the FIFO has fewer than two free entries, the line
   is dropped and counted as an overrun.
#. Otherwise the writer posts an invalidate record for the slot in the same
   clock and then writes the pixels of both halves into it.
#. The line is complete and good only when the half-1 frame followed with
   SEQ_CNT one higher and the same Parameter, each frame ended good, and each
   carried exactly 3H/2 payload bytes. The writer then posts a complete record
   with the slot, line = (SEQ_CNT - 1) >> 1 and count = Parameter[15:0], and
   advances the write pointer.
#. A header that does not continue an open line, including a container
   header frame passed on at its good end (section Header checks), abandons
   that line without a record and counts it as bad. A new half-0 frame then
   starts again in the same slot with a new invalidate. A half-1 frame with
   no open line is ignored.

A frame with a corrupted header can therefore only overwrite the slot at the
write pointer, which holds the oldest line and is not needed any more. The
tag bits inside the line-store words are taken from the half-0 header before
its CRC is known, which is harmless because such a line never gets a complete
record.

A link reset moves the write pointer of the record FIFO back to zero in one
step, so it may only be asserted while the selector holds the read side
empty (the drain does this) or together with a reset of the pixel side.

The busy synchronizers reset to busy, so the writer treats every slot as busy
while its link is in reset and for two link clocks after. Without that, a
writer leaving reset could restart at slot 0 under a read still in progress.

Records
-------

Records cross to the pixel side in an asynchronous FIFO with Gray-coded
pointers, in the order they were posted. Each carries the slot, the kind
(invalidate or complete), the line number and the low 16 bits of the
container count. The selector mirrors them per copy and slot as
{valid, count, line}: an invalidate clears valid, and a complete sets it with
the tags.

Reader
------

For line L of display frame f, at the start of the horizontal blanking before
that line:

#. For each admitted copy, the selector searches the mirror for a valid slot
   whose tags equal (f - offset, L), where offset is the count offset learnt
   for that copy. It compares one slot per clock over eight clocks and keeps
   the lowest slot that matches.
#. It raises busy on every slot it found, 11 clocks after the start of the
   blanking.
#. It waits a guard of 32 pixel clocks and checks the mirrored entry of each
   found slot again. A slot whose entry changed in the meantime no longer
   qualifies, and the busy flag of a copy not chosen is dropped.
#. It keeps the copy of the last line shown (A after a reset) if that copy
   still qualifies, takes the other one if it does not, and shows the fail
   pattern if neither does. The first line shown after a reset counts as no
   copy change, whichever copy it comes from. Video is shown only in the
   LOCKED state and only if the preparation finished before DE rises,
   otherwise the whole line is the fail pattern. Both conditions and the frame
   lock's ``video_ok`` are registered in the clock in which DE rises, and the
   line is decided in the clock after from those registers. The decision
   enters the pixel pipeline at its first two stages, so the line's words and
   the latency are the same as for a decision in the clock of the DE rise. The
   found slot stays busy from the DE rise, and a refused line releases it one
   clock later.
#. It reads the 1024 words of the chosen slot and keeps busy raised at least
   until the clock that registers the last read address. The tag bits of
   every word are compared with the expected line and count, and a mismatch
   is counted as a torn word and shown as the fail pattern for that pixel,
   while the line still counts as shown.

The guard covers one race. The writer may read busy as clear just before the
flag reaches it and start to overwrite the slot. Its invalidate record then
reaches the mirror within the round trip of the busy synchronizer and the
record FIFO, which is shorter than the guard, so the recheck sees it. The
guard restarts whenever busy is raised.

The limit of V_ACTIVE to more lines than the ring holds comes from here. A
source that restarts its container count can repeat a (count, line) tag one
frame later, and in a frame of eight lines or fewer both lines could sit in
the ring at once. Short test frames use 16 active lines.

A stale slot from an earlier frame never matches, because its count differs,
and this is what rules out a repeated line.

Protocol model
--------------

The slot protocol is model-checked in Murphi before its RTL is relied on.
``make model`` runs two models, and ``make model-counterexamples`` switches
off each rule below in turn and expects the model to fail.

The message model (``model/slot_messages.m``) has one writer with its ring,
the record FIFO as a bounded in-order channel, the busy synchronizers as
delayed levels, the mirror and the reader, with bad or dropped frames, a link
reset in mid-line, a count restart and a drain. It checks that a slot being
read is never written, that no line is shown twice or out of order, that the
FIFO never overflows, and that nothing deadlocks.

To run within five minutes it is cut down. It has one copy, three slots with
the lead of the source over the reader scaled to three lines, four lines per
frame, two frames, a FIFO of three records, at most two bad or lost frames,
one link reset and one count restart per run. The offset of the reader is
fixed, so a count restart shows as missed lines rather than as a copy taken
out, and a corrupted header is modelled only as a failed frame. Its guard is
an untimed fence: the recheck may run once the raise has reached the writer
and every earlier record has reached the mirror. A link clock that stops and
restarts is not modelled.

The pipeline model (``model/slot_pipeline.m``) runs the selector against the
writer clock edge by clock edge, with link and pixel edges interleaving
within their ratio (1.5 to 1.67 link edges per pixel edge) and every
synchronizer able to catch a change one edge late. It has two slots, two
words per line, two writer lines, one read and a FIFO of four, assumes the
selector structure (search and raise at one edge, recheck on the registered
mirror, block RAM reads after it), and checks that every word read still
belongs to the line that was found.

The run records keep the last run of both models.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Time, two threads
     - Result
   * - slot_messages
     - 24,023,273
     - 121 s (74 to 118 s on a quieter machine)
     - no error
   * - slot_pipeline
     - 8,281
     - 0.08 s
     - no error

.. list-table:: Rules the models showed to be needed
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Failure without it
   * - The writer checks busy at every line start
     - the recheck passes on a slot being written
   * - A line starts only with two free FIFO entries
     - an invalidate record is lost
   * - Busy synchronizers reset to busy
     - after a link reset the writer restarts under a read in progress
   * - V_ACTIVE exceeds the ring size
     - a line is shown twice or out of order after a count restart
   * - Guard of at least 7 pixel clocks
     - with 6, a torn read
   * - Busy held until the last read address is registered
     - with busy dropped one clock early, the slot is written during the read

``make model-counterexamples`` keeps each of these failures as a test, and
all six fail with their expected message. The unit testbench of the line
store repeats each case against the RTL. For the busy drop the RTL has more
margin than the model, because the writer puts its first pixel into a slot
three link clocks after the line start, where the model allows one.

Admission and removal
=====================

Admission
---------

A copy is used for display only while it is admitted. A clean frame is one
container in which all active lines arrived complete and good, in order from
line 0 and with the same count, followed by a container whose count is one
higher. A copy is admitted with the first good record of the container that
completes ADMIT_FRAMES clean frames in a row (two by default, and 0 acts as
1), and only while its link is up. While a copy is not admitted, its good
records still fill the mirror. For example, with the default of two and a
clean source, frames k and k + 1 are clean once frame k + 2 starts, and the
copy is admitted with the record of line 0 of frame k + 2.

At admission the selector learns the count offset of the copy. For the
record of line L that admits the copy, it takes the display frame f in which
line L lies within half a frame of a reference point, and sets
offset = f - count. The mapped frame of a record is then count + offset, so
the two sources need not share a counter. The reference point is where the
other copy was last seen, counted in lines ahead of the display, if that copy
is admitted. Otherwise it is the line the display will reach six lines from
now. Every later good record of an admitted copy is placed by the same rule,
and a record whose frame disagrees with the offset counts as a mismatch.

Taking the other copy's position brings in the lag between the copies, so a
line maps to the same frame on both copies wherever the display stands. This
matters when the display runs about half a frame away from the sources, as in
ACQUIRE or after HOLDOVER. For example, in a frame of 136 lines, if line 0 of
A arrives while the display is at line 60 and B is four lines later, the
six-line rule finds line 0 of A 66 lines behind the due point and line 0 of B
70 lines behind it. Half a frame is 68 lines, so B would land one frame after
A.

The position of a copy is updated by each of its good records that agrees
with its offset. A timing restart moves the display, so both positions are
forgotten then, and for the three clocks in which records placed before the
restart can still arrive. The six-line rule holds until the next record.

Removal
-------

A copy is taken out at once when any of these happens:

* its link is down (see below);
* two consecutive good records carry a count that disagrees with the learnt
  offset, for example after the source restarted its container count without
  losing word sync;
* no good record arrives for a whole frame (V_TOTAL lines);
* a reset of the link is requested.

The link counts as down when it has no word sync, when its clock is stopped,
when its reset is requested, or when its LINK_ENABLE bit is clear. This
status is formed in the register domain and synchronized into the pixel
domain, so a copy goes out within a few register and pixel clocks of the
cause.

When several causes meet, the reason logged is the first of: reset, down,
count mismatch, no good record. A copy taken out is readmitted only by the
clean-frame rule, and it learns its offset and lag again.

Draining
--------

When a copy goes out, lines already stored from it stay usable. The mirrored
good slots it held at that moment remain eligible until the ninth line start
after the drop, so for at least eight full line periods, which is as long as
any of them can still be due. A record that arrives after the drop makes its
slot ineligible. A requested or clock-stop reset of a link waits for this
drain:

#. The register domain raises the drain request of the link.
#. The selector takes the copy out and lets the drain run. A copy that was
   not admitted skips the drain.
#. Once the busy flags of the copy are down, the selector clears the mirror
   of the copy, holds the read side of the record FIFO empty and acknowledges
   the drain.
#. Only then does the register domain assert the link reset. If no
   acknowledge comes within 2 ms (100,000 register clocks), it asserts the
   reset anyway and logs it as forced.
#. When the request falls, the FIFO hold and the acknowledge are released
   and the copy goes through admission again.

The selector also holds the FIFO read side empty while its display is in
reset, and until it has seen the drain request low after that reset. A drain
requested while the display is in reset therefore ends in the time-out.

Stopped clock
-------------

The recovered clock of every link is watched from the register clock.
``link_clk`` is divided by 16 in the link domain (6.64 MHz, a period of
150.6 ns) and the divided clock is synchronized into ``reg_clk``. The clock is
declared stopped when no edge of the divided clock is seen for 64 register
clocks (1.28 us, at least eight divided periods). It counts as running again
after 2^16 register clocks (1.31 ms, more than 63 XGA lines) without a stop.

A stopped clock requests a reset of its own link only, through the drain
above. The reset is released once the clock has run cleanly for 1.31 ms, and
the link is readmitted after clean frames. Dividing before the synchronizer
avoids the alias that a 53 MHz toggle sampled at 50 MHz would give.

Link statistics
---------------

Every link keeps saturating 16-bit counts of its events and the extremes of
its copy's skew. A write of 1 to the link's SNAPSHOT register copies all of
them into the link's registers and clears them in the same clock in which
they are copied, so an event is counted in exactly one snapshot. The counts
of the link side are kept in the link domain, and the skew figures in the
pixel domain of the display, because only the display sees both copies. One
snapshot takes both, and SNAPSHOT [0] reads 1 until both have arrived. While
the display's block is busy (held in reset, or not yet past its first status
snapshot after a reset) its skew figures are empty and its part of a snapshot
completes at once.

The skew of a copy is taken from the per-line lag measurement of the frame
lock (Phase samples and lags): every line that arrives complete on both copies
gives the arrival time on B minus the arrival time on A, in pixel clocks.
Copy B's skew is that value and copy A's skew is its negation, so each link
sees its own lag behind the other copy. SKEW_MIN and SKEW_MAX hold the
extremes since the last snapshot and read 0x7FFFFFFF and 0x80000000 when no
line was measured. A line counts as late on a copy when its skew is above
4 x H_TOTAL pixel clocks, the specification's limit of four line periods.
Lags are measured up to seven lines, so a line later than that on one copy
is not counted.

A sequence gap is a break in the SEQ_CNT order inside one container: a good
frame whose SEQ_CNT is more than one above that of the previous good frame
with the same container count. It covers a missing half of a line as well as
a missing line. A gap is counted once, on the frame after it, and frames of
another container start the order again. The container header frame takes
part with its SEQ_CNT of 0 and the count from its payload, so a container
whose first line frames are lost also shows a gap. Foreign frames and frames
with a bad CRC take no part.

.. list-table:: Link counters
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counts
   * - sync lost, sync acquired
     - word sync transitions
   * - invalid words
     - invalid words while in sync
   * - CRC errors
     - frames ending with a valid EOF and a wrong CRC
   * - frames ended
     - every frame closed by an EOF or aborted
   * - good lines, bad lines
     - lines posted complete, and lines claimed but never completed
   * - overruns
     - lines lost because the ring had no free slot
   * - late lines
     - lines with a skew above four line periods
   * - sequence gaps
     - breaks in the SEQ_CNT order, as above
   * - foreign frames
     - frames with a good CRC that failed a header check

Frame lock
==========

Latency
-------

Latency is measured at the pins. It runs from the rising edge of ``link_clk``
that samples the last word of the EOF closing line L on the earlier copy at
``link_data``, to the first bit slot of the pixel clock in which DE rises for
line L on ``lvds_data``.

Inside the image the loop places the rise of DE for line L at the formatter
input 8064 - 17 pixel clocks after the clock in which the complete record of
line L from the earlier copy reaches the frame lock, where 8064 = 6 x H_TOTAL
(6 T, 124.06 us). The 17 pixel clocks (RECORD_DELAY of the frame lock) take
out the fixed pipelines from the pins to that point and from the formatter
input to the LVDS pins, so that the latency at the pins is 8064 pixel clocks.

.. list-table:: Fixed pipeline delays taken out by RECORD_DELAY
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Delay
   * - Last EOF word sampled at the pins to the end-of-frame verdict
       (I/O register, capture and decode, deframer)
     - 12 link clocks
   * - End-of-frame verdict to the complete record leaving the record FIFO
     - 3 to 4 pixel clocks after the link clock that posts it
   * - Record at the selector to the phase sample at the frame lock
     - 4 pixel clocks
   * - Formatter input to the ODDR71B inputs
     - 2 pixel clocks
   * - ODDR71B word to the first bit slot at the pin
     - fixed, under two pixel clocks in the simulation model

The top-level simulation measures these delays together at 16 to 19 pixel
clocks, so with 17 taken out the latency at the pins lies within -1 to +2
pixel clocks of 8064 at matched rates. The spread comes from the
pointer synchronizer of the record FIFO. The ODDR71B delay is that of the
simulation model and is not documented for the silicon.

In LOCKED the latency of every displayed line stays within 8064 plus or minus
16 pixel clocks, half the default lock window, whichever link drops or
returns, as long as the earlier copy keeps its line timing. A move of the
later copy alone keeps LOCKED while its lag is learnt again. When both sources
move their line timing by more than the far limit (see States), the lines
after the first moved one show the fail pattern until the display is LOCKED
at the new phase, and so does the first moved line whenever a sample that
arrives before it is due tells the move from a late record. LOCKED ends at
the second counting far sample of a copy. States names the cases of lost
records in which a moved line is still shown at the old phase. The
latencies of the lines of one display also stay within 6 pixel clocks of their
own mean between changes of the reference. The loop
leaves a phase error that grows with the rate difference between source and
oscillator, because the phase detector assumes nominal line lengths over the
six lines to the due line. The top-level simulation showed about 6 pixel
clocks at 300 ppm.

These figures assume that every line frame of a source ends at the same
point of its line period, within two link clocks, as in the top-level
simulation. The loop follows the mean arrival of the lines, so a line frame
that ends x pixel clocks later in its period is shown x pixel clocks sooner
after its end, and a source whose line frames end at varying points widens
the latency figures by that variation. In LOCKED a record outside the gate
of 64 pixel clocks does not reach the loop, and any single record moves the
filtered error by at most an eighth of the gate (8 pixel clocks).

Phase samples and lags
----------------------

Every complete record is timestamped in the pixel domain. Each admitted copy
keeps its lag behind the earlier copy, and the lag of the earlier copy is
zero. The lag is measured from lines that arrive complete on both copies,
from the first arrival of each of the last eight lines, so lags of up to
seven lines can be measured. The first lag after an admission sets it, and
each later measurement moves it by an eighth of the difference. In LOCKED a
measurement more than 32 pixel clocks from the filter is taken as 32 pixel
clocks from it. A record 300 pixel clocks late then moves the lag by 4
pixel clocks rather than 37, and the next samples of the later copy stay
within the far limit (see States). When the later copy moves its line timing
alone, the lag follows by up to 4 pixel clocks per line, so a move of 50
pixel clocks is learnt to within the far limit in about 12 lines. In SLEW
every measurement is taken in full, because a first lag from a late record
would otherwise be worked off at 4 pixel clocks per line, a ramp that the
integrator learns as a rate. The filter
keeps nine fraction bits and rounds its step half away from zero, so it
settles on the mean of its measurements, within 1/128 of a pixel clock: lags
that alternate between 2,685 and 2,691 leave it at 2,688. The status register
reports the lag rounded to whole pixel clocks, and the phase detector takes
it in eighths (see Loop and trim).

A filter of whole pixel clocks moved by an eighth of the difference rounded
towards minus infinity, so any measurement below the filter lowered it while
one above raised it only when 8 or more higher, and it settled near the
lowest measurement.

Each such line also gives a raw lag sample on ``lag_sample`` with a one-clock
``lag_sample_valid``: the arrival on B minus the arrival on A, in pixel
clocks, before any filtering. Arrival times are kept in 17 bits, and an entry
is dropped at the second wrap of their low 16 bits after it was written, so
no entry lives 2^17 clocks. A sample is therefore exact up to 32,767 and
saturates at 32,767 or -32,768 beyond that, and never wraps.

Every good record of an admitted copy whose lag is known, and whose count
agrees with the learnt offset, gives one phase sample: its timestamp minus
the lag of its copy. A line with no good record gives no sample, so a CRC
error or a missing line on the earlier copy does not pull the reference to
the later copy. A drop keeps the lags of the copies that remain, so the phase
does not move.

On each admission the reference is set again to the earliest admitted copy,
by the first lag measured after it. When the sources kept their skew, the
reference moves by a pixel clock or two and the loop takes that out. When the
skew has changed, or the earlier copy is admitted last after power-up, the
reference moves by more than the move limit (below) and the display slews to
6 T after the new reference.

A new reference shifts every later phase sample by the new lag of the copy
that set the phase so far. In the clock of that first measurement, the
remaining slew (SLEW only) and the filtered error (SLEW and LOCKED) move by
exactly this shift, and the samples still in the phase detector are
discarded, because they were formed with the old lags. A copy admitted during
SLEW therefore never waits for a fresh sample. When it is later than the
reference nothing moves, and when it is earlier the slew takes the display to
it. For example, a copy B that arrives one pixel clock before A and is
admitted just after the restart on A adds one pixel clock to the slew, which
is small enough to be handed to the loop (see Slew).

Loop and trim
-------------

A PI loop on the two multipliers of the unit sets a fractional line length, and the
timing generator trims each line's horizontal blanking by at most one pixel
clock. The proportional part of a sample applies to the next line's trim. A
part that the loop computes in the clock before a line end reaches the rate
register only after that line end has taken its trim, so it is kept for the
following line. Clearing it there lost every sample whose product fell in
that clock, which with a large error in SLEW can be all of them. That is a range of plus or minus 744 ppm against a worst case of
350 ppm between a source and the oscillator.

In LOCKED the proportional gain is KP = 724, a correction of 0.011 pixel
clock on the next line for each pixel clock of error, and the integral gain
is KI = 1000 in units of 2^-24 pixel clock per line. In SLEW the loop runs at
twice the proportional and four times the integral gain. The damping stays
at about 0.5 and the natural frequency doubles, so the integrator learns the
rate in about half the lines, and LOCKED goes back to the quieter gains with
the rate already learnt.

The detector counts the error in whole pixel clocks, but the panel's phase
also holds the part of a clock that the trim owes: the trim of the current
line and the remainder left in the trim accumulator. The loop and the filter
take the error in eighths of a pixel clock, the whole clocks plus that owed
part, so they see the panel's phase move smoothly rather than in steps of a
clock. A sample of the later copy also carries the fraction of its filtered
lag. The gains above keep their meaning per pixel clock of error. Without
the owed part, a source at a whole number of pixel clocks per line showed the
loop a phase that moved only when a trim fell due, and the integrator hunted
between two steps with a period of about 400 lines: the rate that HOLDOVER
would hold then swung by up to 6 pixel clocks per XGA frame.

After a frame in which the loop, in SLEW or LOCKED, took no sample on more
than half of the active lines, SLEW runs for the next frame at the integral
gain of LOCKED. When both copies lose the same long run of lines in every
frame, the fast integrator of SLEW learns from the short run of samples a
rate that it then carries across the long run without them. With samples on
a quarter of each frame it overshot by several pixel clocks per frame, and
the display never settled. By our estimate the drift carried across such a
gap is then about 0.8 times the error that caused it, against 3.4 times at
the gain of SLEW.

In LOCKED the loop takes a sample only while the sample lies within the far
limit (see States) and the gate of 64 pixel clocks, and the filtered error
lies inside the lock window. An error beyond any of them means that the
reference has moved or that the record came late, and the loop must not pull
the panel towards it while video is still shown at the old phase. The filter
takes every sample except a far sample of the other copy that stands for a
move of that copy alone (see States).

States
------

.. list-table:: Frame-lock states
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Meaning
     - Panel shows
   * - ACQUIRE
     - after reset, no locked line length yet
     - fail pattern at nominal timing
   * - SLEW
     - phase being moved to a new reference
     - fail pattern
   * - LOCKED
     - phase inside the lock window
     - selected video
   * - HOLDOVER
     - no admitted copy after having locked
     - fail pattern with the last locked line length

.. list-table:: Frame-lock transitions
   :header-rows: 1
   :widths: 18 18 64

   * - From
     - To
     - Condition
   * - any
     - ACQUIRE
     - reset of the pixel side of the display
   * - ACQUIRE
     - SLEW
     - the first usable record of the reference copy, which restarts the
       timing directly at the right phase (line L - 6 of the frame of that
       record), with nothing left to slew
   * - SLEW
     - LOCKED
     - at a frame end, after whole frames in which the filtered error was
       inside the window at every line end and at least one sample was used,
       with no slew step left at the end of any of them, and with the
       filtered error at every line end within 2 pixel clocks of its value at
       the start of the frame (or just after that frame's slew step) and
       within 4 pixel clocks of zero; one such frame when V_TOTAL is 768
       lines or more, two otherwise
   * - SLEW
     - HOLDOVER
     - no copy admitted, if the display has been LOCKED since its reset
   * - SLEW
     - ACQUIRE
     - no copy admitted, if the display has never been LOCKED since its reset
   * - LOCKED
     - SLEW
     - the filtered error outside the window at 16 consecutive line ends, or
       two successive far samples of one copy that count (see below), or
       the first lag after an admission moving the filtered error beyond the
       move limit, or the reference leaving while no other admitted copy has
       a measured lag
   * - LOCKED
     - HOLDOVER
     - no copy admitted
   * - HOLDOVER
     - SLEW
     - a copy admitted, with the filter seeded from its first sample

LOCKED is never left on one sample, with two exceptions, which both concern a
new reference. The first exception uses the move limit,
which is half the lock window less the
settling bound of 4 pixel clocks (12 pixel clocks at the default window of
32). Half the window is the latency tolerance of LOCKED, and the 4 pixel
clocks leave room for the detector's bias at rates far off nominal. That bias
and the pipeline spread of -1 to +2 pixel clocks (section Latency) do not
shrink with the window, so below a window of about 16 pixel clocks half the
window no longer bounds the latency at the pins. By our estimate lines then
lie up to about 8 pixel clocks from 6 T at 300 ppm whatever the window (the
phase error of about 6 pixel clocks and 2 of the spread), for example up to
6.5 pixel clocks beyond half of a window of 3. At -300
ppm a move of 16 pixel clocks kept LOCKED showed lines 17 pixel clocks late.

The first exception is an admission that moves the reference while LOCKED.
The first lag after it shifts the filtered error by the exact move, and when
that lands beyond the move limit the display goes to SLEW, so that no line is
shown at the old phase. A smaller move stays LOCKED and is taken out by a
step of the timing in the next first blanking line, as in SLEW, and not by the
loop. A loop that pulled the phase would leave its integrator off the source
rate for about a frame, and a loss of both copies in that frame held frames 13
to 27 pixel clocks short in a frame-lock simulation (moves of 4 and 8 pixel
clocks, loss 50 to 150 lines later).

The move is judged in the clock of the first lag, from the filtered error
plus the shift, before any sample of that clock. The shift by the new sample
is taken off the move limits in the clock before, from the sample's value
ahead of its register and the copies whose lag will be known, so that the
clock of the lag holds one adder and the two compares. The move limits are
therefore those of the lock window one pixel clock earlier, so a window that
the host changes reaches the move judgement one pixel clock after the rest of
the frame lock. A move beyond the limit
refuses video (``video_ok`` low) in that clock and in the next, and the state
reads SLEW in the clock after. A line whose DE rises in any of them
therefore shows the fail pattern and is logged. When the decision and the
state were both registered, a line whose DE rose in the two pixel clocks
between the lag and the state was still shown at the old phase, up to four
line periods from 6 T after the new reference. That is not a rare case,
because the lag is taken when the later copy's record of a line arrives,
which at the fixed latency is within a few clocks of the DE rise of the line
six before it.
For example, a copy B that returns 4 T before the reference A while LOCKED
ends LOCKED at its first lag, and the lines after it show the fail pattern
until the slew has taken the display to 6 T after B.

The second exception is a reference that leaves before the lag of the other
admitted copy was measured, for example B admitted at line 795 of an XGA
frame and A, the reference, lost two lines later. The remaining copy then
becomes the reference with an assumed lag of zero, and nothing tells yet how
far it lies from the old phase, which can be up to four line periods. A
LOCKED display goes to SLEW in the clock in which the reference leaves, and
refuses video in that clock already. In LOCKED and in SLEW, samples still
in the phase detector were formed with the old reference and are dropped.
The first captured sample of the new reference seeds the remaining step and
the filter, and the next sample seeds them again, so that one late record
cannot send the slew to a wrong phase. A reference that leaves in
the clock in which the other copy is admitted is treated the same way, in
LOCKED and in SLEW: the new copy is the reference with no lag, and its first
sample is judged. Taking it as a measured reference instead left a display
in SLEW with its offset unseeded, pulling at a gated error of lines, which
never locked at 0 ppm.

Judging that first sample and staying LOCKED when it lay within the move
limit, as the image did before, showed every line whose DE rose before the
sample had left the detector at the old phase, because the display does not
know yet where the new reference lies. Going to SLEW at once costs a slew
and a relock of at least one frame in this double event, which needs an
admission and a loss of the reference within the few lines before the first
lag. The loop runs in
SLEW and LOCKED only. In ACQUIRE the line length is nominal, and in HOLDOVER
it is the line length held in the integrator.

A sample is far when its error lies beyond the far limit, which is the move
limit but at least 8 pixel clocks (12 pixel clocks at the default window). At
narrow windows the move limit would fall within the ordinary spread of the
samples, which is why it has a floor. In LOCKED a far sample is kept from the
loop.

The panel follows the reference, so a far sample of the other copy says only
that the other copy has moved, as long as the last sample of the reference
was near. Such a sample is kept from the filter as well and does not count
towards leaving LOCKED, while the lag of that copy follows the move (see
Phase samples and lags). For example, with B 1.5 line periods behind A, a
move of B alone by 50 pixel clocks gives far samples of B for about 12 lines,
and the display stays LOCKED on the samples of A, also when A loses three of
those lines in a row. Every other far sample counts, which includes those of
the other copy when the reference is no longer admitted, when the last sample
of the reference was far, or when the reference's last near line is three
lines past due. That age is taken only while the display is in its active
lines, so a move of the later copy alone in the vertical blanking still
stays LOCKED when the reference loses the first lines of the next frame.

A second counting far sample in a row from one copy ends LOCKED. We need two
samples of one copy because one late record, which the ADVB profile allows
within the line period, gives one far sample of its copy and must not cost
the display its lock. A move of the sources' phase gives far samples on every
line of both copies, so LOCKED ends about a line after the first moved record.

The first moved line can be due before that second sample, when the move is
late and the samples come from a copy about 4 T behind the reference, when
the next record of the copy is lost, or on the last active line of a frame.
A far sample therefore also holds its own line and the two lines after it,
but not the lines before it, which arrived before any move. A held line
shows the fail pattern when it is due only if by then the move is
confirmed, either by the sample itself being later than any record of the
profile can be, or by a further far sample of either copy of the same line or
a later one. Otherwise nothing has told a move from a late record, and the
line, which arrived intact, is shown. A near sample of the same line or of a
later one, from either copy, ends the hold, and without one the hold ends
three lines after the sampled line, by when a move has given its second far
sample. So a late record of one copy costs no line, on the last active line
of a frame and on a copy 4 T behind an absent reference with its next record
lost as well, and the other copy's on-time record of the same line, whether
before or after it, changes nothing. When both copies bring the same line
late and no near sample follows before it is due, as on the last active line,
the two far samples look like a move, and the line shows the fail pattern.

Both frames of a line end within its line period, and together with the six
IDLE words between them they take at least 48 + 1.5 H_ACTIVE link clocks,
about 29.4 + 0.918 H_ACTIVE pixel clocks. No record can therefore come later
than H_TOTAL less that figure after its place in the line timing: 375 pixel
clocks at XGA, 168 at H_ACTIVE 64 and H_TOTAL 256, and 72 at H_ACTIVE 256
and H_TOTAL 336. A sample measures a record's lateness with the loop's phase
error, about 6 pixel clocks at 300 ppm (see Latency), and with the spread of
the record path, -1 to +2 pixel clocks, so a record of the profile can
measure up to 8 pixel clocks later than that figure. The frame lock takes a
sample as later than any record when its error lies beyond a bound of
H_TOTAL less two table entries, one chosen by H_ACTIVE / 128 and one by the
eighths of H_ACTIVE below 128, which together hold H_ACTIVE less its share of
the bound. The bound is 383, 176 and 81 pixel clocks in those three
geometries and lies 8.0 to 9.7 pixel clocks above the profile's figure for
every geometry that the registers allow; scripts/late_bound.py makes the
tables and checks that range over every such geometry. For example, with B
about 3.5 T ahead of A and out, a move of both sources by 181 pixel clocks at
H_ACTIVE 64 and H_TOTAL 256 with A's next record lost brings line 0 on A
before it is due and the second far sample only after, and line 0 shows the
fail pattern because its own sample is beyond 176. A record that is late
beyond the bound lies outside the profile, and it is shown only if a near
sample of the same or a later line comes before it is due. A move that lies
within the bound (up to 176 pixel clocks at H_ACTIVE 64 and H_TOTAL 256, up
to 383 at XGA) measures like a record that the profile allows, and where
nothing else tells it from one before its first moved line is due, that line
is shown at the old phase, about as many pixel clocks early as the move.

A far sample of the other copy whose line lies more than one past the
reference's last near line, because records of the reference are missing,
holds and confirms like any other, but it does not count towards leaving
LOCKED, since the reference's next record still comes before the line is
due. When both sources move while the reference loses five or more records
in a row from the first moved line on, that line is shown at the old phase,
because the other copy's sample of it is ignored as a possible move of that
copy alone, and so can be the line four after it, before LOCKED ends once
the reference's last near line is three lines past due. This follows from
the rules and was not simulated.

The frame lock names the lines of these decisions by the number of display
lines until they are due, taken from the line distance of the phase detector
and kept in four bits. A sample whose line distance lies outside -8 to 7 is
far or not as before, but names no line, so it neither holds, confirms nor
ends a hold. The count of the reference's last near line stops at three
lines past due.

The decision is registered. Video is refused from the clock after the
deciding far sample, and the state reads SLEW a clock later, with the filter
reseeded as on every exit from LOCKED to SLEW. For example, when both sources
move by -26 pixel clocks in the vertical blanking, the display leaves LOCKED
about five line periods before line 0 of the next frame is due, and a move of
8 pixel clocks stays LOCKED and is trimmed over by the loop.

The settling condition on the way to LOCKED matters with sources off
nominal. After a restart the integrator has to learn the rate, and LOCKED
must not be declared while the phase still moves. While it learns, the
proportional part carries the rest of the rate and the error can stay steady
several pixel clocks away from zero. A steady error alone would then pass for
a settled loop, and the panel would move by that error once the integrator
had caught up, which is why the error must also be near zero. The bound of
4 pixel clocks leaves room within the spread limit of 6 for the detector's
jitter of about 1.5 pixel clocks and the rounding of the filtered error.

A line-by-line model of the loop with the gains of LOCKED gives a damping of
about 0.5 and a settling within 500 to 900 lines for source rates up to 350
ppm off. With the gains of SLEW and nothing left to slew, the same model keeps
the error within 3.5 pixel clocks at the short-frame geometry and within 3
pixel clocks of zero after about 210 lines at XGA, for rates up to 350 ppm and
one sample per line. One XGA frame (806 lines) that passes the settling test
at every line end therefore shows a settled loop, so frames of 768 lines or
more need only one. A short test frame of 52 lines is far shorter than the
settling time, and there the test, not the frame count, sets the time to
LOCKED.

The restart from ACQUIRE cuts the current frame short. Until the next line 0
the timing shows no active line and prepares none. If the jump lands in the
last six lines of a frame (lines 800 to 805 at XGA, past VS), VS is held high
from the restart until line 0. The panel therefore counts the lines of the
new frame from 0, and the line numbers of the failed-line records match the
lines the panel shows. Without this, a restart from line 10 to line 800 at XGA
gave the panel 779 lines with no VS between them, and it numbered line 21 of
the new frame as line 32. After a reset the timing starts with a blank line
of one clock, so that line 0 is a whole line.

The filtered error is the one reported in PHASE_ERROR. Each sample moves it
by an eighth of the difference, clamped to 64 pixel clocks, and a phase
sample is taken at most once every 16 pixel clocks. In LOCKED a record of the
reference that finds the detector busy with a sample of the other copy takes
it over, and that sample is dropped, so that the reference gives a sample on
every line whatever the skew. The filter keeps three
fraction bits and rounds, so it follows an error of a few pixel clocks. A
filter of whole pixel clocks would not move on a difference of under 8, and
it read zero while the loop still pulled the panel by up to 7 pixel clocks.

Slew
----

In SLEW the phase moves by at most one line (H_TOTAL pixel clocks) per frame
in total, fractions included. Once per frame, in the first blanking line, the
timing takes a step of up to H_TOTAL - 128 pixel clocks (1216 at XGA) towards
the new phase:

* a positive step lengthens that blanking line;
* a negative step up to H_ACTIVE shortens it;
* a larger negative step leaves out the next blanking line and shortens this
  one to H_TOTAL plus the step.

The last step is the remaining fraction of a line, so SLEW always ends with
nothing left to remove and cannot stall on a fraction. A remainder of at most
4 pixel clocks (the settling bound of LOCKED) is not stepped. It is handed to
the loop in the clock after it has held for two clocks, so that the
proportional part runs free at once. Otherwise a remainder of one pixel clock,
which an earlier copy admitted just after the restart leaves, would hold the
proportional part at its limit for a whole frame while the integrator learns
the rate, and at 350 ppm the error swung by 23 pixel clocks and LOCKED came a
frame later. The loop keeps tracking
the source rate during SLEW. While a step remains, its proportional part is
limited to 1/16 pixel clock per line (50 pixel clocks per frame at XGA), which
the margin of 128 covers. With no step left it runs free, because a limited
proportional part holds the error steady away from zero until the integrator
has caught up. A step waits for the next frame when the free part went beyond
the limit since the last step point, so that no frame carries both. A slew of
4 T (5376 pixel clocks) takes five frames at XGA. Every slew is logged, and
every line due during it shows the fail pattern and is logged as failed.

Holdover
--------

With both copies out, the display keeps the line length that the loop had
learnt when the last copy went, so frames keep their locked length and the
panel stays synchronized while it shows the fail pattern. A display that never
locked goes back to ACQUIRE and nominal timing.

In LOCKED the line length is the integrator plus the proportional part of the
last sample. With a steady source the proportional part averages to zero, but
with a source whose rate drifts the loop carries a steady share of the rate in
it, and dropping it would shorten or lengthen every held frame by that share
(6 to 7 pixel clocks per XGA frame at 1 ppm per ms). The unit therefore keeps
a running mean of the proportional part over about 256 lines and adds it into
the integrator in the clock after it enters HOLDOVER. The mean starts from
zero at each entry to SLEW and takes the line ends in SLEW and LOCKED that had
a fresh sample and a filtered error within the settling bound of 4 pixel
clocks, because beyond it the proportional part pulls the phase rather than
carrying the rate.

A held frame then lasts V_TOTAL lines of the source's line period at the end
of the last line that arrived on either copy, within 2 pixel clocks in
simulation, except after a loss early in LOCKED. LOCKED is declared while the
loop may still be learning the rate (States: the filtered error within 2
pixel clocks of its value at the start of the frame and within 4 of zero),
so the locked frames can still lie further than that from the source's, and
the held frames then keep the locked frames' length, a whole number of pixel
clocks. For a steady source a held frame has the length of the locked
frames. For a drifting source it is the length that the locked frames had
reached, without any later drift.

A loss in SLEW holds the line length of the last exit from LOCKED, which the
unit keeps for that purpose. The requirement is that frames keep their
locked length, and a rate learnt in SLEW has not been locked on. While a step
remains, the slew's integrator runs at four times KI against an offset seeded
from one sample, and it follows that sample's bias: a loss 100 lines into a
slew at 300 ppm held frames 3 pixel clocks long when the integrator was held.
For a steady source the locked length is the source's length, so the bound
of 2 pixel clocks holds at any point of a slew, with the same exception when
that exit from LOCKED came early in LOCKED. For a drifting source the
held frames keep the length of the exit from LOCKED and leave out the drift
since then, about 18 pixel clocks per XGA frame for each frame of slew at
1 ppm per ms. A display that never locked has no locked length and goes to
ACQUIRE.

The detector still counts the source's arrival in whole pixel clocks. A
source a fraction of a ppm off nominal moves its records across a pixel-clock
edge once in some thousands of lines, and the loop answers each such step
like a small phase step. The link receivers' own quantization spreads these
steps in every case simulated, but a frame-lock simulation without it, at
0.3 ppm, swung the rate that HOLDOVER would hold by up to 4.2 pixel clocks
per XGA frame for a few hundred lines after each step.

Resets
======

The external reset (``reset_n`` low) resets every domain. Each domain has its
own synchronizer with asynchronous assertion and synchronous release. The
clock and reset plan gives the synchronizers and the serializer start-up.

The image also starts from configuration alone, with ``reset_n`` held high.
Every domain then starts in reset and leaves it as after the external reset,
once its clock runs: the pixel sides after the PLL has locked and the
start-up sequence has run, and each link after its recovered clock has run
cleanly. A link whose clock never starts stays in reset (the clock and reset
plan, section Start from configuration).

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 20 22 58

   * - Reset
     - Source
     - Effect
   * - One link
     - LINK_RESET bit k, or a stopped ``link_clk[k]``
     - After the drain, capture, deframer, writer and the counters of the link are
       reset and the record FIFO is held empty. The copy is out until it is
       admitted again. The other copy of the display, the other links and the
       display timing are not disturbed.
   * - One display's pixel side
     - DISPLAY_RESET bit d
     - Selector, frame lock and formatter of display d are reset, the mirrors
       and offsets of both its copies are cleared and the read sides of their
       record FIFOs discard what they held. The display restarts in ACQUIRE
       and shows the fail pattern until a copy is admitted. It keeps the
       geometry it had, because the pixel-side copy of the configuration is
       reset only with its side. The links keep
       running, and the serializers and the other display of the side are not
       touched.
   * - Register domain
     - ``reset_n``, which also resets everything else, so alone only when
       forced in simulation
     - The SPI port answers not ready, and the event log, IRQ_STATUS,
       IRQ_ENABLE, the link snapshots and the display status copies are
       cleared. The configuration registers, the link reset sequencers and
       the link clock watchdogs are kept, because they have a separate image
       reset from ``reset_n``. Every link and display keeps running with the
       configuration set by the host, the panels stay enabled, and the link
       up status seen by the selectors does not drop. A skew snapshot crossing
       from a pixel side when the reset starts is dropped, so its lines appear
       in no snapshot, while lines measured during the reset go into the next
       snapshot. A counter snapshot crossing from a link is dropped in the
       same way with its counts, a request still waiting in the link is not
       served, and COUNTERS0 to COUNTERS5 read zero until the next snapshot.
       This also holds when the link clock pauses for less than the 64
       register clocks of the watchdog across one reset or several. A
       snapshot that the link sends before it has seen the end of the last
       reset then carries a reset epoch of the receiving half from before
       that reset and is dropped there, so the counts it took are lost as
       for a snapshot in transfer. A
       foreign-frame report crossing from a link or sent during the reset is
       dropped, and so is a frame still waiting in the link when the link
       sees the reset end, a few link clocks after it, so FOREIGN_LAST reads
       zero and no type 7 record names such a frame. Frames after that are
       reported as usual.
       Display events crossing to the log or waiting in it when the reset
       starts are lost with the log, and so is an event sent before the pixel
       side sees the reset end, two pixel clocks after it. Each display then
       gets one confirmation and goes on sending its events.
   * - Both pixel sides
     - loss of PLL lock
     - The serializers and both pixel sides are held in reset and go
       through the start-up sequence again once the PLL is locked. Every
       display restarts in ACQUIRE, while the links and the register domain
       keep running.
   * - Whole image
     - ``reset_n`` low
     - Every domain is reset, including the configuration registers through
       the image reset, and the serializers go through their start-up
       sequence. Every display starts in ACQUIRE. Each link stays in reset
       until its clock has run cleanly for 1.31 ms, without a drain, and then
       logs a reset-released record.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Behaviour
   * - ``link_data``, ``link_los``, ``link_lock`` of link k
     - ignored while link k is in reset
   * - ``lvds_data``, ``lvds_clk`` of display d
     - while only the display's pixel side is in reset, the clock pair keeps
       running and the data pairs carry DE, HS and VS low and black pixels.
       While the side's serializers are in reset, all pairs are held low
   * - ``spi_miso``
     - held low while the register domain is in reset, so the host reads the
       status byte 0x00 (not ready)
   * - SPI access to a link or display block
     - answered with status 0x3C while that domain is in reset, with write
       words dropped and read words returned as zero, except the header
       registers of a link block, which are held in the register domain
   * - ``host_irq``
     - low while the register domain is in reset
   * - ``panel_en``
     - low from the external reset until the host sets PANEL_CONTROL, and
       kept through a reset of the register domain alone

Sizes and margins
=================

Link occupancy
--------------

A line takes two frames of 798 link clocks each, 1596 link clocks or
15.02 us, which is 0.726 T. Lines arrive one per source line period, so the
link is 72.6% busy during active video. Over the frame it is
(768 x 1596 + 74) / (806 x 1344 x 106.25 / 65) = 69.2% busy, where the 74 link
clocks are the container header frame and its IDLE words.

Line-store depth
----------------

Take the end of line L on the earlier copy as time 0. The panel shows the
first pixel of line L at 6 T and the last at 6 T + 1024/1344 T = 6.762 T.
With every line good, the ring holds line L until line L + 8 starts on the
same link, at 8 T - 0.726 T = 7.274 T. A missing line delays the ring, since
the pointer advances only after a good line, so this is the earliest case.

.. list-table:: Slot margins
   :header-rows: 1
   :widths: 40 30 30

   * - Margin
     - Arithmetic
     - Value
   * - Earlier copy, slot overwritten after its read ends
     - 7.274 T - 6.762 T
     - 0.512 T (10.6 us, 688 pixel clocks)
   * - Later copy, line complete before the selector searches
     - 5.762 T - 4 T
     - 1.762 T (36.4 us)
   * - Guard against the busy round trip
     - 32 - 7 pixel clocks
     - 25 pixel clocks

The search for line L happens at the start of the blanking before it, at
6 T - 320/1344 T = 5.762 T, and the later copy is at most 4 T behind. Both
slot margins are far above the lock window of 32 pixel clocks and the fixed
pipeline delays of about 17 pixel clocks. Seven slots would not do, because line L + 7
would start at 6.274 T, before line L has been shown.

The guard round trip is the two-flop synchronizer of the busy flag into the
link clock, the writer posting its invalidate in the clock of its decision,
the FIFO pointer synchronizer into the pixel clock and the registered mirror.
The line store guarantees that an invalidate whose line start missed the busy
flag is on its record output within 5 pixel clocks after busy rises, so the
recheck is safe from the 7th pixel clock on. The pipeline model confirms 7 as
the minimum, so the guard of 32 leaves 25 pixel clocks.

Trim range and drift
--------------------

The sources are specified within 300 ppm, and we assume the oscillator within
50 ppm. A source can therefore drift against the pixel clock by 350 ppm, which
is 1344 x 350e-6 = 0.47 pixel clocks per line. The trim of one pixel clock per
line is 1 / 1344 = 744 ppm, more than twice that. The loop trims every line,
so the slot margins hold within a frame and do not shrink with drift. The
skew between the two copies must stay within 4 T including any drift between
the sources.

Event log rate and capacity
---------------------------

Failed lines are logged as a start line and a bitmap of the 32 lines from
there, so a display writes at most 768 / 32 = 24 such records per frame. A
record is posted when a line beyond its 32 lines starts or the active lines of
the frame end, so within 32 line periods of the first line it names. Copy
changes and torn words are counted and logged once per frame, and only when
the count is not zero. The steady worst case of these is therefore 26 records
per display and frame, or 4 x 26 x 60 = 6,240 records per second.

The other display records come with changes of state, each of which takes
time. A clean frame is known only when the next container begins, so two
admissions of one copy are at least two containers apart, and a copy is taken
out at most once per admission. Each copy therefore gives at most two records
per two frames, 60 per second, or 480 for the eight copies. A lock-state change back to SLEW needs 16 lines out of the window or
an admission that moves the reference, and the way back to LOCKED at least
one whole frame. With two admissions at most in two frames, a display gives
at most four lock-state records per two frames, 120 per second, or 480 for
four displays. These are averages. With ADMIT_FRAMES at 1, a drop, an
admission and a second drop of both copies can put five lock-state records
into one frame, which the margin of the backlog below covers. A type 12 record follows a drop in the display's own queue,
which the rates above never fill. The display records together come to at
most 7,200 per second.

Every link port is limited by its own rule. The log's microsecond time is
divided into windows of 32,768 us (timestamp bits [21:15]), and a link port
writes at most eight records in one window. A record beyond the eighth is not
written but counted by kind, and the first record of the port in the next
window is then a type 6 record carrying those counts. A link port also writes
at most one type 7 (foreign frames) record per window. So a link whose word
sync keeps toggling, or whose clock keeps stopping, gives at most eight
records per window, 244 per second, or 1,953 for the eight links. A normal
disturbance (a stopped clock gives reset asserted, sync lost, reset released
and sync acquired) fits easily inside one window.

The worst case of every source together is therefore 7,200 + 1,953 = 9,153
records per second. Reading one record takes a frame of 3 header bytes
and three words, 15 bytes or 24 us at 5 MHz, so the port drains about 41,000
records per second, more than four times the worst case.

The link figure of 244 per second is an average over whole windows. The
windows are fixed, so an interval of t ms can touch floor(t / 32.768) + 2 of
them and collect up to 8 x (floor(t / 32.768) + 2) records from each link. For
example, eight links that start toggling 1 ms before a window ends can write
16 records each within the next 2 ms. The backlog between two host reads is
therefore bounded with this window count, not with the average.

The host must read the log empty at least every 15 ms. The worst backlog is
then 7,200 x 0.015 + 8 x 8 x 2 = 108 + 128 = 236 records, under half the log.
A single poll that comes up to 15 ms late covers 30 ms, still inside two
windows per link, and finds at most 216 + 128 = 344 records, so the log of 512
still has room. The 22-bit microsecond timestamp wraps after 4.19 s, so this
polling also lets the host extend it.

Synchronizer MTBF
-----------------

The first flop of a two-flop synchronizer can go metastable, and it has the
rest of the destination period to settle before the second flop samples it.
That resolution time is t_r = T - t_CO - t_route - t_SU, where t_route is the
routed delay between the two flops. One chain fails on average every

    MTBF = exp(t_r / tau) / (T0 x f_clk x f_data)

where f_clk is the destination clock and f_data the rate at which the first
flop's input changes. We take f_data as the source clock (a flop changes at
most once per clock), and 10 MHz for pins and the PLL lock, which is the edge
rate of the 5 MHz SPI clock. The family has no published metastability
figures, so tau = 100 ps and T0 = 20 ps are assumed. Both are on the slow side
for flops of this process generation, and must be replaced if a figure is
published.

We budget the whole image at 0.01 expected synchronizer failures over 30
years of continuous service of 10,000 units. The image MTBF must therefore
be at least 30 x 10,000 / 0.01 = 3 x 10^7 years. Every chain gets an equal
share, so with N chains each must reach N x 3 x 10^7 years, which is
1.26 x 10^10 years for the 419 chains of the released design. For example, a
link-clock chain fed at 106.25 MHz needs exp(t_r / tau) >= 8.96 x 10^22, so
t_r >= 5.29 ns. With T = 9.41 ns, the 0.40 ns clock-to-out of a fabric flop
and no setup at its M input, up to 3.72 ns of route between the two flops
would meet the bound.

The placement rule is stricter than that: the route between the two flops
must stay within a tenth of the destination period (0.94 ns at
``link_clk``). That leaves t_r = 8.07 ns, which meets the bound for any tau
up to 152 ps, so the rule still holds the budget if tau is half as large
again as assumed. The crossing check computes t_r and the MTBF of every
chain from the routed delays and fails on either rule.

Checked figures
===============

Where two of the figures given for the image could disagree, we recomputed
them. The external figure is kept in every case.

.. list-table:: Recomputed figures
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Arithmetic
     - Result
   * - 141.6 MB/s for XGA 60 Hz 24-bit
     - 65 MHz x 3 bytes x 1024/1344 x 768/806
     - 141.57 MB/s, agrees
   * - 2.125 Gbaud per link
     - 106.25 MHz x 20 bits
     - 2.125 Gbaud, agrees
   * - 212.5 MB/s of frames
     - 2.125 Gbaud / 10 bits per byte
     - 212.5 MB/s, agrees
   * - Link about 70% full
     - 141.6 / 212.5 raw, and with framing as derived above
     - 66.6% raw, 69.2% framed, agrees
   * - 146 EBR of 208
     - 8 x 1 + 8 x 16 + 4 x 2 + 2
     - 146 (70.2%), agrees, and the routed image uses 146
   * - 47,900 LUTs (57%)
     - 8 x (1,400 + 1,500 + 700 + 600) + 4 x (1,200 + 1,100 + 900) + 1,500,
       of 83,640
     - 47,900 (57.3%), agrees
   * - 8 multipliers
     - 4 x 2
     - 8, agrees
   * - About 234 pins
     - 8 x 23 link inputs + 20 pairs x 2 + 11 host, oscillator and reset
       pins
     - 235, agrees within "about"
