Own checks beside sign-off
==========================

Five checks hold ``ccd`` to targets that sign-off does not measure. Each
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
``scan-sim``        a 256-bit pattern through each of the 16 chains of the     length as stitched, pattern
                    netlist written from the layout, scan_en high, all five    intact
                    clocks at 100 MHz in phase
``reset-sim``       m_axis_tvalid, m_axis_tlast and cfg_ack after the five     never unknown
                    resets at their minimum lengths, on the RTL and the
                    netlist, in four states
==================  =========================================================  =================================

The targets read ``LAYOUT_DB`` and ``LAYOUT_DEF``, by default the final
layout under ``build/final``. The two reports time the layout in the router's timing engine with
one scene for each mode and corner, on extracted wires once the layout is
routed. The SRAMs' single typical view serves all three corners.

Hold buffers are found by the names that hold repair gives them
(``hold`` and a number). Buffers in series form a chain, and each chain is
classed by the worst hold path through it over all six scenes: ports, scan
shift (the path ends on SI), front-end write ports, SRAM inputs, dec/pkt 2:1,
shift-mode crossings (start and end on different clock pins) or within one
domain. For each corner the report also gives the area of the chains whose
path would miss hold there without them, estimated as the slack less the
chain's delay on the path.

Clock arrivals are the late rising arrivals at register and SRAM clock pins,
with the constraints' 5% derate, so insertion and skew are about 5% above those
of the bare tree. The constraints set no clock-path transition limit, so no
clock-pin slew is measured here.

Results on the routed layout
----------------------------

The checks ran on a routed layout of the clock tree and routing scripts as
they stood before their first commit. It holds 91,811 standard cells of
15,999 um2 besides fill and taps.

==================  ======  ==================================================================
Target              Exit    Result
==================  ======  ==================================================================
``check-cells``     0       SLVT 4.3% of 91,811 cells (LVT 8.7%, RVT 86.9%)
``hold-report``     0       8,978 hold buffers in 6,594 chains, 707.5 um2, 4.42% of cell area
``clock-report``    1       14 of 36 rows miss, all for skew (table below)
``scan-sim``        0       16 chains pass: twelve of 2,010 or 2,008 flops on dec_clk, 212 on
                            pkt_clk, 529 on each link clock (inverted), 94 on cfg_clk
``reset-sim``       0       all three outputs known from 10 ns (cfg_ack from 50 ns) to 2,050 ns,
                            on the RTL and the netlist
==================  ======  ==================================================================

Hold buffer area by class, and the part that each corner needs:

======================  ========  =========  =======  =========  =========  =========
Class                   Buffers   um2        Share    SS needs   TT needs   FF needs
======================  ========  =========  =======  =========  =========  =========
ports                   300       26.19      0.16%    0.70       5.72       11.91
scan shift              6,302     490.44     3.07%    7.41       20.73      164.62
front-end write ports   332       25.52      0.16%    0          0          1.49
SRAM inputs             1,947     158.25     0.99%    28.97      130.27     151.88
dec/pkt 2:1             5         0.36       0.00%    0          0          0
shift-mode crossings    0         0          0%       0          0          0
within one domain       92        6.71       0.04%    0          0          0.22
======================  ========  =========  =======  =========  =========  =========

At FF about 330 um2 of the 707.5 um2 stand on paths that would miss hold
without them. The rest keeps the repair's margin. Ports still miss hold by
7.1 ps at FF.

Clock trees in the functional mode (the shift mode gives the same figures):

=========  ======================  ===========  ========  ===================  ===================
Corner     Group                   Insertion    Skew      Registers            SRAM clock pins
=========  ======================  ===========  ========  ===================  ===================
SS         dec_clk                 361.0        158.6     283.0 to 323.9       202.4 to 361.0
SS         rxa_clk                 312.6        72.8      296.3 to 312.6       239.8 to 280.0
SS         dec_clk with pkt_clk    361.0        158.6     276.5 to 323.9       202.4 to 361.0
TT         dec_clk                 273.1        118.5     209.5 to 244.3       154.6 to 273.1
FF         dec_clk                 223.7        95.8      167.2 to 199.8       128.0 to 223.7
=========  ======================  ===========  ========  ===================  ===================

Every insertion delay is within 380 ps. The registers of each domain lie
within 41 ps, and dec_clk's with pkt_clk's within 48 ps. The SRAM clock pins
break the window. The earliest, ``u_dec.g_chk[1].u_ram.u_macro/wclk``, comes
81 ps before dec_clk's first register at SS. The latest, the read clock of
``u_feb.g_bank[1].u_ram.u_macro``, comes 37 ps after the last. rxa_clk misses by
12.8 ps at SS through its SRAM write clocks, and rxb_clk meets with 1.6 ps to
spare.

A later routed layout of the same scripts has two nets that touch another
net's metal (``net5809`` and ``net5817``). Extraction refuses it, so
``hold-report`` and ``clock-report`` stop there with exit 2 and no figures.
On that layout ``check-cells`` gives SLVT 3.2% of 91,211 cells, and
``scan-sim`` and ``reset-sim`` pass.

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
=================  ================================================  ======  ===================================================

The scan and reset runs on edited netlists used the targets' file lists with
the edited netlist in place of ``build/sim/ccd.v``.

On the RTL, the same reset defect (``ack_q`` left out of the reset) passes.
While the synchronized reset is still unknown, the RTL's ``if`` takes its
else branch, and the port's default state clears ``ack_q`` on the first
cfg_clk edge. The netlist gives no such help, and cfg_ack there is known only
from 27.9 ns against 7.9 ns in the RTL, so the netlist run is the one that
counts.

Not run
-------

The checks have not yet run on a database that the make flow built past
placement, nor on the ECO stage's output.
