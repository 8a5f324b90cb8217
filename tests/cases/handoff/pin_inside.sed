# dmp_valid moved from the east edge to the middle of the block
/^  PIN dmp_valid$/,/^  END dmp_valid$/s/RECT .*/RECT  1400 1100 1400.5 1100.3 ;/
