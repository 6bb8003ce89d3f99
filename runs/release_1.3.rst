Release 1.3
===========

Release 1.3 of ``ccd`` is commit ``4f14865``: release 1.2 with the
testbench's latency window derived from the clock periods, which signs off
the 1.6 GHz grade. The RTL, the constraints, the flow and every layout are
those of release 1.2. It was built and signed off from a clean checkout of
that commit with an empty ``build/`` (a link to an empty folder), on this
machine, in one command::

   git clone <repository> rel13 && cd rel13 && ln -s /var/cache/ccd-rel13 build
   make signoff SIGNOFF_FLAGS="--release -j 8"

``make signoff`` ran the 1.0 flow to GDS, its views and view checks, ``make
generated``, revision 1.1's patched sources and their synthesis, the ECO
stage on 1.0's final database with its GDS and views, the grade's synthesis
and flow to GDS with its views, then for each of 1.0, the ECO and the grade
the whole sign-off under the release bars and the own checks of that
layout. It started at 10:10 and ended at 12:44 (154 minutes, against 107
for release 1.2, since the grade's coverage, mutant, gate-level and fault
runs now run to the end and a CI check of the same commit shared the
machine for 45 minutes, with DRC draws on two to six cores throughout).
make exited without an error, and no own check failed.

Verdicts
--------

::

   SIGNOFF PASS ccd: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ccd_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ccd_1600: 31 passed; not applicable: frozen, antenna, levels

Each run compared its figures with its own rows of ``runs/signoff.csv``
(``record`` passed 17 of 17 items on each). ``signoff/pending`` is empty.
The final DEFs are release 1.2's: 1.0 ``b6e52fd9``, the ECO ``d80e29e4``
and the grade ``74122fb3`` (MD5), and ``make check-release-layout`` found
1.0's DEF and netlist equal to the release 1.0 run's SHA-256 sums. Every
figure of the three sign-offs equals release 1.2's (1.0 and the ECO: setup
+24.5 ps, hold +4.6 ps, 225.0 mW, IR 1.13%; the grade: setup +43.1 ps, hold
+4.9 ps, 244.2 mW, IR 1.24%).

The grade's rows of ``runs/signoff.csv`` were renewed with ``--record`` in
run g16-func13 (``--only lock,design,bench,coverage,mutants,gatesim,faults``,
SIGNOFF PARTIAL with 7 passed). Sign-off records only the bench's figures
of those checks, and they came out as before (2,048 cycles a codeword, a
latency figure of 2,006, with 2,007 the largest), so the file did not
change. The 1.0 and ECO rows were not recorded again.

Repeat run
----------

The machine was restarted after the release run, and the restart emptied
its build cache. The same command ran again on 2026-12-25 from a clean
checkout of ``60f2b8a`` with an empty ``build/``. That commit is release 1.3
with this record, and it changes only ``README.rst`` and files under
``runs/``. The run went from 13:31 to 16:26 (175 minutes). A CI check of
the same commit shared the machine for its first 40 minutes, and DRC draws
ran on four to fourteen cores throughout. The verdicts were the same:
SIGNOFF PASS for ``ccd`` (30 checks), ``ccd_eco`` (32) and ``ccd_1600``
(31), ``record`` 17 of 17 on each, the ECO's faults 6 of 6 and the grade's
1 of 1. The final DEFs were the same (``b6e52fd9``, ``d80e29e4``,
``74122fb3``). The log shows no error from make, and no own check
reported a failure. CI on ``60f2b8a`` gave 19 passed, 0 failed.

.. table:: Own checks and view checks on the three layouts

   ============================ ====== ===============================================
   check                        exit   result
   ============================ ====== ===============================================
   1.0 layout checksums         0      DEF and netlist equal the release 1.0 run's
   view checks                  0      14 passed on each layout; resolved constraints
                                       4 passed each
   models against layout        0      462 arcs each, at every corner and mode
   stand-in modem top           0      504 passed at SS and FF in both modes, on each
                                       layout at its own clocks
   floorplan and scan targets   0      1.0 and the grade: every check passed
   routed layout, both modes    0      no marker, nothing unconstrained, on each
   equivalence                  0      1.0, the ECO and the grade: both jobs EQUIVALENT
   cells                        0      SLVT 3.9% of 88,376 (1.0) and 88,778 (ECO),
                                       6.9% of 88,280 (grade)
   hold report                  0      1.90% of cell area (1.0, ECO), 1.86% (grade)
   clock report                 0      36 of 36 rows and no tree pin over 90 ps, each
   scan shift                   0      16 chains intact, each
   reset                        0      outputs known on RTL and netlist, each
   ECO unit benches             0      8 passed
   abstract against 1.0's       0      ECO and grade: outline and 255 pins with 345
                                       shapes equal
   ============================ ====== ===============================================

The testbench's window
----------------------

Release 1.2's testbench expected the first TVALID a constant 2,004 to
2,006 dec_clk cycles after the completing beat's edge E. The specification
now derives the window from the clock periods, in its section "Latency from
the port events": 1,996 + ⌊2T/P⌋ to 1,998 + ⌊2T/P⌋, with P the dec_clk
period and T the rx_clk period. The testbench computes it from the periods
that it runs at and prints it at the start of each run::

   latency window: first TVALID 2005 to 2007 dec_clk cycles after E (dec_clk 625.000 ps, rx_clk 2857.140 ps, 2T/P 9.143)

At 689.66 ps it gives 2,004 to 2,006, as before, so the 1.0 and 1.1 runs
and their figures do not move. The diff of ``tb/ccd_tb.sv`` and
``eco/03_bench.patch`` against release 1.2 has 27 insertions and 15
deletions, all of them the window or, in the patch, its first hunk's context
and the later hunks' line numbers.

The grade's runs measured the same counts from E in release 1.2 and here,
since the stimulus did not change. Only the window moved.

.. table:: First TVALID after E at 625 ps, in the grade's sign-off

   ==================== ============================== ============= =============
   run                  counts (codewords)             1.2, window   1.3, window
                                                       2,004-2,006   2,005-2,007
   ==================== ============================== ============= =============
   latency, seed 12     2,005 x3, 2,006 x7, 2,007 x2   fail          pass
   reset_cfg, seed 5    2,006 x3, 2,007 x1             fail          pass
   reset_all, seed 6    2,005 x2, 2,006 x1, 2,007 x1   fail          pass
   errors, seed 8       2,005 x2, 2,006 x2, 2,007 x1   fail          pass
   the other eight runs 2,005 to 2,006                 pass          pass
   ==================== ============================== ============= =============

Release 1.2's failing lines, for the record::

   FAIL  bench        15 of 19 items passed
         fail run/test=latency,seed=12: BENCH FAIL: 2 errors, after: ERROR dec cycle 7423:
         frame 65534: first TVALID 2007 cycles after E, outside 2004..2006
   ERROR dec cycle 7731: frame 0: first TVALID 2007 cycles after E, outside 2004..2006      (reset_cfg)
   ERROR dec cycle 43631: frame 65533: first TVALID 2007 cycles after E, outside 2004..2006 (reset_all)
   ERROR dec cycle 17017: frame 5: first TVALID 2007 cycles after E, outside 2004..2006     (errors)

A late codeword
---------------

``tests/faults/late_full_level.sh`` puts a third stage behind align's
full-level synchronizer in the copy's patched sources, so every release and
every first word comes one dec_clk cycle later from the port events. It is a
``[[fault]]`` with ``fails = "bench"`` in the ECO's and in the grade's
configuration. The window caught it at both grades:

::

   ccd_eco    late_full_level pass caught by bench:run/test=workload,seed=1: BENCH FAIL: 1 errors,
              after: ERROR dec cycle 7119: frame 65535: first TVALID 2007 cycles after E, outside 2004..2006
   ccd_1600   late_full_level pass caught by bench:run/test=reset_dec,seed=3: BENCH FAIL: 1 errors,
              after: ERROR dec cycle 7553: frame 65534: first TVALID 2008 cycles after E, outside 2005..2007

The ECO's five wrapping faults of 1.1 were caught as before (faults 6 of 6
on the ECO, 1 of 1 on the grade).

In runs of the bench outside sign-off the fault failed 5 of the 12 runs at
689.66 ps (workload, timeout, errors, outage, registers) and 3 of 12 at 625
ps (reset_dec, outage, backpressure). A run fails only where a codeword
reaches the top of the shifted range, so the catch rests on the twelve runs
together.

Coverage and mutants at 1.6 GHz
-------------------------------

.. table:: Revision 1.1's RTL at both clocks

   ==================== ======================= =======================
   figure               1.45 GHz                1.6 GHz
   ==================== ======================= =======================
   lines                99.9% (1,074 of 1,075)  99.9% (1,074 of 1,075)
   branches             99.8% (504 of 505)      99.8% (504 of 505)
   mutants, all         96.7% (29 of 30)        96.7% (29 of 30)
   mutants, control     95.0% (19 of 20)        95.0% (19 of 20)
   ==================== ======================= =======================

Sign-off ran the grade's bench, coverage and mutant checks on
``g1600/design.json`` (dec_clk 625 ps, pkt_clk 1,250 ps), first in run
g16-func13 with ``--record`` and then in the release run, with the same
result. The 1.45 GHz column is the ECO's sign-off in release 1.2's run. The
uncovered line and branch are the same at both clocks: the default arm of
the dec-side register read's case, which no run reached. The mutant
draw is the same 50 mutants with the same verdicts. Mutants 16 and 108
survive at both clocks (``runs/mutants.rst`` gives their reasons and the
unit bench that catches 108), and no mutant caught at 1.45 GHz survives at
1.6 GHz. Mutants 9, 23 and 24 were first caught by the reset_dec run
instead of the timeout run.

DRC windows of the grade
------------------------

Sign-off's drc check runs the deck on 71 of the die's 351 windows, a grid of
27 by 13 windows of 9.944 by 9.388 um. Seed 0 is the draw of the grade's
sign-off in the repeat run, the same 71 windows and stock markers as in
the release run and in release 1.2's run. Seeds 1 to 20 first ran during
and after the release run, and the restart emptied their folders. In the
repeat, seeds 1 to 28 ran during and after the repeat run on a clean clone
of the repository with copies of the grade's final DEF, GDS, netlist and
database (MD5 of the DEF ``74122fb3``). Seeds 1 to 20 drew the same windows
and found the same marker counts as the first time. Each run has its own
folder, and the second line repeats the count::

   signoff run signoff/ccd_1600.toml -j 2 --only drc --seed N --out DIR
   $PYTHON_EXE scripts/drc_windows.py --die 268.488 122.04 --unchecked 0=DIR0 1=DIR1 ... 28=DIR28

    seed  windows   new  covered   share  markers    stock  verdict
       0       71    71       71   20.2%        0    37132  pass
       1       71    55      126   35.9%        0    36586  pass
       2       71    35      161   45.9%        0    37470  pass
       3       71    33      194   55.3%        0    37336  pass
       4       71    27      221   63.0%        0    37731  pass
       5       71    15      236   67.2%        0    37671  pass
       6       71    11      247   70.4%        0    37639  pass
       7       71     9      256   72.9%        0    37091  pass
       8       71     6      262   74.6%        0    37465  pass
       9       71     9      271   77.2%        0    35618  pass
      10       71     7      278   79.2%        0    36519  pass
      11       71     4      282   80.3%        0    36888  pass
      12       71     2      284   80.9%        0    37694  pass
      13       71     2      286   81.5%        0    37762  pass
      14       71     0      286   81.5%        0    36655  pass
      15       71     1      287   81.8%        0    36256  pass
      16       71     4      291   82.9%        0    36697  pass
      17       71     3      294   83.8%        0    36672  pass
      18       71     2      296   84.3%        0    37814  pass
      19       71     1      297   84.6%        0    37432  pass
      20       71     2      299   85.2%        0    36046  pass
      21       71     3      302   86.0%        0    36709  pass
      22       71     3      305   86.9%        0    37085  pass
      23       71     1      306   87.2%        0    36874  pass
      24       71     1      307   87.5%        0    37121  pass
      25       71     0      307   87.5%        0    38755  pass
      26       71     1      308   87.7%        0    37040  pass
      27       71     1      309   88.0%        0    36593  pass
      28       71     0      309   88.0%        0    37790  pass
   PASS  drc windows: 309 of 351 checked at least once (88.0%, goal 75%)
    12  #.#.....###...###########.#
    11  ###.###.#################..
    10  .##.##.###################.
     9  .##.######.################
     8  ###.#######################
     7  .##.##.###################.
     6  ###.##..##.################
     5  .##########################
     4  ###########################
     3  .##.#######################
     2  .########################..
     1  .#########################.
     0  .#######################...

No run found a marker outside the classes that stock blocks also break, so
no fix was needed. The map shows the checked windows (#) and the 42 that
no draw reached (.), top row first::

     12  #.#.....###...###########.#
     11  ###.###.#################..
     10  .##.##.###################.
      9  .##.######.################
      8  ###.#######################
      7  .##.##.###################.
      6  ###.##..##.################
      5  .##########################
      4  ###########################
      3  .##.#######################
      2  .########################..
      1  .#########################.
      0  .#######################...

27 of the unchecked windows overlap an SRAM, which the deck reads as a
black box with its LEF pins. They lie among the SRAM columns in the left
half of the die and over the output buffer's SRAM at the right edge. The
other 15 lie at or near the die's edges: the lower right corner, the top
row and the left and right columns. Seeds above 28 were not run, so these
42 windows have not been checked on the grade's layout:

- over an SRAM: (0,2) (0,3) (3,3) (0,5) (3,6) (6,6) (7,6) (10,6) (0,7) (3,7) (6,7) (3,8) (0,9) (3,9) (10,9) (0,10) (3,10) (6,10) (26,10) (3,11) (7,11) (26,11) (3,12) (4,12) (6,12) (7,12) (11,12)
- at the edges: (0,0) (24,0) (25,0) (26,0) (0,1) (26,1) (25,2) (26,2) (26,7) (25,11) (1,12) (5,12) (12,12) (13,12) (25,12)

Estimates and what was not run
------------------------------

- The SRAMs have typical timing views only, so every path through them, and
  their share of power and IR drop, is an estimate at SS and FF.
- Sign-off's mutant draw does not fall on the saturation logic of 1.1; the
  planted faults stand in. Mutants 16 and 108 survive at both clocks.
- Leakage at SS and with the clocks stopped was not run.
- The modem top's own drop and a top with real registers were not run.
