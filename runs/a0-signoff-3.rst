A0 as taped out: full sign-off from a clean checkout
====================================================

This run is the A0 run of record. A clean clone of commit 929300d, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It built A0 from synthesis to GDS in 5 minutes,
then ran ``signoff run signoff/rwf.toml -j 8 --record`` (45 minutes) beside ``make checks``, and
``make paths``. The same command then made and judged B0 (``runs/b0-signoff-1.rst``). A second
clean clone of the same commit rebuilt A0 with ``make final``, and ``make gds-compare`` found the
two GDS files equal.

.. image:: a0-signoff-3.png
   :width: 380
   :alt: routed A0 block as taped out

Verdict
-------

From ``build/rwf/signoff.log``::

    SIGNOFF PASS rwf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone that stands alone, ``frozen`` and ``rebuilt`` have
nothing to judge in A0, ASAP7 has no antenna rules, no macro is a hardened block, and ``record``
wrote the figures to ``runs/signoff.csv`` rather than comparing them.

========================  ================  ================  ================
Figure                    SS                TT                FF
========================  ================  ================  ================
func setup slack          +12.7 ps          +168.0 ps         +247.3 ps
func hold slack           +40.0 ps          +24.5 ps          +13.8 ps
shift setup slack         +4,727.7 ps       +4,823.6 ps       +4,872.2 ps
shift hold slack          +40.0 ps          +24.5 ps          +13.8 ps
========================  ================  ================  ================

===========================  ==============================================================
Figure                       Value
===========================  ==============================================================
Cells                        42,510 synthesized (sign-off's count), 49,869 placed, 53,874
                             after the tree and hold repair
Cell area                    9,623 um2
Die, core                    171.288 x 132.840 um (22,754 um2), 166.968 x 128.520 um
Signal wire                  634,700 um
Power, workload              19.0 mW at TT (macros 8.1, clock 2.7, leakage 0.015)
Static IR drop               1.27 % VDD, 1.06 % VSS
Bench                        ops_per_cycle 2.000, operand latency 4 (workload), 5 (stalls)
Coverage, mutants            100 % lines and branches; 29 of 30, 20 of 20
DRC, routing                 0 markers in the judged rules, router clean
===========================  ==============================================================

The own checks on the same layout (``make checks``)::

    scan-shift: all 16 chains shift correctly, 869 to 870 cycles, on build/rwf/checks/layout/netlist.v
    xcheck: every control output is defined for 300 clk cycles after reset   (netlist and RTL)
    slvt: build/rwf/checks/layout/layout.def: SLVT share 0.37% of cells (limit 32%)
    spares: 84 clusters and 3 cells beside the bridge, 1557 spare cells, 199.8 um2 of 9623.3 um2
      of standard cells: 2.08% (limits 1.8% to 2.2%)
    idle-power: idle standard-cell power is 14.6% of full load (limit 15%)

Worst paths
-----------

From ``make paths`` (``build/rwf/reports/paths.txt``), on the router's own extraction, so the
slacks differ from sign-off's by a few ps. Setup at SS in function mode::

    slack ps  group                start                                   end
        10.1  input ports          sf_wdata_ready                          u_spill_fill.store_read_address[4]/D
        14.2  input ports          sf_wdata_ready                          u_spill_fill.store_read_address[3]/D
        16.3  input ports          sf_wdata_ready                          u_spill_fill.store_read_address[5]/D
        16.9  rename buffer        u_checkpoint.g_copy[6].tail_held[1]     u_rename_buffer.rb_error_tag[1]/D
        18.4  rename               u_rename_buffer.commit_point[1]         u_rename.dec_ready/D
        19.3  rename buffer        u_checkpoint.g_copy[6].tail_held[1]     u_rename_buffer.rb_error_tag[2]/D
        19.8  rename buffer        u_checkpoint.g_copy[6].tail_held[1]     u_rename_buffer.rb_error_tag[5]/D
        19.8  rename buffer        u_checkpoint.g_copy[6].tail_held[1]     u_rename_buffer.rb_error_tag[0]/D
        19.8  rename buffer        u_checkpoint.g_copy[6].tail_held[1]     u_rename_buffer.rb_error_tag[6]/D
        24.3  input ports          wb_tag[10]                              u_operand.opd_data[157]/D
        35.5  rename loop (worst)  u_rename.head[0]                        u_rename.dec_ready/D
        47.9  group compare        u_rename.head[29]                       u_rename.result_location[23]/D

Hold at FF in function mode::

        13.5  scan path            u_checkpoint.g_copy[7].tail_held[1]     u_checkpoint.g_copy[4].g_entry[83]...tag_held[5]/SI
        13.7  scan path            spare_62_flop_0                         u_apb.read_hold[13]/SI
        14.1  scan path            u_drain.global_write_data[59]           u_drain.global_write_data[62]/SI
        14.8  scan path            u_checkpoint.g_copy[4].g_entry[37]...   u_checkpoint.g_copy[4].g_entry[33]...tag_held[3]/SI
        14.8  scan path            u_checkpoint.g_copy[5].g_entry[62]...   u_checkpoint.g_copy[5].g_entry[59]...tag_held[1]/SI

Setup is limited by the spill read address, which takes ``sf_wdata_ready`` 390 ps into the cycle,
and by the error tag, which reads the checkpoints' tails. The rename loop keeps 35.5 ps and its
group compare 47.9 ps; B0 adds nothing to either (``runs/b0-eco-trial-1.rst``). Hold is limited by
the scan paths between neighbouring flops, which the repair holds at its 15 ps margin.

Repeat
------

A0 was built three times from clean clones of the same layout scripts: at commit c8f0f0d (before
the last two flow changes, which act only after the clock tree), and twice at 929300d. The two at
929300d gave the same DEF (sha256 ``3b5bf1c60fdd``), and ``make gds-compare`` passed on their GDS
files::

    gds_compare: PASS 11347839 records equal, 231 header dates not compared

The library and structure headers carry the time of writing, which is the only difference between
two runs. ``make gds-compare-bad`` shows the comparison failing on A0's GDS with one cell moved.

Runs before it
--------------

The spares were first resized for the final cell area (commit 187fc33). A whole run on that layout
passed everything but two items::

    electrical  slew/func/SS: 9 pins over; worst u_operand.data3[161]$_DFF_P_/SE 0.3281 ns (at most 0.32)
    record      setup_slack_ns: 0.023504, recorded as 0.047374 (within 0.0222)

The SE pins hang on ``rebuffer986`` (INVx1) below ``rebuffer924`` (INVx2), five inverters under
``scan_en``. The repair after the tree lifts the case on ``scan_en`` and repairs its tree, but the
parasitics had been estimated with the case set, and the estimate gives nets that the case holds
constant no wires. The repair saw the tree's pin loads alone, 0.125 ns at that inverter, where
extraction read 0.343 ns. A larger slew margin (50 %) changed nothing, which pointed at the
estimate. The repair after the tree now estimates the parasitics again once the case is lifted,
and the worst SE pin reads 0.206 ns extracted.

Doing the same in the placement repair moved the placement, and the clock tree that followed had
207 buffers above the clock gates where it had 138. That raised idle power from 14.6 % to 16.2 %,
over its 15 % limit, so the placement repair was left as it was. The layout then matched the one
of 187fc33 up to the tree, and sign-off's ``electrical`` and ``slack`` passed on it (+12.7 ps setup,
+13.8 ps hold).

=========================  ================  ================  ================
Figure                     187fc33           both repairs      929300d (record)
=========================  ================  ================  ================
setup slack, SS            +23.5 ps          +82.8 ps (route)  +12.7 ps
hold slack, FF             +11.3 ps (route)  +12.1 ps (route)  +13.8 ps
worst SE slew              0.328 ns          0.223 ns          0.206 ns
clock buffers above gates  138               207               138
idle power                 14.6 %            16.2 %            14.6 %
=========================  ================  ================  ================

Figures marked (route) come from the router's timing report at the route stage, on its own
extraction, where sign-off did not judge that layout. The SE slews of the last two columns are the
router's extraction too, and sign-off's ``electrical`` passed on the record.

Not checked
-----------

The store macros are the kit's fake register files, so their power (1.0 mW each, from the
specification) and timing are estimates. The release bars (``signoff run --release``) were not
run on this layout.
