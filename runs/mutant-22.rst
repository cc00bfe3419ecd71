Mutant 22: the checkpoint sequence restarting at 8
==================================================

Mutant 22 of the sign-off command's mutants check inverts bit 3 of the constant that
``rtl/rwf_checkpoint.sv`` (line 113, the branch ``if (reset || full_flush_held)``) loads into the
checkpoint sequence, so the sequence restarts at 8 instead of 0 after a reset or a full flush. It
survived every bench run of release 1.0 on both steppings, and the README of release 1.0 said that
no flush the interface allows can tell. This record settles that claim: the claim was wrong, and a
directed run of the bench now kills the mutant.

Reading of the RTL
------------------

Each group carries a four-bit age: the sequence of its checkpoint, or of the youngest checkpoint
before it (``last_sequence`` in ``rwf_rename.sv``, which a reset or full flush sets to 15). The
operand stage kills a group on a flush when its age is not older than the restored sequence,
compared modulo 16 (``younger`` in ``rwf_operand.sv``). After a reset the first group that takes no
checkpoint has age 15, and the first checkpoint has sequence 0: 15 is older than 0. In the mutant
the first checkpoint has sequence 8, and 15 - 8 = 7 reads as younger. A flush to that checkpoint
therefore kills the older group as well, if the flush comes while that group is still in the
operand stages.

The interface (``doc/interface.rst``, Flush) kills the group that took K and every younger group,
and does not require that the group that took K has been presented before a flush names K.
Checkpoint numbers are known ahead, since they are allocated in order from 0 after a reset and a
full flush (Checkpoints). The bench had only flushed checkpoints after their group was presented,
when every older group has left the operand stages, so it could not see the mutant.

Proof from reset
----------------

``make mutant-22-proof`` synthesizes a copy of the RTL with the mutation
(``tests/cases/mutant_22/mutation.sed``, one line changed) and runs the equivalence job from
reset in ``tools/`` (both designs from reset with ``rst_n`` and ``preset_n`` low,
registers free, ``scan_en`` and ``scan_mode`` held low, both clocks) on two netlists, on the
scratch build of commit cd283f0's tree:

====================================  =========================================================
Netlist against the RTL               Answer
====================================  =========================================================
A0's synthesized netlist (control)    EQUIVALENT (exit 0), under 60 s; its hints served
mutant 22's synthesized netlist       NOT-EQUIVALENT (exit 1) after about 6 minutes: the
                                      designs differ at ``opd_checkpoint_id[0]`` in frame 18
====================================  =========================================================

The control shows that the job proves from reset when the designs are equal. The trace of the
difference (``trace.vcd`` in the job's folder) is not a run that the interface allows: its inputs
are free at every edge, and within eight edges of the reset it flushes at edge 1, while the clk
domain is still in reset, and at edge 5 names checkpoint 2, when at most one group has been
accepted. So the trace was not replayed. The directed run below reaches the same difference with
inputs that the interface allows.

Directed run
------------

``test=checkpoints`` now ends with four cases of ``flush_before_presentation`` in
``tb/rwf_tb.sv``: after a full flush and after a reset, group A (no checkpoint) and group B
(checkpoint 0) are accepted at consecutive edges, and a flush names checkpoint 0 two or three edges
after B's acceptance, before A is presented. B must die and A must be presented with its operands,
and a group after the flush reads A's results through the map that checkpoint 0 restored. The
reference model (``tb/rwf_model_pkg.sv``) now takes a flush to the checkpoint of a group that is
accepted and not yet presented: it kills that group and every younger pending one, and keeps the
older ones. The interface does not say how soon after acceptance a checkpoint may be named; the
block takes it when the group renames, one edge after acceptance, and the bench names it no sooner
than two edges after.

``make mutant-22-bench`` runs ``test=checkpoints`` on the RTL and on the mutant with the simulator:

====================  =================================================================
Sources               Result
====================  =================================================================
RTL                   BENCH PASS
mutant 22             BENCH FAIL: ``group 3156 (label 974) accepted at edge 8345 not
                      presented in cycle 8350``, then ``flush before presentation: the
                      group before checkpoint 0 was not presented``
====================  =================================================================

The same run on B0's patched sources passes, and fails with the mutation. The sign-off command's
own ``mutants`` check, run with ``--only bench,coverage,mutants`` on both steppings, now catches
mutant 22 in ``test=checkpoints``: 30 of 30 on A0 and on B0, with mutant 23 proved equivalent by
the command, as before. The full sign-off of release 1.0.1 repeats this (``runs/release-1.0.1.rst``).
``make mutant-22-bench`` runs in CI.

Not checked
-----------

The proof's trace was read only as far as its inputs within eight edges of reset; the frames
between those edges and the difference at frame 18 were not traced back through the design.
