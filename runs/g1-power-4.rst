1 GHz grade: hold repair margins after release 1.2 (runs s14 to s16)
====================================================================

This record follows ``runs/g1-power-3.rst`` and release 1.2 (``runs/release-1.2.rst``), whose
grade is run s13 at 11.481 mW. It covers three layouts built after that release's run, each with
``make g1-final THREADS=8`` in a clone of commit acb4b3d (s14, s15) or e616cb7 (s16, whose
layout scripts equal acb4b3d's but for the routed repair hook's place in ``tools/``) with a build
folder of its own and the changes quoted below, which are not committed: the released flow stays
that of s13. Standard-cell power is the sum of sign-off's per-instance power of the standard
cells (``signoff run signoff/rwf_1ghz.toml --only power``, ``power/instances.tsv``), which equals
sign-off's ``stdcell_power_mw`` on s13 (11.481 mW) and s16 (11.301 mW), where the full sign-off
gave it; setup and hold are those of the routed reports of ``make route`` (extracted, SS and FF), and the other figures those of ``make g1-checks`` on each layout.
The full sign-off ran on s16 only.

.. image:: g1-power-4.png
   :width: 380
   :alt: routed layout of run s16 in A0's outline

The picture is s16's ``final.def`` (``make picture``).

Cause
-----

In s13 the hold buffers take 0.777 mW of the 11.481 mW (2,647 cells; ``runs/g1-power-3.rst``),
most of them on input cones: of the 1,359 chains of hold buffers, 1,075 end at a D pin, 165 at a
scan input, and the largest sources are ``wb_data`` (287 buffers) and the port buffers of the
other inputs, with 457 buffers ending in ``u_spill_fill`` and 296 in ``u_operand`` (read from s13's
netlist). The grade repairs hold with A0's margins, ``HOLD_SLACK_MARGIN = 15`` at the tree stage and
``RWF_ROUTED_HOLD_MARGIN = 10`` after routing (``flow/config.mk``), on top of the 8 ps hold
uncertainty, and keeps +10.4 ps at FF at sign-off, so every repaired path carries about 10 ps that
no target asks for.

Runs
----

=====  ====================================  ========  ========  ========  =======  ======
Run    Change                                Power     Setup SS  Hold FF   SLVT     Idle
                                             (mW)      (ps)      (ps)      share    share
=====  ====================================  ========  ========  ========  =======  ======
s13    release 1.2                           11.481    +7.7      +11.2     0.44 %   11.1 %
s14    hold margins 5 ps at the tree stage   11.274    +4.0      +10.5     0.38 %   11.2 %
       and after routing
s15    hold margins 2 ps at both, and setup  11.592    +12.2     +6.9      3.28 %   11.3 %
       aimed at 5 ps in the last routed
       repair
s16    s14's hold margins, and setup aimed   11.301    +6.1      +10.6     0.38 %   11.2 %
       at 5 ps in the last routed repair
=====  ====================================  ========  ========  ========  =======  ======

All three layouts passed ``make g1-checks``: 16 chains that shift (870 to 871 flops), every
control output defined after reset in the netlist and the RTL, spares 2.10 %, 2.08 % and 2.10 %
with the farthest core point 19.49 um from a cluster.

- s14 (``final.def`` 14699f57…): ``export HOLD_SLACK_MARGIN = 5`` and ``export
  RWF_ROUTED_HOLD_MARGIN = 5`` added to ``flow/config_1ghz.mk``. The hold buffers fell from 2,647 to
  1,902 and from 0.777 to 0.574 mW; no other kind moved by more than 0.01 mW (table below). The
  routed hold slack at FF stayed +10.5 ps: the router pads endpoints that meet hold narrowly on its
  own rule, above the margin (``tools/log_excerpts.rst``). Run s4 of ``runs/g1-power-2.rst`` had
  tried hold repaired to 5 ps above the uncertainty in an earlier flow, where it saved 0.06 mW of
  hold buffers and its recovery round was taken back. Before the recovery the worst setup slack
  read +0.3 ps, the recovery lifted it to +4.4 ps, and the routed report reads +4.0 ps on ``sf_wdata_ready`` into
  ``u_spill_fill.beat_data[47]``, under the recovery's written guard of 5 ps. Power is 0.07 mW over
  the goal, so s14 misses it, and its setup misses the guard.
- s15 (``final.def`` 9fe9fa2d…): the hold margins at 2 ps, which still covers the 0.8 ps by which
  the router's hold slack differed from sign-off's in s13, and a setup margin of 5 ps on the last
  routed repair of ``tools/power_recover_route.tcl``, to lift s14's worst path to the
  guard. The layout changed from the tree stage on: the worst setup slack read +12.4 ps before the
  recovery, so its margin was 14.4 ps (2 ps above the worst), the sizing left 5 endpoints under
  that margin, and the router took the whole round back (TNS -6.6 ps against -3.5 ps; the line
  is in ``tools/log_excerpts.rst``). With no recovery, power rose to 11.592 mW, and the hold
  buffers were 2,375 at 0.645 mW, more than in s14 at the lower margin. Not kept.
- s16 (``final.def`` 4fdd626a…): s14's hold margins, and a setup margin of 5 ps on the last
  routed repair, which comes after the recovery, so that every step before it is s14's
  (``export HOLD_SLACK_MARGIN = 5``, ``export RWF_ROUTED_HOLD_MARGIN = 5`` and ``export
  RWF_RECOVER_GUARD = 5`` in ``flow/config_1ghz.mk``, and ``RWF_RECOVER_GUARD`` as the setup
  margin of the last routed repair in ``tools/power_recover_route.tcl``). Its log
  reads s14's figures up to the recovery (+0.3 ps before it, +4.4 ps after the sizing), and the
  last repair lifted the worst path to +6.1 ps in the routed report (``sf_wdata_ready`` into
  ``u_spill_fill.beat_data[47]``; ``make g1-paths``: ``wb_tag[0]`` +7.4 ps, the rename loop
  +9.4 ps, hold at FF +10.6 ps on ``apb_paddr[6]``). It added 99 hold buffers and 0.03 mW over s14:
  11.301 mW, 0.18 mW under release 1.2's grade and 0.10 mW over the goal.

  The full sign-off of s16 (``signoff run signoff/rwf_1ghz.toml -j 8``, 19:55 to 20:19, in the
  clone's build folder) read::

      OPEN  goals        5 of 6 items passed, 0 s
              fail stdcell_power_mw: 11.301 (at most 11.2) [open: ...]
      PASS  record       25 of 25 items passed, 0 s
      SIGNOFF FAIL rwf_1ghz (not signed off): 27 passed; failed: frozen; open: goals; not applicable: lock, antenna, rebuilt, levels, faults

  with setup +10.9 ps at SS, hold +10.4 ps at FF and a cell area of 9,508.9 um2. ``frozen``
  failed only because the clone had no A0 ``final.def`` to compare with (``there is no file
  build/rwf/final.def``); after ``make final THREADS=8`` there, which gave release 1.0.1's A0
  checksum, ``--only frozen`` passed its 4 items. ``lock`` was not applicable because the clone
  lies outside the folder that holds the locked limits, so the locked files were not compared in
  this run. Every other check passed, so s16 is the lowest layout seen that meets every other
  target of the grade, by sign-off and the own checks that ran.

Power by kind, from sign-off's per-instance power, by cell and by the name that the flow gives each
inserted cell (mW, with the count of cells; the names are split more finely than in
``runs/g1-power-3.rst``, so the clock tree and repair rows differ from its table):

======================================  ================  ================  ================
Kind                                    s13               s14               s15
======================================  ================  ================  ================
registers and the lockup latch          3.805 (13,928)    3.805 (13,928)    3.866 (13,928)
clock gates                             0.096 (216)       0.096 (216)       0.096 (216)
clock tree buffers                      2.313 (1,201)     2.309 (1,201)     2.315 (1,201)
hold buffers                            0.777 (2,647)     0.574 (1,902)     0.645 (2,375)
port buffers                            0.606 (861)       0.610 (860)       0.631 (861)
repair buffers and inverters            2.239 (10,236)    2.238 (10,231)    2.326 (10,183)
other logic                             1.644 (25,377)    1.642 (25,383)    1.713 (25,387)
standard cells                          11.481            11.274            11.592
======================================  ================  ================  ================

s16 reads, in the same terms: registers 3.805, clock gates 0.096, clock tree buffers 2.309, hold
buffers 0.602 (2,001), port buffers 0.610, repair buffers and inverters 2.237 and other logic
1.642 mW, 11.301 mW in all.

What it shows
-------------

- The hold margins are a real cause: 0.2 mW of hold buffers came off with the margin, with the
  rest of the layout unchanged (s14). That is not enough alone for the goal (0.07 mW over it), and
  the same run put the spill input path under the setup guard, which the last routed repair then
  lifted for 0.03 mW (s16).
- As in ``runs/g1-power-3.rst``, a change that rebuilds the layout from the tree stage moves its
  power by more than the change saves (s15: +0.32 mW over s14, most of it in the recovery that
  was taken back).
- The recovery's margin rule, 2 ps above the worst slack where that is larger than 10 ps, made the
  round fail in s15, where the worst stood at +12.4 ps; a margin of 10 ps would have left no path
  under it. This is a weakness of the rule in ``tools/power_recover_route.tcl``, which s13 did not
  meet, since its worst slack before the recovery stood under 10 ps.

Not run
-------

The full sign-off was not run on s14 or s15, and ``make g1-groups``, ``make g1-equivalence`` and
the views on none of the three (``make g1-paths`` ran on s14 and s16). No layout of this record replaces
release 1.2's grade, whose release run had been made: taking s16 into a release needs its flow
settings committed, its figures recorded and the release run again. The goal stays open in
``signoff/pending``.
