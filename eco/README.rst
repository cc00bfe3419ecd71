B0 changes
==========

B0 is made from the A0 layout by three metal-only changes. Their function side is kept here as
patches on the A0 sources, because ``rtl/`` stays as taped out. The testbench in ``tb/`` serves
both steppings and has gained cases since the tape-out (``runs/mutant-22.rst``); the first two
patches were then written again against it, with the same changes at new line numbers. Each patch
changes the RTL, the testbench and its reference model together, and each applies on top of the
ones before it. ``make b0-sources`` applies them to a fresh copy under ``build/b0/src`` and
writes ``build/b0/design.json``, which ``signoff/rwf_b0.toml`` reads.

================================  ==============================================  ==========================
Patch                             Change                                          Files
================================  ==============================================  ==========================
``01-cross-window-match.patch``   A group whose slot 1 reads the destination      ``rtl/rwf_rename.sv``,
                                  of a SAVE or RESTORE in slot 0 is no longer     ``tb/rwf_model_pkg.sv``,
                                  split. The model follows, the workload          ``tb/rwf_tb.sv``
                                  reads such destinations and prints
                                  ``FIGURE split_groups``, and the run
                                  ``test=cross_window`` is added.
``02-fill-error.patch``           A poisoned fill beat that is taken sets         ``rtl/rwf.sv``,
                                  ``FILL_ERROR`` (``STATUS`` bit 1) through       ``rtl/rwf_spill_fill.sv``,
                                  the new connection ``fill_poisoned`` from       ``rtl/rwf_apb.sv``,
                                  the spill and fill engine to the register       ``tb/rwf_model_pkg.sv``,
                                  block. The model tracks the bit, and the        ``tb/rwf_tb.sv``
                                  run ``test=fill_error`` is added.
``03-reset-ready.patch``          One flop delays the clk control reset behind    ``rtl/rwf.sv``,
                                  the synchronizer, and ``dec_ready``,            ``rtl/rwf_rename.sv``,
                                  ``sf_cmd_ready`` and ``sf_rdata_ready`` clear   ``rtl/rwf_spill_fill.sv``,
                                  from the synchronizer's output as well, so      ``tb/rwf_model_pkg.sv``,
                                  each is low at every edge at which the logic    ``tb/rwf_tb.sv``
                                  behind it is reset. The model takes the reset
                                  three edges after ``rst_n`` is sampled low
                                  (``+reset_edges=N`` sets another count) and
                                  fails a ready that is high at an edge at
                                  which it acts. ``test=reset_clk`` gains the
                                  phase that offers a group, a fill command and
                                  fill beats at each edge around the start of a
                                  reset, and the run ``test=reset_ready`` runs
                                  that phase alone.
================================  ==============================================  ==========================

The first change removes one term from the split decision in C0. Slot 1 already reads in the
window that slot 0 writes, so the name compare and the tag select of ordinary groups serve these
groups unchanged, and the rename loop gains nothing. The gates that computed the removed term
are left without a load in the ECO.

The third change takes the free spare flop nearest the clk reset synchronizer for the delay
(``spare_62_flop_0``), behind a spare inverter, since the synchronizer's flop gives only the
inverted reset. The delayed reset takes over the whole reset tree, the crossing into pclk
included, so the bridge sees the clk reset as before against the control state. Four spare AND2
gates take the synchronizer's inverted output into the ready flops' next states: on the two OR
inputs of ``dec_ready``'s OA211, whose other inputs carry the critical paths, and at the D of
``sf_cmd_ready`` and ``sf_rdata_ready``. ``make b0-ready-test`` runs ``test=reset_ready`` on B0's
RTL, which passes, and on B0's RTL before this change at its reset timing (``+reset_edges=2``),
which fails on the ready check.

B0's design.json lists the runs ``test=cross_window`` and ``test=fill_error`` in place of
``test=random seed=2`` and ``test=parked``, because the sign-off command takes twelve runs at most.

To change a patch, apply the patches to a copy of ``rtl/``, ``tb/`` and ``models/`` in a
scratch git repository, edit there, and write each patch back with ``git diff``. A patch must
apply with no fuzz and no offset. ``make b0-sources-bad`` shows a stale patch being refused.
