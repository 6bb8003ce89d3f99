Release 1.6: revision 1.3 of both grades
========================================

Revision 1.3 mends six faults of revision 1.2, found in simulation of the
block at both grades and of the stand-in top, and takes each grade to a new
layout. Its levels are ``ccd_r13`` (1.45 GHz, ``signoff/ccd_r13.toml``) and
``ccd_r13_1600`` (the grade, ``signoff/ccd_r13_1600.toml``), built by
``flow/r13.mk`` from release 1.0's sources with the patches of revisions
1.1, 1.2 and 1.3 (``eco13/``).

.. image:: r13.png
   :width: 600

A new layout, not an ECO
------------------------

The change holds a 16-bit age for each of align's eight table entries with
its comparator, the distances and order bits that decide a restart, and new
synchronizer inputs for eleven reset crossings. Synthesis counts 76,497
cells at 1.45 GHz against revision 1.2's 74,686 on the same flow. That is
too much logic to add in free sites of a routed layout, so each grade is
laid out again through every stage, in release 1.0's outline with its pins
and pin order, which sign-off's ``frozen`` check holds against release
1.0's floorplan. The scripts of revision 1.1's and 1.2's ECOs stay in the
tree and run at commit ``daf70a2``.

The faults and their tests
--------------------------

Each fault has a test that fails on revision 1.2 and passes on 1.3. The
bench's new cases run as parts ahead of four existing runs, because sign-off
takes at most 12 bench runs (a first form with 16 runs failed sign-off's
design check on that count): lone_link ahead of timeout, dec_lag ahead of
reset_dec (after the read sweep), near_pair ahead of latency and backlog
ahead of outage. Each part drains and ends with every reset at its minimum
length, and the next part starts from the block's reset state.

.. table:: Each fault's test, on revision 1.2 and on revision 1.3

   ===== =================================== ======================================= =============================
   fault test                                revision 1.2                            revision 1.3
   ===== =================================== ======================================= =============================
   1     bench part lone_link (timeout run); 5 of 12 codewords dropped, RXA_OVERFLOW all 12 out, each 8,145 to
         unit case copy_timer; model test    5, later copies up to 12,691 cycles     8,147 cycles after its own E
                                             after their own E
   2     bench part dec_lag (reset_dec run); f and f + 1 dropped, DUPLICATE 2        released alone at once,
         unit cases lagging_link,                                                    DUPLICATE 0
         same_cycle, behind
   3     bench parts near_pair (latency run) pairs 3 to 7 cycles late (first word    every pair at F + 8 or F + 9,
         and backlog (outage run); unit      2,010 after E, window 2,004 to 2,006);  every held release exactly
         cases no_restart, decoder_wait,     a held release 2,050 cycles after the   2,048 cycles after the
         enable_wait                         one before                              one before
   4     16 link counter reads across link   all 16 fail: the data changes under     all 16 pass
         and dec resets (unit bench          cfg's sample
         tb_regs_resets)
   5     make r13-reset-arcs on the models;  30 of 30 fail; the tops need eight      30 of 30 pass; no exception
         the top constraint check            reset exceptions
   6     routed layout check, functional     -1.2 ps setup at SS on release 1.5's    +27.7 ps and +16.6 ps at SS
         mode, on the flow's extraction      1.45 GHz layout
   ===== =================================== ======================================= =============================

The revision 1.2 column is from the new cases run alone on revision 1.2's
sources (the bench runs lone_link, dec_lag, near_pair and backlog, and the
unit benches, which give 8 passed and 26 failed there), from
``scripts/check_reset_arcs.py`` on revision 1.2's views of release 1.5
(rebuilt at ``daf70a2``, final DEF MD5 b2d984d7), and from this commit's
routed layout check on that layout (``make check-route
FINAL=<release 1.5's r12 final> FINAL_TARGET=layout-files
SDC_PREFIX=constraints/ccd_r12_ SIGNOFF_CONFIG=signoff/ccd_r12.toml``),
which reads -1.2 ps at SS on the path from ``u_out.done_q[1]`` into
``u_align.event_frame_q[0][14]`` and passes the shift mode and FF.

TIMEOUT's reset value
---------------------

With the timer per copy, one link alone at its full pace still overflows
at TIMEOUT 6,400 on the 1.45 GHz grade: 2 of 12 codewords were dropped in
the bench and in the release model. A copy holds its front-end slot from
its first beat, so it must leave within about three codeword times of
2,121 cycles, less the synchronizers and the combine. The bench's sweep was
clean up to 6,296 on four seeds and overflowed from 6,300; the model's up to
6,320. At 1.6 GHz the same build lost none. TIMEOUT now resets to 6,144,
three decode times, with which the twelve codewords leave 8,145 to 8,147
cycles after their own E at 1.45 GHz, one every 2,121 cycles, with no
overflow. The register's reset value is the only change of the interface's
register table besides ID.

The layouts
-----------

.. table:: Both grades through the flow (make r13-final, r13g-final)

   ====================================== ===================== =====================
   stage                                  1.45 GHz              1.6 GHz
   ====================================== ===================== =====================
   synthesized cells, worst slack         76,497, -220.6 ps     76,655, -247.7 ps
   placement, dec_clk worst slack         +2.3 ps               +6.9 ps
   routing, setup at SS / hold at FF      +27.7 / -0.8 ps       +14.7 / -4.0 ps
   ECO round 1: hold buffers and pads     1,675 and 262         1,860 and 276
   ECO round 2: hold buffers and pads     159 and 22            186 and 17
   final: functional setup at SS          +27.7 ps              +16.6 ps
   final: hold at FF, both modes          +7.6 ps               +7.3 ps
   cells as placed (check-cells)          91,985                91,550
   SLVT share                             3.4%                  4.9%
   hold buffers (hold report)             2.88% of cell area    2.85% of cell area
   ====================================== ===================== =====================

The ECO stage loads the functional and shift constraints together, each at
SS and FF, and repairs hold in two rounds with 15 ps of setup kept in every
scene. On the first 1.45 GHz route of revision 1.3, the stage's old three
passes had left functional setup at -50.6 ps after the shift pass, which
the last functional pass mended; revision 1.2's ECO had no such last pass,
which is how its layout came to -1.2 ps on the flow's extraction. The hold
repair pads only the ends that miss the margin (``tools/README.rst``);
without that the first layouts took 5,172 buffers at 1.45 GHz (4.37% of the
cell area).

Sign-off
--------

.. table:: Whole sign-off runs of revision 1.3's levels

   ================== ========== ====================================== =====================================
   level              commit     run                                    verdict
   ================== ========== ====================================== =====================================
   ``ccd_r13_1600``   92d4ba1    release bars, working tree             31 passed; record failed (no row)
   ``ccd_r13``        92d4ba1    release bars, working tree             stopped in faults, every check
                                                                        reached passed
   ``ccd_r13``        0c8b7b1    ``--record``, working tree             stopped by the end of a session
                                                                        after 27 checks
   ``ccd_r13``        2360738    ``--record -j 7``, working tree,       SIGNOFF PASS, 31 passed; record
                                 11:58 to 13:37                         written (15 rows)
   ``ccd_r13_1600``   2360738    ``--release -j 7``, clean clone,       SIGNOFF PASS, 32 passed; record 17
                                 12:04 to 13:34                         of 17
   ``ccd_r13``        def6810    ``--release -j 5``, clean clone,       SIGNOFF PASS, 32 passed; record 17
                                 13:49 to 15:38                         of 17
   ================== ========== ====================================== =====================================

The clean clones were made with ``git clone`` beside the lock, with their
``build/`` linked to the working tree's build folder. ``make r13-final
r13-views generated`` (and the grade's) found every layout stage up to date
there and wrote the views again, which ``rebuilt`` then compared with the
committed ones (20 of 20); the final DEFs kept their MD5 (d79ea286 and
4109e772). These runs did not rebuild the layouts from an empty folder; CI's
clean clone of ``0c8b7b1`` did, bit for bit. ``ccd_r13_1600``'s record rows
were written from the report of its first run (``92d4ba1``) before the
release run compared them; ``--record`` on ``2360738`` then wrote
``ccd_r13``'s rows and sorted the file, with the grade's rows unchanged.

.. table:: Sign-off figures of revision 1.3 under the release bars

   ======================= =========================== ===========================
   figure                  ``ccd_r13``                 ``ccd_r13_1600``
   ======================= =========================== ===========================
   setup, SS               +32.4 ps (func)             +23.5 ps (func)
   hold, every corner      +5.8 ps (FF)                +5.7 ps (FF)
   first word from E       2,005 to 2,006              2,006 to 2,007
   codeword                2,048 cycles                2,048
   coverage                99.9% lines, 99.6%          99.9%, 99.6%
                           branches
   mutants, control        96.7%, 95.0%                96.7%, 95.0%
   static drop, VDD        1.13% (7.9 mV)              1.24% (8.7 mV)
   power, workload at TT   225.5 mW, leakage 2.63 mW   244.3 mW, leakage 2.65 mW
   clock skew, port skew   24.1 ps, 10.5 ps            26.1 ps, 10.2 ps
   DRC                     0 markers in 71 windows     0 markers in 71 windows
   faults                  12 of 12 caught             4 of 4 caught
   synthesized, placed     76,477 and 91,985 cells     76,635 and 91,550 cells
   ======================= =========================== ===========================

The record run and the release run of ``ccd_r13`` gave the same figures,
all but the bench's simulation time. Both levels' setup paths end in
align's new logic: ``u_align.last_released_q[0]`` to
``u_align.earlier_q[0][1]`` at 1.45 GHz and ``u_align.event_frame_q[1][0]``
to ``u_align.event_distance_q[1][15]`` on the grade.

Mutants 25 and 108 survive at both clocks. Mutant 108 is the store-chain
rule of the sequencer, listed since release 1.0 and caught by the sequencer
unit bench. Mutant 25 is new: it holds bit 0 of the write data of
``u_align.earlier_q`` at 1, so a copy that enters ahead of a later frame
waiting in slot 0 of its own link does not restart the head search. Align's
unit bench has a new case for it, ``earlier_entry``, which passes on
revision 1.3 and fails with the bit stuck on either link; the block's bench
has no such case, so sign-off's mutant check still counts it a survivor
(``runs/mutants.rst``).

What-if windows on sign-off's parasitics (``make r13-whatif
WHATIF_SPEF=signoff``, ``r13g-whatif``), from the record run's and the
grade's release run's parasitics: worst hold with a pin 20 ps late in scan
shift +5.75 and +5.61 ps at FF, worst dec/pkt setup with pkt_clk 10 ps off
+32.31 and +21.03 ps at SS, each with no miss. On the flow's own extraction
they read +7.58 and +7.33 ps, and +27.73 and +16.58 ps.

Own checks
----------

On both final layouts: the scan chains (16 chains, every bit out intact),
the four-state reset simulation, the routed layout check in both modes at
SS and FF on the flow's extraction (and on sign-off's parasitics: setup
+32.3 and +21.0 ps at SS, hold +5.8 and +5.6 ps at FF), the what-if windows
in both modes on the flow's extraction (worst hold with a pin 20 ps late
+7.58 and +7.33 ps at FF, worst setup with pkt_clk 10 ps off +27.73 and
+16.58 ps at SS), the reset-arc check, the cell check (SLVT 3.4% and 4.9%),
the hold report (2.88% and 2.85% of cell area), the clock report (no tree
over 380 ps of insertion or 60 ps of skew, no clock pin over 90 ps of
slew), the abstract against release 1.0's floorplan, the equivalence proofs
and revision 1.3's unit benches (34 passed, 0 failed). All passed. With the
case ``earlier_entry`` added after the sign-off runs (``runs/mutants.rst``),
``make r13-units`` gives 35 passed, 0 failed, 0 listed misses.

The tops
--------

Both tops were laid out around revision 1.3's blocks. Their constraints hold
no timing exception (sign-off counts only the two case analyses on
``scan_en``, with 0 excepted endpoints), and the top constraint check passes
on both with revision 1.3's models and fails with a reset bound added. In
CI's clean clone, sign-off's layout and timing checks passed on both (setup
+257.0 and +239.8 ps, hold +9.4 and +5.0 ps on the models), with their
equivalence, early runs and ``ccd_top``'s bench. Revision 1.3's clock report
moves the binding dec/pkt rule: the 60 ps skew figure now binds only at
1.6 GHz at FF with pkt_clk's pin early (5.9 ps), and the 10 ps window
everywhere else.

Each top then ran whole, without the release bars as ``make signoff`` runs
them while their drc tool rows stand, on ``def6810``: ``ccd_top`` in the
working tree (15:08 to 16:09, with ``--record``) and ``ccd_top_1600`` in the
clean clone (15:25 to 16:27, with ``--record``). A first whole run of each,
without ``--record`` (from 13:50 to 15:06 and to 15:11), passed 29 checks, left
drc open on its tool row and failed ``record`` against release 1.5's rows,
on the figures that revision 1.3 changes on purpose: exceptions 2 against
10, excepted endpoints 0 against 11, no max delay against 12.857 ns (the
reset bounds are gone), setup +257.0 against +221.8 ps (+239.8 against
+173.6 ps on the grade) and wire length 14,067 against 13,566 um (14,064
against 13,442). The runs with ``--record`` wrote the tops' new rows; the
1.6 GHz top's rows were written in the clone and copied into
``runs/signoff.csv`` unchanged. Neither top ran again to compare with its
new rows.

.. table:: The tops' whole runs on revision 1.3

   ======================= ============================ ============================
   figure                  ``ccd_top``                  ``ccd_top_1600``
   ======================= ============================ ============================
   verdict                 SIGNOFF OPEN, 29 passed;     SIGNOFF OPEN, 29 passed;
                           only drc open, on its tool   only drc open, on its tool
                           row; record written          row; record written
   levels                  ``ccd_r13``'s record run     ``ccd_r13_1600``'s release
                           says PASS                    run says PASS
   setup, SS               +257.0 ps (model)            +239.8 ps (model)
   hold, every corner      +9.4 ps (model)              +5.0 ps (model)
   first word from E       2,011 to 2,012               2,013
   coverage                99.9% lines, 99.6% branches  99.9%, 99.6%
   mutants, control        96.7%, 100%                  96.7%, 100%
   static drop, VDD        1.43%                        1.55%
   power, workload at TT   226.1 mW                     244.9 mW
   drc markers             1,621 M4.W.3, all within the 1,621 M4.W.3, all within the
                           SRAMs' M4 pin shapes         SRAMs' M4 pin shapes
   fault top_late_stage    caught                       caught
   ======================= ============================ ============================

``scripts/check_top_verdict.py`` passed on both reports. The drc tool rows
were tried again on this run, as sign-off's help asks of every ``tool:``
row: the deck still reads the block's M4 wire ends at the SRAM pins as
M4.W.3 markers at the top, 1,621 at each grade, so the rows stand. The
top's mutant 8 survives as before and is caught by the sequencer unit bench.

Own checks of the tops, after their whole runs: the top constraint check
(6 and 6 passed in each mode, the added exception and the reset bound
refused), flat timing of the top with the block's netlist and sign-off's
parasitics in both modes at SS and FF (no failure; hold with each clock pin
20 ps late in shift down to +2.43 ps at FF at 1.45 GHz), the clock pin check
(dec/pkt skew -0.19 ps against 13.1 ps allowed at 1.45 GHz, windows within
10 ps, both planted cases refused), the hold report and the SRAM marker
check (1,621 markers within the SRAMs' M4 pin shapes, 0 elsewhere, and its
five planted cases). On the 1.6 GHz top the same checks passed: dec/pkt
skew +0.24 ps against 5.9 ps allowed at FF, the windows within 10 ps, flat
shift hold with each pin 20 ps late down to +4.30 ps at FF, and the same
1,621 markers within the SRAMs' pin shapes. Flat timing flags endpoints
whose slack differs from the model's by over 4 ps without failing them: 12
at SS and 8 at FF at 1.45 GHz, 15 and 4 on the grade, the same count in
each mode.
The thinnest figure is the 1.45 GHz top's flat shift hold at FF with
dec_clk's pin 20 ps late, +2.43 ps into ``u_align.event_frame_q[0][13]``.

CI
--

``.ci/run`` on a clean clone of ``0c8b7b1`` with an empty HOME: 40 passed,
0 failed, in 61 minutes beside two whole sign-off runs. Its layouts were
the signed-off ones bit for bit (final DEF MD5 d79ea286 and 4109e772). The
CI run of the landing of ``2360738`` passed in 48 minutes.

DRC windows
-----------

Each whole run draws the same 71 of the die's 351 windows (seed 0). Four
further draws of each level (seeds 1 to 4) ran with ``signoff run ... --only drc --seed N`` in folders of their
own, and ``scripts/drc_windows.py --die 268.488 122.04`` counted the windows
that each draw checked.

.. table:: DRC windows of revision 1.3's layouts

   ================== ======= ========================= =================
   level              draws   windows checked at least  markers judged
                              once
   ================== ======= ========================= =================
   ``ccd_r13``        0 to 4  222 of 351 (63.2%)        0
   ``ccd_r13_1600``   0 to 4  222 of 351 (63.2%)        0
   ================== ======= ========================= =================

The project's own goal for the windows is 75%, which these draws do not
reach; the script reports FAIL against it for both levels.

Not run, or open
----------------

- The tops' drc tool rows stand (section "The tops"); the SRAM marker check
  stands in.
- The tops did not run again after ``--record`` to compare with their new
  rows.
- DRC windows: 63.2% of the die checked at each grade, against the
  project's goal of 75%.
- Mutant 25 survives sign-off's mutant check; only align's unit bench
  catches it.
- The release runs of the blocks used the working tree's build folder,
  where make found every stage up to date; the last rebuild of both layouts
  from an empty folder is CI's, on ``0c8b7b1``.
- Finding R8.
