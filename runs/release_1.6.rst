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

A first whole run of each level, under the release bars, started on
``92d4ba1``. ``ccd_r13_1600`` passed 31 checks and failed only ``record``:
the record held no row for the new level, and the release bars may not write
one. Its figures: setup +23.5 ps at SS, hold +5.7 ps, static drop 1.24%,
244.3 mW on the workload at TT, latency 2,006 to 2,007 cycles from E,
coverage 99.9% of lines and 99.6% of branches, 96.7% of mutants and 95.0%
of control mutants, 0 DRC markers, and every planted fault of the level
caught. The run of ``ccd_r13`` passed every check that it reached and was
stopped in its faults check, since it would fail ``record`` in the same way.

``ccd_r13_1600``'s figures from that run are its rows in
``runs/signoff.csv``, as ``--record`` would write them, so that a run under
the release bars can compare with them. ``ccd_r13`` ran whole again with
``--record`` on ``0c8b7b1``, alone on the machine once a second record run
of the grade had been stopped for time.

When this record was written, the second run of ``ccd_r13`` had passed 27
checks in 57 minutes (rebuilt, lock, design, size, placement, structure,
frozen, equiv, lvs, grid, bench with its 19 items at 1.45 GHz, crossings,
rtl, coverage, parasitics, electrical, slack, corners, macros, routing,
power, ir, exceptions, constrained, clocks, sdc and drc, with antenna not
applicable), and mutants, gatesim, faults, goals and record were still to
run. It wrote no record, and ``ccd_r13`` has no row in ``runs/signoff.csv``
yet.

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
and revision 1.3's unit benches (34 passed, 0 failed). All passed.

The tops
--------

Both tops were laid out around revision 1.3's blocks. Their constraints hold
no timing exception (sign-off counts only the two case analyses on
``scan_en``, with 0 excepted endpoints), and the top constraint check passes
on both with revision 1.3's models and fails with a reset bound added. In
CI's clean clone, sign-off's layout and timing checks passed on both (setup
+257.0 and +239.8 ps, hold +9.4 and +5.0 ps on the models), with their
equivalence, early runs and ``ccd_top``'s bench. Their whole runs and own
checks (flat timing, clock pins, hold report, SRAM markers) did not run in
this session. Revision 1.3's clock report moves the binding dec/pkt rule: the
60 ps skew figure now binds only at 1.6 GHz at FF with pkt_clk's pin early
(5.9 ps), and the 10 ps window everywhere else.

CI
--

``.ci/run`` on a clean clone of ``0c8b7b1`` with an empty HOME: 40 passed,
0 failed, in 61 minutes beside two whole sign-off runs. Its layouts were
the signed-off ones bit for bit (final DEF MD5 d79ea286 and 4109e772).

Not run, or open
----------------

- Sign-off under the release bars from a clean checkout, of both levels and
  both tops.
- The tops' whole runs and own checks on revision 1.3.
- Further DRC draws of the new layouts.
- Finding R8.
