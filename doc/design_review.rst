Floralan-CCD design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below names a failing case worked
through the plan, its severity, the fix that the specification carries and
the test or run that covers it. Later findings from the project's own work
follow the same form. No requirement was eased.

.. table:: Findings on the plan

   ===== ========================================= ======== ============================================= =======================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= =======================================
   R1    R, Q, abs(Q), two compares and the        serious  register the rotated value at the lane, form  the model's schedule report for the
         min select in one stage after a 150 um             R and Q in one stage and abs(Q) in the next,   chosen order and depth, and placed
         wire need 550 to 710 ps at SS, against             keep only compare and select in the           timing at SS with the recurrence and
         about 560 ps                                       recurrence, and charge the stages to the       rotator-to-lane paths listed
                                                            256-cycle budget
   R2    slot events sent as toggles lose state    serious  per-slot full and consumed levels in a        the Murphi slot model with resets, and
         when one domain resets alone, so a slot            four-phase handshake, both sides reset        the bench runs with each reset alone in
         is never freed or stale frames pair                together, no beat taken until both sides are  mid-traffic and an access right after it
                                                            out of reset
   R3    latency differs by one cycle with the     serious  release only in one pkt_clk phase, learnt     the bench's latency-identity check with
         pkt_clk phase at release                           from a sampled pkt_clk toggle flop, with an   releases on both arrival parities
                                                            even combine and decode length
   R4    a starved decoder shows 2,121 cycles a    serious  codeword_cycles across a deliberate backlog,  the workload run's figures
         codeword, and latency from the last beat           latency from release as bounded by port
         counts queueing and the timeout                    events, never queueing or timeout
   R5    frame 0 after 65,535 compares below the   serious  serial-number arithmetic in every comparison  bench runs that start near frame 65,530,
         last release and output stops                      within a stated window                        and the Murphi model at a small width
   R6    a write toggle at even parity is missed   serious  only copy of timeout and offset in dec,       bench runs with cfg_rst_n and dec_rst_n
         after a reset of cfg or dec alone                  four-phase level handshake reset on both      alone between register writes and reads
                                                            sides, reads answered from dec
   R7    macro rows leave the lanes 7,900 to       serious  macros in columns of up to three in facing    the floorplan's region report and the
         10,500 um2 for 8,500 to 9,750 needed               pairs, one lane region of about 110 x 110 um  first placement's congestion
   R8    channels sized from pin counts get no     serious  every channel with cells at least 14 um,      the early sign-off run on the placed
         well taps under 14 um                              narrower gaps hard-blocked                    database in CI, and the floorplan check
   R9    62 lanes need two passes per circulant    minor    LANES is 64 or 32 only                        the elaboration check of the parameter
         and miss the latency bound
   R10   front-end errors have no path to the      minor    counters in the front ends, read through a    bench runs that send each link error and
         register port                                      snapshot handshake                            read the counters
   ===== ========================================= ======== ============================================= =======================================

.. table:: Findings of a second reading of the plan

   ===== ========================================= ======== ============================================= =======================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= =======================================
   S1    with toggles from dec to pkt, a reset of  serious  full and done levels per output slot, dec     bench reset runs for dec and pkt in the
         dec or pkt alone resends the last                  names the next slot, pkt finishes a started   middle of a packet, and the Murphi slot
         codeword, and a dec reset mid-packet               packet after a dec reset, dec empties both    model
         cuts it without TLAST                              slots while pkt is in reset
   S2    after an outage of more than 32,768       serious  a copy counts as already released only when   the bench's outage run and the release
         frames every new frame compares as                 it lies up to 7 frames behind the last        model's test
         older and is dropped for 36 ms                     release; any other frame is new and the jump
                                                            is counted as a gap
   S3    with two codewords of skew, one lost      serious  a lone copy is released at once when the      the bench's lost-copy run with skew, and
         copy on the leading link holds later               other link already holds a later frame, so    the release model's test
         frames back until the leading link                 the leading link's slots drain
         overflows, and it repeats
   S4    an offset write during a decode makes     serious  the decoder copies the offset when a decode   the bench's offset-change run, checked
         the subtracted message differ from the             starts and uses only that copy                against the model with one offset per
         one added in the previous iteration                                                              decode
   ===== ========================================= ======== ============================================= =======================================

.. table:: Findings of the project's own work

   ===== ========================================= ======== ============================================= =======================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= =======================================
   M1    with LLRs scaled as round(6 y), 2 to 4 of minor    none in the design, since the 7-bit APP is    the reference model's scale study; the
         400 combined codewords fail where each             the requirement's. The specification asks     test cases use the stated scale
         copy alone decodes, because two copies             the demodulators for an LLR scale near 4 per
         saturate the 7-bit APP                             unit amplitude
   M2    a copy more than 8 frames behind the last minor    none. It lies beyond the four codewords of    the release model's test of the window
         release is taken as a new frame almost             skew that the buffers hold, and a later
         65,536 ahead, released with a gap                  frame cannot be told from it
   M3    the store-chain rule of the sequencer     minor    none needed for this code. Rule 1 already     the sequencer unit bench on a stalling
         (rule 2) never binds with this code, so            holds position 11 of each layer 16 cycles     code ROM from the model's generator
         no simulation exercises it                         apart; a code with stalls inside a layer      catches mutant 108, which sign-off's
                                                            needs a test ROM                              top-level mutant run still lists
   M4    after routing, the registers behind the   serious  the ECO stage balances the trees on           the clock report on every final layout
         lane array's clock gate and the fifo               extracted wires: a gate more than 5 ps off    (all 36 rows pass on eco-3)
         gates of lane group 6 come up to 20 ps             its clock's mean takes the ICG size and
         after the rest, and dec_clk misses its             flavour that fits, and the SRAM branches
         skew (69.5 ps) and insertion delay                 are trimmed by buffer size
         (388 ps) at SS
   M5    the routed layout check and the routing   serious  both hand the extraction to the timer         the routed layout check fails without
         stage extracted the layout but timed bare          through a SPEF read at each corner            its SPEF, and CI runs it on every
         pins, so CI read hold at -45.8 ps on a                                                           landing
         layout that holds +18.5 ps
   ===== ========================================= ======== ============================================= =======================================

.. table:: Findings of the closure review of sign-off 3

   ===== ========================================= ======== ============================================= =======================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= =======================================
   C1    no clock-path transition limit, and an    serious  a 90 ps limit on clock paths in both modes;   the clock report measures every tree
         SRAM trunk buffer's input at 286 ps at             SRAM branches fed through BUFx8 repeaters at  pin in six scenes and fails over the
         SS, driven by a delay buffer over 250 um           most 60 um apart from a shared root buffer,   limit (it failed sign-off 3's layout
         of wire                                            delayed at the trunk                          with 64 pins over); sign-off's
                                                                                                          electrical check
   C2    the reset pins had only a set_max_delay   serious  a port budget against each reset's own clock  the routed layout check reads the
         bound, so the timing models carried no             with its hold check; paths into the other     allowance from the sign-off
         arc for them and 17 synchronizer inputs            domains bounded by the slower clock's period  configuration; the model check and the
         counted as unconstrained                                                                         integration session require the arcs
   C3    the block's own static drop (2.59%) left  serious  the power grid over the SRAM columns (see the sign-off's ir check on every whole run
         the top 0.41% of the 3% budget                     integration notes)
   C4    mutant 108 survives: the store-chain rule minor    none in the design                            the sequencer unit bench on a stalling
         has no test                                                                                      code ROM (M3)
   C5    DRC ran on 71 of 351 windows              minor    further seeds of sign-off's window draw       the DRC window record of release 1.0
   C6    hold repaired on placement estimates with minor    no hold repair before routing; the ECO pads   the hold report by mode and corner
         margins of 5 to 20 ps, 4.22% of cell area          on extracted wires to a margin derived in the
         where a third was needed at FF                     specification
   ===== ========================================= ======== ============================================= =======================================

Revision 1.1 (saturating counters) was read against the specification and
the interface before its patch was written. The cases below were worked
through the 1.0 RTL, its netlist and the 1.0 layout's timing.

.. table:: Findings on revision 1.1

   ===== ========================================= ======== ============================================= =======================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= =======================================
   E1    DUPLICATE at 0xFFFE adds 2 in one cycle,  serious  a 17-bit sum whose carry selects 0xFFFF, so   the register-port unit bench (+2 and +1
         and a counter that only stops at 0xFFFF            that 0xFFFE + 2 and 0xFFFF + 2 read 0xFFFF    from 0xFFFD, 0xFFFE and 0xFFFF); the
         reads 0x0000                                                                                     planted fault duplicate_wraps fails it
   E2    GAP adds 40,001 twice (0x13882), and the  serious  the carry counts only with release_pulse; the the outage run of the top-level bench
         distance register keeps its value after            largest distance from the ports, 65,527, is   from port events alone, and the
         the release, so a carry that                       stated in the specification                   register-port unit bench; the planted
         release_pulse does not qualify saturates                                                         fault gap_wraps fails the outage run
         GAP a cycle later with no second release
   E3    the 1.0 netlist folds reset and enable    serious  each saturation term is ANDed with the        equivalence of the ECO netlist with the
         into the last gate before each counter's           synchronized reset level, taken from the      patched sources' synthesis; the benches
         D pin, so an OR placed after it would              reset's own buffer tree, before the OR at D   reset saturated counters
         hold 0xFFFF through dec_rst_n
   E4    gap_q[15] had 69.7 ps at SS in 1.0, and a serious  GAP's carry by look-ahead beside the adder    the ECO stage's slack table of every
         carry taken from the adder's ripple chain          from buffered taps of the count, and its OR   counter before and after, and sign-off
         with an OR per bit was estimated to leave          at D in SLVT                                  of the ECO layout
         -5 to +15 ps
   E5    a read taken in the cycle that saturates  minor    none in the logic; the collision table now    the register-port unit bench reads in
         returns the count before the addition,             names additions and rules out a wrapped value the saturating cycle and while the
         and the collision table named increments                                                         counter holds
         only
   E6    a counter held at 0xFFFF gives no rate    serious  none: the request fixes saturation with reset the benches check the hold over further
         between two reads and only a reset clears          as the only clear; the interface states that  events; the rate itself is the
         it (RELEASED after about 96 ms of full             0xFFFF reads as at least 65,535 since reset   integrator's to handle
         traffic)
   E7    the reset table named dec_rst_n's clear   minor    the specification names both resets of a link the unit benches and the outage run
         of the link counters only in passing, and          counter, and pkt_rst_n's row states that      clear saturated counters with each
         pkt_rst_n's row said nothing of counters           counters keep their values                    reset and keep them through cfg_rst_n
                                                                                                          and the other link's reset
   E8    dec_rst_n after dec has acknowledged a    minor    revision 1.2: dec's acknowledge is cleared    the reset_dec bench run (register reads
         read can let cfg take a value that                 only by cfg's reset and held through dec's    with dec_rst_n at every dec_clk edge
         changes under its sample (0xFFFF to 0)             own, so the read is not taken again (none     at six phases) and the register port's
                                                            in 1.1)                                       unit bench, whose assertion fails on a
                                                                                                          change of dec's read data from its
                                                                                                          acknowledge to cfg's sample; both fail
                                                                                                          on 1.1 and on the planted fault
                                                                                                          e8_old_take
   E9    only GAP, SHORT and OVERFLOW can reach    minor    the specification states that the unit        the register-port and front-end unit
         0xFFFF from the ports in a short run               benches drive the other counters' events      benches for all 13 counters; RXB_SHORT
                                                            directly and may preload FRAMES and LONG      from 65,536 sops in the top-level
                                                                                                          errors run
   ===== ========================================= ======== ============================================= =======================================

The plan of the 1.6 GHz grade (the specification's section on the grade)
was read against the grade's limits, its constraints and the trial by a
reviewer who had not written it. The reviewer read the plan and the trial
only, not the grade's routed runs, which the last column cites.

.. table:: Findings on the plan of the 1.6 GHz grade

   ===== ========================================= ======== ============================================= =======================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= =======================================
   G1    the trial met 625 ps with ideal clocks    serious  the trial's netlist was taken through the     runs g16-1 and g16-2 of the grade's run
         only. Taking the budget's own 34 ps clock          tree, routing and ECO stages before the flow  record (path classes of the final
         row off the trial's worst paths leaves             was kept, and the classes were reported again layout) and sign-off's setup slack of
         align's frame comparison at -23.8 ps, the          with propagated clocks and extracted wires;   the grade
         write-back adder at -22.3, the Q stage at          every class keeps 32 ps or more, so no
         -20.3 and the min update at -15.4, and             further fix was needed
         the placement repair stops at zero slack,
         so the trial alone does not show that the
         1.45 GHz flow finds the clock row at 625
         ps
   G2    the budget's register rows did not fit    minor    the budget has one row for each class, with   the specification's setup budget of the
         the tight classes: their setup times are           the class's clock-to-output, setup time and   grade; the path reports of the trial
         33 to 64 ps against the table's 28, and            cell and wire delay from the trial, the clock and the final layout
         align's worst path (19 levels, 486.6 ps            row, the estimate at 625 ps and the routed
         of cells and wires) and the write-back             figure
         adder's (467.8 ps) exceed the 439 ps that
         the table left for logic, so a count of
         levels says nothing about a class
   G3    the SRAM rows and the 2:1 crossing took   minor    the SRAM rows and the crossing are charged    the SRAM write, SRAM read and 2:1
         the register row's credit for a common             the derates of the whole branch or tree, the  crossing classes of the final layout's
         tree. An SRAM branch leaves its clock at           offset, and a tenth of the SRAM's setup time; path report (runs g16-1 and g16-2)
         the root buffer, so its derates take               the ECO's balance band stays, since the
         about 29 ps, and a branch at the edge of           routed SRAM writes keep 45.8 ps
         the ECO's 20 ps band takes that much
         more; the SRAM's 50 ps setup is typical
         and unscaled. The two trees share no
         path, so the crossing keeps about 126 ps,
         not over 180
   G4    the plan put the 1.45 GHz block at 4.2%   minor    the specification quotes release 1.1's        the grade's hold report by mode and
         of cell area in hold buffers, the figure           figures by class and aims the grade at 3% in  corner (1.86% in all, none within one
         from before finding C6. Release 1.1 uses           all; the hold report gives paths within one   domain)
         1.90%, scan shift the largest class at             domain, where the lanes and align fall, as a
         0.99%, and 11 buffers within one domain,           class of their own
         so a 6% ceiling would let a tree or
         repair fault pass unseen
   G5    the 10% SLVT ceiling had no figure behind note     the specification gives release 1.1's leakage the cell check (SLVT share) and sign-
         it: the plan gave no leakage for 3.9%,             at TT (2.63 mW at 3.9%) and judges a run past off's power at TT on the workload, for
         6.0% or 10% and did not say what follows           10% by its leakage against it, with the       both grades, in the grade's run record
         a repair that needs more                           specification's 32% as the limit
   G6    the modem top's side changes with the     note     the integration notes give the grade's        the grade's views and their checks
         grade: the AXI4-Stream neighbour loses 50          clocks, outside budgets, static drop and      (stand-in top at the grade's clocks),
         ps (550 to 500 ps), the dec and pkt reset          views beside the 1.45 GHz figures, from the   and sign-off's IR drop of the grade
         controllers 13 ps, and the top keeps               grade's own sign-off
         about 1.75% of the IR budget instead of
         1.87%, but the integration notes gave the
         1.45 GHz figures only
   ===== ========================================= ======== ============================================= =======================================

The plan's section on the stand-in modem top and the two top levels' limits
were read for faults before the limits were locked. Finding T6 came from
the project's own flat timing of the first top layouts.

.. table:: Findings on the stand-in modem top

   ===== ========================================= ======== ============================================= ==================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= ==================================
   T1    with an IR limit of 3% at the top, a top  serious  the top's limit is what the block leaves of   sign-off's ir check of each top
         grid that drops 2.5% to the block's M7             3%: 1.87% for ccd_top, 1.76% for              (whole runs of both tops), and the
         straps passes, and the block's own 1.13%           ccd_top_1600                                  release record, which gives both
         (1.24%) makes 3.63% (3.74%)                                                                      drops and their sum per rail
   T2    the timing model carries arcs from each   serious  revision 1.3 synchronizes each reset pin in   sign-off's constrained, sdc and
         reset pin to the other domains' clocks,            its own domain only, so the models have no    exceptions checks of both tops, and
         so a top with no exception times them as           such arc and the tops carry no exception      scripts/check_top_sdc.py, which
         synchronous, and clock groups remove the                                                         refuses every exception and any
         bound                                                                                            reset arc to another clock (cases
                                                                                                          in scripts/test_top_sdc.sh, in CI)
   T3    dec_clk reaching its block pin 20 ps      serious  an own report of each block clock pin's       scripts/top_clock_pins.tcl at SS
         after pkt_clk breaks the block's 2:1               arrival per corner and mode against the       and FF in both modes, seen to fail
         paths, and a spread of the five pins in            block's own run, and flat timing of top and   on a late dec_clk and a late
         shift breaks its crossings, but the model          block that fails on any violation, inside     rxb_clk; scripts/top_flat_timing.tcl
         has no internal path and sign-off's skew           the block too                                 at SS and FF in both modes
         leaves out macro pins
   T4    one test controller stage on cfg_clk      serious  u_tc has one stage for each chain's ends in   sign-off's timing of both tops in
         feeding a dec_clk scan chain is a                  that chain's clock                            both modes, with no exception on a
         crossing that needs an exception                                                                 scan path
   T5    balancing to a mean arrival that the      serious  each interface is checked at SS and FF        scripts/top_hold_report.tcl (hold
         model does not carry, and the 100 ps               against both tree paths; only a functional-   buffers by interface, mode and
         output hold read into shift, would book            mode hold buffer on m_axis_* is a finding     corner) and the clock pin report's
         shift-mode hold buffers against the                against the block                             neighbour registers against the
         block                                                                                            model's tree paths
   T6    the first top layouts drove the five      serious  each block clock pin is driven by the cell    flat timing of both tops in shift
         block clock pins with equal strong                 that the block's constraints assume           at SS and FF, and the clock pin
         buffers, so rxb_clk reached its pin 7 ps           (BUFx4), so the pins keep the block's         report's test of every crossing
         after dec_clk where the block's own run            relative arrivals; the 1.45 GHz top aims      moved by its pins
         had it 5.5 ps before, and the grade's              dec_clk's pin 3 ps early at FF, since the
         shift hold from dec_clk into rxb_clk was           early and late spread of the top's branches
         -2.87 ps in flat timing; the 1.45 GHz              (4.5 ps at FF) exceeds that block's 4.3 ps
         block's 4.3 ps from rxa_clk into dec_clk           from rxa_clk into dec_clk
         at FF then fell 0.03 ps short
   ===== ========================================= ======== ============================================= ==================================

The plan of revision 1.2 (the specification's section "Revision 1.2" as of
commit ``daf70a2``, the constraints, the ECO stage, the what-if script and
the RTL and bench patches) was read by a reviewer who had not written it. The reading took place after
the first ECO runs of both grades and after the run that raised the repair's
margin to 8 ps, not before any layout run. The reviewer read sources,
constraints, flow scripts and run records, and ran no tool of the flow. The
last column cites what covers each finding in this release, or says that
nothing does yet.

.. table:: Findings on the plan of revision 1.2

   ===== ========================================= ======== ============================================= ==================================
   id    failing case                              severity fix                                           covered by
   ===== ========================================= ======== ============================================= ==================================
   R1    the link's counter read has the same      serious  revision 1.3: the front end's acknowledge is  the unit bench tb_regs_resets reads
         hazard as E8: rxa_rst_n, rxb_rst_n or              cleared only by cfg_rst_n and holds through   each of the eight link counters at
         dec_rst_n clears the front end's                   the link's and dec's resets, with a           0xFFFF across its link's reset and
         acknowledge while cfg's request is high,           unit-bench monitor on the link's read data    across dec_rst_n: all 16 cases pass
         so a counter at 0xFFFF can read as 0               and a planted fault                           on 1.3 and fail on 1.2; the
         under cfg's sample                                                                               planted fault link_ack_cleared;
                                                                                                          sign-off does not judge data
                                                                                                          stability on a qualified crossing
   R2    cfg_rst_n alone or with dec_rst_n during  minor    revision 1.3 synchronizes cfg_rst_n in cfg    the interface notes' collision
         an acknowledged read: dec clears its               first, and the far sides take that level,     table; tb_regs_resets drives
         acknowledge some 2 ns after the pin and            so they see the reset after cfg's own side    cfg_rst_n in the window (R11)
         reloads the data, while cfg's side is
         reset only 20 to 30 ns after it
   R3    a write taken just before a dec reset is  minor    document the outcome or hold the              documented there (write TIMEOUT and
         now answered on the held acknowledge and           acknowledge for reads alone                   OFFSET again after a dec reset); no
         undone by the reset; 1.1 usually took it                                                         test writes across a dec reset
         again after the reset
   R4    the ECO repairs and times the shift mode  minor    load both modes in the ECO and guard the      revision 1.3's ECO stage keeps 15 ps
         only; two of its buffers sit on the                functional setup of the paths that the        of setup in both modes at SS and FF
         pkt_clk-to-dec_clk path into                       buffers lengthen                              while it repairs hold; CI times both
         event_frame_q[0][14], now the worst                                                              modes of both levels on the flow's
         functional setup path (+24.5 to +9.1 ps)                                                         extraction, which fails 1.2's layout
                                                                                                          at -1.2 ps
   R5    the functional window is stated at the    minor    count the spread inside the 10 ps, as the     the top's clock pin check, which
         pins, without the early and late spread            shift window does                             counts each pin's early and late
         of the top's branches                                                                            arrivals against the block's
   R6    the repair pads every end under 8 ps,     minor    say so in the specification; restore only     eco_classes.py lists the padded
         inside a domain too, and the stage                 the marks that the stage set                  ends by class; the stage now keeps
         cleared every cell's dont-touch mark                                                             the base's own marks
   R7    the shift port budgets now count from     minor    document the change; the base check must      r12-whatif-base requires a miss on
         each pin's own clock, so revision 1.1              fail on a crossing between pins, not on a     a crossing between pins; the
         misses hold at rxa_rst_n at FF with its            port                                          integration notes name the change
         pins in phase, and the base check could
         fail for that reason alone
   R8    the what-if moves a pin by a source       minor    add a case with the ports held, and time on   the what-if reads sign-off's
         latency, which moves the port budgets              sign-off's parasitics                         parasitics; no case holds the
         of that clock too, and it read the ECO's                                                         ports
         own extraction, 10 ps off sign-off's
   R9    shift setup between pins is not widened   minor    reword, or add 20 ps of setup uncertainty     the what-if's setup with each pin
         by the window                                                                                    moved; shift setup keeps over 4 ns
   R10   the interface document of revision 1.2    minor    the documents in doc/ describe the delivered  ID 0x0CCD0103 and the collision
         still gives ID 0x0CCD0101 and the old              revision                                      rows of dec, link and cfg resets
         collision behaviour                                                                              during an access
   R11   no test drives a dec reset shorter than   minor    add those cases, and carry revision 1.1's     the planted faults are carried:
         cfg's synchronizer, cfg_rst_n in the               planted faults into revision 1.2's levels     ccd_eco's six into ccd_r12 and
         window, a write in flight or a link                                                              ccd_1600's one into ccd_r12_1600,
         read under reset; 1.1's planted faults                                                           each caught; the unit bench
         are not carried                                                                                  tb_regs_resets drives dec_rst_n
                                                                                                          pulses of 1 to 87 dec_clk cycles
                                                                                                          in a read, cfg_rst_n in the
                                                                                                          window for 50 ns and for 6 to 60
                                                                                                          cfg_clk cycles, a TIMEOUT write
                                                                                                          across a dec reset, and each link
                                                                                                          counter read across its link's
                                                                                                          reset and across dec_rst_n (R1)
   ===== ========================================= ======== ============================================= ==================================
