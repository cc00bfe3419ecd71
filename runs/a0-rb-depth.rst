Rename-buffer depth from the placed cell count
==============================================

The planned size is 50,000 cells as placed, and ``RB_DEPTH`` (24 to 40) is the
setting that moves it. The counts below are cells after placement with
repair and spares, taps and macros not counted, from ``make place``.

===========  ==========================  =========================  ============
RB_DEPTH     RTL                         Cells synthesized, placed  Against plan
===========  ==========================  =========================  ============
32           first RTL (c7ab011)         43,536, 50,563             +1.1 %
32           per-bank drain (2eefd45)    46,437, 54,160             +8.3 %
24           per-bank drain (fe2edaf)    42,640, 49,232             -1.5 %
25           per-bank drain (84c98ba)    43,718, 50,920             +1.8 %
24           per-bank drain, routed      42,640, 49,368             -1.3 %
             flow (a0-route-2)
===========  ==========================  =========================  ============

The first RTL drained the two oldest committed entries in global commit order,
about 1.5 entries per cycle on random banks, which the testbench's ``drain``
run failed against the interface. Draining each bank from its own head
brought the rate to 2.0 and added about 3,600 placed cells, so depth 32 came
out 8 % over the plan. Between depths 24 and 32 a rename-buffer entry costs
about 616 placed cells, so depth 25 was expected nearest the plan and the
depth was first set to 25. Placed, depth 25 came to 50,920 cells, 1,552 more
than depth 24 with the same flow, which is more than the average step and
within the run-to-run spread of synthesis and repair. By the measured counts
depth 24 (49,368, 632 under the plan) comes nearer than depth 25 (920 over),
so the depth is set back to 24.

The depth-32 figures with the per-bank drain come from a placement in a
separate build of that commit.

At depth 24 and 25 every testbench run passes. The workload gives
``ops_per_cycle`` 2.000 and an operand latency of at most 5 cycles. A group
can now wait one cycle in the skid buffer while the rename buffer is short,
which the latency of 5 reflects.
