# One engine pin moved in the abstract
/^ *PIN act_out_data\[7\]$/,/^ *END act_out_data\[7\]$/ s/RECT *\([-0-9.]*\) [-0-9.]* \([-0-9.]*\) [-0-9.]* ;/RECT  \1 10 \2 10.032 ;/
