# scan_en renamed scan_enable in the abstract and in the DEF
s/^  PIN scan_en$/  PIN scan_enable/
s/^  END scan_en$/  END scan_enable/
s/^    - scan_en + NET scan_en /    - scan_enable + NET scan_en /
