run,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_um2,cells_synth,cells_placed,slvt_pct,record
a0-place-1,RB_DEPTH 32,detailed placement,0 (worst +55.9),0,not judged (ideal clocks),GPL 0.100,not routed,22060,43536,50451,1.4,a0-place-1.rst
a0-place-2,RB_DEPTH 32,detailed placement,0 (worst +74.5),0,+17.9 (ideal clocks),GPL 0.099; GRT 184 edges over adjusted capacity,not routed,22045,43536,50563,0.2,a0-place-2.rst
