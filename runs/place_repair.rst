Placement timing and its repair
===============================

The first placement of the full design (``place-1``) ran global placement,
scan stitching, port buffering, ``repair_design`` and detailed placement, and
timed the result at SS with the functional constraints: scan flops, clock
gates, 5% derates and 3% setup uncertainty, with ideal clocks.

Failing paths
-------------

dec_clk missed by 168.2 ps (TNS -1,561.8 ps over 25 ends). The other clocks
met. The two kinds of failing path were:

- Inside a lane, ``u_dec.g_group[6].u_group.g_lane[1].u_lane.sign_history_q[11]``
  to ``writeback_sign[0]``, 6 levels, 795 ps of arrival. The cells were the
  ones synthesis chose for an estimated wire: an ``INVxp67`` driving 8.3 fF
  (137 ps), an ``AO32x1`` driving 12 loads (172 ps, 237 ps of slew).
- ``u_comb.sum_q[50][3]`` to ``scan_out[0]`` (-158.7 ps). The chain that
  ended there had been ordered from south to north, so its last flop stood
  near the north edge, 120 um from the scan pins.

Diagnosis and fix
-----------------

Neither path is deep. The first lost its time to drive strength on placed
wires, which only sizing after placement can mend, so placement now runs
``repair_timing -setup`` after ``repair_design``. The second was the chain
order: each chain now runs north through the west half of its strip and
back south through the east half, so both ends lie near the south edge.

Before and after
----------------

=========  ==============  ==============  ==============  ==============
Run        dec_clk WNS     dec_clk TNS     pkt_clk WNS     hold WNS
=========  ==============  ==============  ==============  ==============
place-1    -168.2 ps       -1,561.8 ps     202.1 ps        not read
place-2    +18.0 ps        0               241.3 ps        +19.3 ps
place-3    +25.1 ps        0               242.5 ps        +21.5 ps
place-4    +27.8 ps        0               202.1 ps        +21.5 ps
place-5    +5.2 ps         0               225.6 ps        +20.1 ps
place-6    +2.2 ps         0               198.1 ps        +22.7 ps
=========  ==============  ==============  ==============  ==============

``place-3`` to ``place-6`` ran from a clean checkout of the commits named in
``runs.csv``. ``place-4`` was: die 272.052 x 123.660 um,
87,496 placed cells besides taps and SRAMs (15,473 um2, 63.7% of the core
with the SRAMs), SLVT 3.4% of the cells, global placement overflow 0.099.

The worst dec_clk paths of ``place-4`` are the lane write-back adders, for
example ``u_dec.g_group[1].u_group.g_lane[5].u_lane.pos_zero_q`` to
``app_out[0]``: 15 levels, two ``FAx1`` carries of 37 and 38 ps, 610 ps of
arrival against 638 ps required. Next is ``u_align.event_frame_q[0]`` to
``u_align.duplicate_q`` with 14 levels (+28.3 ps).

Region utilization of ``place-4``:

====================  ==========  ==========  ============
Region                Free um2    Cells um2   Utilization
====================  ==========  ==========  ============
Link channel W1       1,879       1,099       58.5%
Link channel W2       1,017       424         41.7%
South of links        1,767       921         52.1%
Rotator channel R     1,635       1,029       62.9%
South of planes       1,609       1,064       66.1%
Lanes                 18,470      10,916      59.1%
====================  ==========  ==========  ============

``place-5``, on the RTL of ``086972e``, has a die of 268.488 x 122.040 um
and 82,670 placed cells (14,930 um2). Its worst dec_clk path is new: the
record load chain's bypass into a lane's old addend,
``u_dec.u_load_chain.stage[4][39]`` to
``u_dec.g_group[2].u_group.g_lane[1].u_lane.old_addend_q[0]``, 11 levels and
621.5 ps of arrival (+5.2 ps). It decodes the position (``AND4x1``, 77 ps),
selects the minimum, subtracts the offset through two ``FAx1`` carries (44
and 52 ps) and forms the ones' complement addend. The lane write-back adder
follows at +17.5 ps with 16 levels.

``place-6``, on the RTL of ``4f7ed62`` (76,218 synthesized cells), has a die
of 267.894 x 121.770 um and 82,069 placed cells (14,862 um2). Its worst
dec_clk paths are the lane's Q sum, now a plain sum that synthesis built as
a ripple of ``FAx1`` carries: ``u_dec.g_group[7].u_group.g_lane[6].u_lane.old_carry_q``
to ``q_q[5]``, 11 levels, six carries of 47 to 57 ps and a sum output of
89 ps, 625.3 ps of arrival (+2.2 ps).

Not run: clock tree synthesis, routing and sign-off timing. These slacks
use ideal clocks and placement wire estimates, so the tree's skew and the
routed wires are still to come off them.
