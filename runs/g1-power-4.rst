1 GHz grade: hold repair margins after release 1.2 (runs s14 and s15)
=====================================================================

This record follows ``runs/g1-power-3.rst`` and release 1.2 (``runs/release-1.2.rst``), whose
grade is run s13 at 11.481 mW. It covers two layouts built after that release's run, each with
``make g1-final THREADS=8`` in a clone of commit acb4b3d with a build folder of its own and the
changes quoted below, which are not committed: the released flow stays that of s13. Standard-cell
power is sign-off's (``signoff run signoff/rwf_1ghz.toml --only power``, ``power_mw`` less the
8.114 mW of the macros and their pins), setup and hold those of the routed reports of ``make
route`` (extracted, SS and FF), and the other figures those of ``make g1-checks`` on each layout.
The full sign-off was not run on either.

.. image:: g1-power-4.png
   :width: 380
   :alt: routed layout of run s14 in A0's outline

The picture is s14's ``final.def`` (``make picture``).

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
s14    hold margins 5 ps at the tree stage   11.272    +4.0      +10.5     0.38 %   11.2 %
       and after routing
s15    hold margins 2 ps at both, and setup  11.592    +12.2     +6.9      3.28 %   11.3 %
       aimed at 5 ps in the last routed
       repair
=====  ====================================  ========  ========  ========  =======  ======

Both layouts passed ``make g1-checks``: 16 chains that shift (870 to 871 flops), every control
output defined after reset in the netlist and the RTL, spares 2.10 % and 2.08 % with the farthest
core point 19.49 um from a cluster.

- s14 (``final.def`` 14699f57…): ``export HOLD_SLACK_MARGIN = 5`` and ``export
  RWF_ROUTED_HOLD_MARGIN = 5`` added to ``flow/config_1ghz.mk``. The hold buffers fell from 2,647 to
  1,902 and from 0.777 to 0.574 mW; no other kind moved by more than 0.01 mW (table below). The
  routed hold slack at FF stayed +10.5 ps: the router pads endpoints that meet hold narrowly on its
  own rule, above the margin (``tools/log_excerpts.rst``). Run s4 of ``runs/g1-power-2.rst`` had
  tried hold repaired to 5 ps above the uncertainty in an earlier flow, where it saved 0.06 mW of
  hold buffers and its recovery round was taken back. Before the recovery the worst setup slack read +0.3 ps, the recovery
  lifted it to +4.4 ps, and the routed report reads +4.0 ps on ``sf_wdata_ready`` into
  ``u_spill_fill.beat_data[47]``, under the recovery's written guard of 5 ps. Power is 0.07 mW over
  the goal, so s14 misses it, and its setup misses the guard.
- s15 (``final.def`` 9fe9fa2d…): the hold margins at 2 ps, which still covers the 0.8 ps by which
  the router's hold slack differed from sign-off's in s13, and a setup margin of 5 ps on the last
  routed repair of ``tools/power_recover_route.tcl``, to lift s14's worst path to the
  guard. The layout changed from the tree stage on: the worst setup slack read +12.4 ps before the
  recovery, so its margin was 14.4 ps (2 ps above the worst), the sizing left 5 endpoints under
  that margin, and the router took the whole round back (TNS -6.6 ps against -3.5 ps; the line is in
  ``tools/log_excerpts.rst``). With no recovery, power rose to 11.592 mW, and the hold buffers were 2,375 at
  0.645 mW, more than in s14 at the lower margin. Not kept.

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

The sum of s14 reads 11.274 mW against sign-off's 11.272 mW, from rounding of the macros' pin power.

What it shows
-------------

- The hold margins are a real cause: 0.2 mW of hold buffers came off with the margin, with the
  rest of the layout unchanged (s14). That is not enough alone for the goal (0.07 mW short), and
  the same run put the spill input path under the setup guard.
- As in ``runs/g1-power-3.rst``, a change that rebuilds the layout from the tree stage moves its
  power by more than the change saves (s15: +0.32 mW over s14, most of it in the recovery that
  was taken back).
- The recovery's margin rule, 2 ps above the worst slack where that is larger than 10 ps, made the
  round fail in s15, where the worst stood at +12.4 ps; a margin of 10 ps would have left no path
  under it. This is a weakness of the rule in ``tools/power_recover_route.tcl``, which s13 did not
  meet, since its worst slack before the recovery stood under 10 ps.

Not run
-------

The full sign-off, ``make g1-groups``, ``make g1-equivalence`` and the views were not run on s14
or s15. Neither layout replaces release 1.2's grade. The goal stays open in ``signoff/pending``.
