Read-back of the views with the shared clock path's credit
==========================================================

``make g1-views-check`` on the grade's first layout (commit 6c93232, ``runs/g1-route-1.rst``)
failed on every output at every corner::

    views-check: FAIL slow: dec_ready setup model and flat differ by -25.9 ps
    views-check: FAIL slow: sf_wdata_valid setup model and flat differ by -45.4 ps
    views-check: FAIL slow: sf_cmd_ready setup model and flat differ by -45.0 ps
    views-check: FAIL slow: opd_valid[0] setup model and flat differ by -25.7 ps

The models read tighter than flat timing, never looser. Flat timing credits the clock path that an
output's launching register shares with the reference register of the output delays, and the
model has no such path to credit. On A0 that credit is 10.0 ps at SS, which the read-back
allowed for in its 15 ps tolerance. In the grade's tree the spill outputs' registers share
much more of their clock path with the reference register, and the credit reaches 42.2 ps at SS.

The flat report now prints each port's credit (``check_crpr`` of its worst path, as a magnitude,
since it always adds to slack), and the model is compared with flat slack less the credit. The
tolerances stay at 15 ps for setup and 5 ps for hold at FF. The comparison is stricter than
before in the direction that matters: a model that reads looser than flat now shows the credit
on top of its difference. Commit d6ceda9.

============================  =====================  =====================  =====================
Largest difference            A0                     B0                     grade
============================  =====================  =====================  =====================
setup, before (SS)            13.8 ps                13.8 ps                45.4 ps (FAIL)
setup, with the credit        3.8 ps                 3.8 ps                 3.3 ps
hold at FF, before            2.9 ps                 2.9 ps                 18.7 ps (FAIL)
hold at FF, with the credit   2.5 ps                 2.5 ps                 2.1 ps
============================  =====================  =====================  =====================

The figures before are from ``runs/views-readback-a0.rst`` and ``runs/views-readback-hold.rst``
for A0 and B0 and from the failing run for the grade. The figures with the credit come from
``make views views-check``, ``make b0-views`` with ``make views-check BUILD=build/b0`` and ``make
views-check BUILD=build/g1`` at commit d6ceda9, on A0's and B0's layouts of release 1.0.1 (their
final DEF checksums matched) and the grade's first layout. All three read back with PASS.

``make views-check-bad`` still fails on each of its bad inputs. Their flat reports predate the
credit lines and give every credit as 0.
