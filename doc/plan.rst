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

An operation enters at the edge a at which ``dec_valid`` and ``dec_ready``
are both high. Its operands are loaded into the operand registers at edge
a + 4 when it renames at once, and leave on ``opd_*`` in the cycle after.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
C0     The decode pair is captured at the west edge into a one-group register.
       The split is decided here, off the rename loop. Both steppings split a
       group with two SAVE or RESTORE operations. A0 also splits one in which
       slot 1 reads the destination of a SAVE or RESTORE in slot 0.
C1     Rename loop: window-pointer update, name translation, map read, group
       compare and map write. The two tags chosen in the cycle before are
       attached, and a checkpoint is captured when the group needs one. The
       results are registered at edge a + 1.
C2     The store read addresses go from the rename registers straight to the
       macros, which register them at edge a + 2. Each source is located
       (store, global, rename buffer, zero or waiting), and its C3 select is
       decided from the rename-buffer state, a match on a writeback register
       or a match on a ``wb_`` port.
C3     The macros, the rename buffer and the globals are read through one-hot
       AND-OR selects, with a bypass of both ``wb_`` ports.
C4     The operand registers at the east edge are loaded at edge a + 4, with a
       bypass of both ``wb_`` ports, and drive ``opd_*``.
=====  ===========================================================================

The writeback registers are compared in C2 only. A later stage would find
nothing new there: the rename-buffer state is read once in C2, and every
writeback after that is caught on a ``wb_`` port in C3 or C4. So every
writeback that arrives up to the operand-register load is inside ``opd_*``
(finding DR-03).

The ``cmt_*`` inputs are registered at the west edge. The restore, the
freeing of entries and the checkpoint update take effect one edge after the
flush is sampled. Only the ``dec_ready`` flop and the operand-register valid
bits use ``cmt_flush`` directly, the latter through a kill vector that is
precomputed for each checkpoint and selected by ``cmt_flush_id``, so the
behaviour at the ports is that of the flush edge. The ``dec_ready`` flop also
reads ``cmt_flush_id``, ``cmt_flush_all`` and ``cmt_release`` directly.

Rename loop
~~~~~~~~~~~

The pointer update, the translation of the four sources and two
destinations, the map read, the group compare and the map write form a
single-cycle loop, since the next group's translation needs this group's
window pointer and map. It must close in every cycle so that back-to-back
SAVE and RESTORE groups rename without bubbles. Tag allocation is kept off
the loop: the tags for the next group are held in registers, chosen one
cycle ahead. As in *Two-Stage, Pipelined Register Renaming*, section III
(Pipelined Renaming), the dependence check uses the architectural names, so
it runs in parallel with the map read.

The window pointer is held both one-hot and binary. The map is read in two
steps: the low three bits of a name pick one entry in each of 17 groups of
eight, and the window then picks the group. A SAVE or RESTORE is a rotation
of the one-hot word, so it costs one mux level on the loop.

Only the youngest writer of a register updates the map. Slot 1's sources are
compared with slot 0's destination by name. Slot 1 is translated in the
window that slot 0 leaves (``frame_slot1``), which is also the window in which
slot 0's destination is written, so equal names are equal registers even when
slot 0 is a SAVE or RESTORE.

In A0 a group whose slot 0 is a SAVE or RESTORE and whose slot 1 reads that
destination is split at C0, and slot 1 renames in the next cycle. In B0 such a
group renames at once, and slot 1 takes slot 0's tag through the compare
(``reads_slot0``) and the select of ``slot_tag0`` that ordinary groups
already use. The cross-window match therefore needs no new gates on the
loop. The B0 change is one term less in the C0 split decision
(``incoming.split`` drops ``incoming_reads_dst``). In the netlist it lies in
the logic that feeds the registered split bit (``u_rename.head[0]``) and the
``dec_ready`` flop, which reads the same decision. Margins gives the slack
that this path keeps.

``dec_ready`` comes straight from a flop, so a group is accepted only when
it can rename in the next cycle. Besides reset, full-flush recovery and the
spill and fill engine, the flop is cleared in the cycle after a split group is
accepted, and whenever fewer than two rename-buffer entries or one checkpoint
would stay free once every accepted group has renamed. Two entries are kept
because the next group may write two registers. A group takes one checkpoint
at most, even when it is split with a SAVE or RESTORE in both parts, so one
checkpoint is enough. With two checkpoints kept for such a group, back-to-back
checkpoint groups lost about one cycle in eight whenever the core released a
checkpoint two cycles after the group was presented.

The flop computes the free counts from the next-cycle values of the rename
buffer and the checkpoints, which already include this cycle's allocation
and any flush applied in it. From these it subtracts what is still to come:
the second part of a split group in C1 and the group accepted at this edge. A
release sampled at this edge counts as free. When a flush is sampled at this
edge, at least the named checkpoint is free again, and the flop counts the
free entries with this cycle's allocation given back. All of this logic lies after
the rename loop and adds nothing to it.

Every accepted group therefore renames in the cycle after its acceptance
(operands at a + 4), and the second part of a split group one cycle later
(a + 5), so C0 holds one group. A decoder that offers a split group every
cycle sees ``dec_ready`` low one cycle in two. Back-to-back checkpoint groups
pass without a bubble when the core releases each checkpoint at most two
cycles after the group is presented.

Rename buffer
~~~~~~~~~~~~~

The rename buffer holds ``RB_DEPTH`` entries (24 to 40 allowed, 24 set; see
Sizes).
Each holds 64 bits of data, its destination register and one of the states
free, allocated, written and committed. Entries are allocated in order from
a circular buffer with tail, commit, drain and free pointers. A tag is the
entry index with the wrap bit of the pointer as its generation, so a stale
tag is told from a reused entry and any depth in the range works. A
writeback is written one cycle after it arrives on ``wb_``. A writeback to a
free or already-written entry, or with a stale generation, sets a sticky
error and its data is dropped, which is the writeback state check of
*Coverage of a Microarchitecture-level Fault Check Regimen in a Superscalar
Processor*, section 2. A writeback at the flush edge to an entry that the
flush frees is exempt by entry position, whatever its generation. When both
pipes fail at one edge, ``ERROR_TAG`` takes pipe 1's tag.

Commit marks up to two of the oldest entries per cycle.

Drain and handover
~~~~~~~~~~~~~~~~~~

The drain keeps one head for each target (bank 0, bank 1 and the globals).
Each head is the oldest committed entry of its target, chosen one cycle
ahead and registered, so the search is off the write path, and every head
is written in the cycle in which it is offered. Order holds within a target
and is free across targets, so two bank writes per cycle are sustained while
both banks hold committed entries. The globals have their own write port.
When a target has nothing waiting, its drain point follows the commit point.

The handover is fixed against the edge W at which the macro write takes
effect. The live map entry that still points at the entry (same register and
tag) is cleared at W, so a reader renamed after W reads the store at W + 1 or
later. A reader that took the tag before W reads the rename buffer in C3, so
the entry is freed at W + 3, when no reader in C1 to C3 can hold its tag.
Entries are freed in allocation order, behind the oldest of the three drain
points. An
assertion in ``rwf_rename_buffer`` checks this (finding DR-05).

Checkpoints and flush
~~~~~~~~~~~~~~~~~~~~~

Eight checkpoints, one per window level, each hold a copy of the map, the
window pointer, the tail pointer at the time it was taken (which stands for
the set of tags allocated after it) and a 4-bit order number that the
pipeline uses to kill younger groups. They are allocated in order, and
``dec_ready`` holds off the group that would need a ninth. The core releases
a checkpoint as soon as no flush can name it, which is earlier than commit.

A flush restores the named checkpoint. A restored map entry stays valid only
if its tag lies at or after the drain point of its target (bank 0, bank 1 or
the globals, fixed by the map entry's register), so an entry whose producer
drained after the checkpoint was taken points at the store (finding DR-01).
Every tag allocated after the checkpoint is freed by moving the tail back,
the checkpoint and every younger one are freed (finding DR-02), and younger
operations in C0 to C4 are killed. A full flush clears every map valid bit,
squashes every uncommitted entry and frees all eight checkpoints. The
committed entries then drain, and ``dec_ready`` stays low until the drain is
empty.

Window store
~~~~~~~~~~~~

The 128 windowed registers map to a bank by their lowest bit. Each bank has
four copies of a 64 x 64 one-read, one-write macro (``fakeregfile_64x64``
behind the wrapper ``rwf_sram_64x64``), one copy per operand lane, written
together. The store is written by the drain and by fills, and read by the
lanes and by spills, which use lane 0's copies.

Spill and fill
~~~~~~~~~~~~~~

On a window trap the core flushes and sends a spill or fill command. The
engine waits for the drain to empty, then moves the 16 registers of the window
as eight 128-bit beats, two registers per cycle, one per bank. Both registers
of a beat have the same store address. While the engine owns the store,
``dec_ready`` is low. The poison flag of a fill beat is not read in A0. In B0
the engine sends ``fill_take && sf_rdata_poison`` (``fill_poisoned``) to the
register block, where it sets the sticky fill-error bit. The set is taken
from the clk-domain beat, and B0 takes no beat at an edge at which the clk
reset acts.

APB and registers
~~~~~~~~~~~~~~~~~

Every APB-visible register lives in the clk domain behind a four-phase
bridge. The request and acknowledge each cross through a two-flop
synchronizer, and the transfer and its answer are held stable while they
are sampled. The fill-error bit of B0 is reserved in the same status register
as the rename-buffer error bit, so its register select, write strobe and
read-data term already exist in A0 as kept nets. Its sticky flop is in A0 too,
with no set source, so that the clear gives the capture of ``apb_pwdata[1]`` a
load and layout does not remove it as dead logic. In B0 the set is ORed into
the flop's next state ahead of the clear, so a poisoned beat wins over a
clearing write in the same cycle, as for the rename-buffer error bit. The clk
reset clears the bit, and the pclk reset leaves it alone.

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
no asynchronous reset. In B0 and the grade one flop delays the clk control
reset by an edge, and the ready flops of the clk ports clear from the
synchronizer output as well, so each ready is low at every edge at which the
logic behind it is reset. Datapath state (checkpoint copies, rename-buffer data,
map tags, globals) is not reset. The synchronized reset is ORed into every
clock-gate enable, so gated flops see edges during reset. The clk reset is
also synchronized into pclk for the APB bridge.

Clock gating
~~~~~~~~~~~~

Only valid, ready and control flops and the spare flops run free. Every gate
is an ``rwf_clock_gate`` (the kit's ICG cell), its enable ORed with the
synchronized reset and its test enable driven by ``scan_en``.

=====================================  ========================================
Gate                                   Enable
=====================================  ========================================
decode register                        its load
each writeback pipe register           that pipe's ``wb_valid``
commit input data                      ``cmt_*`` activity
each drain write port                  its write
each global                            its drain write
operand stages C2, C3, C4 and the      the stage's valid
rename result
each map entry (135)                   its write or restore
rename-buffer data and destination,    the entry's write
each entry
each checkpoint copy (8)               its capture
map, checkpoints, rename-buffer data,  a registered busy flag one cycle ahead
destinations and entry state (unit)
=====================================  ========================================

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
the channel crosses the other column on M5 to M7. Bank 0 is the west column
(mirrored) and bank 1 the east column, with lane 0 at the top of each. The
channel between them is 14 um wide, and a 20 um strip at the east edge holds
the operand logic. The macros of a column stand 4.32 um (eight rows) apart,
under soft blockages, so that the wires from the rename buffer and the drain
can cross the store eastward on M2, M4 and M6 as well. Without these gaps
global routing overflowed at the west edge of the store. The channel gets soft
blockages, and the spill and fill and operand logic are kept out of its
mouths.

Sizes
~~~~~

The planned size is 50,000 cells as placed. With the per-bank drain the block
placed at 54,160 cells at ``RB_DEPTH`` 32 (8 % over), at 50,920 at depth 25
and at 49,368 at depth 24. ``RB_DEPTH`` is therefore set to 24, the setting of
its range that comes nearest the plan (``runs/a0-rb-depth.rst``).

Each macro is 8.36 um x 28.0 um (234.1 um2), so the eight take 1,873 um2. At
the planned 50,000 cells and an average standard cell of about 0.164 um2, the
cells take about 8,190 um2. The core then needs (8,190 + 1,873) / 0.48 =
20,960 um2, which at 1.3:1 is about 165 um x 127 um. The flow computes the
outline from the synthesized cell area in the same way.

The A0 layout at RTL freeze (``runs/a0-signoff-2.rst``) has this outline:

==========================  ==========================================
Figure                      A0
==========================  ==========================================
die                         171.288 um x 132.840 um (22,754 um2)
core                        166.968 um x 128.520 um (21,459 um2)
core margin                 2.16 um on every side
utilization, floorplan      48.0 % (synthesized cells and macros)
utilization, routed         54 % (11,502 um2 of cells and macros)
==========================  ==========================================

Power grid
~~~~~~~~~~

The block's rails run on M1 and its straps up to M7. The core's grid passes
over the block on M8 and M9, so the block's grid reaches M9 at the core's
pitch and its supply pins are on M9. Each macro counts as 1.0 mW in power and
IR-drop analysis, and the static drop must stay within 3 % per rail. Because
the core's grid adds its own drop above the block's pins, the 3 % is shared
between the levels.

The core's M8 and M9 grid is taken at a 21.6 um pitch, and the M7 straps are
0.544 um wide at a 10.8 um pitch. The M8 and M9 straps stand 1.0 um apart, as
the technology LEF asks beside wide wires. Each rail's bumps stand 43.2 um
apart, twice the grid pitch, and the block is placed so that every bump lands
on a crossing of its own rail's M8 and M9 straps. Fed between two M8 straps,
a bump's current runs several micrometres along the thin M9 strap first. The
drop is computed with one feed point for each bump at these places:

====  ==============================  ======================
Rail  x (um)                          y (um)
====  ==============================  ======================
VDD   6.76, 49.96, 93.16, 136.36      28.36, 71.56, 114.76
VSS   25.76, 68.96, 112.16, 155.36    25.76, 68.96, 112.16
====  ==============================  ======================

The kit's model of the register-file macro carries power tables of its own,
which give about 4.9 mW a macro at the workload. Sign-off therefore reads a
copy of that model without them (``make macro-views``), and each macro counts
at exactly 1.0 mW.

Scan and spares
~~~~~~~~~~~~~~~

Every flop is a scan flop. The flops are stitched into 16 chains, balanced to
within one flop, by location after a first global placement, and each chain
is stitched again in clock-tree order after the tree, which keeps its flops
and cuts the hold buffers of shift. The pclk flops come first, and the one
chain that passes from pclk to clk does so through a lockup latch
(``scan_lockup_0``). Each chain ends on a spare flop, whose D input is tied
low, so ``scan_out`` holds a constant from the first clk edge after reset in
function, and no chain ends on a synchronizer's first stage. In shift
both clock pins come from one source, so pclk is delayed by a buffer chain to
the latency of clk.

Spare gates and spare scan flops take about 2 % of the cell area, in clusters
on a grid no coarser than 24 um. On a square grid of pitch p the farthest
point lies p / sqrt(2) from a cluster, 17.0 um at 24 um. The store block (two
8.36 um columns and the channel) keeps clusters out, so clusters stand on both
of its sides, 3 um off the macros. A point in the middle of the channel lies
(8.36 + 14 + 8.36) / 2 + 3 = 18.36 um east or west of the nearest cluster
column, so the vertical pitch v of those clusters must satisfy
sqrt(18.36^2 + (v/2)^2) <= 20 um, that is v <= 15.9 um. The flow uses 0.9 of
that bound, 14.3 um. The store
reaches to within a grid pitch of the south and north core edges, so these
columns run on to the core edge, and the ends of the channel are reached as
well as its middle. Each cluster has one or two spare flops on an ungated clk
leaf, for a B0 change that needs a register, and they are in the scan chains
from A0 on. Two more spare scan flops are clocked by pclk and placed beside the
bridge's pclk flops, for a change on the APB side.

Margins
~~~~~~~

B0's cross-window match needs no gate on the rename loop. For every group the
loop already compares both sources of slot 1 with slot 0's destination,
selects slot 0's tag when they match, and reads slot 1 in the window that
slot 0 leaves. A0 stops short of this only by splitting the group, and the
split is decided at C0 from the decode inputs. B0 therefore moves one input
of the gate that forms the split bit, and the margin that the change needs
lies on the path from the decode inputs (500 ps into the cycle) to the C0
register. In the trial on the A0 layout that path kept 126 ps at SS with
A0's compare and 220 ps with B0's rewiring (``runs/b0-eco-trial-1.rst``),
and in B0 as signed off it keeps 218 ps (``runs/b0-signoff-1.rst``), against
about 60 ps for three gate levels. The rename loop is the same in both
steppings and keeps 35.6 ps, and its group compare 47.9 ps.

B0 stepping
-----------

A0 tapes out as closed. B0 is made by three metal-only changes on the A0 routed
database, proved equivalent to the B0 RTL and signed off to the same
targets.

1. The cross-window match in the dependence check, so that a group in which
   slot 1 reads the destination of a SAVE or RESTORE in slot 0 is no longer
   split.
2. A sticky fill-error bit, set by the cache's poison flag on a fill, readable
   and write-one-to-clear over APB (``STATUS`` bit 1). A0 holds its flop, clear
   and read path, so the change adds only the set.
3. Ready outputs ahead of the clk reset. A0 clears ``dec_ready``,
   ``sf_cmd_ready`` and ``sf_rdata_ready`` with the rest of the clk control
   state, so each is still high at the first edge at which the logic behind
   it is reset. A spare flop delays the control reset by one edge and takes
   over its tree, and four spare AND2 gates clear the three ready flops from
   the synchronizer's output.

Every placed cell and the device layers are frozen. Spare flops already sit
on clock leaves and in the scan chains.

The function side of B0 is kept as three patches on the frozen A0 sources in
``eco/`` (``eco/README.rst`` lists them), each changing the RTL, the
testbench and its reference model together. ``make b0-sources`` applies
them to a fresh copy under ``build/b0/src`` and writes ``build/b0/design.json``
for ``signoff/rwf_b0.toml``. B0's testbench adds the runs
``test=cross_window`` and ``test=fill_error``, and its workload reads SAVE and
RESTORE destinations in the same group and reports the number of split
groups, which must be 0. Its model resets the clk domain three edges after
``rst_n`` is sampled low, fails a ready output that is high at an edge at
which that reset acts, and ``test=reset_clk`` and the run ``test=reset_ready``
offer a group, a command and fill beats at each edge around the start of a
reset.

The first two changes need no new flop, and the third takes the spare flop
next to the clk reset synchronizer. They read only nets that keep their names
in the A0 netlist: the ports ``dec_op_valid``, ``dec_save``, ``dec_restore``,
``sf_rdata_valid`` and ``sf_rdata_poison``, the flops ``u_rename.head[0]``,
``u_spill_fill.sf_rdata_ready``, ``u_apb.fill_error`` and
``u_clk_reset_sync.reset``, the next states of the three ready flops, and the
kept net ``u_apb.fill_error_clear``.

1 GHz grade
-----------

The 1 GHz grade is B0's function laid out afresh and closed at 1.000 ns on
``clk`` at SS, as a drop-in for the same slot of the core. Its RTL is B0's
with two changes that shorten input cones (``grade/README.rst``), and it
keeps A0's die (171.288 x 132.840 um), core, pin places, pin order and M9
supply pins. Every other target of this page stands unchanged, the port
budgets included, since they come from wires across the core and from the
neighbours' own logic. The crossings and reset inputs are bounded by one
period of the grade (1,000 ps), and the scan ports by 40 % of it (400 ps).
``signoff/rwf_1ghz.toml`` holds the grade to its own limits and to A0's
outline and pins.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
tree's insertion delay drops out of them. What is left of the cycle after
the external delay and 30 ps of setup uncertainty is the block's share, and
the skew of a port register against the mean arrival, OCV and the register's
setup come out of it. The table derives each share and gives the trial of
B0's function at 1.000 ns before any fix (``runs/g1-trial-1.rst``), routed
and extracted at SS.

=====================  ========  ===========  ===========  ===========
Interface              External  Left for     Trial path   Trial slack
                       delay     the block    (routed)     (routed)
=====================  ========  ===========  ===========  ===========
``dec_*`` inputs       500 ps    470 ps       445.2 ps     +24.8 ps
``cmt_*`` inputs       610 ps    360 ps       358.3 ps     +1.7 ps
``wb_*`` inputs        400 ps    570 ps       558.3 ps     +11.7 ps
``sf_*`` inputs        390 ps    580 ps       577.5 ps     +2.5 ps
``dec_ready``          500 ps    470 ps       321.5 ps     +148.5 ps
``opd_*`` outputs      445 ps    525 ps       384.7 ps     +140.3 ps
``sf_*`` outputs       390 ps    580 ps       428.4 ps     +151.6 ps
=====================  ========  ===========  ===========  ===========

The inputs take almost all of their share and the outputs about three
quarters, so the grade's margin lies in the input cones. At placement the
trial's ``sf_wdata_ready`` reached the spill read address through 16 levels
and ``wb_tag`` reached the operand registers through the 14-level writeback
bypass compare. Both cones are set by the RTL, and the grade's two changes
remove them, so that the Vt and sizing steps that follow start from logic
that fits the cycle.

Idle power and Vt
~~~~~~~~~~~~~~~~~

B0 stands at 14.7 % of full load in idle, against the limit of 15 %, and
the ratio does not fall with frequency. About 35 uW of added leakage at TT
is all that the idle budget leaves, and an SLVT cell leaks about ten times
its LVT twin, so the SLVT share of the grade stays far below its limit of
32 % of cells. The idle figure and the SLVT share are measured after every
Vt step. The top of the clock tree is no lever either: its early-to-late
spread at the reference register is 60 ps at SS, and buffers above the clock
gates are half of idle power, so the grade has no more of them than A0.
