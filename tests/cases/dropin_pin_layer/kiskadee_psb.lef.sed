# drain_data[1] on M5
/^  PIN drain_data\[1\]$/,/^  END drain_data\[1\]$/s/LAYER M[0-9]* ;/LAYER M5 ;/
