# The C4 compares of grade/04 forced off by the C2 stage's valid bits instead of C3's, one cycle early
s/^    assign active3 = (|valid3) || reset;/    assign active3 = (|valid2) || reset;/
