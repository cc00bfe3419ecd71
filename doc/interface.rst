Tridymite-RWF interface
=======================

Tridymite-RWF (level and top module ``rwf``) renames two decoded operations
per cycle, holds their results in a rename buffer until commit, keeps the
committed windowed registers in eight SRAM macros and the globals in
flip-flops, and delivers four 64-bit operands per cycle to the issue side.
This page specifies what you see at its ports and registers. It is written so
that you can verify the block from it without reading the RTL. It covers the
steppings A0 and B0, which differ only where this page says so.

All ports except the APB ports are synchronous to ``clk``. The APB ports are
synchronous to ``pclk``. Every input is sampled on the rising edge. In the
tables, *edge t* is the rising ``clk`` edge at which a value is sampled, and
*cycle t* is the clock cycle that ends at edge t.

Register names and windows
--------------------------

Operations name registers with 5-bit names, as in a SPARC-style windowed ISA.

=========  ==========  ===============================================
Name       Class       Register reached in window ``w``
=========  ==========  ===============================================
0          %g0         none: reads zero, writes are discarded
1 to 7     globals     global ``g1`` to ``g7``, the same in every window
8 to 15    outs        windowed register ``16*w + (name - 8)``
16 to 23   locals      windowed register ``16*w + 8 + (name - 16)``
24 to 31   ins         windowed register ``16*((w+1) mod 8) + (name - 24)``
=========  ==========  ===============================================

There are eight windows and 128 windowed registers, numbered 0 to 127. The
ins of window ``w`` are the outs of window ``w+1``. A windowed register is
held in store bank ``number mod 2`` at address ``number / 2``.

The window pointer ``cwp`` is 0 after reset. A SAVE sets it to
``(cwp - 1) mod 8`` and a RESTORE to ``(cwp + 1) mod 8``. The sources of a
SAVE or RESTORE are read in the old window and its destination is written in
the new one. Every operation younger than the SAVE or RESTORE, in the same
group and later, is translated in the new window.

An operation that names register 0 as its destination has no destination: it
is given no tag, and ``opd_dst_valid`` is low for it.

Ports
-----

Clocks, resets and scan (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ================================================
Port            Dir   Width  Function
==============  ====  =====  ================================================
clk             in    1      core clock, 900 MHz
rst_n           in    1      reset of the clk domain, active low
pclk            in    1      APB clock, 200 MHz, asynchronous to clk
preset_n        in    1      reset of the pclk domain, active low
scan_mode       in    1      high in the scan test modes, low in function
scan_en         in    1      scan shift enable
scan_in         in    16     scan chain inputs
scan_out        out   16     chain outputs, constant in function after reset
==============  ====  =====  ================================================

In function, tie ``scan_mode`` and ``scan_en`` low. ``pclk`` may be stopped
between APB transfers, or never started. The clk domain does not need it.

Decode (west edge)
~~~~~~~~~~~~~~~~~~

A group holds one or two operations. Slot 0 is the older operation. Operand
lane ``l`` (0 to 3) is source ``l mod 2`` of slot ``l / 2``.

==============  ====  =====  ================================================
Port            Dir   Width  Function
==============  ====  =====  ================================================
dec_valid       in    1      a group is offered
dec_ready       out   1      the block accepts the offered group (a register output)
dec_op_valid    in    2      bit s: slot s holds an operation
dec_save        in    2      bit s: the operation in slot s is a SAVE
dec_restore     in    2      bit s: the operation in slot s is a RESTORE
dec_checkpoint  in    1      take a checkpoint before this group (a branch)
dec_src_valid   in    4      bit l: lane l carries a source
dec_src_name    in    20     bits 5l+4..5l: register name of lane l
dec_dst_valid   in    2      bit s: slot s has a destination
dec_dst_name    in    10     bits 5s+4..5s: destination name of slot s
==============  ====  =====  ================================================

A group is accepted at an edge at which ``dec_valid`` and ``dec_ready`` are
both high. The decode side keeps these rules:

- ``dec_op_valid`` is ``01`` or ``11``.
- An operation marked both SAVE and RESTORE is not allowed.
- Bits of a slot whose ``dec_op_valid`` bit is low are ignored.
- An offered group may change or be withdrawn while ``dec_ready`` is low.

Commit, flush and checkpoint release (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ================================================
Port            Dir   Width  Function
==============  ====  =====  ================================================
cmt_valid       in    2      ``01``: commit the oldest live entry; ``11``: the two oldest
cmt_flush       in    1      restore the checkpoint named by ``cmt_flush_id``
cmt_flush_id    in    3      checkpoint to restore
cmt_flush_all   in    1      full flush (a trap)
cmt_window      in    3      window pointer to resume from after a full flush
cmt_release     in    1      release the oldest live checkpoint
==============  ====  =====  ================================================

Writeback (east edge)
~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ================================================
Port            Dir   Width  Function
==============  ====  =====  ================================================
wb_valid        in    2      bit p: pipe p writes back this cycle
wb_tag          in    14     bits 7p+6..7p: tag written by pipe p
wb_data         in    128    bits 64p+63..64p: result of pipe p
==============  ====  =====  ================================================

Operands and rename results (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ============================================
Port                Dir   Width  Function
==================  ====  =====  ============================================
opd_valid           out   2      bit s: slot s of a renamed group is presented
opd_dst_valid       out   2      bit s: slot s has a destination tag
opd_dst_tag         out   14     bits 7s+6..7s: tag allocated to slot s
opd_src_valid       out   4      bit l: lane l carries a source
opd_ready           out   4      bit l: ``opd_data`` of lane l holds the value
opd_tag             out   28     bits 7l+6..7l: producer tag of lane l when not ready
opd_data            out   256    bits 64l+63..64l: operand value of lane l
opd_checkpoint      out   1      the presented group took a checkpoint
opd_checkpoint_id   out   3      the checkpoint that it took
==================  ====  =====  ============================================

There is no backpressure on ``opd_*``. Every output is driven from a register.

Spill and fill (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ================================================
Port             Dir   Width  Function
===============  ====  =====  ================================================
sf_cmd_valid     in    1      a spill or fill command is offered
sf_cmd_ready     out   1      the engine accepts the command
sf_cmd_fill      in    1      1: fill, 0: spill
sf_cmd_window    in    3      window to spill or fill
sf_wdata_valid   out   1      a spill beat is offered to the data cache
sf_wdata_ready   in    1      the data cache takes the beat
sf_wdata         out   128    spill beat
sf_rdata_valid   in    1      a fill beat is offered by the data cache
sf_rdata_ready   out   1      the engine takes the beat
sf_rdata         in    128    fill beat
sf_rdata_poison  in    1      the fill beat is poisoned
sf_done          out   1      one-cycle pulse: the command has finished
===============  ====  =====  ================================================

APB (north edge, pclk)
~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ================================================
Port            Dir   Width  Function
==============  ====  =====  ================================================
apb_psel        in    1      select
apb_penable     in    1      access phase
apb_pwrite      in    1      write
apb_paddr       in    12     byte address (bits 1..0 are ignored)
apb_pwdata      in    32     write data
apb_prdata      out   32     read data
apb_pready      out   1      the transfer ends in this cycle
apb_pslverr     out   1      the transfer ends with an error
==============  ====  =====  ================================================

Tags and rename-buffer entries
------------------------------

A tag is 7 bits wide. Bits 5..0 name a rename-buffer entry (0 to
``RB_DEPTH - 1``) and bit 6 is the generation of that entry. The block
chooses which free entry it allocates, so you must not assume an order of
tags. At any time, two live operations never hold the same tag. An entry is
live from its allocation until it is freed by a flush or after it has
drained.

Each entry is in one of four states: free, allocated (waiting for its
writeback), written, and committed.

Renaming
--------

Accepting and latency
~~~~~~~~~~~~~~~~~~~~~

Let edge a be the edge at which a group is accepted. The block renames the
group and loads its operands into the operand registers at edge ``a + L``,
and the group is presented on ``opd_*`` in the cycle after edge ``a + L``,
that is, sampled at edge ``a + L + 1``. The latency ``L`` is 4 when the group
renames at once. A group renames later only when it is split, and then slot
1 renames alone in the next cycle with ``L`` = 5. The split cases differ by
stepping:

==========================================================  =====  =====
Group                                                       A0     B0
==========================================================  =====  =====
both operations are SAVE or RESTORE                         split  split
slot 0 is a SAVE or RESTORE, slot 1 reads its destination   split  at once
==========================================================  =====  =====

No operation has a latency above 5. The block accepts a group only when it
can rename it at once, so a group never waits inside the block for a
checkpoint or a rename-buffer entry.

A split group is presented in two cycles: the first with only ``opd_valid[0]``
high and the second with only ``opd_valid[1]`` high. Slot positions, lanes
and tags keep their places. Groups are presented in the order in which they
were accepted, and a presented cycle never holds operations of two groups.

``dec_ready`` is a register output. It is low:

- while the clk domain is in reset (Resets gives the edges)
- from the cycle after a full flush until the committed entries have drained
- while the spill and fill engine holds the store
- in the cycle after a group that is split has been accepted
- unless at least two free rename-buffer entries and one free checkpoint
  remain once every group accepted before has renamed

Otherwise it is high. A checkpoint whose release is sampled at an edge counts
as free at that edge, so back-to-back checkpoint groups pass without a bubble
when the core releases each checkpoint at most two cycles after its group is
presented. A checkpoint flush does not lower it.

Dependences inside a group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source of slot 1 that names the register written by slot 0 takes slot 0's
tag (a read after write inside the group). When both slots write one
register, the map keeps slot 1's tag. A source of slot 0 never depends on
slot 1.

When slot 0 is a SAVE or RESTORE, its destination and slot 1's sources are
both resolved in the new window, so a source of slot 1 that names slot 0's
destination reaches the same register. In B0 such a source takes slot 0's
tag in the same cycle, across the wrap from window 0 to 7 and back as
anywhere else. In A0 the group is split instead, and slot 1 finds slot 0's
tag in the map one cycle later. The operand values are the same in both
steppings.

Checkpoints
~~~~~~~~~~~

A checkpoint is taken before every group that holds a SAVE or RESTORE or
that has ``dec_checkpoint`` high. It holds the map and the window pointer as
they were before the group. A group takes one checkpoint at most. When it is
split, the checkpoint is taken before its first part, and a SAVE or RESTORE
in its second part takes none, so a flush to that checkpoint kills both
parts. A trap on the second part is a full flush, which names its own window
pointer.

Checkpoints are allocated in increasing order modulo 8, starting at 0 after
reset and after a full flush, and at most eight are live. The group that took
a checkpoint shows ``opd_checkpoint`` high with its number. When split, only
the first part shows it.

Operand values
--------------

For every presented slot, each lane with ``opd_src_valid`` high gives its
source's value or its producer's tag. The source is resolved in the window
of its operation, as given above. The *producer* of a source is the youngest
older live operation, in accepted order and including slot 0 of the same
group, that writes the same register.

====================================================  ========================
Case                                                  ``opd_ready``, ``opd_data`` and ``opd_tag``
====================================================  ========================
name 0                                                ready 1, data 0
no producer                                           ready 1, the register's committed value
producer written back at or before the load edge      ready 1, the producer's written value
  ``a + L``
producer written back after the load edge, or not     ready 0, the producer's tag; data undefined
  yet
====================================================  ========================

A writeback *at* an edge means that ``wb_valid`` was sampled high with the
producer's tag at that edge. The issue side matches writebacks from the
cycle in which ``opd_*`` is presented, that is, from edge ``a + L + 1`` on.
A source of slot 1 that depends on slot 0 is therefore never ready.

Lanes with ``opd_src_valid`` low, and slots with ``opd_valid`` low, carry
undefined data. ``opd_src_valid`` and ``opd_dst_valid`` repeat the decode
bits of presented slots, with ``opd_dst_valid`` low for destination 0.

The windowed registers and globals are not reset. A register that has not
been written since power-up reads an undefined value.

Writeback
---------

A writeback is accepted without backpressure. Its effect depends on the state
of the entry that its tag names:

=================================================  ==========================
Entry and tag                                      Effect
=================================================  ==========================
allocated, generation equal                        data written, state written
written or committed, generation equal             data dropped, error set
free, or generation different                      data dropped, error set
freed by a flush or full flush at the same edge    data dropped, no error
=================================================  ==========================

When both pipes name the same entry at one edge, pipe 0 is applied first, and
pipe 1 then finds the entry written: its data is dropped and the error is set.

The error is the bit ``RB_ERROR`` of the ``STATUS`` register. The tag of the
latest erroneous writeback is in ``ERROR_TAG``. The writeback state check is
the one described in *Coverage of a Microarchitecture-level Fault Check
Regimen in a Superscalar Processor*, section 2 (register name authentication,
the writeback state check).

Commit and drain
----------------

``cmt_valid`` marks the oldest one or two live allocated entries, in
allocation order, as committed. The block drains committed entries into the
window store, one per bank per cycle, in commit order within each bank, and
into the global flip-flops. After its drain a register's value reads from the
store. The drain is not visible at the ports, except that operand values stay
correct across it and spill and fill wait for it.

An entry committed at edge c (``cmt_valid`` sampled high) is written to its
target (bank 0, bank 1 or the globals) at edge c + 3 when no older committed
entry of the same target waits, and one cycle later for each older entry of
that target that waits. Its entry is freed three edges after that write at
the earliest. With no backlog, ``dec_ready`` rises again at edge c + 7 after a
commit that frees the last entry it needs.

Flush
-----

A flush (``cmt_flush`` sampled high at edge f) restores checkpoint K
(``cmt_flush_id``) in one cycle:

- Every operation of the group that took K, and of every younger group, is
  killed. A killed operation is not presented on ``opd_*`` after edge f. A
  group accepted at edge f is killed too.
- Its tags are freed. Their entries may be allocated again from edge f + 1,
  with the same or another generation.
- K and every younger checkpoint are freed. The next checkpoint allocated is
  K.
- The map and window pointer are those that K holds. A register whose producer
  drained after K was taken reads from the store.

Operations presented before edge f are not recalled.

A full flush (``cmt_flush_all`` sampled high at edge f) kills every
operation that has not been presented before edge f, frees every entry that
is not committed and all eight checkpoints, and sets the window pointer to
``cmt_window``. ``dec_ready`` is low from the cycle after edge f until the
committed entries have drained and the map points at the store.

Requests that meet at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==================================
Requests at one edge                        Outcome
==========================================  ==================================
commit and flush, or commit and full flush  the commit is applied first
release and flush                           the release is applied first; a
                                            flush may not name a checkpoint that
                                            is released at the same edge or
                                            earlier
flush and full flush                        the full flush is applied
release and full flush                      the release is ignored
writeback and flush of one entry            see Writeback
two commits to one bank                     drained in commit order, one per
                                            cycle
operand read and drain of one register      the operand gets the producer's value
                                            either way
writeback and operand load of one tag       the writeback is inside ``opd_*``
==========================================  ==================================

Rules for the core
~~~~~~~~~~~~~~~~~~

- Write back only tags that have been presented on ``opd_*``, from edge
  ``a + L + 2`` on, once each.
- Drop the writebacks of killed operations from the edge after the flush.
- Commit only written entries, in allocation order. Commits may pass a live
  checkpoint. A flush may then not name that checkpoint.
- Flush to or release a checkpoint only from the second edge after its group
  is accepted.
- Release a checkpoint as soon as no flush can name it.
- Send a spill or fill command only after a full flush, before offering new
  groups.
- After a reset of the clk domain, write back, commit, flush or release
  nothing that was issued before the reset.

Spill and fill
--------------

The engine accepts a command when ``sf_cmd_valid`` and ``sf_cmd_ready`` are
high at one edge. ``sf_cmd_ready`` is high when the engine is idle and the
clk domain is out of reset (Resets gives the edges at which it falls and rises). A command moves the 16 registers named 16 to 31
in window ``sf_cmd_window`` (its locals and ins). Beat k (0 to 7) carries name
``16 + 2k`` in bits 63..0 and name ``17 + 2k`` in bits 127..64.

A spill waits until the drain is empty, reads the registers from the store,
and offers the eight beats in order on ``sf_wdata``, with valid and ready. The
engine reads two registers a cycle, so with ``sf_wdata_ready`` held high the
eight beats leave in eight consecutive cycles.

A fill waits until the drain is empty, then takes the eight beats in order on
``sf_rdata``, with valid and ready, and writes two registers per beat. With
``sf_rdata_valid`` held high it takes a beat every cycle. ``sf_rdata_ready``
is high only while a fill takes its beats.

``sf_done`` pulses for one cycle once the last beat has been taken (spill) or
written (fill). ``dec_ready`` is low from the edge at which the command is
accepted until the cycle after ``sf_done``. A full flush does not stop a
running command, and ``dec_ready`` stays low until the cycle after
``sf_done``.

In A0 ``sf_rdata_poison`` is not read. In B0 a fill beat that is taken
(``sf_rdata_valid`` and ``sf_rdata_ready`` high at one edge) with
``sf_rdata_poison`` high sets ``FILL_ERROR`` (``STATUS`` bit 1). The flag is
ignored at every other edge, and the beat is written to the store either
way.

Registers
---------

The registers are read and written over APB. They live in the clk domain.

=======  ==========  ====  ===================================================
Offset   Name        Type  Fields
=======  ==========  ====  ===================================================
0x000    ID          RO    bits 31..16: 0x5257; bits 7..0: ``RB_DEPTH``
0x004    STATUS      W1C   bit 0 ``RB_ERROR``; bit 1 ``FILL_ERROR`` (B0;
                           reads 0 in A0)
0x008    ERROR_TAG   RO    bits 6..0: tag of the latest erroneous writeback
0x00C    STATE       RO    bits 2..0 window pointer of the rename stage,
                           which for one cycle can show the pointer after
                           the first part of a split group or of a group
                           killed at its acceptance edge; bits 11..8 live
                           checkpoints; bits 21..16 free rename-buffer
                           entries
=======  ==========  ====  ===================================================

Unlisted bits read 0. A write of 1 to a W1C bit clears it. When a new error
(a writeback that fails its check, or in B0 a poisoned fill beat that is
taken) and a clearing write meet in one clk cycle, the bit stays set. Writes
to RO registers are ignored. An access to any other offset ends with
``apb_pslverr`` high, ``apb_prdata`` zero and no effect. ``ERROR_TAG`` and
``STATE`` read 0 after reset.

Fill-error bit and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

``FILL_ERROR`` is a clk-domain flop. In B0 the two resets act on it as
follows:

==========  ==================================  ====================================
Reset       ``FILL_ERROR``                      First read of ``STATUS`` after it
==========  ==================================  ====================================
rst_n       cleared. No fill beat is taken at   ends with ``apb_pslverr`` high and
            an edge at which the internal       ``apb_prdata`` zero while pclk
            reset acts.                         still sees the clk domain in reset
                                                (see Resets). The first read after
                                                that returns ``FILL_ERROR`` 0
                                                unless a poisoned beat has been
                                                taken since.
preset_n    kept. Poisoned beats taken while    waits until the internal pclk
            ``preset_n`` is low still set it.   reset ends, then returns
                                                ``FILL_ERROR`` as the clk domain
                                                holds it.
==========  ==================================  ====================================

APB transfers
~~~~~~~~~~~~~

A transfer follows the APB protocol: a setup phase (``apb_psel`` high,
``apb_penable`` low) and an access phase that lasts until ``apb_pready`` is
high. The request crosses into the clk domain over a four-phase handshake, so
a transfer ends within 12 ``pclk`` cycles of its setup phase while both
clocks run. ``apb_prdata`` is valid in the cycle in which ``apb_pready`` is
high and reads 0 for a write.

Resets
------

Each reset is active low, is synchronized inside the block by two flip-flops
in its own domain, and must be held low for at least four cycles of its
clock. The internal reset resets the control state of its domain at each
edge from its start until its end. The internal pclk reset starts two edges
after ``preset_n`` is sampled low and ends two edges after it is sampled high.
The internal clk reset does the same in A0. In B0 and the grade one more flop
follows the synchronizer, so the internal clk reset starts three edges after
``rst_n`` is sampled low and ends three edges after it is sampled high. Every
output comes from a flop and follows the internal reset one edge later,
except the ready outputs of the clk domain:

==========  ==================================================================
Stepping    ``dec_ready``, ``sf_cmd_ready`` and ``sf_rdata_ready``
==========  ==================================================================
A0          fall at the edge at which the internal clk reset starts, so they
            are still high at that edge, and a group, a command or a fill
            beat taken there is discarded. This breaks the rule that no port
            accepts a transfer while the logic behind it is in reset.
B0, grade   fall one edge before the internal clk reset starts, so they are
            low at every edge at which it acts
==========  ==================================================================

Against the end of the internal clk reset, the ready outputs rise again at the
same edge in every stepping. ``sf_wdata_valid`` and ``apb_pready`` follow their internal
reset one edge later, like the other outputs. A spill beat or an APB
transfer that ends at the edge at which that reset starts has already been
sent or answered, so nothing is discarded.

========================================  ====================================
Event                                     Outcome
========================================  ====================================
rst_n low                                 Control state of the clk domain is
                                          reset: map, rename buffer states,
                                          checkpoints, window pointer 0, spill
                                          and fill engine idle, ``STATUS``,
                                          ``ERROR_TAG`` and ``STATE`` 0. The
                                          store, globals and data registers
                                          keep or lose their values undefined.
ports while the clk domain is in reset    ``dec_ready``, ``sf_cmd_ready`` and
                                          ``sf_rdata_ready`` are low;
                                          ``opd_valid``, ``sf_wdata_valid``
                                          and ``sf_done`` are low; writebacks,
                                          commits, flushes and releases are
                                          ignored
first cycles after the clk reset ends     ``dec_ready`` and ``sf_cmd_ready``
                                          rise within 2 cycles; a group
                                          offered in the first cycle in which
                                          ``dec_ready`` is high is accepted
                                          and renamed normally
rst_n low with pclk running               An APB transfer that is pending, or
                                          whose setup phase arrives, while the
                                          clk domain is in reset (as seen in
                                          pclk, up to 3 pclk cycles after the
                                          internal clk reset ends) ends in the
                                          next pclk cycle with ``apb_pslverr``
                                          high, ``apb_prdata`` zero and no
                                          effect
preset_n low with clk running             The pclk half of the bridge is
                                          reset; ``apb_pready`` and
                                          ``apb_pslverr`` are low. The clk
                                          domain keeps running. A write whose
                                          request had already reached the clk
                                          domain takes effect, and one that
                                          had not is lost; which of the two
                                          happens is not specified
first cycles after preset_n ends          A transfer started in the first
                                          cycle after ``preset_n`` rises waits
                                          (``apb_pready`` low) until the
                                          internal reset ends, then completes
                                          normally. If pclk then still sees
                                          the clk domain in reset, the
                                          transfer ends with ``apb_pslverr``
                                          high
========================================  ====================================

A transfer in flight in the clk domain when either reset asserts never
creates a second request: the bridge is a four-phase handshake, and the clk
side acts on a request only after it has seen the request low since its own
reset. A clk reset of four clk cycles is shorter than one pclk period, so
pclk can miss it. The clk side therefore refuses every request for 14 clk
cycles after its reset ends and flags the refusal back to pclk, so a transfer
that the clk side has not answered before such a short reset ends with
``apb_pslverr`` high and no effect. The 14 cycles follow from the 900 MHz and 200 MHz clocks: they cover
the three pclk edges during which pclk still treats the clk domain as in
reset.

Timing freedoms
---------------

Where the block may take one of several timings, a verifying model must
accept each of them:

===============================================  ==============================
Event                                            Allowed timing
===============================================  ==============================
``dec_ready`` after rename-buffer entries free   may stay low one more cycle,
up                                               because it is a register
reuse of a released checkpoint or a flushed      from the edge after the
entry                                            release or flush, or one edge
                                                 later
free of a drained entry                          in allocation order, up to 8
                                                 cycles after its own drain or
                                                 after an older entry is freed,
                                                 whichever is later
``sf_done``                                      1 or 2 cycles after the last
                                                 beat is taken; in that cycle
                                                 and the next, ``dec_ready`` and
                                                 ``sf_cmd_ready`` may be either
                                                 value
a spill beat                                     stays valid until it is taken
``STATE`` free entries just after reset          0 or ``RB_DEPTH``
``ERROR_TAG`` when both pipes err at one edge    either tag
===============================================  ==============================

These points are fixed:

- ``opd_checkpoint`` is low when no group is presented.
- A spill or fill command straight after a reset needs no full flush first.
- The limit of 12 ``pclk`` cycles for an APB transfer counts from the edge of
  the setup phase to the edge at which ``apb_pready`` is sampled high.
- A transfer that is pending when the internal clk reset begins, or whose
  setup phase lies within three ``pclk`` cycles after it begins, ends with
  ``apb_pslverr`` high if it is still pending four ``pclk`` cycles after the
  reset begins. A transfer that the clk side answered before the reset may
  end normally. When pclk misses a reset of four clk cycles, a transfer set up
  more than three ``pclk`` cycles after it began may end normally.

Scan
----

In the mode ``shift`` (``scan_mode`` and ``scan_en`` high) both clock pins are
driven from one tester source at 100 MHz, and 16 chains shift from
``scan_in[i]`` to ``scan_out[i]``. Capture is timed as function, with ``clk``
and ``pclk`` pulsed in separate tester cycles, never in the same one.
