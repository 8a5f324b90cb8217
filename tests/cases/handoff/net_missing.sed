# the parasitics of the first net dropped
/^\*D_NET \*1 /,/^\*END$/d
