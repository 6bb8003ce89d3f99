Release 1.2
===========

Release 1.2 of ``ccd`` is commit ``57d8e35``: the 1.6 GHz grade of revision
1.1 (``runs/g1600.rst``), beside releases 1.0 and 1.1, which it leaves as
they were. It was built and signed off from a clean checkout of that commit
with an empty ``build/`` (a link to an empty folder), on this machine, in one
command::

   git clone <repository> rel12 && cd rel12 && ln -s /var/cache/ccd-rel12 build
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran the 1.0 flow to GDS, its views and view checks, ``make
generated``, revision 1.1's patched sources and their synthesis, the ECO
stage on 1.0's final database with its GDS and views, the grade's synthesis
and flow to GDS with its views, then for each of 1.0, the ECO and the grade
the whole sign-off under the release bars and the own checks of that
layout. It started at 06:19 and ended at 08:06 (107 minutes). A CI check of
the same commit shared the machine for its first 42 minutes. make exited
with status 2, because the grade's sign-off failed under the release bars,
as below. No own check failed.

Verdicts
--------

::

   SIGNOFF PASS ccd: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ccd_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL ccd_1600 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, levels, faults

Each run compared its figures with its own rows of ``runs/signoff.csv``
(``record`` passed 17 of 17 items on the ECO and on the grade). The layouts
are those of the main build: the final DEFs of 1.0 (MD5 ``b6e52fd9``), the
ECO (``d80e29e4``) and the grade (``74122fb3``) are the same files.

The grade passed every layout, timing, power, DRC, LVS, equivalence and
goal check. Its four failed checks have one cause, which every failing item
names::

   FAIL  bench        15 of 19 items passed
         fail run/test=latency,seed=12: BENCH FAIL: 2 errors, after: ERROR dec cycle 7423:
         frame 65534: first TVALID 2007 cycles after E, outside 2004..2006

The locked testbench expects the first TVALID 2,004 to 2,006 dec_clk cycles
after the completing beat's edge E. The front end raises a slot's full level
two rx_clk cycles after that beat, 8.29 dec_clk cycles at 1.45 GHz and 9.14
at 1.6 GHz, so at 625 ps every codeword comes one cycle later from E
(2,005 to 2,007), with the latency from release unchanged at 1,986 cycles.
The runs latency, reset_cfg, reset_all and errors each measure a codeword
at 2,007 cycles and fail. The coverage and mutant runs stop at the failing
latency run, and the gate-level runs of both netlists fail exactly as the
RTL runs do. The limit itself, at most 2,150 cycles and the same for every
codeword, holds. Every failed item stands in ``signoff/pending`` with this
cause, and the release bars fail an open item, so the grade is not signed
off. The RTL and the testbench are locked for the grade, so neither was
changed.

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
   cells                        0      SLVT 3.9% (1.0, ECO), 6.9% of 88,280 (grade)
   hold report                  0      1.90% of cell area (1.0, ECO), 1.86% (grade)
   clock report                 0      36 of 36 rows and no tree pin over 90 ps, each
   scan shift                   0      16 chains intact, each
   reset                        0      outputs known on RTL and netlist, each
   ECO unit benches             0      8 passed
   abstract against 1.0's       0      ECO and grade: outline and 255 pins with 345
                                       shapes equal
   ============================ ====== ===============================================

Main figures of the grade
-------------------------

.. table:: The 1.6 GHz grade's sign-off against the specification

   ============================== ======================= ==========================
   figure                         specification           release 1.2
   ============================== ======================= ==========================
   dec_clk, pkt_clk               625, 1,250 ps           met at every corner
   throughput                     2,048 cycles a codeword 2,048
   release to first word          at most 2,150 cycles    2,007 (from E, largest)
   setup slack, SS                0 or more               +43.1 ps (u_align)
   hold slack                     0 or more               +4.9 ps (shift mode, FF)
   clock edges                    at most 90 ps           66.3 ps (SS)
   clock insertion, SS            at most 380 ps          321.9 ps
   skew, dec_clk with pkt_clk     at most 60 ps           45.6 ps (FF)
   static IR drop                 at most 3%              1.24%, 3.3 mW SRAMs
   power, workload at TT          none stated             244.2 mW
   leakage, workload at TT        none stated             2.66 mW
   die area                       at most 32,767 um2      32,766 um2, 1.0's outline
   synthesized cells              at most 170,000         74,826
   cells as placed                85,000 planned          88,280
   SLVT share                     at most 32%             6.9%
   hold buffers                   under 7% of cell area   1.86%
   coverage, mutants              90%; 85%, 70%           not measured (open)
   router and DRC markers         none                    0 and 0
   ============================== ======================= ==========================

The bench's own latency figure reads 2,006, because sign-off counts it from
the runs that passed. The failing runs' logs give 2,007. The 1.0 and ECO
sign-offs gave their release figures again (1.0: setup +24.5 ps, hold
+4.6 ps; ECO: the same, 402 cells added, 859 nets rerouted, 0 cells moved).
The hold report read the grade's six scenes within 1.5 ps of sign-off.

Estimates and what was not run
------------------------------

- The SRAMs have typical timing views only, so every path through them, and
  their share of power and IR drop, is an estimate at SS and FF.
- The grade's drc check covered sign-off's draw of 71 windows. No further
  seed ran on the grade's layout.
- Coverage and mutants were not measured at 1.6 GHz, since they need a
  passing bench. The RTL is revision 1.1's, which reached 99.9% and 99.8%
  coverage and caught 96.7% and 95.0% of mutants at 1.45 GHz.
- Leakage at SS and with the clocks stopped was not run.
- The modem top's own drop and a top with real registers were not run.
