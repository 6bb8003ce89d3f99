Floralan-CCD integration notes
==============================

``ccd`` is delivered as one hard block for the modem top, in two grades
with one outline and one set of pins. ``make r13-views`` writes the
hand-off views of the 1.45 GHz block into ``build/r13/views`` from its final
layout, and ``make r13g-views`` those of the 1.6 GHz grade into
``build/r13g/views``. Each figure below names the run that gave it.

Block outline and pins
----------------------

The block is 268.488 um wide and 122.040 um high (32,766 um2) and uses M1 to
M7. M8 and M9 are free for the top's grid and routing. Keep the block in R0 or
MY, so that its M4 pins stay horizontal.

.. table:: Pin edges

   ======== ====== ==============================================================
   edge     layer  pins
   ======== ====== ==============================================================
   west     M4     ``rxa_*`` (north half), ``rxb_*`` (south half), with their
                   clocks and resets
   east     M4     ``m_axis_*``, ``pkt_clk``, ``pkt_rst_n``, ``dec_clk``,
                   ``dec_rst_n``
   south    M5     ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``,
                   ``scan_in[15:0]``, ``scan_out[15:0]``
   ======== ====== ==============================================================

Power
-----

VDD and VSS are M7 straps, 0.544 um wide at a 5.696 um pitch, 46 of each,
which the abstract gives as the supply pins. A VDD and VSS pair stands over
every SRAM column. Drop them onto your M8 and M9 grid with vias at every
crossing. The block's own static drop was 1.13% on VDD and 1.11% on VSS in
revision 1.2 at 1.45 GHz (release 1.5's sign-off run), with ideal supplies at
these straps, at the sustained workload's power (225.0 mW at TT) and 3 mW
for each active SRAM; revision 1.3's grade drops 1.24%, as revision 1.2's
did, and the 1.45 GHz block's figure of revision 1.3 comes with its whole
sign-off run. Your grid's drop down to M7 adds to it, so the top has 1.87%
of the 3% budget left at the 1.45 GHz block.

Clocks
------

.. table:: Clocks at the pins

   ========= =========== ======================================================
   clock     period      relation
   ========= =========== ======================================================
   dec_clk   689.655 ps  from the terminal PLL
   pkt_clk   1,379.31 ps same PLL, exactly twice dec_clk's period, rising edges
                         aligned at the pins
   rxa_clk   2,857.14 ps demodulator A, asynchronous to every other clock
   rxb_clk   2,857.14 ps demodulator B, asynchronous to every other clock
   cfg_clk   10,000 ps   asynchronous to every other clock
   ========= =========== ======================================================

Each pin roots its own tree inside the block. The trees end at 280 to
319 ps at SS and 155 to 195 ps at FF (late arrivals at the registers with the
5% derate, the 1.45 GHz block's clock report), and the timing models carry
them as clock tree paths. Deliver dec_clk and pkt_clk
with their rising edges aligned at the block's pins. Inside, their registers
and SRAM clock pins lie within 60 ps of each other at every corner (46.9 ps
at SS, 44.1 ps at FF), so the 2:1 paths between them are timed as
synchronous. Every pin of every tree has an edge of at most 90 ps at every
corner, the limit that both constraint files set on clock paths (65.2 ps at
SS is the slowest). Keep your own clock edges at the block's pins within the
same limit.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers inside
the block, so the budget outside does not depend on the block's tree. The
constraints get that arrival from ``at_mean_arrival``, which sign-off and the
router provide. The timing models give the same checks and delays with the
block's tree included.

.. table:: Budgets outside the block (functional mode)

   ================================== ======== ============ ============
   ports                              clock    max outside  min outside
   ================================== ======== ============ ============
   ``rxa_*``, ``rxb_*`` inputs        link     1,290 ps     200 ps
   ``m_axis_tready``                  pkt_clk  550 ps       0 ps
   ``m_axis_*`` outputs               pkt_clk  550 ps       -100 ps
   ``cfg_*`` inputs and outputs       cfg_clk  5,000 ps     0 ps
   ``scan_in``, ``scan_out``          chain's  a fifth of   0 ps
                                               the period
   ``rxa_rst_n``, ``rxb_rst_n``       link     1,290 ps     200 ps
   ``dec_rst_n``                      dec_clk  138 ps       0 ps
   ``pkt_rst_n``                      pkt_clk  138 ps       0 ps
   ``cfg_rst_n``                      cfg_clk  5,000 ps     0 ps
   ================================== ======== ============ ============

The inputs were timed with a BUFx4 driver and the outputs with 5 fF of load.
The timing models were written without the driver, so set your own drivers
at the top. The SRAMs have only a typical timing view, so the block's paths
through them are estimates at SS and FF.

Resets
------

Every reset is active low and may be asserted and released at any time. The
block synchronizes each reset pin in its own domain and passes the
synchronized level on to every other domain that the reset reaches. Hold
each reset low for at least its minimum length: 55 ns for ``rxa_rst_n``,
``rxb_rst_n`` and ``dec_rst_n``, 50 ns for ``cfg_rst_n`` and 12 ns for
``pkt_rst_n``. The specification says what a reset of each domain alone
does.

Drive each reset from the reset controller of its own domain. Each reset pin
has a port budget against its own clock (table above) and keeps its hold
check. It reaches only its own domain's synchronizer, so the timing models
carry setup and hold arcs from each reset pin to its own clock pin and to no
other, and your top times the resets with its clocks and budgets alone, with
no timing exception.

Scan
----

The block has 16 scan chains, each inside one clock domain, and ``scan_en``
also enables every clock gate. In the shift mode all five clock pins carry
one 100 MHz clock in phase, and the constraints of that mode
(``ccd_shift.sdc``) time every path between domains.

.. table:: Scan chains

   ========== ========= ============ =======================
   chains     clock     flops        scan_out
   ========== ========= ============ =======================
   0 to 10    dec_clk   2,012 each   true
   11         dec_clk   2,009        inverted
   12         pkt_clk   212          true
   13         rxa_clk   529          inverted
   14         rxb_clk   529          inverted
   15         cfg_clk   94           true
   ========== ========= ============ =======================

A chain marked inverted gives the complement of the bits shifted in, since
ASAP7's scan flop has only an inverted output and the chain holds an odd
number of inversions. Reset and crossing synchronizers are on no chain.

Views
-----

.. table:: Hand-off views (``build/r13/views``, ``build/r13g/views``)

   ============================== ==================================================
   view                           content
   ============================== ==================================================
   ``ccd.lef``                    abstract: outline, pins, M7 supply straps,
                                  obstructions on M1 to M7
   ``ccd_ss.lib``, ``_tt``,       functional timing models, one corner each,
   ``_ff``                        written without the input driver
   ``ccd_shift_ss.lib``, ``_tt``, scan shift timing models, one clock a pin in phase
   ``_ff``
   ``ccd.spef``                   extracted parasitics of the final layout
   ``ccd.v``, ``ccd.def``,        netlist, layout and stream of the final layout
   ``ccd.gds``
   ``ccd_func_ss.sdc``, ``_tt``,  the constraints of each mode and corner as
   ``_ff``, ``ccd_shift_ss.sdc``, resolved on the final layout, with numbers and
   ``_tt``, ``_ff``               reference pins and nothing sourced
   ``ccd_func.sdc``,              the project's own constraints of both modes,
   ``ccd_shift.sdc``              which source the sign-off installation's helper
   ``hold/``                      hold report: buffers by path class, by mode and
                                  corner, with the margin the repair aimed at
   ============================== ==================================================

The shift models have one clock a pin, as the shift constraints do, and
the resolved shift constraints carry the 20 ps window between pins as hold
uncertainty. Each shift port budget counts from the mean arrival of its own
clock pin's tree.

The SRAMs have one typical timing view, which serves every corner, so every
path through an SRAM, and every model arc that passes one, is an estimate at
SS and FF. The constraints derate the SRAMs by 10% instead of 5% for that
reason. Each model was written in a session of its own corner.

Read ``ccd_<mode>_<corner>.sdc`` when you time the block's netlist with its
SPEF. ``ccd_func.sdc`` and ``ccd_shift.sdc`` are the project's own
constraints. They take each port budget's reference register from the clock
arrivals of the session that reads them, through a helper that only the
sign-off installation provides, so they cannot be read without it. Each
resolved file was written in a session of one corner with the wires read
first, as sign-off reads the constraints. It names the register that the
helper chose there and carries the budgets, drivers, loads, derates and
exceptions as plain numbers in ps. Its second line gives the worst setup and
hold slack of that session. ``make views`` reads each file back with only
the netlist, the SPEF and the kit's cells of its corner, and fails on any
message from the reader or a worst slack more than 0.1 ps from that line.
Each corner picks its own reference registers, so use the file of the corner
that you time. In the shift files every port budget counts from a register
behind a clock gate, so your timer must pass the clock through the gates
while ``scan_en`` is held at 1. OpenSTA 3.1.0 with the kit's SEQ libraries
as shipped does not, and times no input port of the shift mode.

The 1.6 GHz grade
-----------------

The 1.6 GHz grade drops into the same place. Its abstract has the outline
and pins of the 1.45 GHz block shape for shape (``make r13g-check-abstract``),
so the floorplan, the power grid's drop points and the pin wiring of the top
stand. Take its timing models and resolved constraints in place of 1.45 GHz
ones, and give the top the grade's clocks and budgets.

.. table:: What the top changes for the 1.6 GHz grade

   ================================== ================== ==================
   item                               1.45 GHz           1.6 GHz
   ================================== ================== ==================
   dec_clk period                     689.655 ps         625 ps
   pkt_clk period                     1,379.31 ps        1,250 ps
   ``m_axis_*`` max outside           550 ps             500 ps
   ``dec_rst_n``, ``pkt_rst_n`` max   138 ps             125 ps
   outside
   scan ports on dec_clk, pkt_clk     137.94, 275.87 ps  125, 250 ps
   tree ends at SS (late)             280 to 319 ps      300 to 332 ps
   tree ends at FF (late)             155 to 195 ps      170 to 206 ps
   dec_clk and pkt_clk skew, SS / FF  46.9 / 44.1 ps     49.1 / 54.1 ps
   block's own static drop (VDD)      1.13% (rev. 1.2)   1.24%
   ================================== ================== ==================

The grade's drop counts 3.3 mW for each active SRAM and the workload's power
at 1.6 GHz, so the top has 1.76% of the 3% budget left at this block.
The other clocks, budgets, resets and scan ports are as above. The grade's
ECO stage pads its outputs to 46 ps past their hold limit, because at FF
its pkt_clk tree ends 15 ps after the mean of its registers, and the stand-in
top times the shift mode's outputs from the latest tree.

.. table:: Stand-in top on the views of the 1.6 GHz grade

   ======  ======  =====================  =====================
   corner  mode    worst setup slack      worst hold slack
   ======  ======  =====================  =====================
   SS      func    +149.6 ps              +46.4 ps
   FF      func    +328.0 ps              +16.8 ps
   SS      shift   +4,100.3 ps            +58.2 ps
   FF      shift   +4,381.5 ps            +5.7 ps
   ======  ======  =====================  =====================

Checking an integration
-----------------------

After the pin check and the read-back of the resolved constraints,
``make views`` checks the views in two steps. First,
each timing model is timed against the layout it was written from: the flat
netlist with its SPEF, and the model as the one instance of a small top,
under the same boundary (zero port delays against each port's own clock,
a 30 ps input slew, 5 fF loads and the 5% derate). Every input's setup and
hold and every output's clock-to-output delays must agree within 4 ps, and
an arc that either side lacks is a failure. The reset pins have setup and
hold arcs against their own domain's clock like any other input. Second, a
stand-in for the modem top reads only the abstract and the models, with the
clocks, budgets, drivers and loads of these notes, and must show every block
pin constrained and no violation at SS and FF in both modes. It has no
timing exception, and a check (``scripts/check_top_sdc.py``) refuses any,
and any model arc from a reset pin to another domain's clock.

.. table:: Stand-in top on the views of the 1.45 GHz block

   ======  ======  =====================  =====================
   corner  mode    worst setup slack      worst hold slack
   ======  ======  =====================  =====================
   SS      func    +152.5 ps              +44.4 ps
   FF      func    +367.1 ps              +13.0 ps
   SS      shift   +4,152.9 ps            +45.3 ps
   FF      shift   +4,406.9 ps            +12.6 ps
   ======  ======  =====================  =====================

Both tables are from ``make r13-views`` and ``make r13g-views`` on revision
1.3's final layouts. Each model of the 1.45 GHz block agreed with the layout
within 2.96 ps, in both modes at every corner.

When you time your own top, note the following:

- Link ``ccd_<corner>.lib`` for the functional mode and
  ``ccd_shift_<corner>.lib`` for scan shift. Both hold the cell ``ccd``, so
  the same instance takes either.
- The models' delays are nominal and take your derate. Their checks already
  hold the block's 5% derate, so do not derate cell checks on the block.
- Balance your clock tree against the models' clock tree paths. The port
  budgets above then hold from the clock at your registers.
- Write no timing exception and declare no clock groups. Each interface,
  the resets included, meets block pins of its own clock only.
- Hold ``scan_en`` by case analysis in each mode. ``cfg_wdata[31:16]`` has
  no arc, since no register reads it.
- The scan inputs carry 5 to 20 fF of wire, which the model holds as a lumped
  pin load. With your driver their checks can be up to 10 ps pessimistic for
  setup and 8 ps optimistic for hold, so keep 8 ps of hold slack on them.
- In the shift mode, drive all five clock pins from one clock. The paths
  between domains inside the block are not in the models. The block keeps
  each of them with its capture pin up to 20 ps after its launch pin, so no
  crossing may lose more than 20 ps to your pins' offsets and to the early
  and late spread of your branches ahead of the pins, which no common path
  takes back (8.5 ps at SS and 4.5 ps at FF at the stand-in top). The block
  was signed off with each clock pin driven by a ``BUFx4_ASAP7_75t_R`` and no
  wire, so each pin's arrival depends on the load behind it (``dec_clk``
  about 5 ps after the others at SS, 3 ps at FF). Drive each pin by that
  cell beside the pin to keep those offsets.
- In the functional mode, keep ``dec_clk`` and ``pkt_clk`` within 10 ps of
  each other at the pins, in either direction, counting the early and late
  spread of your branches as in the shift mode, and within what the 60 ps
  skew figure leaves after the block's own skew. The tighter of the two
  binds, as the table below gives it.

.. table:: The dec/pkt pin offset that each rule allows

   ======== ====== ====================== ====================== =================================
   grade    corner dec and pkt sinks, ps  60 ps figure allows,   binds
                   (spread)               pkt_clk's pin, ps
   ======== ====== ====================== ====================== =================================
   1.45 GHz SS     271.8 to 318.7 (46.9)  25.2 late, 18.4 early  the 10 ps window
   1.45 GHz TT     197.0 to 238.5 (41.5)  31.0 late, 18.6 early  the 10 ps window
   1.45 GHz FF     151.0 to 195.1 (44.1)  32.8 late, 16.0 early  the 10 ps window
   1.6 GHz  SS     277.8 to 326.9 (49.1)  23.5 late, 16.6 early  the 10 ps window
   1.6 GHz  TT     199.1 to 249.3 (50.2)  30.5 late, 10.6 early  the 10 ps window
   1.6 GHz  FF     152.2 to 206.3 (54.1)  32.9 late, 5.9 early   the skew figure with pkt_clk
                                                                 early (5.9 ps), the window late
   ======== ====== ====================== ====================== =================================

The sinks are the registers and SRAM clock pins of both clocks, with each
pin driven as in the block's own run (the clock report of each grade's final
layout in revision 1.3, ``make r13-clock-report`` and ``r13g-clock-report``). The skew figure's allowance is the offset of ``pkt_clk``'s pin
against ``dec_clk``'s at which the spread of both sets of sinks together
reaches 60 ps.

The stand-in top
----------------

The project's own stand-in top (specification, section "Stand-in modem
top") puts the block between register stages of its neighbours, lays it out
as a hardened macro and signs it off at both grades (``runs/release_1.4.rst``).
Its constraints carry no timing exception, its clock
trees balance the neighbours' registers against the models' tree paths, and
each block clock pin is driven by a ``BUFx4_ASAP7_75t_R`` beside the pin.
Timed flat with the block's netlist, it met every path at SS and FF in both
modes, and the interfaces agreed with the models within the differences
that the record explains. The neighbours needed no hold buffer on their
paths into the block, and the packet processor's capture kept over 28 ps of
hold at FF on either grade without the block's output pads.

The stand-in tops fit the feeds of their five pin branches on the pins' own
arrivals, late and early, against the block's own run at SS and FF, and aim
no pin ahead of the others. The block's netlist, hand-off SPEF and
functional constraints give its own-run arrivals. On revision 1.3's blocks
the tops' flows estimate that a path between dec_clk and pkt_clk loses
8.59 ps of the 10 ps window at 1.45 GHz and 8.86 ps on the 1.6 GHz grade,
most of it the early and late spread of the branches ahead of the pins; the
clock pin check on sign-off's parasitics gave 8.56 and 7.95 ps on revision
1.2's (``runs/release_1.5.rst``). Fitted on the drivers' outputs instead,
the 1.6 GHz top of revision 1.2 brought dec_clk's pin 3.41 ps late against
pkt_clk's and lost 11.21 ps. Fit your pin branches on the pins' arrivals
against the block's own run, with that spread counted.
