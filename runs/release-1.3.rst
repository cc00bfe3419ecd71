Release 1.3: B0 and the 1 GHz grade with their ready outputs ahead of the clk reset
===================================================================================

This run is the run of record of release 1.3. In a clone of commit 804579b, with ``build/`` a link
to an empty cache folder, ``make signoff THREADS=8`` built A0 from synthesis to GDS, B0 from it by
the three metal-only changes, and the 1 GHz grade from B0's sources with the patches in
``grade/``, and judged all three. It ran from 02:56:06 to 04:08:01 (72 minutes; the three
layouts took the first 7 minutes, the sign-offs and own checks the rest)::

    signoff: A0 sign-off and own checks started at 03:03:24
    signoff: B0 sign-off and own checks started at 03:23:50
    signoff: B0 equivalence, layer XOR and the views of both started at 03:42:58
    signoff: 1 GHz grade sign-off and own checks started at 03:46:04
    signoff: the grade's equivalence and views, and A0 and B0 against their release started at 04:05:55
    signoff: finished at 04:08:01, every step passed

A plain sign-off run exits 0 with an item open, so ``make signoff`` counts the grade's SIGNOFF OPEN
(below) as a step that ran; its verdict is not a pass.

Each stepping's release run judged the same build at the same commit with its own ``--out``, once
``make signoff`` had finished that stepping's layouts, with at most two full sign-offs running at
any time:

==========  =================================================================  ====================
Stepping    Command                                                            Ran
==========  =================================================================  ====================
A0          ``signoff run signoff/rwf.toml --release -j 6 --out                03:03:39 to 03:28:32
            build/signoff/rwf-release``
B0          ``signoff run signoff/rwf_b0.toml --release -j 6 --out             03:28:50 to 03:51:04
            build/signoff/rwf_b0-release``
grade       ``signoff run signoff/rwf_1ghz.toml --release -j 6 --out           03:51:11 to 04:14:13
            build/signoff/rwf_1ghz-release``
==========  =================================================================  ====================

Memory in use was at most 22 GB of 47 GB at each of the times it was read.

Verdicts
--------

From ``build/rwf/signoff.log``, ``build/b0/signoff.log`` and ``build/g1/signoff.log``::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rwf_1ghz (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

and from the release runs::

    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rwf_1ghz (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The grade's open item::

    OPEN  goals        5 of 6 items passed, 0 s
            fail stdcell_power_mw: 11.423 (at most 11.2) [open: 11.423 mW on release 1.3's grade, ...]

Layouts
-------

=======  ====================================================================  ===============================
Layout   ``final.def`` sha256                                                  Against
=======  ====================================================================  ===============================
A0       ``3b5bf1c60fddb521b4925058da1b5e162e52bde6d2d77c877797a4edec3baa84``  release 1.0.1 (OK)
B0       ``1e52610917f345401757785c7a971721cfef364bafbfb7016cd5a33b46ba60d5``  run b0-reset-ready-1 (OK)
grade    ``8282fde8791a5f13cc574c0ea23b7e1e9909f457364060785d6f8611f98afa38``  run g1-reset-ready-1 (OK)
=======  ====================================================================  ===============================

``make release-layouts`` checks them against ``runs/release-1.3.sha256`` and
``runs/release-grade.sha256``. ``make gds-compare`` compared this build's three GDS files with
those of the build of runs b0-reset-ready-1 and g1-reset-ready-1, made earlier the same day in
another cache folder from the same flow: PASS on each (11,347,839, 11,349,815 and 11,598,236
records equal; 231, 231 and 241 header dates not compared).

Figures
-------

=============================  ==================  ==================  ==================
Figure                         A0                  B0                  grade
=============================  ==================  ==================  ==================
period                         1.111 ns            1.111 ns            1.000 ns
setup slack at SS              +12.7 ps            +12.2 ps            +14.8 ps
hold slack at FF               +13.8 ps            +14.4 ps            +14.5 ps
cells synthesized              42,510              42,232              42,656
cell area                      9,623.3 um2         9,623.3 um2         9,537.5 um2
power at the workload, TT      19.01 mW            19.00 mW            19.54 mW
standard-cell power            not a target        not a target        11.423 mW (goal 11.2)
=============================  ==================  ==================  ==================

From the ``figures:`` lines of the three sign-offs of ``make signoff``. A0's equal release
1.0.1's. B0's and the grade's equal those of runs b0-reset-ready-1 and g1-reset-ready-1, which
``runs/signoff.csv`` records, and sign-off's ``record`` compared them (23, 24 and 25 of as
many items passed).

Worst paths by group, from ``make b0-paths`` and ``make g1-paths`` in this run (routed, the
router's extraction, SS)::

    B0     8.1  input ports   sf_wdata_ready    -> u_spill_fill.store_read_address[4]
          36.4  rename loop   u_rename.head[0]  -> u_rename.dec_ready
          47.9  rename loop   u_rename.head[29] -> u_rename.result_location[23]
          18.3  change 3      u_rename_buffer.commit_point[1] -> u_rename.dec_ready (its OA211's input C, untouched)
          90.0  change 3      cmt_release       -> u_rename.dec_ready, through eco_dec_ready_a1
    grade 10.5  input ports   wb_tag[10]        -> u_operand.data3[131]
          13.0  input ports   dec_dst_name[2]   -> u_rename.dec_ready
          15.4  rename loop   u_rename.head[20] -> u_rename.result_location[11]

Own checks
----------

From ``make signoff`` (``make checks``, ``make b0-checks``, ``make g1-checks``)::

    A0     scan-shift: all 16 chains shift correctly, 869 to 870 cycles
           spares: 1557 spare cells ... 2.08% (limits 1.8% to 2.2%)
           idle-power: idle standard-cell power is 13.1% of full load (limit 15%)
    B0     scan-shift: all 16 chains shift correctly, 869 to 870 cycles
           spares: 11 cells taken by changes from build/b0/reports/eco_spares.csv count as logic
           spares: 1547 spare cells ... 2.06% (limits 1.8% to 2.2%)
           idle-power: idle standard-cell power is 13.2% of full load (limit 15%)
    grade  scan-shift: all 16 chains shift correctly, 870 to 871 cycles
           spares: 1557 spare cells ... 2.09% (limits 1.8% to 2.2%)
           idle-power: idle standard-cell power is 12.0% of full load (limit 15%)

Every control output was defined for 300 clk cycles after reset on each netlist and RTL, and the
SLVT share was 0.37 % (A0, B0) and 0.47 % (grade).

Equivalence, proofs, views, tests and layouts::

    b0-ready-test: test=reset_ready passes on B0's RTL and fails on the RTL before change 3
    b0-equivalence: both steps proved                              (exit 0, each step)
    layer-xor: PASS 14 frozen layers and the empty cells equal (53 s)
    views-check: PASS                                              (A0, B0, then the grade)
    g1-proof: finished at 04:06:58, every proof passed             (spill, operand, beat, apb, quiet)
    g1-equivalence: proved, exit 0                                 (the grade's routed netlist against its RTL)
    release-layouts: build/rwf/final.def: OK, build/b0/final.def: OK, build/g1/final.def: OK

Bad inputs
----------

Every bad input of the project's own checks ran once on this build, from 04:18:21 to 04:20:14,
one after another. Each failed as it must, except the first part of ``make b0-equivalence-bad``:

=============================  ===================================================================
Target                         Parts
=============================  ===================================================================
``make checks-bad``            scan-shift, xcheck, slvt, spares, idle-power, idle-power-unread
``make b0-equivalence-bad``    B0's routed netlist with one input of the fill-error set gate
                               moved: **no answer (exit 2)**, not a difference
``make check-floorplan-bad``   ``tests/cases/floorplan_bad`` (15 failures)
``make views-check-bad``       a source SDC, a fast view with slow delays, a model that disagrees
                               with flat timing, a fast model whose hold disagrees
``make b0-sources-bad``        ``tests/cases/b0_patch_bad``: the patch is refused
``make release-layouts-bad``   both lists (``release.sha256``, ``grade.sha256``)
``make gds-compare-bad``       with ``layer-xor-bad``: one cell moved by a site
``make g1-proof-bad``          the spill engine, the beat-register gate and the quiet operand
                               selects, each with one change
``make b0-ready-test``         (in ``make signoff``) ``test=reset_ready`` fails on B0's RTL before
                               change 3
=============================  ===================================================================

The first part of ``make b0-equivalence-bad`` ended::

    the proof ended with exit 2 instead of a difference

The proof found no relation between the registers, where on release 1.2's B0 it ended with a
difference at ``apb_prdata[1]`` (the proof's own lines are in ``tools/log_excerpts.rst``). A
second run of the same job gave the same answer in 28 s. The target gained a second faulty
netlist after this run (``tests/cases/b0_equivalence_bad/ready_input.sed``: change 3's AND2 on
``sf_cmd_ready`` fed from the inverted reset), run on the build of b0-reset-ready-1, whose B0
layout is this one: it ended with a difference (exit 1) in 10 s, and the first part again
without an answer. The first part is kept as a listed miss. A trial outside make ran the first
part's netlists from both resets held for 8 cycles, in place of the job's comparison after a few
free cycles: it ended with a difference after 16 minutes, with the poison flag's spare buffer as
its suspect. The project's job was not changed, and the good proof was not run that way.

Not checked
-----------

``make b0-equivalence-direct`` was not run; it ends without an answer, as the README lists. The
store macros' timing and power are estimates, as in every release.
