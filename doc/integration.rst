Integrating Tridymite-RWF
=========================

Tridymite-RWF is delivered as one hardened block, ``rwf``, for each core of
the die. This page tells you how to place it in the core, what its ports
expect from their neighbours, and which views you receive. The behaviour at
the ports is specified in :doc:`interface`.

Placement in the core
---------------------

The block is a rectangle with a 1.3:1 aspect ratio, wide side east-west. Its
pins are grouped by edge, and you should abut the neighbours on those edges.

=====  ================================================  =====================
Edge   Ports                                             Neighbour
=====  ================================================  =====================
west   ``dec_*``, ``cmt_*``                              decode and the reorder buffer
east   ``wb_*``, ``opd_*``                               issue side and the execution pipes
south  ``sf_*``                                          L1 data cache
north  ``apb_*``, ``clk``, ``pclk``, ``rst_n``,          clock and reset entry, APB
       ``preset_n``, ``scan_*``                          fabric, scan
=====  ================================================  =====================

Signals use M1 to M7. The core's power grid passes over the block on M8 and
M9, and the block's supply pins (``VDD``, ``VSS``) are on M9 at the core's
pitch, so you connect them by vias from your M9 straps. The static drop was
computed with each rail's bumps 43.2 um apart, each on a crossing of its own
rail's M8 and M9 straps (the places are listed in :doc:`plan`, Power grid).
Place the block so that your bumps land there, because a bump between two M8
straps adds drop along the thin M9 strap.

Port budgets
------------

The block was closed against the following external delays, counted from the
mean clock arrival at the block's port registers. Every input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R`` and every output to carry 5 fF.

=============================  =======  =========  ============================
Ports                          Clock    Budget     Reason
=============================  =======  =========  ============================
``dec_*`` inputs               clk      500 ps     decode is across the west edge
``dec_ready``                  clk      500 ps
``cmt_*``                      clk      610 ps     the reorder buffer is across the core
``wb_*``                       clk      400 ps     the pipes abut the east edge
``opd_*``                      clk      445 ps
``sf_*``                       clk      390 ps     each way
``apb_*``                      pclk     2.0 ns     each way
``scan_*``                     clk      40 %       of the period, in every mode
=============================  =======  =========  ============================

In the scan shift mode every port is held to 40 % of the 10 ns period.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous in function. In the scan shift mode
both must come from one tester source, in phase, at 100 MHz. Each reset is
synchronized inside the block and must be held low for at least four cycles
of its own clock. You may reset either domain alone. The outcome of every
transfer in flight when a reset asserts is given in :doc:`interface`.

Rules for the core
------------------

The core must keep the rules listed under *Rules for the core* in
:doc:`interface`. The ones that most often break an integration are these:

- The writebacks of flushed operations must be dropped from the edge after
  the flush, or the block will flag a sticky error.
- Checkpoints must be released as soon as no flush can name them. If they are
  held until commit, eight are not enough for bursts of SAVE and RESTORE
  groups and ``dec_ready`` drops.
- The issue side must match writebacks from the cycle in which ``opd_*`` is
  presented, because earlier writebacks are already inside ``opd_*``.

Steppings
---------

Two steppings of the block are delivered, and a faster grade. A0 is the
taped-out layout, and B0 is made from it by three metal-only changes, so both
have the same outline, pins, cells, clock tree and device layers. The 1 GHz
grade has B0's function, laid out afresh and closed at 1.000 ns on ``clk``,
in A0's outline with A0's pins in the same places and order and the same M9
supply pins. You can swap any of the three for another without touching the
core's floorplan or grid.

====================================  ==========================  ==========================  ==========================
Item                                  A0                          B0                          1 GHz grade
====================================  ==========================  ==========================  ==========================
``clk`` period                        1.111 ns                    1.111 ns                    1.000 ns
``sf_rdata_poison``                   not read                    read on every taken fill    as B0
                                                                  beat
``STATUS`` bit 1 (``FILL_ERROR``)     reads 0                     set by a poisoned beat,     as B0
                                                                  write one to clear
group whose slot 1 reads the          split, slot 1 renames one   renamed at once, no split   as B0
destination of a SAVE or              cycle later, ``dec_ready``
RESTORE in slot 0                     low for one cycle
internal clk reset after ``rst_n``    2 edges, ready outputs      3 edges, ready outputs      as B0
is sampled low                        still high at its first     low from one edge before
                                      edge (interface, Resets)    it
views                                 ``build/rwf/handoff``       ``build/b0/handoff``        ``build/g1/handoff``
====================================  ==========================  ==========================  ==========================

Every other port and register behaves the same in all three, as
:doc:`interface` states. The port budgets above hold for all three in
absolute time. In B0's and the grade's timing models ``sf_rdata_poison`` gains
a setup arc to ``clk``, and in B0's spare-cell map the spares that the changes
took are marked. The LEF outline, the pins and the port order are the same for
all three. The grade's SDCs differ only in the ``clk`` period, the 40 % scan
port delays (400 ps) and the bounds of the crossings and reset inputs
(1,000 ps). ``make g1-views`` writes the grade's views and ``make
g1-views-check`` reads them back.

Views
-----

``make views`` writes the A0 views from the routed block into
``build/rwf/handoff``, ``make b0-views`` writes B0's into
``build/b0/handoff``, and ``make views-check`` reads either set back
(``BUILD=build/b0`` for B0):

======================  =====================================================
File                    Contents
======================  =====================================================
``rwf.gds``             the layout, with the cells merged in
``rwf.lef``             the abstract: outline, pins and obstructions
``rwf.v``               the routed netlist, with scan, spares and tree
``rwf.spef``            parasitics of the routed block (the kit has one set
                        of extraction rules, so one file serves every corner)
``rwf_slow.lib``        timing model at SS, 0.63 V, 100 C
``rwf_typical.lib``     timing model at TT
``rwf_fast.lib``        timing model at FF
``rwf_func.sdc``        constraints of function
``rwf_shift.sdc``       constraints of scan shift
``rwf_model.sdc``       the function constraints that the models were
                        written from
``rwf_spares.csv``      every spare cell with its cluster, kind and place,
                        and in B0 the change that took it
``readback.txt``        the result of ``make views-check``
======================  =====================================================

What you read depends on how you time the core:

- To place and route the core, read the kit's technology and cell LEFs, then
  ``rwf.lef`` and ``rwf.gds`` for the stream-out.
- To time the core with the block as a macro, read the Liberty view of your
  corner. Each one is written in a session of its own, with only that
  corner's libraries loaded.
- To time the core flat, read ``rwf.v`` with ``rwf.spef``, the kit's
  libraries of your corner and the store macro's view. Every net with a load
  is annotated. Drivers that the SPEF leaves out, such as unused spare gates,
  drive no load.
- To time the block alone in a mode, read ``rwf_func.sdc`` or
  ``rwf_shift.sdc`` with the netlist.
- To find or reconnect a spare cell for a metal-only change, read
  ``rwf_spares.csv``.

The SDCs hold plain commands only and can be read without the sign-off
command that the project's own constraints source. They were read on the
routed block and written back by the router. Every port delay counts from
the clock arrival at one register near the mean (``-reference_pin``), which
is how the port budgets above are meant. That register exists in the
netlist, not in the model. When you time the model, add the register's clock
arrival to each input delay and subtract it from each output delay. The
arrivals at each corner are listed in ``readback.txt``, and on both
steppings as signed off they are:

=======  ==================  ==================
Corner   clk, early to late  pclk, early to late
=======  ==================  ==================
SS       339.5 to 399.6 ps   348.9 to 405.1 ps
TT       239.5 to 281.0 ps   240.6 to 278.2 ps
FF       182.3 to 213.3 ps   178.0 to 204.8 ps
=======  ==================  ==================

On the 1 GHz grade they are:

=======  ==================  ==================
Corner   clk, early to late  pclk, early to late
=======  ==================  ==================
SS       315.1 to 364.7 ps   311.9 to 361.9 ps
TT       217.5 to 251.1 ps   215.5 to 248.8 ps
FF       162.6 to 186.7 ps   159.5 to 183.2 ps
=======  ==================  ==================

Take the late arrival for input delays and the early one for output delays
in setup, and the other way round in hold. The read-back applies this rule in
both.

The models are written from the function constraints without the inputs'
driving cell, so that no arc carries the driver's delay. They leave out the
path exceptions that use ``-through`` or ``-to``. The store macros are the
kit's register-file models, which have a typical view only, so every figure
that passes through them is an estimate.

The read-back times five inputs and five outputs at every corner, once with
the model in a wrapper and once flat. Flat timing credits the clock path that
a port's register shares with the reference register, which the model cannot
represent, so each port's model slack is compared with its flat slack less
that credit. The credit is 10.0 ps at SS on A0's and B0's outputs and up to
42.2 ps on the grade's spill outputs, whose registers share more of the tree
with the reference register, so the models of the grade read up to 45 ps
tighter than flat timing on those outputs. Less the credit, setup agrees within
3.8 ps on every stepping and the grade, against an allowance of 15 ps either
way.

At FF the read-back compares hold slack as well, in the same way. On every
stepping and the grade the model reads within 2.5 ps of flat timing less the
credit, so the FF model hides no hold miss at these ports. The check allows
5 ps either way for hold. It also requires every clock-to-output arc to be faster at FF than at
TT and at TT than at SS, and the GDS to have the top cell ``rwf`` alone, the
outline of the LEF (171.288 x 132.840 um) and no empty cell other than the
store macro.

Test
----

Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Hold ``scan_mode``
and ``scan_en`` low in function.

In capture, the tester must pulse ``clk`` and ``pclk`` in separate cycles,
never in the same one. The paths between the two clocks are timed in no mode:
in function the clocks are asynchronous, and shift times only the chains. If
one capture pulse reached both clocks, a path from a pclk flop to a clk flop
(or back) could race the other clock's later arrival, and a good part would
fail its patterns at any tester speed. Generate patterns with one capture
clock for each cycle, so that each such path has a whole tester cycle.

Building the block
------------------

Every result is rebuilt from the checkout by make. Results go to ``build/``, which you may make a
link to a cache folder, and each stage is redone only when the content of its inputs changes.
You need the installed ASAP7 kit, OpenROAD-flow-scripts (``$FLOW_HOME``), Verilator, OpenROAD and
the sign-off command ``signoff``. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in ``tools/README.rst``.

``make ci`` is the test command. It runs ``signoff run --only lock,design,bench,coverage,mutants``
on A0 and on B0's patched sources, the lock, design and bench checks of the grade, A0's flow
through global placement with its equivalence proof, early sign-off and floorplan check, the same
flow and checks for the grade, the bad inputs of the floorplan, view, patch, release-layout,
module-proof and idle-power checks, ``make b0-ready-test`` and ``make mutant-22-bench``, and
ends with a count of passed and failed steps.

``make signoff`` builds A0 to GDS, makes B0 from it by the three metal-only changes and builds the
grade from B0's sources with the patches in ``grade/``. It runs ``signoff`` on
``signoff/rwf.toml``, ``signoff/rwf_b0.toml`` and ``signoff/rwf_1ghz.toml``, each beside that
layout's own checks, reports the worst paths of each, proves B0's routed netlist equal to its RTL
in two steps, compares B0's frozen layers with A0's, proves the grade's changed modules and its
routed netlist, writes and reads back the views of all three, and compares the three final DEF
files with the released checksums. It runs every step even when an earlier one fails, and fails
if any step fails. ``signoff/rwf.common.toml`` holds the rules that the steppings share (modes,
power sources, crossings, allowances, inserted scan and coverage exclusions).

=================================  ================================================================
Target                             Result
=================================  ================================================================
``synth``, ``floorplan``,          A0's stages, into ``build/rwf``. ``place``, ``cts`` and
``place``, ``cts``,                ``route`` print the timing at SS (and FF after the tree) in both
``global-route``, ``route``,       modes; ``final`` writes ``final.odb``, ``final.def`` and
``final``                          ``final.gds``
``paths``                          the ten worst setup paths at SS and five worst hold paths at FF,
                                   with their groups and the rename loop's own worst path
``equivalence``, ``early``,        the CI flow's netlist proved equal to the RTL, early sign-off on
``check-floorplan``                the placed DEF, the floorplan check
``macro-views``                    the store macro's Liberty without power tables, which sign-off
                                   reads
``views``, ``views-check``         the hand-off views (see Views) and their read-back
``checks``                         the own checks on a copy of the layout: scan shift, outputs
                                   after reset from X, SLVT share, spare cells and idle power
``checks-bad``                     each own check on its bad input in ``tests/cases``
``b0-sources``, ``b0-synth``,      B0's sources (``eco/*.patch`` on a copy of ``rtl/``, ``tb/`` and
``b0-cross-window``,               ``models/``), its synthesis, and each metal-only change as a
``b0-fill-error``,                 script on a copy of A0's layout
``b0-reset-ready``, ``b0-final``
``b0-ready-test``                  ``test=reset_ready`` on B0's RTL (must pass) and on B0's RTL
                                   before change 3 at that RTL's reset timing (must fail)
``b0-paths``, ``b0-checks``,       B0's worst paths, own checks and views
``b0-views``
``b0-equivalence``                 B0's routed netlist proved equal to its RTL in two steps, with
                                   ``b0-equivalence-bad`` (two faulty netlists, each of which must
                                   end with a difference; the first ends without an answer since
                                   change 3) and ``b0-equivalence-direct`` (the direct job, which
                                   ends without an answer)
``layer-xor``, ``gds-compare``     B0's frozen layers against A0's, and two builds of one GDS
                                   compared record by record (``GDS_SECOND=FILE``)
``mutant-22``                      ``test=checkpoints`` and the equivalence job on mutant 22 of
                                   sign-off's mutants check
``g1-sources``, ``g1-synth``,      the grade's sources (B0's patches, then ``grade/*.patch``) and
``g1-place``, ``g1-cts``,          stages, into ``build/g1``, with ``flow/config_1ghz.mk``, A0's
``g1-final``                       core and A0's pins
``g1-power-test``                  the grade's workload at its ports, simulated on its RTL, which
                                   the grade's layout steps price power by
``g1-groups``, ``g1-paths``,       the grade's worst path of each interface at placement, after
``g1-checks``, ``g1-tree-count``   the tree and routed, its worst paths, own checks and the count
                                   of buffers above the clock gates
``g1-proof``, ``g1-proof-bad``     the grade's changed modules proved equal to B0's and to release
                                   1.1's grade, and each proof failing on its bad input
``g1-equivalence``, ``g1-views``,  the grade's routed netlist proved equal to its RTL, and its
``g1-views-check``                 views and their read-back
``release-layouts``                the final DEF files of A0, B0 and the grade against the
                                   released checksums
``power-breakdown``,               sign-off's standard-cell power by kind and unit, and sign-off's
``power-compare``                  figure against the idle check's, one cause at a time
``capture-report``                 hold between ``clk`` and ``pclk`` if one capture pulse drove
                                   both, the case that the test rules forbid
=================================  ================================================================

The folders of the repository:

=================  ============================================================
Folder             Contents
=================  ============================================================
``doc/``           the specification (``plan.rst``), the interface
                   (``interface.rst``), these notes and the design review
``rtl/``           the RTL, one module per file
``models/``        simulation models of the store macro and the clock-gate cell
``tb/``            the self-checking testbench and its reference model
``constraints/``   one SDC per mode (``func``, ``shift``)
``flow/``          floorplan, macro, pin, power-grid, scan, spare, placement,
                   clock-tree, routing and report scripts
``signoff/``       the sign-off configuration, the locked limits and the list
                   of open items
``runs/``          the table of runs and a record of each run that decided
                   something
``tools/``         everything that names the synthesis, layout, simulation and
                   equivalence tools
``eco/``           the B0 changes as patches on the A0 RTL, testbench and model
``grade/``         the 1 GHz grade's RTL changes as patches on B0's, and their
                   proofs
``scripts/``       the own checks, the stage runner and the power reports
``tests/cases/``   the bad inputs of the own checks
=================  ============================================================
