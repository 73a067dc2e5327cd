s/queued_key\[4 \* l +: 4\] = queued\[l\]\[3:0\];/queued_key[4 * l +: 4] = {queued[l][3:1], 1'b0};/
