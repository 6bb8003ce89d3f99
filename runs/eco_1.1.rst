ECO 1.1: saturating counters
============================

Revision 1.1 makes the 13 counters saturate at 0xFFFF and sets ID to
0x0CCD0101. It is built as a functional ECO on release 1.0's final layout.
``rtl/``, the flow and the constraints of 1.0 are unchanged, and ``make``
still rebuilds 1.0's final layout: ``make check-release-layout`` compares
the rebuilt DEF and netlist with the SHA-256 sums of the release run
(``runs/release_1.0.sha256``). It passed on the main build and on clean
checkouts, and it failed on a DEF with one changed character.

The change itself is four patches in ``eco/``, which ``make eco-source``
applies to a copy of the sources under ``build/eco11/source``:

.. table:: Patches

   ==================== ==================================================================
   patch                contents
   ==================== ==================================================================
   ``01_rtl.patch``     saturating increments in ``ccd_fe`` and ``ccd_regs_dec``, 17-bit
                        sums with a carry-out select for DUPLICATE and GAP, ID 0x0CCD0101
   ``02_model.patch``   saturating counters in the release model, and its GAP test
   ``03_bench.patch``   the register-port unit bench, saturation in the front-end and
                        top-level benches, ID 0x0CCD0101
   ``04_docs.patch``    the interface (ID fields, counters, collisions, pkt_rst_n) and the
                        specification's Counters section
   ==================== ==================================================================

The patched sources' synthesis (``make eco-synth``, 74,773 cells) is the
reference of the ECO's equivalence, and sign-off's ``files.synth`` in
``signoff/ccd_eco.toml``.

The ECO stage
-------------

.. image:: eco_1.1.png
   :width: 600

The picture (``make eco-picture``) shows the 402 added cells in red, drawn
1.5 pixels larger than they are so that they can be seen, and the 208
counter registers that they serve in blue, over the other cells in grey and
the SRAMs in green. Most counters stand in the die's lower left corner.
The script fails unless it finds all 208 registers (seen with GAP's
registers renamed in a copy of the DEF: 192 found).


``flow/eco_counters.tcl`` (``make eco-layout``) reads 1.0's final database
and leaves every 1.0 cell in place. For each counter it finds the 16
registers by name, keeps their next-state logic as it is, and puts an OR
with a saturation term at each D pin:

- RELEASED, SINGLE, DECODE_FAIL and the eight link counters: all 16 bits at
  one, from the registers' QN nets through NOR4 and AND gates;
- DUPLICATE: bits [15:1] at one, and bit 0 set or both links dropping a copy
  (one OAI21);
- GAP: the carry of count plus distance, by four levels of look-ahead
  beside the 1.0 adder, from buffered taps of the count and the distance,
  with release_pulse.

Each term is ANDed with the domain's synchronized reset level, taken from the
net of the reset's buffer tree nearest the counter, so that a reset still
clears a saturated counter. ID bit 0 gains the load term of ID bit 8 (the ID
read) through one OR. Each new cell goes into the free run of sites nearest
the cells that it connects to, and the fill under it is taken out. Only the
new nets and the nets whose pins changed lose their wires, and the router
routes them incrementally. A repair step then swaps new cells on any path
under 15 ps of setup slack at SS to a faster threshold flavour, whose layout
is the same, so nothing moves and no wire changes. It had nothing to do. Run
once with a 60 ps margin, it made 24 swaps and brought SINGLE from 49.6 to
105.7 ps, so the step works.

.. table:: Cells added by the ECO stage

   ============================== ===== ==========================================
   cell                           count use
   ============================== ===== ==========================================
   OR2x2 (RVT)                    193   at the D pins, and ID bit 0
   OR2x2 (SLVT)                   16    at GAP's D pins
   NOR4xp75, NOR3x1, NOR2x1       72    all-ones detection, GAP's generate terms
   AND4x1, AND3x1, AND2x2         41    saturation terms, GAP's propagate terms
   AO21x1                         15    GAP's carry look-ahead
   NAND2xp5                       16    GAP's propagate terms
   BUFx4                          13    each counter's term to its 16 OR gates
   BUFx2                          32    taps of GAP's count and distance
   INVx1, OAI21xp5                4     reset literals, DUPLICATE's low bit
   total                          402   40.0 um2 (sign-off's cell area
                                        15,692.1 to 15,732.1 um2)
   ============================== ===== ==========================================

The change's estimate, written as the sign-off configuration's goals: 397
cells of logic (24 for each of the 11 incrementing counters, 25 for
DUPLICATE, 105 for GAP, 3 for ID) and a tenth more for timing repair, so at
most 440 cells added. Nets: 208 D nets and 208 QN nets of the counters, 19
QN nets of DUPLICATE's and GAP's event registers, about 6 reset-tree nets
and 3 ID nets change their pins (444), the new nets are as many as the new
cells, and a tenth of the 444 allows for neighbours that the router moves,
so at most 930 nets rerouted.

.. table:: Sign-off's frozen figures on the ECO layout (sign-off run of the ECO, see below)

   ================== ====== ========
   figure             value  goal
   ================== ====== ========
   cells_added        402    440 most
   cells_removed      0
   cells_resized      0
   cells_moved        0      0
   nets_rerouted      859    930 most
   ================== ====== ========

A comparison of the two DEFs finds 402 new nets and 458 changed nets of
1.0, 445 of them with changed pins and 13 moved by the router around them;
sign-off counts 859 in all. The frozen check
kept placement, clock tree, pins, pin order and outline, with no exception.
The fill cells taken out from under the new cells (1,461) and the 116 put
into the gaps left beside them are not counted as cells.

Timing before and after
-----------------------

Sign-off's slack on 1.0's release run and on the ECO layout, in ps:

.. table:: Worst slack by mode and corner

   =========== ======= ======= ======= ======= ==============================================
   mode/corner setup   setup   hold    hold    note
               1.0     1.1     1.0     1.1
   =========== ======= ======= ======= ======= ==============================================
   func SS     24.5    24.5    14.8    14.8    same ends (align's duplicate check)
   func TT     215.8   215.8   11.0    11.0    same ends
   func FF     316.1   316.1   6.2     6.2     same ends
   shift SS    4,174.2 4,173.1 12.4    10.8    same ends (rxa_rst_n's first synchronizer)
   shift TT    4,345.0 4,345.1 10.2    10.1    same ends
   shift FF    4,433.0 4,432.7 4.6     4.6     same end (u_fea.slot_frame_q to align)
   =========== ======= ======= ======= ======= ==============================================

.. table:: Worst setup slack at SS and hold slack at FF at each counter's D pins (functional mode, sign-off)

   ========================= ======= ======= ======= =======
   counter registers         setup   setup   hold    hold
                             1.0     1.1     1.0     1.1
   ========================= ======= ======= ======= =======
   u_regs_dec.released_q     184.9   123.2   48.3    72.1
   u_regs_dec.single_q       148.7   56.8    39.1    58.1
   u_regs_dec.decode_fail_q  156.2   105.4   47.5    67.7
   u_regs_dec.duplicate_q    172.3   134.4   45.2    64.6
   u_regs_dec.gap_q          69.7    31.9    45.8    59.9
   u_fea counters            1,955.0 1,856.5 42.1    61.8
   u_feb counters            1,921.3 1,891.1 42.5    62.1
   u_regs.local_data_q       4,296.5 4,229.0 26.0    25.9
   ========================= ======= ======= ======= =======

The worst path through the new logic is GAP's old adder into the new OR at
gap_q[15]: 31.9 ps at SS in sign-off, 27.1 ps in the ECO stage's own timing,
against 69.7 ps in 1.0. The OR (SLVT) takes 38 ps there. A first trial with
the OR in RVT and the carry taken straight from the count's QN nets left
2.6 ps in the stage's timing; the count's QN nets are the start of the
adder's own critical path, and the new loads slowed them. The buffered taps
and the SLVT OR recovered 24.5 ps. SINGLE's worst path is now the reset
level into the new AND tree (56.8 ps). The hold slack at the counters rose,
because each D pin has the OR in front of it. The one figure that moved
elsewhere is shift-mode hold at SS at rxa_rst_n's first synchronizer stage,
12.4 to 10.8 ps. That path's cells and wires are unchanged. The section
below traces the 1.7 ps to a different reference register of the port
budgets (1.0 ps) and to new wires beside the capture clock's branch (0.6 ps).

Shift hold at rxa_rst_n's first synchronizer
--------------------------------------------

The worst shift-mode hold path at SS starts at the input port ``rxa_rst_n``,
passes the input buffer ``input5121`` (BUFx2) and ends at
``u_resets.u_rxa_rxa.stage1_q$_DFF_P_/D`` (DFFHQNx1). The flop is clocked
from ``rxa_clk`` through the three pad buffers, ``clkbuf_0_rxa_clk``,
``clkbuf_leaf_5_rxa_clk``, ``clkbuf_3_7__f_rxa_clk`` and
``clkbuf_leaf_18_rxa_clk``. The port's minimum input delay is 0 against the
register clock pin that the constraints' ``at_mean_arrival shift_clk`` picks,
so the launch edge of this path is that register's early clock arrival.
Sign-off gave 12.439 ps on 1.0 and 10.758 ps on the ECO layout, 1.681 ps
less. The path's cells are the same, and its data and capture clock nets have
the same pins and wires in both DEFs.

Lines of sign-off's ``hold.rpt`` (ns), 1.0 first and the ECO second::

   0.0401  0.0026  0.2549 ^ u_dec.u_read_rotator.coarse_q[138]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0263  0.0009  0.2789 ^ u_resets.u_rxa_rxa.stage1_q$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                   0.0124   slack (MET)

   0.0416  0.0051  0.2538 ^ u_dec.g_group[3].u_group.g_lane[7].u_lane.g_fifo[8].value_n[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0264  0.0009  0.2794 ^ u_resets.u_rxa_rxa.stage1_q$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                   0.0108   slack (MET)

The table gives the stages that changed, from the trace sessions described
below, which read sign-off's SPEF of each layout and sign-off's reference
register.

.. table:: Stages of the path that changed (shift, SS, ps)

   ===================================================== ======= ======= ==========
   stage                                                 1.0     1.1     difference
   ===================================================== ======= ======= ==========
   launch, reference register's early clock arrival      254.844 253.820 -1.025
   ``input5121`` (BUFx2)                                 49.290  49.306  +0.016
   ``net5121`` to the D pin                              7.954   7.965   +0.011
   data arrival                                          315.527 314.529 -0.998
   ``clkbuf_leaf_5_rxa_clk`` (BUFx16f)                   31.370  31.417  +0.048
   ``clknet_leaf_5_rxa_clk``                             2.678   2.744   +0.066
   ``clkbuf_3_7__f_rxa_clk`` (BUFx4)                     30.055  30.316  +0.261
   ``clknet_3_7__f_rxa_clk``                             0.400   0.416   +0.016
   ``clkbuf_leaf_18_rxa_clk`` (BUFx8)                    33.424  33.587  +0.163
   ``clknet_leaf_18_rxa_clk``                            0.931   0.943   +0.012
   capture clock arrival at the flop                     278.829 279.395 +0.566
   clock uncertainty                                     8.000   8.000   0
   clock reconvergence pessimism                         0       0       0
   library hold time                                     16.307  16.342  +0.036
   data required                                         303.136 303.738 +0.602
   slack, trace session                                  12.391  10.791  -1.600
   slack, sign-off                                       12.439  10.758  -1.681
   ===================================================== ======= ======= ==========

Cause
~~~~~

Most of the loss, 1.025 ps, comes from a different reference register for the
port budgets, and none of the path's own cells or wires is involved. The
register is picked as the one whose clock arrival, midway between early and
late, lies nearest the mean of the 25,583 shift_clk registers. The ECO's wires
moved the arrivals of 2,334 registers, by up to 1.4 ps later, with the
largest sums in ``u_regs_dec``, ``u_align``, ``u_fea`` and ``u_feb``, and the
mean rose by 0.011 ps, from 279.777 to 279.788 ps. Sign-off's ``effective.sdc`` then names
``u_dec.u_read_rotator.coarse_q[138]$_DFF_P_/CLK`` on 1.0 and
``u_dec.g_group[3].u_group.g_lane[7].u_lane.g_fifo[8].value_n[3]$_DFF_P_/CLK``
on 1.1. Neither register's own arrival changed (279.777 and 279.788 ps in both
runs). Their midpoints differ by only 0.011 ps, but the early and late arrivals
of ``value_n[3]`` lie 51.9 ps apart, against 49.8 ps for ``coarse_q[138]``.
Hold takes the early one, which is 1.025 ps earlier. Every input port's hold
slack in shift mode at SS fell by about as much (median -1.107 ps over the
184 hold paths from input ports in sign-off's list), and setup from the input ports by
1.1 ps through the later late arrival, among them the mode's worst setup path
from ``m_axis_tready`` (4,174.2 to 4,173.1 ps).

The other 0.575 ps comes from the capture clock. Three ``rxa_clk`` nets of the
branch keep their routing in the DEF and their resistance and segments in the
SPEF, but they gained capacitance from new and rerouted wires beside and
under them. The largest step is at
``clkbuf_3_7__f_rxa_clk``, a BUFx4 that drives only 1.8 fF, so 0.12 fF more
costs it 0.26 ps. Its output net runs 0.63 um beside the new net
``eco_sat_u_feb_long_count_q_or12_y``, the OR at
``u_feb.long_count_q[12]``'s D pin. ``clknet_leaf_18_rxa_clk`` gained most
from ``_024633_``, the QN net of this synchronizer's second stage, which the
ECO rerouted to four new cells of ``u_fea``'s saturation logic. The later clock
slew adds 0.036 ps to the hold time, and 0.009 fF more on ``net5121`` makes
the data 0.027 ps slower, which gives back that much.

.. table:: Capacitance of the path's nets in sign-off's SPEF (fF)

   ========================== ====== ====== ============ =============================================
   net                        1.0    1.1    1.1 without  largest new couplings in 1.1
                                            new wires
   ========================== ====== ====== ============ =============================================
   ``clknet_leaf_5_rxa_clk``  5.592  5.749  5.642        0.141 more to ground, new ECO nets and the
                                                         rerouted ``_046739_`` 0.005 to 0.007 each
   ``clknet_3_7__f_rxa_clk``  0.983  1.103  1.025        ``eco_sat_u_feb_long_count_q_or12_y`` 0.069,
                                                         rerouted ``_000284_`` 0.048
   ``clknet_leaf_18_rxa_clk`` 3.412  3.485  3.450        rerouted ``_024633_`` 0.002 to 0.047,
                                                         ``eco_id_load_a0_0_y`` 0.012
   ``net5121``                9.151  9.161  9.159        rerouted ``_065002_`` 0.002
   ========================== ====== ====== ============ =============================================

On ``clknet_leaf_5_rxa_clk`` the SPEF gives 0.141 fF of the 0.157 fF as
ground capacitance, which it does not split by neighbour. The net's M6 run at
y = 9.1 um and its M7 run at x = 14.0 um, over the lower left corner where
most counters stand, have wires of 31 and 22 new or rerouted nets below them
in 1.1, against 10 and 4 in 1.0.

.. table:: Hold slack of the path in the trace sessions (shift, SS, ps)

   ====== ==================== ================================= =======
   layout reference register   parasitics                        slack
   ====== ==================== ================================= =======
   1.0    ``coarse_q[138]``    sign-off's, 1.0                   12.391
   1.0    ``value_n[3]``       sign-off's, 1.0                   11.366
   1.1    ``coarse_q[138]``    sign-off's, 1.1                   11.816
   1.1    ``value_n[3]``       1.1 without the new nets' wires   11.165
   1.1    ``value_n[3]``       sign-off's, 1.1                   10.791
   ====== ==================== ================================= =======

With the reference register held, the ECO layout costs 0.575 ps, of which the
402 new nets' wires take 0.375 ps and the rerouted nets of 1.0 take 0.200 ps.
With the layout held, the change of register costs 1.025 ps. The hold margin
of every input port therefore depends on which register the budgets refer to,
and a change anywhere in the shift_clk tree can move it by about 1 ps. The
constraints were not changed.

What was run
~~~~~~~~~~~~

Sign-off's ``sta.tsv``, ``hold.rpt`` and ``effective.sdc`` of the release
run's two sign-off folders gave the slacks, the reference register and the
arrival of every shift_clk register.

The trace sessions ran the layout tool on a script that sources
``scripts/timing_setup.tcl`` in one scene, with the release's database (``build/final/ccd.odb`` or
``build/eco11/final/ccd.odb``) and sign-off's ``SS.spef`` of the same
release::

   CORNER=SS MODE=shift DATABASE=build/eco11/final/ccd.odb SPEF=<sign-off>/parasitics/SS.spef \
     SDC_PREFIX=<copy>/pinned_ REFERENCE_PIN=<register>/CLK $(PNR) trace.tcl
   report_checks -path_delay min -from [get_ports rxa_rst_n] -to [get_pins {u_resets.u_rxa_rxa.stage1_q$_DFF_P_/D}] \
     -format full_clock_expanded -fields {input_pin slew cap net fanout} -digits 5

With ``ccd_shift.sdc`` as it stands, the layout tool's sessions pick other
registers (``coarse_q[225]`` on 1.0 and ``pos_q[1]`` on 1.1), because there
sign-off's port budget script measures the mean with public commands, and they gave
11.771 and 11.583 ps, which do not reproduce sign-off. The trace sessions
therefore read a copy of ``ccd_shift.sdc`` in which only the
``at_mean_arrival`` line names sign-off's register. They come within 0.05 ps
of sign-off on both layouts. Two more sessions swap the registers between the
layouts.

The SPEF entries of the path's nets were compared with the coupling grouped by
the partner net, and the nets of the two DEFs were compared by pins and
wires (402 new, 445 with changed pins, 13 with changed wires only). For the
last session, the ECO layout was extracted once more with the new nets' wires
removed. That extraction ran in OpenROAD with sign-off's rules file and
via resistances, because the layout tool's own extraction gives other
figures than sign-off's (3.695 fF on ``clknet_leaf_18_rxa_clk`` against
3.485 fF).

Not checked
~~~~~~~~~~~

- Shift mode at TT and FF, and functional mode at SS. Their reference
  registers also changed between the two runs, and shift TT hold went from
  10.2 to 10.1 ps, but these were not traced.
- Which neighbours make up the 0.141 fF of ground capacitance on
  ``clknet_leaf_5_rxa_clk``, beyond the count of wires below its runs.
- The 0.03 to 0.05 ps between the trace sessions and sign-off. Sign-off reads
  its own copies of the sequential libraries, a database made from the DEF and
  the SPEF twice, and the sessions do not.

Checks of the ECO
-----------------

- Equivalence (``make eco-equiv``): the patched RTL against its synthesis,
  and that synthesis against the ECO's netlist register by register, both
  EQUIVALENT. The same job with 1.0's final netlist in place of the ECO's
  gave NOT-EQUIVALENT. Sign-off's equiv and rtl checks passed in the ECO's
  configuration.
- Benches: the patched unit benches (8 passed) and the top-level bench
  (12 runs) pass. Each saturation check failed on the 1.0 RTL, and five
  planted faults, each turning one counter kind back into wrapping
  (``tests/faults/eco_wrap.sh``), are listed as ``[[fault]]`` entries. GAP
  and SHORT fail the top-level bench; DUPLICATE, RELEASED and FRAMES fail
  the unit benches. Sign-off's own mutant draw did not fall on the new
  saturation logic, and its two survivors (16 and 108) are those of 1.0.
- Gate simulation: sign-off ran all 12 runs on the patched synthesis and on
  the ECO's netlist (24 items), including RXB_SHORT reaching 0xFFFF from
  65,536 sops and GAP passing 0xFFFF from two long outages.
- Views: ``make eco-views`` wrote the abstract, models and resolved
  constraints of the ECO layout, and the view, constraint, model and
  stand-in top checks passed. ``make eco-check-abstract`` found the
  abstract's outline (268.488 x 122.04 um) and its 255 pins with 345 shapes
  equal to 1.0's, so the modem top's floorplan stands. It failed on a copy
  with one pin moved and the height changed.
- Own checks on the ECO layout: routed layout check (0 failed in both
  modes), cell check (SLVT 3.9%), clock report, scan shift and reset
  simulation all passed.

DRC windows on the ECO layout
-----------------------------

Sign-off's drc check runs the deck on 71 of the die's 351 windows, a grid of
27 by 13 windows of 9.944 by 9.388 um. Seed 0 is the draw of the ECO's sign-off in the
release run of 1.1. Seeds 1 to 8 ran on the main build's ECO layout, and
seeds 9 to 20 on a clean clone of the repository with copies of the same
DEF, GDS, netlist and database (MD5 of the DEF ``d80e29e4``). Each run has
its own folder, and you can repeat the count with the second line::

   signoff run signoff/ccd_eco.toml -j 2 --only drc --seed N --out DIR
   $PYTHON_EXE scripts/drc_windows.py --die 268.488 122.04 \
      --added build/final/ccd.def build/eco11/final/ccd.def 0=DIR0 1=DIR1 ... 20=DIR20

     seed  windows   new  covered   share  markers    stock  verdict
        0       71    71       71   20.2%        0    36425  pass
        1       71    55      126   35.9%        0    37030  pass
        2       71    37      163   46.4%        0    36721  pass
        3       71    32      195   55.6%        0    37623  pass
        4       71    29      224   63.8%        0    37907  pass
        5       71    15      239   68.1%        0    38088  pass
        6       71    14      253   72.1%        0    37632  pass
        7       71     9      262   74.6%        0    37664  pass
        8       71     5      267   76.1%        0    37457  pass
        9       71    10      277   78.9%        0    36532  pass
       10       71     6      283   80.6%        0    36738  pass
       11       71     4      287   81.8%        0    36303  pass
       12       71     2      289   82.3%        0    37912  pass
       13       71     1      290   82.6%        0    39217  pass
       14       71     0      290   82.6%        0    37317  pass
       15       71     2      292   83.2%        0    37707  pass
       16       71     5      297   84.6%        0    36385  pass
       17       71     3      300   85.5%        0    37323  pass
       18       71     2      302   86.0%        0    38018  pass
       19       71     1      303   86.3%        0    37846  pass
       20       71     2      305   86.9%        0    35744  pass
   PASS  drc windows: 305 of 351 checked at least once (86.9%, goal 75%)

No run found a marker beyond the stock classes. The twelve new seeds raised
the count from 267 to 305 windows, but the last eight found only 16 new
windows between them, and the draws kept returning to the dense part of
the die. The 46 windows that were never drawn hold a median of about 390
signal wire shapes, against about 12,500 in the windows that were.

Windows over the added cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``--added`` the script takes every component of the ECO's DEF that
release 1.0's DEF does not hold, sizes it from the kit's LEFs and counts it
in each window that its box overlaps. The ECO's DEF adds 402 cells and 116
fillers. The fillers are left out, and each window that holds an added filler
also holds an added cell. The script fails while a window over an added cell
is unchecked, and on a DEF that is missing, cut short or holds a component it
cannot read. It was seen to fail on a copy of the ECO's DEF cut at 30 MB
(``no END DESIGN, the file is cut short``) and on one with a placement
coordinate garbled.

.. table:: Windows over the added cells (a cell on a window edge counts in both)

   ====== === ============= ============= ===== ===== ===============================
   column row x (um)        y (um)        cells first seeds that checked it
   ====== === ============= ============= ===== ===== ===============================
   0      0   0.000-9.944   0.000-9.388   1     none
   1      0   9.944-19.888  0.000-9.388   86    3     3 5 7 8 11 14 20
   2      0   19.888-29.832 0.000-9.388   20    0     0 2 4 6 7 12 13 20
   3      0   29.832-39.776 0.000-9.388   2     1     1 11 14 20
   4      0   39.776-49.720 0.000-9.388   2     6     6 16
   1      1   9.944-19.888  9.388-18.775  51    1     1 11 19
   2      1   19.888-29.832 9.388-18.775  71    0     0 1 2 4 8 10 14 17
   3      1   29.832-39.776 9.388-18.775  160   1     1 3 4 5 8 9 10 12 13 16 17
   4      1   39.776-49.720 9.388-18.775  27    7     7
   3      2   29.832-39.776 18.775-28.163 20    0     0 9 15 17
   3      4   29.832-39.776 37.551-46.938 1     10    10 20
   ====== === ============= ============= ===== ===== ===============================

The script's last line, after the list of windows, and its exit status 1::

   FAIL  added cells: 10 of 11 windows checked at least once, unchecked (0,0)

Seeds 0 to 8 had checked 9 of the 11 windows. Seed 10 checked window (3,4),
which holds one INVx1 (``eco_sat_u_regs_dec_gap_q_n0``) apart from the
other added cells.

Window (0,0), at the die's lower left corner, stayed unchecked. It holds
0.170 um of the NOR4xp75 ``eco_sat_u_fea_short_count_q_n1`` (x 9.774 to
10.530 um), whose other 0.586 um lie in window (1,0), checked by seven seeds.
Each window's stream holds the shapes near it whole, so those runs read the
whole cell, but a marker lying entirely left of x = 9.944 um is not counted
by window (1,0). Like the other windows that no seed drew, the corner
window holds few signal wires.

Seeds above 20 were not run, so window (0,0) and 45 other windows have not
been checked on the ECO layout.
