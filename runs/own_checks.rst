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

Results on the final layout
---------------------------

The checks ran on the final layout of commit ``3118615`` (``eco-3`` in
``runs.csv``), the layout of sign-off 3. It holds 94,417 standard cells of
16,244 um2 besides fill, taps and SRAMs.

==================  ======  ==================================================================
Target              Exit    Result
==================  ======  ==================================================================
``check-cells``     0       SLVT 4.3% of 94,417 cells (LVT 8.2%, RVT 87.5%)
``hold-report``     0       8,738 hold buffers in 6,418 chains, 685.2 um2, 4.22% of cell area
``clock-report``    0       all 36 rows pass (table below)
``scan-sim``        0       16 chains pass: eleven of 2,012 flops and one of 2,009 on dec_clk,
                            212 on pkt_clk, 529 on each link clock (inverted), 94 on cfg_clk
``reset-sim``       0       all three outputs known from 10 ns (cfg_ack from 50 ns) to 2,050 ns,
                            on the RTL and the netlist
==================  ======  ==================================================================

Hold buffer area by class, and the area of the chains whose paths would miss
hold without them at each corner:

======================  ========  =========  =======  =========  =========  =========
Class                   Buffers   um2        Share    SS needs   TT needs   FF needs
======================  ========  =========  =======  =========  =========  =========
ports                   309       27.10      0.17%    0.20       8.88       18.85
scan shift              6,332     484.46     2.98%    5.70       27.09      150.89
front-end write ports   1,383     116.74     0.72%    0          0          46.92
SRAM inputs             594       47.59      0.29%    0          0.32       18.31
dec/pkt 2:1             24        1.84       0.01%    0          0          0
shift-mode crossings    0         0          0%       0          0          0
within one domain       96        7.46       0.05%    0          0          0.48
======================  ========  =========  =======  =========  =========  =========

Clock trees in the functional mode (the shift mode gives the same figures), in
ps, late arrivals with the 5% derate:

=========  ======================  ===========  ========  ===================  ===================
Corner     Group                   Insertion    Skew      Registers            SRAM clock pins
=========  ======================  ===========  ========  ===================  ===================
SS         dec_clk                 375.4        49.4      342.3 to 375.4       326.1 to 334.7
SS         pkt_clk                 361.2        31.5      354.4 to 361.2       329.7
SS         rxa_clk                 359.9        34.1      344.7 to 359.9       325.8 to 328.6
SS         rxb_clk                 348.6        39.0      323.1 to 348.6       309.6 to 311.3
SS         cfg_clk                 337.7        2.8       334.9 to 337.7       none
SS         dec_clk with pkt_clk    375.4        49.4      342.3 to 375.4       326.1 to 334.7
TT         dec_clk                 278.0        50.2      249.1 to 278.0       227.8 to 241.3
FF         dec_clk                 227.2        55.2      197.1 to 227.2       172.0 to 192.5
=========  ======================  ===========  ========  ===================  ===================

The tightest rows are dec_clk's at FF (55.2 ps of skew) and its insertion
delay at SS (375.4 ps). On the layout before the ECO's clock balance
(``eco-2``) the report failed 14 rows: dec_clk's skew was 69.5 ps and its
insertion delay 388.0 ps at SS (``runs/route_flow.rst``).

Earlier layouts
---------------

On the first routed layout (91,811 cells) ``hold-report`` gave 4.42% and
``clock-report`` failed 14 rows, all for skew: the SRAM clock pins of dec_clk
spread from 202 to 361 ps at SS against registers at 283 to 324 ps. A later
routed layout had two nets that touched another net's metal, and extraction
refused it, so ``hold-report`` and ``clock-report`` stopped there with exit 2
and no figures.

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

``make views`` ends with ``scripts/check_views.py``, which compares the pins
of the abstract and the three timing models with the netlist's ports. On the
views of the final layout it passed all 8 items. With the ``rxa_valid`` pin
cut from a copy of the abstract it failed that item with exit 1 (``1
missing, such as rxa_valid``), and with ``ccd_tt.lib`` gone it failed with
``FAIL  input``.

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
