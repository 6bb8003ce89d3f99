Run record of the 1.6 GHz grade
===============================

The grade is revision 1.1's RTL (``make eco-source``) laid out afresh for
dec_clk at 625 ps and pkt_clk at 1,250 ps in release 1.0's outline and pins.
It is built in ``build/g1600`` by the stages of the 1.45 GHz flow, run as
``make grade-TARGET``, with its own constraints
(``constraints/ccd_1600_func.sdc`` and ``ccd_1600_shift.sdc``) and its own
stage settings (``flow/settings_1600.tcl``). Sign-off reads
``signoff/ccd_1600.toml``. The trial before any flow change is in "Trial of
the 1.6 GHz grade", and the plan and its budget are in the specification's
section on the grade.

.. image:: g1600.png
   :width: 600

Runs
----

.. table:: Runs of the grade that decided something

   ============ ========================================== ================================================
   run          what changed                               outcome
   ============ ========================================== ================================================
   trial A      nothing: the grade's constraints, the      every class met at placement (ideal clocks),
                1.45 GHz settings                          worst +10.2 ps, SLVT 6.0%
   trial B      trial A with revision 1.1's netlist as     met at placement, worst +7.4 ps, SLVT 8.6%;
                synthesized for 1.45 GHz                   synthesis stays at the grade's clock
   g16-1        trial A taken through the tree, routing    sign-off's layout and timing checks passed
                and ECO stages and the views               (setup +43.1 ps, hold +4.3 ps); the stand-in
                                                           modem top missed hold at cfg_rdata[31:16] by
                                                           up to 2.6 ps in shift mode at FF
   g16-2        the ECO stage pads output ports to 46 ps   every view check passed (stand-in top worst
                past their hold limit                      hold +28.8 ps); flow setup unchanged
   ============ ========================================== ================================================

g16-1 ran the flow with no change from 1.45 GHz (commit 4d949e5) to the
final layout, the views, and sign-off's layout and timing checks
(``signoff run signoff/ccd_1600.toml --only size,structure,placement,macros,
grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals,levels``). All of them passed but goals, which
read no bench figure in a run without the bench. The figures were setup
+43.1 ps (functional, SS), hold +4.3 ps (shift, FF), 244.2 mW, leakage
2.66 mW, IR drop 1.24%, clock skew 42.9 ps.

The stand-in modem top of ``make grade-views`` then failed 16 of 504 checks
in shift mode at FF::

   FAIL   u_ccd/cfg_rdata[22]    hold   shift_clk       -2.59
   worst hold slack -2.59 ps at u_ccd/cfg_rdata[22] (shift_clk)
   488 passed, 16 failed

The top times every output in shift mode against its registers at the
block's latest tree, late-derated, while the block's constraints refer to
the register at the mean arrival. At FF the grade's pkt_clk tree ends at
190 ps against a mean of 175 ps, where release 1.1's latest tree (dec_clk)
stood at the mean. cfg_rdata leaves from the cfg_clk tree at 151 ps, so its
hold, which sign-off passes by 35.5 ps, shrank below zero at the top. The
same check on release 1.1 passed by 2.4 ps at the same pins.

g16-2 gives the grade's ECO stage a hold target of 46 ps at output ports,
8 ps for every end plus the 15 ps by which the latest tree leads the mean
and 18 ps of derate on the two sides, with 5 ps of room. The shift pass
placed 730 pads at 237 ends instead of 579 at 201, and the functional pass
two more. Every view check passed, with the stand-in top's worst hold at
+28.8 ps (m_axis_tready, shift, FF). The flow's setup slack stayed at
+32.3 ps. The 1.45 GHz block's ECO stage keeps its 8 ps at ports, and its
layout is unchanged (``make check-release-layout``).

The reviewer's finding G1 (design review, revision 1.2) asked for the
trial's classes with the trees built before the flow was kept. g16-1 and
g16-2 give them below.

Path classes before and after
-----------------------------

Worst setup slack of each class at SS, in ps. Release 1.1 is the ECO's
final layout at 689.66 ps, the trial is placement with ideal clocks at 625
ps, and the grade is g16-2's final layout at 625 ps, each with the project's
path report (``make grade-path-report``, extracted wires and propagated
clocks on routed layouts).

.. table:: Worst setup slack by path class (ps)

   ======================== ============= ============ ============
   class                    release 1.1   trial A      grade
   ======================== ============= ============ ============
   align frame comparison   +17.2         +10.2        +32.3
   lane write-back adder    +45.7         +11.7        +42.7
   lane min update          +18.3         +18.6        +49.6
   lane Q stage             +36.1         +13.7        +48.1
   combiner sums            +39.2         +39.5        +67.6
   rotators                 +93.3         +69.3        +69.1
   SRAM read                +273.6        +226.3       +218.3
   SRAM write               +52.3         +91.1        +45.8
   2:1 crossing             +155.0        +215.0       +185.2
   port paths               +173.9        +93.4        +145.8
   other crossings          +121.8        +134.8       +127.9
   other                    +27.1         +38.7        +62.3
   ======================== ============= ============ ============

Although its period is 65 ps shorter, the grade's final layout is ahead of
release 1.1 in align, the lanes' min update and Q stage, the combiner and
the 2:1 crossing, because synthesis at 625 ps and the repairs of the tree,
routing and ECO stages work to the grade's clock. The rotators, the
write-back adder and the SRAM and port paths keep less than in 1.1, as
those classes had slack that no repair spent. No class ends below 32 ps.

Worst path of each class on the grade's final layout (ps)::

   ======================  ======  ======  =====  ========  ========  ========  =======  =====  =============================================================  ===================================================================
   class                   slack   levels  cells  clk-to-q  cells ps  wires ps  SRAM ps  setup  start                                                          end                                                                
   ======================  ======  ======  =====  ========  ========  ========  =======  =====  =============================================================  ===================================================================
   align frame comparison  +32.3   10      10     135.4     376.5     4.5       0.0      22.1   u_align.head_in_b_q$_DFFE_PP_                                  u_align.consumed_q[5]$_DFFE_PP_/D                                  
   lane write-back adder   +42.7   16      16     108.8     408.6     3.1       0.0      34.9   u_dec.g_group[1].u_group.g_lane[2].u_lane.new_carry_q$_DFF_P_  u_dec.g_group[1].u_group.g_lane[2].u_lane.app_out[0]$_DFF_P_/D     
   lane min update         +49.6   9       9      111.1     375.3     1.4       0.0      30.4   u_dec.g_group[3].u_group.g_lane[3].u_lane.min2_q[0]$_DFFE_PP_  u_dec.g_group[3].u_group.g_lane[3].u_lane.new_addend_q[3]$_DFF_P_/D
   lane Q stage            +48.1   12      12     127.9     367.9     1.8       0.0      16.7   u_dec.u_load_chain.stage[6][13]$_DFF_P_                        u_dec.g_group[3].u_group.g_lane[0].u_lane.old_addend_q[1]$_DFF_P_/D
   combiner sums           +67.6   10      10     58.6      407.2     13.1      0.0      28.3   u_comb.use_a_q$_DFFE_PP_                                       u_comb.sum_q[31][4]$_DFF_P_/D                                      
   rotators                +69.1   7       7      119.5     379.4     1.9       0.0      17.8   u_dec.u_write_rotator.rotate_high[4][1]$_DFF_P_                u_dec.u_write_rotator.coarse_q[306]$_DFF_P_/D                      
   SRAM write              +45.8   10      10     49.5      376.2     18.2      50.0     50.0   u_dec.u_seq.writeback_valid[5]$_DFF_P_                         u_dec.g_plane[0].u_ram.u_macro/wdata_in[50]                        
   port paths              +145.8  2       2      150.2     144.3     13.4      0.0      125.0  u_dec.g_group[3].u_group.g_lane[2].u_lane.q_q[5]$_DFF_P_       scan_out[8]                                                        
   other                   +62.3   9       9      109.2     417.5     2.1       0.0      15.1   u_dec.u_seq.ahead_layer[1]$_DFFE_PP_                           u_dec.u_seq.cand_shift[3]$_DFFE_PP_/D                              
   ======================  ======  ======  =====  ========  ========  ========  =======  =====  =============================================================  ===================================================================

Cells, flavours, hold buffers and power
---------------------------------------

.. table:: The two grades (power and leakage at TT on the workload)

   ============================== ================= =================
   figure                         1.45 GHz (1.1)    1.6 GHz (1.2)
   ============================== ================= =================
   synthesized cells              74,753            74,826
   cells, final layout            88,778            88,280
   cell area                      15,732 um2        15,740 um2
   SLVT share of cells            3.9%              6.9%
   hold buffers                   1.90%             1.86%
   total power                    225.0 mW          244.2 mW
   leakage                        2.63 mW           2.66 mW
   static IR drop                 1.13%             1.24%
   ============================== ================= =================

Power and leakage are sign-off's figures at TT on the workload run, and
every figure of the two columns comes from the release runs of 1.1 and 1.2
(``runs/release_1.2.rst``), the grade's on g16-2's layout. The grade's SLVT share rose from 3.9% to 6.9%,
under the plan's 10%, and its leakage at TT by 1.1%. The hold buffers stay
where they were, and none stands within one domain, where the tight
classes lie.

Not checked
-----------

- The path report times the layout with the flow's extraction and the
  layout tool's reference registers, so its figures differ from sign-off's
  by a few ps (+32.3 against sign-off's +43.1 ps on g16-1).
- Leakage at SS, and standby leakage with the clocks stopped, were not run.
- The tree's FF lead of pkt_clk over the mean (15 ps) was not traced to its
  buffers. The grade pads the ports for it instead.
