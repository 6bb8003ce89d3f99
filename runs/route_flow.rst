Clock trees, routing and ECO
============================

The flow from placement to the final layout is ``make final``: ``cts``,
``route``, ``eco`` and ``gds``. The last runs (``cts-1``, ``route-3`` and
``eco-1`` in ``runs.csv``) took the RTL of ``34ce269`` through the flow of
``91c6ffe``, and ``eco-2`` reran the ECO on the same routed layout. Each stage
took one to three minutes on eight threads.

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

The ECO reads the routed layout, extracts it, reads the constraints after
extraction, as sign-off does, and hands the extracted wires to the timer. It
then repairs slew on the scan enable tree, pads each hold miss with BUFx2 delay
buffers at its end (at an output port, ahead of its buffer), and reroutes
incrementally. It runs with the functional, the shift and the functional
constraints again.

Both modes hold scan_en constant, so the timer carries no slew down the scan
enable tree, although sign-off checks it against the slow corner's limit of
320 ps. The ECO lifts the case for its slew repair (with a 10% margin) and sets
it again afterwards. Hold ends aim 10 ps past the limit, and SRAM inputs 20 ps,
since sign-off times the SRAMs' typical view at every corner and read those
pins about 10 ps worse than the flow. Sign-off's typical corner is not loaded
in the flow. Its misses lay on the same ends as the fast corner's, 10 ps
smaller, and went with them.

In ``eco-1`` the extraction did not reach the timer, and every slack of the
ECO was taken on bare pins. That ECO read the routed layout as missing hold by
46.1 ps and added 2,106 buffers, and sign-off then still found hold misses at
the SRAM inputs and at the first stage of the full-flag synchroniser, and 102
pins on the scan enable tree over the slew limit. The figures below are the
flow's own, as each pass reported them.

================  =========  =========  =========  =========
Mode              Setup SS   Setup FF   Hold SS    Hold FF
================  =========  =========  =========  =========
func, route-3     +67.7 ps   +324.4 ps  -17.5 ps   -21.7 ps
shift, route-3    +4,137 ps  +4,421 ps  -68.7 ps   -42.7 ps
func, eco-2       +67.9 ps   +324.5 ps  +18.5 ps   +10.0 ps
shift, eco-2      +4,137 ps  +4,421 ps  +16.5 ps   +10.0 ps
================  =========  =========  =========  =========

The routing stage's own report had the same fault: the hold slack of
``route-3`` in ``runs.csv`` (-46.1 ps) was read on bare pins. The stage now
hands the SPEF to the timer and reads -2.7 ps (SS) and -7.3 ps (FF) on the
same routed layout, with the constraints read before extraction. The ECO reads
them after extraction and so finds the larger misses in the table below.

The shift row of ``route-3`` was read after the first functional pass. The
slew repair resized three cells and added three buffers on the scan enable
tree, and the three passes added 1,398 hold buffers. Sign-off's slack,
electrical and routing checks on the two final layouts:

==============================  ============  ============
Check                           eco-1         eco-2
==============================  ============  ============
Setup, func SS                  +28.4 ps      +73.2 ps
Hold, func FF                   -9.5 ps       +8.4 ps
Hold, shift TT                  -7.3 ps       +14.8 ps
Hold, shift FF                  -17.4 ps      +7.0 ps
Worst slew at SS                354.2 ps      299.9 ps
Pins over the slew limit        102           0
slack                           FAIL (3)      PASS
electrical                      FAIL (2)      PASS
routing                         PASS          PASS
==============================  ============  ============

The final layout has 94,434 cells besides fill, taps and SRAMs (16,245 um2),
of which about 6,400 are hold buffers of the tree stage and 1,398 of the ECO.
It has no router marker and no global route overflow. Only sign-off's slack,
electrical and routing checks were run on it. The whole sign-off last ran on
the layout of ``eco-1``.

Clock balance on extracted wires (eco-3)
----------------------------------------

The clock report of ``eco-2`` failed 14 of its 36 rows: dec_clk's registers
spread from 342.3 to 388.0 ps at SS (late arrivals with the 5% derate) and
its SRAM pins from 318.5 to 343.5 ps, a skew of 69.5 ps and an insertion
delay 8 ps over 380, and one rxb_clk branch had lost its only delay buffer
and come 60 ps early. Reading the arrivals by clock gate showed the cause:
the registers behind the lane array's gate (2,366 of them, 371 to 388 ps) and
behind the fifo gates of lane group 6 (374 to 383 ps) stood up to 20 ps after
the rest. Between the tree stage's estimate and the extracted layout, the
ungated registers came 18 ps earlier and the lane array's 3 ps later. Each
gate is an ICGx1, which with a 38 ps input edge took 48 ps.

The functional passes of the ECO now balance the trees on the extracted
wires before hold is padded. Each gate whose registers stand more than 5 ps
from their clock's mean tries ICGx1 and ICGx2 in the RVT, LVT and SLVT
flavours and keeps the one that brings them nearest (the lane array's went
from +14.9 to -1.6 ps with ICGx2 LVT). 26 gates were resized in the first
pass and 13 in the third. Each SRAM branch that stands more than 20 ps early
then gains BUFx4 delay buffers, and any other more than 5 ps off takes the
size and flavour of trunk and delay buffer that fits best, losing a delay
buffer only if still 20 ps late. A delay buffer is taken out by moving its
loads to its input net, since ``remove_buffers`` had reported removals on two
branches that did not happen. On the final layout (``eco-3``), from the clock
report:

========  =========  ============  =========  ============  ============
Clock     Sinks      Registers     Skew       SRAM pins     Insertion
========  =========  ============  =========  ============  ============
dec_clk   24,198     342 to 375    49.4 ps    326 to 335    375.4 ps
pkt_clk   215        354 to 361    31.5 ps    330           361.2 ps
rxa_clk   550        345 to 360    34.1 ps    326 to 329    359.9 ps
rxb_clk   550        323 to 349    39.0 ps    310 to 311    348.6 ps
cfg_clk   110        335 to 338    2.8 ps     none          337.7 ps
========  =========  ============  =========  ============  ============

Figures are at SS in the functional mode, in ps, late arrivals with the
derate; all 36 rows of the report (both modes, SS, TT and FF) pass. The three
passes added 1,381 hold buffers (686, 645 and 50), and the flow read setup
+67.7 ps and hold +18.5 ps (SS) and +8.2 ps (FF) on the result. The final
layout has 94,417 cells besides fill, taps and SRAMs (16,244 um2).

Checks
------

``make check-route`` (``scripts/check_route.tcl``) reads the final database in
one session for each mode. On the final layout it passed every item but the
functional mode's 33 unconstrained endpoints, which ``signoff/pending`` lists.
Up to commit ``aee4aea`` it extracted the layout without handing the
parasitics to the timer, so it timed bare pins: on the layout of ``eco-2`` it
read hold at -45.8 ps (func SS) and -61.1 ps (shift SS), which failed CI,
while the extracted layout held +18.5 and +16.5 ps. It now writes the SPEF and
reads it at each corner; without the SPEF path it fails with ``FAIL  input``.
On the first routed layout it failed 15 router items, one for each rule and
layer, and then stopped at extraction, which refuses the layout's two shorts,
with exit code 1. A missing database failed with ``FAIL  input``.

``make equiv`` proved the RTL equal to the synthesized netlist with the
synthesis stages as hints, and that netlist equal to the final one register by
register, each in seconds. Without the hints the first job had no answer after
17 minutes.
