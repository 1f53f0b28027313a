=========
Floorplan
=========

The image has no floorplan constraints. The pins, and with them the I/O
registers and clock resources, are fixed by the pin and bank plan, and
nextpnr's heap placer decides where all other logic goes. This page
describes where the units go on the committed seed, why that placement
works, and what the flow does fix. ``scripts/floorplan.py`` writes the tables
from the routed design of the committed seed at each release, and the first
line of the generated file (``doc/floorplan_tables.rst``) names that run.

.. figure:: ../runs/img/release-1.3-seed2-units.png
   :alt: Placement of seed 2, coloured by unit

   Placement of seed 2 at speed grade 7 in the run of release 1.3 (commit
   fd9e4cb), one colour per unit. The register domain is red and fills the
   middle, each display takes most of one quarter of the die, and the eight
   link paths are the smaller blocks toward the edges.

What is fixed
=============

The device grid runs from X0 (left edge) to X126 (right edge) and from Y0
(top edge) to Y95 (bottom edge). The pin and bank plan places the A links
in banks 0 and 1 on the top edge, the B links in banks 6 and 3 on the left
and right edges, the LVDS outputs in banks 7 and 2 above them, and the host
port in bank 4 on the bottom edge. The following cells follow from those pins
and are not free:

.. list-table:: Cells fixed by the pins
   :header-rows: 1
   :widths: 34 22 44

   * - Cells
     - Site
     - Reason
   * - Link data input registers (160)
     - I/O logic of each data pin
     - registered in the I/O cell, behind the input delay
   * - Link clock buffers
     - X67 Y0 for links 0 to 3, X3 Y46 for links 4 and 5, X123 Y46 for 6
       and 7
     - the global buffer nearest the PCLK pin of the bank
   * - PLL
     - X1 Y4, upper left
     - fed by the oscillator on ULC_GPLL0T_IN
   * - Edge clock sync and divider, left
     - X0 Y46
     - bank 7 serializers
   * - Edge clock sync, right
     - X0 Y46, through the edge clock bridge
     - the right side cannot take the upper-left PLL directly
   * - Edge clock divider, right
     - X126 Y46
     - bank 2 serializers
   * - ODDR71B serializers (20)
     - I/O logic of each LVDS pin
     - 7:1 gearing exists only in the I/O logic

Block RAMs sit in four fixed rows at Y22, Y46, Y70 and Y82, with 52 sites
each. The image uses 146 of the 208.

The image drives 13 primary clock nets from 13 of the 56 global buffers
(DCCA): the eight link clocks, the two pixel clocks, the register clock, and
the register reset and image reset. Each reset leaves its own synchronizer
through a DCCA, which nextpnr places with the other global buffers (both at
X67 Y0 in this run). This keeps the two reset nets, which reach across the
whole die, off the fabric routing. As one merged net on the fabric, they
stalled the router on seed 4 of release 1.1 (run record "Seed 4 at speed
grade 7: the image reset on the fabric").

Where the units sit
===================

.. include:: floorplan_tables.rst
   :start-after: .. units
   :end-before: .. line stores

Each display's selector, frame lock and formatter form one block in its own
quarter of the die: displays 0 and 1 on the left, upper and lower, displays
2 and 3 on the right, each on the side of its LVDS bank. The block reaches
from near that edge toward the middle, so its median lies tens of tiles from
its clock pair. The paths from the formatter's lane registers into the
serializers stay short all the same, as the table of routed delays in
External interface timing shows. The register domain fills the middle,
between the four displays whose configuration and status it carries. The
clock and reset unit is small and sits at the left edge, at Y40 to Y42 near
the edge clock cells at Y46, below the PLL.

A link path is the least tied to one place. Its I/O registers are on the
pins, but most of its logic is the deframer and the line-store writer, whose
16 block RAMs are read by the display. nextpnr therefore pulls the link's
logic from its bank toward its display, and the last column of the table
shows how far it moved. The paths from the I/O registers into the fabric
take this distance, and they are timed in the link clock like any other
path. In the release run of commit b4ecab1, seed 2, the worst link clock
was limited by a path from the deframer to the write enable of the line
store's record FIFO, not by the input side, and the release runs on commit
1103af5 showed the same kind of path on seed 1 at speed grade 7. In release
1.0 the pixel clocks were the tightest clocks of every seed, on a path inside
the display from the frame lock's move judgement to the selector's decision
for a line (run record "Release 1.0 on commit dd32ed2"). In release 1.1 that
judgement is formed a clock ahead and the selector decides a line a clock
after its DE rise, and on seed 2 at speed grade 7 the worst link path again
runs from the line store's frame checks into its record FIFO, while the worst
pixel path runs from the selector's admission flags into the frame lock's
move bounds (run record "Release 1.1").

Release 1.3 on seed 2 at speed grade 7 shows a similar picture. The worst
link clock is link 2 at 115.61 MHz, on a path of 8.65 ns (6.37 ns of it
routing) from the deframer's header sequence count through the line store's
line start into the write enable of its record FIFO. The worst pixel clock
is ``pix_clk[0]`` at 81.69 MHz, on a path of 12.24 ns (7.83 ns of routing)
inside display 1's frame lock, from its lag sample through the adders of the
lag filter into one of the filter's registers (run record "Release 1.3"). The link
path starts in the deframer, not at an I/O register.

Line stores
===========

The line stores of a display's two links go mostly to the block RAM row
next to that display. The upper displays 0 and 2 (links 0, 4, 2 and 6) share
row Y22, and the lower displays 1 and 3 (links 1, 5, 3 and 7) share row Y70.
Four links need 64 line-store RAMs and a row has 52 sites, so some stores of
the upper displays spill into row Y46 and some of the lower ones into row
Y82. Near the middle of a shared row the stores of the left and right
displays also mix.

.. include:: floorplan_tables.rst
   :start-after: .. line stores

Distances are Manhattan distances in tiles between a block RAM and the median
of the selector's cells. The read data leave each block RAM without an output
register, and their routes into the selector are timed in the pixel clock
with the rest of the display, so a far store costs pixel clock margin. The
last column gives the worst read route of each link. The write side runs from
the link logic to the same block RAMs and is timed in the link clock, so the
distance between a link's pins and its line stores costs link clock margin
only.

What nextpnr decides
====================

nextpnr places every fabric cell, every block RAM and the multipliers. The
flow passes no region constraint and no BEL attribute, and no cell other than
the I/O and clock cells in the table above is locked. nextpnr also chooses
the sites of the two reset buffers, while the RTL fixes that both resets run
on primary clock nets. The only placement that the flow changes itself is
the synchronizer join after placement (``flow/sync_placement.py``), which
moves the two flops of each synchronizer chain into one tile and binds the
short route between them. It moves only
single flops and leaves the units where nextpnr put them. The clock and reset
plan describes it. The placement picture and the tables above come from the
routed design after the join, in which both flops of every synchronizer
chain share one tile.

A new seed or new RTL can therefore move the units. The tables above are
regenerated from any routed seed with ``make floorplan SEED=n``, which writes
them next to the crossing check's results in the build folder, and
``make release`` writes those of the committed seed into this page. The checks
that hold on every seed are the timing of every clock, the crossing check and
the input-delay check, not the positions on this page.

Link regions
============

We tried to keep each link's own logic beside its pins with one placement
region per link, given to nextpnr before placement by
``flow/link_regions.py``. A rectangle covers the columns of the link's data,
loss-of-signal and lock pins (on the top edge halfway to the next link's
pins, on a side edge down to the first block RAM row below its last pin) and
grows inward until it holds the link's 17 block RAMs and twice its LUTs and
flops. Block RAM sets the depth everywhere, so the top rectangles reach row
Y46. The script stops nextpnr with an error if a link's pins cannot be read,
a unit matches no cell or a rectangle has fewer sites than its cells.

nextpnr 0.11.1 does not place the image with these regions. The heap
placer's spreading ignores regions and its legaliser then fails to find a
site ("Unable to find legal placement"), and with a widened box the
annealing refinement did not finish in 38 minutes, against about five
without regions. The static placer with regions stalled in the same
refinement. The regions are therefore not part of the flow, and the link
clocks rest on the placement that nextpnr chooses, with the link-path
changes of the run record "Link path alone at speed grade 7" (the figures of
the attempt are in the run record "Link regions at speed grade 7"). To try
them again, add ``--pre-place flow/link_regions.py`` to
the nextpnr command in ``flow/flow.mk``; ``scripts/placement_png.py
--regions`` draws the rectangles from the lines that the script prints.

.. figure:: ../runs/img/link-regions-seed2-base.png
   :alt: Placement of seed 2 at speed grade 7 without regions, rectangles drawn

   Seed 2 of release 1.0 at speed grade 7 without regions, with the eight
   rectangles drawn. The medians of links 1, 2 and 5 lie outside their own
   rectangles.
