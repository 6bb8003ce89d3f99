Closure after sign-off 3
========================

Sign-off 3 passed on the layout of ``3118615``, but its records showed a
clock net with a 286 ps edge, reset pins that the timing models could not
carry, a static drop that left the modem top 0.41% of the supply, a hold
repair three times larger than the routed layout needed, and DRC on a fifth
of the die. The runs below rebuilt the flow from synthesis on the frozen RTL
(``07fdfac``) for each of these. ``closure-1`` to ``closure-9`` are the rows of
``runs.csv``. The figures of the result are those of release 1.0
(``runs/release_1.0.rst``), whose layout is the one of ``closure-9``.

Clock edges
-----------

Sign-off's electrical report of sign-off 3 put the worst slew at SS on
``sram_branch0_trunk_buffer/A`` (286.2 ps against Liberty's 320 ps). The net is
the last link of that SRAM branch's delay chain. The chain's buffers stood
beside the dec_clk pin on the east edge, and the last one, a BUFx4, drove
about 250 um of wire to the trunk buffer of the front-end column in the west.
The own clock report, which now measures every tree pin, read 253.3 ps there
and 64 pins over 90 ps, all on SRAM branches.

The specification now limits clock edges to 90 ps (13% of the dec_clk
period) at every corner, and both constraint files set it with
``set_max_transition -clock_path``. Each SRAM branch runs from one shared
root buffer beside the clock pin through BUFx8 repeaters at most 60 um apart,
and its delay buffers stand just ahead of its trunk buffer. The first trial
(``closure-1``) put BUFx4 repeaters every 35 um, and the far columns came
150 ps after the registers. The shared root buffer came after ``closure-3``,
where eight branch root buffers on the dec_clk pin's net gave it an 88 ps
edge.

============================================  ===============  ===============
figure                                        sign-off 3       closure-9
============================================  ===============  ===============
worst clock-tree slew, SS (own report)        253.3 ps         65.8 ps
tree pins over 90 ps, six scenes              64               0
dec_clk insertion, SS                         375.4 ps         316.9 ps
dec_clk with pkt_clk skew, SS                 49.4 ps          50.8 ps
dec_clk with pkt_clk skew, FF                 55.2 ps          45.4 ps
============================================  ===============  ===============

With the root delay buffers aimed 5 ps under dec_clk's mean (``closure-3``),
pkt_clk's registers stood 25 ps ahead of dec_clk's after routing, and the
skew of the two reached 69.3 ps. The ECO now sizes pkt_clk's root buffers
until its registers' mean is within 3 ps of dec_clk's (``closure-8``: from
-13.0 ps to -2.7 ps).

Resets
------

The five reset pins had only a 600 ps ``set_max_delay`` and no input delay,
so check_setup counted their 17 first synchronizer stages as unconstrained
and the timing models had no arc for them. Each reset pin now has a port
budget against its own domain's clock and keeps its hold check. The first
trial kept the data crossings' 689 ps bound for the resets' paths into other
domains. Scan shift puts 0 ps of hold outside every input, and the ECO's
shift pass then padded ``dec_rst_n``'s wire to the link synchronizers with
nine buffers, which left 2.7 ps of setup under that bound (``closure-2``). The
resets' crossing bounds are now the slower clock's period.

The routed layout check reads the unread inputs that the sign-off
configuration allows from ``signoff/ccd.toml``. With the old constraints on
the layout of sign-off 3 it failed with 33 unconstrained endpoints, 16 of
them allowed, and with ``rxb_rst_n``'s input delay left out of the new
constraints it failed with its three synchronizers open. On ``closure-9`` it
passes with none.

Power grid
----------

``runs/ir_grid.rst`` has the drop map and the grid. Sign-off's drop fell from
2.59% (VDD) and 2.51% (VSS) to 1.13% and 1.11% at the same workload, so the
modem top keeps 1.87% of the 3% budget.

Routing
-------

Three runs (``closure-4`` to ``closure-6``) stopped on one gcell edge of M2
one track over its adjusted capacity, under the south corner of the check
memories, where lane flops crowd. The router reported free tracks there.
Fifty more rounds of global routing did not clear it, nor did an adjustment
of 0.2. At 0.15 on M2 it routed with no overflow and no marker.

Hold
----

The tree stage no longer repairs hold. The routing stage repairs to the
limit on global routes, and the ECO pads on extracted wires to 8 ps at
register ends and 13 ps at SRAM inputs, as the specification derives. The
first margins tried, 5 and 10 ps (``closure-7``), left sign-off's shift-mode
hold at -0.24 ps on one cfg-to-dec crossing, 4.5 ps under the ECO's own
figure.

============================================  ===============  ===============
figure                                        sign-off 3       closure-9
============================================  ===============  ===============
hold buffers                                  8,738            3,730
hold buffer area                              685.2 um2        298.4 um2
share of cell area                            4.22%            1.90%
cells besides fill, taps and SRAMs            94,417           88,376
cell area                                     16,244 um2       15,692 um2
============================================  ===============  ===============

Setup
-----

The changed reset constraints gave synthesis a different netlist, and the
worst path moved to ``u_align``'s frame comparison (``event_frame_q`` to
``duplicate_q``). Sign-off read setup 5.5 ps worse than the ECO on
``closure-7`` (8.5 against 14.0 ps), so the ECO now repairs setup below
15 ps. On ``closure-9`` the flow read +17.8 ps and a whole run of sign-off
+24.5 ps, against +73.2 ps in sign-off 3.

Sign-off on the trials
----------------------

The whole run on ``closure-7`` stopped in its netlist checks: the tree stage
had named each repeater's output net like the repeater, and the netlist
reader refused a net and a cell of one name. The nets are now named apart.
The same run failed ``parasitics`` on those 35 nets and ``slack`` on the
shift-mode hold above, and passed ``electrical`` with the new clock limit.
