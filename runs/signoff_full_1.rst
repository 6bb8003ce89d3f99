First whole sign-off run
========================

The whole sign-off run (``signoff run signoff/ccd.toml``) ran on the final
layout of ``make final`` at commit ``3f076e7`` (the ECO stage of ``91c6ffe``
on the RTL of ``07fdfac``), in both modes at SS, TT and FF. It took 21
minutes. Its verdict was ``SIGNOFF FAIL``: 22 checks passed, 7 failed, and 5
had nothing to judge.

.. table:: Checks

   ===================================================== ===========================================
   checks                                                verdict
   ===================================================== ===========================================
   lock, design, bench, coverage, mutants, gatesim       pass
   size, equiv, rtl                                      pass
   placement, grid, macros, routing, drc, lvs            pass
   parasitics, corners, clocks, sdc, constrained,        pass
   exceptions, goals
   structure                                             fail: 16 unread inputs (cfg_wdata[31:16])
   crossings                                             fail: 422 crossings with no entry
   power, ir                                             error: the workload was named by plusargs
                                                         that match no run name
   slack                                                 fail: hold at FF in func, at TT and FF in
                                                         shift
   electrical                                            fail: 102 pins over the slew limit at SS
   record                                                error: no row in runs/signoff.csv yet
   antenna, frozen, rebuilt, levels, faults              nothing to judge
   ===================================================== ===========================================

Report lines
------------

::

   FAIL  slack        33 of 36 items passed, 529 s
         fail hold/func/FF: -0.009476 ns (at least 0), u_comb.slot_a_q[1]$_DFFE_PP_/QN to
              u_fea.g_bank[2].u_ram.u_macro/raddr_in[6]; 10 of 52773 endpoints miss, by 0.05124 ns in all
         fail hold/shift/TT: -0.007348 ns (at least 0), u_feb.full_q[1]$_DFFE_PP_/QN to
              u_align.u_full_sync.stage1_q[5]$_DFF_P_/D; 8 of 52812 endpoints miss, by 0.0281 ns in all
         fail hold/shift/FF: -0.017441 ns (at least 0), u_feb.full_q[1]$_DFFE_PP_/QN to
              u_align.u_full_sync.stage1_q[5]$_DFF_P_/D; 19 of 52812 endpoints miss, by 0.1743 ns in all
   FAIL  electrical   11 of 13 items passed, 519 s
         fail slew/func/SS: 102 pins over; worst rebuffer13343/A 0.3542 ns (at most 0.32),
              scan_en_buffer0_205/A 0.3541 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 815 s
         note: the deck ran on 71 of the die's 351 windows; --seed draws others
   figures: bench_codeword_cycles=2048 bench_latency_cycles=2006 synth_cells=74535
            die_area_um2=32766 cell_area_um2=16297 setup_slack_ns=0.028359 hold_slack_ns=-0.017441

.. table:: Main figures

   ================================= ==================
   figure                            value
   ================================= ==================
   setup slack, func, SS             +28.4 ps
   hold slack, func, SS / TT / FF    +18.4 / +10.5 / -9.5 ps
   hold slack, shift, SS / TT / FF   +3.4 / -7.3 / -17.4 ps
   clock skew (sign-off's figure)    48.2 ps
   largest mean clock arrival        339.8 ps (pkt_clk, SS)
   synthesized cells                 74,535
   placed cells                      95,142
   cell area                         16,297 um2
   die                               268.488 x 122.040 um
   lines and branches covered        99.9% and 99.6%
   mutants caught                    96.7%, control 95.0%
   router markers, DRC markers       0, 0
   ================================= ==================

Diagnosis and fix
-----------------

Structure, crossings, power and ir failed on the configuration, not on the
design. The upper half of cfg_wdata feeds no register, since every register
is 16 bits or less, and is now allowed with that reason. Every crossing is
now listed with its scheme: the reset pins into their synchronizers, the
full, consumed, request and acknowledge levels into two-flop synchronizers,
and the frame numbers, register address, data and read data as data held
under those levels. The workload for power is now named by its run name.

The hold misses are small (at most 17.4 ps) and lie on paths that the flow's
own timing, with one scene per corner, read as met. The slew misses are on
long repair buffer chains and the scan enable tree at SS. Both go to the ECO
stage. The DRC check ran the kit's deck on a sample of windows, as the note
says.
