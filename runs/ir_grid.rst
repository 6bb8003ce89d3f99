Power grid for the block's IR drop
==================================

Sign-off 3 read a static drop of 2.59% on VDD (18.2 mV at
``u_dec.g_plane[1].u_ram.u_macro``) and 2.51% on VSS, fed at the M7 supply
pins, on the sustained workload (225.6 mW at TT) with 3 mW added to each SRAM.
Against the specification's 3% that left the modem top 0.41%. The grid was
redesigned so that the block's own drop is at most 2.0% on each rail. It now
reads 1.13% on VDD and 1.11% on VSS.

Drop maps of sign-off 3
-----------------------

Every point above 13.0 mV on either rail was an SRAM, and the seven APP planes
were the worst of them. Each plane draws 10.9 mW (7.9 mW of its own and the
3 mW budget), about 15.6 mA, against 8.0 mW for a front-end bank.

.. table:: Worst drop by group, sign-off 3 (mV)

   ===================================  =========  =========
   group                                VDD        VSS
   ===================================  =========  =========
   APP planes P0 to P6                  14.1-18.2  13.5-17.6
   check memories C0, C1                8.7-9.4    8.2-9.1
   front-end banks A0-A4, B0-B4         5.7-9.5    6.1-9.5
   output buffer O                      9.1        8.9
   cells (channel R, beside P4)         12.8       13.0
   ===================================  =========  =========

The current maps show where P1's current lost its voltage. It left the M4
rails through V4 into the SRAM grid's M5 straps and climbed through only 15
V5 connections of two cuts each, up to 1.5 mA on one of them, which is about
9 mV across a single via. The P0 to P2 column (69.3 to 77.7 um) had no M7
strap above it, since the pins at the 10.8 um pitch stood at 68.5 and 79.3 um,
so the current then ran along the 0.288 um M6 straps to reach them.

The SRAM grid also left metal unjoined. Its 1.08 um halo overlapped the grid
of the abutting column, and each SRAM of such a pair lost the strap along the
shared edge. The planes of P0 and P1 had no strap over the west 3 um of
their 8.36 um. The straps were also cut back to the first and last M6
crossing, so the outermost rails had no V4 at all, 28 VDD rails on 17 SRAMs
and 31 VSS rails on 19.

The cells with the largest drop stood at the row ends in channel R. The rows
there end at 98.2 um, 4.8 um past the last M5 strap, and that length of 18 nm
M2 rail dropped more than the grid above it.

Analysis of trial grids
-----------------------

Each trial rebuilt the grid on the database of sign-off 3 (or on a later clock
tree database) and ran ``analyze_power_grid`` with sign-off 3's instance
powers, the 3 mW for each SRAM, the kit's resistances and the M7 pins as
sources. A trial takes seconds. On the old grid it read 4.92% (VDD) and 5.53%
(VSS) where sign-off read 2.59% and 2.51%. The cells agreed (13.0 against
12.8 mV). The SRAMs did not, because the router's analysis joins unjoined rail
metal through the macro, which sign-off does not count. On the output buffer,
whose rails were all joined, it read 8.2 mV where sign-off read 9.1. With every
rail joined, the two agree within 16% (section Runs), so the trials below
aimed at 12 mV or less.

.. table:: Trials on the placement of sign-off 3 (worst drop, mV)

   ===================================================  ===========  ===========  ==============
   grid                                                 VDD          VSS          worst at
   ===================================================  ===========  ===========  ==============
   old grid                                             34.4         38.7         P6, P0
   SRAM grid without halo                               15.9         19.1         P1
   and SRAM straps 0.216 um wide                        13.2         14.2         cells, P1
   and M7 at a 5.4 um pitch                             11.7         12.4         cells
   SRAM straps 0.216 um at 1.08 um, core M5 at 2.7 um   9.9          10.8         P1
   final grid                                           8.5          9.5          cells, P4
   ===================================================  ===========  ===========  ==============

The route stage stops on any global route overflow, and the trials showed that
this floorplan is at the edge of it. The flow's own global route with repair,
run on one clock tree database, overflowed by 2 gcell edges with the old grid
and by 1 with M7 at 5.4 um. The spots were always around the P6/C0/C1 column,
at the south-east corner of C1 where its pins start, along its pin edge and
above P6. Two full runs stopped there (table below). The overflowing gcells
held either an M7 strap over the pin edge or the core M5 straps at C1's
corner, so the final grid keeps M7 off every pin edge and takes a core M5
offset whose neighbours (4.5, 4.8 and 5.1 um) all routed without overflow.

Grid before and after
---------------------

.. table:: Power grid

   ===========================  ==============================  ==============================
   part                         before                          after
   ===========================  ==============================  ==============================
   M1, M2 rails                 follow-pins                     unchanged
   core M5 straps               0.12 um, 5.4 um pitch,          0.12 um, 5.4 um pitch,
                                offset 0.3 um                   offset 4.8 um
   M6 straps                    0.288 um, 5.4 um pitch          unchanged
   M7 straps (supply pins)      0.544 um, 10.8 um pitch,        0.544 um, 5.696 um pitch,
                                25 of each net                  46 of each net
   V6 arrays                    3 x 2 cuts, 0.34 x 0.08 um      unchanged
   SRAM grid halo               1.08 um                         none
   SRAM M5 straps               0.12 um, 2.16 um pitch          0.216 um, 2.16 um pitch
   V5 cuts at an SRAM crossing  2                               4
   unjoined SRAM rails          28 VDD, 31 VSS                  none
   ===========================  ==============================  ==============================

The M7 pitch and offset put a VDD and VSS pair over every SRAM column and keep
each pair at least 1.24 um from the pin edge of every column.

Runs
----

All runs built synthesis to the final layout with ``make final`` in a build
folder of their own, on the working tree of ``00e2216``. Changes to the
clock tree, ECO and constraint files were in progress in that tree, so
the timing below differs from sign-off 3's for reasons besides the grid.

.. table:: Runs of the flow

   ======  ====================================================  ========  ========  ========  ==========
   run     grid                                                  overflow  router    setup SS  hold SS/FF
   ======  ====================================================  ========  ========  ========  ==========
   ir-1    no halo, SRAM 0.216 at 1.08 um, core M5 at 2.7 um     2 edges   not run   not run   not run
   ir-2    no halo, SRAM 0.216 at 2.16 um, M7 at 5.4 um          2 edges   not run   not run   not run
   ir-3    final                                                 0         0         +13.5 ps  +9.6/+4.8
   ir-4    final, tree stage rebuilt                             0         0         +17.8 ps  +15.4/+7.3
   ======  ====================================================  ========  ========  ========  ==========

Setup and hold are the ECO's last figures, on extracted wires. Sign-off's
power and IR checks on ``ir-3`` stopped with an error, because its netlist had
a net and a buffer both named ``sram_branch0_repeater1`` from the tree stage,
which commit ``c8cfbc9`` renames. ``ir-4`` rebuilt the layout from the
tree stage with that change.
Sign-off on ``ir-4``, with ``--only power,ir``:

::

   PASS  power        7 of 7 items passed, 665 s
   PASS  ir           2 of 2 items passed, 934 s
           note: static, with ideal supplies: VDD over its 46 pin shapes on M7; VSS over its 46 pin shapes on M7
   figures: power_mw=225.01

.. table:: Static drop at the workload's power, ideal supplies at the M7 pins

   ==========  ===============================  ==============================
   rail        sign-off 3 (old grid)            ir-4 (new grid)
   ==========  ===============================  ==============================
   VDD         2.59%, 18.2 mV at P1             1.13%, 7.92 mV at P4
   VSS         2.51%, 17.6 mV at P0             1.11%, 7.79 mV at P1
   cells       12.8 mV (VDD), 13.0 mV (VSS)     6.8 mV (VDD), 6.3 mV (VSS)
   power       225.6 mW                         225.0 mW
   ==========  ===============================  ==============================

On ``ir-4`` the router's analysis read 7.55 mV (VDD) and 9.06 mV (VSS), both
at P4, with sign-off's powers of that run. P1 now takes its current up
through 20 V5 connections of four cuts, at most 1.4 mA each, into the M7 pair
above it.

Timing
------

The grid takes more of M3 and M5 and less of M7. On the same clock tree
database the global route's demand rose by 2.3% on M3 and 4.7% on M5 and fell
by 13% on M7. Routing that database with each grid gave the setup slacks
below, at SS after extraction. Every worst path ran between registers of
``u_align``.

=====================================  ==========
grid                                   setup SS
=====================================  ==========
old                                    +27.3 ps
final (core M5 offset 4.8 um)          +13.5 ps
core M5 offset 4.5 um                  +17.8 ps
core M5 offset 5.1 um                  +20.0 ps
=====================================  ==========

The grid costs 7 to 14 ps of the 689.7 ps period at the route stage.

Not run
-------

Only sign-off's power and IR checks ran on the new layout. Its slack, routing,
DRC, LVS and record checks, and the own checks, were not run on it. The drop
of the modem top's own grid down to the M7 pins is not part of these figures,
and the integration notes and README still give the old pitch, pin count and
drop.
