B0 change 3: ready outputs ahead of the clk reset
=================================================

A0 clears ``dec_ready``, ``sf_cmd_ready`` and ``sf_rdata_ready`` with the rest of the clk control
state, from the output of the two-flop reset synchronizer. Each ready is therefore still high in
the cycle that ends at the first edge of the internal reset, so a group, a spill or fill command
or a fill beat offered there is taken and dropped by the reset that acts at the same edge. The
requirements allow no port to accept a transfer while the logic behind it is in reset.

B0 now delays the clk control reset by one flop after the synchronizer and clears the three
ready flops from the synchronizer's output as well (``eco/03-reset-ready.patch``). The readies
fall at the edge before the internal reset acts, and rise again at the same edge as before
against its end. The internal clk reset starts three edges after ``rst_n`` is sampled low in B0,
two in A0. The bridge crosses the delayed reset into pclk, as it crossed A0's, so its timing
against the control state is unchanged. A0 stays as taped out, and the interface states its
defect (Resets).

This record is of the build in this session's build folder, at the flow of commit e67415c with
the documents of the commits after it. The release run is ``runs/release-1.3.rst``.

The change on the routed database
---------------------------------

``make b0-reset-ready`` (``flow/eco_reset_ready.tcl``) runs on B0's database after change 2::

    ECO reset_ready: spare_62_gate_5 (INVx2_ASAP7_75t_L) at (100.93, 122.17) um drives eco_ready_reset
    ECO reset_ready: u_apb.acknowledge$_DFFE_PP_ SI moves from net7847 back to _12492_
    ECO reset_ready: spare_62_flop_0 (SDFHx1_ASAP7_75t_L) at (101.49, 121.64) um delays the clk reset onto scan_chain_15_863, 1 tree pins moved
    ECO reset_ready: spare_53_gate_11 (AND2x2_ASAP7_75t_L) at (85.48, 106.25) um drives eco_dec_ready_a1
    ECO reset_ready: spare_52_gate_11 (AND2x2_ASAP7_75t_L) at (70.25, 106.25) um drives eco_dec_ready_a2
    ECO reset_ready: spare_21_gate_11 (AND2x2_ASAP7_75t_L) at (85.48, 41.98) um drives eco_sf_cmd_ready_next
    ECO reset_ready: spare_20_gate_11 (AND2x2_ASAP7_75t_L) at (70.25, 41.98) um drives eco_sf_rdata_ready_next
    ECO: 17 nets to route again: ...
    ECO: 0 routing violations

The spare flop nearest the synchronizer (6 um away) takes the reset tree, whose one root pin
moves from the synchronizer's QN to the flop's QN. The synchronizer's flop has only QN, so the
spare inverter gives the flop the reset in its own polarity and the tree keeps its own. On
``dec_ready`` the AND2 gates sit on the two OR inputs of its OA211, which had 130.7 ps and
211.6 ps of setup slack at SS on the router's extraction; its inputs B and C carry the critical
paths (41.4 ps and 18.4 ps) and are not touched. The other two readies take their AND2 at D,
with 266 ps and 228 ps of slack before the change. No cell was added, moved, resized or removed.

The first version of the script moved the tree's root alone. A0's chain 15 passes from the
synchronizer to ``u_apb.acknowledge`` through three of the tree's buffers, so that scan input
moved with the tree, and ``make b0-checks`` found chain 15 closed into a loop::

    scan-shift: FAIL chain 15: traced 337559 flops back from scan_out[15], then the chain does not end
    scan-shift: FAIL 869 scan flops are on no chain, spare_56_flop_0 first

Sign-off passed that layout, since it does not trace chains. The script now walks the moved tree
and takes each scan input on it back to the synchronizer, as in A0. In shift at FF the moved scan
input keeps 36.4 ps of hold on the router's extraction, and every chain shifts through.

Proofs and tests
----------------

``make b0-equivalence`` proves B0's routed netlist equal to B0's synthesized netlist (42,232
cells) and that netlist equal to B0's RTL; both steps were proved (exit 0). The first attempt
found a difference with almost no register paired (``tools/log_excerpts.rst``), because the netlist export
bridged every spare flop out of its chain, the used one too, which left the reset tree on a scan
net. ``flow/export_netlist.tcl`` now keeps a spare flop whose D a change moved off its tie net.

``make b0-ready-test`` runs ``test=reset_ready`` on B0's RTL and passes::

    reached: 1 groups, 1 commands and 6 fill beats offered at the first edge at which a clk reset acts

It fails on B0's RTL before change 3, run at that RTL's reset timing (``+reset_edges=2``), on the
check that the patch adds::

    BENCH ERROR edge 3: ready high at an edge at which the clk reset acts: dec_ready x sf_cmd_ready 1 sf_rdata_ready x
    BENCH ERROR edge 176: ready high at an edge at which the clk reset acts: dec_ready 1 sf_cmd_ready 1 sf_rdata_ready 0

The same phase runs inside ``test=reset_clk``, which sign-off's bench runs. The patch also
corrected two fixed timings of ``reset_across_status_write`` in that run, which had assumed a
reset of two edges.

Sign-off
--------

``signoff run signoff/rwf_b0.toml -j 8 --record`` on the layout above::

    SIGNOFF PASS rwf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 cells added, removed, resized or moved against A0's final DEF and 31 nets
rerouted (14 before). ``crossings`` passed with the clk reset's crossing listed from
``spare_62_flop_0``; the shared entry had named ``u_clk_reset_sync.reset``, which no longer
crosses in B0 (its first run failed on that name).

==========================  ================  ================
Figure                      release 1.0.1     change 3
==========================  ================  ================
setup slack at SS, func     +13.1 ps          +12.2 ps
hold slack at FF, func      +13.8 ps          +14.4 ps
power at the workload, TT   19.00 mW          19.00 mW
static IR drop              1.27 %, 1.06 %    1.27 %, 1.06 %
nets rerouted from A0       14                31
spare cells left            1,553 (2.07 %)    1,547 (2.06 %)
idle standard-cell power    13.2 %            13.2 %
==========================  ================  ================

The own checks (``make b0-checks``)::

    scan-shift: all 16 chains shift correctly, 869 to 870 cycles, on build/b0/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset
    slvt: build/b0/checks/layout/layout.def: SLVT share 0.37% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1547 spare cells, 198.6 um2 of 9623.3 um2 of standard cells: 2.06% (limits 1.8% to 2.2%)
    idle-power: idle standard-cell power is 13.2% of full load (limit 15%)

``make layer-xor`` found B0's 14 frozen layers and its empty cells equal to A0's (41 s).

Not checked here
----------------

The worst paths, views and the release run come from ``runs/release-1.3.rst``. The 36.4 ps and
the slacks before the change are the router's figures, not sign-off's.

.. image:: b0-reset-ready-1.png
   :width: 380
   :alt: B0 after change 3, routed
