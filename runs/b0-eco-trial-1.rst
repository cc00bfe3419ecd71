Trial of both B0 changes on the A0 layout
=========================================

This run worked out both B0 changes at gate level against the A0 netlist and applied them as
metal-only scripts to a copy of the A0 routed database, to see whether they close at SS with the
spares that A0 holds. It used the A0 layout with the resized spares (commit 187fc33, ``make final``)
and the B0 stages of commit e741ede (``make b0-final``, then ``make paths`` on A0 and on B0). Timing
is on extracted wires (the router's extraction with the kit's rules), setup at SS and hold at FF in
function mode.

Change 1, cross-window match
----------------------------

The group-compare logic that B0 needs is already in A0. The rename loop compares both sources of
slot 1 with slot 0's destination name for every group (``reads_slot0``), selects slot 0's tag when
they match, and reads slot 1 in the window that slot 0 leaves (``frame_slot1``). A0 splits a group
only through the split bit that C0 stores with the group. In the netlist that bit is::

    u_rename.head[0]$_DFF_P_/D = OA21 _71051_ (A1 dec_save[0], A2 dec_restore[0], B _42557_)
    _42557_ = AO331 _71050_ (slot 1 reads slot 0's destination, or _42536_)
    _42536_ = OR2 _71029_ (dec_save[1] and dec_op_valid[1], dec_restore[1] and dec_op_valid[1])

B0 moves input B of ``_71051_`` from ``_42557_`` to ``_42536_``, so a group is split only when both
slots are SAVE or RESTORE. No spare is used. The compare cone behind ``_71050_`` (two 5-bit
compares) is left without a load. ``flow/eco_cross_window.tcl`` finds these cells by their
structure from the split flop and the decode ports, and stops if it does not find them.

Change 2, sticky fill-error bit
-------------------------------

A0 holds the flop ``u_apb.fill_error`` with next state ``not (clear or reset or not held)``
(an OR3 and an inverter, with a hold buffer after it). B0 adds the set, which wins over the clear::

    eco_fill_beat_n     = NAND3 (sf_rdata_valid, sf_rdata_ready, sf_rdata_poison)   spare_5_gate_10
    eco_fill_error_set  = NOR2 (eco_fill_beat_n, reset)                              spare_62_gate_3
    eco_fill_error_next = OR2 (present next state, eco_fill_error_set)               spare_62_gate_12

The NAND3 stands in the cluster nearest the ``sf_rdata_ready`` driver at the south edge, and the
NOR2 and OR2 in the cluster beside the flop at the north edge, so ``eco_fill_beat_n`` crosses the
block (about 125 um). The reset is the same net that the OR3 reads. The NAND3 is one of the gates
that the resized clusters added, and a NAND2 with an AND2 would serve as well.

Results
-------

Both changes routed with no violation, in 10 nets (change 2) and 2 nets (change 1). The paths that
the changes touch, from ``build/b0/reports/paths.txt``::

    Paths: through eco_fill_beat_n             (setup, SS)
         362.2  input ports  sf_rdata_poison   u_apb.fill_error$_DFF_P_/D
    Paths: to u_rename.head[0]$_DFF_P_/D       (setup, SS)
         220.0  input ports  dec_op_valid[1]   u_rename.head[0]$_DFF_P_/D
    Paths: to u_apb.fill_error$_DFF_P_/D       (hold, FF)
          42.0  input ports  sf_rdata_valid    u_apb.fill_error$_DFF_P_/D
    Paths: to u_rename.head[0]$_DFF_P_/D       (hold, FF)
          43.2  input ports  dec_save[0]       u_rename.head[0]$_DFF_P_/D

==============================  ===========  ===========
Figure                          A0           B0 trial
==============================  ===========  ===========
worst setup slack, SS           +24.0 ps     +24.0 ps
worst hold slack, FF            +11.3 ps     +11.3 ps
rename loop, setup at SS        +51.3 ps     +51.3 ps
split bit at C0, setup at SS    +126.1 ps    +220.0 ps
fill-error flop, setup at SS    +593.3 ps    +362.2 ps
fill-error flop, hold at FF      +74.1 ps     +42.0 ps
split bit at C0, hold at FF     +43.2 ps     +43.2 ps
spares used                     none         3 of 1,557
==============================  ===========  ===========

Both changes close with wide margin. The rename loop's worst path (``u_rename.head[28]`` to
``u_rename.result_location[23]``, the group compare itself) keeps 51.3 ps in both, since neither
change touches it. The plan asked A0 to keep 60 ps on that path for a compare that B0 would add;
this trial shows that B0 adds nothing there, and the margin that change 1 needs is on the C0
capture path, which keeps 220 ps. The plan's Margins section and review row DR-16 say so.

Not checked here: the full sign-off of B0, its equivalence to the B0 RTL and the layer XOR, which
follow in B0's own runs.
