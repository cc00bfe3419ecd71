Static IR drop at the store
===========================

The run of record ``a0-signoff-1`` failed ``ir`` with 5.73 % (40.1 mV) on VDD and 3.50 % on VSS, worst
at the macro of lane 2, bank 1, against 3 %. This record finds the cause and gives the fix. Every
figure comes from ``signoff run ... --only ir -j 4`` on the routed depth-24 layout of ``a0-final-24``
(commit f759c0c), each with its own ``--out`` folder and a scratch copy of ``signoff/rwf.toml`` in
which only the feed points or the macro model differ.

Diagnosis
---------

The voltage map of the failing run rose steadily from 3 mV at the west edge to 36 mV at the east edge,
even beside the feed points in the east. The drop was therefore not a weak strap over the store but
current. ``power/instances.tsv`` shows where it came from::

    u_window_store.g_lane[0].g_bank[1].u_copy.macro  fakeregfile_64x64  internal 4.845e-3 W  total 5.008e-3 W

Each of the eight macros drew about 5.0 mW from the power tables of the kit's register-file model,
and ``macro_mw`` then added the specification's 1.0 mW on top, so the analysis counted 6.0 mW a macro
and 48 of its 59 mW in the store columns. The specification counts each macro at 1.0 mW. The
model's tables (1.345 pJ on every edge of each clock pin) are placeholders of a fake macro, so
sign-off now reads a copy of the model without its power groups and leakage
(``scripts/macro_lib.py``, written by ``make macro-views``), and ``macro_mw`` alone gives the 1.0 mW.
The timing arcs of the copy are the kit's.

A second, smaller cause was the feed points. They stood 4.6 um (VDD) and 2.0 um (VSS) from the
nearest M8 strap of their rail, so each bump's current first ran along the thin M9 strap. The bumps
now land on crossings of their rail's M8 and M9 straps (``doc/plan.rst``, Power grid), which the
integration notes ask of the core.

Results
-------

===================================  ============  ============  ============
Feed points and macro model          power         VDD drop      VSS drop
===================================  ============  ============  ============
between M8 straps, kit's model       58.7 mW       5.73 %        3.50 %
on crossings, kit's model            58.7 mW       3.66 %        passed
on crossings, 16 um pad modelled     58.7 mW       3.41 %        passed
between M8 straps, 1.0 mW a macro    18.9 mW       1.80 %        1.18 %
on crossings, 1.0 mW a macro         18.9 mW       1.24 %        1.02 %
===================================  ============  ============  ============

The pad row spread each bump over nine points along 16 um of its strap. It was left out of the
configuration, since the size of the chip's bump pads is not known here, and one point a bump is the
more pessimistic reading. The last row is the configuration now committed. It leaves more than half
of the 3 % for the core's own grid above the block's pins.

Not checked
-----------

The core's grid above M9 and the bumps' own resistance are not modelled. Current density is not
judged by sign-off and was not checked here.
