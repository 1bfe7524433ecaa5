/^  PIN mrg_data\[0\]$/,/^  END mrg_data\[0\]$/s/LAYER M4 ;/LAYER M6 ;/
