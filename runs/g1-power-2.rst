1 GHz grade: power recovery, RTL changes and layout pass
========================================================

This record follows ``runs/g1-power-1.rst``, which found where the grade's 12.404 mW of standard
cells go. It covers the two RTL changes and the layout pass on the final netlist, in that order.
Each layout was built with ``make g1-final`` in a build folder of its own (``G1_BUILD``), its
standard-cell power is sign-off's (``signoff run signoff/rwf_1ghz.toml --only power -D
build=FOLDER``, ``power_mw - macro_power_mw``), its timing the routed reports of ``make route``
(extracted, SS and FF) and ``make g1-groups``, and its idle share and SLVT share those of ``make
g1-checks`` with the corrected idle check.

.. image:: g1-power-2.png
   :width: 380
   :alt: routed layout of run s5 in A0's outline: logic to the west and centre, the macro columns to the east

=====  ==============================  ========  ========  ========  =============  ========  =======
Run    Change                          Power     Setup SS  Hold FF   Worst group    Idle      SLVT
                                       (mW)      (ps)      (ps)      (ps)           share     share
=====  ==============================  ========  ========  ========  =============  ========  =======
r1.1   release 1.1's grade             12.404    +5.7      +14.4     ``wb_data``    12.4 %    0.90 %
                                                                     +5.7
p03    RTL: grade/03 (beat and hold    11.897    +13.4     +11.3     not read       not run   not run
       gates), the flow as released
p04    RTL: grade/03 and 04 (quiet     12.226    -1.0      +14.2     ``wb_data``    not run   not run
       operand selects)                                              +5.7
s1     p04 with the workload's power   11.632    +21.7     +13.7     ``spill``      12.1 %    2.64 %
       priced in every layout step                                   +21.7
s2     s1 with power recovery after    11.208    +1.1      +13.7     ``wb_tag``     12.3 %    0.54 %
       the routed repair (margin 5)                                  +1.1
s3     s2 with registers' clock pins   11.714    +8.7      +11.6     ``wb_tag``     not run   not run
       priced and the APB gate fixed                                 +8.7
s4     s3 without the clock pins,      11.686    +20.5     +10.1     ``wb_valid``   not run   not run
       hold repaired to 5 ps and a                                   +20.5
       recovery margin of 10 ps
s4b    s4 with the hold margins of     11.484    +8.4      +15.1     ``commit``     12.6 %    0.56 %
       release 1.1 (15 and 10 ps)                                    +8.4
s5     s4b with the tree's slew aim    11.451    +27.1     +13.9     ``wb_tag``     12.0 %    2.24 %
       at 50 ps                                                      +27.1
s6     s5 with the recovery as plain   11.453    +11.6     +14.6     not read       not run   not run
       sizing (taken back)
s7     s5 with port buffers kept and   11.922    +14.1     +15.8     ``spill``      11.4 %    1.42 %
       global placement not priced                                   +14.1
=====  ==============================  ========  ========  ========  =============  ========  =======

RTL changes
-----------

``grade/03-beat-and-hold-gates.patch`` puts the spill and fill beat register (128 flops) and the
APB read hold (33 flops) on clock gates of their own, and ``grade/04-quiet-operand-selects.patch``
forces the C3 and C4 selects and compares of the operand network off while no group is in the
stage. Both are proved equal to release 1.1's modules at every output (``make g1-proof``: beat,
apb and quiet, each with a bad input that fails), pass the locked testbench's twelve runs, and
have review rows DR-P6 and DR-P7. The review found the APB gate closed during reset, unlike every
other gate, which changed no output; it is now open during reset, and run s3 and later carry it.

The cones that the changes touch, from sign-off's per-instance power with each logic cell given to
the registers it feeds (flops and logic together, mW):

==============================  ======  ======  ======
Cone                            r1.1    p03     p04
==============================  ======  ======  ======
``u_spill_fill.beat_data``      0.316   0.119   0.178
``u_apb.read_hold``             0.050   0.008   0.009
``u_operand.data3``             1.540   1.332   1.453
``u_operand.opd_data``          1.081   0.900   0.957
==============================  ======  ======  ======

The gates took 0.19 to 0.24 mW off their cones, as the idle fractions predicted (the beat
register idles in 99.5 % of cycles, the read hold in 95.3 %). The quiet selects cannot be told
apart from the layout: the same spill cone, whose RTL is the same in p03 and p04, moved by
0.06 mW between the two layouts, and the whole block by 0.33 mW. Counted from the idle fractions,
they act in the 23.6 % of cycles in which a slot is empty. No figure of this record isolates
their saving.

Layout pass
-----------

- s1: placement, every repair and the tree stage price the power of the workload played at the
  ports (``make g1-power-test``, hooks in ``tools/``). The repairs' buffers fell from 1.57 to
  1.30 mW and the ports' buffers from 0.68 to 0.55 mW, and setup rose to +21.7 ps.
- s2: after the routed repair, cells with slack above the margin were sized down on extracted
  wires (3,959 down, 1,088 up, 2,022 to another Vt). ``SDFHx2`` flops fell from 0.89 to 0.61 mW
  and hold buffers from 0.87 to 0.73 mW, and leakage halved (0.034 to 0.017 mW). The router read
  its slack about 5 ps above the extracted reports, so the 5 ps margin left +1.1 ps on
  ``wb_tag``, under the guard of 5 ps.
- s3 failed: pricing the registers' clock pins lined registers up by clock, and the tree grew
  from 964 to 1,428 cells. Power rose by 0.51 mW over s2; the setting was dropped.
- s4 and s4b: with the router's margin at 10 ps, so that the extracted slack stays above the
  guard of 5 ps, the recovery round is kept only where it costs no slack. In s4, whose hold was
  repaired to 5 ps above the uncertainty, the round was taken back (the router's message of a round taken
  back, ``tools/log_excerpts.rst``: WNS 11.890, TNS -7.9, area -0.8 %), and the hold buffers saved 0.06 mW against s4b.
  In s4b, with release 1.1's hold margins, it sized 3,375 cells down and 1,026 up, and setup
  kept +8.4 ps. The hold margins went back to release 1.1's.
- The trees of s3, s4 and s4b held 1,331 to 1,414 clock buffers, where s1 and s2 held 948 for the
  same 13,864 sinks. The tree builder aims at 37.5 ps at every register where the rows have room,
  and the smaller tree's worst register saw 48.9 ps. s5 aims at 50 ps and built 1,132 buffers;
  its recovery round was taken back (``WNS 13.155, TNS -0.7``), leaving +27.1 ps unused.

Not measured: the idle and SLVT shares of p03, p04 and s3, which decided nothing. The per-run
figures move by a few tenths of a milliwatt with any change of the netlist, as p03 and p04 show.

Where this leaves the goal
--------------------------

No layout of this pass meets 11.2 mW with every other target of the grade. The lowest, s2
(11.208 mW), is 0.008 mW over and keeps only +1.1 ps of setup, under the guard of 5 ps, with the
APB gate not yet open during reset. Of the layouts that keep the guard, s5 is the lowest at
11.451 mW, 0.95 mW under release 1.1 and 0.25 mW over the goal; ``signoff/pending`` lists the
goal with that figure.

What limits it:

- The router recovers power in one round and takes the round back when any end falls under its
  margin. Its own slack reads about 5 ps above the extracted reports, so a margin that keeps the
  guard (10 ps) was taken back in s4, s5 and s6, and kept only in s4b. A margin of 5 ps was kept
  (s2) and cost the guard.
- The layouts move by a few tenths of a milliwatt with any change of the netlist or the tree, as
  large as the remaining gap.
- The tree above the gates (0.96 mW, with 0.24 mW in the eight buffers on the macros' clock pins),
  the gated flops (3.3 mW) and the tree below the gates (1.6 to 1.9 mW) are the largest parts
  left. The macros' clock pins run every cycle, which only a clock gate per macro ahead of its
  buffer would change.

s6 tried the recovery as a plain ``repair_timing -recover_power 100 -setup_margin 10`` on the
extracted routed design, from a hook outside the repository: it was taken back in the same way
(``WNS 7.295, TNS -16.7``) and is not kept. Its layout equals s5's up to the routed repair and reads 11.453 mW.

Sign-off of s5
--------------

``signoff run signoff/rwf_1ghz.toml -j 8 -D build=build/g1-s5`` (its own ``--out``) judged s5 in
full::

    FAIL  electrical   12 of 13 items passed, 1320 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: sf_rdata_poison
    PASS  slack        36 of 36 items passed, 1335 s
    PASS  frozen       4 of 4 items passed, 674 s
    PASS  ir           2 of 2 items passed, 3678 s
    FAIL  record       21 of 24 items passed, 0 s
    SIGNOFF FAIL rwf_1ghz (not signed off): 27 passed; failed: electrical, record; open: goals

Its figures: ``stdcell_power_mw`` 11.451 (the open goal), ``setup_slack_ns`` 0.028852 and
``hold_slack_ns`` 0.011911, 43,102 cells synthesized. ``record`` fails because
``runs/signoff.csv`` still holds release 1.1's grade, as it must until release 1.2 records its
layout. The other 27 checks passed, frozen, IR drop, DRC, LVS, equivalence and mutants among them.

Two faults of the pass showed there and in CI:

- ``electrical`` failed on ``port_buffers: 1 ports meet logic with no buffer or pad between:
  sf_rdata_poison``. A repair priced for power had taken out the port's buffer. The hooks now
  keep every port's buffer (``set_opt_config -keep_port_buffers 1`` in ``tools/power_test.tcl``).
- ``make g1-check-floorplan`` failed on s5's global placement: ``chain 10 from scan_in[10] does
  not reach scan_out[10]``, the same for chain 11, and ``13554 of 13927 scan flops stitched``.
  The placement priced for power left the link behind flop 507 of chain 10 with no scan input on
  its net. The tree stage stitches the chains again by location, so s5's routed chains shift
  (``make g1-checks``: all 16 chains shift, 870 to 871 flops) and sign-off's ``structure`` passes,
  but the floorplan check of CI fails. Global placement is no longer priced for power.

Run s7 is the layout of the flow with both fixes, built in ``build/g1`` at commit e96b625.
``signoff run signoff/rwf_1ghz.toml --only power,electrical,slack`` passed all three checks
(setup +16.8 ps, hold +16.0 ps at sign-off) and read 11.922 mW: global placement priced for power
was worth about 0.47 mW over s5. ``make g1-check-floorplan`` still fails on s7's global placement
(chain 11, ``13591 of 13927 scan flops stitched``), while the same check passes on the database
after pin placement. The chains break in the router's timing-driven global placement whether or
not it is priced for power, with the RTL changes of this release; release 1.1's grade passed the
same check. A replay of that step on s7's database after pin placement (``remove_buffers``,
``buffer_ports`` and the flow's ``global_placement`` line, at 4 threads and without the flow's
list of barred cells) kept all 13,927 flops stitched, with and without ``set_opt_config
-keep_logic 1``. With the flow's list of barred cells and its 7 threads the replay breaks chain
11 in the same way (``13591 of 13927 scan flops stitched``), and with ``set_opt_config
-keep_logic 1`` added it keeps every chain whole. The router's timing-driven global placement
rebuilds logic, and with the cells that the flow allows it cuts a scan link. Keeping the logic
in that step, with its power priced again, is the next layout run; it was not run here.

Next steps: keep the logic in global placement and price it for power again, and
bring the recovery's margin and the router's slack into line (its slack reads about 5 ps above
the extracted reports), so that a round which keeps the guard is not taken back.
