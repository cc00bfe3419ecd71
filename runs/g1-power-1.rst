1 GHz grade: where release 1.1's standard-cell power goes
=========================================================

This record measures the grade of release 1.1 (commit cc287b1, ``final.def`` 6144f18d…) before
any power change. Sign-off's power check reads 20.494 mW at the workload at TT, of which
8.090 mW is counted as macros (the eight store macros at 1.0 mW each, and 0.090 mW on their
clock and data pins), so the grade's standard-cell power is 12.404 mW against the goal of
11.2 mW. The project's idle check read 10.465 mW at full load and 1.50 mW parked (14.3 %) on
the same layout.

Commands, on release 1.1's build of the grade and its sign-off run::

    scripts/power_compare.sh SIGNOFF_DIR CHECKS_DIR OUT        (make power-compare)
    make power-breakdown POWER_SIGNOFF=SIGNOFF_DIR ...          (scripts/power_split.tcl,
                                                                  scripts/power_breakdown.py)
    python3 scripts/idle_fractions.py --vcd CHECKS_DIR/power/workload.vcd

Every figure below is standard-cell power at TT (0.7 V, 25 C), clk at 1.000 ns.

The two figures
---------------

Each step changes one input of the power session, from the idle check's own to sign-off's, on
the same routed database. Steps a to d use the idle check's full-load window of the workload
(the 1,351 cycles in which ``dec_valid`` is high), steps d to f sign-off's database, SPEF, port
file (5 fF on each output, drivers ``BUFx4``) and libraries.

From ``make power-compare`` (``scripts/power_compare.sh``)::

    step        mW    change  input
    -       10.466            the idle check as reported, full-load window
    a       10.466    +0.000  the idle check's session: own SDC, propagated clocks, kit libraries, pin capacitance only
    b       13.879    +3.413  the same, with the extracted wires read by the timer
    c       13.879    +0.000  sign-off's SPEF in place of the session's extraction
    d       13.916    +0.037  sign-off's database, port file and libraries, no clocks
    e       12.412    -1.504  the whole run after reset in place of the full-load window
    f       12.404    -0.008  sign-off's own activity in place of the bench's
    -       12.404    +0.000  sign-off's power check as reported

The 1.94 mW between the figures has two causes:

- The idle check never counted a wire. Its session extracted the routed layout, but the
  extractor writes its result into the database only, and the timer reads parasitics from a
  SPEF file or from its own estimate. Every net kept its pin capacitance alone (``report_net``
  on ``clknet_leaf_14_clk``: 7.0 fF of pins, 0 fF of wire, where sign-off's SPEF gives 31.5 fF of
  wire). Read back, the session's extraction gives the same power as sign-off's SPEF (step c),
  so this is the whole of +3.41 mW.
- The windows differ. The idle check takes full load while the decoder offers groups, sign-off
  the whole run, whose reset, start and drain lower the average by 1.50 mW.

The port file and libraries add 0.04 mW, mostly the 5 fF load on each output. The two
simulations agree: the bench's VCD and sign-off's own toggle counts give the same power within
0.07 %.

The idle check is corrected
---------------------------

``scripts/power.tcl`` now writes the extraction to a SPEF file and reads it back, and counts
the drivers whose nets have wires in the layout but no parasitics in the timer.
``scripts/idle_power.py`` fails when that count is above zero or missing. On release 1.1's
three layouts the corrected check reads:

==========  ======================  ======================  =============
Layout      Full load (mW)          Parked (mW)             Idle share
==========  ======================  ======================  =============
A0          12.143                 1.596                 13.1 %
B0          12.120                 1.596                 13.2 %
grade       13.879                 1.722                 12.4 %
==========  ======================  ======================  =============

The released figures of 14.6 % (A0), 14.7 % (B0) and 14.3 % (grade) counted pins only. Wires
add more at full load than parked, so every share falls; the README lists the error as a known
weakness of release 1.1.

Where the power goes
--------------------

Sign-off's per-instance table split by kind. A flop counts on a free-running leaf when no clock
gate stands between it and ``clk``; the tree above the gates includes the eight buffers that
drive the store macros' clock pins. Parked is sign-off's session with the idle check's parked
window.

==============================  =========  =========  ==========
Kind                            Workload   Share      Parked
==============================  =========  =========  ==========
clk tree above the gates        0.960      7.7 %      0.959
clk gates (214 ``ICGx1``)       0.095      0.8 %      0.008
clk tree below the gates        1.640      13.1 %     0.001
flops on free-running leaves    0.777      6.2 %      0.674
flops below the gates           3.267      26.2 %     0.007
pclk tree and flops             0.034      0.3 %      0.038
combinational                   5.631      45.1 %     0.037
total                           12.404                1.724
==============================  =========  =========  ==========

By unit, with each logic cell given to the units whose registers it feeds:

========================  =========  ==========================================
Unit                      mW         Largest part
========================  =========  ==========================================
``u_operand``             3.166      logic 1.869, of which the ``data3`` cone
                                     1.044 and the ``opd_data`` cone 0.628
clock tree                2.618      below the gates 1.640
``u_rename_buffer``       2.103      logic 1.127, ``data_held`` cone 0.665
``u_rename``              1.951      logic 1.475
``u_checkpoint``          0.841      gated flops 0.760
``u_window_store``        0.539      logic 0.443
``u_spill_fill``          0.395      free-running flops 0.258
``u_drain``               0.359      logic 0.180
output ports              0.344
``u_apb``                 0.091      free-running flops 0.072
========================  =========  ==========================================

The largest consumers, with their activity:

- The eight store clock buffers (``BUFx12f``, 2.0 toggles a cycle), 30.2 uW each: their load
  is the macros' two clock pins of 50 fF.
- Buffers that the repairs added: 4,742 ``rebuffer`` cells (1.57 mW), 2,963 hold buffers
  (0.84 mW; 1,872 ``BUFx2`` and 964 ``BUFx4``, 1,186 of them behind input ports), 364 input
  and 497 output buffers (0.68 mW).
- The tree below the gates: 853 buffers, of which 145 ``BUFx12f``, 135 ``BUFx16f`` and 122
  ``BUFx24`` draw 1.27 mW.
- The 128 flops of the spill and fill beat register (0.158 mW) and the 32 of the APB read
  hold (0.038 mW): free-running, loaded through a hold mux, and idle in 99.5 % and 95.3 % of
  the workload's cycles.
- 1,552 flops that repair sized to ``SDFHx2`` (0.77 mW).

Idle fractions
--------------

Share of the workload's 1,601 cycles after reset in which a lane or port carries nothing
(sampled at each rising clk edge):

================================  ======
Lane or port                      Idle
================================  ======
decode, either slot               15.8 %
operand lanes 0 to 3              38.1 %, 39.6 %, 35.5 %, 37.1 %
operand slots 0 and 1             23.6 %
writeback pipes 0 and 1           61.6 %, 60.5 %
commit slots 0 and 1              50.7 %, 72.5 %
commit release                    53.8 %
commit flush                      98.4 %
spill/fill command                99.5 %
spill beats                       100 % (the workload spills nothing)
fill beats                        96.0 %
APB                               95.3 %
================================  ======

The idle budget
---------------

The goal asks for 1.2 mW off sign-off's 12.404 mW. The corrected idle check reads the grade at
13.879 mW full load and 1.722 mW parked. If the cut shows in full in the idle check's window
(about 1.35 mW, since the window is busier than the whole run), full load falls to about
12.53 mW and idle may reach 1.88 mW at 15 %, so idle power has about 0.16 mW in hand before any
step, and each added uW of leakage (which counts in both) takes 0.85 uW of it. A measure that
cuts only gated logic lowers full load faster than idle, so the share is measured after every
step. Parked, the tree above the gates (0.96 mW) and the free-running flops (0.67 mW) are 95 %
of idle power.

What follows from it
--------------------

- RTL: the beat register and the APB read hold run free and idle in almost every cycle, so
  each gets a clock gate (``grade/03-beat-and-hold-gates.patch``). The ``data3`` and
  ``opd_data`` cones switch in the 23.6 % of cycles in which no group is in the stage, so their
  selects and compares are forced off there (``grade/04-quiet-operand-selects.patch``).
- Layout: the repairs' buffers and sizes are chosen for area and timing alone. The layout pass
  has placement and repair price the power of the workload, and recovers power on cells with
  slack after the last repair.
- Not taken: the store clock buffers load the macros' clock pins, which run every cycle, and
  gating them needs a gate per macro ahead of the buffer and a new hook in the tree stage. The
  rename buffer's 72 free-running head flops change in most busy cycles.
