# entry 1 loads address bit 2 in place of bit 3
s/^\(entry1_mux  *mux2  *A1  *\)u_cfg\/word_data\[11\]/\1u_cfg\/word_data[10]/
