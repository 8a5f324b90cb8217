# the released configuration unit given the two offset inputs and nothing else
s/^  input  logic                tag_overflow$/  input  logic                tag_overflow,\n  input  logic [15:0]         offset_a,\n  input  logic [15:0]         offset_b/
