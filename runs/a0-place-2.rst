Placement with the dont-use list in the floorplan
=================================================

This run repeats a0-place-1 with the flow's dont-use list set before the floorplan's resizing,
and with the rising-edge scan flops free for repair. The netlist is the same (43,536 cells).

Results
-------

==========================  ==================  ==================
Figure                      a0-place-1          a0-place-2
==========================  ==================  ==================
Worst setup slack (clk)     +55.9 ps            +74.5 ps
Setup TNS                   0                   0
Cells placed                50,451              50,563
Buffers                     2,937               3,249
Cell area placed            9,348 um2           9,375 um2
SLVT share                  1.4%                0.2%
Barred xp cells             present             0
Global placement overflow   0.100               0.099
Hold slack, ideal clocks    not reported        +17.9 ps
==========================  ==================  ==================

Worst paths
-----------

The closest clk paths, by cause:

======================================================  ========  ==================================
Path                                                    Slack     Cause
======================================================  ========  ==================================
``u_rename.skid0`` to ``u_rename.result_location``      +74.5 ps  RTL: source location after the
                                                                  skid buffer
``u_checkpoint.flush_id`` to map and rename buffer      +75.9 ps  RTL: the flush decode fans out to
                                                                  every entry
``u_operand.stage2`` to ``u_operand.data3``             +78.8 ps  RTL: operand select
``u_rename_buffer.drain_point`` to ``u_drain``          +82.0 ps  RTL: drain read mux
======================================================  ========  ==================================

The spill/fill port path that led a0-place-1 has +96.4 ps here. It held no ``xp`` cell in either
run, so that gain comes from a different course of repair, not from the fix itself.

No path is limited by wire length or by a constraint, so the RTL engineers can take these four
as the long paths to watch.

Congestion
----------

``make congestion`` routes the placed design globally without repair. The usage is 31% over
M2 to M7. After ten rip-up rounds, 184 gcell edges on M6 exceed the adjusted capacity (25% held
back) by one track each, and all of them still have free tracks. They form a column at
x = 120 to 121 um, the west edge of the west macro column, where the wires from the rename buffer
and the drain cross the store eastward. Over the macros only M6 runs east-west, since the macros
block M1 to M4. This is a floorplan effect and needs no change now. If detailed routing finds
the column short, gaps between the stacked macros (the stack has 18 um to spare in height) would
add M2 and M4 tracks across the store.

Picture
-------

``a0-place-2.png`` shows the placed design (``make picture``, reduced to 8 colours for the
repository). The store sits as two columns east of the centre with the hatched channel between
them, a column of buffers along the channel, spare clusters beside both columns, and the operand
logic in the 20 um strip at the east edge.

Not checked
-----------

As in a0-place-1, hold with a built tree, skew and routing wait for the later stages. The same
flow run again on the same netlist, every stage redone, gave the same figures.
