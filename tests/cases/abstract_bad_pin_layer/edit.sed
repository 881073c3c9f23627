/^  PIN link0_credit$/,/^  END link0_credit$/s/LAYER M4 ;/LAYER M3 ;/
