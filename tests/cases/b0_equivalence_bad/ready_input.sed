# Clear sf_cmd_ready from the inverted synchronized reset, in place of the synchronizer's QN, at change 3's gate
/spare_21_gate_11 (/{n;s/\.B(_12492_)/.B(eco_ready_reset)/}
