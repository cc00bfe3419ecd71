1 GHz grade: first layout with the grade's RTL changes
======================================================

The grade's sources (B0 with ``grade/01-spill-read-select.patch`` and
``grade/02-writeback-bypass.patch``) were laid out with ``make g1-final THREADS=8`` and judged
with ``signoff run signoff/rwf_1ghz.toml -j 8`` and ``make g1-checks``, at commits 4db9a90 (layout)
and a41fcaa (judged). No Vt, sizing or placement step was added to A0's flow: the flow's own
repair at placement and after the tree, with LVT, RVT and SLVT allowed as in A0, closed the
grade.

.. image:: g1-route-1.png
   :width: 380
   :alt: routed 1 GHz grade in A0's outline: logic to the west and centre, the macro columns to the east

First attempt
-------------

The first run stopped in the tree stage::

    [ERROR FLW-0952] chain 10 passes CKINVDCx20_ASAP7_75t_L rebuffer2457

Placement repair had put a clock inverter on a scan chain net, and the chain walk of
``flow/scan_reorder.tcl`` passed only ``BUF`` and ``INV`` cells. It now passes ``CKINV`` cells as
well (4db9a90), and A0's and B0's layouts are unchanged by it, since their chains hold none.

The RTL changes at placement
----------------------------

Worst setup path from each changed cone at placement (ideal clocks, SS), against the trial of B0's
RTL (``runs/g1-trial-1.rst``):

=======================  ===========================  ===========================
Input                    Trial (B0's RTL)             Grade
=======================  ===========================  ===========================
``sf_wdata_ready``       +117.3 ps, 16 levels, to     +185.7 ps, 8 levels, to
                         ``store_read_address[3]``    ``beat_data[99]``
``wb_tag``               +87.6 ps, 14 levels, to      +123.0 ps, 10 levels, to
                         ``data3[25]``                ``data3[229]``
=======================  ===========================  ===========================

The spill read address is no longer reached from the port. The routed worst paths by interface
are in ``make g1-groups`` (``build/g1/reports/groups.txt``): ``wb_data`` +5.7 ps and ``wb_tag``
+7.7 ps into ``opd_data``, ``sf_wdata_ready`` +17.2 ps, the commit inputs +28.4 ps and the rename
loop +38.8 ps, with every output above +135 ps.

Sign-off
--------

From ``build/g1/signoff.log``::

    PASS  slack        36 of 36 items passed, 941 s
    PASS  frozen       4 of 4 items passed, 642 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL rwf_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but ``record``, which had no row for the grade in ``runs/signoff.csv`` yet. The
run read ``period_ns`` 1.0 and ``max_delays_ns`` 1.0; ``frozen`` found the ports, pins, pin order
and outline equal to A0's final DEF.

=============================  ==================  ==================  ==================
Figure                         SS                  TT                  FF
=============================  ==================  ==================  ==================
func setup slack               +4.9 ps             +120.9 ps           +168.6 ps
func hold slack                +38.1 ps            +22.8 ps            +14.5 ps
shift setup slack              +4,667.6 ps         +4,783.2 ps         +4,840.1 ps
=============================  ==================  ==================  ==================

Synthesis gave 43,018 cells (sign-off's count) and the layout 54,890 cells with 9,659.9 um2 of
cell area, 54.3 % of the core routed. Static IR drop was 1.61 %, port skew 31.8 ps, clock skew
44.3 ps, and the router and the deck found no violation.

Own checks
----------

``make g1-checks``: all 16 chains shift through (870 to 871 flops), no control output is unknown
after reset on the netlist or the RTL, the SLVT share is 0.90 % of cells, and the spares are
2.07 % of the cell area within 20 um. The clock tree has 96 buffers above the clock gates, where
A0 has 138 (``make g1-tree-count``).

Idle power first read 15.6 % of full load, over the limit of 15 %::

    idle-power: workload: standard cells 9.570 mW (clock network 2.081 mW)
    idle-power: parked: standard cells 1.495 mW (clock network 0.766 mW)
    idle-power: FAIL idle power 15.6% of full load, over 15%

Power per instance against B0's release layout showed every clk-driven cell about 11 % higher
(a spare flop 1.257 uW against 1.135 uW, a store clock buffer 30.1 uW against 27.2 uW), while a
pclk flop stayed equal. The power tool clocks every clock pin at the SDC's period, now 1,000 ps,
and every other pin at the toggle rate of the bench, which runs clk at 1,111 ps. The full-load
figure therefore had its data at 900 MHz and its clock at 1 GHz. The check now scales the bench's
activity to the design's period, which keeps the toggles of each cycle (8ceb672), and reads::

    idle-power: workload: standard cells 10.466 mW (clock network 2.227 mW)
    idle-power: parked: standard cells 1.496 mW (clock network 0.766 mW)
    idle-power: idle standard-cell power is 14.3% of full load (limit 15%)

A0 and B0 are judged as before, at the bench's period, where both clocks agree. Against B0's
14.7 %, the grade gains from its smaller ungated tree (96 buffers above the gates against 138).
No Vt step was taken, so the SLVT share and idle power were measured once.

Run of record and release bars
------------------------------

With the idle-power check mended, ``signoff run signoff/rwf_1ghz.toml -j 8 --record`` at commit
8ceb672 on the same layout gave::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rwf_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of the first run (setup +4.9 ps at SS, hold +14.5 ps at FF, IR drop
1.61 % on VDD and 1.18 % on VSS, mutants 30 of 30 and 20 of 20, lines and branches 100 %).
``signoff run signoff/rwf_1ghz.toml --release -j 8 --out build/signoff/rwf_1ghz-release`` at
commit 3e9b794, with the recorded figures committed, then gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rwf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs read a build folder that was not empty, so they are not release 1.1's run
of record. A CI run in a clean clone ran beside the release run (19 steps passed).

Periods of the three configurations
-----------------------------------

``rwf.toml`` and ``rwf_b0.toml`` include ``rwf.limits.toml`` and the common rules, and
``rwf_1ghz.toml`` includes ``rwf_1ghz.limits.toml`` and the common rules. ``signoff run --only
slack`` on A0's and B0's release layouts at commit 3e9b794 (each with its own ``--out``) read::

    rwf:      figures: period_ns=1.111 setup_slack_ns=0.012712 hold_slack_ns=0.013771
    rwf_b0:   figures: period_ns=1.111 setup_slack_ns=0.013089 hold_slack_ns=0.013772

which are release 1.0.1's figures, and the grade's runs above read ``period_ns`` 1.0.
