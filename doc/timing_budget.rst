==============================
External interface timing
==============================

The image has four kinds of external timing: the eight link inputs, which are
source synchronous at 106.25 MHz, the twenty LVDS pairs at 455 Mb/s, the SPI
port, which the 50 MHz register clock oversamples, and a few slow level inputs.
Inside the device nextpnr times every path between fabric registers, but it
knows nothing of the parts on the other side of the pins and little of the
I/O cells, so each interface gets its budget here.

Every figure carries its source. "Assumed" marks a figure that no data sheet
has confirmed yet. It must be replaced when the deserializer, the panel and
the host are chosen.

"Data sheet" means the ECP5 and ECP5-5G Family Data Sheet, section External
Switching Characteristics. The image is closed at speed grade 7, but we have
not found the speed grade 7 figures of that section in any copy of the
document that we could consult. Each data-sheet figure below is therefore the
speed grade 8 figure that release 1.0 used, kept as the assumption for speed
grade 7 and marked "data sheet, speed grade 8, assumed". A slower grade
normally has larger setup and hold figures, so each budget also says how far
its data-sheet figure can grow before the margin is gone.

"Database" means the Trellis timing database installed with the tools
(``database/ECP5/timing`` in the Trellis share folder, Project Trellis
1.4-12-ge821bcb). It holds the timing model of each cell at each speed grade,
so the I/O buffers and the input register of the link budget are taken from
it at speed grade 7. It has no entry for the input delay line or for the
primary clock network.

In the budgets, "run" marks a figure that ``scripts/io_timing.py`` measured
from the SDF of the routed design of the release run of commit fd9e4cb,
seed 2, speed grade 7 (recorded as "Release 1.3" under runs/). The run
figures of speed grade 8 no longer apply and are not quoted. "Derived"
figures follow from the others or from the RTL, as the text shows. The table
of routed delays below is rewritten by the same script at each release, and
the first line of the generated file (``doc/io_timing_tables.rst``) names its
run, which can be newer than the run of the budgets.

.. include:: io_timing_tables.rst

"Fixed figure" marks a delay that nextpnr uses for every cell of its kind
rather than one that depends on placement. "Reported, no limit" marks a path
that nextpnr lists as an asynchronous input delay but checks against
nothing. The budgets below supply those limits.

Link inputs
===========

Each deserializer sends a 20-bit word and its recovered clock. The clock enters
on a PCLK pin and drives the link's primary clock net. Every data bit is
registered in its own I/O cell on the rising edge of that clock (the run of
the budgets packs all 160 bits into I/O registers), so the path from pin to
register is the same for every bit and does not depend on placement. The
clock, however, arrives at the register late, after the primary clock
network, and the data sheet folds this into a large hold time at the pins.

We describe the deserializer by the window in which its data may change,
measured from the rising edge of its clock output. This window contains its
clock-to-out spread and its skew between bits.

Inside the device the data reach the register through the pin's input buffer
and the delay line, and the clock through the clock pin's input buffer and the
primary clock tree. Seen from the pins, the register then needs

* setup = (b_max - b_min) + t_su + (d - c)_late,
* hold = (b_max - b_min) + t_h - (d - c)_early,

where b is the delay of an input buffer, t_su and t_h are the register's own
figures, d is the delay of the delay line and c that of the clock tree. Data
and clock pins are both LVCMOS25, so one buffer entry serves both, and we
take the data buffer at its slowest against the clock buffer at its fastest,
and the other way round for hold. The difference d - c is budgeted as one
figure at one corner, because the data sheet gives only pin figures, in which
the two delays appear together.

The database gives the buffers and the register, in the table below, which
``scripts/link_input_figures.py`` writes and checks against the installed
database. It has no entry for the delay line or the clock tree, so we solve
d - c from the speed grade 8 pin figures of the data sheet (setup 1.2 ns and
hold 0.0 ns with the input delay, 0.0 ns and 2.7 ns without it) and the speed
grade 8 database figures. With the delay, d - c runs from 0.31 ns to
0.83 ns. Without it, d is zero and c runs from 0.37 ns to 2.39 ns. We keep
these at speed grade 7 as assumptions. For example, the setup at the pins
with the delay is 0.050 + 0.317 + 0.83 = 1.2 ns at speed grade 8, and
0.083 + 0.378 + 0.83 = 1.29 ns at speed grade 7.

.. include:: link_input_figures.rst

.. list-table:: Link input budget at 106.25 MHz, speed grade 7
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Figure
     - Source
   * - Clock period
     - 9.41 ns
     - requirement
   * - Deserializer clock-to-out, earliest (data valid 1.5 ns after the edge)
     - 1.5 ns
     - assumed
   * - Deserializer clock-to-out, latest (data valid 3.0 ns before the next edge)
     - 6.4 ns
     - assumed
   * - Board skew between clock and any data bit
     - 0.3 ns
     - assumed
   * - Input buffer spread, data against clock (0.940 - 0.857)
     - 0.083 ns
     - database, speed grade 7
   * - Input register setup (t_su)
     - 0.378 ns
     - database, speed grade 7
   * - Input register hold (t_h)
     - 0.285 ns
     - database, speed grade 7
   * - Delay line at 59 taps less clock tree, earliest and latest
     - 0.31 ns, 0.83 ns
     - solved from the data sheet, speed grade 8, assumed
   * - Clock tree without the delay line, earliest and latest
     - 0.37 ns, 2.39 ns
     - solved from the data sheet, speed grade 8, assumed
   * - Setup at the pins with the input delay (0.083 + 0.378 + 0.83)
     - 1.29 ns
     - derived
   * - Hold at the pins with the input delay (0.083 + 0.285 - 0.31)
     - 0.06 ns
     - derived
   * - Setup at the pins, no input delay (0.083 + 0.378 - 0.37)
     - 0.09 ns
     - derived
   * - Hold at the pins, no input delay (0.083 + 0.285 + 2.39)
     - 2.76 ns
     - derived
   * - Setup margin with the input delay (3.0 - 0.3 - 1.29)
     - 1.41 ns
     - derived
   * - Hold margin with the input delay (1.5 - 0.3 - 0.06)
     - 1.14 ns
     - derived
   * - Setup margin, no input delay (3.0 - 0.3 - 0.09)
     - 2.61 ns
     - derived
   * - Hold margin, no input delay (1.5 - 0.3 - 2.76)
     - -1.56 ns
     - derived

Against speed grade 8, the I/O cells of speed grade 7 take 0.09 ns of setup
and 0.06 ns of hold margin. Setup keeps a margin as long as the latest d - c
stays below 2.24 ns, and hold as long as the earliest d - c stays above
-0.83 ns, that is while the clock tree is never more than 0.83 ns slower than
the delay line. The delay line and the clock tree will both be slower at
speed grade 7 than at speed grade 8. If both were a fifth slower, as the
register's setup figure is, d - c would run from 0.37 ns to 1.00 ns and the
margins would be 1.24 ns of setup and 1.20 ns of hold.

Without the input delay the link inputs would fail hold by 1.56 ns. Every link
data pin therefore passes a DELAYG set to 59 taps before its input register.
That is the value nextpnr writes for the zero-hold mode (SCLK_ZEROHOLD). The
mode name itself is not used, because the Yosys front end puts the default
DEL_VALUE of 0 on every DELAYG and nextpnr then drops the mode without a
message. ``scripts/check_input_delay.py`` fails a routed configuration unless all
160 link data cells carry 59 taps. A deserializer that holds its data for at
least 3.0 ns after its clock edge would meet hold even without the delay.

The following figures of this budget stay assumed:

* the deserializer's window (1.5 ns and 6.4 ns) and the board skew (0.3 ns),
  until those parts are chosen;
* the delay of one tap and the fixed part of the delay line, which the
  database does not model, so the delay at 59 taps is not known on its own;
* the primary clock tree from the clock pin's buffer to the I/O register,
  which the database does not model either;
* hence d - c, which rests on the speed grade 8 pin figures of the data
  sheet, and those have not been checked against the document.

The margins therefore rest on d - c more than on anything the database
gives, and the data-sheet hold figure has to be confirmed before they are
relied on.

nextpnr and the database
------------------------

No tool times this interface. The table of routed delays shows the figures
that nextpnr uses for the link inputs, and they do not agree with the
database. nextpnr gives every I/O logic cell the same fixed figures, and it
writes the same ones at speed grades 7 and 8. It puts no delay in the input
buffer or the delay line, and it takes the primary clock tree from the global
buffer to the I/O register as zero.

.. list-table:: Link input figures of nextpnr and of the database (ns)
   :header-rows: 1
   :widths: 34 26 20 20

   * - Item
     - nextpnr, speed grades 7 and 8
     - Database, speed grade 7
     - Database, speed grade 8
   * - Data pin to I/O logic
     - 0.05 (a wire, no buffer)
     - 0.857 to 0.940
     - 0.826 to 0.876
   * - Delay line at 59 taps
     - not modelled
     - no entry
     - no entry
   * - Input register setup
     - 0.20 (0.10 of wire, 0.10 of setup)
     - 0.378
     - 0.317
   * - Input register hold
     - 0.00
     - 0.285
     - 0.258
   * - Input register clock to output
     - 0.50
     - 0.419
     - 0.364
   * - Clock pin to global buffer
     - 0.25, 1.06 on ``link_clk[2]`` (routing, no buffer)
     - 0.857 to 0.940 (buffer)
     - 0.826 to 0.876 (buffer)
   * - Global buffer to I/O register
     - 0.00
     - no entry
     - no entry

The two delays that decide the margins, the delay line and the clock tree,
are missing from both, so the place and route report cannot confirm this
budget. One difference matters inside the device. nextpnr times the first
fabric flop behind each I/O register with 0.50 ns of clock to output, where
the database gives 0.419 ns, so the hold slack of those flops is 0.08 ns
smaller than nextpnr reports. The shortest such route in the run of the
budgets is 0.46 ns into the flop's M input, whose hold in the database is at
most 0.27 ns at speed grade 7. That leaves 0.419 + 0.46 - 0.27 = 0.61 ns
before any clock skew between the I/O cell and the flop, which nextpnr does
not model either. The comparison is recorded as "Link input timing at speed
grade 7" under runs/.

LVDS outputs
============

A display's four data pairs and its clock pair leave from ODDR71B cells in one
bank. They share the bank's edge clock (227.5 MHz) and one CLKDIVF, and the
start-up sequence releases every serializer while the edge clocks are stopped,
so all five pairs start on the same edge clock cycle. Pair-to-pair skew at the
pins is therefore only the spread of the edge clock within the bank and the
output cells themselves. The flow fails any run whose edge clocks leave their
dedicated routing (see the clock and reset plan, section Edge clocks), and
the log of the run of the budgets shows both promoted ("Promoted 'eclk[0]' to
bank 7 ECLK0" and "Promoted 'eclk[2]' to bank 2 ECLK1").

The panel receiver samples each data pair at a fixed point of the bit that it
derives from the clock pair. We take that point to be the middle of the bit,
so half a unit interval is available on each side.

.. list-table:: LVDS output budget at 455 Mb/s
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Figure
     - Source
   * - Unit interval (1 / 455 Mb/s)
     - 2.20 ns
     - requirement
   * - Half unit interval on each side of the sampling point
     - 1.10 ns
     - derived
   * - Output data invalid before or after the clock pair, 7:1 mode
     - 0.16 ns
     - data sheet, speed grade 8, assumed
   * - Edge clock and CLKDIVF shared by the five pairs of a display
     - one bank (bank 7 for displays 0 and 1, bank 2 for displays 2 and 3)
     - run
   * - Board skew between the pairs of one display
     - 0.10 ns
     - assumed
   * - Receiver skew margin that the panel requires
     - 0.40 ns
     - assumed
   * - Margin on each side (1.10 - 0.16 - 0.10 - 0.40)
     - 0.44 ns
     - derived

The words reach the ODDR71B inputs from pixel-clock registers, and nextpnr
times those paths with the rest of the pixel domain, so they are met whenever
the pixel clock is met. The table of routed delays gives the worst of them
with the serializer's setup. Everything after those inputs is untimed: the
serializer itself, the phase between the pixel clock and the edge clock, which
CLKDIVF fixes, and the output buffer. The margin of 0.44 ns on each side
therefore rests on the assumed data-sheet and panel figures alone. It stays
positive for a data-sheet figure below 0.60 ns at speed grade 7.

SPI port
========

The port has no clock of its own. ``spi_sck``, ``spi_cs_n`` and ``spi_mosi``
each pass a two-flop synchronizer on the 50 MHz register clock (T = 20 ns),
and the port acts on the edges it detects one register clock later. So the
port acts on an ``spi_sck`` edge two or three register clocks after the edge
reaches the first flop, 40 to 60 ns, depending on where the edge falls between
two register clock edges.

MOSI is sampled by its first flop at the same register clock edge at which the
``spi_sck`` synchronizer first sees the rising edge. Because that edge can come
up to one register clock after the pin edge, MOSI must stay stable for one
register clock after the rising edge, plus the difference of the two input
paths. We write the input paths of the budget below as t_sck, t_mosi and
t_cs, and the MISO output path as t_miso. MOSI is then sampled between
t_sck - t_mosi and T + t_sck - t_mosi after the rising edge at the pins. For
example, if the SCK path were 0.45 ns longer than the MOSI path, MOSI would
need no setup (-0.45 ns) and 20.45 ns of hold.

MISO is a register-clock flop. It takes the next bit in the cycle in which the
port detects the falling edge of ``spi_sck``, that is 40 to 60 ns after the
edge reaches the synchronizer, and the host samples it on the next rising edge.
The low phase of ``spi_sck`` must therefore cover 60 ns, both input and output
paths, the board and the host's setup time.

The high phase has a different limit. The port fetches the next read word on a
detected rising edge, and the falling edge that shifts out its first bit must
be detected at least one register clock later. Since either edge can be seen
up to one register clock late, the high phase must last two register clocks.

.. list-table:: SPI budget at 5 MHz
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Figure
     - Source
   * - Register clock period
     - 20 ns
     - requirement
   * - Half period of ``spi_sck`` at 5 MHz
     - 100 ns
     - requirement
   * - Duty cycle error of the host's ``spi_sck``
     - 10 ns
     - assumed
   * - ``spi_sck`` pin to its first synchronizer flop (t_sck)
     - 2.35 ns
     - run
   * - ``spi_mosi`` pin to its first synchronizer flop (t_mosi)
     - 2.89 ns
     - run
   * - ``spi_cs_n`` pin to its first synchronizer flop (t_cs)
     - 1.59 ns
     - run
   * - MISO flop clock-to-out and route to the pad (t_miso)
     - 4.85 ns
     - run
   * - LVCMOS33 output buffer, 8 mA
     - 3.0 ns
     - assumed
   * - Board delay, either direction
     - 1.0 ns
     - assumed
   * - Host setup time for MISO
     - 10 ns
     - assumed
   * - Minimum high phase (2 T)
     - 40 ns
     - derived
   * - High phase margin (100 - 10 - 40)
     - 50 ns
     - derived
   * - MISO valid at the host after the falling edge at the host (1.0 + t_sck + 3 T + t_miso + 3.0 + 1.0)
     - 72.20 ns
     - derived
   * - Minimum low phase (MISO valid at the host + 10)
     - 82.20 ns
     - derived
   * - Low phase margin (100 - 10 - minimum low phase, or 15 - t_sck - t_miso)
     - 7.80 ns
     - derived
   * - MOSI setup before the rising edge of ``spi_sck`` (t_mosi - t_sck)
     - 0.54 ns
     - derived
   * - MOSI hold after the rising edge (T + t_sck - t_mosi)
     - 19.46 ns
     - derived
   * - MOSI setup and hold margins when the host changes MOSI on the falling edge (100 - 10 - MOSI setup, 100 - 10 - MOSI hold)
     - 89.46 ns, 70.54 ns
     - derived
   * - ``spi_cs_n`` low before the first rising edge of ``spi_sck``, at least (T)
     - 20 ns
     - derived
   * - ``spi_cs_n`` high after the last rising edge, at least (T + t_sck - t_cs)
     - 20.76 ns
     - derived
   * - ``spi_cs_n`` high between frames, at least (2 T)
     - 40 ns
     - derived

The low phase sets the port's speed limit. With the assumed host and board
figures the port runs at 5 MHz with 7.80 ns to spare, and it keeps a
margin as long as t_sck and t_miso add up to less than 15 ns. Both paths are
longer in the run of the budgets than in release 1.2, t_miso by 2.33 ns, so
this margin has shrunk by 2.65 ns (from 10.45 ns) and the MOSI hold margin by
1.08 ns (from 71.62 ns). Every SPI margin is still positive. A host that
samples MISO late in the low phase, or one with a larger duty cycle error,
needs a slower clock. Note that a gap of 40 ns with ``spi_cs_n`` high is the least that the
port sees reliably, because a shorter pulse can fall between two register
clock edges.

These figures match what ``spi_port`` does. It shifts MOSI in on a detected
rising edge, loads MISO only on a detected falling edge, fetches the next word
in the same cycle as it confirms the previous one, and resets its frame
counters in any cycle in which it sees ``spi_cs_n`` high.

Slow inputs
===========

``link_los`` and ``link_lock`` of each link pass a two-flop synchronizer on
that link's recovered clock, and a change drops word sync about three link
clocks later. They are levels, so a pulse shorter than two link clocks
(18.8 ns) may be missed, and nothing in the image depends on seeing one. They
are only sampled while the recovered clock runs. A stopped clock is caught by
the link clock monitor in the register domain instead.

The image does not need ``reset_n`` at power-up, because every domain starts
in reset from configuration (the clock and reset plan, section Start from
configuration). The pin serves a restart of the whole image by the board. It
asserts the register-domain, image and start-up reset synchronizers
asynchronously, and every other domain follows from them. Any low pulse that
reaches the flops therefore resets the whole image, so the board must drive
``reset_n`` without glitches, or hold it high if it never restarts the image.
Release is synchronous, two register clocks after the rising edge, and the
links leave reset only after their clocks have run cleanly for 2^16 register
clocks (1.31 ms).

.. list-table:: Slow inputs
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Figure
     - Source
   * - ``link_los`` and ``link_lock`` pin to first synchronizer flop, worst of 16
     - 3.13 ns
     - run
   * - Shortest ``link_los`` or ``link_lock`` level that is always seen (2 link clocks)
     - 18.8 ns
     - derived
   * - Reaction of word sync to ``link_los`` or ``link_lock``
     - about 3 link clocks
     - derived
   * - ``reset_n`` pin to the reset synchronizers, recovery included
     - 4.37 ns
     - run
   * - ``reset_n`` low time
     - at least 1 us, free of glitches
     - assumed
   * - Register domain out of reset after ``reset_n`` rises
     - 2 register clocks
     - derived
   * - Links out of reset after ``reset_n`` rises
     - at least 1.31 ms
     - derived

Paths that no tool times
========================

nextpnr times the fabric side of every interface: the pixel registers into
the serializers, and the registers behind the input synchronizers and the
MISO flop. The following parts of the budgets are arithmetic only, on the
database and the assumed figures:

* the link data from the pin through the input delay to the I/O register,
  and the primary clock tree that clocks that register;
* the ODDR71B serializers, the phase between the pixel and edge clocks, and
  the LVDS output buffers;
* the output buffers of ``spi_miso``, ``host_irq`` and ``panel_en``, where
  nextpnr stops at the buffer's input (the table of routed delays gives the
  path up to it), and of which ``host_irq`` and ``panel_en`` are levels with
  no timing requirement;
* the delays of the input pins, which nextpnr reports but checks against
  no limit;
* everything outside the device.

What was not run
================

No figure of the deserializer, the panel, the host or the board has been
measured. The speed grade 7 figures of the data sheet were not found, and the
speed grade 8 figures that stand in for them have not been checked against
the document either. The database figures of the link inputs are a timing
model read from the installed files, and no device was measured. No
simulation with board delays was run.
