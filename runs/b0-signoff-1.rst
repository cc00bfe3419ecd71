B0 stepping: two metal-only changes, signed off
===============================================

This run is the B0 run of record. It is the second half of the same ``make signoff`` from a clean
clone of commit 929300d as ``runs/a0-signoff-3.rst``. ``make b0-sources`` applied ``eco/01`` and
``eco/02`` to a copy of the sources, ``make b0-synth`` synthesized that copy for sign-off's
reference netlist (42,078 cells), and the two B0 stages changed a copy of A0's routed database:

- ``make b0-cross-window`` moved input B of the split gate ``_71051_`` (OA21) from the compare
  term ``_42557_`` to slot 1's SAVE-or-RESTORE term ``_42536_``, and routed 2 nets again.
- ``make b0-fill-error`` took ``spare_0_gate_15`` (BUFx4) to buffer ``sf_rdata_poison``,
  ``spare_5_gate_10`` (NAND3) to form the poisoned beat from the buffered ``sf_rdata_valid``,
  ``sf_rdata_ready`` and that buffer, and ``spare_62_gate_3`` (NOR2) and ``spare_62_gate_12``
  (OR2) to add the set, less reset, to the fill-error flop's next state, and routed 12 nets again.

No cell was added, moved, resized or removed, and both stages ran in about a minute with no
routing violation. ``signoff run signoff/rwf_b0.toml -j 8 --record`` then judged the result (40
minutes), beside ``make b0-checks``.

Verdict
-------

From ``build/b0/signoff.log``::

    SIGNOFF PASS rwf_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` compared B0's final DEF with A0's and found 0 changes in each of ports, placement, base
layers, clock tree, pins, pin order and outline (``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0, ``nets_rerouted`` 14). ``equiv`` proved all 13,832
registers' next states and all 481 outputs equal to B0's synthesized netlist, and ``rtl`` proved
15,088 of 15,099 register points and every output against B0's RTL, with no difference in 64
random runs of 20,000 cycles.

========================  ================  ================  ================
Figure                    SS                TT                FF
========================  ================  ================  ================
func setup slack          +13.1 ps          +168.3 ps         +246.6 ps
func hold slack           +40.0 ps          +24.5 ps          +13.8 ps
shift setup slack         +4,727.7 ps       +4,823.6 ps       +4,872.2 ps
shift hold slack          +40.0 ps          +24.5 ps          +13.8 ps
========================  ================  ================  ================

===========================  ==============================================================
Figure                       Value
===========================  ==============================================================
Goals                        ops_per_cycle 2.000 (at least 2.0), split groups 0 (at most 0),
                             operand latency 4, die 22,754 um2
Power, workload              19.0 mW at TT
Static IR drop               1.27 % VDD, 1.06 % VSS
Coverage, mutants            100 % lines (689) and branches (241); 29 of 30, 20 of 20
DRC, routing                 0 markers in the judged rules, router clean
===========================  ==============================================================

The own checks on B0's layout (``make b0-checks``)::

    scan-shift: all 16 chains shift correctly, 869 to 870 cycles, on build/b0/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset   (netlist and B0's RTL)
    slvt: build/b0/checks/layout/layout.def: SLVT share 0.37% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1553 spare cells, 199.4 um2 of 9623.3 um2
      of standard cells: 2.07% (limits 1.8% to 2.2%)
    idle-power: idle standard-cell power is 14.7% of full load (limit 15%)

The spares check counts the four gates that change 2 took as logic, so 1,553 spares are left.

The changed paths, from ``make b0-paths``, on the router's extraction::

    setup at SS   217.7  dec_op_valid[1]   to u_rename.head[0]/D        (change 1)
                  316.5  sf_rdata_poison   to u_apb.fill_error/D        (change 2)
    hold at FF     42.3  dec_restore[0]    to u_rename.head[0]/D
                   56.3  sf_rdata_valid    to u_apb.fill_error/D
    rename loop    35.6  u_rename.head[0]  to u_rename.dec_ready/D      (as in A0)
    group compare  47.9  u_rename.head[29] to u_rename.result_location[23]/D

Layer XOR
---------

``make layer-xor`` compared B0's GDS with A0's on the 14 device layers of the kit's layer map,
flattened, in 83 s::

    layer-xor: layer                gds   shapes A   shapes B      xor
    layer-xor: well                 1/0     125317     125317        0
    layer-xor: fin                  2/0    1254400    1254400        0
    layer-xor: Gate                 7/0    1270217    1270217        0
    layer-xor: GCut                10/0     498615     498615        0
    layer-xor: Active              11/0     324971     324971        0
    layer-xor: Nselect             12/0     125440     125440        0
    layer-xor: Pselect             13/0     125440     125440        0
    layer-xor: LIG                 16/0     780983     780983        0
    layer-xor: LISD                17/0    1534340    1534340        0
    layer-xor: V0                  18/0    3707982    3707982        0
    layer-xor: SDT                 88/0    1613781    1613781        0
    layer-xor: SLVT                97/0        369        369        0
    layer-xor: LVT                 98/0      16631      16631        0
    layer-xor: BOUNDARY           100/0     125317     125317        0
    layer-xor: empty cells            -          8          8        0
    layer-xor: PASS 14 frozen layers and the empty cells equal (83 s)

``make layer-xor-bad`` shows the script failing on 12 of these layers when one cell of A0's GDS is
moved by one site.

Runs before it
--------------

The first whole B0 run (on an A0 layout that was later replaced) failed ``electrical`` on two
items. One was A0's scan_en slew, mended in A0 (``runs/a0-signoff-3.rst``). The other was B0's
own::

    electrical  port_buffers: 2 ports meet logic with no buffer or pad between: sf_rdata_poison,
                sf_rdata_valid

Change 2 had connected the NAND3 to the port nets. It now reads ``sf_rdata_valid`` after the input
buffer that A0 already has, and gives ``sf_rdata_poison``, which A0 leaves unread, a spare BUFx4 at
its port. The second whole run passed every check but ``record``, which had no row for
``rwf_b0`` before this run's ``--record``.

The equivalence target of make (``make b0-equivalence``) ends INCONCLUSIVE on B0's routed netlist
against B0's RTL: its search relates no registers behind 23 bits of ``apb_prdata``, and random
runs find no difference at a port. Four attempts gave the same answer: B0's synthesis hints, A0's
synthesis hints, a budget of 2,400 s, and mode ``reset`` from both resets. The same target proves
A0's routed netlist against A0's RTL in 28 s. It stays open in ``signoff/pending`` as
``b0_equivalence``. The sign-off command's ``equiv`` and ``rtl`` checks above are the proof of
record for B0.

Not checked
-----------

``signoff run --release`` was not run, because ``signoff/pending`` holds ``b0_equivalence`` and a
release allows nothing open. The store macros' figures are estimates, as in A0.
