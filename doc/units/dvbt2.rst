1.1 Signal figures
------------------

The block serves the normal carrier mode with FFT sizes 1K to 8K, at the
elementary periods of 10 MHz channels, T = 7/80 us (11.43 Msps), and of 8 MHz
channels, T = 7/64 us (9.143 Msps), as given in section 2.4. The figures in
the following table come from ETSI EN 302 755, clause 9.5 (OFDM parameters)
and clause 9.8 (P2 symbols).

====== ====== =========== ==================== ======================================
Size   N      Carriers    P2 symbols (N_P2)    Guard fractions served
====== ====== =========== ==================== ======================================
1K     1024   853         16                   1/16, 1/8, 1/4
2K     2048   1705        8                    1/32, 1/16, 1/8, 1/4
4K     4096   3409        4                    1/32, 1/16, 1/8, 1/4
8K     8192   6817        2                    1/128, 1/32, 1/16, 19/256, 1/8, 19/128, 1/4
====== ====== =========== ==================== ======================================

Carriers run from Kmin = 0 to Kmax = carriers - 1. The guard interval holds
G = N x fraction samples.

The P1 symbol (clause 9.8.2) is 2,048 samples long and built from a 1K part A of
1,024 samples. Part C, sent first, is the first 542 samples of A shifted up in
frequency by fSH = 1/(1024 T). Part B, sent last, is the last 482 samples of A
shifted by the same fSH. The order is C, A, B, so each sample of C leads its
copy in A by 542 samples and each sample of B follows its copy in A by 482
samples. Part A carries 384 active carriers. The P1 detector does not depend on
which carriers are active, so test signals use 384 carriers chosen by the
signal generator, with random BPSK.

The scattered pilot patterns (clause 9.2.3, scattered pilot insertion) are
listed in the following table with their amplitudes A_SP. A carrier k of
symbol l is a scattered pilot when k mod (Dx x Dy) = Dx x (l mod Dy). Edge
pilots at k = Kmin and k = Kmax have the amplitude A_SP in every data symbol.

======= ==== ==== =========
Pattern Dx   Dy   A_SP
======= ==== ==== =========
PP1     3    4    4/3
PP2     6    2    4/3
PP3     6    4    7/4
PP4     12   2    7/4
PP5     12   4    7/3
PP6     24   2    7/3
PP7     24   4    7/3
PP8     6    16   7/3
======= ==== ==== =========

The standard allows each pattern only with some guard intervals (clause
9.2.3.1, the table of the scattered pilot pattern for each allowed
combination of FFT size and guard interval in SISO mode). PP1, the densest
pattern, goes with the longest guard, as listed in the following table for
the sizes that the block serves.

======= ========== ===========================
Pattern FFT size   Guard interval allowed
======= ========== ===========================
PP1     1K         1/4
PP1     2K         1/4
PP1     4K         1/4
PP1     8K         1/4
======= ========== ===========================

In 8K, PP1 has Kmax = 6,816 and Dx = 3, so its grid is the largest of the
block, 2,273 points. The block does not hold a pattern to the guards that
the standard pairs it with, and serves every pattern with every guard that it
serves at the FFT size.

P2 pilots (clause 9.2.6) stand on every carrier with k mod 3 = 0 of a P2
symbol, and at both edges, with amplitude A_P2 = sqrt(31)/5 in single-input
transmission. Continual pilots (clause 9.2.4) have A_CP = 4/3 in 1K and 2K,
4 sqrt(2)/3 in 4K and 8/3 in 8K. The block does not estimate from continual
pilots. They reach the demapper like data cells, and the demapper skips them
by carrier index.

Each pilot is real. Its value is 2 A (1/2 - r(l,k)), with the reference bit
r(l,k) = w(k + K_ext) XOR pn(l) (clause 9.2.2). w(i) is the sequence of the
generator X^11 + X^2 + 1 started from all ones, so w(i) = 1 for i < 11 and
w(i) = w(i-11) XOR w(i-9) after. The standard runs it over the carriers of
the extended carrier mode, which has K_ext more carriers at each edge, so
carrier k of the normal mode takes bit k + K_ext. The offset and the first
32 bits at carrier 0 are listed in the following table. 1K, 2K and 4K have
no extended mode.

=========== ===== ========================================
Size        K_ext w(K_ext) to w(K_ext + 31)
=========== ===== ========================================
1K, 2K, 4K  0     1111 1111 1110 0000 0000 1100 0000 0111
8K          48    1111 1110 1100 0000 1011 1000 0100 1011
=========== ===== ========================================

pn(l) is the frame-level PN sequence of clause 9.2.2.2, indexed by the symbol
index l in the frame, from l = 0 at the first P2 symbol. The standard defines
it for l = 0 to 2,623, and the block holds all 2,624 chips (section 1.2).
