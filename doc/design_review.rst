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
     - ``test=checkpoints``, including flushes to checkpoint 0 before its
       group is presented, after a reset and after a full flush
       (``runs/mutant-22.rst``)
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
       can name it. ``dec_ready`` is registered one group ahead and keeps one
       checkpoint free for the next group (see DR-14).
     - ``test=workload`` (figure ``ops_per_cycle``), ``test=stalls``
       (releases one and two cycles after presentation)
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
       reserved in ``STATUS``. Spare flops sit on ungated clk leaves. A0
       already holds the bit's flop and its clear path (see DR-13).
     - ``test=errors`` checks that the reserved bit reads 0; B0's
       ``test=fill_error``, and ``make b0-equivalence``, which proves B0's
       routed netlist equal to B0's RTL in two steps
       (``runs/b0-equivalence-1.rst``)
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

Later cases
-----------

A second set of cases was found later by reading the plan against the
requirements. The table keeps those that held. Three more did not hold for
the plan and now have directed tests: a full flush takes the window pointer
from ``cmt_window`` (``test=checkpoints``), a fill waits until the drain is
empty like a spill (``test=spill_fill``, a one-bank drain backlog), and the
clk side of the bridge refuses every request for 14 cycles after a short
reset (``test=reset_clk``, a sweep of four-cycle resets over the pclk phase).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The capture flop of ``apb_pwdata[1]`` has no load in A0, so layout
       removes it as dead logic. B0's write-one-to-clear of the fill-error
       bit then needs a new pclk flop, which a metal-only change cannot add.
     - high
     - A0 holds the fill-error flop with its clear path from
       ``apb_pwdata[1]`` and its read term, with no set source, so it reads
       0. B0 adds only the set. Two spare scan flops on pclk stand beside
       the bridge.
     - ``signoff`` structure (no unread ``apb_pwdata[1]``), ``test=errors``
       (the bit reads 0), ``make spares``
   * - DR-14
     - Two groups, each a SAVE and a reader of its destination, are offered
       back to back. The second is accepted while the first renames in two
       parts, and its reader's operands load 6 cycles after acceptance. A
       group accepted with every checkpoint live waits in the skid buffer
       until a release.
     - high
     - ``dec_ready`` is low in the cycle after a split group is accepted, and
       unless two entries and one checkpoint stay free once every accepted
       group has renamed. A group takes one checkpoint at most. C0 holds one
       group.
     - every run checks that each part loads by a + 5; ``test=stalls``
       (back-to-back split groups, eight live checkpoints, a nearly full
       rename buffer)
   * - DR-15
     - In capture both clock pins pulse together, and the paths between clk
       and pclk are timed in no mode. A clk flop feeding a pclk flop can race
       the later pclk arrival, and good parts fail their patterns.
     - medium
     - Capture pulses ``clk`` and ``pclk`` in separate tester cycles, as
       :doc:`integration` states for pattern generation.
     - ``make capture-report``: with one pulse on both, 36 clk-to-pclk
       endpoints miss hold by up to 37.3 ps at FF on the A0 layout at RTL
       freeze
   * - DR-16
     - The plan keeps 60 ps of setup slack at SS on the rename loop's
       group-compare path for the compare that B0 adds. On the A0 layout with
       the resized spares that path keeps 51.3 ps, so by the plan's own margin
       B0's match would not fit in one cycle.
     - medium
     - A trial of change 1 on the A0 routed database shows that B0 adds no
       gate to the loop: A0's loop already compares slot 1's sources with
       slot 0's destination and selects slot 0's tag for every group, so B0
       only moves one input of the gate that forms the split bit at C0. The
       margin moves to that capture path, which keeps 126 ps in A0 and 220 ps
       in B0. The plan's Margins section is derived again on this basis.
     - ``runs/b0-eco-trial-1.rst``; ``runs/b0-signoff-1.rst`` (``make
       b0-paths``: 217.7 ps on the capture path, the loop unchanged); B0's
       ``test=cross_window``; sign-off's ``equiv`` and ``rtl`` on
       ``rwf_b0``

1 GHz grade
-----------

The grade's plan was reviewed against its budgets in the same way, and each
RTL change of the grade was reviewed again by a reviewer who was given only
the requirements, the grade's plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-G1
     - The plan charged the operand outputs with the tree's 406 to 420 ps of
       insertion delay and took the inputs as the safe side. Port budgets
       count from the mean clock arrival, so insertion delay drops out. On
       A0's layout at 1.000 ns the outputs keep +108 to +317 ps, while
       ``sf_wdata_ready`` misses the spill read address by 101 ps, ``wb_tag``
       misses the operand registers by 87 ps, ``wb_valid`` by 57 ps and
       ``dec_valid`` by 12 ps. Clocking the operand registers early would
       have made the ``wb_tag`` path worse.
     - high
     - The budgets are restated from the mean arrival with the share of
       each interface (:doc:`plan`, section 1 GHz grade). The two cones set
       by the RTL are changed first, in the RTL, as patches in ``grade/``
       with rows of their own below, keeping 8 cycles per transfer and no
       new operand stage.
     - ``runs/g1-trial-1.rst`` (placed, post-tree and routed worst paths by
       interface); the twelve bench runs on the grade's RTL; sign-off's
       ``slack`` and ``sdc`` checks on ``rwf_1ghz``
   * - DR-G2
     - The plan put the tree's insertion delay first. Its early-to-late
       spread at the reference register is 60 ps at SS, less than either
       deficit, and the ungated tree is half of idle power: 207 buffers
       above the gates instead of 138 took idle power from 14.6 % to
       16.2 %. B0 stands at 14.7 %, the ratio does not fall with frequency,
       and an SLVT INVx1 leaks about ten times its LVT twin at TT, so about
       35 uW of added leakage is all that idle power allows.
     - high
     - The top of the tree is not a lever, and the grade keeps no more
       buffers above the gates than A0. The idle budget starts from 14.7 %,
       caps the SLVT swaps far below the 32 % share, and is measured after
       every Vt step.
     - ``make g1-checks`` (idle power and SLVT share) after each Vt step and
       at sign-off; ``make g1-tree-count`` (buffers above the gates)
   * - DR-G3
     - The grade's limits changed only the clk period. The SDC bounds the
       crossings and reset inputs by ``set_max_delay 1111`` as one clk
       period, so a grade SDC that changed only the clock would pass with
       its bounds 11 % past their own reason. The die area had only a
       ceiling, so a smaller outline than A0's would also pass.
     - medium
     - The grade's locked limits set ``max_delay_ns = 1.000`` and give
       ``die_area_um2`` a floor of 22,750 um2 beside its ceiling of
       22,754 um2. The SDC takes its bounds from the clk period.
     - sign-off's ``sdc`` check and goals on ``rwf_1ghz``; its ``frozen``
       check of A0's outline and pins
   * - DR-G4
     - ``grade/01-spill-read-select.patch``. Cases worked against B0's
       spill engine: beats refused at the first, a middle and the last
       beat, ``sf_wdata_ready`` toggling every cycle, back-to-back spill and
       fill commands, a clk reset in mid-spill and the first cycle after
       it, a stale registered ready at the start of a command, and the store
       address while the read enable is low (the lane-0 copies share it).
       No functional fault was shown. ``grade/README.rst`` listed the
       beat register, ``sf_wdata_valid`` and the beat counters as the only
       loads of the port, leaving out the state register and ``sf_done``
       (as in B0) and the new flop that holds the registered ready.
     - low
     - The README lists every load of the port.
     - ``make g1-proof`` (every output of the module equal to B0's in every
       cycle, k-induction of 30 cycles); ``make g1-proof-bad``; the twelve
       bench runs on the grade's RTL; the review also ran both top modules
       in lockstep under the bench (13 tests, seeds 1 to 10) with no output
       differing
   * - DR-G5
     - ``grade/02-writeback-bypass.patch``. Cases worked against B0's
       operand network: both pipes delivering the same tag, a writeback in
       the cycle in which the source becomes ready, flushes and resets while
       a lane waits, unknown values from an unwritten macro, and the two
       conditions that the change relies on (a waiting lane has every held
       source deselected, and a lane not ready after C3 holds zero in
       ``data3``), including their state after reset. No fault was shown,
       and both conditions hold in every cycle from the first load of stage
       2, which happens during reset.
     - none
     - None needed.
     - ``make g1-proof`` (every output equal to B0's in every cycle, both
       conditions proved inductive, ``test_enable`` low); the twelve bench
       runs on the grade's RTL; the review's lockstep runs as for DR-G4.
       Not covered: scan mode and a start without reset.

Power recovery of the grade
---------------------------

The plan for the grade's power recovery was reviewed against its budgets before any recovery
work, and each RTL change was reviewed again by a reviewer who was given only the requirements,
the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-P1
     - A cut of 1.3 mW that shows in the idle check's full load leaves
       idle power to fall from 1.50 to about 1.38 mW. Every layout means
       but smaller clock pins acts on logic that is gated off when parked,
       so 0.6 mW taken there alone gives 15.2 %. The tree above the gates
       had no means, and moving a gate toward its sinks lengthens its
       free-running net.
     - high
     - The tree above the gates is a means, a high gate over free-running
       flops is an RTL means, a gate moves toward its sinks only where its
       free-running net does not grow, and the idle share is measured
       after every step against a budget derived from the idle check's
       own full load.
     - ``make g1-checks`` (idle power) after each step in the recovery's
       run records; the release run. The idle check itself was found to
       count no wire (``runs/g1-power-1.rst``); the budget is derived
       from the corrected check.
   * - DR-P2
     - The goal rests on sign-off's 12.5 mW, the breakdown and the share
       on the idle check's 10.47 mW. The 2.0 mW between them is 1.6 times
       the cut, and if it lies outside the listed means, unchanged idle
       power gives 16.3 %.
     - high
     - Both measures run on the same netlist, parasitics, activity and
       corner, the difference is explained first, and the breakdown is
       given in sign-off's terms.
     - ``runs/g1-power-1.rst`` (``make power-compare``,
       ``make power-breakdown``): the idle check's timer read no wires
       (+3.41 mW) and its window is busier than the whole run (-1.48 mW)
   * - DR-P3
     - The grade keeps +4.9 ps at SS. Downsizing every path with slack
       can bring one to 0 ps, after which 5 ps of added clock latency on
       one side fails it, and reworking the tree below the gates can move
       a delay that borrows time for a port cone.
     - medium
     - Downsizing only on paths whose extracted slack at SS stays above a
       guard of 5 ps, with setup at SS and hold at FF checked after each
       step; a borrowing delay keeps its latency.
     - ``make g1-groups`` after each layout step; sign-off's ``slack``.
       The recovery sizes path by path above a margin of 10 ps on exact
       extraction, with the port budgets read on the routed tree, so
       that the router's slack matches the routed reports within 0.2 ps
       (``runs/g1-power-3.rst``); the released grade keeps +7.7 ps in the
       routed report
   * - DR-P4
     - Layout savings taken after the last timing repair would be measured
       on a database that the RTL changes then replace.
     - medium
     - Measure first, then the RTL changes, then one layout pass on the
       final netlist.
     - The run records in that order (``runs/g1-power-1.rst`` and after)
   * - DR-P5
     - A select held at its last value in a lane-idle cycle still passes
       every writeback through the bypass, and combinational power parked
       is 0.04 mW, so it saves nothing in idle and raises the share.
     - low
     - Where a lane carries nothing, the select is forced to a quiet input
       (zero), and each saving is counted from the lane-idle fractions.
     - ``make g1-proof`` (``quiet``); the per-cone power before and after
       in the recovery's run record
   * - DR-P6
     - ``grade/03-beat-and-hold-gates.patch``. Cases worked against the
       grade's modules of release 1.1: fills and spills with the data
       cache refusing and taking beats, back-to-back commands, clk resets
       in mid-transfer, and APB reads and writes during each reset. No
       output differed. The new APB read-hold gate was enabled by
       ``access`` alone, while every other gate of the block is open
       during reset, and the beat gate's comment said so of every gate.
       No output changed, because the held word has no reset and loads
       only on an access.
     - low
     - The read-hold gate's enable is ``access || reset``.
     - ``make g1-proof`` (``spill``, ``beat`` and ``apb``: every output
       equal in every cycle, the beat gate's condition proved inductive);
       ``make g1-proof-bad``; the twelve bench runs on the grade's RTL; the
       review's lockstep runs of both top modules under the bench (13
       tests, seeds 1 to 3) with no output differing and no control
       output, gate enable or gated clock unknown after reset. Not
       covered: timing at SS, scan shift, the gate-level netlist.
   * - DR-P7
     - ``grade/04-quiet-operand-selects.patch``. Cases worked: writebacks
       arriving with no group in a stage, flushes and resets while lanes
       wait, both pipes delivering the same tag (pipe 0 still wins), and
       flushes in C2 to C4. The forcing terms are the same expressions as
       the C3 and C4 gate enables and feed only the flops behind those
       gates, so no output can change with ``scan_en`` low. With
       ``scan_en`` high the stage registers load zero in place of held
       values, which the scan chains shift over.
     - none
     - None needed.
     - ``make g1-proof`` (``quiet``, ``test_enable`` low); ``make
       g1-proof-bad``; the twelve bench runs; the review's lockstep runs as
       for DR-P6. Not covered: the added AND on the ``wb_valid`` bypass at
       SS, which the layout's timing and ``make g1-groups`` cover.
