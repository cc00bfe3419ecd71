Tridymite-RWF specification
===========================

Tridymite-RWF is the integer register-window file of a windowed-ISA server
core. It renames two decoded operations per cycle, keeps their results in a
rename buffer until commit, holds the committed windowed registers in eight
SRAM macros and the globals in flip-flops, and delivers four 64-bit operands
per cycle to the issue side. There is one instance per core and 32 cores per
die. The block is the level ``rwf`` (top module ``rwf``), built flat in ASAP7
and closed at 900 MHz at the SS corner. It carries spare cells so that its B0
stepping can be made by metal-only changes.

The ports, registers and the behaviour seen at them are specified in
:doc:`interface`. This page gives the structure that produces that behaviour,
the clocking, the floorplan and the sizes and margins that the
implementation is held to.

Targets
-------

=============================================  ===============================
Target                                         Value
=============================================  ===============================
core clock ``clk``                             1.111 ns (900 MHz) at SS, 0.63 V, 100 C
clock uncertainty                              30 ps setup, 8 ps hold
APB clock ``pclk``                             5.0 ns (200 MHz), asynchronous
scan shift                                     10 ns (100 MHz), 16 balanced chains
throughput                                     2 operations and 4 operands per cycle while
                                               the rename buffer has a free entry
operand latency                                at most 5 cycles after an operation enters
starting utilization                           48 %
SLVT cells                                     at most 32 % of cells
idle standard-cell power                       at most 15 % of full load (core parked,
                                               clock running)
static IR drop                                 at most 3 % per rail, each macro at 1.0 mW
spare gates and scan flops                     about 2 % of cell area, a cluster within
                                               20 um of any point
signal layers                                  M1 to M7; M8 and M9 carry the core's grid
=============================================  ===============================

Pipeline
--------

An operation enters at the edge at which ``dec_valid`` and ``dec_ready`` are
both high (cycle 0). Its operands leave on ``opd_*`` at most five cycles
later.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
C0     The decode pair is captured at the west edge into a two-group skid buffer.
       Names are checked for the split cases.
C1     Rename loop: window-pointer update, name translation, map read, group
       compare, map write. Tags chosen in the cycle before are attached, and a
       checkpoint is captured when the group needs one.
C2     Each source is located (store, global, rename buffer, zero or waiting),
       and the store read addresses are registered at the macros.
C3     The macros, the rename buffer and the globals are read, and both
       writeback pipes are bypassed.
C4     The operand registers at the east edge are loaded and drive ``opd_*``.
=====  ===========================================================================

Rename loop
~~~~~~~~~~~

The pointer update, the translation of the four sources and two
destinations, the map read, the group compare and the map write form a
single-cycle loop, since the next group's translation needs this group's
window pointer and map. It must close in every cycle so that back-to-back
SAVE and RESTORE groups rename without bubbles. Tag allocation is kept off
the loop: the tags for the next group are taken from the free list one cycle
ahead. As in *Two-Stage, Pipelined Register Renaming*, section III
(Pipelined Renaming), the dependence check uses the architectural names, so
it runs in parallel with the map read.

A group holds at most one SAVE or RESTORE. The pointer after the group is
known from the two decode bits, and each slot is translated in both the old
and the new window in parallel, so the move costs one mux level.

Only the youngest writer of a register updates the map. Slot 1's sources are
compared with slot 0's destination by name. When slot 0 is a SAVE or RESTORE
and slot 1 reads its destination, the group is split at C0 and slot 1 renames
in the next cycle. In B0 this cross-window match is added to the group
compare, which costs about 20 gates on the loop. A0 keeps setup slack on the
compare path for it, as derived under Margins.

``dec_ready`` comes straight from a flop. It is computed one group ahead
from the free-entry and free-checkpoint counts, and the skid buffer holds a
group that was accepted when resources ran out. Only a group that needs a
checkpoint while none is free waits.

Rename buffer
~~~~~~~~~~~~~

The rename buffer holds ``RB_DEPTH`` entries (32 planned, 24 to 40 allowed).
Each holds 64 bits of data, its destination register and one of the states
free, allocated, written and committed. Tags carry a generation bit, so a
stale tag is told from a reused entry. A writeback is written one cycle after
it arrives on ``wb_``. A writeback to a free or already-written entry, or
with a stale generation, sets a sticky error and its data is dropped, which
is the writeback state check of *Coverage of a Microarchitecture-level Fault
Check Regimen in a Superscalar Processor*, section 2.

Commit marks up to two of the oldest entries per cycle.

Drain and handover
~~~~~~~~~~~~~~~~~~

The drain writes committed entries to the window store, at most one per bank
per cycle and in commit order within a bank, so two per cycle are sustained
while both banks hold committed entries. Globals drain to their own flops.

The handover is fixed against the edge W at which the macro write takes
effect. The live map entry that still points at the entry is cleared at W,
so a reader renamed after W reads the store at W+1 or later. A reader that
took the tag before W reads the rename buffer in C3, so the entry is freed
only when no reader in C1 to C3 holds its tag. An assertion in the rename
buffer checks this.

Checkpoints and flush
~~~~~~~~~~~~~~~~~~~~~

Eight checkpoints, one per window level, each hold a copy of the map, the
window pointer, the set of tags allocated after it and the set of tags
drained after it. They are allocated in order, and a group that needs a
ninth waits. The core releases a checkpoint as soon as no flush can name it,
which is earlier than commit.

A flush restores the named checkpoint in one cycle. Map entries whose tag
drained after the checkpoint point at the store, every tag allocated after it
is freed, the checkpoint and every younger one are freed, and younger
operations in C0 to C4 are killed. A full flush squashes every uncommitted
entry and frees all eight checkpoints. The committed entries then drain, the
map points at the store, and ``dec_ready`` stays low until then.

Window store
~~~~~~~~~~~~

The 128 windowed registers map to a bank by their lowest bit. Each bank has
four copies of a 64 x 64 one-read, one-write macro (``fakeregfile_64x64``
behind the wrapper ``rwf_sram_64x64``), one copy per operand lane, written
together. The store is written by the drain and by fills, and read by the
lanes and by spills.

Operand network
~~~~~~~~~~~~~~~

Each of the four lanes selects the store, the globals, the rename buffer, zero,
or either writeback pipe. A writeback is written into the rename buffer one
cycle after it arrives, so every stage from the source-location decision to
the operand register compares the waiting tag, generation included, with both
``wb_`` ports and both writeback registers. Every writeback that arrives up to
the edge at which the operand register loads is inside ``opd_*``. A source
whose producer writes back later leaves with ``opd_ready`` low and its tag.

Spill and fill
~~~~~~~~~~~~~~

On a window trap the core flushes and sends a spill or fill command. The
engine waits for the drain to empty, then moves the 16 registers of the window
as eight 128-bit beats, two registers per cycle, one per bank. While it owns
the store, ``dec_ready`` is low. The poison flag of a fill beat is not read in
A0. In B0 it sets a sticky fill-error bit.

APB and registers
~~~~~~~~~~~~~~~~~

Every APB-visible register lives in the clk domain behind a four-phase
bridge. The fill-error bit of B0 is reserved in the same status register as
the rename-buffer error bit, so its register select, write strobe and
read-data term already exist in A0.

Clocks, resets and modes
------------------------

=====  ========================  ================  ======================
Clock  func                      shift             uncertainty (hold, setup)
=====  ========================  ================  ======================
clk    1.111 ns                  10 ns             8 ps, 30 ps
pclk   5.0 ns, asynchronous      10 ns, in phase   8 ps, 30 ps
=====  ========================  ================  ======================

In ``shift`` (``scan_mode`` and ``scan_en`` high) both clock pins are driven
by the tester from one source, so a chain may pass from one domain to the
other through a lockup latch. Capture is timed by ``func``.

Each reset enters through a two-flop synchronizer in its own domain and must
be held for at least four cycles of its clock. Control state resets
synchronously from the synchronizer output, because the kit's scan flops have
no asynchronous reset. Datapath state (checkpoint copies, rename-buffer data,
map tags, globals) is not reset. The synchronized reset is ORed into every
clock-gate enable, so gated flops see edges during reset. The clk reset is
also synchronized into pclk for the APB bridge.

Clock gating
~~~~~~~~~~~~

Only valid, ready and control flops and the spare flops run free. The data
bits of each input register sit behind a leaf gate enabled by that port's own
valid. Large arrays (rename-buffer data, checkpoints, map, globals and operand
stages) get per-entry or per-stage gates, and each unit's tree gets a gate
high up, enabled from a registered busy flag one cycle ahead.

Floorplan
---------

The outline is a rectangle with an aspect ratio of 1.3, wide side east-west,
sized for 48 % starting utilization of standard cells and macros over the
core.

- West: decode and commit ports, input registers, rename and checkpoints.
- Centre: rename-buffer array, drain and globals.
- East: the window store as two columns of four macros, one column per bank,
  with the pins of both columns facing a shared channel that carries the
  store selects of the four lanes and the two write buses. The operand lanes,
  writeback registers and operand output registers lie along the east edge.
- South: spill and fill engine and ports, next to the store.
- North: APB bridge and registers, clock and reset entry, scan ports.

The macros obstruct M1 to M4, so the read data of the column farther from
the channel crosses the other column on M5 to M7. The channel gets soft
blockages, and the spill and fill and operand logic are kept out of its
mouths.

Sizes
~~~~~

Each macro is 8.36 um x 28.0 um (234.1 um2), so the eight take 1,873 um2. At
the planned 50,000 cells and an average standard cell of about 0.164 um2, the
cells take about 8,190 um2. The core then needs (8,190 + 1,873) / 0.48 =
20,960 um2, which at 1.3:1 is about 165 um x 127 um. The flow computes the
outline from the synthesized cell area in the same way.

Power grid
~~~~~~~~~~

The block's rails run on M1 and its straps up to M7. The core's grid passes
over the block on M8 and M9, so the block's grid reaches M9 at the core's
pitch and its supply pins are on M9. Each macro counts as 1.0 mW in power and
IR-drop analysis, and the static drop must stay within 3 % per rail. Because
the core's grid adds its own drop above the block's pins, the 3 % is shared
between the levels.

Scan and spares
~~~~~~~~~~~~~~~

Every flop is a scan flop. The flops are stitched into 16 chains, balanced to
within one flop, by location after a first global placement. A chain passes
between clk and pclk through a lockup latch, and no chain ends on a
synchronizer's first stage.

Spare gates and spare scan flops take about 2 % of the cell area, in clusters
on a grid no coarser than 24 um. On a square grid of pitch p the farthest
point lies p / sqrt(2) from a cluster, 17.0 um at 24 um. The store block (two
8.36 um columns and the channel) keeps clusters out, so clusters stand on both
of its sides. A point in the middle of the channel lies about 15.5 um east or
west of the nearest cluster column, so the vertical pitch v of those clusters
must satisfy sqrt(15.5^2 + (v/2)^2) <= 20 um, that is v <= 25 um. Each cluster
has one or two spare flops on an ungated clk leaf, so a B0 sticky bit never
misses a clear, and they are in the scan chains from A0 on.

Margins
~~~~~~~

The cross-window match that B0 adds to the group compare is two 5-bit
equality compares (one per source of slot 1) and one more select level on
each source tag, about 20 gates. At SS that is about three gate levels, or
roughly 60 ps, so A0 keeps at least 60 ps of setup slack on the group-compare
path of the rename loop.

B0 stepping
-----------

A0 tapes out as closed. B0 is made by two metal-only changes on the A0 routed
database, each proved equivalent to the B0 RTL and signed off to the same
targets.

1. The cross-window match in the dependence check, so that a group in which
   slot 1 reads the destination of a SAVE or RESTORE in slot 0 is no longer
   split.
2. A sticky fill-error bit, set by the cache's poison flag on a fill, readable
   and write-one-to-clear over APB (``STATUS`` bit 1).

Every placed cell and the device layers are frozen. Spare flops already sit
on clock leaves and in the scan chains.
