Read-back of the A0 hand-off views
==================================

This run reads back the hand-off views of the A0 block. The layout was built with ``make final``
at commit 73885c3 (frozen RTL, ``RB_DEPTH`` 24, ``final.odb`` sha256 ``e3ff60d20aab``) and copied
into a build folder of its own with its stage stamps, and ``make views views-check THREADS=4`` was
run on it at commit 7afe8b5. ``handoff/readback.txt`` is the file of that run, which took about
five minutes. It ends in::

    views-check: PASS

Cause
-----

The hand-off SDCs were copies of ``constraints/rwf_func.sdc`` and ``rwf_shift.sdc``. Both source
the sign-off command's ``sdc.tcl`` by its install path and take every port budget from its
``at_mean_arrival``, so neither could be read on a machine without that command. The timing
models were written from a copy of the same kind.

Fix
---

``make views`` now reads each mode's constraints on the extracted layout in the router and writes
them back with ``write_sdc``. The choice of reference register made by ``at_mean_arrival`` is kept as a
``-reference_pin`` to a register of the netlist, and every other value is a number. The model
constraints are written back the same way in the SS session, and the TT and FF models are written
from that file. ``views_check.py standalone`` fails a hand-off SDC that sources a file, holds a Tcl
variable or expansion, or names the path of ``sdc.tcl`` or one of the 14 procs and namespaces it defines:

====================  =====================================  ==============================
SDC                   Before                                 After
====================  =====================================  ==============================
``rwf_func.sdc``      76 lines, sources ``sdc.tcl``, FAIL    2,742 plain commands, PASS
``rwf_shift.sdc``     42 lines, sources ``sdc.tcl``, FAIL    2,728 plain commands, PASS
``rwf_model.sdc``     75 lines, sources ``sdc.tcl``, FAIL    2,338 plain commands, PASS
====================  =====================================  ==============================

Model against flat timing
-------------------------

At each corner the model is read with ``rwf.lef`` into a wrapper (``rwf_wrapper``, one instance
``u_rwf``, every port through), and the netlist is read flat with ``rwf.spef`` and the store
macro's view. Both sessions take ``rwf_func.sdc``. In the wrapper each delay that counts from the
reference register is moved by that register's clock arrival in the flat session of the same
corner, since the register is not a pin of the model. At SS (ps):

===============  ======  ======  ==========
Port             Model   Flat    Difference
===============  ======  ======  ==========
dec_valid        98.81   98.01   +0.8
dec_src_name[0]  309.19  308.10  +1.1
cmt_release      118.84  120.01  -1.2
wb_valid[0]      96.13   95.44   +0.7
sf_rdata_valid   289.14  287.08  +2.1
dec_ready        253.92  267.25  -13.3
opd_data[0]      408.46  421.64  -13.2
sf_wdata_valid   387.91  401.12  -13.2
sf_cmd_ready     430.46  443.51  -13.1
opd_valid[0]     259.24  272.17  -12.9
===============  ======  ======  ==========

At TT the inputs differ by -1.6 to +1.9 ps and the outputs by -9.1 to -9.4 ps, and at FF by -1.4
to +1.9 ps and -7.4 to -7.6 ps. The outputs are tighter in the model because flat timing credits
the clock path that the launching register shares with the reference register, which the model
cannot see. The flat report of ``dec_ready`` at SS shows it::

    1111.0 1111.0   clock clk (rise edge)
     357.5 1468.5   clock network delay (propagated)
     -30.0 1438.5   clock uncertainty
       9.6 1448.1   clock reconvergence pessimism

The tolerance is set at 15 ps. The first try left the derates out of the wrapper, and the
outputs then read 15 to 22 ps looser than flat, because the model's arcs do not carry the late
derate. With the derates kept they agree as above.

The flat session found 1,057 drivers without parasitics and none with a load. They are 1,008
outputs of spare gates and 49 ``CON`` outputs of ``FAx1`` cells, which nothing reads.

Other views
-----------

======================  ===========================================================================
View                    Result
======================  ===========================================================================
Liberty by corner       clock-to-output mean 645.1 ps at SS, 440.4 at TT, 322.6 at FF; every one
                        of the 497 outputs is faster at FF than at TT and at TT than at SS
GDS                     top cell ``rwf`` alone, bounding box (0, 0) to (171.288, 132.840) um as in
                        the LEF, 238 cells, none empty beside ``fakeregfile_64x64``
Spare map               1,221 spare cells, each in ``rwf.v`` as the listed cell and inside the die
======================  ===========================================================================

``make views-check-bad`` fails as it must on each of its three inputs: the source
``rwf_func.sdc``, a fast view that carries the slow clock-to-output (``dec_ready`` 700.5 ps at FF
and at SS), and a model run at SS with the fast view loaded, whose outputs read 262 to 349 ps
looser than flat timing.

Not checked
-----------

- Hold through the model was not compared with flat timing in this run, and the hold rule given
  in ``doc/integration.rst`` for the reference arrival was untested. A later run compares hold at
  FF on both steppings (``runs/views-readback-hold.rst``).
- ``rwf_shift.sdc`` was checked to stand alone but not timed. Neither SDC was compared with the
  source constraints command by command.
- The model constraints pick another reference register than ``rwf_func.sdc`` (without a driving
  cell on ``clk`` the latencies differ slightly). The models' arcs do not depend on it.
- The LEF was read only for the wrapper and its outline. Its pins were not compared with the
  GDS or the DEF.
- Only ten ports were timed, all on ``clk``. The APB ports on ``pclk`` and the scan ports were not.
- Sign-off was not run on this layout. It is a rebuild of the frozen RTL and not the layout of
  ``a0-signoff-2``: synthesis gave 42,518 cells here against 42,510 there, with 49,607 placed in
  both.

Run of record
-------------

``make signoff`` from a clean clone of commit 929300d wrote and read back the views of both
steppings (``make views views-check`` for A0, ``make b0-views`` and ``make views-check
BUILD=build/b0`` for B0). Both ended in ``views-check: PASS``, with no unannotated driver that
has a load. Setup slack at SS by port, model against flat:

===============  ============  ============  ============  ============
Port             A0 model      A0 flat       B0 model      B0 flat
===============  ============  ============  ============  ============
dec_valid        99.35         99.47         99.35         99.46
dec_src_name[0]  288.17        287.29        288.15        287.26
cmt_release      128.61        130.71        128.58        130.68
wb_valid[0]      56.50         54.52         56.48         54.50
sf_rdata_valid   235.13        233.27        230.31        228.44
dec_ready        205.77        219.09        205.73        219.06
opd_data[0]      398.86        412.02        398.84        412.01
sf_wdata_valid   374.00        387.38        373.96        387.36
sf_cmd_ready     414.82        427.84        414.79        427.81
opd_valid[0]     288.34        302.13        288.32        302.12
===============  ============  ============  ============  ============

Outputs read 13.0 to 13.8 ps tighter in the model at SS, 9.4 to 9.7 ps at TT and 7.7 to 8.0 ps at
FF, inside the 15 ps tolerance. B0's spare-cell map marks the four spares that change 2 took, and
notes the gate that change 1 rewired.

