1 GHz grade: trial of B0's function at 1.000 ns before any fix
==============================================================

B0's sources, without the grade's RTL changes, were synthesized with the function SDC at
``RWF_CLK_PERIOD=1000`` and laid out with the grade's settings in A0's core and with A0's pins:
``make g1-final G1_BUILD=build/g1-trial G1_PATCHES= THREADS=8`` at commit 3d45484 (the
placement and tree stages first ran at c25e6e0, with the pins taken from A0's final DEF, and gave
the same placed and post-tree figures). Scan flops, clock gates, the 5 % OCV derate and the
uncertainty of 8 ps hold and 30 ps setup were in from the start. ``make groups`` then reported the
worst setup path of each interface at SS in function mode: the placed design with ideal clocks,
the tree on estimated wires, and the routed design extracted.

Synthesis gave 43,573 cells (B0 at 1.111 ns: 42,078). The floorplan held 48.3 % of A0's core,
and 50,759 cells were placed, 3.1 % of them SLVT.

Worst path by group
-------------------

Slack in ps at SS. A path's levels are the cells that it passes through.

=============================  ================  ================  ================
Group                          placed            after the tree    routed
=============================  ================  ================  ================
rename loop                    +107.8 (23)       +77.1 (14)        +79.0 (22)
group compare                  +127.4 (13)       +77.1 (14)        +79.3 (14)
``dec_valid``                  +96.2 (9)         +43.5 (10)        +55.0 (10)
other ``dec_*`` inputs         +79.2 (10)        +29.4 (11)        +24.8 (10)
``cmt_*``                      +79.3 (8)         +9.0 (9)          +1.7 (9)
``wb_tag``                     +87.6 (14)        +34.2 (11)        +14.2 (13)
``wb_valid``                   +136.6 (8)        +71.2 (10)        +18.3 (9)
``wb_data``                    +166.6 (7)        +62.8 (7)         +11.7 (12)
``sf_wdata_ready``             +117.3 (16)       +39.4 (11)        +2.5 (14)
other ``sf_*`` inputs          +210.1 (6)        +138.9 (7)        +53.7 (11)
``apb_*`` inputs               +2,351.4 (9)      +2,302.2 (9)      +2,276.6 (10)
``dec_ready``                  +214.0 (2)        +181.0 (2)        +148.5 (2)
``opd_data``                   +256.7 (2)        +168.0 (3)        +140.3 (3)
other ``opd_*`` outputs        +190.1 (2)        +151.9 (2)        +140.3 (3)
``sf_*`` outputs               +283.0 (2)        +203.5 (2)        +151.6 (2)
``apb_*`` outputs              +2,782.1 (2)      +2,762.4 (2)      +2,773.8 (2)
=============================  ================  ================  ================

At placement the worst path from ``sf_wdata_ready`` ended at the spill read address
(``u_spill_fill.store_read_address[3]``) through 16 levels, and the worst from ``wb_tag`` at an
operand register (``u_operand.data3[25]``) through 14 levels, the writeback bypass compare. After
the tree the flow's repair had sized both cones, and their worst ends moved to ``beat_data`` and
``opd_data``.

Clock arrival at the port registers, with the 5 % derate (capture early, launch late):

=================================  ====================  ====================
Registers                          after the tree        routed
=================================  ====================  ====================
906 capturing from clk inputs      184.4 to 354.3 ps     179.0 to 357.4 ps
                                   (mean 339.0 ps)       (mean 340.8 ps)
447 launching clk outputs          476.9 to 557.2 ps     473.1 to 571.4 ps
                                   (mean 506.7 ps)       (mean 515.0 ps)
=================================  ====================  ====================

The stage summaries (``reports/place_timing.txt``, ``cts_timing.txt`` and ``route_timing.txt``)
read a worst setup slack of +59.2 ps placed with ideal clocks, +9.0 ps after the tree and +1.7 ps
routed at SS, and a worst hold slack of +14.9 ps routed at FF, with no failing endpoint.

Reading
-------

The deficits that A0's layout shows at the shorter period (``sf_wdata_ready`` -101 ps,
``wb_tag`` -87 ps, ``wb_valid`` -57 ps, ``dec_valid`` -12 ps, rename loop -75 ps, each A0 path
less 111 ps) do not appear on a layout made for 1.000 ns, because the placement repair sizes the
cones for the shorter period from the start. The margin is thin, though: the commit inputs and
``sf_wdata_ready`` keep 1.7 and 2.5 ps routed, and the 17-level spill address cone and the
writeback bypass compare stay in the RTL. The grade's RTL changes (``grade/``) take both cones
out before the Vt and sizing steps, as the plan orders. Each interface's budget at 1.000 ns is
derived from these figures in the specification's section on the grade.

Not run on this trial: sign-off, the own checks (idle power, SLVT, spares) and the hand-off views.
