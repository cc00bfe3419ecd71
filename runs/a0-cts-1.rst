Clock tree with the chains in placement order
=============================================

This run built the first clock tree on the a0-place-2 netlist (RTL 1b7a31d, 43,536 synthesized
cells). The store macros were taken off ``clk`` before the tree and hung on copies of the nearest
register leaf drivers after it, clock wires were priced as M5, and the tree was built with the
instantiated clock gates kept and a skew limit of 25 ps. Setup and hold were then repaired against
the re-read constraints at SS and FF, with a hold margin of 15 ps.

Cause
-----

The tree itself came out as planned (14,396 sinks, 1,464 buffers, latency 406 to 420 ps at SS), but
hold repair stopped at its buffer limit after 11,141 hold buffers, 8% of the cell area. Almost all of
the 10,288 failing ends were scan inputs. The chains were stitched by location after the first
global placement, so neighbours in a chain sat on different leaves and often behind different clock
gates, and the timer put registers up to 84.6 ps apart::

    [INFO RSZ-0046] Found 10288 endpoints with hold violations.
    [WARNING CTS-0928] By the timer the registers of clk lie 84.6 ps apart, over all ways and edges,
    derates included. That passes -max_skew.
    [INFO RSZ-0032] Inserted 11141 hold buffers.

The shift mode showed a second fault. Its in-phase clocks time the APB crossings for hold, and
``pclk``'s own tree (60 sinks, 80 ps) launched 330 ps ahead of ``clk``'s, so 26 ends missed hold by
up to 285 ps at SS. The flow had not seen them, because function cuts those checks.

Fix
---

After the tree, ``flow/scan_reorder.tcl`` stitches each chain again in the order of the tree (by
the path of drivers from the port to each flop's leaf, then by place). Each chain keeps its flops,
its lockup latch and its last flop, so the chains stay balanced and still end on no synchronizer's
first stage. The new order is written to ``build/rwf/scan_chains_cts.txt``.

``flow/tree_repair.tcl`` then delays ``pclk`` at its port by a chain of buffers until its mean
register arrival is within 10 ps of ``clk``'s at SS (12 to 13 buffers), and puts back the hold
checks of the crossings and of the reset inputs, which shift times, before repair.

Results
-------

==========================  ==================  ==================
Figure                      placement order     tree order
==========================  ==================  ==================
Ends failing hold (before)  10,288              935
Hold buffers added          11,141 (limit)      1,751
Hold WNS before repair      -57.8 ps            -52.9 ps
Shift hold at SS            -284.5 ps, 26 ends  +22.6 ps
Setup slack, func SS        +17.7 ps            +13.8 ps
==========================  ==================  ==================

Not checked
-----------

Routing, extraction and sign-off wait for the routed runs. Timing here is from placement estimates
(``make cts``, ``build/rwf/reports/cts_timing.txt``).
