# Seed 4 at speed grade 7: the image reset on the fabric

In the release run of commit 85be6ad, nextpnr's router (router1) on seed 4 at
speed grade 7 still had about 44,000 arcs to route after 4,780 s and was
stopped. The other seeds took 513 to 2,694 s. We traced the stall and moved
the register reset and the image reset onto primary clock nets, after which
all four seeds route in 368 to 406 s.

## Trace

The router's own table shows the stall. Up to iteration 220,000 it routes
about a thousand arcs a second. From there every batch of 1,000 iterations
takes 40 to 400 s and the remaining arcs stay near 44,000:

    Info:     220000 |    39374     173723 |  173   783 |     47099|       1.91     334.15|
    Info:     230000 |    42279     180466 |  507   493 |     44081|      37.76     431.56|
    Info:     250000 |    52799     189946 |  512   488 |     44690|      69.05    2950.43|

We placed seed 4 again from the release's own synthesis (same placer, same
seed, same placement) and ran router1 with `--debug-router`, which names
the net of every arc that it routes. Of the 12,031 arcs routed after
iteration 215,000, 11,304 belong to one net, `image_rst`, with 5,706 arcs.
The next nets are display_rst[0] (90 arcs) and link_rst[1] (44). Yosys
merges the register reset and the image reset into this one net, because both
are the same synchronizer of reset_n on the register clock. Its driver sits at
X82/Y76 and its slices reach across the die (for example X45/Y26), so each
arc is a route of some 5 ns through the congested middle, which the router
rips up and routes again about twice in those 12,000 iterations.

A RUDY estimate of the placed design names the same net as the largest
(bounding box 197 tiles, 5,707 pins) but gives it under 1% of the demand of
the hottest tiles, so the stall comes from the router's handling of one huge
net, not from a region that is full. router2 routed the same placement in
219 s, but its pixel clock reached only 64.88 MHz against 65, so we did not
take a router change.

## Fix

Each reset keeps its own synchronizer and drives a DCCA after it (rtl/clock_reset.sv,
rtl/vashon_top.sv), so nextpnr routes it on a primary clock net. Assertion
stays asynchronous, release stays on the same register-clock edge, and the
order of the reset sequence does not change, because the buffer adds no
register. nextpnr times the release path up to the buffer and gives the
primary net no delay, as it does for every clock. The worst such path is 5.15 ns
against the register clock's 20 ns. The crossing check treats a DCCA that a
flop drives as a buffer on a data path. The two synchronizers are no longer
merged, so the image now has 13 primary clock nets and the crossing check
finds 8 more synchronizer chains (link_stats word_sync_cell, once shared
with the image-reset copy), 4,196 crossings in all.

The check was seen to fail on two bad inputs made from the routed seed 2:
with 20 ns on the route into the register reset's buffer it fails four
crossings into the display register-reset synchronizers ("20.46 ns, bound
15.38 ns"), and without the buffer rule it fails on unlisted inputs
from the buffer ("unlisted input u_clock_reset.u_reg_reset_buffer"). A
DCCA that a flop outside a reset synchronizer drives would be a divided
clock, which the check does not model, so it stops on one. This was seen on
a copy of the design whose synchronizer flop was attributed to vashon_top
("primary clock buffer u_clock_reset.u_reg_reset_buffer is fed by flop
image_rst_sync_TRELLIS_FF_Q, not by a reset synchronizer").

## Result

Place and route of the RTL of commit 8b5efa8 (the same but for one comment),
four seeds side by side with other simulations on the machine:

| Seed | router1 time, 85be6ad | router1 time, with the change | worst link clock | pixel clocks | register clock |
| --- | --- | --- | --- | --- | --- |
| 1 | 1,565 s | 399 s | 116.82 MHz | 76.18, 74.41 | 69.63 |
| 2 | 513 s | 406 s | 111.62 MHz | 77.64, 83.30 | 69.99 |
| 3 | 2,694 s | 368 s | 116.41 MHz | 76.85, 79.05 | 66.98 |
| 4 | stopped after 4,780 s | 380 s | 117.86 MHz | 72.82, 80.28 | 65.31 |

![Placement of seed 4 at speed grade 7 with the change, one colour per unit](img/seed4-routing-seed4-units.png)

Every seed passes every clock with setup and hold (check_pnr 6 of 6) and
the 160 input delays. The crossing check passes on seed 2. The sizes are
48,003 LUT4 and 30,723 FF after packing on seed 2. The same synthesis at
speed grade 8, four seeds side by side, routed in 418, 458, 425 and 421 s
and passed every clock, the worst link clock at 140.86, 142.65, 132.82 and
132.91 MHz, the pixel clocks at 86.66 to 89.84 and 90.03 to 92.85 MHz and
the register clock at 72.01 to 76.93 MHz. The release figures come from the
release run.

Not done: the register domain's gathering of the eight links (worst register
clock path from the bus read into the link counters) was left as it is,
because the trace did not point at it and the register clock keeps 5.7 ns
of slack on seed 2.
