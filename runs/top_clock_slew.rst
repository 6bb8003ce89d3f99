Clock path slew of the stand-in tops
====================================

The tops' constraints hold every pin on a clock path to 90 ps of slew
(``set_max_transition 90 -clock_path``). On the tops as built at
``d1f817c`` one pin at each grade was over it in every mode and corner: the
input of the tree builder's first buffer of ``rxa_clk``'s test controller
tree. Sign-off's electrical check passed both tops (13 of 13 items), so the
project's own check below stands for this limit.

The check
---------

``make top-clock-slew`` (``top1600-clock-slew``) runs
``scripts/top_clock_slew.tcl`` in each mode at SS, TT and FF: the top's final
netlist, sign-off's extracted wires of that corner, the top's constraints and
the block's timing model of that mode and corner. It walks each clock's
network from its ports through every buffer and inverter to the register
clock pins and the block's clock pins, reads the worst late edge at each pin,
and fails on any pin over the constraints' limit, which it reads from the
constraints. A netlist that the wires do not fit, a missing file, an unparsed
slew line or a cell other than a buffer or inverter with a clock input that
drives on is a failure of the check. A case held to 30 ps
(``LIMIT_PS=30``, functional mode at SS) must fail, and does on every layout
below. The check runs among the tops' own checks of ``make signoff``, and CI
runs it on the parasitics of its layout run
(``TOP_SIGNOFF_RUN=layout``).

Before: the tops of ``d1f817c``
-------------------------------

Rebuilt from a clone of ``d1f817c`` at 8 threads around the block layouts
rebuilt for these runs (final DEF MD5 d79ea286 and 4109e772, as released), with
sign-off's parasitics and electrical checks alone (``--only
parasitics,electrical``); the 1.45 GHz top's final DEF has MD5 36d6ecba.

.. table:: Worst clock path slew, before

   ======== ========================== =========================== ===========================
   scene    pin                        ``ccd_top``                 ``ccd_top_1600``
   ======== ========================== =========================== ===========================
   SS       ``clkbuf_0_rxa_clk_``      142.07 ps, 1 of 577 pins    141.02 ps, 1 of 597 pins
            ``u_tc_tree307/A``         over 90 ps                  over 90 ps
   TT       same pin                   137.58 ps                   136.57 ps
   FF       same pin                   136.66 ps                   135.62 ps
   ======== ========================== =========================== ===========================

Each mode gives the same figures, since the shift clock reaches the same
tree pins from the same ports. The other test controller trees' first
buffers had 49 to 71 ps at SS.

Cause
-----

Each neighbour's register tree is rooted in a ``BUFx12f_ASAP7_75t_L`` beside
its clock's port, and the tree builder puts the tree's first buffer amid the
registers. The test controller's registers stand in the south channel, so its
five trees' roots drive 136 to 258 um of wire (placement estimates) to the
first buffer: ``rxa_clk``'s from its port on the west edge at y = 147.47 um,
the longest. On placement estimates that tree came 14.0 ps early at SS and
14.8 ps late at FF against its target (13.2 and 15.7 ps on the 1.6 GHz top),
since the wire's delay does not scale from SS to FF as the delay buffers do.

The change
----------

The clock tree stage gives each root whose wire to its loads is longer than
100 um repeaters of the root's own cell, spaced evenly along the channels
(along the port's side of the block to the loads' level, then along the
loads' channel), legalized and then held in place: one on each of the five
test controller trees and two on ``rxa_clk``'s, six at each grade. The
delay buffers ahead of each root are fitted after them, as before.

.. table:: ``rxa_clk``'s test controller tree and the ``rxa_clk`` registers

   ================================== ================== ================== ================== ==================
   figure                             ``ccd_top``,       ``ccd_top``,       ``ccd_top_1600``,  ``ccd_top_1600``,
                                      before             after              before             after
   ================================== ================== ================== ================== ==================
   fit against the target, placement  -14.0 / +14.8      -3.0 / +5.9        -13.2 / +15.7      -7.4 / +5.1
   estimates, SS / FF (ps)
   ``rxa_clk`` register skew at SS,   8.7 ps             5.8 ps             16.4 ps            2.3 ps
   extracted wires, after the ECO
   worst clock path slew, SS          142.07 ps          47.43 ps           141.02 ps          42.98 ps
   ================================== ================== ================== ================== ==================

After
-----

The figures below are on the tops built from ``1b469a8``.

.. table:: Worst clock path slew, after

   ======== =============================== ===============================
   scene    ``ccd_top``                     ``ccd_top_1600``
   ======== =============================== ===============================
   SS       47.43 ps, 0 of 579 pins over    42.98 ps, 0 of 599 pins over
   TT       34.65 ps                        33.07 ps
   FF       28.67 ps                        29.76 ps
   ======== =============================== ===============================

The 1.45 GHz top's figures are on the parasitics of sign-off's run ``--only
parasitics,electrical`` on its final layout (DEF MD5 a09725ef), and the
1.6 GHz top's on those of CI's layout run of its final layout (``make
top1600-check-layout``, DEF MD5 ad521a3b); the layouts that the whole runs
below judged are the same files. Sign-off's electrical check passed 13 of 13
items on both, as it did before. The shift mode's figures equal the
functional mode's at each corner.

Own checks of the tops
----------------------

Run on the same parasitics as the table above, with the blocks' whole
sign-off runs made for these runs (``ccd_r13`` and ``ccd_r13_1600``, both
SIGNOFF PASS with 32 checks) for the block side.

.. table:: The tops' own checks after the change

   ========================= ================================== ==================================
   check                     ``ccd_top``                        ``ccd_top_1600``
   ========================= ================================== ==================================
   top constraint check      6 passed in each mode and corner;  the same
                             the added exception and the reset
                             bound refused
   flat timing               no failure; setup +32.31 ps, hold  no failure; setup +21.03 ps, hold
                             +15.22 ps at SS (functional); hold +12.50 ps at SS (functional); hold
                             with each pin 20 ps late in shift  with each pin 20 ps late in shift
                             down to +1.09 ps at FF             down to +3.45 ps at FF
   clock pins                dec/pkt skew +1.08 ps against      dec/pkt skew -0.07 ps against
                             13.1 ps allowed at SS; windows     5.9 ps allowed at FF; windows
                             within 10 ps (up to 8.72 ps lost); within 10 ps (up to 8.94 ps lost);
                             both planted cases refused         both planted cases refused
   clock slew                0 pins over 90 ps; worst 47.43 ps  0 pins over 90 ps; worst 42.98 ps
                             at SS; the 30 ps case fails        at SS; the 30 ps case fails
   hold report               no failure in any mode or corner   no failure in any mode or corner
   equivalence               equivalent, 861 points             equivalent, 861 points
   ========================= ================================== ==================================

Flat timing's thinnest figures, the shift hold at FF with one block pin
20 ps late, are +1.09 ps on the 1.45 GHz top (``dec_clk``'s pin late, from
``u_fea.slot_frame_q`` to ``u_align.event_frame_q`` inside the block) and
+3.45 ps on the 1.6 GHz top (``cfg_clk``'s pin late), against +2.43 and
+4.30 ps on release 1.6's layouts of the tops. Both still pass; what moved
the pins' arrivals by those 1.3 and 0.9 ps was not traced.

Excerpts
--------

The check on the 1.45 GHz top of ``d1f817c``, functional mode at SS:

::

   PASS  func SS dec_clk  worst slew  56.16 ps at clkbuf_0_dec_clk_u_tc_tree304/A
   PASS  func SS pkt_clk  worst slew  67.31 ps at clkbuf_0_pkt_clk_u_tc_tree305/A
   FAIL  func SS rxa_clk  worst slew 142.07 ps at clkbuf_0_rxa_clk_u_tc_tree307/A
   PASS  func SS rxb_clk  worst slew  71.42 ps at clkbuf_0_rxb_clk_u_tc_tree309/A
   PASS  func SS cfg_clk  worst slew  57.42 ps at clkbuf_0_cfg_clk_u_tc_tree311/A
   FAIL  clock slew, func mode at SS: 1 of 577 clock path pins over 90 ps; worst 142.07 ps at clkbuf_0_rxa_clk_u_tc_tree307/A

The same on the top built from ``1b469a8``:

::

   PASS  func SS dec_clk  worst slew  28.89 ps at u_ccd/dec_clk
   PASS  func SS pkt_clk  worst slew  43.23 ps at u_pp.skid_data_q[28]$_DFFE_PP_/CLK
   PASS  func SS rxa_clk  worst slew  45.83 ps at u_dem_a.frame_q[12]$_DFF_P_/CLK
   PASS  func SS rxb_clk  worst slew  47.43 ps at u_dem_b.u_reset.stage1_q$_DFF_P_/CLK
   PASS  func SS cfg_clk  worst slew  32.51 ps at u_rc.wdata_q[26]$_DFF_P_/CLK
   PASS  clock slew, func mode at SS: 0 of 579 clock path pins over 90 ps; worst 47.43 ps at u_dem_b.u_reset.stage1_q$_DFF_P_/CLK

Whole runs
----------

Each top ran whole on ``1b469a8`` in the working tree, without the release
bars as ``make signoff`` runs them while their drc tool rows stand, and
without ``--record``: ``ccd_top_1600`` from 05:33 to 07:24 and ``ccd_top``
from 05:51 to 07:43, side by side at ``-j 5`` each, after the blocks' whole
runs made first (``ccd_r13`` and ``ccd_r13_1600``, SIGNOFF PASS with 32
checks each, on the released block layouts, final DEF MD5 d79ea286 and
4109e772).

.. table:: The tops' whole runs with the tree repeaters

   ======================= ============================ ============================
   figure                  ``ccd_top``                  ``ccd_top_1600``
   ======================= ============================ ============================
   verdict                 SIGNOFF OPEN, 30 passed;     SIGNOFF OPEN, 30 passed;
                           only drc open, on its tool   only drc open, on its tool
                           row                          row
   record                  16 of 16 within 2% of        16 of 16
                           release 1.6's rows
   electrical              13 of 13                     13 of 13
   setup, SS               +256.7 ps (model)            +239.6 ps (model)
   hold, every corner      +9.9 ps (model)              +7.4 ps (model)
   clock slew at typical   34.7 ps                      33.1 ps
   (sign-off's figure)
   first word from E       2,011 to 2,012               2,013
   static drop, VDD        1.43%                        1.55%
   power, workload at TT   226.1 mW                     244.9 mW
   cells as placed         1,773                        1,882
   drc markers             1,571 M4.W.3, all within the 1,621 M4.W.3, all within the
                           SRAMs' M4 pin shapes         SRAMs' M4 pin shapes
   fault top_late_stage    caught                       caught
   ======================= ============================ ============================

``scripts/check_top_verdict.py`` passed on both reports, and the SRAM marker
check passed on both runs' markers (0 elsewhere) with its six cases. The drc
tool rows were tried again by these runs and stand. The 1.45 GHz top's drc
gave 1,571 markers, against 1,621 on release 1.6's layout of that top; the
pending row's text still quotes the first whole run's 1,621.
