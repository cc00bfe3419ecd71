Own checks on the placed and final A0 layouts
=============================================

These runs hold the A0 block to the targets that ``signoff`` does not measure: the scan chains,
the outputs after reset from X, the SLVT share, idle power and the spare cells. Each check is a make
target, and each copies the layout first (``build/checks/layout``), so that a flow run beside it
changes nothing under it. By default you get the latest database in ``build/rwf`` (final, routed,
global route, clock tree, then placed) and the chain list that belongs to it. Set ``LAYOUT_DB`` to
choose another.

=======================  ================================================================================
Target                   What it does
=======================  ================================================================================
``make scan-shift``      traces the 16 chains in the netlist, then shifts a random pattern through each
                         in the simulator, both clock pins from one 10 ns source
``make xcheck``          simulates the netlist and the RTL from X, both resets low for four pclk edges,
                         then parked, and samples the control outputs for 300 clk cycles
``make slvt``            counts the cells by flavor in the DEF and in the netlist
``make spares``          measures the spare area and the farthest core point from a cluster
``make idle-power``      runs the bench's ``workload`` and ``parked`` runs on the netlist, then the power
                         of each in OpenROAD at TT, standard cells only
``make checks``          all five; ``make checks-bad`` runs each on its bad input in ``tests/cases``
=======================  ================================================================================

Results
-------

The first two columns come from the ``RB_DEPTH`` 25 RTL: ``placed.odb`` 00a7ae35e78b with the chains
of ``scan_chains.txt`` (checked at commit 65dbe1c), and ``final.odb`` fc09bc58aa9e with those of
``scan_chains_cts.txt`` and no SPEF (checked at ddb6f9a and 2df85b7). The last column is the
``final.odb`` 9ea6e5362dfe of the ``RB_DEPTH`` 24 RTL, checked with ``make checks`` at 2331561.

===================================  ==================  ==================  ==================  ===============
Figure                               placed, depth 25    final, depth 25     final, depth 24     Limit
===================================  ==================  ==================  ==================  ===============
Scan chains, flops each              877 to 878          877 to 878          872                 within one flop
Chains shifting through, measured    16 of 16            16 of 16            16 of 16            all
Control outputs X or Z after reset   none                none                none                none
SLVT share of cells                  1.93 %              2.90 %              3.52 %              32 %
Spare area of cell area              1.76 %              1.67 %              1.55 %              1.5 % to 3 %
Farthest core point from a cluster   20.51 um            20.51 um            20.38 um            20 um
Idle standard-cell power             7.7 %, estimate     14.7 %              14.8 %              15 %
===================================  ==================  ==================  ==================  ===============

The reset check passes on the netlist and on the RTL alike. On the final database of depth 25,
``make scan-shift`` took 8 s, ``xcheck`` 9 s, ``slvt`` 10 s, ``spares`` 9 s and ``idle-power``
11 to 13 min, most of it in OpenROAD's ``report_power``. ``make checks`` took 11 min at depth 24.

At depth 25, chains 12 to 15 hold an odd number of flops and invert, since ``SDFHx1`` has only ``QN``. The check
takes the polarity from the netlist and then sees it in the simulation::

    scan-shift: chain 12: shifts through in 877 cycles, inverting (netlist 877 flops, inverting; list 877)
    scan-shift: all 16 chains shift correctly, 877 to 878 cycles, on build/checks/layout/netlist.v

Spare reach
-----------

The spare check fails by 0.51 um on both databases of depth 25::

    spares: 90 clusters, 1305 spare cells, 162.1 um2 of 9710.2 um2 of standard cells: 1.67% (limits 1.5% to 3%)
    spares: the farthest core point (135.01, 2.16) um lies 20.51 um from the middle of a cluster (limit 20 um)

The point is the south end of the store channel, on the edge of the core. The flow places the
cluster columns beside the store from the store's lower edge up, and its own reach check samples
the channel only between the store's lower and upper edges, so the 2.16 um of core below the store
is not covered. At depth 24 the worst point is the north end of the channel, (134.11, 130.68) um,
at 20.38 um, for the same reason. A first cluster row at the core edge on both sides of the store, or the flow's
reach check extended to the core edge, would close it. The miss is listed in ``signoff/pending``.

The distance is measured to the middle of each cluster, as the flow's own check measures it. The
cells of a cluster lie within 1.12 um of its middle.

Idle power
----------

Each run is windowed: full load is the longest stretch with ``dec_valid`` high in the workload run
(1,351 clk cycles), and idle is the longest stretch without an APB access in the parked run (1,998
clk cycles). The macros are left out of both figures. The SAIF files annotate every pin.

The table gives the databases of depth 25.

=====================  =============  =============  =============  =============
Standard cells (mW)    placed, full   placed, idle   final, full    final, idle
=====================  =============  =============  =============  =============
Sequential             3.850          0.653          3.812          0.635
Combinational          4.594          0.031          3.595          0.043
Clock network          0.500          0.008          2.176          0.732
Total                  8.944          0.693          9.582          1.410
=====================  =============  =============  =============  =============

At placement the clocks are ideal and the clk port drives 618 clock pins with no tree, so the
charging of the clock wiring has no driving cell and is not counted. That is why the placed figure
(7.7 %) is an estimate and too low. On the final database the parasitics are extracted from the
routed DEF with the platform's rules, the clocks are propagated, and the tree's free-running leaves
(the valid, ready and control flops and the spare flops) give half of the idle power. The final
figure passes with 0.3 points to spare (0.2 at depth 24, 1.383 of 9.347 mW), so a larger ungated
tree in a later route would break it. The spare share at depth 24 is also close to its lower limit.

Bad inputs
----------

=======================  =======================================================  ================================
Target                   Bad input                                                Failure seen
=======================  =======================================================  ================================
``scan-shift-bad``       ``tests/cases/scan_shift_bad``: a flop of chain 2 with   chain 2 broken, chains of 3 to 5
                         its scan enable tied low, and chain 7 two flops longer   flops not balanced
``xcheck-bad``           ``tests/cases/xcheck_bad``: a reset synchronizer whose   ``dec_ready``, ``opd_valid`` and
                         output never asserts, in place of the RTL's              ``sf_rdata_ready`` X after reset
``slvt-bad``             ``tests/cases/slvt_bad``: 5 SLVT cells of 12             41.67 % over 32 %
``spares-bad``           ``tests/cases/spares_bad``: two clusters, 57 % of the    share outside the limits, a
                         cell area                                                point 34.91 um from a cluster
``idle-power-bad``       ``tests/cases/idle_power_bad``: a counter that keeps     100.0 % of full load
                         running when parked, with the activity of both runs
=======================  =======================================================  ================================

``make checks-bad`` runs all five in 16 s, and each ends with "the check failed on the bad input,
as it must".

Not checked
-----------

The simulations have no delays, so the lockup latch and the pclk delay are checked for order only,
not for hold in shift. The reset check drives every input low while parked, so it does not cover
inputs that toggle during reset. The power figures use the typical corner and the bench's own
windows, and the final one uses OpenROAD's extraction, not sign-off's SPEF.
