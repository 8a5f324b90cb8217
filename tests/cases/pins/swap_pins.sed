# smp_a_i[0] and smp_a_i[1] change places in the abstract and in the DEF
s/^  PIN smp_a_i\[0\]$/  PIN smp_a_i[1]/
t
s/^  PIN smp_a_i\[1\]$/  PIN smp_a_i[0]/
t
s/^  END smp_a_i\[0\]$/  END smp_a_i[1]/
t
s/^  END smp_a_i\[1\]$/  END smp_a_i[0]/
t
s/^    - smp_a_i\[0\] + NET smp_a_i\[0\] /    - smp_a_i[1] + NET smp_a_i[0] /
t
s/^    - smp_a_i\[1\] + NET smp_a_i\[1\] /    - smp_a_i[0] + NET smp_a_i[1] /
