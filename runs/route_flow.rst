Clock trees, routing and ECO
============================

The flow from placement to the final layout is ``make final``: ``cts``,
``route``, ``eco`` and ``gds``. The last runs (``cts-1``, ``route-3`` and
``eco-1`` in ``runs.csv``) took the RTL of ``34ce269`` through the flow of
``91c6ffe``. Each stage took one to three minutes on eight threads.

Clock trees
-----------

Each clock pin has its own tree of LVT buffers. The SRAM clock pins are taken
off before the tree builder runs. Afterwards each SRAM column gets a branch of
its own from its clock pin: a buffer at each SRAM clock pin, which loads 25 fF,
a trunk buffer and a delay chain. The chain is lengthened until the pins come
25 ps ahead of the registers' mean, which gives the SRAM inputs room for their
50 ps of hold. The smaller trees are then delayed at their roots to the
insertion delay of dec_clk, and the chains are trimmed again.

The estimates of the tree stage took the long SRAM feeds for up to 98 ps slower
than the router made them, so the functional ECO passes measure each branch on
extracted wires and add or remove chain buffers. On the final layout, with
extracted wires (SRAM columns as offsets from the registers' mean):

========  ======  =========  ==============  ========  ==============
Clock     Corner  Registers  Latency (ps)    Skew      SRAM offset
========  ======  =========  ==============  ========  ==============
dec_clk   SS      24,188     213 to 271      58.0 ps   -35.8 to -5.2
dec_clk   FF                 112 to 153      40.3 ps   -27.5 to -11.7
pkt_clk   SS      215        262 to 274      11.2 ps   +4.4
pkt_clk   FF                 145 to 156      11.2 ps   -8.5
rxa_clk   SS      545        238 to 281      43.1 ps   +12.7 to +13.3
rxa_clk   FF                 130 to 152      21.3 ps   +2.4 to +2.7
rxb_clk   SS      545        218 to 273      54.2 ps   -18.8 to -18.2
rxb_clk   FF                 119 to 151      31.6 ps   -14.0 to -13.7
cfg_clk   SS      110        258 to 273      14.4 ps
cfg_clk   FF                 141 to 150      8.1 ps
========  ======  =========  ==============  ========  ==============

The mean insertion delays at SS are 249 ps (dec_clk) to 271 ps (cfg_clk).
dec_clk and pkt_clk together span 213 to 274 ps, 61 ps, one over the 60 ps
that they may share. The latencies are midway between early and late, so the
5% derates are not counted as skew. The clock gates were not cloned, and the
worst gating check still loses about 190 ps of dec_clk to the gated branch.

Routing
-------

The first routed layout (``route-1``) left 1,571 router markers: 680 V6 cut
spacing markers where the SRAM grid laid a second via array over the core
grid's M6 to M7 vias above every SRAM, about 820 M4 markers and two shorts at
the east pins of the A3/A4 column, and M1 to M4 spacing where columns stood
10 nm apart and stacked 64x64 SRAMs 32 nm apart. Sign-off's routing check
confirmed the pin markers and the short. With the SRAM grid's M6 to M7
connection dropped, columns two sites apart and stacked SRAMs either abutting
or 0.2 um apart, the router left none (``route-2``, ``route-3``).

Global routing overflowed on M6 over the SRAM columns, the only horizontal
layer there, and on M3 in the channel between the plane columns. M6 now keeps
its full capacity and M3 loses 15% instead of 25%, which left no overflow.

ECO
---

On extracted wires the routed layout met setup (77.5 ps at SS) but missed hold
by 46.1 ps at SS and 42.3 ps at FF in the functional mode and by 76.6 ps in the
shift mode: scan inputs into SI pins, SRAM inputs and the AXI outputs, whose
outside needs 100 ps of hold. The repair of the tree stage times its own wire
estimates and did not see these. The ECO reads the constraints after
extraction, as sign-off does, pads each miss with BUFx2 delay buffers at its
end (at an output port, ahead of its buffer), and reroutes incrementally. It
runs with the functional, the shift and the functional constraints again, and
added 2,106 buffers in all.

================  =========  =========  =========  =========
Mode              Setup SS   Setup FF   Hold SS    Hold FF
================  =========  =========  =========  =========
func, route-3     +77.5 ps   +332.0 ps  -46.1 ps   -42.3 ps
shift, route-3    +4,190 ps  +4,460 ps  -76.6 ps   -39.0 ps
func, eco-1       +77.5 ps   +332.0 ps  +6.7 ps    +3.0 ps
shift, eco-1      +4,191 ps  +4,460 ps  +6.7 ps    +3.0 ps
================  =========  =========  =========  =========

The final layout has 95,142 cells besides fill and taps (16,297 um2), of which
about 6,400 are hold buffers of the tree stage and 2,106 of the ECO. It has no
router marker and no global route overflow. Sign-off's placement, grid,
macros, routing, drc and lvs checks passed on the layout of ``e7ae1d9`` with
the two-pass ECO; the whole sign-off was not run.

Checks
------

``make check-route`` (``scripts/check_route.tcl``) reads the final database in
one session for each mode. On the final layout it passed every item but the
functional mode's 33 unconstrained endpoints, which ``signoff/pending`` lists.
On the first routed layout it failed 15 router items, one for each rule and
layer, and then stopped at extraction, which refuses the layout's two shorts,
with exit code 1. A missing database failed with ``FAIL  input``.

``make equiv`` proved the RTL equal to the synthesized netlist with the
synthesis stages as hints, and that netlist equal to the final one register by
register, each in seconds. Without the hints the first job had no answer after
17 minutes.
