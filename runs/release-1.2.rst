Release 1.2: make signoff on A0, B0 and the recovered 1 GHz grade, and the release bars on each
===============================================================================================

This run is the run of record of release 1.2. In the checkout at commit 69ced1b, with ``build/`` a
link to an empty cache folder, ``make signoff THREADS=8`` built A0 from synthesis to GDS, B0 from
it by the two metal-only changes, and the 1 GHz grade from B0's sources with the patches in
``grade/`` and the flow of ``flow/config_1ghz.mk``, and judged all three. It ran from 16:13:40 to
17:59:41 (106 minutes; the three layouts took the first 8 minutes, the sign-offs and own checks
the rest)::

    signoff: A0 sign-off and own checks started at 16:21:48
    signoff: B0 sign-off and own checks started at 16:51:15
    signoff: B0 equivalence, layer XOR and the views of both started at 17:22:46
    signoff: 1 GHz grade sign-off and own checks started at 17:26:18
    signoff: the grade's equivalence and views, and A0 and B0 against their release started at 17:56:05
    signoff: finished at 17:59:41, every step passed

A plain sign-off run exits 0 with an item open, so ``make signoff`` counts the grade's SIGNOFF OPEN
(below) as a step that ran; its verdict is not a pass.

Each stepping's release run judged the same build at the same commit with its own ``--out``, once
``make signoff`` had finished that stepping's layouts, with at most two full sign-offs running at
any time:

==========  =================================================================  ====================
Stepping    Command                                                            Ran
==========  =================================================================  ====================
A0          ``signoff run signoff/rwf.toml --release -j 6 --out                16:25:54 to 16:55:57
            build/signoff/rwf-release``
B0          ``signoff run signoff/rwf_b0.toml --release -j 6 --out             17:05:11 to 17:42:57
            build/signoff/rwf_b0-release``
grade       ``signoff run signoff/rwf_1ghz.toml --release -j 6 --out           17:43:49 to 18:16:53
            build/signoff/rwf_1ghz-release``
==========  =================================================================  ====================

Memory in use was at most 30 GB of 47 GB at each of the times it was read.

An earlier start of this run, at commit 7c4b4f2 from 13:40 on another machine, did not finish: up
to three full sign-offs ran there side by side, the kernel's out-of-memory killer ended B0's
sign-off inside ``make signoff`` and the grade's release run, and the machine was replaced at about
16:10 while the grade's steps still ran. None of its results is used here. Commits aac7562 and
69ced1b, which landed during it, are part of this run's checkout: ``runs/signoff.csv`` with the
grade's figures from ``signoff run signoff/rwf_1ghz.toml --record`` on that build's grade (whose
``final.def`` has the checksum of this one), and the row of ``signoff/pending``.

.. image:: g1-power-3.png
   :width: 380
   :alt: routed 1 GHz grade of release 1.2 in A0's outline

The picture is the grade's ``final.def``, whose checksum equals that of run s13 in
``runs/g1-power-3.rst``. A0's and B0's pictures are those of ``runs/a0-signoff-3.rst`` and
``runs/release-1.0.1.rst``.

Verdicts
--------

From ``build/rwf/signoff.log``, ``build/b0/signoff.log`` and ``build/g1/signoff.log`` (``make
signoff``)::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rwf_1ghz (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

From the release runs::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rwf_1ghz (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

All three release ``report.json`` read ``release`` true and list no check left unrun; A0's and
B0's verdict is PASS and the grade's FAIL, since a release run fails an item that a plain run
leaves open.
``lock`` found every locked file equal (3 items for A0, 2 for B0, 3 for the grade) and ``record``
every main figure within its bound of ``runs/signoff.csv`` (23, 24 and 25 items). ``frozen``
passed B0's 7 items against A0's layout and the grade's 4 (ports, pins, pin order and outline
against A0's ``final.def``).

The grade's one open item is the goal ``stdcell_power_mw``::

    OPEN  goals        5 of 6 items passed, 0 s
            fail stdcell_power_mw: 11.481 (at most 11.2) [open: 11.481 mW on release 1.2's grade ...]

which ``signoff/pending`` lists, and which the release run fails (``FAIL  goals        5 of 6
items passed``); every other check of the grade passed in both runs. A sign-off with an open
item is not signed off, so the grade of this release is not signed off. The release takes it as
the best layout that meets every other target, as ``runs/g1-power-3.rst`` sets out. After the run,
the reason text of that row was corrected (the clock tree with its gates reads 2.65 mW, where the
row said 2.3 mW) and gained runs s14 and s15 of ``runs/g1-power-4.rst``, built after this run; no
item or figure of it changed.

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
grade    ``3a3ef04c433ee6ec0c050dfbf78ae97fe69f1fbe2542081ce8a2a400aa0af56c``  run s13 of ``g1-power-3``
                                                                               (``make release-layouts``: OK)
=======  ====================================================================  ===============================

No earlier build's folder is on this machine, so ``make gds-compare`` compared this build's A0 and
B0 GDS with a second build of each: ``make b0-final THREADS=8`` in a second clone of commit
69ced1b with its own empty build folder, 16:13 to 16:17, whose ``final.def`` checksums are the
same. 231 header dates were not compared in each. Both builds' ``final.def`` equal release
1.0.1's, which ``runs/release-1.0.1.sha256`` holds and ``make release-layouts`` checks, with the
grade's in ``runs/release-grade.sha256``.

Figures
-------

=============================  ==================  ==================  ==================
Figure                         A0                  B0                  grade
=============================  ==================  ==================  ==================
period                         1.111 ns            1.111 ns            1.000 ns
setup slack at SS              +12.7 ps            +13.1 ps            +9.5 ps
hold slack at FF               +13.8 ps            +13.8 ps            +10.4 ps
longest ``set_max_delay``      1.111 ns            1.111 ns            1.000 ns
cells synthesized              42,510              42,078              43,102
cell area                      9,623.3 um2         9,623.3 um2         9,566.2 um2
power at the workload, TT      19.01 mW            19.00 mW            19.60 mW
standard-cell power            not a target        not a target        11.481 mW (goal 11.2)
=============================  ==================  ==================  ==================

From the ``figures:`` lines of the three sign-offs of ``make signoff``. A0's and B0's figures
equal release 1.0.1's (``runs/release-1.0.1.rst``). The grade's equal those that
``runs/signoff.csv`` records.

The grade's worst paths by group, from ``make g1-paths`` in this run (routed, extracted, SS)::

    7.7  input ports       sf_wdata_ready   -> u_spill_fill.beat_data[44]
    9.2  input ports       wb_tag[7]        -> u_operand.data3[49]
    9.3  input ports       cmt_release      -> u_rename.dec_ready
   10.4  rename loop       u_rename.head[29] -> u_rename.result_location[26]
   11.2  scan path (min)   spare_82_flop_0  -> u_apb.read_hold[11]/SI

Own checks
----------

From ``make signoff``, for the grade (``make g1-checks``)::

    scan-shift: all 16 chains shift correctly, 870 to 871 cycles, on build/g1/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset    (netlist and RTL)
    slvt: build/g1/checks/layout/netlist.v: SLVT share 0.44% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1557 spare cells, 199.8 um2 of 9566.2 um2 of standard cells: 2.09% (limits 1.8% to 2.2%)
    spares: the farthest core point (134.06, 130.68) um lies 19.49 um from the middle of a cluster (limit 20 um)
    idle-power: idle standard-cell power is 11.1% of full load (limit 15%)

and for A0 and B0 (``make checks``, ``make b0-checks``): 16 chains of 869 to 870 flops that shift,
every control output defined after reset, SLVT 0.37 %, spares 2.08 % and 2.07 %, and idle power
13.1 % and 13.2 %.

Equivalence, proofs, views and layouts::

    b0-equivalence: both steps proved                              (EQUIVALENT, exit 0, each step)
    layer-xor: PASS 14 frozen layers and the empty cells equal (73 s)
    views-check: PASS                                              (A0, B0, then the grade)
    g1-proof: finished at 17:58:21, every proof passed             (spill, operand, beat, apb, quiet)
    g1-equivalence: EQUIVALENT (exit 0)                            (g1-equivalence: the grade's routed netlist against its RTL)
    release-layouts: build/rwf/final.def: OK, build/b0/final.def: OK, build/g1/final.def: OK

Bad inputs
----------

Every bad input of the project's own checks ran once on this build, from 18:00:00 to 18:03:03,
one after another, and each failed as it must (``the check failed on the bad input, as it must``
or ``the proof found the difference, as it must`` for each part):

=============================  ===================================================================
Target                         Parts
=============================  ===================================================================
``make checks-bad``            scan-shift, xcheck, slvt, spares, idle-power, idle-power-unread
``make b0-equivalence-bad``    B0's routed netlist with one input of the fill-error set gate moved
``make check-floorplan-bad``   ``tests/cases/floorplan_bad`` (11 items fail)
``make views-check-bad``       a source SDC, a fast view with slow delays, a model that disagrees
                               with flat timing, a fast model whose hold disagrees
``make b0-sources-bad``        ``tests/cases/b0_patch_bad``: the patch is refused
``make release-layouts-bad``   both lists (``release.sha256``, ``grade.sha256``)
``make gds-compare-bad``       with ``layer-xor-bad``: one cell moved by a site
``make g1-proof-bad``          the spill engine, the beat-register gate and the quiet operand
                               selects, each with one change
=============================  ===================================================================

Not checked
-----------

``make b0-equivalence-direct`` was not run; it ends INCONCLUSIVE, as the README lists. The grade's
``--release`` run cannot pass while its power goal is open.
