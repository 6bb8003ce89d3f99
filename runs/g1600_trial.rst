Trial of the 1.6 GHz grade
==========================

Before any change to the flow, revision 1.1's sources went through synthesis,
floorplan, scan insertion and placement with the grade's constraints
(``constraints/ccd_1600_func.sdc``) and every setting of the 1.45 GHz flow.
Synthesis reads the constraints it is given, so this netlist was mapped for
625 ps. A second placement (trial B) took revision 1.1's netlist as
synthesized for 1.45 GHz (``build/eco11/synth/ccd.v``) through the same
floorplan and placement scripts, to show what synthesis at the grade's clock
contributes. Both placements stand in release 1.0's outline with its pins.
The figures are the placement stage's: SS, wires estimated from the
placement, ideal clocks, after the stage's own repair.

Trial A is ``make grade-place`` with the flow of commit 4d949e5, and the
report is ``scripts/path_classes.tcl`` and ``scripts/path_classes.py`` on its
database, which ``make grade-path-report PATH_STAGE=place`` now runs. Trial B
ran the floorplan and placement scripts by hand with
``NETLIST=build/eco11/synth/ccd.v`` and the grade's constraints, and the same
report on its database.

.. table:: Trial placements at SS (ps, um2)

   ================================ ============ ============
   figure                           trial A      trial B
   ================================ ============ ============
   synthesis clock                  625 ps       690 ps
   synthesized cells                74,846       74,773
   cells after scan insertion, um2  14,525       14,495
   starting utilization             61.9%        61.8%
   repair's start, worst dec_clk    -89.8        -2.9
   worst dec_clk after placement    +10.2        +7.4
   worst pkt_clk after placement    +215.0       +216.5
   cells resized by repair          11,702       8,795
   buffers inserted by repair       302          721
   SLVT share of cells              6.0%         8.6%
   ================================ ============ ============

No endpoint fails in either trial. Synthesis for 625 ps starts the repair
from a worse netlist in the lanes, but the repair recovers it with fewer
buffers and a third fewer SLVT cells than from the 1.45 GHz netlist. The
grade therefore keeps synthesis at its own clock.

Endpoints of trial A by unit::

   ===================  =====  ========  ======  =====  ======  =======  ======  ======
   unit                 < -50  -50..-25  -25..0  0..25  25..50  50..100  >= 100  worst 
   ===================  =====  ========  ======  =====  ======  =======  ======  ======
   align                0      0         0       5      17      226      944     +10.2 
   dec lanes            0      0         0       8      124     1431     30053   +11.7 
   sequencer            0      0         0       0      1       15       696     +38.7 
   combiner             0      0         0       0      5       80       2150    +39.5 
   register port (dec)  0      0         0       0      0       12       257     +52.7 
   rotators             0      0         0       0      0       134      3702    +69.3 
   dec SRAMs            0      0         0       0      0       24       658     +91.1 
   ports                0      0         0       0      0       1        102     +93.4 
   record chains        0      0         0       0      0       0        6664    +106.5
   resets               0      0         0       0      0       0        34      +107.1
   dec groups           0      0         0       0      0       0        976     +112.3
   link front ends      0      0         0       0      0       0        3000    +155.2
   output               0      0         0       0      0       0        602     +162.3
   dec other            0      0         0       0      0       0        899     +257.5
   register port (cfg)  0      0         0       0      0       0        210     +456.1
   ===================  =====  ========  ======  =====  ======  =======  ======  ======

Endpoints of trial A by path class::

   ======================  =====  ========  ======  =====  ======  =======  ======  ======
   path class              < -50  -50..-25  -25..0  0..25  25..50  50..100  >= 100  worst 
   ======================  =====  ========  ======  =====  ======  =======  ======  ======
   align frame comparison  0      0         0       5      17      226      860     +10.2 
   lane write-back adder   0      0         0       3      83      249      671     +11.7 
   lane min update         0      0         0       2      8       520      9292    +18.6 
   lane Q stage            0      0         0       3      33      662      19506   +13.7 
   combiner sums           0      0         0       0      5       80       1475    +39.5 
   rotators                0      0         0       0      0       134      4434    +69.3 
   SRAM read               0      0         0       0      0       0        1192    +226.3
   SRAM write              0      0         0       0      0       24       1536    +91.1 
   2:1 crossing            0      0         0       0      0       0        35      +215.0
   port paths              0      0         0       0      0       1        349     +93.4 
   other crossings         0      0         0       0      0       0        137     +134.8
   other                   0      0         0       0      1       27       11460   +38.7 
   ======================  =====  ========  ======  =====  ======  =======  ======  ======

Endpoints of trial B by path class::

   ======================  =====  ========  ======  =====  ======  =======  ======  ======
   path class              < -50  -50..-25  -25..0  0..25  25..50  50..100  >= 100  worst 
   ======================  =====  ========  ======  =====  ======  =======  ======  ======
   align frame comparison  0      0         0       6      21      155      947     +7.4  
   lane write-back adder   0      0         0       0      10      86       915     +28.7 
   lane min update         0      0         0       0      2       152      9650    +30.8 
   lane Q stage            0      0         0       0      0       205      19961   +50.3 
   combiner sums           0      0         0       0      0       41       1523    +61.8 
   rotators                0      0         0       0      0       1        4618    +96.7 
   SRAM read               0      0         0       0      0       0        1192    +263.9
   SRAM write              0      0         0       0      0       0        1560    +104.5
   2:1 crossing            0      0         0       0      0       0        35      +231.4
   port paths              0      0         0       0      0       0        350     +177.2
   other crossings         0      0         0       0      0       0        137     +103.9
   other                   0      0         0       0      0       53       11410   +65.6 
   ======================  =====  ========  ======  =====  ======  =======  ======  ======

The classes follow the endpoint, then the startpoint. A path into or out of a
port is a port path, a path between dec_clk and pkt_clk is the 2:1 crossing,
a path from an SRAM's output is an SRAM read and one into an SRAM's input an
SRAM write. Paths with a rotator register at either end are rotator paths,
and paths inside align are align's frame comparison. The lanes' endpoints are
split into the write-back adder (``app_out``), the min update (the record's
min, position and sign registers and the new message's addend), and the Q
stage (the old message, Q, its magnitude and FIFO). ``scripts/path_classes.py``
holds the rules.

The worst paths of each class in trial A, with their logic levels, the delay
in cells and wires, the launching register's or SRAM's clock-to-output and
the capture's setup time (ps). The SRAM column counts an SRAM's
clock-to-output at the start and its setup time at the end. No SRAM read
path came within 150 ps of the limit, and no 2:1 crossing, so neither
appears::

   ======================  ======  ======  =====  ========  ========  ========  =======  =====  ===================================================================  ===================================================================
   class                   slack   levels  cells  clk-to-q  cells ps  wires ps  SRAM ps  setup  start                                                                end                                                                
   ======================  ======  ======  =====  ========  ========  ========  =======  =====  ===================================================================  ===================================================================
   align frame comparison  +10.2   19      19     69.5      484.9     1.7       0.0      39.9   u_align.event_frame_q[0][1]$_DFFE_PP_                                u_align.duplicate_q[1]$_DFFE_PP_/D                                 
   align frame comparison  +10.8   14      14     68.9      485.0     1.4       0.0      40.1   u_align.event_frame_q[0][1]$_DFFE_PP_                                u_align.duplicate_q[0]$_DFFE_PP_/D                                 
   align frame comparison  +15.7   13      13     80.4      460.6     8.4       0.0      41.1   u_align.link_slot_q[1][1]$_DFFE_PP_                                  u_align.head_timer_q[6]$_DFFE_PP_/D                                
   lane write-back adder   +11.7   15      15     70.4      463.6     4.2       0.0      56.4   u_dec.g_group[2].u_group.g_lane[7].u_lane.new_addend_q[0]$_DFF_P_    u_dec.g_group[2].u_group.g_lane[7].u_lane.app_out[0]$_DFF_P_/D     
   lane write-back adder   +24.1   15      15     55.0      443.0     26.4      0.0      57.9   u_dec.g_group[4].u_group.g_lane[1].u_lane.head_q[0]$_DFF_P_          u_dec.g_group[4].u_group.g_lane[1].u_lane.app_out[3]$_DFF_P_/D     
   lane write-back adder   +24.5   16      16     74.1      460.2     5.5       0.0      42.1   u_dec.g_group[6].u_group.g_lane[3].u_lane.new_addend_q[0]$_DFF_P_    u_dec.g_group[6].u_group.g_lane[3].u_lane.app_out[0]$_DFF_P_/D     
   lane min update         +18.6   9       9      103.5     409.4     12.3      0.0      62.5   u_dec.g_group[7].u_group.g_lane[4].u_lane.magnitude_q[1]$_DFF_P_     u_dec.g_group[7].u_group.g_lane[4].u_lane.new_addend_q[1]$_DFF_P_/D
   lane min update         +21.3   5       5      120.2     386.1     16.3      0.0      62.4   u_dec.g_group[7].u_group.g_lane[6].u_lane.sign_rest_q$_DFF_P_        u_dec.g_group[7].u_group.g_lane[6].u_lane.new_addend_q[2]$_DFF_P_/D
   lane min update         +32.8   11      11     50.7      450.9     28.3      0.0      43.5   u_dec.g_group[7].u_group.offset[1]$_DFF_P_                           u_dec.g_group[7].u_group.g_lane[6].u_lane.new_addend_q[0]$_DFF_P_/D
   lane Q stage            +13.6   9       9      116.2     436.3     3.0       0.0      37.1   u_dec.g_group[2].u_group.enter_position[3]$_DFF_P_                   u_dec.g_group[2].u_group.g_lane[1].u_lane.old_addend_q[0]$_DFF_P_/D
   lane Q stage            +14.1   9       9      116.2     431.4     2.0       0.0      42.5   u_dec.g_group[2].u_group.enter_position[3]$_DFF_P_                   u_dec.g_group[2].u_group.g_lane[1].u_lane.old_addend_q[2]$_DFF_P_/D
   lane Q stage            +14.6   10      10     116.4     433.7     3.6       0.0      38.0   u_dec.g_group[2].u_group.enter_position[3]$_DFF_P_                   u_dec.g_group[2].u_group.g_lane[5].u_lane.old_addend_q[0]$_DFF_P_/D
   combiner sums           +39.5   12      12     48.6      427.7     29.5      0.0      60.9   u_comb.use_a_q$_DFFE_PP_                                             u_comb.sum_q[9][6]$_DFF_P_/D                                       
   combiner sums           +39.5   12      12     48.6      427.7     29.5      0.0      60.9   u_comb.use_a_q$_DFFE_PP_                                             u_comb.sum_q[9][5]$_DFF_P_/D                                       
   combiner sums           +40.1   10      10     89.7      433.3     0.9       0.0      42.4   u_comb.row_b_q[186]$_DFF_P_                                          u_comb.sum_q[37][4]$_DFF_P_/D                                      
   rotators                +69.3   6       6      87.0      364.8     20.9      0.0      64.1   u_dec.u_read_rotator.rotate_low[0][0]$_DFF_P_                        u_dec.u_read_rotator.data_out[43]$_DFF_P_/D                        
   rotators                +70.3   6       6      87.0      364.4     20.5      0.0      64.1   u_dec.u_read_rotator.rotate_low[0][0]$_DFF_P_                        u_dec.u_read_rotator.data_out[41]$_DFF_P_/D                        
   rotators                +76.5   6       6      95.7      385.3     15.8      0.0      33.0   u_dec.u_write_rotator.rotate_high[2][2]$_DFF_P_                      u_dec.u_write_rotator.coarse_q[130]$_DFF_P_/D                      
   SRAM write              +91.1   6       6      58.5      396.8     9.8       50.0     50.0   u_dec.u_seq.writeback_valid[5]$_DFF_P_                               u_dec.g_plane[3].u_ram.u_macro/wdata_in[62]                        
   SRAM write              +91.5   6       6      58.5      396.5     9.8       50.0     50.0   u_dec.u_seq.writeback_valid[5]$_DFF_P_                               u_dec.g_plane[3].u_ram.u_macro/wdata_in[63]                        
   SRAM write              +91.8   6       6      58.5      396.3     9.7       50.0     50.0   u_dec.u_seq.writeback_valid[5]$_DFF_P_                               u_dec.g_plane[3].u_ram.u_macro/wdata_in[61]                        
   port paths              +93.4   3       3      119.6     253.1     15.2      0.0      125.0  u_dec.g_group[3].u_group.g_lane[2].u_lane.writeback_sign[7]$_DFF_P_  scan_out[10]                                                       
   port paths              +107.1  4       4      126.6     282.2     49.6      0.0      40.7   dec_rst_n                                                            u_resets.u_dec_dec.stage1_q$_DFF_P_/D                              
   port paths              +113.2  4       4      126.7     266.6     60.4      0.0      39.4   pkt_rst_n                                                            u_resets.u_dec_pkt.stage1_q$_DFF_P_/D                              
   other                   +38.7   9       9      76.2      448.6     1.2       0.0      41.4   u_dec.u_seq.sequence_layer[2]$_DFFE_PP_                              u_dec.u_seq.writeback_shift[0]$_DFF_P_/D                           
   other                   +52.7   15      15     69.5      441.8     1.8       0.0      40.4   u_align.count_duplicate_q[1]$_DFF_P_                                 u_regs_dec.duplicate_q[6]$_DFF_P_/D                                
   other                   +53.6   15      15     69.5      441.0     1.9       0.0      40.3   u_align.count_duplicate_q[1]$_DFF_P_                                 u_regs_dec.duplicate_q[9]$_DFF_P_/D                                
   ======================  ======  ======  =====  ========  ========  ========  =======  =====  ===================================================================  ===================================================================

The tightest classes are align's frame comparison (19 levels, 485 ps of
cells) and the lanes' write-back adder (15 levels, 464 ps). Both spend
nearly all of their delay in cells, and wires take under 30 ps on every
worst path, so placement is not what limits them. The SRAM write paths keep
91 ps after the SRAM's 50 ps setup, and the SRAM reads 226 ps after the
SRAM's 218 ps clock-to-output.
