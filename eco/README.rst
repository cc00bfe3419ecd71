B0 changes
==========

B0 is made from the A0 layout by two metal-only changes. Their function side is kept here as
patches on the A0 sources, because ``rtl/`` stays as taped out. The testbench in ``tb/`` serves
both steppings and has gained cases since the tape-out (``runs/mutant-22.rst``); the patches were
then written again against it, with the same changes at new line numbers. Each patch
changes the RTL, the testbench and its reference model together, and the second applies on top
of the first. ``make b0-sources`` applies both to a fresh copy under ``build/b0/src`` and writes
``build/b0/design.json``, which ``signoff/rwf_b0.toml`` reads.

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
================================  ==============================================  ==========================

The first change removes one term from the split decision in C0. Slot 1 already reads in the
window that slot 0 writes, so the name compare and the tag select of ordinary groups serve these
groups unchanged, and the rename loop gains nothing. The gates that computed the removed term
are left without a load in the ECO.

B0's design.json lists the runs ``test=cross_window`` and ``test=fill_error`` in place of
``test=random seed=2`` and ``test=parked``, because the sign-off command takes twelve runs at most.

To change a patch, apply the patches to a copy of ``rtl/``, ``tb/`` and ``models/`` in a
scratch git repository, edit there, and write each patch back with ``git diff``. A patch must
apply with no fuzz and no offset. ``make b0-sources-bad`` shows a stale patch being refused.
