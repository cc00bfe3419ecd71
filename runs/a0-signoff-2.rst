Full sign-off at RTL freeze
===========================

This run takes the frozen RTL (last changed in 9ce1d87, ``RB_DEPTH`` 24) from synthesis to GDS with
``make final`` at commit 9d0ec2e and judges it with ``signoff run signoff/rwf.toml -j 8 --record``.
``make checks`` and ``make capture-report`` ran on the same layout. It is the run of record. Two
whole runs on earlier layouts of the same RTL came before it; their failures and fixes follow.

.. image:: a0-signoff-2.png
   :width: 380
   :alt: routed A0 block at RTL freeze

Verdict
-------

From ``build/signoff/rwf/report.json`` and the run's last line::

    "verdict": "PASS"
    SIGNOFF PASS rwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check ran in both modes (``func`` and ``shift``) at SS, TT and FF. ``frozen`` and ``rebuilt``
have nothing to judge before B0, ASAP7 has no antenna rules, no macro is a hardened block, and the
figures were written to ``runs/signoff.csv`` rather than compared.

=============================  ================  ================  ================
Figure                         SS                TT                FF
=============================  ================  ================  ================
func setup slack               +47.4 ps          +189.9 ps         +257.0 ps
func hold slack                +31.7 ps          +23.2 ps          +14.6 ps
shift setup slack              +4,554.7 ps       +4,707.6 ps       +4,787.2 ps
shift hold slack               +31.7 ps          +23.2 ps          +14.6 ps
clk arrival at registers       390.8 ps          271.9 ps          204.5 ps
pclk arrival at registers      397.3 ps          272.8 ps          200.9 ps
=============================  ================  ================  ================

===========================  ==============================================================
Figure                       Value
===========================  ==============================================================
Clock skew, port skew        48.5 ps, 27.9 ps
Clock slew at registers      30.5 ps
Router and drc markers       0 and 0 (40,616 markers in the rules that stock blocks break)
Cells                        42,510 synthesized, 49,607 placed, 53,167 after the tree and
                             hold repair
Cell area, utilization       9,544 um2, 53.7 %
Die, core                    171.288 x 132.840 um (22,754 um2), 166.968 x 128.520 um
Signal wire                  627,700 um
Power, workload              18.8 mW (macros 8.1, clock 2.6, leakage 0.01), at TT
Static IR drop               1.26 % VDD, 1.10 % VSS
Bench                        ops_per_cycle 2.000, operand latency 4 (workload), 5 (stalls)
Coverage, mutants            100 % lines and branches; 29 of 30, 20 of 20
===========================  ==============================================================

The own checks on the same layout (``make checks``, ``make capture-report``)::

    scan-shift: all 16 chains shift correctly, 869 to 870 cycles, on build/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset
    slvt: build/checks/layout/layout.def: SLVT share 0.39% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1221 spare cells, 152.0 um2 of 9544.0 um2
      of standard cells: 1.59% (limits 1.5% to 3%)
    spares: the farthest core point (134.01, 27.81) um lies 19.47 um from the middle of a cluster
    idle-power: idle standard-cell power is 14.7% of full load (limit 15%)
    capture: capture_clk to capture_pclk: 36 endpoints, worst hold slack -37.3 ps, 36 below zero

The capture figure is not a miss: it shows what would fail if one capture pulse drove both clocks,
which the test rules in ``doc/integration.rst`` forbid.

Runs before it
--------------

The first whole run on this RTL line was made on the layout of RTL ebc4a00, before the testbench
followed the one-checkpoint rule, so the bench, coverage, gate simulation, power and IR could not
pass. Of the layout checks it failed only ``electrical``::

    electrical  slew/func/SS: 35 pins over; worst u_checkpoint.g_copy[1].g_entry[100].g_held.
                valid_held$_DFF_P_/SE 0.3374 ns (at most 0.32)

The SE pins hang on the scan_en tree. Both modes hold ``scan_en`` by case analysis in the flow's
constraints, so the stock repairs never see its slews. ``flow/place_repair.tcl`` and
``flow/tree_repair.tcl`` now lift the case for one ``repair_design`` each. The second whole run (commit
4963583) passed everything else, IR drop included at 1.27 % and 1.10 %, but failed the same item
harder::

    electrical  slew/func/SS: 37 pins over; worst rebuffer1154/A 0.379 ns (at most 0.32)

Traced back from the pin, the net was ``rebuffer1152`` (INVx2) driving 28 pins, five inverters below
``scan_en``. The repair had sized the tree, and the sizing for area before detailed routing shrank
it again, because its cells have no timing under the case. The tree's 698 buffers and inverters are
now marked dont_touch once repaired, and this run passed ``electrical`` with 13 of 13 items.

=========================  ==============  ==============  ==============
Figure                     ebc4a00 layout  4963583         9d0ec2e (record)
=========================  ==============  ==============  ==============
setup slack, SS            not reached     +34.1 ps        +47.4 ps
hold slack, FF             not reached     +13.8 ps        +14.6 ps
scan_en slew, worst        0.337 ns        0.379 ns        under 0.32 ns
static IR drop, VDD        not run         1.27 %          1.26 %
=========================  ==============  ==============  ==============

Not checked
-----------

The store macros are the kit's fake register files, so their power (1.0 mW each, from the
specification) and their timing are estimates. The deck ran on 51 of the die's 252 windows, as
sign-off draws them. B0, the hand-off views and the layer XOR are not made yet.
