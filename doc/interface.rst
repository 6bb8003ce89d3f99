Floralan-CCD interface
======================

This document specifies what is seen at the ports and registers of ``ccd``,
fully enough to verify the block from its ports. The plan behind it is in
*Floralan-CCD specification*.

Ports
-----

.. table:: Ports

   ===================== ===== ===== ========= =================================================
   port                  dir   width clock     description
   ===================== ===== ===== ========= =================================================
   rxa_clk               in    1               link A receive clock, 350 MHz
   rxa_rst_n             in    1               link A reset, active low, asynchronous
   rxa_llr               in    20    rxa_clk   four 5-bit LLRs of one beat
   rxa_valid             in    1     rxa_clk   beat valid
   rxa_sop               in    1     rxa_clk   first beat of a codeword, with rxa_valid
   rxa_frame             in    16    rxa_clk   frame number, sampled with rxa_sop
   rxb_*                 in          rxb_clk   link B, as link A
   dec_clk               in    1               decoder clock, 1.45 GHz
   dec_rst_n             in    1               decoder reset
   pkt_clk               in    1               packet clock, 725 MHz, 2:1 with dec_clk
   pkt_rst_n             in    1               packet reset
   m_axis_tdata          out   32    pkt_clk   decoded information bits
   m_axis_tvalid         out   1     pkt_clk
   m_axis_tready         in    1     pkt_clk
   m_axis_tlast          out   1     pkt_clk   last of 48 beats
   m_axis_tuser          out   20    pkt_clk   frame number and status
   cfg_clk               in    1               register clock, 100 MHz
   cfg_rst_n             in    1               register reset
   cfg_req               in    1     cfg_clk   request level
   cfg_we                in    1     cfg_clk   1 for a write
   cfg_addr              in    12    cfg_clk   byte address, word aligned
   cfg_wdata             in    32    cfg_clk   write data
   cfg_ack               out   1     cfg_clk   acknowledge level
   cfg_rdata             out   32    cfg_clk   read data, valid while cfg_ack
   scan_en               in    1     all       scan shift enable
   scan_in               in    16    all       scan chain inputs
   scan_out              out   16    all       scan chain outputs
   ===================== ===== ===== ========= =================================================

Every reset is asserted asynchronously and released on the clocks. The
minimum lengths are 55 ns for rxa_rst_n, rxb_rst_n and dec_rst_n, 50 ns for
cfg_rst_n and 12 ns for pkt_rst_n, with every clock running.

Link input
----------

A codeword is 512 beats. The beat with rxa_valid and rxa_sop high starts it
and carries its frame number. Beat k (0 to 511) carries LLRs 4k to 4k + 3 of
the 2,048-bit codeword:

.. table:: Beat layout

   ============ ========
   bits         LLR
   ============ ========
   [4:0]        4k
   [9:5]        4k + 1
   [14:10]      4k + 2
   [19:15]      4k + 3
   ============ ========

LLRs are two's complement, and a positive value means bit 0. Beats may be
spaced by cycles with rxa_valid low.

.. table:: Link errors

   ===================================== ============================================== ==========
   event                                 outcome                                        counter
   ===================================== ============================================== ==========
   sop while all four slots are full     the codeword is dropped. Its beats, and a sop  OVERFLOW
                                         or beats past the 512th within it, count
                                         nothing else
   sop before beat 512                   the partial codeword is dropped, the new sop   SHORT
                                         starts a codeword in the same slot
   valid beats after beat 512, before    the beats are dropped, counted once per         LONG
   the next sop                          codeword
   valid without sop after a reset       ignored                                        none
   512 beats complete                    the codeword waits for release                 FRAMES
   ===================================== ============================================== ==========

A slot becomes free again when align has consumed it, after its release or
its drop as a duplicate. While either reset of a link (its own or
dec_rst_n) is asserted, and until both sides are out of reset, the link
takes no beat.

AXI4-Stream output
------------------

Each decoded codeword leaves as 48 beats. Beat w carries information bits
32w to 32w + 31, with bit 32w + i on m_axis_tdata[i]. A bit is 1 when the
decoder decided 1. m_axis_tlast is high on beat 47. m_axis_tuser is the same
on every beat of a codeword:

.. table:: TUSER

   ======== ========= ==============================================================
   bits     name      meaning
   ======== ========= ==============================================================
   [15:0]   frame     frame number of the codeword
   [16]     ok        every check held and no hard decision changed sign in the
                      last iteration
   [17]     a_used    the copy of link A was used
   [18]     b_used    the copy of link B was used
   [19]     gap       the frame is not the previously released frame plus 1
                      (0 for the first release after a dec reset)
   ======== ========= ==============================================================

The output follows the AXI4-Stream rules. While m_axis_tvalid is high and
m_axis_tready low, m_axis_tdata, m_axis_tlast and m_axis_tuser hold. Codewords
leave in release order. The sink may hold m_axis_tready low for up to 960
pkt_clk cycles in total during each codeword's packet. Within that the
latency holds and no throughput is lost. Longer back-pressure delays the
first word of the next codeword and then later releases.

Latency
~~~~~~~

The latency from release to the first TVALID of a codeword is 1,986 dec_clk
cycles for every codeword. When the decoder is idle and the output slot is
empty, the release follows from port events. Let E be the first rising edge of
dec_clk after the rx_clk rising edge that samples the 512th beat of the copy
that completes the pair, or of the copy whose arrival releases a lone copy
(the lone copy itself, or the other link's later frame). With P the dec_clk
period and T that link's rx_clk period, the first dec_clk rising edge that
samples m_axis_tvalid high for that codeword comes 1,996 + ⌊2T/P⌋ to
1,998 + ⌊2T/P⌋ dec_clk cycles after E. A lone copy that goes by the timeout
comes TIMEOUT - 3 cycles after that window, counted from its own E (at
TIMEOUT 3 or less, in it).
The specification derives this rule in its section "Latency from the port
events" and gives the range of periods for which it holds. The window's three
cycles take one cycle of the full-level synchronizer and one of the allowed
phase. Counted from the release R, decode cycle 0 comes at R + 40, the decoder's done
pulse at R + 1,978, and four more cycles through the output slot handshake,
the buffer read and the output register.

Register port
-------------

Accesses follow a four-phase handshake on cfg_clk. The requester raises
cfg_req with cfg_we, cfg_addr and cfg_wdata stable. The block raises cfg_ack,
with cfg_rdata valid for a read. The requester lowers cfg_req, and the block
then lowers cfg_ack. cfg_we, cfg_addr and cfg_wdata must hold while cfg_req
is high. cfg_rdata is 0 outside a read's acknowledge.

.. table:: Access time, counted from the cfg_clk edge that launches cfg_req to the first edge that samples cfg_ack high

   ============================= ============= ========================
   registers                     at the block  at the stand-in top's
                                               ports
   ============================= ============= ========================
   ID, STATUS                    3 cycles      5 cycles
   a register of dec or a link   6 cycles      8 cycles
   ============================= ============= ========================

An access to a register of dec or a link takes this time while that domain
is out of reset. cfg_ack falls at the cfg_clk edge that samples cfg_req
low.

.. table:: Registers

   ======= ============= ====== ======= ========== =====================================================
   address name          domain access  reset      description
   ======= ============= ====== ======= ========== =====================================================
   0x000   ID            cfg    RO      0x0CCD0103 [31:16] 0x0CCD, [15:8] major, [7:0] minor revision
   0x004   STATUS        cfg    RO      0          [0] dec, [1] pkt, [2] rxa, [3] rxb in reset
   0x010   TIMEOUT       dec    RW      6,144      [15:0] lone-copy timeout in dec_clk cycles
   0x014   OFFSET        dec    RW      1          [2:0] min-sum offset
   0x020   RELEASED      dec    RO      0          [15:0] codewords released
   0x024   SINGLE        dec    RO      0          [15:0] codewords released with one copy
   0x028   DUPLICATE     dec    RO      0          [15:0] copies dropped as duplicates
   0x02C   GAP           dec    RO      0          [15:0] frames skipped in release order
   0x030   DECODE_FAIL   dec    RO      0          [15:0] codewords decoded with ok = 0
   0x040   RXA_FRAMES    rxa    RO      0          [15:0] complete codewords of link A
   0x044   RXA_SHORT     rxa    RO      0          [15:0] short codewords of link A
   0x048   RXA_LONG      rxa    RO      0          [15:0] long codewords of link A
   0x04C   RXA_OVERFLOW  rxa    RO      0          [15:0] codewords dropped with no free slot
   0x050   RXB_FRAMES    rxb    RO      0          as link A
   0x054   RXB_SHORT     rxb    RO      0          
   0x058   RXB_LONG      rxb    RO      0          
   0x05C   RXB_OVERFLOW  rxb    RO      0          
   ======= ============= ====== ======= ========== =====================================================

Unused bits read 0. Other addresses read 0 and ignore writes, and writes to
read-only registers are ignored. STATUS reads the resets as cfg's own
synchronizers see them.

Counters are 16 bits and saturate. An increment or an addition that would
pass 0xFFFF leaves 0xFFFF, and the counter then holds until a reset clears
it, so 0xFFFF reads as at least 65,535. DUPLICATE adds 2 in a cycle in
which both links drop a duplicate, and GAP adds the forward distance of a
release, so both stop at 0xFFFF on an addition that crosses it as well as
on one that starts there. Software should identify the block by ID[31:16]
and read the revision from ID[15:0].

An access to a register of another domain crosses to it on a four-phase
level handshake with the address and data held. The timeout and the offset
have their only copy in dec, and a read returns the value that dec holds.

Where requests meet
-------------------

.. table:: Collisions and their outcome

   ================================================ ===================================================================
   case                                             outcome
   ================================================ ===================================================================
   counter read while it counts                     the read returns the count just before or just after the increment
                                                    or addition of that cycle. Both are correct, and the order is free.
                                                    A read in the cycle that saturates returns the count before it or
                                                    0xFFFF, never a wrapped count.
   timeout written while a copy waits               the new value applies from the cycle it reaches dec. It is
                                                    compared with each copy's own wait, which runs on, so a value at
                                                    or below the wait of the head releases it at once.
   offset written during a decode                   the running decode keeps the offset that it copied at its start.
                                                    The next decode to start uses the new value.
   back-pressure during a packet                    the beat holds. The next codeword waits only beyond the allowance.
   access while the target domain is in reset       cfg_ack is withheld until the domain is out of reset. The access
                                                    then completes on the domain's reset state, so a write to TIMEOUT or
                                                    OFFSET lands after dec's reset and is kept.
   target domain reset during an access             the handshake restarts after the domain leaves reset, then the
                                                    access completes as above.
   dec_rst_n during a read of a dec register        dec holds its acknowledge and its read data through the reset, so
                                                    the read returns either the value that dec read before the reset
                                                    or, once the handshake has restarted, the value after it, never a
                                                    mix of the two.
   dec_rst_n during a write to TIMEOUT or OFFSET    a write that dec took before the reset can be acknowledged and
                                                    then returned to its reset value by the reset. Write the register
                                                    again after a dec reset.
   link or dec reset during a link counter read     the front end holds its acknowledge and its read data through the
                                                    reset, so the read returns either the count that the link read
                                                    before the reset or, once the handshake has restarted, the count
                                                    after it, never a mix of the two.
   cfg_rst_n during an access                       the access is abandoned, and cfg_ack is low once the reset has
                                                    passed its synchronizer. A write that dec had already taken stays
                                                    written. The far sides see the reset only after cfg's own side,
                                                    so until then the access runs on as usual.
   access to a cfg register (ID, STATUS)            completes in any state of the other domains.
   two copies of one frame on one link              the later one is a duplicate.
   release and a new arrival in one cycle           the arrival is handled after the release, by the rules of the new
                                                    last released frame.
   ================================================ ===================================================================

Resets at the ports
-------------------

.. table:: A reset of one domain alone, seen at the ports

   =========== ======================================================================
   reset       outcome
   =========== ======================================================================
   rxa_rst_n   link A takes no beat. Its buffered codewords and counters clear.
               Link B's copies are released alone by the usual rules.
   dec_rst_n   no beat is taken on either link. Buffered codewords are lost.
               TIMEOUT, OFFSET, the dec counters and the link counters (RXA and RXB)
               return to their reset values, because the front ends are held in
               reset too. A packet under way on AXI completes. pkt starts a
               packet three pkt_clk edges before the edge that raises its first
               TVALID, and a dec reset that has passed dec's synchronizer before
               then drops it. Frame numbering restarts.
   pkt_rst_n   m_axis_tvalid is low at the latest from the fourth pkt_clk edge after
               pkt_rst_n falls (the reset synchronizer). Codewords waiting for output and
               one that completes during the reset are dropped. No codeword is
               released during the reset. After it the next codeword starts
               with beat 0. Counters keep their values.
   cfg_rst_n   cfg_ack is low at the latest from the fourth cfg_clk edge after
               cfg_rst_n falls (the reset synchronizer). Register values in other
               domains stay.
   =========== ======================================================================

A port may be used in the first cycle after a reset ends, and the outcome is
fixed by the synchronizers. A link ignores a sop, and the beats that follow
it, on the first two rx_clk rising edges after its own reset rises. It may
take a sop on the third edge and always takes one from the fourth. dec_rst_n
reaches the link through dec's synchronizer first, which passes its rise
within one rx_clk period, so after dec_rst_n rises the link ignores a sop on
the first two edges, may take one on the third or fourth and always takes
one from the fifth. When both resets are asserted, the later rise counts.
cfg_req is a level, so a request raised in the first cycle after cfg_rst_n
rises is served once the register port is out of reset. It answers an
access to ID or STATUS and holds any other access until the domain behind it
is out of reset. After pkt_rst_n rises, the block sends every codeword whose
decode ends after the rise has passed pkt's synchronizer and then dec's.
