Release 1.5: revision 1.2 of both grades
========================================

Revision 1.2 is an ECO on each grade's revision 1.1 layout (specification,
section "Revision 1.2"). It holds dec's acknowledge of a register access
through dec's own reset, so the read data that crosses to cfg cannot change
under cfg's sample (finding E8), and it holds two clock-pin windows inside
the block: 20 ps between any two clock pins in scan shift, and 10 ps between
dec_clk and pkt_clk in the functional mode. ID reads 0x0CCD0102. Its levels
are ``ccd_r12`` (1.45 GHz, ``signoff/ccd_r12.toml``) and ``ccd_r12_1600``
(the grade, ``signoff/ccd_r12_1600.toml``).

.. image:: eco_1.2.png
   :width: 600

The picture shows revision 1.2's layout at 1.45 GHz with the 150 cells that
its ECO added in red (``make r12-picture``, which also draws the grade's
122 into ``eco_1.2_1600.png``). Most sit at the front ends' slot frame
registers and synchronizers on the west side, between the SRAM columns.

Read data under a dec reset
---------------------------

``eco12/01_rtl.patch`` clears dec's acknowledge only with cfg_rst_n,
synchronized into dec_clk, and keeps it while dec_rst_n is asserted.
``eco12/02_bench.patch`` adds the tests. The bench's reset_dec run first
writes TIMEOUT (0xE6FF, which differs from its reset value 0x1900 in every
bit) and reads it with dec_rst_n asserted 100 ps after each dec_clk edge from
the request to cfg's answer, at six phases of cfg_clk against dec_clk, and
checks each answer at the ports. The register port's unit bench (tb_regs)
sets GAP to 0xFFFF and asserts dec_rst_n at every dec_clk edge from dec's
acknowledge to cfg's sample, and its assertion fails whenever dec's read
data changes in that window. The bench keeps its twelve runs, since sign-off
allows no more.

.. table:: The E8 tests

   ============================== ================================== ==============================
   sources                        reset_dec run of the bench         tb_regs (unit bench)
   ============================== ================================== ==============================
   revision 1.1, tests of 1.2     BENCH FAIL: 168 errors ("returns   FAIL, 391 checks failed ("GAP
                                  the reset value during dec_rst_n") read with dec reset at offset
                                                                     37 returns 0x00000000")
   revision 1.2 with the planted  fails the same way                 tb_regs: failed
   fault e8_old_take
   revision 1.2                   passes (19 of 19 bench items)      passes (unit runner 8 passed,
                                                                     0 failed; 9 and 16 listed
                                                                     misses with the bench below)
   ============================== ================================== ==============================

The revision 1.1 rows ran on a copy of revision 1.1's sources with
``eco12/02_bench.patch`` applied and the ID expectation left at 1.1's, so
that only E8 could fail, and with the final tests. The fault row is
sign-off's ``faults`` check in the whole run of ``ccd_r12`` below, which
caught both entries (``e8_old_take`` on the bench and ``e8_old_take_unit``
on tb_regs). The tests' first form, in which the read sweep was a thirteenth
bench run, was caught the same way; sign-off allows twelve runs, so the
sweep now runs ahead of the reset_dec run, unchanged. The
stand-in top's bench, which takes revision 1.2's bench, needed 100 us more
before its watchdog in the reset_dec run, since the top's register stages
lengthen each read. It passes 19 of 19 items.

The unit bench of register accesses across resets (``tb_regs_resets``,
``eco12/04_units.patch``) drives the cases that the review found untested
(its findings R1 and R11). It reads GAP at 0xFFFF and TIMEOUT at 0xE6FF with
dec_rst_n low for 1, 2, 5, 12, 29, 58 or 87 dec_clk cycles at each dec_clk
edge from the request to cfg's answer, asserts cfg_rst_n at each edge from
dec's acknowledge to cfg's answer, and writes TIMEOUT across dec resets of 1,
29 and 87 cycles, each at six cfg_clk phases. It checks that every access
completes with the value before the reset or the reset value, that dec's
read data holds from its acknowledge to cfg's sample, and that cfg_ack is low
from the fourth cfg_clk edge of a cfg reset. A fourth case reads RXA_FRAMES
at 0xFFFF with rxa_rst_n at each rx_clk edge from the front end's
acknowledge to cfg's sample. Revision 1.2 does not fix that read (R1), so
the unit runner keeps it as a listed miss, which fails the run if it passes
or fails another way.

.. table:: The unit bench of register accesses across resets

   ========================== ================================= =================================
   sources                    dec read, cfg reset, TIMEOUT      RXA_FRAMES read across rxa_rst_n
                              write cases                       (listed miss)
   ========================== ================================= =================================
   revision 1.1               FAIL, 3,304 checks: dec's read    FAIL, listed, as on revision 1.2
                              data changes under cfg's sample
                              (0xFFFF to 0x0000, 0xE6FF to
                              0x1900) at offsets 30 to 69; the
                              cfg reset and write cases pass
   revision 1.2               PASS                              FAIL, 27 checks (0xFFFF to 0x0000
                                                                at offsets 0 to 4), listed
   ========================== ================================= =================================

On revision 1.2's sources the unit runner then ended ``9 passed, 0 failed,
1 listed misses``. A copy of the runner whose listed entry ran the passing
cases failed with "passed although listed as a miss", and one with an
unknown case name failed "without the listed check".

The bench now drives the rest of R11's cases too (``4406b33``). cfg_rst_n
is held for 6, 17 or 60 cfg_clk cycles, released just after a cfg_clk
edge, at every dec_clk offset of a GAP or TIMEOUT read and six phases (2,640
resets), and the same register and the other one are read at once after
it. Each read returned the right value with one acknowledge, and cfg_rdata
held while cfg_ack was high. Each of the eight link counters (RXA_* and
RXB_*) is read at 0xFFFF across its link's reset and across dec_rst_n. All
16 reads fail on the read-data check as R1 says, with 26 or 27 data changes
each (every read that returned 0 had been acknowledged at 0xFFFF), so all 16
run as listed misses. SHORT and OVERFLOW can be preloaded only through the
link port, so those cases count 65,540 events first and take about 15 s
each. ``make r12-units`` ends ``9 passed, 0 failed, 16 listed misses`` in
4.2 minutes (working tree), and a runner copy with one new entry's message
changed failed "without the listed check". Sign-off's faults check ran on
the working tree with this bench: 8 of 8 for ``ccd_r12`` and 3 of 3 for
``ccd_r12_1600``. The release run below ran it too.

Revision 1.1's planted faults are carried into revision 1.2's levels:
ccd_eco's five counters turned back into wrapping and the full level read
one cycle late into ``ccd_r12``, and ccd_1600's late full level into
``ccd_r12_1600``. Sign-off's faults check caught 8 of 8 and 3 of 3 on the
working tree with the unit bench above, and in the release run below.

Clock-pin windows
-----------------

The shift constraints (``constraints/ccd_r12_shift.sdc``) give each clock
pin a clock of its own and put 28 ps of hold uncertainty between different
pins. The functional constraints add 10 ps of setup and hold uncertainty on
each direction between dec_clk and pkt_clk. ``scripts/whatif_windows.tcl``
times a final layout with the windows taken out and then moves each clock
pin in turn 20 ps late in shift, and pkt_clk 10 ps early and late in the
functional mode, at SS and FF, one corner a session.

On revision 1.1's layout at 1.45 GHz the shift window fails at FF, as it
should (``make r12-whatif-base``, the layout's own extraction)::

   FAIL  shift_dec_clk 20 ps late     hold  -11.77 ps  hold misses    56
   FAIL  shift_rxb_clk 20 ps late     hold   -8.66 ps  hold misses     9
   FAIL  shift_cfg_clk 20 ps late     hold  -10.39 ps  hold misses     8
         into shift_dec_clk from the other pins   hold   -11.77 ps at u_align.event_frame_q[0][9]

With its pins in phase the new constraints also miss 5 port paths there by
up to 6.9 ps (rxa_rst_n and the links' valid and sop), because each shift
port budget now counts from its own pin's tree rather than from all five.

On revision 1.2's layouts every case passes at SS and FF on both grades.
``make r12-whatif`` and ``make r12g-whatif`` read each level's sign-off
parasitics once its whole run has written them. The release run below ran
them. The table gives the worst slack of the paths between clock pins with
the capture pin moved, which are the paths that the windows protect. The
worst hold over every path of the level is +14.83 and +6.32 ps at 1.45 GHz
(SS and FF) and +10.99 and +6.11 ps on the grade, where no pin's move
changes it.

.. table:: Worst slack across the windows, release run, sign-off's parasitics, ps

   ================================= ===================== ===================== ===================== =====================
   paths, with the pin moved         1.45 GHz, SS          1.45 GHz, FF          1.6 GHz, SS           1.6 GHz, FF
   ================================= ===================== ===================== ===================== =====================
   shift, into dec_clk, 20 ps late   hold +66.72           hold +4.57            hold +58.25           hold +6.53
   shift, into pkt_clk, 20 ps late   hold +50.31           hold +5.65            hold +63.04           hold +4.47
   shift, into rxa_clk, 20 ps late   hold +31.76           hold +8.52            hold +31.27           hold +13.27
   shift, into rxb_clk, 20 ps late   hold +38.49           hold +11.19           hold +23.89           hold +10.71
   shift, into cfg_clk, 20 ps late   hold +30.53           hold +15.17           hold +10.58           hold +8.64
   shift, any pin 20 ps late, setup  +4,177.68             +4,435.74             +4,144.17             +4,439.80
   func, pkt_clk into dec_clk,       setup +2.18,          setup +318.99,        setup +47.20,         setup +295.92,
   pkt 10 ps late                    hold +96.72           hold +40.45           hold +88.25           hold +46.17
   func, dec_clk into pkt_clk,       setup +170.81,        setup +403.29,        setup +197.76,        setup +374.24,
   pkt 10 ps late                    hold +60.31           hold +15.65           hold +73.04           hold +14.47
   func, pkt_clk into dec_clk,       setup +22.18,         setup +338.99,        setup +67.20,         setup +315.92,
   pkt 10 ps early                   hold +76.72           hold +20.45           hold +68.25           hold +26.17
   func, dec_clk into pkt_clk,       setup +150.81,        setup +383.29,        setup +177.76,        setup +354.24,
   pkt 10 ps early                   hold +80.31           hold +35.65           hold +93.04           hold +34.47
   ================================= ===================== ===================== ===================== =====================

The worst shift hold with dec_clk late at 1.45 GHz, +4.57 ps at FF, is
sign-off's worst hold of the level, since its constraints hold the same
window. The functional case with pkt_clk late reads +2.18 ps where sign-off
gives +9.11 ps on the same parasitics and constraints. The what-if runs in
the router's timer, which reads the arc of one ``OA332x1_ASAP7_75t_R`` cell
on that path (``_125787_``) 6.4 ps slower than sign-off's timer, with every
other arc within 0.4 ps (``tools/README.rst`` has both reports). The flow's
own extraction reads the same path another 3.4 ps slower (-1.2 ps), so the
what-if and the routed layout check of revision 1.2 read sign-off's
parasitics, and CI times only the shift cases on the layout's extraction.

The hold report classes the chains that need their buffers, by mode and
corner. The classes that revision 1.2 adds keep these worst hold slacks in
the shift mode, on the report's own extraction with the windows in the constraints:

.. table:: Worst hold of the new classes in shift, ps (hold report, release run)

   ========================== ======== ======== ======== ======== ======== ========
   class                      1.45 GHz 1.45 GHz 1.45 GHz 1.6 GHz  1.6 GHz  1.6 GHz
                              SS       TT       FF       SS       TT       FF
   ========================== ======== ======== ======== ======== ======== ========
   synchronizer inputs        +35.0    +20.8    +11.4    +23.5    +16.0    +13.4
   slot frame registers       +94.4    +43.5    +12.5    +97.1    +48.6    +12.5
   register handshake data    +111.8   +48.0    +11.4    +115.3   +50.2    +12.6
   dec/pkt 2:1 (the grade's   none     none     none     +69.6    +31.1    +13.4
   five buffers)
   ========================== ======== ======== ======== ======== ======== ========

The ECO
-------

``flow/eco_r12.tcl`` adds the E8 logic (three cells at the acknowledge's D
pin) and the ID change (five cells) beside the cells they connect, locks
every revision 1.1 cell, repairs hold in the shift mode with the window
constraints, and reroutes the touched nets. The first runs repaired to a
3 ps margin (78 buffers at 1.45 GHz, 61 on the grade), and sign-off then
missed one shift crossing by 0.35 fs at FF (u_fea.full_q[1] into
u_align.u_full_sync.stage1_q[1]), which the stage's extraction had read at
+4.2 ps. The repair now aims 8 ps past the window. The goals were counted
again for that margin from the repair's count of ends under it before any
change (99 at 1.45 GHz and 85 on the grade), at about 1.5 buffers an end
and 8 cells of logic, with a tenth more.

.. table:: Cells added by the ECO, by path class (``make r12-eco-classes``)

   ============================== ============ ============
   class                          1.45 GHz     1.6 GHz
   ============================== ============ ============
   logic (E8 and ID)              8            8
   port inputs                    17           2
   synchronizer inputs            23           16
   slot frame registers           49           44
   register handshake data        26           24
   dec/pkt crossing               0            5
   scan shift within a domain     23           21
   other ends (rx valid and sop   4            2
   through their reset gates)
   all, against the goal          150 of 172   122 of 149
   nets rerouted, against goal    267 of 342   223 of 296
   ============================== ============ ============

The scan-shift ends within one domain had less than 8 ps of hold, so the
margin padded them too. The hold report of the 1.45 GHz layout (``make
r12-hold-report``, run on sign-off's report of the layout) counts 3,872 hold
buffers, 309.7 um2 or 1.97% of the cell area, against under 7%. The classes
that revision 1.2 adds hold 23 buffers at synchronizer inputs, 49 at slot
frame registers and 20 at register handshake data. In shift at FF their
chains would miss hold without them, and keep 11.4, 12.5 and 11.4 ps with
them by the report's own timing. In the functional mode, where these
crossings are asynchronous, no chain of theirs is needed, and the slot frame
and register data paths keep over 70 ps at FF. The grade's report counts
3,910 hold buffers, 302.2 um2 or 1.92% of its cell area. SLVT cells are
3.9% and 6.8% of the cells (``make r12-check-cells``), against at most 32%.
No revision 1.1 cell moved, none was resized or removed, and the clock
trees are unchanged (sign-off's frozen check of both levels). The stage with the base's own dont-touch marks kept gave the same
DEF and netlist as the run that cleared them.

.. table:: Sign-off's timing of the ECO layouts (``--only slack,frozen,goals``)

   ================== ============================= =============================
   item               ccd_r12 (1.45 GHz)            ccd_r12_1600 (1.6 GHz)
   ================== ============================= =============================
   setup, func SS     +9.1 ps, u_out.done_q[1] to   +28.1 ps, u_align.head_in_b_q
                      u_align.event_frame_q[0][14]  to u_align.event_frame_q[1][13]
   hold, shift FF     +4.6 ps, u_regs.dec_request_q +5.1 ps, u_out.info_frame_q
                      to u_regs_dec.u_request_sync  to u_out.tuser_q[14]
   hold, func FF      +6.4 ps                       +6.2 ps
   frozen             5 of 5                        5 of 5
   slack items        36 of 36                      36 of 36
   ================== ============================= =============================

Revision 1.1's worst functional setup at 1.45 GHz was +17.2 ps. The hold
buffers at event_frame_q's D pins, which the rx-to-dec crossing needs in
shift, lengthen the pkt_clk path into the same pins, so the dec/pkt window
costs that path the rest.

Equivalence of both final netlists with revision 1.2's synthesis passed in
sign-off's equiv check and in the project's own (``make r12-equiv``). The
views of both levels passed their checks (14 of 14, and 504 of 504 on the
stand-in top built from the views alone).

The release run from a clean checkout
-------------------------------------

``make signoff SIGNOFF_FLAGS="--release -j 10"`` ran again from a clean
checkout of ``4406b33`` with an empty ``build/`` and a full copy of the lock
beside it, from 15:38 to 19:07 (209 minutes, beside background DRC draws),
with sign-off 1.6d. An earlier run from ``726ae2e`` was cut off by a stop of
the machine after both blocks' sign-off, and is not counted. This run
rebuilt release 1.0's layout, the 1.1 ECO and the 1.1 grade, revision 1.2's
ECO on each, their views, and both tops with the pin branches fitted on the
pins (next section), then ran each level's whole sign-off and its own
checks. The tops' drc ran again on this version of sign-off and gave the
same result as before: every marker on the block's M4 wire ends at the
SRAMs' supply pins, so the drc ``tool:`` rows stand.

.. table:: Verdicts of the release run

   ================ ========================== ===============================================
   level            verdict                    notes
   ================ ========================== ===============================================
   ``ccd_r12``      SIGNOFF PASS, 32 checks    release bars, lock, record 17 of 17, faults 8
                                               of 8 (both E8 faults and the six of revision
                                               1.1), frozen 5 of 5, goals 7 of 7
   ``ccd_r12_1600`` SIGNOFF PASS, 32 checks    release bars, lock, record 17 of 17, faults 3
                                               of 3, frozen 5 of 5, goals 7 of 7
   ``ccd_top``      SIGNOFF OPEN, 30 passed    only drc open, on its tool row (1,607
                                               M4.W.3 markers, all within SRAM supply pin
                                               shapes); levels reads ``ccd_r12``'s PASS
   ``ccd_top_1600`` SIGNOFF OPEN, 30 passed    only drc open, on its tool row (1,621
                                               markers, all within SRAM supply pin shapes)
   ================ ========================== ===============================================

Lines of the make call's log::

   SIGNOFF PASS ccd_r12: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS ccd_r12_1600: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN ccd_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt
   PASS  ccd_top: SIGNOFF OPEN, 30 passed, only drc open on the tool rows rule/M4.W.3
   SIGNOFF OPEN ccd_top_1600 (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt
   PASS  ccd_top_1600: SIGNOFF OPEN, 30 passed, only drc open on the tool rows rule/M4.W.3
   9 passed, 0 failed, 16 listed misses
   exit 0

Every own check passed, the tops' clock pins and flat timing among them,
and the make call ended with status 0. The final DEFs of revision 1.2 equal
those of the first run (MD5 ``b2d984d7`` at 1.45 GHz and ``acbd4707`` on
the grade), and those of releases 1.0, 1.1 and 1.3 keep their checksums
(``make check-release-layout`` and ``make check-base-layouts`` passed). The
tops ran without the release bars, as ``make signoff`` runs them while their
drc tool rows stand, and ``scripts/check_top_verdict.py`` passed on both.
The blocks' figures are those of the first run below, since their layouts
are the same. The unit bench of register accesses across resets ran with
R11's cases (``make r12-units``: 9 passed, 0 failed, 16 listed misses).

.. table:: The tops' own checks in the release run

   ========================== ============================== ==============================
   check                      ``ccd_top``                    ``ccd_top_1600``
   ========================== ============================== ==============================
   constraint check           passed                         passed
   flat timing, func SS       setup +3.6, hold +14.8 (flat)  setup +22.0, hold +11.0
   flat timing, func FF       setup +313.0, hold +6.3        setup +278.7, hold +6.0
   flat timing, shift, each   hold +0.90 (dec_clk late, FF), hold +0.72 (pkt_clk late,
   pin 20 ps late             +1.51 (pkt_clk late, FF),      FF), +1.25 (cfg_clk late, SS),
                              +6.32 or more otherwise        +2.15 (dec_clk late, FF),
                                                             +6.11 or more otherwise
   clock pins, dec/pkt        8.56 ps lost at SS, 4.09 at FF 7.95 ps lost at SS, 4.85 at FF
   window (10 ps)
   clock pins, shift window   every pair within 20 ps        every pair within 20 ps
   hold report                passed (572 buffers)           passed (594 buffers)
   SRAM marker check          1,607 markers on 25 supply     1,621 markers on 25 supply
                              pins, 0 elsewhere              pins, 0 elsewhere
   ========================== ============================== ==============================

The hold report of the 1.6 GHz top prints a finding in the functional mode:
two hold buffers (``hold916``, ``hold917``) on the D pin of
``u_pp.data_q[52]``, which the block's ``m_axis_tdata[52]`` and the slice's
tready path share. They serve the tready path from the ``m_axis_tready``
port (34.9 ps of hold at FF with them), and the block's AXI paths into the
slice keep 146.0 ps of hold at FF without them, so the block's pkt_clk is
not skewed there. Release 1.4 had one such buffer on the same pin.

.. table:: Sign-off figures of the tops, release run

   ======================= ==================== ====================
   figure                  ``ccd_top``          ``ccd_top_1600``
   ======================= ==================== ====================
   setup, SS               +221.8 ps (model)    +173.6 ps (model)
   hold, every corner      +7.3 ps (model)      +6.9 ps (model)
   first word from E       2,010 to 2,012       2,012 to 2,013
   codeword                2,048                2,048
   static drop, VDD        1.43%                1.55%
   power, workload at TT   225.6 mW             244.8 mW
   cells as placed         1,809 and the block  1,842 and the block
   hold buffers            572 at its ports     594 at its ports
   DRC markers judged      1,607 (tool row)     1,621 (tool row)
   ======================= ==================== ====================

The stand-in tops' pin branches
-------------------------------

The first release run (below) failed two own checks of the 1.6 GHz top. Its
pin branches were fitted so that the five drivers' outputs switched
together, with the pins taken off, which left the stretch from each driver
to its pin out of the fit. The top now fits each branch's feed on the pin
itself (``flow/top/balance.tcl``, ``fit_pin_feeds``). A new layout stage,
``pins``, times the block alone from its final netlist, hand-off SPEF and
functional constraints for each clock pin's late and early arrival at SS and
FF. A path between two pins loses hold by its capture pin's late arrival
less its launch pin's early one, each less the block's own, and that is
what the fit minimizes. dec_clk and pkt_clk take the pair of feed cells that
loses least between them, and the other pins the feed whose mean arrival
comes nearest theirs. The last of three ECO rounds changes only a feed's
threshold flavour. A feed that changed its size in the second round moved
and was routed anew after its fit, and left the 1.45 GHz top's pkt_clk pin
2.5 ps earlier than the fit had found it (9.92 ps lost).

One more change came out of the first layouts with the new fit. Hold repair
on the global routes padded ``pkt_rst_n``'s port net for the packet
processor's reset synchronizer, and the same six buffers delayed the
block's pin, which took 160 ps of the setup of ``pkt_rst_n`` into dec_clk at
SS (+16.4 ps in sign-off on the 1.6 GHz top). Hold repair now leaves alone
each input port's net whose buffer drives a block pin beside other loads
(the link, ``pkt`` and ``cfg`` resets), and pads the buffer's output for the
loads that miss hold.

.. table:: The tops' dec/pkt window and flat shift timing, before and after the fit on the pins

   ================================== ================== ================== ================== ==================
   check                              ``ccd_top``,       ``ccd_top``,       ``ccd_top_1600``,  ``ccd_top_1600``,
                                      first run          release run        first run          release run
   ================================== ================== ================== ================== ==================
   dec/pkt window lost at SS, ps      8.63               8.56               11.21 (FAIL)       7.95
   dec/pkt window lost at FF, ps      4.56               4.09               7.15               4.85
   flat shift, dec_clk 20 ps late,    +0.56              +0.90              -0.02 (FAIL)       +2.15
   FF, ps
   flat shift, pkt_clk 20 ps late,    not recorded       +1.51              +2.40              +0.72
   FF, ps
   sign-off setup at SS (model), ps   +212.8             +221.8              +176.6             +173.6
   ================================== ================== ================== ================== ==================

Most of what remains of the window is the early and late spread of the
branches ahead of the pins, about 60 to 70 ps at SS with 5% derates each
way, which no common path takes back, since each clock has a port of its
own.

The first release run, from 4569ee1
-----------------------------------

``make signoff SIGNOFF_FLAGS="--release -j 10"`` ran from a clean checkout of
``4569ee1`` with an empty ``build/`` and a full copy of the lock beside it,
from 07:51 to 10:51 (179 minutes). It rebuilt release 1.0's layout, the 1.1
ECO and the 1.1 grade, revision 1.2's ECO on each, their views, and both
tops, then ran each level's whole sign-off and its own checks.

.. table:: Verdicts of the first release run

   ================ ========================== ===============================================
   level            verdict                    notes
   ================ ========================== ===============================================
   ``ccd_r12``      SIGNOFF PASS, 32 checks    release bars, lock 32 of 32 files, record 17 of
                                               17, faults 8 of 8 (both E8 faults and the six
                                               of revision 1.1), frozen 5 of 5, goals 7 of 7
   ``ccd_r12_1600`` SIGNOFF PASS, 32 checks    release bars, lock, record 17 of 17, faults 3
                                               of 3, frozen 5 of 5, goals 7 of 7
   ``ccd_top``      SIGNOFF OPEN, 30 passed    only drc open, on its tool row (1,571 M4.W.3
                                               markers, all within SRAM supply pin shapes);
                                               levels reads ``ccd_r12``'s PASS
   ``ccd_top_1600`` SIGNOFF OPEN, 30 passed    only drc open, on its tool row (1,621
                                               markers, all within SRAM supply pin shapes)
   ================ ========================== ===============================================

Lines of the make call's log::

   PASS  faults       8 of 8 items passed, 554 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccd_r12: 32 passed; not applicable: antenna, levels
   own check failed: r12-check-route
   PASS  faults       3 of 3 items passed, 334 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccd_r12_1600: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN ccd_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt
   PASS  ccd_top: SIGNOFF OPEN, 30 passed, only drc open on the tool rows rule/M4.W.3
   SIGNOFF OPEN ccd_top_1600 (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, rebuilt
   PASS  ccd_top_1600: SIGNOFF OPEN, 30 passed, only drc open on the tool rows rule/M4.W.3
   own check failed: top1600-flat-timing
   own check failed: top1600-clock-pins

The final DEFs of revision 1.2 equal the working tree's (MD5 ``b2d984d7`` at
1.45 GHz and ``acbd4707`` on the grade), and those of releases 1.0, 1.1 and
1.3 keep their checksums (``b6e52fd9``, ``d80e29e4`` and ``74122fb3``; ``make
check-release-layout`` and ``make check-base-layouts`` passed). The tops ran
without the release bars, as ``make signoff`` runs them while their drc tool
rows stand, and ``scripts/check_top_verdict.py`` passed on both.

The make call ended with status 1, from three own checks:

- ``r12-check-route`` read setup -1.2 ps at SS in the functional mode on
  the flow's own extraction, on the dec/pkt window's path from
  ``u_out.done_q[1]`` into ``u_align.event_frame_q[0][14]``, which sign-off
  gave +9.1 ps in the same run (section "Clock-pin windows" above gives the
  two causes). The check of revision 1.2's levels now reads each level's
  sign-off parasitics (``a4efb1d``). Rerun in the same checkout after a fast
  forward to ``3c49ce3``, ``make r12-check-route r12g-check-route`` passed:
  setup +2.2 and +22.0 ps in the functional mode at SS, hold +4.6 and +4.5 ps
  in shift at FF.
- ``top1600-clock-pins``: the 1.6 GHz top brings ``dec_clk``'s pin 3.41 ps
  later against ``pkt_clk``'s than the block's own run has them at SS, and
  with the early and late spread of its branches ahead of the pins a path
  between the two loses 11.21 ps of hold or setup, against the 10 ps
  window. At FF it loses 7.15 ps and passes. Every shift pair keeps within
  the 20 ps window.
- ``top1600-flat-timing``: in shift at FF, with ``dec_clk``'s pin 20 ps
  later than the top brings it, the block's hold from ``u_fea.full_q[0]``
  into ``u_align.u_full_sync.stage1_q[0]`` is -0.02 ps. The 20 ps comes on
  top of the top's own pin offsets, which here put ``dec_clk`` later than
  ``rxa_clk``, so the check asks the block for more than the window. The
  block alone keeps +6.53 ps there with ``dec_clk`` 20 ps late (what-if).

Both failures of the 1.6 GHz top have one cause. The top fits the feeds of
its five pin branches so that the drivers' outputs leave together (within
1 ps), and leaves the differences between the pins to the loads behind
them. At SS the driver of ``dec_clk``'s pin leaves 1 ps ahead of
``pkt_clk``'s, but the stretch from driver to pin then takes about 4 ps
longer for ``dec_clk`` than for ``pkt_clk``, against the block's own run, in
which each pin is driven by a ``BUFx4_ASAP7_75t_R`` with no wire. The
1.45 GHz top keeps ``dec_clk`` within 0.46 ps of ``pkt_clk`` against their
own-run offsets and passes both checks
(hold loss 8.63 ps against 10, and +0.56 ps in flat shift timing at FF with
``dec_clk`` 20 ps late). The fix is in the top: fit the pin branches on the
pins' arrivals against the block's own-run offsets, which is what the clock
pin check measures, rather than on the drivers' outputs. The block itself
keeps both windows, by sign-off and by the what-if on each grade. The
section above gives the fix and the second run.

.. table:: The tops' own checks in the first release run

   ========================== ============================== ==============================
   check                      ``ccd_top``                    ``ccd_top_1600``
   ========================== ============================== ==============================
   constraint check           passed                         passed
   flat timing, func SS       setup +4.7, hold +14.8 (flat)  setup +22.0, hold +11.0
   flat timing, func FF       setup +313.0, hold +6.3        setup +278.7, hold +6.1
   flat timing, shift, each   hold +0.56 (dec_clk late, FF)  FAIL: hold -0.02 (dec_clk
   pin 20 ps late             to +14.83                      late, FF); +2.40 with pkt_clk
                                                             late; others +6.11 or more
   clock pins, dec/pkt        8.63 ps lost at SS, 4.56 at FF FAIL: 11.21 ps lost at SS;
   window (10 ps)                                            7.15 at FF
   clock pins, shift window   every pair within 20 ps        every pair within 20 ps
   hold report                passed (617 buffers)           passed (609 buffers)
   SRAM marker check          1,571 markers on 25 supply     1,621 markers on 25 supply
                              pins, 0 elsewhere              pins, 0 elsewhere
   ========================== ============================== ==============================

Flat functional setup at SS on ``ccd_top`` reads +4.7 ps in the router's
timer, on the same path that sign-off gives +9.1 ps inside the block.

.. table:: Sign-off figures of the first release run

   ======================= ==================== ==================== ==================== ====================
   figure                  ``ccd_r12``          ``ccd_r12_1600``     ``ccd_top``          ``ccd_top_1600``
   ======================= ==================== ==================== ==================== ====================
   setup, SS               +9.1 ps              +28.1 ps             +212.8 ps (model)    +176.6 ps (model)
   hold, every corner      +4.6 ps (shift, FF)  +5.1 ps (shift, FF)  +9.7 ps (model)      +10.4 ps (model)
   first word from E       2,005 to 2,006       2,006                2,010 to 2,012       2,012 to 2,013
   codeword                2,048 cycles         2,048                2,048                2,048
   coverage                99.9%, 99.8%         99.9%, 99.8%         passed               passed
   mutants, control        100%, 95%            100%, 95%            passed               passed
   static drop, VDD        1.13% (7.9 mV)       1.24% (8.7 mV)       1.43%                1.55%
   power, workload at TT   225.0 mW             244.2 mW             225.6 mW             244.8 mW
   leakage at TT           2.63 mW              2.66 mW              -                    -
   cells added, nets       150, 267             122, 223             none                 none
   rerouted
   cells as placed         88,928 (SLVT 3.9%)   88,402 (SLVT 6.8%)   1,854 and the block  1,856 and the block
   hold buffers            1.97% of cell area   1.92%                617 at its ports     609 at its ports
   DRC markers judged      0                    0                    1,571 (tool row)     1,621 (tool row)
   ======================= ==================== ==================== ==================== ====================

Every other own check of both levels passed in the release run: the unit
benches, equivalence, cells, hold and clock reports, scan and reset
simulations, the what-if windows and the base's failing what-if, the
abstracts and the ECO's cells by class. The checkout predates the unit bench
of register accesses across resets (``7d78af9``). After the fast forward,
``make r12-units`` ended ``9 passed, 0 failed, 1 listed misses`` there, and
``make r12-picture`` drew 150 and 122 added cells.

Earlier runs from the working tree
----------------------------------

The whole sign-off run of ``ccd_r12`` (``signoff run signoff/ccd_r12.toml
--record -j 3``, from the working tree at ``cc9f475``, 03:50 to 05:25) gave
SIGNOFF PASS with 31 checks passed. It is the first run of the level, so it
wrote the level's rows of ``runs/signoff.csv`` and ``record`` had nothing to
compare. A first attempt and the grade's first attempt were stopped by the
kernel when the machine's memory filled (three sign-off runs of about 9 GB
each beside the release 1.4 run), after their checks up to frozen and lvs
had passed.

.. table:: Whole sign-off run of ccd_r12

   ======================= ===============================================
   item                    result
   ======================= ===============================================
   verdict                 PASS, 31 checks; not applicable antenna, levels
                           and record (first run, recorded)
   bench                   19 of 19, latency 2,006 cycles, codeword 2,048
   coverage, mutants       99.9% lines, 99.8% branches; mutants 100%,
                           control 95%
   faults                  e8_old_take and e8_old_take_unit caught
   frozen, goals           5 of 5; 7 of 7 (150 cells added, 267 nets
                           rerouted, none moved)
   setup, SS               +9.1 ps (func)
   hold                    +4.6 ps (shift, FF)
   clock skew              23.1 ps; insertion 282.1 ps (pkt, SS)
   static drop             1.13% (7.9 mV)
   power, workload at TT   225.0 mW, leakage 2.63 mW
   DRC                     0 markers in the 71 windows drawn, 10 of the 40
                           windows that hold an added cell
   cells                   88,928 placed, SLVT 3.9% (``make check-cells``)
   ======================= ===============================================

The grade's whole run (``signoff run signoff/ccd_r12_1600.toml --record
-j 4``, 05:30 to 06:46, from the same tree) gave SIGNOFF PASS with 31 checks
passed: bench 19 of 19, coverage 99.9% and 99.8%, mutants 100% (control
95%), both E8 faults caught, frozen 5 of 5, goals 7 of 7 (122 cells added,
223 nets rerouted), setup +28.1 ps at SS, hold +5.1 ps in shift at FF,
static drop 1.24%, 244.2 mW at TT with 2.66 mW of leakage, and no DRC
marker in its 71 windows. Its cells are 88,402, SLVT 6.8%.

The stand-in top ``ccd_top`` on revision 1.2 (1.45 GHz), laid out with
every block clock pin aimed at the same target, ran whole from the working
tree (``signoff run signoff/ccd_top.toml --record -j 4``, 05:58 to 06:55,
levels reading ``ccd_r12``'s run). It gave SIGNOFF OPEN with 29 checks
passed and only the drc tool row open, so ``scripts/check_top_verdict.py``
passed: bench 19 of 19 (latency 2,012 cycles), the planted fault caught,
setup +212.8 ps and hold +9.7 ps on the model, static drop 1.43%, 225.6 mW.
Its 1,571 M4.W.3 markers all lie within the SRAMs' supply pin shapes (25
pins, 325 shapes; ``scripts/check_sram_markers.py`` on revision 1.2's DEF).
The run recorded the top's rows of ``runs/signoff.csv`` again, now for
revision 1.2. Its own checks ran in the release run above.

DRC windows
-----------

Sign-off's drc draws 71 of the 351 windows of 10 um in each run. Further
draws ran in the background (``signoff run ... --only drc --seed N``, two
threads each, each in its own folder under ``/var/cache``, deleted once
``scripts/drc_windows.py --places`` had written its windows into
``runs/drc_r12_places.txt`` or ``runs/drc_r12g_places.txt``). Seeds 1 to
14 ran on the layouts of the first release run, and the later seeds on
those of the release run from ``4406b33``, whose final DEFs are the same
files (MD5 above). No draw found a marker outside the rules that stock
blocks break too.

.. table:: DRC windows after 28 draws of ``ccd_r12`` (the sign-off run's, seeds 1 to 27) and 17 of ``ccd_r12_1600`` (the sign-off run's, seeds 1 to 16)

   ============================ ======================== ========================
   item                         ``ccd_r12``              ``ccd_r12_1600``
   ============================ ======================== ========================
   windows checked              311 of 351 (88.6%)       291 of 351 (82.9%)
   windows holding added cells  39 of 40 checked         37 of 37 checked
   unchecked, with added cells  (0,2) with 1 cell        none
   markers judged               0                        0
   ============================ ======================== ========================

``scripts/drc_windows.py --added`` with the places records lists them. The
window (i,j) spans x from 9.944 i um and y from 9.388 j um. Seed 15 of the
grade checked its last such window, (3,5) with 17 cells, and seed 16 at
1.45 GHz checked (0,1) with 7. Window (0,2) at 1.45 GHz, on the die's west
edge, holds one added cell and stays unchecked: windows at that edge come
up rarely (column 0 in 10 of the 28 draws, (0,2) in none), and the draws
stopped when this record was written. No draw folder was left uncounted.

Open
----

- The review's finding R1 (serious): the link counter reads keep E8's
  hazard. All 16 cases of the unit bench fail on it and run as listed
  misses, and the specification and interface notes tell software to
  discard such a read. A fix (the link's acknowledge cleared only with
  cfg_rst_n, in ``ccd_fe.sv``) needs a decision on a further revision.
- Finding R8 is open: no what-if case holds the port budgets while a pin
  moves.
- The tops' drc stays a ``tool:`` row, so both tops are SIGNOFF OPEN, which
  is not a sign-off. Sign-off 1.6d gave the same markers in the release run.
- DRC ran on samples (section "DRC windows"), and one window that holds an
  added cell, (0,2) of ``ccd_r12``, stays unchecked.
- The release run's checkout was ``4406b33``. The later commits change only
  documents and records (the DRC draws' records, the run table, the tops'
  rows of ``runs/signoff.csv`` from this run's reports, README and this
  record). CI ran on ``b7c66a3`` from a clean clone with an empty HOME: 44
  passed, 0 failed, in 41 minutes beside two DRC draws.
