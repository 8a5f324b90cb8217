# ============================================================================
# good.def
# Placed design of approved cells for the cell-list check
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_stage0/u_nand sky130_fd_sc_hd__nand2_2 + PLACED ( 1000 2720 ) N ;
    - u_stage0/q_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 3000 2720 ) N ;
    - cts_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 6000 2720 ) N ;
    - hold_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 9000 2720 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_2 + PLACED ( 12000 2720 ) N ;
END COMPONENTS
END DESIGN
