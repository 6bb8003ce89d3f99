Whole sign-off on the clock-balanced layout
===========================================

Sign-off 2 and sign-off 3 are whole runs of ``signoff run signoff/ccd.toml
--record`` on the final layout of ``make final`` at commit ``3118615``: the
RTL of ``07fdfac`` through the flow with the ECO stage's clock balance
(``eco-3`` in ``runs.csv``), in both modes at SS, TT and FF. Each took 21
minutes on this machine, with at most 11 GB resident.

Sign-off 2 passed 28 checks and failed ``record`` alone: the open item
``ccd:record`` still stood in ``signoff/pending`` although nothing failed
under it, and sign-off asks for such a row to go. It wrote
``runs/signoff.csv``. With the row removed (commit ``5c22430``), sign-off 3
gave ``SIGNOFF PASS``, and its figures equal the recorded ones.

.. table:: Checks of sign-off 3

   ===================================================== ===========================================
   checks                                                verdict
   ===================================================== ===========================================
   lock, design, size, bench, structure, coverage        pass
   mutants, equiv, rtl, gatesim, crossings               pass
   placement, grid, macros, routing, drc, lvs            pass
   parasitics, corners, slack, electrical, clocks        pass
   sdc, constrained, exceptions, power, ir, goals        pass
   frozen, rebuilt, antenna, levels, faults, record      nothing to judge
   ===================================================== ===========================================

Report lines
------------

::

   PASS  slack        36 of 36 items passed, 574 s
         note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are
               typical only
   PASS  electrical   13 of 13 items passed, 560 s
   PASS  drc          3 of 3 items passed, 922 s
         note: the deck ran on 71 of the die's 351 windows; --seed draws others
         note: 34575 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1029 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_codeword_cycles=2048 bench_latency_cycles=2006 synth_cells=74535 die_area_um2=32766
            core_area_um2=31927 cell_area_um2=16244 wire_length_um=6.169e+05 power_mw=225.64
            period_ns=0.68966 setup_slack_ns=0.073222 hold_slack_ns=0.006924 timed_endpoints=1.0583e+05
            exceptions=12 excepted_endpoints=340 max_delays_ns=4.146
   SIGNOFF PASS ccd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Main figures (sign-off 3)

   ================================= ==============================================
   figure                            value
   ================================= ==============================================
   setup slack, func, SS / TT / FF   +73.2 / +242.6 / +331.3 ps
   hold slack, func, SS / TT / FF    +18.3 / +14.5 / +7.5 ps
   hold slack, shift, SS / TT / FF   +18.3 / +13.0 / +6.9 ps
   worst slew, SS                    286.2 ps (limit 320), at an SRAM trunk buffer
   port skew, dec_clk, SS            12.6 ps (limit 34.5)
   static IR drop, VDD / VSS         2.59% / 2.51% (limit 3%)
   power, workload at TT             225.6 mW
   lines and branches covered        99.9% and 99.6%
   mutants caught                    96.7%, control 95.0%
   cell area                         16,244 um2
   router markers, DRC markers       0, 0
   ================================= ==============================================

Not judged
----------

The kit has no antenna rules, so ``antenna`` had nothing to judge. The DRC
deck ran on 71 of the die's 351 windows, which sign-off draws, and left the
rest unchecked. ASAP7 has no LVS deck: sign-off traced the GDS's metal and
vias to the cells' pins and extracted no device. The SRAMs have typical
timing views only, so paths through them are estimates at SS and FF, and their
power is only what their Liberty states. Power activity comes from a run
without cell delays, so glitch power is left out. The two mutant survivors
are listed with their reasons in ``runs/mutants.rst``.

``make signoff`` at commit ``e5824ca`` rebuilt nothing but the hand-off
views, ran the whole sign-off again and then every own check, in 29 minutes.
Sign-off gave ``SIGNOFF PASS`` with 29 checks, ``record`` among them, which
compared the run's figures with ``runs/signoff.csv``, and every own check
passed.

The project's own checks ran on the same layout: ``check-cells`` (SLVT 4.3%),
``hold-report`` (4.22%), ``clock-report`` (all 36 rows), ``scan-sim`` (16
chains), ``reset-sim`` (RTL and netlist), ``check-floorplan``, ``equiv`` and
``check-route``, which passes every item but the 33 unconstrained functional
endpoints that ``signoff/pending`` lists (``runs/own_checks.rst``).
