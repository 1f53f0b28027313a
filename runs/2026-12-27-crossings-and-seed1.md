# Crossing check on the PLL lock and the divider resets, and the slow router of seed 1

We read the routed designs of two release runs again, 40396ba (seeds 1 and 2)
and 1103af5 (seeds 1 and 2), without placing or routing them again. Their SDF
was written by the nextpnr command of `make crossings`, run by hand in a
separate build folder, except for 1103af5 seed 2, whose release SDF was
used. Seed 1 of 1103af5 was then placed and routed four more times from that
run's synthesized netlist, with the nextpnr command of `make pnr` (heap
placer, speed grade 8, the committed LPF). Two of these runs added router
debug output, one used a copy of `flow/sync_placement.py` that does not lock
the chain routes, and one used router2. Nothing else was run, and CI was not
run as a whole. `tests/flow/crossings.sh` was run on its own.

## PLL lock

The PLL lock enters the start-up sequence through `u_lock_sync`, a `sync_bit`
in `clock_reset`. The check did see this crossing, but it filed it among the
input pins, because the pin kind took any input that had no launching flop.
The PLL lock is now a kind of its own (EHXPLLL LOCK into a `sync_bit`, on
the register clock), and the pin kind only takes paths that start at a pin.
The synchronizer join finds one chain more than the check (324 against 323).
That chain is `u_reg_domain.u_pll_sync`, a second `sync_bit` that the
register block puts on the lock after it has been synchronized. Both of its
flops run on the register clock, so it is not a crossing and the check is
right to leave it out.

    | PLL lock | 1 | 1 | 1.15 | 20.00 | one destination period | u_clock_reset.u_pll (clock cell) to reg_clk |
    | PLL lock | 1 | 0 | 0.32 | 2.00 | 0 | 19.29 | 1.9e+72 |

The worst path was 1.15 and 1.17 ns on seeds 1 and 2 of 1103af5 and 1.42 and
0.85 ns on those of 40396ba, against 20 ns.

## Report against the SDF

The check compares its worst path for each clock pair with the path that
nextpnr reports for that pair. It assigns a crossing into a CLKDIVF reset to
the pixel clock that the divider makes, and a crossing into an ECLKSYNCB stop
to the edge clock. nextpnr times both as endpoints without a clock, and it
reports them only in its worst path from the register clock to `<async>`. So
whenever the route into `u_div_r.RST` is longer than the longest route into
an ODDR71B reset plus its 0.10 ns setup, the check's `reg_clk -> pix_clk_r`
figure is longer than the report's. On 1103af5 seed 1 the two paths are
5.566 ns and 6.143 ns, and the report's `<async>` path is the divider reset
at exactly 5.566 ns:

    clk-to-q  0.395  u_clock_reset.serializer_hold_TRELLIS_FF_Q.Q
    routing   5.171  -> u_clock_reset.u_div_r.RST  (ser_rst[0])

None of the four designs shows the disagreement, because on each of them the
divider reset route is the shorter one. We raised that single route to
6.300 ns in a copy of the SDF of 1103af5 seed 1, and the check failed just as
the earlier run did. The design of that earlier run (5.974 ns against
6.196 ns) was not kept, so it could not be checked that its divider reset
route was 6.196 ns.

| SDF and report of 1103af5 seed 1 | Check before | Check after |
| --- | --- | --- |
| as routed | pass | pass |
| divider reset 6.300 ns, report's `<async>` path raised to match | `FAIL reg_clk -> pix_clk_r: report 6.143 ns, SDF 6.300 ns` | pass |
| divider reset 6.300 ns, report as routed | `FAIL reg_clk -> pix_clk_r: report 6.143 ns, SDF 6.300 ns` | `FAIL reg_clk -> clock cell: SDF 6.300 ns, report's worst path to <async> 5.566 ns` |

A crossing into a clock cell is now left out of the clock pairs. It must not
be longer than the report's worst path from its source clock to `<async>`,
which also covers the output pins. We also looked for the other differences
that the construction allows, and found none. All 246,091 interconnect and
213,890 cell arcs in the SDF of 1103af5 seed 1 have equal rise and fall
triples, and both sides take the maximum. Neither side adds clock network
delay. The setup figures agree, for example 0.10 ns on an ODDR71B reset and
0.287 ns on a slice reset.

The cases are cut again from 1103af5 seed 2, and they now carry the report's
cross-domain paths, so CI also runs the comparison. `chains_apart` is still
cut from the run without the join, and it now also fails because it has no
PLL lock.

    crossings: good passes
    crossings: chains_apart fails with 'from its second flop' as expected
    crossings: slow_resolution fails with 'to resolve, MTBF' as expected
    crossings: unlisted fails with 'unlisted crossing' as expected
    crossings: pll_lock_unlisted fails with 'unlisted input u_clock_reset.u_pll' as expected
    crossings: divider_reset_slow fails with 'reg_clk -> clock cell: SDF' as expected

`pll_lock_unlisted` runs the check with the PLL lock taken out of its lists.
`divider_reset_slow` sets the divider reset route to 6.0 ns, and the check
from before this change passed it.

## Seed 1 router time

We ran seed 1 again twice with router debug output, the second time keeping
its rip-up lines. Both runs routed exactly as the release run did (the same
arc counts in every batch of 1,000 and the same checksum, 0xad18f02f), in
1,777 s and 1,539 s against 2,067 s. In the first, the time goes into 20
batches that take over 10 s each, 1,273 s in all. In those batches 16,679 of
the 19,981 arcs routed belong to one net, `image_rst`, and they take 99.3% of
the nodes visited. That net is the image reset. It has 5,677 slice resets
and 40 LUT inputs, all on fabric routing, because nextpnr promoted only the
eleven clocks to the global network. An `image_rst` arc in those batches
visits 11,087 nodes on average, against 249 for an arc in the other
batches. Of those visits, 63% are for sinks in the upper left corner (X16 to
X31, Y0 to Y15), more than 100 tiles (Manhattan) from the net's driver at
X85/Y63. Seed 1 places 129 register-bank cells on this reset there, where
seed 2 has 66.

The rip-up lines of the second run show how a storm starts. The first one
begins right after a register-bank arc (`write_header`, sink X28/Y3) rips up
a length-6 wire at X31/Y8, and the arcs routed next are those of the reset.
Router1 queues again every arc that used a ripped wire, so a wire near the
root of the reset's tree sends thousands of arcs back. In the slow batches
the reset's arcs make 5,783 rip-ups of their own, 2,394 of them in that
corner, and the nets that they evict are queued again in turn.

| Seed 1 of 1103af5 | Router time | Batches over 10 s | Worst link, register, pixel l/r (MHz) | Crossing check |
| --- | --- | --- | --- | --- |
| release run | 2,067 s | 22 (1,558 s) | 126.6, 82.3, 85.3/91.7 | pass |
| same, with router debug | 1,777 s | 20 (1,273 s) | same routing | not run |
| join without its locked chain routes | 440 s | 0 | 124.0, 83.2, 82.3/93.5 | pass, longest chain route 0.73 ns |
| router2, with the join | 267 s, then 15 s of router1 | | 109.4, 66.2, 75.7/79.7 | pass |

Seeds 2 to 4 of 1103af5 routed in 390 to 467 s with one batch over 10 s at
most, and seed 1 of 40396ba in 332 s. We found nothing that ties the locked
chain routes to the storms. Only 5 locked wires lie in the corner, and every
seed has the same locks. Without them the same placement routed in 440 s,
but that is another trajectory of the same router and shows only that the
placement routes easily. The corner is not the most congested region either.
Over its first five iterations router2 found its worst overuse in the centre
(X48 to X55, Y48 to Y55), and it reached zero overuse in 52 iterations and
267 s, but it left every clock with less margin.

![Placement of seed 1 of 1103af5 by unit, the run whose routing the debug runs repeated](img/crossings-seed1-1103af5-units.png)

We made no change for the router time, because the cause lies in the RTL's
reset net and in the router, and not in the check or its cases. A change to
try is to put the image reset's slice resets on a global through a DCCA (11
of 56 are in use), or to split `image_rst` into copies per region of the die.
Neither was tried, and we did not check that nextpnr's global router reaches
slice resets.

## Not checked

The run whose check failed on `reg_clk -> pix_clk_r` was not available. The
b4ecab1 seed 1 that was still routing after 7,919 s was not run again.
Router2 was tried only on seed 1 at speed grade 8, and the static placer not
at all. The run without locked routes and the router2 run were not packed.
