/^  PIN cfg_ack$/,/^  END cfg_ack$/s/RECT  77\.28 0 77\.304 0\.084 ;/RECT  77.328 0 77.352 0.084 ;/
