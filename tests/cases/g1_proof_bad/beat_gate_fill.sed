# The beat-register gate of grade/03 left open in SPILL and reset only, so a fill beat is not held
s/\.enable     ((state == SPILL) || (state == FILL) || reset),/.enable     ((state == SPILL) || reset),/
