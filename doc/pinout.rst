==================
Pin and bank plan
==================

The image uses 235 pins of the CABGA756 package for 215 port bits. The
eight links take 184 inputs, the twenty LVDS pairs take 40 pins, and the
oscillator, reset and host port take the other 11. CABGA756 is the only
package of the LFE5U-85F in which every link fits inside one bank. The pins
and I/O standards live in ``constraints/vashon.lpf``, and the tables at the
end of this page are generated from that file.

Banks and sides
===============

A display takes link A from the top of the device and link B from a lower
side bank, so that no bank, side or bank supply carries both copies.

.. include:: pinout_tables.rst
   :end-before: .. pin tables

The left-hand displays (0 and 1) are fed from banks 0 and 6 and drive their
panels from bank 7. The right-hand displays (2 and 3) are fed from banks 1
and 3 and drive their panels from bank 2. Each side has its own edge clock
and pixel clock, made in the serializer banks.

Links
=====

A link has 23 inputs: the recovered clock, loss of signal, CDR lock and the
20-bit word. All of them are LVCMOS25 and sit in one bank. The recovered
clock enters on a PCLKT pin of that bank, which has a dedicated path to the
primary clock network. Each of the four link banks has two such pins
(PCLKT\ *n*\ _0 and PCLKT\ *n*\ _1), one per link. Each data bit passes a
fixed input delay (DELAYG at 59 taps) and is registered in its I/O cell
(``syn_useioff`` on the input register), so the pin-to-register path is the
same for every bit and does not depend on placement.

The PCLK pins of a bank sit at the end nearest the middle of its side, and
we give each link a compact run of pins. In bank 0, for example, link A1
uses its clock pin C17 (PCLKT0_0) and the 22 pins next to it, from D17 to
D13. Link A0 takes the next 22 pins to the left, from B11 to E8, while its
clock stays on A17 (PCLKT0_1) at the far end of that run. Bank 1 mirrors
this for A2 and A3. In banks 6 and 3, B0 and B2 take the rows next to the
PCLK pins and B1 and B3 the rows below them. The unused pins of each link
bank are at the end farthest from the clock pins, and they include the
GPLL inputs of that corner.

Inside a link the order is clock, loss of signal, CDR lock, then data bits
0 to 19 going away from the clock pin, which keeps the board routing of a
link in one flat group.

Panel outputs
=============

Every LVDS output is placed on the true pin (pio A) of an A/B pair with
``IO_TYPE=LVDS``, and the buffer drives the complement on pio B of the same
pair. Those B pins are left unassigned. nextpnr places the 7:1 serializer
(ODDR71B) only at A or C pio sites, so the A pins serve both needs. Banks 2 and 7
each have twelve true pairs and use ten.

The first pair of each bank holds the PLL input (C5 and D5 in bank 7, C28
and D28 in bank 2). The next pair (D4 and E4, D29 and E29) is left free so
that no serializer output sits next to the oscillator or PLL input. Display
0 then uses the next five pairs of bank 7 and display 1 the five after them.
Displays 2 and 3 use the same positions in bank 2. Within a display the pairs follow the usual order
at the panel connector: data 0, data 1, data 2, clock, data 3.

Oscillator, reset and host
==========================

The 50 MHz oscillator drives C5 (ULC_GPLL0T_IN) in bank 7 at 2.5 V. That pin
feeds the upper-left PLL directly and also reaches the primary clock network
as the register clock. C28 (URC_GPLL0T_IN) in bank 2 is kept free for the
fallback of the clock plan, a second PLL on the right-hand side fed from the
same oscillator on its own pin.

The SPI port, host interrupt, reset and the four panel enables are in bank 4
at 3.3 V, the only 3.3 V bank. ``spi_cs_n`` has a pull-up so that the port
stays deselected while the host is absent. The outputs use 8 mA drive.

Board requirements
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - VCCIO of banks 0 and 1
     - 2.5 V from one regulator, which supplies no bank of a B link.
   * - VCCIO of banks 3 and 6
     - 2.5 V from a second regulator, separate from that of banks 0 and 1,
       so that no single regulator or bank fault takes both copies of a
       display.
   * - VCCIO of banks 2 and 7
     - 2.5 V, as LVDS outputs require. These banks may share either link
       supply, since a fault there loses the panel outputs whatever the
       links do.
   * - VCCIO of bank 4
     - 3.3 V.
   * - Link connectors
     - The two links of a display on separate connectors.
   * - Deserializer outputs
     - 2.5 V LVCMOS levels.
   * - Oscillator
     - 50 MHz, 2.5 V LVCMOS output to C5, with a total frequency tolerance
       of 50 ppm. The 50 ppm figure is an assumption of this design and
       enters the frame-lock trim budget.
   * - ``reset_n`` (AJ32)
     - Not needed at power-up, because every domain starts in reset from
       configuration. To restart the whole image, which also clears the
       configuration registers, the board drives it low for at least 1 us
       (assumed) without glitches. Held high otherwise, since the
       constraints give the pin no pull-up.
   * - LVDS pairs
     - Routed as 100 ohm differential pairs and terminated with 100 ohm
       across each pair at the panel receiver. The device has no output
       termination of its own.
   * - C28
     - Left free. A footprint for a link from the oscillator to C28 keeps
       the second-PLL fallback open without a board change.

Checks
======

``scripts/check_pins.py`` reads the constraints, the top-level port list of
``rtl/vashon_top.sv`` and the package data of the Trellis database, and
fails unless every rule below holds. ``tests/pins/run.sh`` runs it on the
committed constraints, which must pass, and on the bad cases in
``tests/cases/pins/``, each of which must fail on the check it was written
for. It also fails when the tables below are out of date. ``make
lpf-compare`` compares the 430 pin, bank, I/O standard and drive statements
of the constraints with those of release 1.0, and releases 1.1, 1.2 and 1.3
keep every one of them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - constraint file
     - Every statement is a LOCATE, IOBUF or FREQUENCY statement that the
       checker understands.
   * - device database
     - The package and pin data of the LFE5U-85F can be read from the
       Trellis database.
   * - top-level ports
     - Every port bit of ``vashon_top`` has exactly one LOCATE and one
       IO_TYPE, and no constraint names anything else.
   * - package pins
     - Every pin exists in CABGA756 and is used once.
   * - bank plan
     - Every pin is in its planned bank, and nothing is in bank 8.
   * - I/O standards
     - LVCMOS25 for links and oscillator, LVDS for panel outputs, LVCMOS33
       for the host port.
   * - clock pins
     - ``link_clk`` and ``osc_clk`` are on PCLKT or GPLL input pins and have
       FREQUENCY constraints of 106.25 MHz and 50 MHz.
   * - LVDS pairs
     - Every LVDS output is on pio A in bank 2 or 7 and its pio B is unused.
   * - link banks
     - Every link has its 23 pins in one bank.
   * - display separation
     - The two links of a display are in different banks on different sides.
   * - bank VCCIO
     - The standards of one bank need one VCCIO, and 3.3 V appears only in
       bank 4.

Pin tables
==========

.. include:: pinout_tables.rst
   :start-after: .. pin tables
