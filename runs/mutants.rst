Coverage and mutants on the RTL
===============================

Sign-off's coverage and mutant checks ran on commit ``f4a1129`` with the
twelve bench runs (``signoff run signoff/ccd.toml --only mutants,coverage``).
Both passed: coverage in 43 s and the mutants in 255 s. Lines and branches
are each above 90%.

Two mutants survived. The bars allow for them, and each is listed here with
the reason that no test at the ports catches it.

Mutant 16 inverts ``!acknowledge_q`` in ``take`` of ``u_regs_dec``. dec
then samples the addressed register in every cycle of the acknowledge
instead of once before it. The register port synchronizes the acknowledge
before it takes the data, so it still reads a value from within the window
that the interface allows for a counter read while it counts, and a write is
applied again with the same data.

Mutant 108 holds ``cand_last_position`` at 0 in ``last_wait`` of
``u_dec.u_seq``. Rule 2 of the schedule (the store chain) never binds with
this code. No layer stalls inside itself, so the record pitch of rule 1
already puts position 11 of layer l+1 at least 16 cycles after that of
layer l. Only a code whose order stalls inside a layer, with another ROM,
would show it. Sign-off's mutant check runs the top-level benches, which
have only the committed ROM, so the mutant still survives there. It is
listed as a weakness in the review table.

Sequencer bench
---------------

The sequencer bench (``tests/units/tb_seq.sv``, step ``units`` of ``make
check``) catches mutant 108. The reference model writes a second code ROM
(``tests/cases/seq_stall_rom.sv``) in which layer 1 processes its column
shared with layer 0 at position 5 instead of 11. That column waits 2 cycles
for its write-back, and rule 2 then holds position 11 of layers 2 to 7 for
2 cycles in every iteration (96 cycles a decode). The bench compiles this
ROM in place of the committed one and compares the APP, record and output
buffer accesses and ``done`` in every cycle of three decodes with the
model's trace. It runs on the committed ROM too.

The mutant was applied to a copy of ``ccd_dec_seq.sv`` in a scratch folder
outside the repository (``$copy``), and the bench was built against it::

   sed 's/if (issue \&\& cand_last_position) begin/if (issue \&\& 1'"'"'b0) begin/' \
       rtl/ccd_dec_seq.sv > $copy/ccd_dec_seq.sv
   verilator --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --Mdir $copy/obj --top-module tb_seq tests/cases/seq_stall_rom.sv \
       $copy/ccd_dec_seq.sv tests/units/tb_seq.sv
   $copy/obj/Vtb_seq +verilator+seed+1 +trace=tests/cases/seq_stall_trace.hex +store_chain

Position 11 of layer 2 issues 2 cycles early, and the sequencer's own
assertion stops the run 7 cycles later::

   FAIL decode 0 cycle 43: APP read at 25, expected none
   FAIL decode 0 cycle 45: APP read none, expected at 25
   [60500] %Error: ccd_dec_seq.sv:500: Assertion failed in tb_seq.u_dut: store chain reloaded while writing

With ``+verilator+error+limit+10000`` the run goes on through all three
decodes and ends with ``FAIL tb_seq: 4584 checks failed``, among them
overlapping record writes from cycle 52 and misplaced APP writes from cycle
54. A trace with that one position moved a cycle early (cycles 44 and 45
swapped) fails on the unchanged RTL::

   FAIL decode 0 cycle 44: APP read none, expected at 25
   FAIL decode 0 cycle 45: APP read at 25, expected none
   FAIL tb_seq: 6 checks failed

.. table:: Sequencer bench runs

   ================ ======================== ==================================
   sequencer        ROM and trace            result
   ================ ======================== ==================================
   committed        committed                PASS, done in cycle 1,938
   committed        stalling                 PASS, done in cycle 1,940
   mutant 108       committed                PASS, the mutant is not seen
   mutant 108       stalling                 FAIL from decode cycle 43
   committed        stalling, trace altered  FAIL in cycles 44 and 45
   ================ ======================== ==================================

The sign-off mutant run was not repeated, since it does not run unit
benches. The full decoder bench was not run on the stalling ROM.

Mutants on the stand-in top
---------------------------

Sign-off's mutant check of ``ccd_top`` draws its own 30 mutants over all
modules of the top, the block's among them, and runs the top's bench on each
(run ``cov_try1`` of the 1.45 GHz top, ``signoff run signoff/ccd_top.toml
--only coverage,mutants``). It caught 29 of 30 (96.7%) and all 20 in control
logic, and coverage was 99.8% of lines and branches.

Mutant 8 survived. It holds ``start`` at 1 in the branch ``else if (start)``
of ``u_ccd.u_dec.u_seq``'s cycle counter, so ``busy`` rises out of reset and
the counter stays at 0. No port shows it: the sequencer issues work only
after a real start, and the decode still takes its 2,048 cycles. The
sequencer unit bench (``tests/units/tb_seq.sv``, step ``units`` of ``make
check``) catches it. Applied to a copy of ``ccd_dec_seq.sv`` in a scratch
folder, the bench failed from the first cycle with ``busy 1`` before any
start, and the sequencer's own assertion ("start while a decode runs") fired
at 9.5 ns. Sign-off's mutant runs take the top-level bench only, so the
mutant still survives there.

Mutant 25 on revision 1.3
-------------------------

The whole sign-off runs of ``ccd_r13`` (with ``--record``, on ``2360738``)
and ``ccd_r13_1600`` (under the release bars, on ``2360738``) drew the same
30 and 20 mutants over revision 1.3's RTL and caught 29 of 30 (96.7%) and
19 of 20 in control logic (95.0%). Mutant 108 survives as before, and a new
one, mutant 25, survives at both clocks::

   survivor 25 (all): u_align.earlier[4] stuck at 1 in 'memwr_v2', in the logic of u_align.earlier_q
   (Yosys's $memwr_v2, pin DATA, bit 0 of 4)

``earlier_q[l][s]`` marks that the frame waiting in slot ``s`` of link
``l`` comes before the copy that has just entered on that link. A copy
behind an earlier waiting frame of its own link leaves align's head search
alone, since it cannot be the next release. Bit 0 held at 1 takes slot 0 as
earlier whatever its frame, so a copy that enters ahead of a later frame in
slot 0 of its own link does not restart the search, and the later frame goes
first. None of the bench's twelve runs shows it at the ports: their links
send their frames in rising order, so no run was seen to leave a later frame
waiting in slot 0 when an earlier one of the same link entered.

Align's unit bench now has the case ``earlier_entry`` (``tests/units/tb_align.sv``,
run by ``make r13-units``). For each link, a pair sets the last released
frame, the link then sends frame f + 2, which takes slot 0, and 20 cycles
later frame f, with TIMEOUT 200 and no copy on the other link. The bench
expects f released alone first, on its own timer, and f + 2 after it with a
gap of one frame, and no duplicate. The sign-off mutant names the write
port and not the link, so the bench was run with bit 0 stuck at 1 on each
link in turn. The mutant was applied to a copy of ``ccd_align.sv`` of
revision 1.3's sources in a scratch folder outside the repository
(``$copy``), with ``L`` set to 0 and then 1::

   sed "s/        earlier_q\[l\] <= earlier\[l\];/        earlier_q[l] <= earlier[l] | ((l == $L) ? 4'b0001 : 4'b0000);/" \
       rtl/ccd_align.sv > $copy/ccd_align.sv
   verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --Mdir $copy/obj --top-module tb_align rtl/ccd_sync.sv $copy/ccd_align.sv tests/units/tb_align.sv
   $copy/obj/Vtb_align +verilator+seed+1 +case=earlier_entry

.. table:: The case ``earlier_entry`` on revision 1.3 and on mutant 25

   ======================= =========================================================================
   align                   result
   ======================= =========================================================================
   revision 1.3            PASS: 1000a then 1002ag+1 on link A, 1004b then 1006bg+1 on link B
   bit 0 stuck, link A     FAIL: released 1002ag+2 1000ag+65533, expected 1000a+0 1002ag+1 (the
                           next pair then reads a gap of 2)
   bit 0 stuck, link B     FAIL: released 1006bg+2 1004bg+65533, expected 1004b+0 1006bg+1
   ======================= =========================================================================

With the case, revision 1.3's unit benches give 35 passed, 0 failed, 0
listed misses. Sign-off's mutant runs take the block's bench only, so
mutant 25 still survives there. The block's bench was not given a case
for it, since its twelve runs are sign-off's limit and each new part needs a
whole sign-off run to prove; this is listed as open in the release record.
