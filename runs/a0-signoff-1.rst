First GDS and full sign-off run
===============================

This run takes RTL 84c98ba (per-bank drain, ``RB_DEPTH`` 25) from synthesis to GDS with ``make final``
and judges it with ``signoff run signoff/rwf.toml -j 8 --record``. Synthesis gave 43,718 cells, and
50,920 were placed (1.9% SLVT) on a core of 168.0 x 129.1 um. The flow is the one of
``a0-cts-1.rst`` and ``a0-route-1.rst``: lockup latch on chain 0, chains restitched by clock leaf,
``pclk`` delayed to ``clk``'s latency by 13 buffers, macros hung on the register tree by BUFx12f
copies of the nearest leaf drivers, 4.32 um gaps between the macros, and hold repair on extracted
wires after detailed routing.

Stages
------

=================  ==========  ==================================================================
Stage              Wall time   Result
=================  ==========  ==================================================================
synthesis          about 60 s  43,718 cells, estimated to meet 1,111 ps
floorplan          16 s        core 168.0 x 129.1 um, macros in two columns of four with gaps
placement          58 s        50,920 cells, +62.6 ps worst setup slack at SS, ideal clocks
clock tree         75 s        clk latency 371 to 384 ps at SS, 1,340 buffers, 1,544 hold buffers
global route       40 s        1 track over on 1 gcell edge, 1,018 more hold buffers
detailed route     38 s        no marker after seven rounds, then hold repair on extracted wires
fill, report, GDS  45 s        ``build/rwf/final.odb``, ``final.def`` and ``final.gds``
=================  ==========  ==================================================================

From synthesis to GDS the stages took under 7 minutes on 8 threads. Each timing report (two modes at
SS and FF) adds about a minute to ``make cts`` and ``make route``. The sign-off run took 38 min 34 s at -j 8.

Timing of the flow
------------------

These are the flow's own reports, one corner a session, with placement estimates after the tree and
extraction after routing.

===================  ==============  ==============  ==============  ==============
Figure               tree, SS        tree, FF        routed, SS      routed, FF
===================  ==============  ==============  ==============  ==============
func setup slack     +1.0 ps         +244.9 ps       +89.7 ps        +269.2 ps
func hold slack      +25.3 ps        +15.1 ps        +35.0 ps        +15.1 ps
shift setup slack    +4,568.9 ps     +4,791.5 ps     +4,614.1 ps     +4,821.4 ps
shift hold slack     +25.3 ps        +15.1 ps        +35.0 ps        +15.1 ps
===================  ==============  ==============  ==============  ==============

Setup after the tree reads only +1.0 ps because the placement estimate prices every clock and signal
wire pessimistically. Routing gained 89 ps on it, and no failing end was left in any mode or corner.

First sign-off run
------------------

The first run on this RTL judged a layout whose ``pclk`` delay buffers and store clock buffers had
nets of the same names as their cells (``pclk_delay_0`` was both). The synthesis tool that sign-off
uses to read the final netlist refused it, so seven checks could not run, and the SPEF name map,
which nets and cells share, left those 19 nets without parasitics::

    gatesim error  final/build error | yosys exited with 1: .../layout/final.v:233104: ERROR: Cannot
                   add cell `\pclk_delay_0' because a signal with the same name was already created
    parasitics     SS fail | 19 of 54102 loaded nets have no or partial parasitics (unrouted or
                   open?): pclk_delay_0, pclk_delay_1, pclk_delay_10, pclk_delay_11, ...
    electrical     slew/func/SS fail | 11 pins over; worst rebuffer1638/A 0.3562 ns (at most 0.32)

The slew fault was one INVx1 (``rebuffer1637``) driving ten INVx4 inputs, which the router's own
extraction had read under the limit. The fixes were to name the new nets apart from their cells
(``pclk_delayed_N``, ``store_clock_N`` on ``store_clock_buffer_N``) and to keep a fifth of each slew
limit in hand in the repair after global routing (``flow/global_route.tcl``). Both changed only the
stages from the clock tree on.

The other 19 checks passed on that layout, drc and lvs among them:

===========================  ==================
Figure (first run)           Value
===========================  ==================
Setup slack, SS              +106.6 ps
Hold slack, FF               +14.1 ps
Clock latency, SS            366 ps
Clock skew                   52.2 ps
Port skew                    41.3 ps
Clock slew at registers      26.6 ps
Router and drc markers       0 and 0
Signal wire                  645,621 um
Utilization                  53.8 %
===========================  ==================

Sign-off
--------

The run of record is the second one, on the fixed layout (``build/signoff/rwf/report.json``)::

    "verdict": "FAIL"
    SIGNOFF FAIL rwf (not signed off): 24 passed; failed: structure, crossings, ir, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, clocks, constraints, drc, lvs, routing, parasitics, equivalence with the synthesized netlist
and with the RTL, the gate-level simulation and power all passed. Its main figures went to
``runs/signoff.csv`` (``--record``).

=============================  ================  ================  ================
Figure                         SS                TT                FF
=============================  ================  ================  ================
func setup slack               +86.2 ps          +206.1 ps         +267.3 ps
func hold slack                +34.8 ps          +23.5 ps          +14.6 ps
shift setup slack              +4,619.3 ps                         +4,823.7 ps
shift hold slack               +34.8 ps                            +14.6 ps
=============================  ================  ================  ================

===========================  ==================
Figure                       Value
===========================  ==================
Clock latency, SS            373.4 ps
Clock skew, port skew        52.1 ps, 40.9 ps
Clock slew at registers      26.8 ps
Router and drc markers       0 and 0
Placed cells, cell area      54,543, 9,710 um2
Utilization                  53.9 %
Signal wire                  645,728 um
Power, workload              59.0 mW (macros 47.9, clock 2.6, leakage 1.1)
Static IR drop               5.73 % VDD, 3.50 % VSS
===========================  ==================

These items failed and stand in ``signoff/pending``:

==============================  ===============================================================
Item                            Figure and cause
==============================  ===============================================================
``ir:drop/VDD``                 5.73 % (40.1 mV) at the lane 2, bank 1 macro, against 3 %
``ir:drop/VSS``                 3.50 % (24.5 mV) at the same macro
``electrical:slew/*/SS``        11 pins of the scan_en tree at 0.355 ns against 0.32 ns
``structure:unread_input``      36 APB inputs that the synthesized netlist already leaves unread
``crossings:other/rst_n``       the shift-mode entry for the resets matches nothing
==============================  ===============================================================

The IR figures come from the feed points of ``[power]``: one a bump, each rail's bumps 43.2 um apart
on the M9 straps. The worst point lies on the east macro column, which draws from M5 straps over the
macros alone. The slew fault is the scan_en tree, which the flow's repairs leave alone because both
modes hold ``scan_en`` by case analysis; ``repair_design -case_ports`` after global routing would
reach it.

After the run
-------------

Two of the failing items were closed without a new layout, checked with ``--only structure`` and
``--only crossings`` on the same database (commit f759c0c):

- 35 of the 36 unread inputs are listed under ``[[allow]]`` with their reasons (byte address bits,
  ``apb_penable``, write data above bit 1, ``scan_mode``, ``dec_op_valid[0]``). ``apb_pwdata[1]``
  stays open: B0 needs that write data bit for the fill-error clear, and synthesis dropped its
  capture because A0 gives it no load.
- The shift-mode crossing entry for the resets was removed, and crossings then passes.

The RTL then went back from ``RB_DEPTH`` 25 to 24 (``runs/a0-rb-depth.rst``). ``make final`` on
that RTL gave 49,368 placed cells and the same routed timing as run a0-route-2 (+74.3 ps setup at
SS and +15.1 ps hold at FF, by the flow's own extraction). A whole sign-off run on it has not been
made yet.

Picture
-------

``a0-signoff-1.png`` shows the routed block without its supply wires (``make picture
PICTURE_DEF=build/rwf/final.def``, reduced to 8 colours).

Not checked
-----------

The scan chains were not flushed in simulation, and the equivalence job of ``make equivalence`` (then named after its tool) was not
run on the new netlist with its lockup latch. The idle power target needs a parked workload, which
sign-off does not run. Antennas have no rules in the kit; ``check_antennas`` found none.
