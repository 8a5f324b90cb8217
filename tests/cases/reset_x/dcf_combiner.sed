# dmp_valid left out of the reset branch
/^ *dmp_valid *<= *1'b0;/d
