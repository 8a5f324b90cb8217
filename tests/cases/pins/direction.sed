# scan_out[2] turned into an input in the abstract and in the DEF
/^  PIN scan_out\[2\]$/,/^  END scan_out\[2\]$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
s/^\(    - scan_out\[2\] + NET scan_out\[2\] + DIRECTION\) OUTPUT /\1 INPUT /
