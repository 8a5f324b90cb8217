# ============================================================================
# cfg_read_response.tsv
# Spare gates of the read-response ECO on the base
# ============================================================================
#
# One row for each pin of a spare gate. A net is a net of the base's
# netlist, or new:NAME for a net that the ECO creates. The output of a gate
# that names a base net takes that net over, and the net's old driver is
# left without a load. A row of kind "load" moves the named register pin to
# the net given. Every base net named here is routed again on met1 to met3,
# so none may carry met4 wiring in the base: the opcode bits are taken from
# their registers instead of the base's OR of bits 14 and 15, and entry 1
# selects on the inverted hold term, for that reason.
#
# gate        kind    pin   net
read_opcode   or2     A     u_cfg/word_data[14]
read_opcode   or2     B     u_cfg/word_data[15]
read_opcode   or2     X     new:read_opcode
read_or       or2     A     u_cfg/_0096_
read_or       or2     B     new:read_opcode
read_or       or2     X     new:read_or
read_nor      nor2    A     new:read_or
read_nor      nor2    B     u_cfg/word_data[12]
read_nor      nor2    Y     new:read_nor
read_nand     nand2   A     u_cfg/word_data[13]
read_nand     nand2   B     new:read_nor
read_nand     nand2   Y     u_cfg/_0099_
status_or     or2     A     u_cfg/_0010_
status_or     or2     B     u_cfg/_0109_
status_or     or2     X     new:status_or
status_nor    nor2    A     new:status_or
status_nor    nor2    B     u_cfg/word_data[11]
status_nor    nor2    Y     u_cfg/_0139_
entry0_mux    mux2    A0    u_cfg/_0323_
entry0_mux    mux2    A1    u_cfg/word_data[11]
entry0_mux    mux2    S     u_cfg/_0314_
entry0_mux    mux2    X     new:entry0_mux
entry1_mux    mux2    A0    u_cfg/queue_address[1][3]
entry1_mux    mux2    A1    u_cfg/word_data[11]
entry1_mux    mux2    S     u_cfg/_0257_
entry1_mux    mux2    X     u_cfg/_0364_
u_cfg/queue_address[0][3]$_DFFE_PN0P_  load  D  new:entry0_mux
