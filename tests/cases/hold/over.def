# hold buffers of 9.0 % of the cell area, over the 8 % limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 32 ;
    - u_cfg/state_reg\[0\] sky130_fd_sc_hd__dfrtp_1 + PLACED ( 10000 10880 ) N ;
    - u_cfg/state_reg\[1\] sky130_fd_sc_hd__dfrtp_1 + PLACED ( 15000 10880 ) N ;
    - u_cfg/state_reg\[2\] sky130_fd_sc_hd__dfrtp_1 + PLACED ( 20000 10880 ) N ;
    - u_cfg/state_reg\[3\] sky130_fd_sc_hd__dfrtp_1 + PLACED ( 25000 10880 ) N ;
    - u_cfg/_000_ sky130_fd_sc_hd__a22o_2 + PLACED ( 30000 10880 ) N ;
    - u_cfg/_001_ sky130_fd_sc_hd__a22o_2 + PLACED ( 35000 10880 ) N ;
    - u_cfg/_002_ sky130_fd_sc_hd__a22o_2 + PLACED ( 40000 10880 ) N ;
    - u_cfg/_003_ sky130_fd_sc_hd__a22o_2 + PLACED ( 45000 10880 ) N ;
    - u_cfg/_004_ sky130_fd_sc_hd__a22o_2 + PLACED ( 50000 10880 ) N ;
    - u_cfg/_005_ sky130_fd_sc_hd__a22o_2 + PLACED ( 55000 10880 ) N ;
    - u_cfg/_010_ sky130_fd_sc_hd__nand2_2 + PLACED ( 60000 10880 ) N ;
    - u_cfg/_011_ sky130_fd_sc_hd__nand2_2 + PLACED ( 65000 10880 ) N ;
    - u_cfg/_012_ sky130_fd_sc_hd__nand2_2 + PLACED ( 70000 10880 ) N ;
    - u_cfg/_013_ sky130_fd_sc_hd__nand2_2 + PLACED ( 75000 10880 ) N ;
    - u_cfg/_014_ sky130_fd_sc_hd__nand2_2 + PLACED ( 80000 10880 ) N ;
    - u_cfg/_015_ sky130_fd_sc_hd__nand2_2 + PLACED ( 85000 10880 ) N ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 90000 10880 ) N ;
    - TAP_TAPCELL_ROW_0_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 95000 10880 ) N ;
    - TAP_TAPCELL_ROW_0_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 100000 10880 ) N ;
    - TAP_TAPCELL_ROW_0_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 105000 10880 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__decap_8 + PLACED ( 110000 10880 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__decap_8 + PLACED ( 115000 10880 ) N ;
    - FILLER_0_2 sky130_fd_sc_hd__decap_8 + PLACED ( 120000 10880 ) N ;
    - FILLER_1_0 sky130_fd_sc_hd__fill_2 + PLACED ( 125000 10880 ) N ;
    - FILLER_1_1 sky130_fd_sc_hd__fill_2 + PLACED ( 130000 10880 ) N ;
    - FILLER_1_2 sky130_fd_sc_hd__fill_2 + PLACED ( 135000 10880 ) N ;
    - u_p1_a/u_delay_line/u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + PLACED ( 140000 10880 ) N ;
    - rebuffer3 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 145000 10880 ) N ;
    - hold1 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 150000 10880 ) N ;
    - hold2 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 155000 10880 ) N ;
    - hold3 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 160000 10880 ) N ;
    - hold4 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 165000 10880 ) N ;
END COMPONENTS
END DESIGN
