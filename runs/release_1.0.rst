Release 1.0
===========

Release 1.0 of ``ccd`` is commit ``1eac70d``. It was built and signed off
from a clean checkout of that commit with an empty ``build/`` (a link to an
empty folder), on this machine, in one command::

   git clone <repository> rel && cd rel && ln -s /var/cache/ccd-release build
   make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran synthesis, the floorplan, placement, clock trees,
routing, the ECO stage in three passes and the GDS merge, then ``make views``
(the abstract, six timing models, SPEF, netlist, DEF, GDS, both constraint
files and the hold report, with the view check, the model check against the
layout and the stand-in top), ``make generated``, the whole sign-off run
under the release bars (``signoff run signoff/ccd.toml --release --out
build/signoff/full``), and then every own check. It started at 22:54 and
ended at 23:31 (36 minutes 52 seconds), with exit status 0. The release bars
fail on any open item, and ``signoff/pending`` is empty, so the one run
stands for both ``make signoff`` and ``signoff run --release``.

Verdicts
--------

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ccd: 30 passed; not applicable: frozen, antenna, levels, faults

The other 22 checks passed as well. ``frozen`` has no ``[frozen]`` table,
the kit has no antenna rules, the block has no hardened level, and no
``[[fault]]`` is listed. ``record`` compared the run's figures with
``runs/signoff.csv``, which the whole run on the same layout (``closure-9``)
had written.

.. table:: Own checks and view checks

   ======================== ====== ===================================================
   check                    exit   result
   ======================== ====== ===================================================
   view check               0      14 passed, 0 failed
   models against layout    0      462 arcs each, SS, TT and FF in both modes, largest
                                   difference 3.04 ps against 4 ps
   stand-in modem top       0      504 passed at SS and FF in both modes
   floorplan and scan       0      all passed
   routed layout, both      0      no marker, no unconstrained endpoint, slack met
   modes
   equivalence              0      both jobs EQUIVALENT
   cells                    0      SLVT 3.9% of 88,376 cells
   hold report              0      1.90% of cell area
   clock report             0      36 of 36 rows, no tree pin over 90 ps
   scan shift               0      16 chains intact
   reset                    0      outputs known on the RTL and the netlist
   ======================== ====== ===================================================

Main figures
------------

.. table:: Release 1.0 against the specification

   ============================== ======================= ==========================
   figure                         specification           release 1.0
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
   synthesized cells              at most 170,000         74,710
   cells as placed                85,000 planned          88,376
   hold buffers                   under 7% of cell area   1.90%
   coverage, lines and branches   90%                     99.9%, 99.6%
   mutants, all and control       85%, 70%                96.7%, 95.0%
   router and DRC markers         none                    0 and 0
   ============================== ======================= ==========================

Estimates and what was not run
------------------------------

- The SRAMs have typical timing views only. Every path through an SRAM is an
  estimate at SS and FF, and so are the SRAMs' share of power and IR drop
  (3 mW each, as the specification's limits state).
- The drc check of the release run covered 71 of the die's 351 windows.
  Eight further seeds on the same layout brought it to 267 (76.1%,
  ``runs/drc_windows.rst``). 84 windows have not been checked.
- Power and IR come from activity without cell delays, so glitch power is
  left out.
- The modem top's own drop down to M7 and its timing with a real tree were
  not run. The stand-in top of the integration check has no registers.
- Mutants 16 and 108 survive sign-off's mutant run. Mutant 108 is caught by
  the sequencer unit bench, which that run does not use (``runs/mutants.rst``).
