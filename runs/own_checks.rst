Own checks beside sign-off
==========================

These checks hold ``ccd`` to targets that sign-off does not measure, and
``make signoff`` runs them after the whole sign-off run, together with the
floorplan check, the routed layout check and the equivalence run. Each
prints what it checks, and exits non-zero on a miss, a missing input, an
unreadable report or a time-out (20 minutes).

==================  =========================================================  =================================
Make target         What it measures                                           Limit
==================  =========================================================  =================================
``check-cells``     SLVT cells as a share of the standard cells in the DEF     at most 32%
``hold-report``     hold buffers as a share of cell area, by path class and    under 7%
                    corner, in both modes at SS, TT and FF
``clock-report``    insertion delay and skew of each clock domain and of       380 ps, 60 ps
                    dec_clk with pkt_clk, SRAM clock pins included, in both
                    modes at SS, TT and FF
``clock-report``    slew at every pin of every clock tree (buffers, clock      the constraints' clock-path
                    gates, register and SRAM clock pins), in both modes at     limit, 90 ps
                    SS, TT and FF
``scan-sim``        a 256-bit pattern through each of the 16 chains of the     length as stitched, pattern
                    netlist written from the layout, scan_en high, all five    intact
                    clocks at 100 MHz in phase
``reset-sim``       m_axis_tvalid, m_axis_tlast and cfg_ack after the five     never unknown
                    resets at their minimum lengths, on the RTL and the
                    netlist, in four states
==================  =========================================================  =================================

The targets read ``LAYOUT_DB`` and ``LAYOUT_DEF``, by default the final
layout under ``build/final``. The two reports time the layout in the router's
timing engine on extracted wires once the layout is routed. The clock report
has one scene for each mode and corner in one session. The hold report times
each mode and corner in a session of its own, with the wires read before the
constraints as sign-off reads them, and ``scripts/hold_summary.py`` joins the
six. The SRAMs' single typical view serves all three corners.

Hold buffers are found by the names that hold repair gives them
(``hold`` and a number). Buffers in series form a chain, and each chain is
classed by the worst hold path through it over all six scenes: ports, scan
shift (the path ends on SI), front-end write ports, SRAM inputs, dec/pkt 2:1,
shift-mode crossings (start and end on different clock pins) or within one
domain. For each corner the report also gives the area of the chains whose
path would miss hold there without them, estimated as the slack less the
chain's delay on the path. It ends with each scene's worst hold slack over
every path beside sign-off's, where ``build/signoff/full/report.json`` was
made from the same DEF.

Clock arrivals are the late rising arrivals at register and SRAM clock pins,
with the constraints' 5% derate, so insertion and skew are about 5% above those
of the bare tree. The clock report reads the clock-path transition limit from
both constraint files and fails if either lacks it or they differ. The slew
at a pin is the worst of its rising and falling edges.

The routed layout check (``check-route``) fails on any unconstrained
endpoint other than the unread inputs that the sign-off configuration
allows under ``[[allow]]``, which it reads from that file.

Results on the final layout of release 1.0
------------------------------------------

The checks ran in ``make signoff`` of release 1.0 (``runs/release_1.0.rst``),
on the final layout built from its clean checkout. It holds 88,376 standard
cells of 15,692 um2 besides fill, taps and SRAMs.

===================  ======  ==================================================================
Target               Exit    Result
===================  ======  ==================================================================
``check-floorplan``  0       all floorplan and scan checks, 16 chains each in one domain, all
                             25,505 scan flops stitched, 78 plain flops, all synchronizer stages
``check-route``      0       both modes: no router marker, no unrouted net, no name that
                             matches nothing, no unconstrained endpoint, slack met at SS and FF
``equiv``            0       both jobs EQUIVALENT (RTL with the synthesized netlist, and that
                             with the final netlist, scan_en held at 0)
``check-cells``      0       SLVT 3.9% of 88,376 cells (LVT 9.6%, RVT 86.5%)
``hold-report``      0       3,730 hold buffers in 2,809 chains, 298.4 um2, 1.90% of cell area
``clock-report``     0       all 36 rows pass, and no tree pin over 90 ps in six scenes
                             (65.8 ps at SS the slowest)
``scan-sim``         0       16 chains pass: eleven of 2,012 flops and one of 2,009 on dec_clk,
                             212 on pkt_clk, 529 on each link clock (inverted), 94 on cfg_clk
``reset-sim``        0       all three outputs known from 10 ns (cfg_ack from 50 ns) to 2,050 ns,
                             on the RTL and the netlist
===================  ======  ==================================================================

Hold buffer area by class, and the area of the chains whose paths would miss
hold without them, by mode and corner (in the functional mode, and where the
shift mode differs):

======================  ========  =========  =======  =========  =========  =========
Class                   Buffers   um2        Share    SS needs   TT needs   FF needs
======================  ========  =========  =======  =========  =========  =========
ports                   315       26.84      0.17%    0.52       19.80      25.46
ports, shift                                          1.69       2.19       2.19
scan shift              2,044     155.10     0.99%    5.50       7.52       28.50
front-end write ports   682       58.00      0.37%    0          29.26      52.30
SRAM inputs             678       57.65      0.37%    0          0.28       48.10
dec/pkt 2:1             0         0          0%       0          0          0
shift-mode crossings    0         0          0%       0          0          0
within one domain       11        0.80       0.01%    0          0          0
======================  ========  =========  =======  =========  =========  =========

At FF about 154 um2 of the 298 um2 is needed, against 235 of 685 um2 on the
layout of sign-off 3, where the tree stage had repaired hold on placement
estimates. The report's own session, with six scenes, times one chain on
``scan_in[9]`` at -6.2 ps in the shift mode at FF. Sign-off, one scene a
session, reads every hold end at +4.6 ps or more. The report's slack column
serves its classes only, and the difference was not followed further.

Clock trees in the functional mode (the shift mode gives the same figures), in
ps, late arrivals with the 5% derate:

=========  ======================  ===========  ========  ===================  ===================
Corner     Group                   Insertion    Skew      Registers            SRAM clock pins
=========  ======================  ===========  ========  ===================  ===================
SS         dec_clk                 316.9        50.5      289.7 to 316.9       266.5 to 274.9
SS         pkt_clk                 299.7        33.5      292.4 to 299.7       266.2
SS         rxa_clk                 289.8        41.0      277.3 to 289.8       248.8 to 252.6
SS         rxb_clk                 294.3        25.0      284.5 to 294.3       269.3 to 288.4
SS         cfg_clk                 300.9        1.6       299.3 to 300.9       none
SS         dec_clk with pkt_clk    316.9        50.8      289.7 to 316.9       266.2 to 274.9
TT         dec_clk                 235.5        42.6      213.5 to 235.5       192.9 to 204.1
FF         dec_clk                 190.9        41.5      170.6 to 190.9       149.4 to 164.9
FF         dec_clk with pkt_clk    190.9        45.4      170.6 to 190.9       145.5 to 164.9
=========  ======================  ===========  ========  ===================  ===================

The tightest rows are the skew of dec_clk with pkt_clk at SS (50.8 ps) and
dec_clk's at SS (50.5 ps). The slowest clock edge is 65.8 ps at SS on a leaf
buffer of dec_clk, and the SRAM branches' repeaters and trunk buffers stay
under it.

Bad inputs
----------

Each check was run on a bad input as well. Edited copies were written under
``build/`` and not kept. Exit is make's status where the target ran, and the
script's or the simulator's where the command ran alone.

=================  ================================================  ======  ===================================================
Target             Input                                             Exit    Failure
=================  ================================================  ======  ===================================================
``check-cells``    placed DEF with every RVT SDFH and BUF cell       1       SLVT share 33.3% of 84,336 cells against 32%
                   renamed to its SLVT twin
``check-cells``    placed DEF cut after 2 MB                         1       input: no COMPONENTS section
``hold-report``    a trial tree on the placement, hold repaired      2       hold buffer area 26.77% of 20,995.9 um2 against
                   with a 120 ps margin (66,363 buffers)                     under 7%
``hold-report``    the placed database                               2       input: dec_clk has no clock tree
``hold-report``    a database that does not exist                    2       input: the file is missing
``clock-report``   the placed database                               2       input: dec_clk has no clock tree (0 buffers)
``scan-sim``       routed netlist with SE of the 1,001st flop of     1       chain 3: no known bit in 2,274 shifts, 15 chains
                   chain 3 (``u_dec.u_seq.cand_layer[1]``) tied low          pass
``reset-sim``      routed netlist with the D pin of                  1       cfg_ack unknown on 5,798 edges from 50.025 ns
                   ``u_regs.ack_q`` fed from its own output
``clock-report``   the layout of sign-off 3, whose SRAM branches     1       clock slew: 64 tree pins over 90 ps, 253.3 ps at
                   ran one buffer over 250 um of wire                        ``sram_branch0_trunk_buffer/A`` at SS
``check-route``    the layout of sign-off 3 with its constraints     1       unconstrained/func: 33 endpoints, 16 of them
                   (resets bounded by set_max_delay only)                    allowed unread inputs, 17 open
``check-route``    the new constraints without ``rxb_rst_n``'s       1       unconstrained/func: 3 endpoints open, the
                   input delays                                              synchronizers of ``rxb_rst_n``
DRC windows        one sign-off run's DRC windows                    1       71 of 351 windows, against three quarters
=================  ================================================  ======  ===================================================

``make views`` runs ``scripts/check_views.py``, which compares the pins of
the abstract and the six timing models with the netlist's ports. On the
views of release 1.0 it passed all 14 items. With the ``rxa_valid`` pin
cut from a copy of the abstract it failed that item with exit 1 (``1
missing, such as rxa_valid``), and with ``ccd_tt.lib`` gone it failed with
``FAIL  input``.

The scan and reset runs on edited netlists used the targets' file lists with
the edited netlist in place of ``build/sim/ccd.v``.

On the RTL, the same reset defect (``ack_q`` left out of the reset) passes.
While the synchronized reset is still unknown, the RTL's ``if`` takes its
else branch, and the port's default state clears ``ack_q`` on the first
cfg_clk edge. The netlist gives no such help, and cfg_ack there is known only
from 27.9 ns against 7.9 ns in the RTL, so the netlist run is the one that
counts.

Hold report against sign-off
----------------------------

After the release, the report's -6.2 ps on ``scan_in[9]`` was followed to
its cause. The path ends at
``u_dec.g_group[3].u_group.g_lane[7].u_lane.g_fifo[8].value_n[7]$_DFF_P_/SI``
through the chain ``hold15010``, and its minimum input delay of 0 ps counts
from the clock arrival at the reference register that ``at_mean_arrival``
picks while the constraints are read. The report read both modes before it
defined its six scenes and before it read the wires, so the helper measured
in the default scene, with the FF cells (read last) and no wires. There the
shift clock's mean arrival was 115.9 ps and the nearest register
``u_feb.g_chunk[11].chunk_q[0]$_DFF_P_/CLK`` on the rxb_clk tree. On the
extracted wires at FF that register's early arrival is 138.1 ps, 15.1 ps
ahead of the register that a session of that corner alone picks, and the
same register served all three corners. Each scene took its own corner's arrival at that register
(247.5, 177.8 and 138.1 ps at SS, TT and FF), so no corner took another
corner's latency. The error was the register.

Sign-off times one corner a session and reads its SPEF before the
constraints, so the helper picks a register near that corner's mean on the
extracted layout. The hold report now does the same, one session for each
mode and corner, and joins the six. Path ``scan_in[9]`` to ``value_n[7]/SI``,
shift mode at FF:

======================================  ==============================================================  ===========  ========
Session                                 Reference register (its clock pin)                              Early        Slack
                                                                                                        arrival
======================================  ==============================================================  ===========  ========
report, six scenes, constraints first   ``u_feb.g_chunk[11].chunk_q[0]``                                138.1 ps     -6.2 ps
report, one scene, wires first          ``u_dec.g_group[0].u_group.g_lane[2].u_lane.magnitude_q[1]``    153.2 ps     +8.9 ps
same, with sign-off's SPEF              as picked on those wires                                        155.0 ps     +10.6 ps
sign-off                                ``u_dec.g_group[3].u_group.g_lane[6].u_lane.old_addend_q[4]``   not written  +11.2 ps
======================================  ==============================================================  ===========  ========

Sign-off's figure is the right one, since the budgets are meant to count
from the mean clock arrival at the corner being timed. The report now ends with each scene's
worst hold slack beside sign-off's. On the release layout it reads 0.5 to
1.2 ps above sign-off in five scenes and 2.7 ps above in the shift mode at
FF (+7.3 ps against +4.6 ps, at different ends). With sign-off's SPEF read
in place of the flow's, the same timer came within 0.1 ps of sign-off's
worst figure in the functional mode and 0.8 ps in the shift mode (+4.3 ps
against +4.6 ps at FF, on sign-off's worst end
``u_align.event_frame_q[0][9]``), so the rest is the difference of the two
extractions. The ports rows of the shift mode change most:

===========  ==================  ==================
Shift mode   before              after
===========  ==================  ==================
SS           1.69 um2, 13.9 ps   1.69 um2, 19.0 ps
TT           2.19 um2, 5.3 ps    0.73 um2, 16.6 ps
FF           2.19 um2, -6.2 ps   0.80 um2, 8.9 ps
===========  ==================  ==================

The buffer totals by class and the 1.90% share are unchanged. The clock
report still reads both modes in one session, since it reads no port budget.

Checks of revision 1.1
----------------------

The release run of 1.1 ran every own check above on the ECO layout too, and
three more. Each was seen to fail once:

.. table:: Checks added with revision 1.1

   ========================== ============================================ ==========================================
   check                      release 1.1                                  failing input
   ========================== ============================================ ==========================================
   ``check-release-layout``   1.0's rebuilt DEF and netlist equal the      a DEF with one changed character: FAILED
                              release run's SHA-256 sums
   ``eco-check-abstract``     outline and 255 pins with 345 shapes equal   a copy with one pin moved and the height
                              to 1.0's                                     changed: 2 differences
   ``flow/eco_picture.py``    402 added cells, 208 counter registers       GAP's registers renamed: 192 found
   ``drc_windows.py --added`` 10 of the 11 windows over the added cells    the ECO's DEF cut at 30 MB: no END
                              checked in 21 draws; exits 1 on window (0,0) DESIGN, exit 1
   ========================== ============================================ ==========================================

Checks of the 1.6 GHz grade
---------------------------

``make signoff`` runs every own check above on the grade's layout too, as
``grade-TARGET`` (floorplan and scan targets, routed layout in both modes,
equivalence, cells, hold report, clock report, scan shift, reset), with the
grade's abstract against 1.0's and the grade's views with their checks. Two
parts are new, and each was seen to fail once:

.. table:: Checks added with the 1.6 GHz grade

   ============================== ============================================ ==========================================
   check                          on the grade (run g16-2)                     failing input
   ============================== ============================================ ==========================================
   the floorplan's pin copy       253 signal pins placed as in 1.0's           1.0's DEF with cfg_ack taken out: "252 of
   (``flow/floorplan.tcl``)       floorplan DEF                                253 signal pins found", exit 1
   ``path-report``                53,030 endpoints, worst +32.3 ps at SS       an endpoint list with a line that does
   (``scripts/path_classes.py``)                                               not parse, and one with no path file:
                                                                               FAIL input, exit 1
   ============================== ============================================ ==========================================

The stand-in modem top of the grade's views failed 16 of 504 checks on run
g16-1 (hold at cfg_rdata[31:16] in shift mode at FF, worst -2.59 ps), which
the grade's output hold target mended (run record of the 1.6 GHz grade).

Checks added with release 1.3
-----------------------------

.. table:: Checks added with release 1.3

   ================================ ========================================== ==========================================
   check                            release 1.3                                failing input
   ================================ ========================================== ==========================================
   ``tests/faults/late_full_level`` adds the third synchronizer stage in the   a file that it had already damaged: "the
                                    copy of each sign-off fault run            full-level synchronizer was not found",
                                                                               exit 1
   ``drc_windows.py --unchecked``   maps the grade's windows and lists the     (a listing of the count above, which
                                    ones that no draw checked                  fails on the same inputs)
   ================================ ========================================== ==========================================

The testbench's derived window was seen to fail on a late codeword at both
clocks (the planted fault in the release record of 1.3).

Not run
-------

The integration checks of the views (model against layout, and the stand-in
top) are recorded in ``runs/integration.rst``.
