# Mutant 22 of the sign-off command's mutants check: bit 3 of the sequence that a reset or full
# flush restores is inverted, so the checkpoint sequence restarts at 8 instead of 0
114s/sequence_next = 4'd0;/sequence_next = 4'd8;/
