# the configuration unit reading up to address 8
s/assign readable     = (word_address <= ADDR_OFFSET_B);/assign readable     = (word_address <= 4'h8);/
