B0 function sign-off on the patched sources
===========================================

The B0 sources were built with ``make b0-sources`` at commit 86d7828 (``eco/01`` and ``eco/02``
on the frozen A0 RTL and testbench), and judged with::

    signoff run signoff/rwf_b0.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/rwf_b0.toml --only bench,goals -j 4

The A0 configuration was run again on the unchanged checkout with ``--only bench,coverage``.

=========================  =============================  ==============================
Check or figure            A0 (``signoff/rwf.toml``)      B0 (``signoff/rwf_b0.toml``)
=========================  =============================  ==============================
lock                       not run                        N/A (no lock folder beside the
                                                          checkout)
design                     not run                        PASS, 12 runs
bench                      PASS, 12 of 12 runs            PASS, 12 of 12 runs
coverage                   100 % lines (691 of 691),      100 % lines (689 of 689),
                           100 % branches (241 of 241)    100 % branches (241 of 241)
mutants                    not run                        29 of 30, 20 of 20
goals                      not run                        PASS, 4 of 4
``ops_per_cycle``          2.000                          2.000
``split_groups``           not printed                    0
``decode_stall_cycles``    9                              6
=========================  =============================  ==============================

The one B0 survivor is mutant 22, the checkpoint sequence restarting at 8, the same one that
survives in A0 and that no flush the interface allows can tell.

The first design check of the B0 list failed with ``bench/runs: 14 runs (at most 12)``, since
A0 already lists twelve. The B0 list now takes ``test=cross_window`` and ``test=fill_error`` in
place of ``test=random seed=2`` and ``test=parked``. Those two runs were not judged on B0.

The B0 testbench was also built against the A0 RTL, and all three runs that B0 changes fail
there. ``test=cross_window`` fails at its first group (``opd_valid 01, expected 11``) and the B0
``test=workload`` at its first group that reads a SAVE's destination, so both offer groups that
A0 splits. ``test=fill_error`` fails at its first poisoned beat (``STATUS reads 0x00000000,
expected FILL_ERROR 1``). In ``test=fill_error`` a read samples ``STATUS`` two clk
edges after the first clk edge that follows its setup. A clearing write with the poisoned beat
one edge earlier leaves ``FILL_ERROR`` at 0, and with the beat at the same edge or one later
leaves it at 1.
