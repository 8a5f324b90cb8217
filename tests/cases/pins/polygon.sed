# scan_out[3] drawn as a polygon, which the pin readers do not take
/^  PIN scan_out\[3\]$/,/^  END scan_out\[3\]$/s/RECT  *\([^ ]*\) \([^ ]*\) \([^ ]*\) \([^ ]*\) ;/POLYGON \1 \2 \3 \2 \3 \4 \1 \4 ;/
/^    - scan_out\[3\] + NET /,/;$/s/+ LAYER \([^ ]*\) ( \([^ ]*\) \([^ ]*\) ) ( \([^ ]*\) \([^ ]*\) )/+ POLYGON \1 ( \2 \3 ) ( \4 \3 ) ( \4 \5 ) ( \2 \5 )/
