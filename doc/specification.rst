Floralan-CCD specification
==========================

Floralan-CCD (block ``ccd``) is the dual-link code-combining LDPC decoder of a
LEO user-terminal modem. During a make-before-break handover both satellites
send the same codewords. The block takes the two copies from two
demodulators, aligns them by frame number, adds their soft values and decodes
the sum once. Decoded information bits leave on a 32-bit AXI4-Stream.

The block is one flat ASAP7 partition. It is signed off at 1.45 GHz on
dec_clk at the SS corner (0.63 V, 100 C). The ports and registers are
specified in the interface document (*Floralan-CCD interface*). This
document is the plan of the block: its code, arithmetic, schedule, release
rules, clocking, resets, floorplan and size.

Data flow
---------

Each link has a front end (``fe``, instances ``u_fea`` and ``u_feb``) on its
receive clock. It packs 16 beats of four 5-bit LLRs into a 320-bit row and
writes 32 rows into one of four codeword slots of its buffer (``fe_buf``,
five two-clock 128x64 macros). When a codeword is complete the front end
raises the slot's full level and holds its frame number.

The alignment controller (``align``, dec_clk) keeps a table of the slots of
each link, pairs copies by frame number and releases one codeword at a time,
in frame order. The combiner (``comb``, dec_clk) reads row j of both copies
in one cycle (640 bits over ten macros), clamps and adds the values, and
writes 448 bits (64 values of 7 bits) into the free slot of the APP memory
(seven 64x64 macros, one per bit plane).

The decoder (``dec``, dec_clk) runs eight iterations of a layered offset
min-sum schedule on that slot, exactly 256 cycles each. In the last
iteration every write-back of an information column also writes its hard
decisions into the output buffer (``out_buf``, one 64x64 macro, two slots of
24 words). The output unit (``out``) sends the 1,536 bits as 48 beats on
pkt_clk. The register unit (``regs``, cfg_clk) serves the register port.

.. table:: Units

   ======== ============================== =============================================
   unit     clock                          memories
   ======== ============================== =============================================
   fe (x2)  rxa_clk, rxb_clk               5 x fakeregfile_128x64 each (read on dec_clk)
   align    dec_clk                        none
   comb     dec_clk                        none
   dec      dec_clk                        7 x fakeregfile_64x64 (APP),
                                           2 x fakeregfile_128x64 (check records)
   out      dec_clk write, pkt_clk read    1 x fakeregfile_64x64
   regs     cfg_clk                        none
   ======== ============================== =============================================

Throughput
~~~~~~~~~~

A decode takes exactly 2,048 dec_clk cycles, and the next decode starts the
cycle after the previous one ends when codewords are queued. The block
therefore accepts one codeword per 2,048 cycles, 1.41 us, which is
2,048 / 1.41 us = 1.45 G soft values per second. One link delivers a
codeword every 512 beats at 350 MHz (1.463 us, 2,121 dec_clk cycles), so a
decoder fed by the links alone is idle for 73 cycles of every codeword.

The code
--------

The code is a rate-3/4 quasi-cyclic LDPC code of length 2,048 with 64x64
circulants. Its base matrix has 8 rows (layers) and 32 block columns.
Block columns 0 to 23 carry the 1,536 information bits and columns 24 to 31
the 512 parity bits. Bit n of the codeword is bit n mod 64 of block column
n / 64.

A circulant with shift s in layer l and column c connects check row r
(0 to 63) of layer l to bit (r + s) mod 64 of column c.

Every layer has exactly 12 circulants. Layers 1 to 7 hold 10 information
circulants and the parity circulants of columns 23 + l and 24 + l. Layer 0
holds 11 information circulants and the parity circulant of column 24. All
parity circulants have shift 0, so the parity part is a staircase. Nine
information columns have degree 4 and fifteen have degree 3 (81 circulants).
The information shifts are drawn by the reference model's generator with a
fixed seed under the rule that the base matrix has no 4-cycle, that is
s(l1,c1) - s(l1,c2) + s(l2,c2) - s(l2,c1) is never 0 mod 64. The generated
table of the model is the only copy of the matrix. The code ROM of the RTL
(``ccd_code_rom``) and the test cases are generated from it.

The encoder follows from the staircase. Let s_l be the XOR over the
information circulants of layer l of the information block rotated by the
circulant's shift. Then p_24 = s_0 and p_(24+l) = s_l XOR p_(23+l).

Arithmetic
----------

.. table:: Fixed-point formats

   ============== ============================== =====================================
   quantity       format                         notes
   ============== ============================== =====================================
   LLR in         5-bit two's complement         positive means bit 0; -16 is clamped to -15
   channel value  7-bit two's complement         a + b, or a alone, range -30 to 30
   APP            7-bit two's complement         saturated to -63 .. 63
   Q              7-bit two's complement         Q = sat(APP - R_old)
   magnitude      5 bits unsigned                mag = min(abs(Q), 31)
   check record   26 bits in a 32-bit slot       min1, min2, pos, 12 signs
   message R      sign and 5-bit magnitude       from a record and the offset
   offset         3 bits unsigned, 0 to 7        reset value 1
   ============== ============================== =====================================

A check record holds min1 ([4:0]), min2 ([9:5]), the position of min1 in
the layer's processing order (pos, [13:10]) and the sign of Q at each of the
12 positions (sign, [25:14]). Bits [31:26] are 0.

The message of position k from a record is formed as follows. Take
m = min2 when k = pos and m = min1 otherwise, subtract the offset and limit
at 0. Its sign is the XOR of all 12 signs with sign[k].

For each position k of a layer, in processing order, the decoder computes
Q = sat(APP - R_old) and updates the record. The update starts at
min1 = min2 = 31 and pos = 0. When mag < min1, min2 takes min1, min1 takes
mag and pos takes k. Otherwise, when mag < min2, min2 takes mag. After the
last position each APP becomes sat(Q + R_new), with R_new from the new
record. Iteration 0 of every decode takes every old message as 0 and reads
no record.

The decoder copies the offset register when a decode starts and uses only
that copy, for old and new messages alike, until the decode ends. A write
of the offset therefore takes effect with the next decode. With two offsets
in one decode, the message added to the APP in one iteration would differ
from the one subtracted in the next, and part of a check's own message would
stay in Q.

Two full-scale copies add up to 30 of the APP's 63 units, so the APP
saturates sooner on a combined codeword than on one copy. The reference
model shows the cost. With the demodulators' LLR scaled as round(4 y) for a
received amplitude y of unit mean, no combined codeword failed that a single
copy decoded. With round(6 y) and 2.5 to 3 dB per link, 2 to 4 of 400
combined codewords failed while each copy alone decoded, and a 127-unit APP
removed these failures. The demodulators should therefore keep their LLR
scale near 4 per unit amplitude. The test cases use that scale.

The hard decision of a bit is 1 when its final APP is negative. The decoder
always runs eight iterations. In iteration 7 each lane forms the parity of
the hard decisions of its check over the 12 updated positions of every
layer, and flags every position whose updated sign differs from the sign it
was read with. Status ``ok`` is 1 when every parity is 0 and no sign
changed during iteration 7. The final hard decisions then satisfy all 512
checks.

Decoder schedule
----------------

One layer is processed one circulant (position) a cycle with 64 lanes. Lane
r serves check row r. The stages of one position issued in cycle t are:

.. table:: Position pipeline

   ========= ========================================================
   cycle     stage
   ========= ========================================================
   t         APP read address at the seven macros
   t+1       read data registered beside the macros
   t+2, t+3  rotation by the shift in two registered stages
   t+4       rotated value registered at the lane
   t+5       old message and Q registered
   t+6       magnitude registered, Q pushed into the lane's FIFO
   t+7       min1, min2 and pos updated (the one-cycle recurrence)
   ========= ========================================================

The recurrence holds only the compare and select. The registered stage at
the lane gives the wire from the rotators to the farthest lane a cycle of
its own.

The write-back of position k of a layer whose last position issued in cycle
t_last starts in cycle t_last + 8 + k, in which the new APP is registered
from the Q that the lane moved out of its FIFO at the end of cycle
t_last + 7 + k. It is rotated back in two registered stages, the second
of which stands beside the macros, and written at the end of cycle
t_last + 11 + k. A read of the same column
sees the new value when it issues in cycle t_last + 12 + k or later.

The sequencer issues positions in the order of the code ROM and never
reorders. It stalls a position until all of these hold:

1. Position 0 of layer l+1 issues 16 or more cycles after position 0 of
   layer l. Sixteen cycles are the check-record bandwidth: one layer's 64
   records take 16 reads and 16 writes of four records.
2. Position 11 of layer l+1 issues 16 or more cycles after position 11 of
   layer l, so that the store chain has emptied.
3. A position whose column still has a write-back in flight waits until the
   cycle after that write (column hazard scoreboard).
4. Layer 0 of iteration i issues no earlier than decode cycle 256 i.

Check records move through two shift chains of record registers along the
lanes, four lanes a cycle. Reads of the records of layer l+1 issue in cycles
t_first(l) + 3 to t_first(l) + 18, and the load chain passes them to the
lanes' current-record registers at the end of cycle t_first(l+1) + 4. The new
records of layer l enter the store chain at the end of cycle t_last(l) + 8
and are written in cycles t_last(l) + 9 to t_last(l) + 24.

Cycle budget
~~~~~~~~~~~~

An iteration is padded to 256 cycles. Eight layers at the record pitch take
8 x 16 = 128 cycles. The last layer adds 11 cycles of issue and 23 cycles
of pipeline until its last write, and the column hazards add stalls. The
combiner needs the last 48 cycles of an iteration, so at most 208 cycles may
be active. The reference model simulates the issue rules for the column
order that it chose and reports the figures below. They are the same for
every iteration, because the schedule does not depend on the data.

.. table:: Schedule per iteration (reference model, chosen column order)

   ======================================= ===========
   figure                                  cycles
   ======================================= ===========
   record pitch, 8 layers                  128
   hazard stall cycles                     0
   waits for the record pitch              4 in each of layers 1 to 7
   last APP write (cycle of the iteration) 145
   active cycles                           146
   idle cycles at the end                  110, of 48 needed
   deepest lane FIFO occupancy             12 entries
   ======================================= ===========

Each lane's FIFO has one entry for each of the 12 positions. The entry of
position k, issued in cycle t, is held at the end of every cycle from t+6,
whose closing edge writes Q into it, to t_last + 6 + k. The closing edge of cycle
t_last + 7 + k moves Q out, and the same edge may write the entry again for
the next layer. The occupancy is the number of entries held at the end of a
cycle, and all 12 are held at the end of cycle t_last + 6 of every layer. A
write into an entry that is still held is an overflow. The sequencer asserts
against it, and the reference model checks every schedule with the same
count.

No information column stands in two consecutive layers, so neighbouring
layers share only their staircase parity column. That column comes first in
layer l+1 and last in layer l, and the smallest hazard margin is 4 cycles.
Every stage added to the read-update-write loop delays each hazard by one
cycle and is charged against the same 208 cycles. The scoreboard never
stalls with this code, and reversing the order of every layer would cost 126
stall cycles an iteration.

The sequencer reads no records for iteration 0, which takes every old
message as 0, so the records that the previous codeword left are never read.

Release, combine and latency
----------------------------

Frame numbers
~~~~~~~~~~~~~

Frame numbers are 16 bits and wrap. Every comparison is serial-number
arithmetic. The forward distance of frame f from the last released frame L
is (f - L - 1) mod 65,536. A copy is already released when
(L - f) mod 65,536 is 7 or less, so the window behind L is 8 frames. Every
other frame is new, however far ahead it lies. The window covers twice the
skew that four slots per link can hold. A frame that arrives after a long
outage, more than 32,768 frames after L, is therefore accepted and the
jump is counted as a gap.

After a reset of dec, L is not valid. The first copy to be classified sets
L to its frame number minus 9, so the other link's copies of up to 8 earlier
frames are new and are released alone ahead of it, as a lagging link
delivers them. When both links classify their first copies in the same
cycle, link A's frame minus 9 sets L, and link B's copy is judged against
that L.

A copy that lags more than 8 frames behind L cannot be told from one that
comes after an outage, so it is taken as new. It is released with the gap
flag set, the gap counter adds 65,527 or less, saturating, and L moves back. This happens
only beyond the specified skew of four codewords.

Table and rules
~~~~~~~~~~~~~~~

``align`` keeps a table of four entries per link, one per front-end slot.
When a slot's full level rises, align takes its frame number. The copy is a
duplicate, dropped at once and counted, if it is already released or equals
a frame that waits in the same link's table. Otherwise it waits.

The head is the waiting frame of least forward distance over both links.
The head is released:

- paired, when both links hold it;
- alone, when the other link holds some waiting frame. Each link delivers
  in frame order, so that link has skipped the head;
- alone, when the head has waited the programmed timeout. Each copy has
  its own age, counted in dec_clk cycles from the cycle in which it entered
  the table, so a copy that is already overdue when it becomes the head
  goes at once. A write of the timeout is compared at once with every age,
  so a lower value can release a waiting copy in the next cycles.

TIMEOUT resets to 6,144 cycles, three decode times. Outside a handover one
link carries the traffic, and every copy goes by the timeout. A copy holds
its front-end slot from its first beat, through its 2,121 cycles of
reception at 1.45 GHz, its wait and its combine, and the first beat of the
fourth codeword after it needs a free slot. One link alone at its full pace
therefore loses no codeword while TIMEOUT stays below about 6,300 cycles at
1.45 GHz and 6,950 at 1.6 GHz (three codeword times less the synchronizers
and the combine). A partner that lags by more than that cannot be waited
for in any case, because the leading link's slots are then full.

The second rule stops a lost copy on the leading link from cascading. When
link A leads by two codewords and loses frame 10, link B's frame 10 finds
A's frames 11 and 12 waiting and is released on arrival, so A's slots drain
and its next frames are not lost.

On release, the gap flag of the codeword is set when the head differs from
L + 1, and the gap counter adds the forward distance. The first release
after a dec reset sets no gap flag and adds nothing to the gap counter.
L takes the head. A release takes every waiting copy of the head's frame
from both links.

Align handles one arrival per link at a time. Each link captures, classifies
and enters its own copy in three cycles, and a four-step search over the
table finds the head. A release needs a finished search. An entry restarts
the search only if it can change the release: a duplicate never does, and
neither does a copy whose own link already holds a waiting copy of an
earlier frame. While a restarted search runs, the previous head can still be
released if it was already due (paired, skipped by the other link, or timed
out) when the entry came and the entry is not of an earlier frame. A copy
that enters the table in the cycle that releases its frame goes with the
release, and one classified in that cycle is a duplicate. The release
therefore comes a fixed number of cycles after the
arrival that makes it due, even when the two copies complete a few cycles
apart, and a due release is not delayed by later arrivals.

Release timing
~~~~~~~~~~~~~~

A release is also held until the output slot that the codeword will use is
empty, and until the decoder can take it. The combine started by a release
in cycle R reads row j of both copies in cycle R + 1 + j, and every APP
write lands by the end of cycle R + 38. The decode starts in cycle R + 40.
The next release may happen exactly 2,048 cycles after R, when the combine
then writes into the free APP slot during the idle cycles of the running
decode's iteration 7, or in any later allowed cycle.

Allowed cycles fix the phase of pkt_clk. dec samples a pkt_clk toggle flop
every cycle (a timed 2:1 path) and a cycle is allowed when the sample
differs from the previous one. A release at exactly R + 2,048 is always
allowed because 2,048 is even. Since the combine and the decode are both an
even number of cycles, the first output word of every codeword meets the
same pkt_clk edge relative to its release.

Latency
~~~~~~~

.. table:: Release to first output word

   ========================================== ============== =========
   step                                       dec_clk cycles running
   ========================================== ============== =========
   combine, release to decode cycle 0         40             40
   iterations 0 to 6                          1,792          1,832
   iteration 7 up to its last APP write       146            1,978
   slot handshake, buffer read, output        8              1,986
   ========================================== ============== =========

The release-to-first-word latency is one constant, below the 2,150 cycles
that the link layer allows. It holds for every codeword, because every step
above has a fixed length.

Release is internal. When the decoder is idle and the output slot is empty,
the release cycle follows from port events, and a testbench measures latency
from them. The count from the port events bounds the latency from release from
above. Queueing and the timeout are never part of it.

Latency from the port events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let P be the dec_clk period and T the rx_clk period of the link whose copy
makes the codeword due: the copy that completes the pair, or the copy whose
arrival releases a lone copy (the lone copy itself, or the other link's
later frame). S is the rx_clk edge that samples that copy's 512th beat, and
E is the first dec_clk edge after S, so E lies less than P after S. Each row
of the table is the dec_clk edge that first samples the event.

.. table:: From the completing beat to the first TVALID

   ====================================================== ======================
   step                                                   dec_clk cycle
   ====================================================== ======================
   the front end raises the slot's full level             S + 2T
   the first dec_clk edge after the full level            E + k
   full level at align's synchronizer output (F)          E + k + 2
   release (R), after capture, entry and head search      F + 8, or F + 9 off
                                                          the allowed phase
   m_axis_tvalid sampled high for the first time          R + 1,986
   ====================================================== ======================

Because S lies up to one period before E, k is ⌊2T/P⌋ or ⌊2T/P⌋ + 1, and only
⌊2T/P⌋ when 2T/P is a whole number. The first dec_clk edge that samples
m_axis_tvalid high therefore comes 1,996 + ⌊2T/P⌋ to 1,998 + ⌊2T/P⌋ cycles
after E, a window of three cycles that takes one cycle of the synchronizer
and one of the allowed phase.

A lone copy that goes by the timeout is released at F + TIMEOUT + 5 of its
own arrival, or F + 8 when TIMEOUT is 3 or less, again one cycle later off
the allowed phase, so its first TVALID comes TIMEOUT - 3 cycles after that
window.

.. table:: The window at the links' 2,857.14 ps

   ============== ====== ================
   dec_clk period 2T/P   first TVALID
                         after E
   ============== ====== ================
   689.655 ps     8.29   2,004 to 2,006
   625 ps         9.14   2,005 to 2,007
   ============== ====== ================

The rule holds at any dec_clk period at which the design meets timing, with
pkt_clk at twice the period, because every step of the table counts whole
cycles of the clock that runs it. It can be measured only on a codeword that
finds the decoder idle. With both links sending at their full pace, that
needs a dec_clk period of at most T/4 (714.29 ps with the links at 350 MHz),
where a link's 512 beats last at least 2,048 dec_clk cycles. The design meets
timing at the two periods of the table only.

Output back-pressure
~~~~~~~~~~~~~~~~~~~~

Codeword n, counted in releases since dec's reset, uses output slot
n mod 2, and a release needs its slot to be empty. Under a full backlog a codeword is released every 2,048 dec_clk
cycles, which is 1,024 pkt_clk cycles, and its first TVALID is due that long
after the previous codeword's. The AXI port sends one codeword at a time in
48 beats. The sink may therefore hold TREADY low for up to 960 pkt_clk cycles
in total during each codeword's packet, which leaves 16 cycles for the slot
handshake. Within that allowance the latency holds and no throughput is
lost.

Longer back-pressure delays the first word of the next codeword, which waits
for the stalled packet to end. Once both output slots are full it also holds
releases back, the front-end buffers fill, and further codewords are dropped
and counted as overflows.

Clocks and crossings
--------------------

.. table:: Clocks

   ========= =========== ============ ==========================================
   clock     frequency   period (ps)  source
   ========= =========== ============ ==========================================
   dec_clk   1.45 GHz    689.66       terminal PLL
   pkt_clk   725 MHz     1,379.31     same PLL, 2:1, edge aligned at the pins
   rxa_clk   350 MHz     2,857.14     demodulator A, asynchronous
   rxb_clk   350 MHz     2,857.14     demodulator B, asynchronous
   cfg_clk   100 MHz     10,000       asynchronous
   ========= =========== ============ ==========================================

.. table:: Crossings

   ================== ========================================================
   from, to           scheme
   ================== ========================================================
   rx link to dec     per-slot full level through a two-flop synchronizer,
                      frame number held in the slot register (qualified)
   dec to rx link     per-slot consumed level through a two-flop synchronizer
   rx link to dec,    inside the two-clock macro, ordered by the slot
   through fe_buf     handshake
   rx link to cfg     front-end counter read on a four-phase level handshake,
                      data held (qualified); the data does not change from
                      the link's acknowledge until cfg's side samples it or
                      is reset
   cfg to dec         register write or read request on a four-phase level
                      handshake, address and data held (qualified)
   dec to cfg         read data held under the acknowledge level (qualified);
                      the data does not change from dec's acknowledge until
                      cfg's side samples it or is reset
   dec to pkt         synchronous 2:1, timed, levels only
   each reset         two-flop synchronizer in its own domain; the synchronized
                      level crosses to each other domain that uses it through
                      that domain's two-flop synchronizer
   ================== ========================================================

Every asynchronous crossing carries levels, never toggles or pulses, so each
side recovers its state after its own reset. The dec-to-pkt output
handshake uses levels too: dec raises full[s] for output slot s, pkt raises
done[s] after the last beat of that slot, dec then lowers full[s], and pkt
lowers done[s]. A slot is empty for dec when both are low. dec also tells
pkt which slot to send next.

In the shift mode all five clock pins carry one 100 MHz clock, so every
crossing is a timed hold path. The block keeps each of these paths with its
capture pin up to 20 ps later than its launch pin, and each path between
dec_clk and pkt_clk in the functional mode with the two pins up to 10 ps
apart in either direction (section "Clock-pin windows").

Clock-pin windows
~~~~~~~~~~~~~~~~~

The block's timing models do not hold the paths between two of its clock
pins, so a top cannot see from the views how far apart it may bring the
pins. The block states two windows and holds them inside itself:

.. table:: Clock-pin windows

   ========== ============================== ==========================================
   mode       paths                          window
   ========== ============================== ==========================================
   shift      between any two clock pins     capture pin up to 20 ps after the launch
                                             pin, hold kept, and setup by its margin of
                                             over 4 ns
   functional between dec_clk and pkt_clk    the two pins up to 10 ps apart in either
                                             direction, hold and setup kept
   ========== ============================== ==========================================

The shift constraints give each clock pin a clock of its own with the same
edges and put 28 ps of hold uncertainty between different pins, the 8 ps of
every path plus the window. The 20 ps covers the stand-in top's early and
late branch spread (8.5 ps at SS) and its pin offsets (about 5 ps), with
room for a top whose branches split further from the pins. The functional
constraints put 10 ps more uncertainty, for setup and hold, on each
direction between dec_clk and pkt_clk. A top must also keep dec_clk and
pkt_clk within the 60 ps skew figure counted with the block's own skew; the
tighter of the two binds. The 60 ps figure binds only on the 1.6 GHz grade
at FF with pkt_clk's pin early, where it allows 5.9 ps; everywhere else the
10 ps window binds (integration notes, section "Checking an integration").

Counters
--------

The thirteen counters are 16-bit registers in the domain of their events.
dec_rst_n clears all of them, and a link's reset clears that link's four
(see *Floralan-CCD interface*, Resets at the ports). Every counter
saturates: the next count is the smaller of count + increment and
0xFFFF. Nothing but a reset brings a counter down from 0xFFFF, so a read of
0xFFFF means at least 65,535 events since the reset.

.. table:: Counter increments

   ============================================ ================ ===========
   counter                                      domain           per cycle
   ============================================ ================ ===========
   RELEASED, SINGLE, DECODE_FAIL                dec              0 or 1
   DUPLICATE                                    dec              0, 1 or 2
   GAP                                          dec              0 to 65,527
   FRAMES, SHORT, LONG, OVERFLOW of each link   rxa or rxb       0 or 1
   ============================================ ================ ===========

The sum is formed in full, and its carry-out selects 0xFFFF
under the counter's enable and reset. For an increment of 0 or 1 the
counter holds once it is at 0xFFFF. DUPLICATE saturates when bits [15:1]
are all ones and either bit 0 is set or both links drop a copy in the
cycle. GAP saturates when a release's distance carries out of the 16-bit
addition. The largest distance is 65,527, a copy 8 frames behind L.
release_gap_amount keeps its value after the release, so the carry counts
only with release_pulse. The carry is formed by four levels of carry
look-ahead beside the adder and not from its ripple chain, so that the
saturation adds no level to the adder's path into gap_q[15].

A read that dec or a link takes in the cycle that saturates returns the
count before the addition, because the read register is loaded from the
counter's present value.

Only GAP (two releases of 40,001 frames' distance), SHORT and OVERFLOW can
reach 0xFFFF from port events in a short run: SHORT and OVERFLOW count up to
one sop a beat, so 65,535 beats (about 190 us of rxa_clk). The others count
one codeword or release at a time and need 65,535 codewords, about 94 ms of
link traffic. The unit testbenches of ``ccd_regs_dec`` and ``ccd_fe`` drive
the counters' event inputs directly, one event a cycle, and may preload
FRAMES and LONG by assigning their registers (``frames_count_q``,
``long_count_q``) between clock edges. The top-level testbench reaches
nothing inside the block.

Resets
------

Each reset pin is active low and asynchronous. Its own domain synchronizes
it with two plain flops, and every other domain that uses it takes that
synchronized level through two flops of its own. Every domain applies its
resets synchronously, and datapath flops have no reset. The two sides of
every handshake are reset together:

- a front end is held in reset while its own reset or dec_rst_n,
  synchronized into its clock, is asserted;
- align clears a link's table while that link's reset, synchronized into
  dec, is asserted;
- the cfg side of a register handshake is held in reset while the far
  domain's reset, synchronized into cfg_clk, is asserted, and the far side
  while cfg_rst_n, synchronized into the far clock, is asserted. The far
  side's acknowledge is cleared by cfg's reset alone and holds through the
  far domain's own resets (dec_rst_n for dec, the link's reset or dec_rst_n
  for a front end), so the read data that crosses to cfg cannot change under
  cfg's sample;
- dec empties both output slots while pkt_rst_n, synchronized into dec_clk,
  is asserted.

A link accepts no beat until both of its sides are out of reset.

The Murphi model of the slot protocols (``model/murphi``) forced these
rules, each from a counterexample:

- pkt holds a busy level for the output slot that it is sending, and a slot
  is empty for dec only when full, done and busy are all low. Otherwise a dec
  reset during a stalled packet lets the next codeword overwrite that slot.
- align empties a waiting entry whose full level falls, because a link reset
  reaches the front end before its synchronized copy reaches align. An
  entry that is being combined stays until it has been read.
- The slot frame registers have no reset, so align can still capture a
  frame whose full level it sees while the front end is already in reset.
- A link reset does not stop a combine. The combine reads its 32 rows in 33
  dec_clk cycles (23 ns), and a front end leaving reset writes its first row
  no sooner than 16 beats later (46 ns at 350 MHz, plus its synchronizer), so
  the rows that the combine reads are never overwritten.
- The minimum length of rxa_rst_n, rxb_rst_n and dec_rst_n covers every
  full and consumed synchronizer of the link, besides the reset
  synchronizers.

The model leaves out individual beats, counters, the gap flag, the pkt_clk
phase and the length of the timeout, and it checks the input side and the
output side in separate runs.

.. table:: A reset of one domain alone

   =========== ================================================================
   reset       effect
   =========== ================================================================
   rxa_rst_n   front end A and align's table of link A clear. Copies of link A
               in the buffer are lost, and a waiting copy of link B is
               released alone by the usual rules. A combine already started
               completes, because the buffer contents do not change until the
               front end writes again. The front end's acknowledge of a
               counter read holds through the reset, and a request that
               arrives in the reset is taken after it.
   rxb_rst_n   the same for link B.
   dec_rst_n   align, comb, dec, dec's registers (timeout and offset return to
               their reset values) and both front ends clear. The
               acknowledges of dec and of both front ends hold through the
               reset, and a request that arrives in the reset is taken after
               it. The codewords in the buffers, the combine and the decode
               are lost. pkt finishes a packet that it has started, and then
               sends nothing until dec loads a slot again.
   pkt_rst_n   the AXI output stops (TVALID low) once the reset has passed its
               synchronizer. dec empties both
               output slots, and a codeword that completes during the reset
               is dropped. Decoding goes on.
   cfg_rst_n   the register port and the cfg sides of its handshakes clear.
               Timeout and offset keep their values, because their only copy
               is in dec.
   =========== ================================================================

.. table:: Minimum reset length

   =========== ============ ===================================================
   reset       minimum      reason
   =========== ============ ===================================================
   rxa_rst_n   55 ns        reaches rxa, dec and cfg; five cycles of cfg_clk
                            and one of rxa_clk
   rxb_rst_n   55 ns        the same
   dec_rst_n   55 ns        reaches dec, both links and cfg; five cfg_clk
                            cycles and one of dec_clk
   pkt_rst_n   12 ns        reaches pkt and dec; seven pkt_clk cycles and one
                            more
   cfg_rst_n   50 ns        reaches cfg, dec and both links; five cfg_clk cycles
   =========== ============ ===================================================

Each length covers the two-flop synchronizer of every domain that the reset
reaches, at that domain's slowest clock, plus the synchronous reset of the
flops behind it. The other domains see the reset through its own domain's
synchronizer, where its low level can be one period of the pin's own clock
shorter than at the pin, so each length adds that period and is rounded up.
cfg_rst_n reaches the other domains for at least 40 ns, which covers their
synchronizers at 350 MHz.

Each reset pin is driven by the reset controller of its own domain in the
modem top, so it has a port budget against that domain's clock, like any
other input, and keeps its hold check. The pin reaches only its own
domain's synchronizer, so the timing models carry setup and hold arcs from
each reset pin to its own clock pin only, which a top times with its own
clocks and no exception.

.. table:: Reset timing

   =========== ========== ============ ============
   reset       clock      outside, max outside, min
   =========== ========== ============ ============
   rxa_rst_n   rxa_clk    1,290 ps     200 ps
   rxb_rst_n   rxb_clk    1,290 ps     200 ps
   dec_rst_n   dec_clk    138 ps       0
   pkt_rst_n   pkt_clk    138 ps       0
   cfg_rst_n   cfg_clk    5,000 ps     0
   =========== ========== ============ ============

The link resets take the links' port budget and cfg_rst_n the register
port's. dec_rst_n and pkt_rst_n get a fifth of the dec_clk period outside,
as the scan ports do. The synchronized levels cross between the domains
inside the block like the handshake levels: between asynchronous clocks
within the clock-to-clock bounds of the data crossings (689 ps between a
link or cfg and dec or pkt, 2,857 ps between a link and cfg), and from pkt
to dec on a timed path.

Register reads across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The far side's acknowledge of a register access (dec's, or a front end's for
a counter read) is cleared only by cfg_rst_n, synchronized into the far
clock, and holds its value while the far domain is in reset. Once the far
side has acknowledged a read, the read data that crosses to cfg does not
change until cfg's side has sampled it, or until cfg's side is itself reset,
whatever the far domain's resets do. Cleared by the far reset, the
acknowledge would let cfg's still-high request take the read again, in or
after the reset, and change the data under cfg's sample (a counter at 0xFFFF
read back as 0). A request that arrives while the far domain is in reset is
acknowledged, and a write applied, after the reset.

A write that dec took just before its reset can be acknowledged on the held
acknowledge and then returned to its reset value by the reset. Software
writes TIMEOUT and OFFSET again after a dec reset. The interface notes'
collision table gives the outcomes at the register port.

Floorplan
---------

Data flows from west to east. The links enter on the west edge, link A in
the north half and link B in the south half. The AXI port, pkt_clk and
dec_clk are on the east edge. The register port and scan are on the south
edge.

::

   west                                                                 east
   rxa_*  [A0] W1 [B0]  [A3] W2 [B3]   [P0] R [P3]   [P6]                [O]  m_axis_*
          [A1]    [B1]  [A4]    [B4]   [P1]   [P4]   [C0]   lanes             pkt_clk
   rxb_*  [A2]    [B2]                 [P2]   [P5]   [C1]                     dec_clk
                              south: regs, cfg_*, scan_*

Macros stand in columns of up to three and face each other across channels
of at least 14 um, because rows narrower than that beside a macro get no
well taps. Narrower gaps are hard-blocked. A0 to A4 and B0 to B4 are the
front-end buffers. Channels W1 and W2 hold the combiner slice and the row
logic of their macro column. P0 to P6 are the APP planes, with the read and
write rotators of planes 0 to 5 in channel R. C0 and C1 are the check
memories, which face the lane region where the record chains start and end.
O is the output buffer beside the AXI pins. Macros keep orientation R0 or
MY, so their M4 pins stay horizontal.

The die is a 2.2:1 rectangle whose core is 62% full at the start (standard
cells after scan insertion plus macros). The macros take 5,243 um2 (twelve
128x64 at 8.36 x 33.6 um and eight 64x64 at 8.36 x 28.0 um).

Power uses M1 and M2 follow-pins, M5 and M6 straps, and M7 straps as the
block's supply pins. Each SRAM gets M5 straps over its M4 rails. M8 and M9
belong to the modem top's grid.

Clock trees
~~~~~~~~~~~

Each clock pin roots its own tree. All five trees are built to one
insertion delay of at most 380 ps, with at most 60 ps of skew within each
domain and between dec_clk and pkt_clk, SRAM clock pins included. SRAM clock
pins hang on the register tree with a planned early offset inside the skew
window that gives their 50 ps input hold: each SRAM branch aims 25 ps ahead
of the mean of its clock's registers at SS. The lanes, the front-end row
registers and the combiner sit behind ICG clock gates whose test enable is
``scan_en``.

The tree builder balances on estimated wires. On the routed layout, the
branches behind clock gates come later than the rest, so the ECO stage
balances the trees again on extracted wires: each clock gate whose registers
stand more than 5 ps from their clock's mean takes the gate size and
threshold flavour that brings them nearest to it, and each SRAM branch is
brought back to its offset by its delay buffers and the size of its trunk
and delay buffers.

Clock edges
~~~~~~~~~~~

Every pin of a clock tree (buffers, clock gates, register and SRAM clock
pins) has a transition of at most 90 ps at every corner and in both modes.
Both constraint files set the limit with ``set_max_transition
-clock_path``. 90 ps is 13% of the dec_clk period. On the layout of sign-off
3, the tree builder's buffers reached at most 66 ps at SS, and sign-off's
extraction read a long clock net 13% slower than the flow's (286 against
253 ps on the same pin), so 90 ps holds with room on both counts. An edge
slower than that makes a branch's delay follow its wire more than its cells,
which is the most variation-prone part of a tree.

An SRAM branch runs from a root buffer beside its clock pin to a trunk
buffer at its column through BUFx8 repeaters at most 60 um apart, and is
delayed by buffers right ahead of the trunk buffer, each driving a short
wire. The ECO stage sizes repeaters and delay buffers no smaller than BUFx4.

Hold margin
~~~~~~~~~~~

Hold is repaired where the routed wires show it. The tree stage repairs
none. The routing stage repairs to the limit on the global routes, and the
ECO stage pads the ends that still miss on the extracted wires, in two
rounds with both modes loaded at SS and FF, so that no buffer is placed for
one mode at the cost of the other mode's setup. Every pad keeps 15 ps of
setup in each mode. The constraints already derate
every cell and net by 5%, early and late, and the SRAMs by 10% because they
have typical views only. The repair's margin covers what those derates
leave out:

- register ends aim 8 ps past the limit, for the wires that the ECO's own
  buffers and its later passes reroute (sign-off read the worst shift-mode
  hold 3.1 ps under the ECO's own timing of the same layout in sign-off 3,
  and 4.5 ps under it on a later trial layout);
- SRAM inputs aim 13 ps past the limit, the same 8 ps plus a tenth of their
  50 ps hold time, because the typical view's hold time stands at every
  corner and the derate scales delays only.

The flow times its layouts on its own extraction, and CI has no other. On
revision 1.3's final layouts the router's timer read the worst functional
setup at SS 4.4 to 4.6 ps lower, and the worst hold at FF 1.7 to 1.8 ps
higher, on its own extraction than on sign-off's parasitics. The 15 ps of
setup that the ECO stage keeps in every scene and the 8 ps hold margin
cover both.

Scan
~~~~

Flops are swapped to scan flops after the floorplan and stitched by
placement after global placement into 16 chains, each inside one clock
domain. Reset and crossing synchronizer flops are left out. ``scan_en`` has
a buffer tree.

Size
----

.. table:: Cell estimate

   ====================================================== ===============
   unit                                                   cells, estimate
   ====================================================== ===============
   64 lanes                                               45,000
   rotators                                               7,000
   sequencer, scoreboard, ROM, record chains, syndrome    3,000
   front ends                                             2,000
   combiner                                               2,500
   align, regs, out, synchronizers                        3,300
   synthesized                                            about 63,000
   clock trees, hold and repair buffers                   about 15,000
   as placed                                              about 78,000
   ====================================================== ===============

``LANES`` is 64, the planned size. The schedule needs a whole number of
passes over a 64-row circulant, so the only other value is 32, with
iterations padded to 512 cycles and a latency bound of 4,200 cycles. The
RTL builds 64 lanes and rejects every other value at elaboration. The
32-lane variant is specified here but not built. LANES goes to 32 only if
64 lanes would not fit sign-off on one level (about 110,000 synthesized
cells) or land far off 85,000 cells as placed.

1.6 GHz grade
-------------

The 1.6 GHz grade is a second implementation of the same RTL for
terminals whose PLL runs faster. dec_clk runs at 1.6 GHz and pkt_clk at
800 MHz, still 2:1 and edge-aligned at the pins. The grade has release 1.0's
outline, pin places and pin order, so the modem top takes either grade
without a floorplan change. Its constraints are ``ccd_r13_1600_func.sdc``
and ``ccd_r13_1600_shift.sdc``, and it is built in its own build folder by
the same stages as the 1.45 GHz block (``make r13g-final``).

.. table:: What changes with the grade

   ================================ ================ ================
   item                             1.45 GHz         1.6 GHz
   ================================ ================ ================
   dec_clk period, setup margin     689.66, 20.69 ps 625, 18.75 ps
   pkt_clk period, setup margin     1,379.31, 41.38  1,250, 37.5 ps
   AXI4-Stream outside budget       550 ps           500 ps
   dec and pkt reset outside budget 138 ps           125 ps
   data crossing bound              689 ps           625 ps
   SRAM power for IR drop           3.0 mW each      3.3 mW each
   codeword time (2,048 cycles)     1.41 us          1.28 us
   soft values per second           1.45 G           1.6 G
   release to first word            1.38 us          1.25 us
   ================================ ================ ================

Everything counted in dec_clk cycles stays: 2,048 cycles a codeword, 1,986
cycles from release to the first word, the output allowance of 960 pkt_clk
cycles per packet, and every reset length. A link now delivers a codeword
every 2,341 dec_clk cycles, so a decoder fed by the links alone is idle for
293 cycles of every codeword.

The count from the port events follows the rule of the latency section with
2T/P at 9.14 instead of 8.29. The front end's two rx_clk cycles span one more
dec_clk edge, so the window starts one cycle later than at 1.45 GHz. It keeps
its width of three cycles and stays far under the limit of 2,150. The
testbench derives its window from the periods that it runs at.

Setup budget at 625 ps
~~~~~~~~~~~~~~~~~~~~~~

Going from 689.66 to 625 ps takes 65 ps of period and gives back 2 ps of
setup margin. The table divides the dec_clk period at SS by path class. The
clock-to-output, setup time and delay of cells and wires are those of each
class's worst path in the trial's placement, where the clocks are ideal. The
clock row is what the trees cost once they are built: the 5% derates
between a late launch and an early capture after the common part of the
tree is given back, and the local skew. For registers it is 34 ps, the
median over the 50 worst dec_clk paths of the first routed run of the
grade. An SRAM branch leaves its clock at the root buffer beside the pin, so
nearly all of its insertion is uncommon and its derates take about 29 ps.
Its planned offset of 25 ps early costs a write that much and gives a read
as much.

.. table:: Setup budget of a dec_clk cycle at SS by path class (ps)

   ======================== ======== ====== ================ ===== ========== ========
   class                    clock to setup  cells and wires  clock estimate   routed
                            output          (trial)          row   at 625 ps  (g16-2)
   ======================== ======== ====== ================ ===== ========== ========
   align's frame comparison 69.5     39.9   486.6            34    -23.8      +32.3
   lanes' write-back adder  70.4     56.4   467.8            34    -22.3      +42.7
   lanes' Q stage           116.2    37.1   439.3            34    -20.3      +48.1
   lanes' min update        103.5    62.5   421.7            34    -15.4      +49.6
   combiner's sums          48.6     60.9   457.2            34    +5.5       +67.6
   rotators                 87.0     64.1   385.7            34    +35.4      +69.1
   SRAM write               58.5     55.0   406.6            54    +32.1      +45.8
   SRAM read                240.0    -      -                4     +222       +218.3
   2:1 crossing             -        -      -                89    +126       +185.2
   ======================== ======== ====== ================ ===== ========== ========

The SRAM write's setup time adds a tenth of the SRAM's 50 ps to its typical
view's figure, since nothing scales it at SS. The SRAM read's
clock-to-output is the typical view's 218 ps with the constraints' 10%
derate, and the trial's report details no path with more than 150 ps of
slack, so its other columns are empty. A branch that the ECO stage leaves
at the edge of its 20 ps balance band costs a write up to 20 ps more. The
2:1 crossing shares no tree between dec_clk and pkt_clk, so it
takes the derates of a whole tree and up to 60 ps of skew off the trial's
+215 ps. The estimate leaves the four tightest classes 15 to 24 ps short,
because the placement's repair stops once the ideal-clock slack is positive.
The tree, routing and ECO stages repair setup again on propagated clocks
and routed wires, as they do at 1.45 GHz, where they took the placement's
+2 to +28 ps to +17.8 ps at the final layout. The routed column shows that
they recover the clock row at 625 ps too, with 32 ps or more left in every
class.

Fixes by path class
~~~~~~~~~~~~~~~~~~~

Every class met 625 ps at the trial's placement with ideal clocks, and
every class of the first routed run met it with the trees built (run record
"Trial of the 1.6 GHz grade" and the grade's run record). The grade
therefore keeps the 1.45 GHz flow and changes only what the clock itself
sets.

.. table:: Path classes and the fix for each

   ======================== ==================================================
   class                    fix
   ======================== ==================================================
   align's frame comparison synthesis at the grade's clock; the stages' repair
   lanes' write-back adder  as above
   lanes' Q stage           as above
   lanes' min update        as above
   combiner's sums          none
   rotators                 none
   SRAM write               none; the branch offset stays 25 ps early
   SRAM read                none
   2:1 crossing             none
   port paths               none
   ======================== ==================================================

Synthesis reads the grade's constraints, so it maps for 625 ps. The trial
compared this with revision 1.1's netlist as synthesized for 1.45 GHz: both
met at placement, but the 1.45 GHz netlist took 8.6% SLVT cells against
6.0%. No macro moves, no placement region is added and the power grid
stays, since the worst paths spend under 30 ps in wires. Faster flavours
come only from the repair, which swaps them on the paths that need them.
The clock trees keep their targets (one insertion delay of at most 380 ps,
60 ps of skew, 90 ps edges), and the ECO stage keeps its balance band.

The modem top times the outputs in shift mode against its registers at the
block's latest tree, where sign-off takes the register at the mean clock
arrival. At FF the grade's pkt_clk tree stands 15 ps past the mean, so the
grade's ECO stage pads output ports to 46 ps past their hold limit instead
of 8 ps (``flow/settings_1600.tcl`` gives the derivation). The 1.45 GHz
block is built as before.

Flavours and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells may make up at most 32% of the cells. The 1.45 GHz block uses
3.4% and the grade 4.9% (revision 1.3's layouts). The grade's trial placed
6.0%. SLVT leakage sets the terminal's standby power, and every swap to SLVT
shortens hold paths at FF, so the grade aims at no more than 10%. A run
whose repair needs more is judged by its leakage at TT against the 1.45 GHz
block's, and the specification's 32% stays the limit.

Hold buffers must stay under 7% of the cell area in each path class and
corner. Revision 1.3 uses 2.88% in all at 1.45 GHz and 2.85% on the grade,
most of it at FF: scan shift 1.71% and 1.98%, and the rest at ports, SRAM
inputs and the front-end write ports. Paths within one domain, where the
lanes and align fall, took 7 and 61 buffers. The grade keeps the hold repair's margins (8 ps at register ends and 13 ps at
SRAM inputs) and aims at no more than 3% in all. A hold buffer in one
domain's logic would lengthen a max path of the tight classes, so the hold
report lists that class separately.

Power, IR drop and skew
~~~~~~~~~~~~~~~~~~~~~~~

At 1.6 GHz the switching power rises with the clock, by about 10%, and the
IR-drop budget gives each SRAM 3.3 mW. With the same grid the grade drops
1.24% of the 3% budget in revision 1.3's sign-off run, and leaves the modem
top 1.76%. The dec_clk and pkt_clk trees keep one insertion
delay and at most 60 ps of skew between them. The 2:1 crossing keeps over
120 ps of setup slack with that skew, so the skew between the two trees
matters for hold only, which the hold repair covers at FF in both modes.

Stand-in modem top
------------------

The block is delivered to a modem top as a hardened macro. To show that the
top can take it with no new timing exception, the project builds a stand-in
top, ``ccd_top``, with the block as ``u_ccd`` (LANES 64) between register
stages of its neighbours. The top has the block's ports, names and clocks,
and it is laid out and signed off as a level of its own: ``ccd_top`` with
the block at 1.45 GHz and ``ccd_top_1600`` with the 1.6 GHz grade, each
around the delivered layout of its grade.

Neighbours
~~~~~~~~~~

Each neighbour is a register stage in the block's clock of the interface
that it faces. A neighbour that holds state resets through its own two-flop
synchronizer of its domain's reset port. The reset ports also reach the
block's pins directly, because the block synchronizes them itself.

.. table:: The neighbours of the stand-in top

   ========== ===== ============================= ========= =====================================
   instance   edge  stands in for                 clock     stages
   ========== ===== ============================= ========= =====================================
   u_dem_a    west  link A demodulator's output   rxa_clk   one for valid, sop, frame and LLRs
   u_dem_b    west  link B demodulator's output   rxb_clk   one for valid, sop, frame and LLRs
   u_pp       east  packet processor's input      pkt_clk   AXI4-Stream register slice: one
                                                            forward stage, and a registered
                                                            TREADY with a skid buffer
   u_rc       south register controller           cfg_clk   one on the request, one on the
                                                            response
   u_tc       south test controller               each      one at each end of every scan
                                                  chain's   chain; scan_en passes straight
                                                  clock
   ========== ===== ============================= ========= =====================================

The scan chains take their clocks as the block's do: chains 0 to 11
dec_clk, 12 pkt_clk, 13 rxa_clk, 14 rxb_clk and 15 cfg_clk. Each chain is
two flops longer at the top's ports than at the block's pins.

The slice's registered TREADY falls one pkt_clk cycle after a word is
taken into the skid register, so the slice never drops a word and passes
one word every cycle while the sink is ready. Back-pressure at the top's
port reaches the block one pkt_clk cycle later than at the block's pins.
The register controller's stages add one cfg_clk cycle to each phase of the
four-phase handshake as seen from the top's ports, which the handshake
tolerates by design.

Latency at the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator's stage adds one rx_clk cycle ahead of the front end, and
the slice's forward stage adds one pkt_clk cycle, exactly two dec_clk
cycles, behind the block. With E taken at the top's rx ports as in the
latency section, the front end's full level now rises 3T after S, and the
first dec_clk edge that samples TVALID high at the top's port comes
1,998 + ⌊3T/P⌋ to 2,000 + ⌊3T/P⌋ cycles after E. As in the latency section,
each figure is the dec_clk edge that first samples the event.

.. table:: The window at the top's ports, links at 2,857.14 ps

   ============== ====== ================
   dec_clk period 3T/P   first TVALID
                         after E
   ============== ====== ================
   689.655 ps     12.43  2,010 to 2,012
   625 ps         13.71  2,011 to 2,013
   ============== ====== ================

The throughput stays one codeword per 2,048 dec_clk cycles, and the
testbench on ``ccd_top`` derives and prints this window.

Port budgets at the top's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's data ports face the neighbours' registers and keep the block's
outside budgets, except that outputs need no outside hold. The reset ports
reach the block's pins straight, so each keeps the block's budget less the
wire across its channel.

.. table:: Outside budgets at the top's ports, maximum and minimum

   ======================== ================= ================= ===========
   ports                    1.45 GHz          1.6 GHz           against
   ======================== ================= ================= ===========
   rx data                  1,290 and 200 ps  1,290 and 200 ps  rx clock
   rxa_rst_n, rxb_rst_n     1,200 and 200 ps  1,200 and 200 ps  rx clock
   m_axis_tready            550 and 0 ps      500 and 0 ps      pkt_clk
   m_axis_* outputs         550 and 0 ps      500 and 0 ps      pkt_clk
   dec_rst_n, pkt_rst_n     100 and 0 ps      90 and 0 ps       own clock
   cfg requests, responses  5,000 and 0 ps    5,000 and 0 ps    cfg_clk
   cfg_rst_n                4,800 and 0 ps    4,800 and 0 ps    cfg_clk
   scan_in, scan_out        a fifth of the    a fifth of the    chain clock
                            period and 0      period and 0
   ======================== ================= ================= ===========

The block's timing model carries arcs from each reset pin to its own
domain's clock pin alone. The top times the reset ports against their own
clocks with the budgets above, and has no timing exception, no clock groups
and no constraint that names a pin of ``u_ccd``.

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The die is 320.328 by 191.16 um with the block in R0 at its centre, origin
(25.92, 34.56) um. Channels of 25.92 um on the west and east edges and
34.56 um on the south and north edges carry the neighbours and their wires,
because the block's M1 to M7 cannot be crossed. The south channel is the
wider one, because the register port's and the scan ports' wires meet the
block's south edge along its whole length. Every channel and the origin are
multiples of 8.64 um, the least step common to the sites, the rows and the
M4 to M9 tracks, so the block's pins lie on the top's tracks and its M7
straps in line with the top's.

Each neighbour stands in a fenced strip 4.32 um deep whose inner edge is
8.64 um from the block edge that it faces. That is the distance of an output
register of a neighbouring unit that sits beside the decoder, a register's
reach away with room between for hold buffers and the wires that climb to
the block's pins. The top's ports stand on the die edge along their
neighbour's strip, and each clock and reset port level with the block pin
that it feeds.

.. table:: Neighbour strips of the top

   ========= ====== ================================ =====================
   fence     edge   box in the die (um)              faces
   ========= ====== ================================ =====================
   u_dem_a   west   12.96-17.28 x 95.58-129.60       rxa pins
   u_dem_b   west   12.96-17.28 x 51.84-95.31        rxb pins
   u_pp      east   303.048-307.368 x 75.06-127.44   AXI4-Stream pins
   u_rc      south  38.88-77.76 x 21.60-25.92        register port pins
   u_tc      south  138.24-293.76 x 21.60-25.92      scan pins, scan_en
   ========= ====== ================================ =====================

The top's standard cells take the block's grid on M1 to M7 (rails on M1 and
M2, straps on M5, M6 and M7, the M7 pairs at the block's 5.696 um pitch and
in line with its straps). M8 and M9 carry the chip's grid over the whole die,
1.6 um straps in pairs at 8.64 um, and every M8 strap that crosses the
block's M7 straps joins them with a via array at each crossing. The M9 straps
are the top's supply pins. The top's static drop to the block's straps and
its own cells may take 1.87% (1.76% with the grade), what the block's own
drop of 1.13% (1.24%) leaves of 3%.

The drop along the block's M7 straps between two of the top's M8 vias is
counted at neither level. With the block's current spread evenly over its 46
straps of each net (225 mW at 0.7 V, about 7 mA a strap over 122 um), a strap
of 0.544 um at 0.40 ohm a square and vias every 8.64 um, the worst point
midway between two vias drops about q s^2 R / 8 = 0.057 mA/um x (8.64 um)^2 x
0.74 ohm/um / 8 = 0.4 mV, 0.06% of the supply. The SRAMs draw more locally,
and a strap segment over an SRAM column at three times the average current
drops about 0.2%.

Clock trees of the top
~~~~~~~~~~~~~~~~~~~~~~

Each top clock port roots one tree. Its branch to the block's clock pin
ends in a ``BUFx4_ASAP7_75t_R`` beside the pin, the cell that the block's
constraints take as the driver of every input, so each pin keeps the
arrival that the load behind it gave in the block's own sign-off (dec_clk
about 5 ps after the others at SS). The five branches are fitted on the
pins' own arrivals, late and early, against those of the block's own run at
SS and FF, dec_clk and pkt_clk first. The neighbours' registers of
each clock get trees of their own, delayed to the pin's arrival plus the
middle of the timing model's earliest and latest clock tree paths behind
that pin, which the block's interface registers share.

In the functional mode dec_clk and pkt_clk must reach their pins within
the block's dec/pkt window (10 ps either way) and within what the block's
60 ps skew budget leaves after its own figure, counted from their offsets in
the block's own run. In the shift mode one clock drives all five ports, and
no crossing between two of the block's domains may lose more than the 20 ps
shift window to the pins' offsets and the top's early and late spread ahead
of them (about 8.5 ps at SS and 4.5 ps at FF). No pin is aimed ahead of
the others.
