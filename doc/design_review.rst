Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below shows
a failing case. The plan was then fixed, and each row names the testbench
run or layout run that covers the fix. Runs of the testbench are named by
their plusargs (see ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Producer A (tag T7) drains after checkpoint K was taken. T7 is reused
       on the wrong path, then K is restored, and the map points a
       correct-path read at a free or reused entry. After two reuses the
       one-bit generation matches again.
     - high
     - Each checkpoint keeps a drained-since mask. On restore, map entries
       whose tag drained after the checkpoint point at the store.
     - ``test=checkpoints`` (restore behind a drain backlog of each target,
       and from every checkpoint number)
   * - DR-02
     - A flushed group never commits, so its checkpoint is never freed.
       After eight window traps the next SAVE waits forever.
     - high
     - A flush to K frees K and every younger checkpoint. A full flush frees
       all eight.
     - ``test=checkpoints``
   * - DR-03
     - A producer writes back in cycle 6 and the rename buffer is written at
       the end of cycle 7. A consumer in C3 in cycle 6 misses a bypass taken
       only from the writeback register and leaves with ready low after the
       issue side has seen the tag, so it waits forever.
     - high
     - Every stage from source location to the operand register compares
       with both ``wb_`` ports and both writeback registers. Writebacks up to
       the operand-register load are inside ``opd_*``.
     - ``test=bypass``
   * - DR-04
     - A checkpoint held until commit lives 7 to 10 cycles, so eight cannot
       sustain a burst of checkpoint groups, and ``dec_ready`` cannot tell in
       time whether the offered group needs one.
     - medium
     - The core releases a checkpoint on ``cmt_release`` as soon as no flush
       can name it. ``dec_ready`` is registered one group ahead, with a
       two-group skid buffer at C0.
     - ``test=workload`` (figure ``ops_per_cycle``)
   * - DR-05
     - Entry T7 is written to the store at edge W and freed at W+1. A reader
       that took T7 in C1 at W reads the rename buffer at W+2 and finds it
       free or reused.
     - medium
     - The live map is cleared at W, and the entry is freed only when no
       reader in C1 to C3 holds its tag.
     - ``test=drain`` and the assertion in ``rwf_rename_buffer``
   * - DR-06
     - Operations issued before a flush still write back, and their writes to
       freed entries set the sticky error when nothing is wrong.
     - high
     - The core drops the writebacks of flushed operations from the edge
       after the flush. A writeback at the flush edge to a freed entry is
       dropped without error. Tags are compared with their generation.
     - ``test=errors``
   * - DR-07
     - With rst_n low and the busy flags at 0, gated flops never see an edge
       and never reset.
     - high
     - The synchronized reset is ORed into every clock-gate enable. Each reset
       is held at least four cycles.
     - ``test=reset_clk``; ``make xcheck`` (four-state simulation of the
       netlist from X, no control output unknown after reset)
   * - DR-08
     - An APB read is in the bridge when rst_n asserts, the clk half loses the
       request, and ``apb_pready`` never rises.
     - high
     - The clk reset is synchronized into pclk. A transfer pending or arriving
       during the clk reset ends with ``apb_pslverr``. The bridge uses a
       four-phase handshake.
     - ``test=reset_clk``, ``test=reset_apb``
   * - DR-09
     - B0's fill-error bit needs a clk-domain flop, a write-one-to-clear and a
       read term. Without a reserved select, strobe and read term and a
       spare flop on an ungated leaf, B0 could not be made in metal.
     - high
     - Every APB-visible register lives in the clk domain, and the bit is
       reserved in ``STATUS``. Spare flops sit on ungated clk leaves.
     - ``test=errors`` checks that the reserved bit reads 0; the B0 change,
       its equivalence proof and its bench cases are open
   * - DR-10
     - Resetting every checkpoint flop costs an AND gate on each of 7,840
       flops and pushes the block to about 58,000 cells.
     - high
     - Only control state is reset. ``RB_DEPTH`` is set from the first placed
       count after repair.
     - ``runs/a0-rb-depth.rst`` (cell counts at synthesis and placement,
       ``RB_DEPTH`` 25)
   * - DR-11
     - About 480 sinks run free at idle, giving 13 to 17 % of full-load power
       against a 15 % limit.
     - medium
     - Input data registers sit behind leaf gates enabled by their port's
       valid. Only valid, ready and control flops and the spare flops run
       free.
     - ``make idle-power`` (``test=parked`` against ``test=workload``)
   * - DR-12
     - On a 28 um spare grid the store block pushes a column of clusters out,
       leaving channel points 20.8 um or more from any cluster.
     - medium
     - Grid no coarser than 24 um, with clusters on both sides of the macro
       block at a vertical pitch that keeps the channel within 20 um.
     - ``make spares`` (largest distance from any core point to a cluster)
