# out_valid moves from M4 to M5
/^  PIN out_valid$/,/^  END out_valid$/s/LAYER M4 ;/LAYER M5 ;/
