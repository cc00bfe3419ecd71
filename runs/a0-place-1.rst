First placement of the A0 RTL
=============================

This run took the first complete RTL (``RB_DEPTH`` 32, the default) through synthesis, the
floorplan, scan swap, spares and chains, timing-driven global placement, ``repair_design``,
``repair_timing`` and detailed placement. Timing is read at SS (0.63 V, 100 C) with placement
parasitics, ideal clocks, 5% OCV (10% on the store macros) and 30 ps of setup uncertainty, from
``constraints/rwf_func.sdc``. You reproduce it with ``make place``.

Results
-------

==========================  ===========================================================
Figure                      Value
==========================  ===========================================================
Cells after synthesis       43,536 (14,312 registers), 9,511 um2 with the macros
Cells placed                50,451: 31,566 logic, 14,311 scan flops, 231 clock gates,
                            2,937 buffers, 1,406 spares (3,715 taps not counted)
Cell area placed            9,348 um2
Core, die                   169.5 x 130.1 um, 173.8 x 134.5 um
Worst setup slack           +55.9 ps (clk), TNS 0
SLVT share                  1.4% of cells
Global placement overflow   0.100
==========================  ===========================================================

Worst paths
-----------

Every clk path meets timing. The closest ones have one of three shapes, all set by the RTL:

- ``sf_wdata_ready`` into ``u_spill_fill.store_read_address``: 390 ps of port budget, then 17
  levels of logic, +55.9 ps. The ready input steers the spill read address in the same cycle.
- ``u_checkpoint.flush_id`` into ``u_rename_buffer.rb_error_tag`` and the map valid bits: the flush
  decode fans out to every rename-buffer entry and map entry, +66 ps.
- ``wb_tag`` into ``u_operand.data3``: the writeback bypass compare after a 400 ps port budget,
  +72 ps.

None of these paths has a long wire, so placement is not the cause. The first one is the one
to shorten in the RTL if the tree and routing take more than 55 ps.

Diagnosis and decisions
-----------------------

The placed count is within 1% of the planned 50,000, so ``RB_DEPTH`` stays at 32.

The placed design held cells of the platform's barred ``xp`` sizes (``INVxp33`` on the APB read
path among them), which synthesis had not used. Their number was not recorded. The stock floorplan step resizes before the flow sets its
dont-use list, so the floorplan hook now sets it first. The flow's own list also stopped barring
the rising-edge scan flops, so that repair can size them after the swap. Both changes went into
run a0-place-2.

Not checked
-----------

Hold, clock skew and port timing against the tree wait for clock tree synthesis. No routing was
run, so there is no DRC count.
