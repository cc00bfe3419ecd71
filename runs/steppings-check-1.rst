A0 and B0 after the grade's shared changes
==========================================

The grade changed files that A0 and B0 also read: the function SDC (period from
``RWF_CLK_PERIOD``), the floorplan and scan-chain scripts, the settings file's make variable, and
the sign-off configuration (each stepping's file now includes ``rwf.limits.toml`` itself, and the
function mode passes ``RWF_CLK_PERIOD`` from ``[vars]``). With ``build/`` holding A0's and B0's
layouts rebuilt at commit d6ceda9, whose ``final.def`` equal release 1.0.1's (``make
release-layouts``), the full sign-off of both ran side by side at commit 92f9b57, each with its own
``--out``::

    signoff run signoff/rwf.toml -j 7 --out build/signoff/rwf-check
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/rwf_b0.toml -j 7 --out build/signoff/rwf_b0-check
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rwf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared every main figure with ``runs/signoff.csv`` and found each within its bound:
A0 reads ``period_ns`` 1.111, setup +12.7 ps and hold +13.8 ps, and B0 1.111, +13.1 ps and
+13.8 ps, as in release 1.0.1. B0's ``frozen`` check passed its seven items against A0.

The two runs took 57 minutes side by side on 15 cores, and the machine's memory in use peaked at
37.7 GB of 47 GB. Two full sign-offs at once therefore fit, with about 9 GB to spare.

Not run here: the own checks, the views and the equivalence steps of A0 and B0, which ``make
signoff`` runs in release 1.1's run of record.
