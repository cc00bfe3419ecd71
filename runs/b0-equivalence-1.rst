B0's equivalence proof
======================

Release 1.0 left ``make b0-equivalence`` open: the job that proves a routed netlist equal to the
RTL ended INCONCLUSIVE on B0's routed netlist against B0's RTL, after four attempts that varied its
settings. This record finds where that job stops, proves B0 by a method of another kind, and shows
the new proof failing on a faulty netlist. The layouts are those of release 1.0: the build below
gave A0's ``final.def`` sha256 ``3b5bf1c60fdd`` and B0's ``b14ce4280d7e``, the same as a build of
commit 929300d (``runs/release-1.0.1.rst``).

Where the direct job stops
--------------------------

The direct job (``make b0-equivalence-direct``, the ``make b0-equivalence`` of release 1.0) was run
once more on the build of commit 929300d, with B0's synthesis stages as hints and its 600 s budget:

.. code-block:: text

   hints: data only. With them: ladder: budget-exhausted: 57241 compare points are not decided:
          apb_prdata[0], apb_prdata[10], apb_prdata[11], ...
   diagnosis: points that differ, with registers paired by name or behaviour (23): _17731_[0]:data,
              _17731_[1]:data, _17731_[2]:data, _17731_[3]:data and 19 more
   diagnosis: registers without partner (no port rests on them): golden _17702_[36],
              golden _17702_[37], golden _17702_[38], golden _17702_[39] and 12 more
   diagnosis: no trace: runs made paired registers differ, but no port showed it
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It used 578 s of wall time, 2,075 s of CPU and 2.7 GB. What the report names:

- ``_17731_`` is the RTL's ``u_apb.apb_prdata``, the 32 pclk read-data flops of the bridge, paired
  with ``u_apb.apb_prdata[i]$_DFFE_PP_``. The leaves of the 23 points that differ are the bridge's
  ``bridge_state``, ``clk_reset_previous`` and ``u_reset_crossing.q`` on pclk, and ``read_hold``,
  the 32 clk flops that hold the answer until pclk takes it.
- The 16 golden registers without partner are ``u_operand.stage2`` and ``stage3`` bits 36 to 43,
  which nothing reads and synthesis drops (14,017 registers in the RTL, 14,001 in the netlist).
  They rest on no port.
- The bridge's flops carry the same names in B0's synthesized netlist and in B0's routed netlist:
  110 flops under ``u_apb`` in each, none missing on either side, so none is merged away. Both
  syntheses keep each register's polarity (``tools/README.rst``, Synthesis). Names, merges and
  inversions therefore do not part them.

The hints record how one synthesis run turned the RTL into its netlist. B0's routed netlist is not
the output of a synthesis run: it is A0's synthesized netlist, placed and routed, with B0's two
changes made by hand on spare cells. B0's stages therefore do not describe it, and A0's stages
describe all but the changed logic; with either, the hint ladder stops with compare points
undecided. Without the ladder the search pairs registers by behaviour, and at the bridge's read
path its random runs made paired registers differ while no port showed a difference, so it found
no relation. The same job proves A0's routed netlist, whose stages are its own, in 28 s. Why the
behaviour search parts at this path and not elsewhere was not traced further; the sign-off
command's ``rtl`` check also leaves 11 points of ``u_apb.read_hold`` to random runs on both
steppings.

The proof in two steps
----------------------

``make b0-equivalence`` now proves B0 as a metal-only change is usually proved:

1. B0's routed netlist (written from ``build/b0/final.odb``) against B0's own synthesized netlist,
   gate to gate, with no hints and registers free (the netlist job in ``tools/``). This step
   proves that the hand-made changes turn A0's netlist into one equal to what synthesis makes of
   B0's RTL.
2. B0's synthesized netlist against B0's RTL, with the job of ``make equivalence`` and B0's own
   synthesis stages as hints, the step whose hints fit.

The scan outputs are taken off both netlists (``scripts/drop_port.py`` drops ``scan_out`` and its
16 tie cells from the synthesized netlist, which ties it low) and ``scan_en`` and ``scan_mode`` are
held low, as in ``make equivalence``. Run on the scratch build of commit c949327 with
``THREADS=8``:

=============================================  ===========================  =======================
Step                                           Answer                       Registers, golden and
                                                                            candidate
=============================================  ===========================  =======================
routed netlist against synthesized netlist     EQUIVALENT (exit 0), the     14,001 and 14,001
                                               Lean checker accepted the
                                               certificate; under 60 s
synthesized netlist against B0's RTL           EQUIVALENT (exit 0); the     14,017 and 14,001
                                               hints served; about 60 s
=============================================  ===========================  =======================

The whole target took 81 s. ``make signoff`` of release 1.0.1 runs it again
(``runs/release-1.0.1.rst``).

The proof failing on a faulty netlist
-------------------------------------

``make b0-equivalence-bad`` copies B0's routed netlist and moves input A of ``spare_62_gate_3``,
change 2's set gate, from ``eco_fill_beat_n`` to ``eco_fill_poison``
(``tests/cases/b0_equivalence_bad/set_input.sed``, exactly one line changed), and passes only if
step 1 then ends with a difference (exit 1). It did, in about 2 minutes:

.. code-block:: text

   Found difference for PO: apb_prdata[1] (index 0)
   diagnosis: suspect: spare_62_gate_3 (NOR2x1_ASAP7_75t_L) net eco_fill_error_set, should be the
              golden's _41796_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)
   the proof found the difference, as it must

Methods
-------

==========================================  ===========================================
Method                                      Result
==========================================  ===========================================
direct job, B0's stages, A0's stages, a     INCONCLUSIVE every time (release 1.0, and
2,400 s budget, mode ``reset``              once more above)
two steps, gate to gate then synthesized    proved; fails on the moved set input
netlist to RTL
==========================================  ===========================================

A register correspondence for the bridge, or an open tool in place of the direct job, was not
tried, since the two-step proof closed the item. ``make b0-equivalence-direct`` keeps the direct
job as a listed miss (README, Known weaknesses). ``make b0-equivalence-bad`` needs B0's layout and
is not in CI.
