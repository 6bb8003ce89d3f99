run,source,stage,dec_clk_wns_ps,dec_clk_tns_ps,pkt_clk_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
synth-1,fb45ff1,synthesis,2,,,,,,12490,76433,synth_first.rst
place-1,fb45ff1 and decoder edits in progress,placement,-168.2,-1561.8,202.1,,,,,,place_repair.rst
place-2,decoder edits in progress,placement,18.0,0,241.3,19.3,,,,86491,place_repair.rst
place-3,227b23c,placement,25.1,0,242.5,21.5,0.099,,15557,88159,place_repair.rst
place-4,dc4b20b,placement,27.8,0,202.1,21.5,0.099,,15473,87496,place_repair.rst
cts-trial,dc4b20b,trial clock tree on place-4 (not in the flow),20.2,0,127.7,-73.4,,,,,cts_trial.rst
place-5,086972e,placement,5.2,0,225.6,20.1,0.100,,14930,82670,place_repair.rst
cts-trial-2,086972e,trial clock tree on place-5 (not in the flow),21.4,0,95.9,-113.1,,,,,cts_trial.rst
place-6,4f7ed62,placement,2.2,0,198.1,22.7,0.099,,14862,82069,place_repair.rst
route-1,35487fd,routing (first routed layout),12.2,0,,6.5,161,1546,15951,91211,route_flow.rst
route-2,e7ae1d9,routing after the SRAM column gaps and the grid's V6 fix,30.8,0,186.2,8.3,0,4,16143,93030,route_flow.rst
cts-1,91c6ffe,clock trees on the RTL of 34ce269,24.4,0,164.5,6.1,,,15951,90755,route_flow.rst
route-3,91c6ffe,routing on extracted wires,77.5,0,,-46.1,0,0,16143,93030,route_flow.rst
eco-1,91c6ffe,ECO in three passes (final layout),77.5,0,291.9,3.0,0,0,16297,95142,route_flow.rst
eco-2,193a86a with the ECO on extracted wires,ECO in three passes with slew repair (final layout),67.9,0,165.0,10.0,0,0,16245,94434,route_flow.rst
eco-3,3118615,ECO in three passes with clock balance on extracted wires (final layout),67.7,0,165.1,8.2,0,0,16244,94417,route_flow.rst
closure-1,c034e39 with repeated SRAM branches,global routing: stopped on one overflow edge,,,,,1,,,,closure.rst
closure-2,c034e39 with BUFx8 repeaters every 60 um,ECO in three passes (final layout),65.3,0,159.6,4.0,0,0,,,closure.rst
closure-3,c034e39 with root buffers aimed 5 ps early,ECO in three passes (final layout),17.6,0,149.5,5.0,0,0,15601,,closure.rst
closure-4,c034e39 with a shared SRAM root buffer,global routing: stopped on one overflow edge,,,,,1,,,,closure.rst
closure-5,closure-4 with 100 global routing rounds,global routing: stopped on one overflow edge,,,,,1,,,,closure.rst
closure-6,closure-4 with M2 at 0.2,global routing: stopped on one overflow edge,,,,,1,,,,closure.rst
closure-7,4043401,ECO in three passes (final layout),14.0,0,157.9,4.3,0,0,15637,,closure.rst
closure-8,c8cfbc9 with the new power grid,ECO in three passes (final layout),13.5,0,154.7,7.3,0,0,,,ir_grid.rst
closure-9,5597b7c,ECO in three passes (final layout),17.8,0,155.0,7.3,0,0,15692,88376,release_1.0.rst
eco11-1,6926977,ECO 1.1 on 1.0's final layout (release run),17.2,0,,7.3,0,0,15732,88778,eco_1.1.rst
g16-trial-a,4d949e5,placement of the 1.6 GHz grade (trial A),10.2,0,215.0,,,,,80625,g1600_trial.rst
g16-trial-b,4d949e5 with revision 1.1's 1.45 GHz netlist,placement of the 1.6 GHz grade (trial B),7.4,0,216.5,,,,,81258,g1600_trial.rst
g16-1,4d949e5,ECO in three passes of the 1.6 GHz grade (final layout),32.4,0,185.2,6.2,0,0,15729,88122,g1600.rst
g16-2,59d28ca,ECO in three passes with the output hold target (final layout),32.3,0,185.2,6.1,0,0,15740,88280,g1600.rst
g16-release,57d8e35,the 1.6 GHz grade in the release run of 1.2 (final layout),32.3,0,185.2,6.1,0,0,15740,88280,release_1.2.rst
g16-release13,4f14865,the 1.6 GHz grade in the release run of 1.3 (final layout),32.3,0,,6.1,0,0,15740,88280,release_1.3.rst
g16-release13r,60f2b8a,the 1.6 GHz grade in the repeat of the release run of 1.3 after the machine's restart (final layout),32.3,0,,6.1,0,0,15740,88280,release_1.3.rst
top-rec,4cdead2,the stand-in top at 1.45 GHz around the ECO layout (final layout; setup and hold from sign-off's model timing; drc counts the SRAM markers of the tool item),113.9,0,,7.4,0,1607,210,1826,release_1.4.rst
top1600-rec,4cdead2,the stand-in top around the 1.6 GHz grade's layout (final layout; setup and hold from sign-off's model timing; drc counts the SRAM markers of the tool item),171.6,0,,11.6,0,1621,214,1853,release_1.4.rst
rel14c-ccd,f1b56ff,release 1.0's layout in the release run of 1.4 from a clean checkout (sign-off's figures),24.5,0,,4.6,0,0,15692,88376,release_1.4.rst
rel14c-eco,f1b56ff,revision 1.1's ECO layout in the release run of 1.4 from a clean checkout (sign-off's figures; the run repeated alone after the kernel stopped the first for memory),24.5,0,,4.6,0,0,15732,88778,release_1.4.rst
rel14c-1600,f1b56ff,the 1.6 GHz grade of revision 1.1 in the release run of 1.4 from a clean checkout (sign-off's figures),43.1,0,,4.9,0,0,15740,88280,release_1.4.rst
rel14c-top1600,f1b56ff,the stand-in top around the 1.6 GHz grade in the release run of 1.4 from a clean checkout (sign-off's model timing; drc counts the SRAM markers of the tool item),171.6,0,,11.6,0,1621,214,,release_1.4.rst
r12-m3,b8cf6fc,revision 1.2's ECO at 1.45 GHz with a 3 ps hold margin (sign-off's slack check: one shift crossing 0.35 fs short at FF),,,,-0.0004,,,,,release_1.5.rst
r12-1,cc9f475,revision 1.2's ECO at 1.45 GHz with an 8 ps hold margin (final layout; sign-off's whole run),9.1,0,,4.6,0,0,15744,88928,release_1.5.rst
r12g-1,cc9f475,revision 1.2's ECO on the 1.6 GHz grade with an 8 ps hold margin (final layout; sign-off's slack check),28.1,0,,5.1,0,,,88402,release_1.5.rst
rel14c-top,f1b56ff,the stand-in top around the ECO layout in the release run of 1.4 from a clean checkout (sign-off's model timing; drc counts the SRAM markers of the tool item; the repeat after the ECO's report was back),113.9,0,,7.4,0,1607,210,,release_1.4.rst
r12g-full,e79c880,revision 1.2's ECO on the 1.6 GHz grade (final layout; sign-off's whole run),28.1,0,,5.1,0,0,15750,88402,release_1.5.rst
top-r12,e79c880,the stand-in top around revision 1.2 at 1.45 GHz (final layout; setup and hold from sign-off's model timing; drc counts the SRAM markers of the tool item),212.8,0,,9.7,0,1571,212,,release_1.5.rst
rel15-r12,4569ee1,revision 1.2 at 1.45 GHz in the release run of 1.5 from a clean checkout (sign-off's figures; the routed layout check failed on the flow's extraction and passed on sign-off's parasitics),9.1,0,,4.6,0,0,15744,88928,release_1.5.rst
rel15-r12g,4569ee1,revision 1.2 of the 1.6 GHz grade in the release run of 1.5 from a clean checkout (sign-off's figures),28.1,0,,5.1,0,0,15750,88402,release_1.5.rst
rel15-top,4569ee1,the stand-in top around revision 1.2 at 1.45 GHz in the release run of 1.5 (sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed),212.8,0,,9.7,0,1571,212,1854,release_1.5.rst
rel15-top1600,4569ee1,the stand-in top around revision 1.2 of the 1.6 GHz grade in the release run of 1.5 (sign-off's model timing; drc counts the SRAM markers of the tool item; its clock pin check and flat timing failed),176.6,0,,10.4,0,1621,214,1856,release_1.5.rst
rel15b-r12,4406b33,revision 1.2 at 1.45 GHz in the release run of 1.5 from a clean checkout of 4406b33 (sign-off's figures; the same final DEF as the first run; every own check passed),9.1,0,,4.6,0,0,15744,88928,release_1.5.rst
rel15b-r12g,4406b33,revision 1.2 of the 1.6 GHz grade in the release run of 1.5 from a clean checkout of 4406b33 (sign-off's figures; the same final DEF as the first run; every own check passed),28.1,0,,5.1,0,0,15750,88402,release_1.5.rst
rel15b-top,4406b33,the stand-in top around revision 1.2 at 1.45 GHz in the release run of 1.5 from 4406b33 (pin feeds fitted on the pins; sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed),221.8,0,,7.3,0,1607,210,1809,release_1.5.rst
rel15b-top1600,4406b33,the stand-in top around revision 1.2 of the 1.6 GHz grade in the release run of 1.5 from 4406b33 (pin feeds fitted on the pins; sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed),173.6,0,,6.9,0,1621,213,1842,release_1.5.rst
r13-first,working tree ahead of b15e9a1 (align before the partner-entry fix),revision 1.3 at 1.45 GHz: first route with the ECO stage's three passes (functional setup -50.6 ps after the shift pass before the last pass),16.0,0,,7.8,0,0,,,release_1.6.rst
r13-plain,working tree ahead of 16ffb70,revision 1.3 at 1.45 GHz: the two-round ECO with both modes loaded and the plain hold repair (3405 + 1767 hold buffers; 4.37% of cell area),27.7,0,,8.2,0,0,16308,95087,release_1.6.rst
r13,0c8b7b1,revision 1.3 at 1.45 GHz: the two-round ECO with both modes and hold repair of the missed ends only (final layout; the flow's own figures),27.7,0,,7.6,0,0,16074,91985,release_1.6.rst
r13g,0c8b7b1,revision 1.3 of the 1.6 GHz grade (final layout; the flow's own figures),16.6,0,,7.3,0,0,15998,91550,release_1.6.rst
r13g-so1,92d4ba1,revision 1.3 of the 1.6 GHz grade: first whole sign-off run under the release bars (31 checks passed; record failed for want of a row),23.5,0,,5.7,0,0,15998,91550,release_1.6.rst
r13-rec,2360738,revision 1.3 at 1.45 GHz: whole sign-off run with --record (SIGNOFF PASS with 31 checks; record written; sign-off's figures),32.4,0,,5.8,0,0,16074,91985,release_1.6.rst
r13g-rel,2360738,revision 1.3 of the 1.6 GHz grade: whole sign-off run under the release bars from a clean clone (SIGNOFF PASS with 32 checks; record 17 of 17),23.5,0,,5.7,0,0,15998,91550,release_1.6.rst
r13-rel,def6810,revision 1.3 at 1.45 GHz: whole sign-off run under the release bars from a clean clone (SIGNOFF PASS with 32 checks; record 17 of 17; the record run's figures),32.4,0,,5.8,0,0,16074,91985,release_1.6.rst
top-r13,def6810,the stand-in top around revision 1.3 at 1.45 GHz: whole run with --record (SIGNOFF OPEN with only drc open on its tool rows; sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed),257.0,0,,9.4,0,1621,213,1800,release_1.6.rst
top1600-r13,def6810,the stand-in top around revision 1.3 of the 1.6 GHz grade: whole run with --record (SIGNOFF OPEN with only drc open on its tool rows; sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed),239.8,0,,5.0,0,1621,217,1861,release_1.6.rst
top-slew0,d1f817c,the stand-in top around revision 1.3 at 1.45 GHz rebuilt from a clone of d1f817c: sign-off's parasitics and electrical checks only (electrical passed); the own clock path slew check failed on one pin at 142.07 ps at SS,,,,,0,,,,top_clock_slew.rst
top1600-slew0,d1f817c,the stand-in top around the 1.6 GHz grade rebuilt from a clone of d1f817c: sign-off's parasitics and electrical checks only (electrical passed); the own clock path slew check failed on one pin at 141.02 ps at SS,,,,,0,,,,top_clock_slew.rst
top-rep,1b469a8,the stand-in top around revision 1.3 at 1.45 GHz with the tree root repeaters: whole run (SIGNOFF OPEN with only drc open on its tool rows; record 16 of 16; sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed; worst clock path slew 47.43 ps at SS),256.7,0,,9.9,0,1571,212,1773,top_clock_slew.rst
top1600-rep,1b469a8,the stand-in top around revision 1.3 of the 1.6 GHz grade with the tree root repeaters: whole run (SIGNOFF OPEN with only drc open on its tool rows; record 16 of 16; sign-off's model timing; drc counts the SRAM markers of the tool item; every own check passed; worst clock path slew 42.98 ps at SS),239.6,0,,7.4,0,1621,217,1882,top_clock_slew.rst
