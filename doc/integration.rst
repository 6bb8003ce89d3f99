Floralan-CCD integration notes
==============================

``ccd`` is delivered as one hard block for the modem top. ``make views``
writes its hand-off views into ``build/views`` from the final layout, and the
README lists them. The figures below come from sign-off 3 and the own checks
on the same layout (``runs/signoff_full_2.rst``, ``runs/own_checks.rst``).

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

VDD and VSS are M7 straps, 0.544 um wide at a 10.8 um pitch, 25 of each,
which the abstract gives as the supply pins. Drop them onto your M8 and M9
grid with vias at every crossing. The block's own static drop is 2.59% on
VDD and 2.51% on VSS with ideal supplies at these straps, and 3 mW for each
active SRAM. Your grid's drop down to M7 adds to it, so the top has 0.41% of
the 3% budget left at this block. Total power on the sustained workload is
225.6 mW at TT.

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

Each pin roots its own tree inside the block. The trees end at 338 to 375 ps
at SS (late arrivals with the 5% derate), and the timing models carry them
as clock tree paths. Deliver dec_clk and pkt_clk with their rising edges
aligned at the block's pins. Inside, their registers and SRAM clock pins lie
within 60 ps of each other at every corner (49.4 ps at SS, 55.2 ps at FF), so
the 2:1 paths between them are timed as synchronous.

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
   ================================== ======== ============ ============

The inputs were timed with a BUFx4 driver and the outputs with 5 fF of load.
The timing models were written without the driver, so set your own drivers
at the top. The SRAMs have only a typical timing view, so the block's paths
through them are estimates at SS and FF.

Resets
------

Every reset is active low and may be asserted and released at any time. The
block synchronizes each one into every domain that it reaches. Hold each
reset low for at least its minimum length: 50 ns for ``rxa_rst_n``,
``rxb_rst_n``, ``dec_rst_n`` and ``cfg_rst_n``, and 10 ns for ``pkt_rst_n``.
The specification says what a reset of each domain alone does. The
constraints bound each reset's wire to its first synchronizer stage at
600 ps and leave it out of hold checks.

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
