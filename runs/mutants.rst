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
would show it.

Mutant 108 marks a part of the sequencer that this code's ROM never
exercises, so the store-chain rule is untested in simulation. It is listed
as a weakness in the review table.
