# Refused beat counted as loaded
# The read prepared for a refused beat loads the next beat even while the output register is full.
s/assign load_if\[0\] = beat_ready && !sf_wdata_valid;/assign load_if[0] = beat_ready;/
