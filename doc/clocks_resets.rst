=========================
Clock and reset plan
=========================

The image has thirteen clock domains: eight recovered link clocks, two pixel
clocks and two edge clocks for the two output sides, and the register clock.
The 65 MHz feedback output of the PLL drives no logic. Every link has its own
clock and reset, the two output sides run from one PLL but are treated as
unrelated, and the register domain is the only one that sees every other.

Clock domains
=============

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 14 12 30 30 14

   * - Clock
     - Frequency
     - Source
     - Logic
     - Reset
   * - ``link_clk[k]``
     - 106.25 MHz
     - recovered clock pin of link k, on a PCLK input of its bank
     - I/O input registers, capture, decode, deframer, line-store write
       port, record FIFO write side, link counters
     - ``link_rst[k]``
   * - ``pix_clk_l``
     - 65 MHz
     - CLKDIVF (divide by 3.5) of ``eclk_l``
     - selector, frame lock, formatter, record FIFO read sides and line-store
       read ports of displays 0 and 1, ODDR71B SCLK in bank 7
     - ``pix_rst_l``, then per display
   * - ``pix_clk_r``
     - 65 MHz
     - CLKDIVF (divide by 3.5) of ``eclk_r``
     - as ``pix_clk_l``, for displays 2 and 3 and bank 2
     - ``pix_rst_r``, then per display
   * - ``eclk_l``
     - 227.5 MHz
     - PLL CLKOP through ECLKSYNCB on the left side
     - ODDR71B ECLK of displays 0 and 1, CLKDIVF of the left side
     - ``ser_rst_l``
   * - ``eclk_r``
     - 227.5 MHz
     - PLL CLKOP through ECLKBRIDGECS and ECLKSYNCB on the right side
     - ODDR71B ECLK of displays 2 and 3, CLKDIVF of the right side
     - ``ser_rst_r``
   * - ``reg_clk``
     - 50 MHz
     - ``osc_clk`` pin
     - SPI port, registers, event log, link reset sequencers, link clock
       watchdogs, serializer start-up sequence
     - ``reg_rst``, image reset, start-up reset
   * - PLL CLKOS
     - 65 MHz
     - PLL
     - feedback only
     - none

``pix_clk_l`` and ``pix_clk_r`` come from the same PLL but through separate
edge clock trees and dividers, so their phase is not defined. We treat them as
separate domains, and no path runs between them.

PLL
===

One EHXPLLL in the upper left corner takes the 50 MHz oscillator on
ULC_GPLL0T_IN (bank 7).

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Result
   * - CLKI
     - 50 MHz
     - oscillator
   * - CLKI_DIV
     - 10
     - 5 MHz at the phase detector
   * - FEEDBK_PATH
     - CLKOS
     - feedback from the 65 MHz output
   * - CLKOS_DIV
     - 7
     - CLKOS = 455 / 7 = 65 MHz
   * - CLKFB_DIV
     - 13
     - 65 / 13 = 5 MHz at the phase detector
   * - VCO
     -
     - 5 MHz x 13 x 7 = 455 MHz
   * - CLKOP_DIV
     - 2
     - CLKOP = 455 / 2 = 227.5 MHz

The pixel clock is the edge clock divided by 3.5, 227.5 / 3.5 = 65 MHz, and
each LVDS pair carries 2 x 227.5 = 455 Mb/s, seven bits per pixel clock.

Edge clocks
===========

ODDR71B takes its ECLK from an ECLKSYNCB and its SCLK from the CLKDIVF fed by
the same edge clock, so each side has its own chain:

* left side (bank 7): CLKOP, ECLKSYNCB, ``eclk_l``, CLKDIVF, ``pix_clk_l``;
* right side (bank 2): CLKOP, ECLKBRIDGECS, ECLKSYNCB, ``eclk_r``, CLKDIVF,
  ``pix_clk_r``.

The edge clock muxes of the right side cannot take the upper-left PLL directly, so
the edge clock bridge carries CLKOP across. The first full-size place and
route of the image routed it on dedicated routing. Without the bridge nextpnr stops
with "Unable to route edge clock source", and with ``--allow-fabric-eclk`` it
routes the edge clock through the fabric with only an information line. The
flow never passes that option and fails on either message for any edge clock
net. The bridge's CLK1 input must be left unconnected, because nextpnr cannot
route a constant to it on the dedicated network. If the bridge ever cannot be
routed, the fallback is a second PLL with the same settings on URC_GPLL0T_IN
(bank 2), fed by the oscillator through its own pin, and nothing else changes.
That pin is kept free for it.

Serializer start-up
===================

The five ODDR71B cells of a display must start on the same edge clock cycle,
or the data pairs are shifted against the clock pair. The start-up sequence
runs on ``reg_clk`` from configuration, after the external reset and after any
loss of PLL lock, for both sides together:

#. From configuration or the reset, both edge clocks are stopped through the
   STOP inputs of the ECLKSYNCB cells, and the CLKDIVF and ODDR71B resets
   (``ser_rst_l``, ``ser_rst_r``) and the pixel side holds are asserted.
#. The sequence waits until the synchronized PLL lock has been high for 1024
   register clocks (20.5 us), and 16 more register clocks.
#. It releases the CLKDIVF and ODDR71B resets while nothing toggles, and
   waits 16 register clocks.
#. It releases STOP. The edge clocks restart glitch-free, so every divider
   and serializer of a side starts on the same edge.
#. After 64 more register clocks (1.28 us) it releases the pixel side holds,
   which reach ``pix_rst_l`` and ``pix_rst_r`` through a ``reset_sync`` on
   each pixel clock.

A loss of PLL lock or an external reset sends the sequence back to the first
step with everything asserted. The sequence has a reset synchronizer of its
own from ``reset_n``, so a reset of the register domain alone never stops the
edge clocks or the pixel sides. The PLL itself has no reset input in use
and keeps running through an external reset. In simulation with the models of
the project, the serializer resets are released 21.2 us after the external
reset and the first edge clock edge follows 0.33 us later.

A reset of one display (DISPLAY_RESET) resets only the selector, frame lock
and formatter logic of that display. It never touches the ECLKSYNCB, CLKDIVF or
ODDR71B cells, so the other display of the side keeps its alignment. The
configuration handshake into the display and its pixel-side copy are reset
only with the side, so they keep taking the registers while the display is
held.

Resets
======

Every reset is active high, asserted asynchronously and released
synchronously by a two-flop ``reset_sync`` on its own clock. Every reset is
also asserted from configuration (section Start from configuration).

The image reset and ``reg_rst`` reach about 5,700 flops spread over the whole
die. Each drives a DCCA after its synchronizer, so it runs on a primary clock
net like the clocks, and the image uses 13 of the 16 primary nets. On the
fabric, nextpnr's router spent most of its time routing and re-routing the
one net into which Yosys merged the two, and on one seed it never finished
(recorded as "Seed 4 at speed grade 7" under runs/). The buffer adds no
register, so assertion and release and their order are those of the
synchronizer. nextpnr times the release up to the buffer and gives the
primary net no delay, as it does for a clock, whose own primary net has the
same delay to the same slices. The worst such path on seed 2 is 5.15 ns
against the register clock's 20 ns, and the crossing check follows a
crossing through such a buffer like any other path.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Clock
     - Asserted by
   * - image reset
     - ``reg_clk``
     - ``reset_n`` low. It resets the configuration registers, the link reset
       sequencers, the link clock watchdogs, the register-domain copies of
       the link configuration (H_ACTIVE, V_ACTIVE, HDR_EXPECT, HDR_D_ID and
       HDR_S_ID), the word sync and link up status sent to the selectors,
       and the register side of the skew snapshot requests
   * - ``reg_rst``
     - ``reg_clk``
     - ``reset_n`` low. It resets the SPI port, the event log, the interrupt
       registers, the status copies and the receiving side of the skew
       snapshots, counter snapshots and display events, and can be forced
       alone in simulation. The pixel side of a skew snapshot sees it through
       a ``sync_bit`` and takes no figures while it is asserted. The pixel
       side of the display events sees it in the same way and confirms the
       last event once when it ends. A link sees its end as a change of the
       reset epoch of a ``bus_sync`` with RESET_EPOCH and drops a snapshot
       request or a foreign-frame report still waiting
   * - start-up reset
     - ``reg_clk``
     - ``reset_n`` low. It resets the serializer start-up sequence
   * - ``ser_rst_l``, ``ser_rst_r``
     - ``reg_clk``
     - ``reset_n`` low or PLL lock lost, released by the start-up sequence
       while the edge clocks are stopped
   * - ``pix_rst_l``, ``pix_rst_r``
     - pixel clock of the side
     - ``reset_n`` low or PLL lock lost, released after the start-up
       sequence
   * - display d
     - pixel clock of its side
     - its side's reset, or DISPLAY_RESET bit d
   * - ``link_rst[k]``
     - ``link_clk[k]``
     - the link reset sequencer of link k in the register domain, after the
       drain, for a LINK_RESET bit or a stopped clock, and from the image
       reset until the link clock has run cleanly for 1.31 ms

The link reset sequencer lives in the register domain, so no reset request
waits on a link clock. It asks the selector of the display to drain the link,
asserts the reset once the drain is acknowledged (or after a 2 ms time-out if
it never is), and releases it when no request remains and the clock has run
cleanly. A link clock that has stopped still gets its reset asserted, because
the assertion is asynchronous. Its release waits for the clock to return.

What each reset alone does to the image and its ports is given in the
specification.

Start from configuration
========================

The image starts from configuration alone, with ``reset_n`` held high. At the
end of configuration every flop takes its initial value, and for a flop with
an asynchronous reset synthesis sets that value to the reset value (REGSET),
so every reset synchronizer comes up asserted. The RTL gives these values as
initial values wherever the start depends on them: the chains of
``reset_sync`` (both flops 1) and ``sync_bit`` (its reset value), the
serializer start-up sequence and the link reset sequencers (their reset
state). Yosys stops with an error on an initial value that differs from the
reset value of an asynchronously reset flop, so the two cannot drift apart.
Note that Yosys does not recode a state register with an initial value, so
the start-up sequence and the link reset sequencers keep the encoding of the
RTL. Synthesis of the whole image then gave 30,042 LUT4 and 30,526 flops
against 30,170 and 30,527 without the initial values.

Each domain then waits for its clock:

* The register domain, the image reset and the start-up reset are released
  two register clocks after the oscillator starts.
* The start-up sequence begins in its first step, with both edge clocks
  stopped and the serializer and pixel-side resets asserted, and waits for
  the PLL lock as it does after an external reset.
* Every link reset sequencer begins in its hold state with the reset request
  asserted, and the link's ``reset_sync`` holds ``link_rst[k]`` before the
  first link clock edge. The link leaves reset once its clock has run cleanly
  for 1.31 ms. A link whose clock never starts stays in reset.

In the four-state run without a reset pulse (``tests/xcheck/run.sh
--no-reset-pulse``) the PLL locks at 50.0 us, the serializers are released
at 70.9 us and the pixel sides at 72.5 us, and each link leaves reset about
1311 us after its clock starts. Note that a flop is unknown in that
simulation until the first edge of its clock, while the device already holds
its configured value. The run therefore checks every reset from the start,
and every other signal from the release of its own domain.

``reset_n`` is still needed for a restart of the whole image by the board,
which also clears the configuration registers (the pin and bank plan,
section Board requirements).

Clock crossings
===============

Every crossing uses one of the cells of ``rtl/cdc.sv`` or a dual-clock
memory, except two whose source is held still while the destination samples
it: the link configuration copy and the serializer start-up signals. Every
synchronizer flop carries the ``async_reg`` attribute. The
crossing check (``make crossings``) reads the routed design and its delays,
sorts every path between two clock domains into one of the kinds below, and
fails on a path of no known kind or over its bound. The bound of a
synchronizer keeps its latency at the two or three edges that the protocols
count. The bound of the link configuration copy and of the start-up sequence
is the time for which the source is known to be stable.

The toggle of a ``pulse_sync`` is never reset. It starts at zero from the
bitstream and changes only on a pulse outside the source reset, because a
source reset that cleared it would deliver one more pulse to a destination
that is not in reset (a link reset after an odd number of sync events, for
example, would log one sync record too many). The destination realigns after
its own reset and ignores changes in its first three clocks, so a pulse that
arrives in that time is lost.

The counter snapshots and foreign-frame reports cross in a ``bus_sync`` with
RESET_EPOCH set, whose register side counts its own resets in a five-bit Gray
code (the reset epoch). The epoch takes its Gray conversion from ``gray_pkg``,
as the record FIFO pointers do. The link stamps every word with the epoch it
last saw, and the register side drops a word with an older stamp. The link
takes any change of its copy of the epoch as the end of a register-domain reset
and drops a request or report still waiting, so several resets inside one pause
of the link clock are seen as one. A toggle would miss an even number of them.
Each bit has its own synchronizer, which is safe because one bit changes per
step and steps are at least three register clocks apart (a reset of two clocks
and the clock after it). A pause shorter than the 64 register clocks of the
watchdog, with two synchronizer clocks on either side, holds at most 23 steps,
so the 32 values never wrap. A longer pause resets the link, which drops its
waiting work anyway.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 10 10 24 30 26

   * - From
     - To
     - What
     - Synchronizer
     - Routed-delay bound (worst path of its kind in the run)
   * - link
     - pixel
     - line data, 8 slots per link
     - none, DP16KD with the write port on ``link_clk`` and the read port on
       the pixel clock, ordered by the slot protocol
     - no routed path crosses
   * - link
     - pixel
     - line records (slot, kind, line, count)
     - asynchronous FIFO in LUT RAM, Gray-coded pointers through two-flop
       synchronizers in both directions
     - pointers: one period of the faster clock, 9.41 ns (1.16 ns); storage:
       no routed path crosses
   * - pixel
     - link
     - slot busy flags, 8 per link
     - ``sync_bit``, two stages per flag, used only after the guard
     - one destination period, 9.41 ns (1.13 ns)
   * - link
     - pixel
     - link reset, seen by the read side of the record FIFO
     - ``sync_bit``, resetting to asserted
     - one destination period, 15.38 ns (1.13 ns)
   * - register
     - pixel
     - link up (word sync, clock running, no reset request, link enabled),
       formed in one register-domain flop
     - ``sync_bit`` in the selector
     - one destination period, 15.38 ns (1.13 ns)
   * - link
     - register
     - word sync
     - ``sync_bit``
     - one destination period, 20 ns (1.13 ns)
   * - link
     - register
     - sync lost and sync acquired events
     - ``pulse_sync``, one per kind
     - one destination period, 20 ns (1.88 ns)
   * - link
     - register
     - foreign frame and its reasons, 8 bits
     - ``bus_sync`` handshake with RESET_EPOCH, the frame's reasons sent
       again once the handshake is free if it was busy. Its destination
       leaves its reset acknowledging and drops a word stamped before its
       last reset
     - as the counter snapshot
   * - register
     - link
     - snapshot request
     - ``pulse_sync``
     - one destination period, 9.41 ns (1.88 ns)
   * - register
     - link
     - reset epoch of the counter-snapshot and foreign-frame handshakes, 5
       bits, whose change is the end of ``reg_rst`` for the link
     - ``sync_bit`` for each bit inside ``bus_sync``
     - one destination period, 9.41 ns
   * - link
     - register
     - counter snapshot, 160 bits
     - ``bus_sync`` handshake with RESET_EPOCH, whose destination leaves its
       reset acknowledging, as for the skew snapshot, and drops a word stamped
       before its last reset. The stamp travels with the word and gates its
       capture, so it reaches the enables of the receiving flops
     - request and acknowledge: one destination period (1.15 ns); data and
       stamp: one destination period, 20 ns (1.41 ns)
   * - link
     - register
     - clock activity
     - ``link_clk`` divided by 16 in the link domain, ``sync_bit``, watchdog
     - one destination period, 20 ns (1.13 ns)
   * - register
     - link
     - link reset
     - ``reset_sync`` on ``link_clk``
     - one destination period with recovery, 9.41 ns (3.12 ns)
   * - register
     - link
     - H_ACTIVE
     - none, a register-domain copy frozen when the reset request falls and
       loaded by the link while its reset is still asserted (the request is
       stretched by three register clocks)
     - three register clocks of stretch, 60 ns (1.21 ns)
   * - register
     - pixel
     - display reset
     - ``reset_sync`` on the pixel clock
     - one destination period with recovery, 15.38 ns (3.12 ns)
   * - register
     - pixel
     - link drain request
     - ``sync_bit`` in the selector
     - one destination period, 15.38 ns (1.13 ns)
   * - pixel
     - register
     - link drained acknowledge
     - ``sync_bit``
     - one destination period, 20 ns (1.13 ns)
   * - register
     - pixel
     - configuration (geometry, lock window, admission, link enable, LVDS
       mapping), 61 bits per display
     - ``bus_sync`` handshake, sent continuously
     - data: one destination period, 15.38 ns (1.61 ns); request and
       acknowledge as below
   * - register
     - pixel
     - fail pattern
     - none, DP16KD with the write port on ``reg_clk`` and the read port on
       the pixel clock
     - no routed path crosses
   * - pixel
     - register
     - display status snapshot, 229 bits
     - ``bus_sync`` handshake
     - request and acknowledge: one destination period (1.15 ns); data: one
       destination period, 20 ns (1.41 ns)
   * - pixel
     - register
     - display events, 46 bits
     - ``bus_sync`` handshake whose destination leaves its reset
       acknowledging, with a ``pulse_sync`` credit back
     - as the status snapshot; credit: one destination period, 15.38 ns (1.88
       ns)
   * - register
     - pixel
     - skew snapshot request, one per link
     - ``pulse_sync``, not fed while the display is seen in reset (such a
       request is answered in the register domain)
     - one destination period, 15.38 ns
   * - pixel
     - register
     - skew snapshot, 49 bits per link
     - ``bus_sync`` handshake whose destination leaves its reset
       acknowledging, so a snapshot in transfer when ``reg_rst`` is asserted
       is dropped instead of delivered after it
     - as the display status snapshot
   * - register
     - pixel
     - ``reg_rst``, seen by the skew snapshots and the event port of each
       display
     - ``sync_bit``
     - one destination period, 15.38 ns
   * - pixel
     - register
     - display in reset
     - two-flop synchronizer for the register block, and a ``sync_bit`` for
       the skew snapshot requests
     - one destination period, 20 ns (1.42 ns)
   * - pin
     - link
     - ``link_los``, ``link_lock``
     - ``sync_bit``
     - one destination period, 9.41 ns (2.21 ns)
   * - pin
     - register
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``sync_bit``
     - one destination period, 20 ns (2.21 ns)
   * - PLL
     - register
     - PLL lock
     - ``sync_bit`` of the start-up sequence in ``clock_reset``. The register
       block takes its output through a second ``sync_bit`` on the same
       clock, which is not a crossing.
     - one destination period, 20 ns
   * - register
     - edge
     - ECLKSYNCB STOP, CLKDIVF and ODDR71B resets
     - none, the resets change only while the edge clock is stopped
     - 16 register clocks between sequence steps, 320 ns (5.57 ns)
   * - pixel
     - edge
     - seven bits per pair and pixel clock
     - inside ODDR71B, SCLK and ECLK from the same CLKDIVF chain
     - dedicated path, not timed by nextpnr

The figures in parentheses are the worst routed paths of an early run of the
crossing check on the full image (heap placer, seed 1, speed grade 8), which
met every bound above with 2,804 crossings between flops, 22 input pins into
synchronizers and 376 dual-clock memory cells. No run record keeps that run.
Where several rows share a kind, each shows the worst path of the whole kind.
The run recorded as "Full-size place and route, four seeds" under runs/ met
every bound with the same 2,804 crossings, its worst paths being 3.24 ns for
a link reset assertion, 1.57 ns for configuration data and 6.68 ns for the
serializer start-up. The check grew with the design, and on the release run
of commit 1103af5, seed 2 (recorded as "Release runs on commit 1103af5"), it
passed with 4,172 crossings, 182 inputs and 376 dual-clock memories. On the
speed grade 7 routing of seed 2 in the release run of commit 85be6ad
(recorded as "Release 1.1") it passed with 4,188 crossings, the same inputs
and memories, and 339 synchronizer chains, each within its share of the
MTBF budget (at least 10^10 years each, the image 3.4 x 10^22 years against
3 x 10^7). In the release runs of commits 7c668f5 and fd9e4cb (recorded as
"Release 1.2" and "Release 1.3") it passed with 11,068 crossings, most of
them the five-bit reset epoch stamped on each word of the counter snapshots
and foreign-frame reports into the capture enables of the receiving flops,
the same inputs and memories, and 419 synchronizer chains (at least 1.3 x
10^10 years each, the image 1.9 x 10^22 years in release 1.2 and 2.4 x 10^22
years in release 1.3).

Synchronizer placement
======================

The two flops of a synchronizer must sit close together, so that most of the
destination period is left for metastability to resolve. nextpnr ignores
``async_reg``, and in the run recorded as "Full-size place and route, four
seeds", before the join existed, 20 of the 283 two-flop chains had their flops
far apart (up to 2.16 ns of route, 39 tiles). nextpnr-ecp5 offers no
relative placement that a script can set: its Python interface exposes
regions and fixed BELs but not the cluster fields that its packer uses for
carry chains. A region per chain would need the chain's position before
placement. The flow therefore joins the chains after placement and before
routing, in ``flow/sync_placement.py`` (``--pre-route``):

#. Every always_ff block that writes a variable declared ``async_reg`` marks
   its flops as synchronizer flops. Two such flops of one clock, the first
   feeding only the second, form a chain.
#. The first flop moves to a free flop site in the second flop's tile. Only
   the crossing path into it changes, and that path has a whole destination
   period as its bound.
#. If that tile is full, the second flop moves into the first flop's tile,
   and then both move into one tile near the first. Only if all of these fail
   does a flop go to a neighbouring tile, because flops one tile apart can
   still take more than a tenth of the link clock period to route.
#. A flop whose data enter on DI stays where it is. Its data pass the LUT
   beside it, and the router cannot reach DI in a slice whose LUT holds other
   logic. The first flop of the image reset synchronizer, fed with a
   constant, is one of these.
#. Every move is kept only if nextpnr finds the slice legal afterwards
   (clock, set/reset and clock enable shared), and the run stops with an
   error if a chain is still more than one tile apart.
#. The route from the first flop to the second is then bound and locked,
   the shortest through the tile and its neighbours. The router gives these
   nets no priority, because their slack is large, and with the flops in one
   tile it still took one of them 0.97 ns around the neighbouring tiles.

The crossing check then holds every chain to two rules, both from the routed
delays:

* the route between the two flops stays within a tenth of the destination
  period (0.94 ns at ``link_clk``, 1.54 ns at the pixel clock, 2.00 ns at
  ``reg_clk``);
* the chain's MTBF, computed from its resolution time with the assumed flop
  figures of the specification (section "Synchronizer MTBF"), reaches its
  share of the image budget.

It reports the shortest resolution time and the lowest MTBF of each kind of
chain, and the image MTBF. In that run, before the join, every chain met
the MTBF bound, the lowest being 1.4 x 10^20 years (a link reset synchronizer
with 7.52 ns to resolve) against 8.5 x 10^9 years, but 20 chains broke the
route rule.

The same netlist was placed and routed on seed 1 with the join (recorded as
"Synchronizer flops joined after placement, seed 1" under runs/). All 284
chains that the join finds went into one tile each, the longest route
between two flops was 0.56 ns, every clock was met and the crossing check
passed. The shortest resolution time became 8.45 ns and the lowest chain MTBF
1.2 x 10^24 years. The join finds one chain more than the check. It is the
second ``sync_bit`` that the register block puts on the PLL lock after the
start-up sequence has synchronized it. Both of its flops run on the register
clock, so it is placed but is not a crossing. The PLL lock itself is a kind
of its own in the crossing check.

On every seed of the release runs on commit 1103af5, at both speed grades,
the join put all 324 chains in one tile, and on seed 2 the longest route
between two flops was 0.56 ns. The crossing check of seed 2 found each of the
323 chains that it checks within its share of the budget (9.7 x 10^9 years
each) and the image at 1 x 10^23 years against 3 x 10^7 years.
