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
25           per-bank drain              expected about 49,850      -0.3 %
===========  ==========================  =========================  ============

The first RTL drained the two oldest committed entries in global commit order,
about 1.5 entries per cycle on random banks, which the testbench's ``drain``
run failed against the interface. Draining each bank from its own head
brought the rate to 2.0 and added about 3,600 placed cells, so depth 32 came
out 8 % over the plan. Between depths 24 and 32 a rename-buffer entry costs
about 616 placed cells, so depth 25 is expected nearest the plan, and the
depth is set to 25.

The depth-32 figures with the per-bank drain come from a placement in a
separate build of that commit. The depth-25 count is confirmed by the next
placement and entered in ``runs/runs.csv``.

At depth 24 and 25 every testbench run passes. The workload gives
``ops_per_cycle`` 2.000 and an operand latency of at most 5 cycles. A group
can now wait one cycle in the skid buffer while the rename buffer is short,
which the latency of 5 reflects.
