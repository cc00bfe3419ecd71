Hold through the hand-off models
================================

The read-back of the hand-off views now compares hold slack through each stepping's FF model with
flat timing, beside setup at every corner. The layouts of both steppings were built with ``make final
b0-final b0-synth THREADS=8`` at commit b8d88fb, from the RTL, flow and changes of the run of record
(A0 ``final.odb`` sha256 ``a58254400f80``, B0 ``19e891b2ca2a``), and copied with their stage stamps
into a build folder of its own. At commit aa317bd ``make views views-check THREADS=4``, ``make b0-views
THREADS=4`` and ``make views-check BUILD=build/b0 THREADS=4`` were run on them, and every stage was
kept::

    final: inputs unchanged (ee335057c762), kept
    b0-final: inputs unchanged (107ef2b01c0c), kept

Both read-backs end in ``views-check: PASS``, with no unannotated driver that has a load. Writing
and reading back the views took about 1.5 minutes for each stepping.

Method
------

``scripts/views_flat.tcl`` and ``scripts/views_model.tcl`` report the worst hold slack from each of
the five inputs and to each of the five outputs at FF, in the same sessions that report setup. The
wrapper's constraints move each port's hold delay by the reference register's clock arrival as
``doc/integration.rst`` gives it: early for input delays, late for output delays. Each FF model is
written in a session with only the FF libraries loaded, as before.

Hold slack at FF
----------------

Model against flat, in ps:

===============  =====  =====  ==========  =====  =====  ==========
\                A0                        B0
---------------  ------------------------  ------------------------
Port             Model  Flat   Difference  Model  Flat   Difference
===============  =====  =====  ==========  =====  =====  ==========
dec_valid        38.82  39.51  -0.7        38.08  38.78  -0.7
dec_src_name[0]  44.99  46.60  -1.6        44.25  45.87  -1.6
cmt_release      46.52  45.46  +1.1        45.79  44.73  +1.1
wb_valid[0]      44.41  46.92  -2.5        43.68  46.19  -2.5
sf_rdata_valid   49.59  52.04  -2.4        49.94  52.40  -2.5
dec_ready        84.64  87.33  -2.7        85.58  88.27  -2.7
opd_data[0]      28.61  31.46  -2.9        29.54  32.40  -2.9
sf_wdata_valid   55.97  58.78  -2.8        56.91  59.72  -2.8
sf_cmd_ready     43.39  46.19  -2.8        44.33  47.13  -2.8
opd_valid[0]     70.87  73.80  -2.9        71.81  74.74  -2.9
===============  =====  =====  ==========  =====  =====  ==========

The model is never looser than flat by more than 1.1 ps, so it hides no hold miss at these ports.
Setup at every corner reads as in ``runs/views-readback-a0.rst`` (outputs 13.0 to 13.8 ps tighter
at SS, 9.4 to 9.7 ps at TT and 7.7 to 8.0 ps at FF).

Every output is 2.7 to 2.9 ps tighter in the model. Flat timing credits the clock path that the
launching register shares with the reference register, 4.8 ps on every output of both steppings
in hold as in setup, and the model cannot. Its clock-to-output arcs read 2 to 3 ps later than the
flat paths, which makes setup tighter by as much (7.7 to 8.0 ps in all at FF) and gives part of the
credit back in hold. A0's ``dec_ready``, flat::

     185.5  185.5   clock network delay (propagated)
      49.5  235.0 ^ u_rename.dec_ready$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     ...
       0.8  303.9 v dec_ready (out)
      -4.8  216.5   clock reconvergence pessimism
      87.3   slack (MET)

and through the model::

       8.3    8.3   clock network delay (propagated)
     297.7  305.9 v u_rwf/dec_ready (rwf)
       0.0    8.0   clock reconvergence pessimism
      84.6   slack (MET)

The inputs get no such credit in flat timing (0.0 ps on each), and they differ by -2.5 to +1.1 ps,
about as much as setup does on inputs at every corner (-2.7 to +2.0 ps). Why the outputs' arcs read
later was not traced further.

Tolerance
---------

Hold is judged within ``VIEW_HOLD_TOLERANCE``, 5 ps, of its own beside the 15 ps of setup. The
shared clock path (4.8 ps at FF) is the one part of hold that the model cannot represent, and the
tolerance is that credit rounded up. A difference beyond it, in either direction, means a wrong
model. The largest difference seen is 2.9 ps.

``make views-check-bad`` fails on its fourth input as it must. The fast model log keeps the setup
figures of A0's good model and takes its hold figures from an FF model written with the SS
libraries loaded too. Setup then agrees, and hold does not:

===============  ======  =====  ==========
Port             Model   Flat   Difference
===============  ======  =====  ==========
dec_valid        -55.97  39.51  -95.5
dec_ready        357.91  87.33  +270.6
opd_data[0]      252.77  31.46  +221.3
===============  ======  =====  ==========

Such a model shows every output over 200 ps looser in hold than it is. The judgement also fails when
a hold figure is missing, reads ``none`` or ``nan``, or carries a unit. This was tried on edited copies
of A0's logs, which are not kept as test cases.

Not checked
-----------

- Hold was compared at FF only. SS and TT were not timed for hold.
- Only the same ten ports on ``clk`` were timed. The APB ports on ``pclk``, the scan ports and the
  asynchronous resets, whose hold checks are dropped, were not.
- The model's hold tables were read only at the slew and load of the hand-off SDC's driving cell
  and port load. Another driver at the core's level moves them, and that was not tried.
- Sign-off was not run on these layouts, and ``rwf_shift.sdc`` was again not timed.
