s/\.en *(tail_load)/.en      (1'b1)/
