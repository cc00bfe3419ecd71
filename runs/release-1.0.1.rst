Release 1.0.1: make signoff and the release bars on both steppings
==================================================================

This run is the run of record of release 1.0.1. In the checkout at commit c2d499d, with
``build/`` a link to an empty cache folder, ``make signoff THREADS=8`` built A0 from synthesis to
GDS and B0 from it by the two metal-only changes, and judged both. It ran from 16:15 to 18:38
(143 minutes; the A0 release run below and a CI run in a clean clone ran beside parts of it). Every
step passed::

    signoff: finished at 18:38:09, every step passed

Then ``signoff run signoff/rwf.toml --release -j 8`` and ``signoff run signoff/rwf_b0.toml
--release -j 8`` judged the same build, each with its own ``--out``, at commit eca8b66, whose
changes since c2d499d are documents and run records only. The A0 release run started as soon as
``make signoff`` had finished A0's sign-off, and the B0 release run as soon as it had finished
B0's.

.. image:: release-1.0.1-b0.png
   :width: 380
   :alt: routed B0 block of release 1.0.1

The picture is B0's ``final.def``. A0's picture from this build is byte for byte the one of
``runs/a0-signoff-3.rst``.

Verdicts
--------

From ``build/rwf/signoff.log`` and ``build/b0/signoff.log`` (``make signoff``)::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the release runs::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` were judged in all four runs: ``lock`` found 0 of 1 locked files missing
or changed (and, for ``rwf``, its locked limits file included), and ``record`` found every main
figure within its bound of ``runs/signoff.csv``, with none missing. ``frozen`` found 0 changes on
each of B0's 7 frozen items. Not applicable in each run: ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no view is listed), ``levels`` (no macro is a hardened block) and ``faults``
(no project fault is listed), and for A0 ``frozen``. The A0 release run took 58 minutes and the B0
release run 44. A second start of the B0 release command, made by mistake while the first was
starting, was refused by the command (``SIGNOFF ERROR: another run is using ...``) and left its two
lines at the head of the shared log file; the first run went on and its ``report.json`` shows
``release`` true and nothing left unrun.

Both steppings' ``mutants`` check caught 30 of 30 mutants (one more proved equivalent by the
command) and 20 of 20 control mutants: mutant 22 is now caught by ``test=checkpoints``
(``runs/mutant-22.rst``).

The layouts of release 1.0
--------------------------

A0 and B0 are the layouts of release 1.0. A build of commit 929300d (``make final b0-final
THREADS=8`` in a worktree of that commit, with its own empty build folder) and this run gave the
same DEF files, and ``make gds-compare`` found their GDS files equal record by record:

=====  ====================================================================  ==========================
       ``final.def`` sha256, this run and the build of 929300d               ``make gds-compare``
=====  ====================================================================  ==========================
A0     ``3b5bf1c60fddb521b4925058da1b5e162e52bde6d2d77c877797a4edec3baa84``  PASS, 11,347,839 records
                                                                             equal, 231 header dates
                                                                             not compared
B0     ``b14ce4280d7ebfc5193f11ef41580ec5f6bceeb4e452e2cce9a59d385e5b2cdb``  PASS, 11,348,650 records
                                                                             equal, 231 header dates
                                                                             not compared
=====  ====================================================================  ==========================

A0's checksum is also the one that ``runs/a0-signoff-3.rst`` records for release 1.0. Both
checksums are kept in ``runs/release-1.0.1.sha256``, in the form that ``sha256sum --check`` reads,
so that ``make release-layouts`` can hold later builds of A0 and B0 to this release.

Figures
-------

=============================  ================================  ================================
Figure                         A0                                B0
=============================  ================================  ================================
setup slack at SS              +12.7 ps                          +13.1 ps
hold slack at FF               +13.8 ps                          +13.8 ps
cells synthesized              42,510                            42,078 (B0's RTL; the layout
                                                                 keeps A0's cells)
power at the workload, TT      19.01 mW                          19.00 mW
static IR drop                 1.27 %                            1.27 %
rename loop, worst             +35.5 ps                          +35.6 ps
=============================  ================================  ================================

These equal the figures of release 1.0 (``runs/a0-signoff-3.rst``, ``runs/b0-signoff-1.rst``).

Own checks
----------

Both layouts, from ``make checks`` and ``make b0-checks``::

    scan-shift: all 16 chains shift correctly, 869 to 870 cycles            (A0 and B0)
    xcheck: every control output is defined for 300 clk cycles after reset  (netlist and RTL, A0 and B0)
    slvt: SLVT share 0.37% of cells (limit 32%)                             (A0 and B0)
    spares: 1557 spare cells, 199.8 um2 of 9623.3 um2 of standard cells: 2.08%        (A0)
    spares: 1553 spare cells, 199.4 um2 of 9623.3 um2 of standard cells: 2.07%        (B0)
    idle-power: idle standard-cell power is 14.6% of full load (limit 15%)  (A0)
    idle-power: idle standard-cell power is 14.7% of full load (limit 15%)  (B0)

B0's equivalence, layer XOR and views::

    b0-equivalence: B0's routed netlist against B0's synthesized netlist
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, ...
    b0-equivalence: B0's synthesized netlist against B0's RTL
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, ...
    b0-equivalence: both steps proved
    layer-xor: PASS 14 frozen layers and the empty cells equal (151 s)
    views-check: PASS                                                       (A0, then B0)

The two equivalence steps took 18 s and 64 s. The view read-backs compared setup at every corner
and hold at FF through the models with flat timing on both steppings: setup within 13.8 ps at SS
and hold within 2.9 ps at FF, against 15 ps and 5 ps, as in ``runs/views-readback-hold.rst``.

Not checked
-----------

``make b0-equivalence-bad`` is not a step of ``make signoff`` and was not run on this build; its
run is in ``runs/b0-equivalence-1.rst``. ``make mutant-22`` is not a step either; it was run on this
build afterwards, at commit 8af3fbf, and passed: ``test=checkpoints`` passes on the RTL and fails on
the mutant, A0's synthesized netlist proves equal to the RTL from reset, and the mutant's differs
at ``opd_checkpoint_id[0]`` (``runs/mutant-22.rst``). The
store macros' figures are estimates, as in release 1.0.
