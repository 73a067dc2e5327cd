s/^set_output_delay \[expr {550 - \$sae_engine_late}\] -clock clk -max \[get_ports wgt_ready\]$/set_output_delay [expr {570 - $sae_engine_late}] -clock clk -max [get_ports wgt_ready]/
