Release 1.1
===========

Release 1.1 of ``ccd`` is commit ``6926977``: release 1.0's layout with the
saturating-counter ECO of ``runs/eco_1.1.rst``. It was built and signed off
from a clean checkout of that commit with an empty ``build/`` (a link to an
empty folder), on this machine, in one command::

   git clone <repository> rel11 && cd rel11 && ln -s /var/cache/ccd-rel11 build
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran the 1.0 flow to GDS, its views and view checks, ``make
generated``, the ECO's patched sources and their synthesis, the ECO stage on
1.0's final database with its GDS, the ECO's views and view checks, then the
whole sign-off of 1.0 under the release bars (``signoff/ccd.toml``) and 1.0's
own checks, then the whole sign-off of the ECO under the release bars
(``signoff/ccd_eco.toml``) and the ECO's own checks. It started at 02:14
and ended at 03:38 (83 minutes 33 seconds), with exit status 0. The machine
also ran a CI check of the same commit and DRC draws of other seeds during
that time. ``signoff/pending`` is empty, so the run stands for ``signoff run
--release`` of both configurations.

Verdicts
--------

::

   SIGNOFF PASS ccd: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ccd_eco: 32 passed; not applicable: antenna, levels

Both runs compared their figures with their own rows of
``runs/signoff.csv`` (``ccd`` from 1.0's release, ``ccd_eco`` from the
ECO's first whole run on the same layout). The ECO's goals held: cells_moved
0, cells_added 402 of at most 440, nets_rerouted 859 of at most 930.

.. table:: Own checks and view checks

   ============================ ====== ===============================================
   check                        exit   result
   ============================ ====== ===============================================
   1.0 layout checksums         0      DEF and netlist equal the release 1.0 run's
   view checks, both layouts    0      14 passed; resolved constraints 4 passed each
   models against layout        0      462 arcs each, largest difference 3.04 ps
   stand-in modem top           0      504 passed at SS and FF in both modes, on
                                       both layouts
   routed layout, both modes    0      both layouts: no marker, nothing unconstrained
   equivalence                  0      1.0: both jobs EQUIVALENT; ECO: patched RTL
                                       with its synthesis, and that synthesis with
                                       the ECO netlist, both EQUIVALENT
   cells                        0      SLVT 3.9% of 88,376 (1.0) and 88,778 (ECO)
   hold report                  0      1.90% of cell area on both
   clock report                 0      36 of 36 rows, no tree pin over 90 ps, both
   scan shift                   0      16 chains intact, both
   reset                        0      outputs known on RTL and netlist, both
   ECO unit benches             0      8 passed
   abstract against 1.0's       0      outline and 255 pins with 345 shapes equal
   ============================ ====== ===============================================

Main figures
------------

.. table:: Release 1.1 (the ECO's sign-off) against the specification

   ============================== ======================= ==========================
   figure                         specification           release 1.1
   ============================== ======================= ==========================
   throughput                     2,048 cycles a codeword 2,048
   release to first word          at most 2,150 cycles    2,006
   setup slack, SS                0 or more               +24.5 ps (u_align)
   hold slack                     0 or more               +4.6 ps (shift mode, FF)
   clock edges                    at most 90 ps           65.8 ps (SS)
   clock insertion, SS            at most 380 ps          316.9 ps
   skew, dec_clk with pkt_clk     at most 60 ps           50.8 ps (SS)
   static IR drop                 at most 3%              1.13% (VDD), 1.11% (VSS)
   power, workload at TT          none stated             225.0 mW
   die area                       at most 32,767 um2      32,766 um2
   synthesized cells              at most 170,000         74,753
   cells as placed                85,000 planned          88,778
   hold buffers                   under 7% of cell area   1.90%
   coverage, lines and branches   90%                     99.9%, 99.8%
   mutants, all and control       85%, 70%                96.7%, 95.0%
   router and DRC markers         none                    0 and 0
   ============================== ======================= ==========================

The 1.0 sign-off in the same run gave 1.0's release figures again: setup
+24.5 ps, hold +4.6 ps, 74,710 synthesized and 88,376 placed cells, 225.0 mW,
1.13% drop. The layout is the release's (``check-release-layout``).

Estimates and what was not run
------------------------------

- The SRAMs have typical timing views only, so every path through them, and
  their share of power and IR drop, is an estimate at SS and FF.
- The drc check covered 71 windows; eight further seeds brought the ECO
  layout to 267 of 351 (``runs/eco_1.1.rst``). 84 windows were not checked.
- Sign-off's mutant draw did not fall on the new logic. The planted faults of
  the ECO configuration stand in for it, and each failed a bench.
- Review finding E8 (a dec reset during a read's acknowledge) is 1.0
  behaviour and has no test.
- The modem top's own drop and a top with real registers were not run.
