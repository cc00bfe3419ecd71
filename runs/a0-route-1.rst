Routing across the store
========================

These runs took the clock-tree database to a detailed route. The first global route was made on the
a0-cts-1 database (RTL 1b7a31d), the detailed routes on RTL fe2edaf (per-bank drain, ``RB_DEPTH``
24, 42,640 synthesized cells).

Cause
-----

With a quarter of every layer held back, as the platform sets it, global routing ended with an
overflow of 1,656 tracks on 1,623 gcell edges. The congestion report put almost all of them in a
column at x = 120 to 121 um, the west edge of the west macro column, in the east-west direction.
The macros block M1 to M4, so the wires from the rename buffer and drain to the operand strip in the
east could cross the store on M6 alone, while M6 was 38% used over the whole block.

Holding back less of M6 alone was judged at global route first (``set_global_routing_layer_adjustment``
on the clock-tree database, no repair):

===========================================  =========================
Adjustment (M2, M3, M4, M5, M6, M7)          Overflow after 30 rounds
===========================================  =========================
0.25 on every layer                          1,412 tracks, 1,401 edges
0.25, 0.25, 0.2, 0.2, 0.05, 0.15             22 tracks
0.15, 0.2, 0.1, 0.2, 0.05, 0.15              9 tracks
0.2, 0.25, 0.15, 0.2, 0.0, 0.15              4 tracks
===========================================  =========================

The last one reached detailed routing with one overflowing edge, but the router could not pack M6
over the macros. It stopped after six rounds with 1,072 violations, most of them M6 shorts::

    [WARNING DRT-9910] 1072 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1753 to 1382 in 16 passes). Cure:
    fewer wires over blocks (most over u_window_store.g_lane\[2\].g_bank\[0\].u_copy.macro)

Fix
---

``flow/macros.tcl`` now leaves a gap of 4.32 um (eight rows) between the macros of each column. The
stack had 18 um to spare, and the three gaps, kept free of cells by soft blockages, give the
east-west wires about 250 tracks each on M2, M4 and M6. ``flow/global_route.tcl`` holds back 0.1 of
M6 and 0.15 of M4 and M7. Global routing then ended with 3 tracks over on 3 edges, and detailed
routing closed in seven rounds.

That route left 14 markers, all of them spacing between the VDD and VSS straps on M8 and M9. The
straps are 1.6 um wide, and the technology LEF asks 1.0 um between such wires over a run of 1.8 um,
where the grid had 0.4. ``flow/pdn.tcl`` now spaces them 1.0 um apart, and the route came out with
no marker.

Results
-------

=========================  ==================  ==================  ==================
Figure                     stock adjustment    M6 at 0, no gaps    gaps, M6 at 0.1
=========================  ==================  ==================  ==================
RTL                        1b7a31d             fe2edaf             fe2edaf
Global route overflow      1,656 tracks        1 track             3 tracks
Detailed route markers     not run             1,072 (stopped)     14, then 0
Setup slack, func SS       not routed          not routed          +74.3 ps
Hold slack, func FF        not routed          not routed          +15.1 ps
=========================  ==================  ==================  ==================

Timing is from ``make route`` (``build/rwf/reports/route_timing.txt``), extracted with the
platform's rules, one corner a session.

Not checked
-----------

Sign-off was not run on these databases, since the RTL moved to ``RB_DEPTH`` 25 while they were
made. The record of that run is ``a0-signoff-1.rst``.
