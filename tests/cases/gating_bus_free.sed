s/\.en *(word_leaves)/.en      (1'b1)/
