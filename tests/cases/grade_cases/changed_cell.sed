# one digit of b_im of one cell of band_edge (line 1000 of cells.hex, d to c)
1000s/^e7aeb60f20ed$/e7aeb60f20ec/
