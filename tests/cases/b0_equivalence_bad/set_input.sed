# Feed the fill-error set gate of change 2 from the poison flag in place of the fill beat
/spare_62_gate_3 (\.A(eco_fill_beat_n),/s/\.A(eco_fill_beat_n)/.A(eco_fill_poison)/
