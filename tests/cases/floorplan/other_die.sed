# A die of another size than the settings give, core and rows unchanged
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2900300 2322880 ) ;/
