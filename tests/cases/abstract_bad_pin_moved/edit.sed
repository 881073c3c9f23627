/^  PIN core_clk$/,/^  END core_clk$/s/RECT .*/RECT  100.000 100.000 100.032 100.400 ;/
