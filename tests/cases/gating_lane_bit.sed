s/slot_lane\[k\]\[3\] == 1'(half)/slot_lane[k][2] == 1'(half)/g
