diff --git a/doc/interface.rst b/doc/interface.rst
index 4326f66..31cb3fc 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,7 @@ is high. cfg_rdata is 0 outside a read's acknowledge.
    ======= ============= ====== ======= ========== =====================================================
    address name          domain access  reset      description
    ======= ============= ====== ======= ========== =====================================================
-   0x000   ID            cfg    RO      0x0CCD0100 block identifier and version
+   0x000   ID            cfg    RO      0x0CCD0101 [31:16] 0x0CCD, [15:8] major, [7:0] minor revision
    0x004   STATUS        cfg    RO      0          [0] dec, [1] pkt, [2] rxa, [3] rxb in reset
    0x010   TIMEOUT       dec    RW      6,400      [15:0] lone-copy timeout in dec_clk cycles
    0x014   OFFSET        dec    RW      1          [2:0] min-sum offset
@@ -166,8 +166,17 @@ is high. cfg_rdata is 0 outside a read's acknowledge.
    ======= ============= ====== ======= ========== =====================================================
 
 Unused bits read 0. Other addresses read 0 and ignore writes, and writes to
-read-only registers are ignored. Counters are 16 bits and wrap. STATUS
-reads the resets as cfg's own synchronizers see them.
+read-only registers are ignored. STATUS reads the resets as cfg's own
+synchronizers see them.
+
+Counters are 16 bits and saturate. An increment or an addition that would
+pass 0xFFFF leaves 0xFFFF, and the counter then holds until a reset clears
+it, so 0xFFFF reads as at least 65,535. DUPLICATE adds 2 in a cycle in
+which both links drop a duplicate, and GAP adds the forward distance of a
+release, so both stop at 0xFFFF on an addition that crosses it as well as
+on one that starts there. Revision 1.0 (ID 0x0CCD0100) wrapped its
+counters. Software should identify the block by ID[31:16] and read the
+revision from ID[15:0].
 
 An access to a register of another domain crosses to it on a four-phase
 level handshake with the address and data held. The timeout and the offset
@@ -182,7 +191,9 @@ Where requests meet
    case                                             outcome
    ================================================ ===================================================================
    counter read while it counts                     the read returns the count just before or just after the increment
-                                                    of that cycle. Both are correct, and the order is free.
+                                                    or addition of that cycle. Both are correct, and the order is free.
+                                                    A read in the cycle that saturates returns the count before it or
+                                                    0xFFFF, never a wrapped count.
    timeout written while a copy waits               the new value applies from the cycle it reaches dec. The head
                                                     timer is not restarted, so a value at or below the elapsed wait
                                                     releases the copy at once.
@@ -222,7 +233,7 @@ Resets at the ports
                pkt_rst_n falls (the reset synchronizer). Codewords waiting for output and
                one that completes during the reset are dropped. No codeword is
                released during the reset. After it the next codeword starts
-               with beat 0.
+               with beat 0. Counters keep their values.
    cfg_rst_n   cfg_ack is low at the latest from the fourth cfg_clk edge after
                cfg_rst_n falls (the reset synchronizer). Register values in other
                domains stay.
diff --git a/doc/specification.rst b/doc/specification.rst
index ef332a4..e86a7f9 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -262,7 +262,7 @@ to its frame number minus 1.
 
 A copy that lags more than 8 frames behind L cannot be told from one that
 comes after an outage, so it is taken as new. It is released with the gap
-flag set, the gap counter adds almost 65,536 and L moves back. This happens
+flag set, the gap counter adds 65,527 or less, saturating, and L moves back. This happens
 only beyond the specified skew of four codewords.
 
 Table and rules
@@ -443,6 +443,52 @@ pkt which slot to send next.
 In the shift mode all five clock pins carry one 100 MHz clock in phase, so
 every crossing is a timed hold path.
 
+Counters
+--------
+
+The thirteen counters are 16-bit registers in the domain of their events.
+dec_rst_n clears all of them, and a link's reset clears that link's four
+(see *Floralan-CCD interface*, Resets at the ports). From revision 1.1 every
+counter saturates: the next count is the smaller of count + increment and
+0xFFFF. Nothing but a reset brings a counter down from 0xFFFF, so a read of
+0xFFFF means at least 65,535 events since the reset.
+
+.. table:: Counter increments
+
+   ============================================ ================ ===========
+   counter                                      domain           per cycle
+   ============================================ ================ ===========
+   RELEASED, SINGLE, DECODE_FAIL                dec              0 or 1
+   DUPLICATE                                    dec              0, 1 or 2
+   GAP                                          dec              0 to 65,527
+   FRAMES, SHORT, LONG, OVERFLOW of each link   rxa or rxb       0 or 1
+   ============================================ ================ ===========
+
+The sum is formed as in revision 1.0, and its carry-out selects 0xFFFF
+under the counter's enable and reset. For an increment of 0 or 1 the
+counter holds once it is at 0xFFFF. DUPLICATE saturates when bits [15:1]
+are all ones and either bit 0 is set or both links drop a copy in the
+cycle. GAP saturates when a release's distance carries out of the 16-bit
+addition. The largest distance is 65,527, a copy 8 frames behind L.
+release_gap_amount keeps its value after the release, so the carry counts
+only with release_pulse. The carry is formed by four levels of carry
+look-ahead beside the adder and not from its ripple chain, because
+gap_q[15] had 69.7 ps of setup slack at SS in revision 1.0.
+
+A read that dec or a link takes in the cycle that saturates returns the
+count before the addition, because the read register is loaded from the
+counter's present value.
+
+Only GAP (two releases of 40,001 frames' distance), SHORT and OVERFLOW can
+reach 0xFFFF from port events in a short run: SHORT and OVERFLOW count up to
+one sop a beat, so 65,535 beats (about 190 us of rxa_clk). The others count
+one codeword or release at a time and need 65,535 codewords, about 94 ms of
+link traffic. The unit testbenches of ``ccd_regs_dec`` and ``ccd_fe`` drive
+the counters' event inputs directly, one event a cycle, and may preload
+FRAMES and LONG by assigning their registers (``frames_count_q``,
+``long_count_q``) between clock edges. The top-level testbench reaches
+nothing inside the block.
+
 Resets
 ------
 
