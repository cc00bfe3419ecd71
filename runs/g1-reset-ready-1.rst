1 GHz grade with B0's change 3: a new layout
============================================

The grade has B0's function, so it takes B0's change 3 (``eco/03-reset-ready.patch``: one flop
delays the clk control reset behind the synchronizer, and the three ready flops clear from the
synchronizer's output) from B0's sources. It was laid out afresh with the flow and settings of
release 1.2, rather than changed on its routed database, because its netlist is synthesized from
its own sources and a new run keeps ``make g1-equivalence`` a direct proof. This record is of
the build in this session's build folder, at the flow of commit e67415c; the release run is
``runs/release-1.3.rst``.

Sources and proofs
------------------

``grade/01-spill-read-select.patch`` and ``grade/03-beat-and-hold-gates.patch`` no longer applied
on top of the third B0 patch, which moves lines of ``rwf_spill_fill.sv`` and ``rwf.sv``::

    b0-sources: applying grade/01-spill-read-select.patch
    Hunk #4 FAILED at 152.
    b0-sources: grade/01-spill-read-select.patch does not apply cleanly

Both were written again on the new base with the same changed lines, and 03 connects the
engine's new test enable beside the new ``ready_reset`` input. The spill and beat miters of
``make g1-proof`` drive ``ready_reset`` free and equal into both copies. All five proofs
passed (spill, operand, beat, apb, quiet), and ``make g1-equivalence`` proved the routed netlist
equal to the grade's RTL (exit 0).

Layout
------

``make g1-final THREADS=8`` ran every stage again from synthesis (42,656 cells, against release
1.2's 43,102). The routed report at SS and FF::

    Summary: route_func_slow
      worst setup slack   10.5 ps
      worst hold slack    34.4 ps
    Summary: route_func_fast
      worst hold slack    14.9 ps

Sign-off
--------

``signoff run signoff/rwf_1ghz.toml -j 7 --record``::

    OPEN  goals        5 of 6 items passed, 0 s
            fail stdcell_power_mw: 11.423 (at most 11.2) [open: ...]
    SIGNOFF OPEN rwf_1ghz (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, ``crossings`` with the clk reset's crossing listed from the new delay
flop ``reset`` in ``signoff/rwf_1ghz.toml``. A first run of this sign-off stopped on a missing
macro view (``build/g1/views`` had not been written) and is not counted.

========================================  ==============  ==============
Figure                                    release 1.2     change 3
========================================  ==============  ==============
standard-cell power at the workload, TT   11.481 mW       11.423 mW
power at the workload, TT                 19.60 mW        19.54 mW
setup slack at SS, func                   +9.5 ps         +14.8 ps
hold slack at FF, func                    +10.4 ps        +14.5 ps
static IR drop, VDD and VSS               1.35 %, 1.18 %  1.38 %, 1.20 %
synthesized cells                         43,102          42,656
placed cells                              54,466          54,140
SLVT share of cells                       0.44 %          0.47 %
idle standard-cell power (own check)      11.1 %          12.0 %
========================================  ==============  ==============

The own checks (``make g1-checks``)::

    scan-shift: all 16 chains shift correctly, 870 to 871 cycles, on build/g1/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset
    slvt: build/g1/checks/layout/layout.def: SLVT share 0.47% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1557 spare cells, 199.8 um2 of 9537.5 um2 of standard cells: 2.09% (limits 1.8% to 2.2%)
    idle-power: idle standard-cell power is 12.0% of full load (limit 15%)

The standard-cell power goal stays open (``signoff/pending``). The new layout reads 0.06 mW less
than release 1.2's, within the 0.2 to 0.5 mW by which layouts move with any change of the
netlist, so the figure says nothing of change 3's own cost. No power breakdown by kind was made
for this layout.

.. image:: g1-reset-ready-1.png
   :width: 380
   :alt: the grade with change 3, routed
