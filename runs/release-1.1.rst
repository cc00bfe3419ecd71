Release 1.1: make signoff on A0, B0 and the 1 GHz grade, and the release bars on each
=====================================================================================

This run is the run of record of release 1.1. In the checkout at commit cc287b1, with ``build/`` a
link to an empty cache folder, ``make signoff THREADS=8`` built A0 from synthesis to GDS, B0 from
it by the two metal-only changes, and the 1 GHz grade from B0's sources with the patches in
``grade/``, and judged all three. It ran from 01:50 to 04:49 (179 minutes, with the release runs
below beside parts of it). Every step passed::

    signoff: finished at 04:49:47, every step passed

Each stepping's release run judged the same build at the same commit, with its own ``--out``,
started once ``make signoff`` had finished that stepping's sign-off:

==========  =================================================================  ==============
Stepping    Command                                                            Ran
==========  =================================================================  ==============
A0          ``signoff run signoff/rwf.toml --release -j 6 --out                02:53 to 03:53
            build/signoff/rwf-release``
B0          ``signoff run signoff/rwf_b0.toml --release -j 6 --out             03:44 to 04:44
            build/signoff/rwf_b0-release``
grade       ``signoff run signoff/rwf_1ghz.toml --release -j 6 --out           04:45 to 05:40
            build/signoff/rwf_1ghz-release``
==========  =================================================================  ==============

Two full sign-offs ran side by side for most of the run, and for a few minutes three (A0's release
run, B0's release run and the grade's sign-off); memory in use was at most 31 GB of 47 GB
at each of the times it was read.

.. image:: g1-route-1.png
   :width: 380
   :alt: routed 1 GHz grade of release 1.1 in A0's outline

The picture is the grade's ``final.def``, whose checksum equals that of the layout in
``runs/g1-route-1.rst``, so the picture of that record is this layout's. A0's and B0's pictures are
those of ``runs/a0-signoff-3.rst`` and ``runs/release-1.0.1.rst``.

Verdicts
--------

From ``build/rwf/signoff.log``, ``build/b0/signoff.log`` and ``build/g1/signoff.log`` (``make
signoff``)::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the release runs::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run's ``report.json`` reads ``release`` true and lists no check left unrun. ``lock`` and ``record`` were judged in
all six runs: ``lock`` found every locked file equal (3 items for A0, 2 for B0, 3 for the
grade), and ``record`` found every main figure within its bound of ``runs/signoff.csv`` (23 items
for A0, 24 for B0 and 24 for the grade). ``frozen`` passed B0's 7 items against A0's layout and the
grade's 4 (ports, pins, pin order and outline against A0's ``final.def``). Not applicable:
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is listed), ``levels`` (no macro
is a hardened block) and ``faults`` (no project fault is listed), and for A0 ``frozen``.

Layouts
-------

=======  ====================================================================  ===============================
Layout   ``final.def`` sha256, this run                                        Held to
=======  ====================================================================  ===============================
A0       ``3b5bf1c60fddb521b4925058da1b5e162e52bde6d2d77c877797a4edec3baa84``  release 1.0.1 (``make
                                                                               release-layouts``: OK); ``make
                                                                               gds-compare``: PASS, 11,347,839
                                                                               records equal
B0       ``b14ce4280d7ebfc5193f11ef41580ec5f6bceeb4e452e2cce9a59d385e5b2cdb``  release 1.0.1 (OK); ``make
                                                                               gds-compare``: PASS, 11,348,650
                                                                               records equal
grade    ``6144f18da7e8db8c43295793f3bcc856e63c60fb392572c0684d366f3350f44c``  the layout of ``g1-route-1``
                                                                               (built at 4db9a90): equal
=======  ====================================================================  ===============================

``make gds-compare`` compared this build's A0 and B0 GDS with those of release 1.0.1's run of
record, whose build folder is kept on this machine; 231 header dates were not compared in each.
The three checksums are kept in ``runs/release-1.1.sha256`` (written by ``sha256sum`` on this
build's ``build/rwf/final.def``, ``build/b0/final.def`` and ``build/g1/final.def``), in the form
that ``sha256sum --check`` reads. ``make release-layouts`` still holds only A0 and B0, against
``runs/release-1.0.1.sha256``.

Figures
-------

=============================  ==================  ==================  ==================
Figure                         A0                  B0                  grade
=============================  ==================  ==================  ==================
period                         1.111 ns            1.111 ns            1.000 ns
setup slack at SS              +12.7 ps            +13.1 ps            +4.9 ps
hold slack at FF               +13.8 ps            +13.8 ps            +14.5 ps
longest ``set_max_delay``      1.111 ns            1.111 ns            1.000 ns
cells synthesized              42,510              42,078              43,018
cell area                      9,623.3 um2         9,623.3 um2         9,659.9 um2
power at the workload, TT      19.01 mW            19.00 mW            20.49 mW
=============================  ==================  ==================  ==================

A0's and B0's figures equal release 1.0.1's (``runs/release-1.0.1.rst``), and the grade's equal
those of ``runs/g1-route-1.rst``.

Own checks
----------

From ``make signoff``, for the grade (``make g1-checks``)::

    scan-shift: all 16 chains shift correctly, 870 to 871 cycles, on build/g1/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset    (netlist and RTL)
    slvt: build/g1/checks/layout/netlist.v: SLVT share 0.90% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1557 spare cells, 199.8 um2 of 9659.9 um2 of standard cells: 2.07% (limits 1.8% to 2.2%)
    spares: the farthest core point (134.06, 130.68) um lies 19.49 um from the middle of a cluster (limit 20 um)
    idle-power: idle standard-cell power is 14.3% of full load (limit 15%)

and for A0 and B0 the lines of ``runs/release-1.0.1.rst`` again (16 chains of 869 to 870 flops,
SLVT 0.37 %, spares 2.08 % and 2.07 %, idle power 14.6 % and 14.7 %).

Equivalence, proofs, views and layouts::

    b0-equivalence: both steps proved
    layer-xor: PASS 14 frozen layers and the empty cells equal (120 s)
    views-check: PASS                                        (A0, B0, then the grade)
    g1-proof: finished at 04:47:17, both proofs passed
    g1-equivalence: EQUIVALENT (exit 0)                      (g1-equivalence: the grade's routed netlist against its RTL)
    release-layouts: build/rwf/final.def: OK, build/b0/final.def: OK

The grade's view read-back compared each sampled port's setup at SS and hold at FF through the
models with flat timing, less the shared clock path credit, within 2.7 ps setup and 2.1 ps hold;
its Liberty views are faster at FF than at TT and at TT than at SS on each of 497 outputs, since
each corner's view is written in a session of its own.

Not checked
-----------

The bad-input runs are not steps of ``make signoff`` and were not run on this build. CI runs the
floorplan, view, patch, release-layout and module-proof bad inputs; ``make checks-bad`` and ``make
b0-equivalence-bad`` were not run for this release (their last runs are in ``runs/a0-checks-1.rst``
and ``runs/b0-equivalence-1.rst``). ``make b0-equivalence-direct`` was not run. ``make
release-layouts`` does not yet hold the grade's layout; ``sha256sum --check
runs/release-1.1.sha256`` does, by hand. The store macros' timing and power are the kit's models
and the specification's 1.0 mW a macro, so they are estimates.
