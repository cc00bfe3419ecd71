1 GHz grade: chains kept whole in global placement, and power recovery path by path
====================================================================================

This record follows ``runs/g1-power-2.rst``, whose last run (s7) left the grade's global placement
with two scan chains cut and its power recovery taken back as a whole. It covers runs s8 to s13.
Each layout was built with ``make g1-final`` in a build folder of its own (``G1_BUILD``): s8 and
s13 from this checkout's hooks, s9 in a second checkout of the same commit with the one line
quoted below added, and s10 to s12 with the routed hook given on make's command line
(``POST_DETAIL_ROUTE_TCL``) from a file outside the repository, whose content is quoted below. Standard-cell power is sign-off's (``signoff run signoff/rwf_1ghz.toml --only
power``, ``power_mw - macro_power_mw``), setup and hold those of the routed reports of ``make
route`` (extracted, SS and FF), the SLVT share that of the final DEF.

.. image:: g1-power-3.png
   :width: 380
   :alt: routed layout of run s13 in A0's outline: logic to the west and centre, the macro columns to the east

=====  ===================================  ========  ========  ========  =======
Run    Change                               Power     Setup SS  Hold FF   SLVT
                                            (mW)      (ps)      (ps)      share
=====  ===================================  ========  ========  ========  =======
s5     (``runs/g1-power-2.rst``)            11.451    +27.1     +13.9     2.24 %
s7     s5 with port buffers kept, global    11.922    +14.1     +15.8     1.42 %
       placement not priced
s8     s7 with global placement priced      11.599    +2.4      +12.9     1.20 %
       and the logic kept there
s9     s8 with slack beyond the target      11.747    +14.9     +15.5     2.32 %
       spent for area and power
s10    s8 with the recovery sizing path     not run   +3.9      +12.8     not read
       by path, margin 10 ps (taken back)
s11    s10 with the margin 2 ps above the   11.249    +6.7      +11.2     0.57 %
       worst slack, 15 ps at least
s12    s11 with the port budgets read       11.252    +8.2      +11.2     0.47 %
       again on the routed tree, margin
       10 ps
s13    s12 with the flow's barred cells     11.481    +7.7      +11.2     0.44 %
       kept out of the routed repairs
=====  ===================================  ========  ========  ========  =======

Runs
----

- s8: ``tools/power_test_place.tcl`` prices global placement for power again and sets
  ``set_opt_config -keep_logic 1`` there; ``tools/power_test_place_end.tcl`` sets it back to 0
  before the step writes its database, which keeps the setting (read back with
  ``report_opt_config``). ``make g1-check-floorplan`` on s8's global placement passed every item:
  ``16 chains, 16 configured``, ``chains of 870 to 871 flops``, ``13927 of 13927 scan flops
  stitched``. Power fell by 0.32 mW against s7, against the 0.47 mW of s5, whose placement could
  rebuild logic. Its setup fell to +2.4 ps; the router's recovery did not start (below).
- s9: ``set_opt_config -spend_slack 1`` added at the end of ``tools/power_test.tcl``, so in every
  priced step, to give the slack beyond the target to power where s5 had left +27.1 ps unused. Setup rose to +14.9 ps, the recovery round was taken
  back (``WNS 13.409, TNS -0.1``), the repairs' buffers grew from 1,996 to 2,372 and power rose by
  0.15 mW over s8. Not kept.
- Why the router's recovery did nothing in s8: its log reads ``Routed: setup slack 10.532`` before
  the round, and the round starts only with 1 % of the period (10 ps) above its margin of 10 ps.
  The routed report of the same layout reads +2.4 ps on ``sf_wdata_ready`` into the beat register.
- s10: the recovery as ``repair_timing -recover_power 100 -setup_margin 10`` after the routed
  repair, on ``extract_parasitics -for_timing -exact``, then ``detailed_route`` with the stage's
  arguments and the router's routed repair for hold (``tools/route_repair.tcl``). The exact extraction read the same 10.5 ps as
  the router's selective one, so selective extraction was not the cause of the 8 ps. The sizing
  (6,089 cells) left ``u_operand.data3[240]`` at 8.947 ps and was taken back whole: the router's message
  of a round taken back (its form is in ``tools/log_excerpts.rst``) read WNS 8.947, TNS -1.1 and
  area -1.2 %.
- s11: the same with the margin set to the larger of 15 ps and 2 ps above the worst slack, so that
  the repair first lifts the worst ends and then gives the rest back. It was kept: 5,900 cells
  resized (3,999 down, 1,032 up, 869 to another threshold voltage), area -1.0 %, and power fell by
  0.35 mW against s8. The router then read +14.6 ps and the routed report +6.7 ps on
  ``sf_wdata_ready``.
- The gap of 6.6 ps (s10) and 7.9 ps (s11) between the router and the reports lies in the port
  budgets. They count from the mean clock arrival at the registers, which sign-off's helper finds
  when the constraints are read; the route stage still times the figures that the tree stage found
  on estimated clock wires, while the reports and sign-off read the constraints again on the
  routed tree.
- s12: the hook reads the constraints again after the exact extraction, with the hold checks
  that the tree stage puts back for shift (``flow/tree_repair.tcl``), so the port budgets count
  from the routed tree. The router then read 4.0 ps where the report reads 3.9 ps, and after the
  recovery (margin 10 ps, 6,046 cells) 8.4 ps where the report reads +8.2 ps. Power 11.252 mW.
- s12's cells showed that the recovery had used cells that the flow bars: 1,268 ``HB1xp67`` and
  about 2,600 other cells of the ``xp`` and ``x1p`` sizes. The route stage sets no list of barred
  cells. s13 sets the flow's list (``set_dont_use $::env(DONT_USE_CELLS)``) at the start of the
  hook, before the routed repair. The recovery then resized 2,682 cells (1,803 down, 109 up, 770 to
  another threshold voltage), and no cell of a barred size is in s13's final DEF. Power rose by
  0.23 mW over s12, and stands 0.12 mW under s8.

The hook of s12, from a file outside the repository (s10 and s11 differ as described), was
``tools/power_recover_route.tcl`` of commit 12b309c without its ``set_dont_use`` line: the routed
repair (then ``flow/route_repair.tcl``, now ``tools/route_repair.tcl``), exact extraction, the
constraints read again with the four hold lines of ``flow/tree_repair.tcl``, the margin as the
larger of ``RWF_RECOVER_MARGIN`` and 2 ps above the worst slack, ``repair_timing -recover_power
100 -setup_margin`` at that margin, ``detailed_route`` with the stage's arguments, and the routed
repair again for hold.

s13 is this hook with ``set_dont_use`` first, committed as ``tools/power_recover_route.tcl``
(commits 5fb58da and 12b309c, ``RWF_RECOVER_MARGIN = 10`` in ``flow/config_1ghz.mk``). Built
again in ``build/g1`` from the committed flow, it gave the same ``final.def`` (3a3ef04c…) as
the layout measured here, and s12 built in ``build/g1`` from the working tree gave the same
``final.def`` as in ``build/g1-s12``.

Power by kind
-------------

From sign-off's per-instance power, by cell and by the name that the flow gives each inserted
cell (mW, with the count of cells):

======================================  ================  ================  ================
Kind                                    s8                s12               s13
======================================  ================  ================  ================
registers and the lockup latch          3.831 (13,928)    3.789 (13,928)    3.805 (13,928)
clock gates                             0.096 (216)       0.096 (216)       0.096 (216)
clock tree buffers                      2.556 (1,214)     2.556 (1,213)     2.555 (1,213)
hold buffers                            0.796 (2,646)     0.686 (2,646)     0.777 (2,647)
port buffers                            0.612 (861)       0.553 (861)       0.606 (861)
repair buffers and inverters            1.386 (4,180)     1.336 (4,180)     1.343 (4,180)
other logic                             2.321 (31,420)    2.235 (31,421)    2.298 (31,421)
standard cells                          11.599            11.252            11.481
======================================  ================  ================  ================

The recovery moved no cell and added or took out none: it changed sizes and threshold voltages.
Of its 0.35 mW in s12, 0.11 mW came from hold buffers and 0.06 mW from port buffers, nearly all
of it by cells of the barred sizes (754 ``HB1xp67`` among the hold buffers, 482 among the port
buffers); with those barred (s13) it kept 0.12 mW. The clock tree and the clock gates did not
move. Sign-off's ``power_mw - macro_power_mw`` counts the macros' pins (0.114 mW) with the
macros.

Groups of s13
-------------

``make groups`` on s13's routed database (extracted, SS)::

    group                         slack ps  levels  path
    rename loop                       10.4      16  u_rename.head[29] -> u_rename.result_location[26]
    decode in (others)                10.7      11  dec_dst_name[5] -> u_rename.dec_ready
    commit in                          9.3       8  cmt_release -> u_rename.dec_ready
    writeback in (wb_tag)              9.2      16  wb_tag[7] -> u_operand.data3[49]
    writeback in (wb_data)            16.1      12  wb_data[84] -> u_operand.data3[212]
    spill in (sf_wdata_ready)          7.7      14  sf_wdata_ready -> u_spill_fill.beat_data[44]

Where this leaves the goal
--------------------------

No layout of the pass meets 11.2 mW with every other target of the grade. The grade of release
1.2 is s13: 11.481 mW, 0.92 mW (7.4 %) under release 1.1's 12.404 mW and 0.28 mW over the goal,
with every other target held (its sign-off in ``runs/release-1.2.rst``). ``signoff/pending``
keeps the goal open with that figure.

The attempts, each on a cause in the breakdown of ``runs/g1-power-1.rst``: the workload's power
priced in every layout step (s1, s8), the router's recovery after the routed repair (s2 to s6),
the tree's slew aim (s5), slack beyond the target spent on power (s9), and the recovery path by
path on exact extraction with the port budgets of the routed tree (s10 to s13). Lower figures came
only from layouts that broke another target: s2 (11.208 mW, +1.1 ps of setup under the 5 ps
guard), s12 (11.252 mW, 3,900 cells of the barred sizes) and s5 (11.451 mW, a scan link cut at
global placement and a port without a buffer).

What limits it:

- The registers (3.8 mW) and the clock tree with its gates (2.65 mW) are over half of the figure.
  No layout step of this pass moved them by more than 0.05 mW; they move with the RTL (more or
  higher clock gates) and the tree.
- Before the recovery the worst port path (``sf_wdata_ready`` into the beat register) stands at
  +4 ps, so the recovery first lifts it and then gives back only the slack above 10 ps; it resized
  2,682 cells in s13.
- The layouts move by 0.2 to 0.5 mW with any change of the netlist or of a step, as large as the
  remaining gap, so no single setting of the flow can be judged by one run.
