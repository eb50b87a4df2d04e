Ittiri-CFR specification
========================

Ittiri-CFR holds down the peak power of one transmit branch of a small-cell
radio before the power amplifier. The radio sends the DFT-spread OFDM waveform
of the 5G uplink on a 50 MHz carrier (30 kHz subcarriers, 133 resource blocks,
1,596 subcarriers, 2,048-point transform) to up to 16 users per symbol. For
every symbol the block spreads each user's QAM symbols with a DFT of that
user's size, maps them to subcarriers and runs a 2,048-point IFFT. It then
runs two iterations of: clip the sample magnitude to a programmed threshold,
return the clipped signal through an FFT and each user's inverse DFT, limit
each QAM symbol's error to that user's EVM allowance (outer constellation
points may move outward freely), and spread again.

One memory-based butterfly engine runs every transform. It works on two
working sample sets of 2,048 samples, reads four samples a cycle from one set
and writes four to the other. Every other step (loading, mapping, clipping,
constraint) is a pass through the same memory pipeline with a different lane
function.

This document is the reference for the RTL, the Python model and the
testbench. The register map and port behaviour are in the interface
specification; the floorplan and clocking in the last
sections here. The model in ``model/`` implements every rule below bit for
bit.

Clocks and resets
-----------------

============  ==========================================================
Clock         Use
============  ==========================================================
``clk``       core, 943.4 ps (1.06 GHz); every register but the AHB side
``hclk``      AHB-Lite fabric, 2.5 ns (400 MHz), asynchronous to ``clk``
============  ==========================================================

``rst_n`` is asserted asynchronously and released through a three-flop
synchronizer on ``clk``. Its output passes two further ``clk`` flops without
asynchronous reset, and only that output is used as the core reset, so both
assertion and release reach the core's synchronous-reset flops on a ``clk``
edge. The stream handshake registers, ``sym_ready`` and ``smp_valid``, are
cleared instead by the OR of the two retiming flops, which rises one edge
before the core reset and falls with it, so that neither port transfers at an
edge at which the core reset acts. ``hresetn`` is released synchronously to ``hclk`` by the system and is
used directly by the AHB side. The AHB side sees the core reset through a
two-flop synchronizer. The core side needs no copy of ``hresetn``: an AHB
reset drops the request, and the core side finishes or drops its half of the
handshake from that.

Every core register other than the reset synchronizers has a synchronous
reset or none. Every clock gate is forced on while the core reset is asserted,
so registers behind a gate see their reset.

The minimum reset lengths are:

===========  =======================  =========================================
Reset        Minimum asserted length  Reason
===========  =======================  =========================================
``rst_n``    16 ``clk`` cycles and    3 + 2 synchronizer flops, the longest
             8 ``hclk`` cycles        pipeline flush (13), and the AHB side's
                                      two-flop view of the core reset
``hresetn``  8 ``hclk`` cycles and    the core's two-flop view of the AHB reset
             4 ``clk`` cycles         and the handshake's return path
===========  =======================  =========================================

Both resets may be asserted together, in any order, from any start state.
Memory contents survive every reset.

Sample formats
--------------

``SAMPLE_WIDTH`` (SW, 14 to 16, set in ``cfr_pkg``) is the number of bits per
rail of a working sample, two's complement. A complex sample is stored in a
32-bit half word with I in bits 31:16 and Q in bits 15:0, each sign-extended
from SW bits. A 64-bit memory word holds two samples: slot 0 in bits 31:0 and
slot 1 in bits 63:32.

The output port carries 16 bits per rail: ``smp_data`` is
``{I << (16 - SW), Q << (16 - SW)}``.

Arithmetic helpers used below, on integers:

* ``round14(v) = (v + 8192) >> 14`` with an arithmetic shift (round half up).
* ``sat(v)`` limits v to the SW-bit range, −2^(SW−1) to 2^(SW−1)−1. A sample
  whose I or Q rail (or both) is changed counts as one saturation event.

Constellations and users
------------------------

User map
~~~~~~~~

A user map has one 32-bit entry per resource block (RB 0 to 132):

=======  =============  ======================================================
Bits     Field          Meaning
=======  =============  ======================================================
0        ``valid``      RB is allocated
4:1      ``user``       user number 0 to 15
6:5      ``mod``        0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
14:7     ``evm``        error allowance in 1/64 of the user's unit step
22:15    ``power``      amplitude gain, 128 is 1.0
31:23                   reserved, written as zero, ignored
=======  =============  ======================================================

A map passes the swap check when every user number that appears has one
contiguous run of valid entries, the run length n (the user's RB count) is
2^a 3^b 5^c and at most 128, and ``mod``, ``evm`` and ``power`` are equal in
every entry of the user. At least one RB must be allocated. For a user found
in several runs the size rule is applied to each run, so runs of 7 and 1 RBs
are refused for their size and runs of 4 and 3 are not, although both maps
are refused as not contiguous. These three
values belong to the user, not to the RB. Entries 133 to 255 are ignored.

Users are ordered by their first RB (``rb0``). User u has n_u RBs and
M_u = 12 n_u QAM symbols. The symbol stream carries the users' symbols in
that order: user u's symbol k is at stream position O_u + k with
O_u = 12 · (sum of n over the users before u). N_RB is the number of
allocated RBs.

QAM mapping
~~~~~~~~~~~

A constellation index is 8 bits. For ``mod`` with b = 1, 2, 3, 4 bits per
rail, the I bits are index[2b−1:b] and the Q bits index[b−1:0]; higher bits
are ignored. Each rail's bits are Gray-decoded to an integer g (0 to 2^b−1),
and the rail's level is ``2 g − (2^b − 1)``, an odd integer between
−(2^b−1) and 2^b−1. Gray decoding: the top bit is kept and each lower bit is
the XOR of itself with the decoded bit above it.

The ideal point of a symbol is ``(level_I · U_u, level_Q · U_u)``, where the
user's unit step is

    U_u = (power_u · T(n_u) · N(mod_u) + 2^(38 − SW)) >> (39 − SW)

with T(n) from the size table and N(mod) = 2896, 1295, 632, 314 for QPSK,
16QAM, 64QAM, 256QAM (round(4096 / sqrt(2 (4^b − 1) / 3))). T(n) is chosen so
that every user's subcarriers carry the same power at the same ``power``
setting, whatever the user's size: T(n) = round(2^16 · 2^s(n) / sqrt(M)),
where s(n) is the total right shift of the user's DFT. At ``power`` 128 and
SW = 16 the occupied subcarriers then have an RMS level of about 4,096; a
narrower sample width scales the unit step down with it, so the signal keeps
the same headroom.

The error allowance is E_u = min((evm_u · U_u + 32) >> 6, 65535).

Transforms
----------

All transforms are in-place decimation-in-frequency transforms on one user's
region (or on all 2,048 samples), computed as a sequence of stages. Each
stage reads the region from one set and writes it to the same positions of
the other set.

Radix plans
~~~~~~~~~~~

For a user of n = 2^a 3^b 5^c RBs (M = 12 n = 2^(a+2) 3^(b+1) 5^c), the
stages in processing order are:

* c stages of radix 5, then
* b + 1 stages of radix 3, then
* floor((a+2)/2) stages of radix 4, then
* one stage of radix 2 if a + 2 is odd.

The last stage is the pairing stage (see below). K(n) is the number of
stages (2 to 6). The 2,048-point IFFT uses the plan 4, 4, 4, 4, 4, 2 in the
same form (called type A). The 2,048-point FFT uses type H, described
separately below.

For stage t of a plan r_1 ... r_K, the stride is S_t = r_(t+1) · ... · r_K
(S_K = 1), the sub-transform size is n_t = r_t · S_t, and Q_t = r_1 · ... ·
r_(t−1) (Q_1 = 1). A sample position i in the region is written in mixed
radix as i = sum over t of d_t · S_t, with digit d_t < r_t.

Stage t combines the r samples whose positions differ only in d_t. With
p = i mod S_t of the butterfly (the position with d_t = 0), output k of the
butterfly (k = 0 to r−1) is multiplied by the twiddle W^(p·k), where
W = e^(−j 2π / n_t), and written to the position with d_t = k.

After the last stage, frequency index f = sum over t of k_t · Q_t (k_t < r_t)
sits at position P(f) = sum over t of k_t · S_t. The output is therefore in
mixed-radix digit-reversed order.

Each stage right-shifts its outputs by one bit for radix 3, 4 and 5 and by
none for radix 2 (the user DFT and IDFT, and the IFFT). The FFT (type H)
shifts one bit in every stage. A user's DFT then divides by 2^s(n), with
s(n) = number of radix 3, 4 and 5 stages; the IFFT divides by 2^5 and the
FFT by 2^6, so the IFFT and FFT together divide by 2,048.

Memory words and banks
~~~~~~~~~~~~~~~~~~~~~~

Type A layout. A word holds two samples whose positions differ in the lowest
position bit: word w holds positions 2w (slot 0) and 2w+1 (slot 1). Because
the last stage has radix 2 or 4, that bit belongs to the last digit. The
word's digits are the stage digits d_1 ... d_(K−1) with weights S_t / 2 and,
for a radix-4 last stage, one more radix-2 digit h = d_K >> 1 of weight 1.
The lowest word digit always has an even radix.

Each set has four banks of 256 words. A word is placed as follows:

* its group bit g is the XOR of the least significant bits of all its word
  digits;
* its in-group address is a = base_u + (w >> 1), where base_u is the sum of
  M/4 over the users before u (0 for 2,048-point transforms);
* bank = 2 · a[8] + g and row = a[7:0].

Two words whose digits differ by one in a single digit, with no carry, fall
in different groups and so in different banks. Every read pair and write pair
below is of that kind, or is split over two cycles as stated.

Type H layout (FFT only). Word v (0 to 1023) holds samples v (slot 0) and
v + 1024 (slot 1). The word digits are the five base-4 digits of v; g is
v[0] ^ v[2] ^ v[4] ^ v[6] ^ v[8], a = v >> 1.

Pass structure
~~~~~~~~~~~~~~

Butterflies are issued in pairs, A and B, whose samples share the same words
(A in slot 0, B in slot 1). A radix-r pair reads its r words over ceil(r/2)
cycles, two words a cycle in the order (word 0, word 1), (word 2, word 3),
(word 4): r = 2 or 4 take one or two cycles, r = 3 two cycles and r = 5 three.
The outputs of A and B for the same k form one output word, written to the
address of input word k.

Type A, stage t < K: A is the butterfly at position i_A = 2w with d_t = 0,
B at i_A + 1. The pair's words are w + j · S_t / 2 for j = 0 to r−1. Pairs
are issued in increasing order of w. p_A = i_A mod S_t and p_B = p_A + 1.

Type A, last stage of radix 4: words 2q and 2q+1 hold the four inputs of one
butterfly (positions 4q to 4q+3) and are read in one cycle. Outputs y0, y1 go
to word 2q and y2, y3 to word 2q+1. Twiddles are 1.

Type A, last stage of radix 2: each word is one butterfly (slot 0 and slot 1
are x0 and x1, outputs y0 and y1 go back to slots 0 and 1). Words w and w+1,
w even, are read in one cycle. Twiddles are 1.

Type H (FFT), stage 1: radix 2 on the top sample bit. Word v is one butterfly
(x0 = sample v, x1 = sample v + 1024); words v and v+1, v even, are read in
one cycle. Output y1 of butterfly v is multiplied by W_2048^v. Stages 2 to 6:
radix 4 on the base-4 digits of v from the top (word strides 256, 64, 16, 4,
1), with A = slot 0 and B = slot 1 of the same words, so A and B have the same
p = v_A mod S and the same twiddles, with n_t = 4 S and Q_t = 2 · 4^(t−2).
Pairs are issued in increasing order of v_A.
After the FFT, word v holds frequencies f and f + 1 with f = 2 · rev4(v),
where rev4 reverses the five base-4 digits of a 10-bit number.

After the IFFT (type A, plan 4, 4, 4, 4, 4, 2), word w holds time samples t
(slot 0) and t + 1024 (slot 1), with t = rev4(w).

Inverse transforms (the IFFT and each user's IDFT) swap I and Q of every
sample read and of every sample written. Since swap(DFT(swap(x))) is the
inverse DFT without scaling, the butterfly and twiddles are always those of
the forward transform.

Butterflies
~~~~~~~~~~~

Inputs x_j are complex integers; all sums are exact. For radix 3 and 5 the
constant products are formed in Q14 and rounded once per output rail.

Radix 2::

    y0 = x0 + x1
    y1 = x0 - x1

Radix 4 (−j·(a + jb) = b − ja)::

    y0 = x0 + x1 + x2 + x3
    y1 = (x0 - x2) - j(x1 - x3)
    y2 = (x0 + x2) - (x1 + x3)
    y3 = (x0 - x2) + j(x1 - x3)

Radix 3, with C3 = 14189::

    t1 = x1 + x2,  t2 = x1 - x2,  m = (x0 << 14) - (t1 << 13)   (per rail)
    y0 = x0 + t1
    y1 = ( round14(m.re + C3*t2.im), round14(m.im - C3*t2.re) )
    y2 = ( round14(m.re - C3*t2.im), round14(m.im + C3*t2.re) )

Radix 5, with C1 = 5063, C2 = −13255, S1 = 15582, S2 = 9630::

    t1 = x1 + x4,  t2 = x2 + x3,  t3 = x1 - x4,  t4 = x2 - x3
    y0 = x0 + t1 + t2
    a1 = (x0 << 14) + C1*t1 + C2*t2       a2 = (x0 << 14) + C2*t1 + C1*t2
    b1 = S1*t3 + S2*t4                    b2 = S2*t3 - S1*t4
    y1 = ( round14(a1.re + b1.im), round14(a1.im - b1.re) )
    y4 = ( round14(a1.re - b1.im), round14(a1.im + b1.re) )
    y2 = ( round14(a2.re + b2.im), round14(a2.im - b2.re) )
    y3 = ( round14(a2.re - b2.im), round14(a2.im + b2.re) )

Butterfly outputs need SW + 3 bits per rail.

Twiddle multiply, shift and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each butterfly output y_k is multiplied by its twiddle w_k (Q14, 16 bits per
rail; w_0 = 16384 + 0j), and the stage's shift s is applied with one
rounding::

    P.re = y.re*w.re - y.im*w.im       P.im = y.re*w.im + y.im*w.re
    out  = ( sat((P.re + 2^(13+s)) >> (14+s)), sat((P.im + 2^(13+s)) >> (14+s)) )

Twiddle generation
~~~~~~~~~~~~~~~~~~

The twiddle table holds the quarter wave T[m] = (round(cos(2πm/2048) ·
16384), round(−sin(2πm/2048) · 16384)) for m = 0 to 511. A table word holds
T[2e] in bits 31:0 and T[2e+1] in bits 63:32, each entry with the real part
in bits 31:16 and the imaginary part in bits 15:0. The table is loaded over
AHB; the values above are the ones the block is specified with.

For 0 ≤ m < 2048, T(m) = T[m mod 512] rotated by −j (m >> 9) times, where
(re, im) · (−j) = (im, −re).

For a butterfly with p at stage t of a transform of size M (12 n or 2,048):

1. phase = p · Q_t · R(M), a 24-bit fraction of a turn, with
   R(M) = round(2^24 / M) (8192 for 2,048).
2. m = (phase + 4096) >> 13 and ε = phase − (m << 13).
3. δ = (ε · 51472 + 4096) >> 13 (2π ε in units of 2^−24 rad).
4. W1 = (T(m).re + ((T(m).im · δ + 2^23) >> 24),
   T(m).im − ((T(m).re · δ + 2^23) >> 24)).
5. W2 = mul(W1, W1), W3 = mul(W2, W1), W4 = mul(W2, W2), with
   mul(a, b) = (round14(a.re b.re − a.im b.im), round14(a.re b.im + a.im b.re)).

Lane k of the butterfly gets W_k (W_0 = 1). For 2,048-point transforms ε is
always 0, so W1 = T(m). In the type H first stage the two butterflies of a
cycle get W1 = T(v) and T(v+1), which lie in one table word.

Magnitude limit
~~~~~~~~~~~~~~~

The clipper and the constraint unit share one function, ML(x, A), which
limits the magnitude of a complex integer x to A (16 bits, unsigned):

1. P = x.re² + x.im². If P ≤ A², the result is x.
2. Otherwise choose an even e such that P' = P >> e (or P << −e when e < 0)
   lies in [64, 256): e = 2 · floor((L − 7) / 2) for P ≥ 64, where L is the
   bit length of P, and e = −6, −4, −2 for P < 4, < 16, < 64.
3. g = min((A · RS[P' − 64]) >> (e/2 + 4), 65535), where
   RS[i] = round(2^20 / sqrt(64 + i)), i = 0 to 191.
4. The result is ((x.re · g + 2^15) >> 16, (x.im · g + 2^15) >> 16).

The table gives about 0.4% accuracy on the limited magnitude.

Symbol processing
-----------------

Passes
~~~~~~

A pass reads one source (set A, set B or the incoming buffer) and writes one
destination (set A, set B or the outgoing buffer) through the memory
pipeline. A pass holds one segment per participating user, in ascending
``rb0`` order, or one segment for 2,048-point work. A pass starts only after
the previous pass's last write. For a symbol with two iterations:

====  ===================  ==========  ==========  ============================
No.   Pass                 Reads       Writes      Rate (samples per cycle)
====  ===================  ==========  ==========  ============================
1     load                 incoming    A or B      4
2     DFT, K_max sweeps    A/B         B/A         4 (radix 3: 3, radix 5: 3.3)
3     map                  A           B           2
4     IFFT, 6 stages       B/A         A/B         4
5     clip                 B           A           4
6     FFT, 6 stages        A/B         B/A         4
7     de-map               A           B           4
8     IDFT, K_max sweeps   B/A         A/B         as 2
9     constraint, odd K    A           B           2
10    constraint, even K   B           A           2
11    DFT, K_max sweeps    as 2        as 2        as 2
12    map                  as 3        as 3        as 3
13    IFFT                 as 4        as 4        as 4; the last iteration's
                                                   stage 6 writes the outgoing
                                                   buffer
====  ===================  ==========  ==========  ============================

Passes 5 to 13 run twice. K_max is the largest K(n) among the symbol's users.
A constraint pass with no user of its parity is skipped.

Within a pass, writes happen in the order of the reads that produced them and
never two in one write cycle per port. A radix-5 pair writes one cycle later
than the pairs of the other radices, so when a segment follows a radix-5
segment its first read is delayed until its first write comes after the
previous segment's last write. Element passes write 12 cycles after the last
read of each item (an item of a split pair has two reads), except the load,
which writes 13 cycles after its read because the QAM mapping takes two
stages.

Incoming buffer word j holds beat j of the symbol. The outgoing buffer has the
layout of the IFFT's last stage.

Load. For each user and k = 0, 4, ..., M−4, the four indices at stream
positions O_u + k to O_u + k + 3 (one half of an incoming word, since O_u + k
is a multiple of 4) are mapped to ideal points and
written as words k/2 and k/2 + 1 of the user's region in set S_u = A if
K(n_u) is even, B if odd. Indices beyond the symbol's received beats read as
zero. An ideal point always fits the SW-bit range (the largest, 15 · U_u, is
below 19,300 · 2^(SW−16)), so the load needs no saturation.

DFT sweeps. Sweep t (1 to K_max) reads B when K_max − t is even and A when
it is odd. User u takes part in sweeps K_max − K_u + 1 to K_max, running its
stages in order, so every user ends in set A.

Map. Subcarrier c (0 to 1,595) is IFFT bin b = (c + 1248) mod 2048, so DC is
c = 800, two subcarriers above the carrier's centre at k = 798 in the 3GPP NR
specification Physical channels and modulation, section OFDM baseband signal
generation. The output therefore lies 60 kHz
below that placement, which the top's upconversion corrects (integration
notes, Sample rate); the offset keeps the four-bin words aligned. For c = 0, 2, ..., 1594, the IFFT input word b/2 (type A layout,
bins b and b+1) is written with user u's DFT outputs k = c − 12 · rb0_u and
k + 1, read from positions P_u(k) and P_u(k+1), or with zeros when RB c/12 is
not allocated. The two source words are read in one cycle unless they lie in
one bank, in which case the pair takes two cycles.

IFFT. Type A, plan 4, 4, 4, 4, 4, 2, from B. In stage 1 a read of word
398 ≤ w ≤ 623 (bins 796 to 1247, outside the occupied band) returns zero
without a memory access.

Clip. For v = 0, 2, ..., 1022, the IFFT output words holding time samples
(v, v+1024) and (v+1, v+1025), at w = rev4(v) and rev4(v+1) in set B, are
read, each sample is limited with ML(x, clip threshold), and the results are
written to words v and v+1 of set A in the type H layout.

FFT. Type H, from A, ending in A.

De-map. For each user and k = 0, 4, ..., M−4, with c = 12 · rb0_u + k and
b = (c + 1248) mod 2048, the FFT output words at v = rev4(b/2) and
rev4(b/2 + 1), which hold bins b to b+3, are copied to words k/2 and k/2 + 1
of the user's region in set B.

IDFT sweeps. Sweep t reads B when t is odd. User u takes part in sweeps 1 to
K_u, so it ends in B when K_u is even and in A when K_u is odd.

Constraint. First the users with odd K_u (read A, write B), then those with
even K_u (read B, write A). For k = 0, 2, ..., M−2, the samples z at P_u(k)
and P_u(k+1) and the indices at stream positions O_u + k and O_u + k + 1 are
processed as below and written as word k/2 of the user's region (type A
input layout). The source words are split over two cycles when they lie in
one bank. Each user's result is then in S_u, ready for the next DFT.

Per sample, with a = the ideal point, G(n) from the size table and
b bits per rail::

    x.r  = (z.r * G + 2^13) >> 14                    for r in (re, im)
    d.r  = x.r - a.r
    free = |level.r| == 2^b - 1 and d.r has the sign of level.r and d.r != 0
    c.r  = 0 if free else d.r;   f.r = d.r if free else 0
    c'   = ML(c, E_u)
    out.r = sat(a.r + c'.r + f.r)

The error vector that leaves the constraint unit is therefore at most E_u in
magnitude, apart from the outward part of an outer point's error. The bound
holds there and not at the block's output: the last DFT and IFFT add their
rounding after the last constraint pass, so an ideal receiver can see an
error somewhat beyond E_u, most on symbol 0 of a user (Known limitations).

Clip threshold and iterations. The clip threshold is read from its register
when a symbol starts and held for the symbol. The number of iterations is
two.

Size table
~~~~~~~~~~

The 38 allowed sizes and their constants are produced by the model
(``model/cfr_model.py``, function ``size_table``); the RTL holds the same
values. For each n: the plan, K, s, R(M), T(n) and G(n) = round(2^(14 + 2s)
/ M), which removes the gain M / 2^(2s) left between a user's DFT and IDFT.

Cycle budget
~~~~~~~~~~~~

Each pass costs its read cycles plus a fixed drain of about 14 cycles. With
one user of 128 RBs the passes read 384 (load), 2,432 (DFT), 798 (map),
3,072 (IFFT), 512 (clip), 3,072 (FFT), 384 (de-map), 2,432 (IDFT) and 768
(constraint) cycles, 33,626 in all for two iterations, and 72 passes bring
the estimate to 34,634. The heaviest allocation the model found (users of
54, 54, 24 and 1 RBs) is estimated at 36,544 cycles; the search is not
exhaustive, and users of 1, 81, 6, 18 and 27 RBs are estimated at 36,564.
The workload case
(16 users of 8 RBs) at 30,654. The measured figure (``FIGURE
symbol_cycles``) is the mean interval between symbol completions in the
testbench's workload run, and must be at most 37,800.

Operating point
~~~~~~~~~~~~~~~

The radio runs the block at ``SAMPLE_WIDTH`` 14 with every user's ``power``
at 128, so the occupied subcarriers have an RMS level of about 1,024
(4,096 · 2^(SW−16)). The IFFT sums them with a gain of 1/32, so the first
IFFT output has an RMS magnitude of

    R = 32 · sqrt(sum over users of 12 · n_u · (power_u / 128)²)

which is 1,254 for 128 RBs, 16.3 dB below the 14-bit full scale. The radio
programs the clip threshold 6.5 dB above R (2.11 R, 2,650 for 128 RBs).
Peaks of a DFT-spread symbol of many users are close to Rayleigh, so a clip
pass then limits about 1% of the 2,048 samples. The generated test cases
take R as measured on their own symbols, which lies within 1% of the
formula (the swap case keeps map 0's threshold for map 1, whose R is 3%
lower).

The model gives these figures for the workload case (16 users of 8 RBs,
three symbols, threshold 2,652):

======================================  ==========================
Figure                                  Symbols 0 to 2
======================================  ==========================
RMS of the first IFFT output            1,237 to 1,276
samples limited in each clip pass       16 to 29 (0.8 to 1.4%)
PAPR before CFR (ideal signal)          8.05 to 9.23 dB
PAPR after CFR                          6.87 to 7.39 dB
EVM per user after CFR                  1.10 to 3.17%
======================================  ==========================

With the threshold at 0xFFFF the fixed-point path alone gives 0.64 to 0.83%
EVM per user at this width (the threshold case). EVM is measured by an ideal
receiver against the ideal points, and PAPR over the symbol's 2,048 samples.
The model's report lists the same figures for every generated case, and
each case's record gives them per symbol.

Known limitations
~~~~~~~~~~~~~~~~~

Round half up biases every rounding by half an LSB. The bias collects at DC
of each transform, and the IDFT puts it on symbol k = 0 of each user, where
it grows with each iteration (about 140 LSB after two iterations for one user
of 128 RBs with clipping off, against a median of 1 to 3 LSB elsewhere). The
error allowance E_u bounds it at the constraint unit's output like any other
error, and the last DFT and IFFT add their rounding after that.

Memory pipeline
---------------

A pair's first read is issued on edge 0. The pipeline is:

=====  =========================================================
Edge   Stage
=====  =========================================================
0      first word pair read (address registered at the macro row)
1      second word pair read; first read data captured at the engine
2      second read data captured; butterfly A selected (read crossbar)
3-5    butterfly (A; B one edge later)
6-8    twiddle multiply
9      rounding, shift and saturation (A; B at 10)
11     write crossbar output registered at the macro row
12     first output word pair written; second at 13
=====  =========================================================

From a pair's first read to its last write is 13 cycles for radix 2, 3 and
4 and for the element passes. A radix-5 pair reads over three cycles and
writes over three, 15 cycles from its first read to its last write. No bank
is read or written twice in one cycle; the testbench asserts this.

Twiddles are generated ahead of the data and are not in the 13 cycles.

RTL freeze
----------

The RTL was frozen at commit 5cef424 (``SAMPLE_WIDTH`` set to 14), and
release 1.0 was signed off on it. A later RTL change needs a reason from a
report, a review or a failing test. Release 1.1 reopened it once, for the
clock gates of the section Clock gating, on the evidence of release 1.0's
power report; the outline below stays as derived from the frozen netlist.
Release 1.2 reopened it for the metal revision's function (section
Revisions), on the reason of that release: revision 1 keeps the function of
release 1.1, and only the ``ID`` byte's read path now starts at tie cells.

The frozen netlist has 10,306 um2 of standard cells after synthesis, about
700 um2 more once the flops become scan flops, and 11,236 um2 of SRAMs:
21,734 um2 at the floorplan. At 52% that asks for 41,796 um2 of core, which at
1.6:1 is 258.6 x 161.6 um. On the site and row grid (0.054 x 0.27 um) that is
4,789 sites by 599 rows, a core of 258.606 x 161.730 um (41,824 um2, 51.96%),
and with the 2.16 um ring a die of 262.926 x 166.050 um (43,659 um2). The
flow computes the outline from these four figures (cell area, utilization,
aspect ratio and ring), so the macro rows, channels, M7 bands, pins, decap
and supply feed points all follow from it.

Floorplan and clocking
----------------------

The block is flat. Macros stand in two rows along the north and south core
edges, pin edges facing shared channels in pairs. The north row holds the
user maps, the twiddle table, set A and the outgoing buffer; the south row
holds the incoming buffers in the west and set B under set A, and leaves the
south edge east of about 160 um free for the sample output pins of the next
stepping. The engine, clipper and constraint unit sit in the middle band
between set A and set B. The symbol input enters on the west edge, the sample
output leaves on the east edge (lower half), and AHB-Lite enters on the north
edge (west half). The outline is the one derived under RTL freeze above,
from the frozen netlist at 52% utilization and 1.6:1.

Clock gating
------------

Most registers outside the engine hold their value for long stretches of a
symbol, yet in release 1.0 they were clocked on every edge: the register file
and the pass sequencer drew 4.4 mW of the 28.0 mW of standard-cell power in
the workload, the map checker's two user tables alone 1.7 mW, although they
load only while a map swap is checked. Release 1.1 gives them clock gates.

A register joins a gate only if every assignment to it is conditional, and
the gate's enable is the OR of the load conditions of all registers behind
it. Each register keeps its own enable, so it takes the same value on every
edge as without the gate, and the gate only removes edges on which none of
its registers would load. Registers assigned on every edge (valid bits, the
generator's write delay line, the saturation counter) stay on the free
clock, as do the state machines and the registers at the ports, because the
port budgets count from the mean clock arrival. Every gate is the
``cfr_clock_gate`` wrapper, on while the core reset is asserted and while
``scan_en`` is high, like the engine, clipper and constraint gates of
release 1.0.

The idle share is the share of ``clk`` cycles of the workload run (three
symbols, 107,428 cycles with the programming over AHB) on which the gate is
off, read from the activity of the sign-off power check of the release 1.1
run (see the run records).

==========================  =========  ====================================================  ==========
Gate                        Registers  Enable                                                Idle share
==========================  =========  ====================================================  ==========
map table 0                 653        the checker writes table 0: a new user's first RB,    99.97%
                                       a closed run's length and size code, or the user
                                       count and RB total at the end of the check
map table 1                 653        the same for table 1                                  99.94%
map checker                 148        a check starts, a map entry is read, fetched or        99.8%
                                       processed, a run is closed, the result is formed
mailbox                     286        a request is captured, decoded, served or fetched,    97.4%
                                       or the checker reads a map
segment setup               423        a setup starts, fetches, loops or finishes, or its    89.5%
                                       multiplier runs
segment constants           304        the address generator takes the next segment          98.6%
output read                 196        a word is read, fetched or captured into the FIFO     94.2%
input write                 106        a symbol is opened, a beat is stored, or a symbol     99.4%
                                       is closed short
engine (1.0)                3,579      the sequencer runs the engine                         14.7%
clipper (1.0)               1,098      a clip pass or a constraint pass                      92.7%
constraint unit (1.0)       730        a constraint pass                                     95.6%
==========================  =========  ====================================================  ==========

The RTL of release 1.1 was proved equal to that of release 1.0 unit by unit
(``make equivalence-release``), not as a whole block. The four units that
hold the new gates (the register file with the map checker, the pass
sequencer with the segment setup and the address generator, the input stage
and the output reorder) were each synthesized and proved equal to their 1.0
versions by the equivalence checker, with the clock gates read as enables on
their registers and the new test enable held low. The other RTL files were
compared with 1.0's as text: all are unchanged but the top, whose only change
is the four test enable connections to ``scan_en``. The unit proof fails on a
copy whose first table gate has lost its final-result term (``make
equivalence-release-bad``). A proof of the whole block against 1.0's RTL was
also tried and left 584 datapath points undecided after an hour.

Unit testbenches assert that each new gated clock ticks only on cycles where
one of its registers loads, and that no register behind a gate changes
without a tick, outside the core reset and scan shift, so that a gate enable
held on, which changes only the power, is caught.

In the layout each gate stands at the mean position of its registers (Clock
trees). The enable of a gate must arrive before the gate's own clock, which
is earlier than its registers' clock by the subtree behind it; the flow
reports the enable slack of every gate at each stage. In the release layout
the worst is the segment setup's gate, 151.3 ps at SS, from the sequencer's
user register, and every other gate's enable has 164.5 to 341.7 ps.

Clock trees
-----------

``clk`` enters at the north centre. Its root, a BUFx24, stands in the middle
band at the centre of the core, and the net from the pin, the first trunk
level, runs about 80 um south to it. From the root the tree builder grows the
tree to every register, with one subtree behind each clock gate, balanced
against the free branches. It may use plain RVT buffers only (BUFx4, BUFx6f,
BUFx8 and BUFx12f) and no inverters, so both edges see the same cells. With
BUFx16f and BUFx24 in the list as well, as in release 1.1, the routed tree
spread 6 ps wider. The trunk levels, the clock nets that reach no register (the
nets from the pins included), are routed on M5 and M6 only, at twice the
usual spacing and the usual width; the clock wires' estimate before routing
is taken from the same two layers, so the tree is balanced on the resistance
that it is routed with. The leaf nets are short and may use any signal layer.
The tree builder's skew target is 20 ps; the routed tree's figures are in the
table below.

Each clock gate stands at the mean position of its registers. A gate whose
registers spread wider than ``CLOCK_GATE_SPAN`` in either direction is
copied, its registers split at the median of the wider direction. In the
base the span is 250 um and no gate is copied: copies of the engine's and
the clipper's gates, whose registers fill the middle band, gave the base a
wider tree (26 ps against 20 ps) with a later mean arrival. The fast grade
and the compact derivative copy at 120 um, because with single gates their
trees left the clipper's branch, 1,098 registers over the core's height,
well behind the mean (see the run records, release 1.6).

The SRAM clock pins are taken off the clock net before the tree is built, or
the builder would give them a tree of their own clocked well ahead of the
registers beside them. Afterwards each SRAM gets a chain of BUFx8 buffers of
its own, one at the driver of the clock net that feeds it, so that no shared
clock net is stretched out to the macro rows, and one beside its clock pin.
The feed starts at the net above the register leaf nearest the SRAM's clock
pin and moves up the tree a level at a time until the SRAM's clock leads that
leaf's registers by about 40 ps at SS; where no level comes within 15 ps of
that, delay stages are added to the chain and the climb is repeated. The lead
covers the SRAM inputs' 50 ps of hold, which would otherwise take hold
buffers on every address and write data input, and gives the read paths the
same time. The inputs come from the engine's registers in the middle band,
whose setup has the lead to spare.

The scan chains are stitched by location after the first placement, and
re-ordered once the tree is built: each chain keeps its registers, ports and
last register, and runs through one gated branch after another. A hop
between two gated branches shares only the top of the tree, so the derates
act on nearly its whole insertion delay and the hop needs hold buffers that a
hop within one subtree does not.

``hclk`` enters beside ``clk`` and has its own tree for its 88 registers, from
a BUFx24 root next to the AHB logic in the north-west.

The port budgets count from the mean clock arrival at the registers, so the
registers on port paths must stay near that mean (within 5% of the period,
47.2 ps, at every corner, and within 20 ps by our own aim). The table gives
the base's tree as routed and extracted (release 1.6 run, see the run
records):

=========================  ==========  ==========  ==========
Figure                     SS          TT          FF
=========================  ==========  ==========  ==========
``clk`` mean insertion     349 ps      247 ps      190 ps
``hclk`` mean insertion    140 ps      100 ps      78 ps
=========================  ==========  ==========  ==========

The builder balances gated branches against free ones only coarsely, and
its estimate of a leaf misses the extracted one by a few picoseconds either
way, so the ends of the routed tree are single leaves. At release 1.2 these
were the map checker's check gate leaf and two leaves of lone spare
registers (earliest) and the address generator's write delay line leaves
behind a BUFx4 (latest), and the ``clk`` arrivals spread over 21.9 ps against
the 20 ps target. So the tree is trimmed once routed: on the extracted
wires, the leaf of the earliest or the latest register, whichever lies
farther from the mean, gets the size of clock buffer that narrows the widest
corner's spread most, a leaf at a time, and the resized cells are routed
again. The trim adds no cell and comes after every hold repair. It reads the
sign-off's extraction and runs in up to three rounds, as the compact
derivative's section describes, where it was first needed. The run records
give each layout's spread. In the base every port register lies within
6.0 ps of the mean at each corner, the farthest being a symbol input
register at SS and a sample output register at TT and FF. Once the tree is
built, every SRAM leads the registers of its leaf by 30 to 54 ps at SS.

ECO revision
------------

The next stepping moves the predistortion block farther away. Its ECO
revision keeps the logic, the clock trees, the macros and every other pin of
the base revision, and changes the sample interface alone:

* The interface gets 52% of the ``clk`` period (490.6 ps) outside the block,
  up from 40%. ``smp_valid`` and ``smp_data`` leave the block with this
  output delay. ``smp_ready`` is an input, but it comes from the same sink at
  the far end of the interface, over the same distance and through the same
  top-level wiring, so it takes the same 52% as its input delay. Both count
  from the mean clock arrival at the registers, like every other port
  budget.
* The 34 pins move from the east edge to the east half of the south edge, in
  the order given in the integration notes (Pins, ECO revision).

The ECO is a script on the base revision's routed database. It places the
pins, moves the 34 port buffers to them with every other cell locked,
repairs only the interface's own logic (206 cells, from ``smp_ready`` to the
registers it reaches and from each output register to its pin), and routes
again only the nets that it touched. The output registers stay where they
are, because the outputs keep at least 88 ps of setup slack at the new
budget with them there. At most 1,500 cells may be added or moved.

Revisions
---------

Release 1.2 adds a third revision that differs from the base in function
but is made in metal alone. Every revision builds from one commit. The RTL
carries both functions, and the SystemVerilog macro ``CFR_REVISION`` selects
one (``cfr_pkg::REVISION``, 1 when the macro is not set). Each revision's
design file sets it.

=================  ==============  ==========  ===================================================
Revision           ``REVISION``    ``ID``      Differs from the base in
=================  ==============  ==========  ===================================================
base               1               0x43465201  (the base: layout from RTL, with the spare-cell pool)
pin-moved (ECO)    1               0x43465201  sample interface pins on the south edge, 52% budget
metal              2               0x43465202  ``STATUS.CLIPPED``; wiring on M1 to M4 and V1 to V3
compact            2               0x43465202  ``STATUS.CLIPPED`` in logic; a new layout in a 16% smaller
                                               outline (section Compact derivative)
=================  ==============  ==========  ===================================================

In revision 2, ``STATUS`` bit 13 is ``CLIPPED``. It is set when a clip pass
(pass 5, in either iteration) limits the magnitude of at least one sample,
that is when a lane's power P exceeds A² for the clip threshold A and the
lane gives the scaled sample (step 2 of the magnitude limit). A sample at or
below the threshold, a constraint pass and every other pass leave it alone.
It is sticky: a write of 1 to bit 13 of ``STATUS`` clears it, a write of 0
leaves it, and a set in the same cycle as a clear wins, as for the other
sticky bits. The core reset clears it; an AHB reset alone does not. With the
threshold at 0xFFFF no sample can exceed it, so ``CLIPPED`` stays clear. In
revision 1, bit 13 is reserved and reads zero.

The set is taken from the clipper's lanes at their third stage, where each
lane's comparison of P with A² is registered, qualified by the engine's lane
control of the same sample (a sample issued in a clip pass). The flag is set
on the clock edge on which the limited sample enters the clipper's output
register, before the sample is written to set A.

The revision byte of ``ID`` (bits 7:0) comes from eight tie cells, one a
bit, in the register file (``u_regs.g_revision[k].u_tie``, the
``cfr_tie_cell`` wrapper). Synthesis and placement keep them, and the read
path of those bits stays in gates, so that a later revision byte is a change
of metal: a bit's loads are moved from its own tie cell to the nearest tie
cell of the other value (another bit's own, or a spare). The other 24 bits
are constants of the RTL.

Spare cells
-----------

The base revision holds a pool of unused cells so that a later change of
function can be made in metal alone. The pool is placed in clusters, and
every cluster holds the same 15 cells, 8.1 um of one row:

===============  =====  ==========================================================
Cell             Count  Use
===============  =====  ==========================================================
SDFHx1           1      register; with a NOR2 or AND2 ahead of D, a register with
                        the core reset
NAND2x1          2      any two-input function with the inverters and the others
NOR2x1           2      (A and not B is a NOR2 of not A and B, and so on)
AND2x2           1
OR2x2            1
XOR2x1           1
XNOR2x1          1
AO22x1           1      2:1 multiplexer, with one inverter on the select
INVx1            2
BUFx4            1      buffer, or repair of a long new net
TIELOx1          1      ties every spare input of the cluster low
TIEHIx1          1      a high tie for a change (an ``ID`` bit, a held input)
===============  =====  ==========================================================

The count is set by the reach. Every row site of the core, the macro
channels and the corners included, must lie within 30 um (along x plus along
y) of a cell of each kind, and half a cluster is 4 um wide, so every site
must lie within 27 um of a cluster's centre. The clusters first stand on a
staggered grid, centres at (x0 + 27 (i + j), y0 + 27 (i - j)) um, which
would cover an open core exactly; centres outside the core are pulled onto
its edge, and a centre on a macro or its halo moves to the nearest free row.
Those moves leave gaps along the macro rows and in the channels, so the
site farthest from every cluster then gets a cluster of its own until none
lies beyond 27 um. With the release floorplan that gives 56 clusters, 840
cells, about 1.1% of the standard cells. The mix is kept small for that
count: one cluster holds a register with reset, a multiplexer, two levels
of two-input logic and a buffer, and a larger change takes the clusters
around it, which stand about 27 um apart. The change of the metal revision,
a sticky status bit with a set, a clear and a read term, took 22 gates and
the register, and 19 further spares as repeaters on its long nets.

The pool is created after the first global placement, before the scan chains
are stitched, at fixed places (placement status FIRM), so that neither the
placer nor the legalizer moves it. Every gate input is tied to the cluster's
TIELOx1, and the gates and tie nets are marked don't-touch, so that no repair
removes, resizes or buffers them; fill goes around them. The registers are
not marked, since a don't-touch register stops the tree builder. Their data
input is tied low, their clock is the ``clk`` net from the start, so the tree
builder takes them as sinks, and they are stitched into the scan chains by
location like every other register. Using a spare register therefore changes
no clock cell or net and no chain: only its data input is moved. The
registers have no reset of their own, like all registers of the core, and a
register with the core reset takes a gate ahead of its data input. A check
(``make check-spares``) holds every row site of a layout within 30 um of a
spare of each kind, and fails on a pool of one cluster.

Metal revision
--------------

The metal revision is the base revision's routed layout with ``CLIPPED`` and
the new ``ID`` added on spare cells. No cell is added, removed, moved or
resized, and the wiring of every other net stays as it is. The change uses
M1 to M4 and the vias between them, so that M5, M6, M7 and the vias V4 to V6
are the base revision's masks.

The patch is taken from the revision 2 RTL, not computed by a tool. The RTL
of the flag (``cfr_clip_status``) is synthesized alone, restricted to the
spare cells' kinds, inside a wrapper (``clip_status_patch``) that takes every
input inverted, as the base layout's scan flops give it on QN, and ORs the
read term into the read data register's input. The inputs are registers of
the base layout: the clipper lanes' third-stage comparisons, the engine's lane
control at the same stage, the register file's mailbox state, target,
direction, error and write data bit 13, and the core reset. A script
(``eco/metal/map_patch.py``) first places each gate at the mean of what it
joins, takes the nearest free spare of its kind and gives the flag a spare
register. It then moves gates among the free spares, by annealing with fixed
seeds, to lower a rough delay estimate at the slow corner: the worst arrival
at the flag's register and at the read data register, with weights on the
other endpoint, the patch's wire and the delay its taps add to the base's own
paths. Each input is taken from the register's QN net or from a copy of it
behind the base's buffers or inverters, whichever gives the earliest
estimated arrival; a long net may take a spare BUFx4 as a repeater, and a
copy of the other polarity a spare INVx1. A net routed above M4 is tapped
only where that gains more than 60 ps on the estimate. The estimate orders
the choices; the sign-off timing judges the result.
The read data register of bit 13 gets the OR2's output, and its old input
becomes the OR2's other input. ``ID`` bit 1's loads move to bit 0's own
TIEHIx1, and bit 0's to the nearest low tie that already drives a net on M1
to M4 (another ``ID`` bit's own TIELOx1 in the release), so that no tie cell
is added to the netlist.

A net that gains or loses a pin and runs on M1 to M4 alone in the base is
routed again. A net with wiring above M4 that only gains a pin keeps its
wiring as it is and gets a branch on M1 to M4, from the new pin to the
nearest of its own cell pins on M1, which is spliced in beside the old
wiring. The script refuses a net above M4 that would lose a pin, rather
than touch an upper layer. Every other net is held in the router as a fixed
obstacle, and only the new and changed nets and the branches are routed, on
M2 to M4 with the cells' M1 pins. In the release 1.6 layout four taps get
branches: the QN nets of ``u_regs.write``, ``u_regs.write_data[13]`` and
``u_regs.target[2]``, and the first inverter's output behind
``u_clipper.g_shared[0].u_limit.over_3``, which run above M4. The equivalence
checks prove the result against the revision
2 RTL and its synthesized netlist, and it is timed at SS, TT and FF like the
base.

Compact derivative
------------------

Release 1.4 adds a derivative of the block in a smaller outline, for a new
mask set. The radio carries four instances, so the area counts four times.
The derivative has the base revision's clock, ports, pin edges and port
budgets (the sample output on the east edge at 40% of the period) and
revision 2's function, and is built by the same flow from the RTL with a few
settings of its own (``flow/compact.mk``). Its limits are the
specification's with a die of at most 36,800 um2 and at most 10,900 um2 of
standard cells. The base, ECO and metal revisions stay as they are.

Function. The derivative is revision 2 (``CFR_REVISION`` 2), synthesized
from the RTL at high effort for area, for its cell limit: ``STATUS.CLIPPED`` and the flag's set and clear are ordinary
logic, and ``ID`` reads 0x43465202. A new outline is a new mask set, so it
carries the latest function, and its ``ID`` is revision 2's because the
function seen at the registers is exactly revision 2's. The top tells the
derivative from the metal revision by its floorplan, not by a register. The
revision byte still comes from the eight ``cfr_tie_cell`` ties, and the
spare-cell pool is kept, so that a later change of the derivative can be
made in metal as well.

Outline. The frozen netlist's 21,734 um2 of cells and SRAMs at 62%
utilization asks for 35,055 um2 of core, which at 1.6:1 is 236.8 x 148.0
um. On the site and row grid that is 4,386 sites by 548 rows, a core of
236.844 x 147.960 um (35,043 um2, 62.02%), and with the same 2.16 um ring a
die of 241.164 x 152.280 um (36,724 um2), 15.9% smaller than the base's
43,659 um2. The flow's floorplan check reads the 62% from the derivative's
settings. The present netlist's cells and the SRAMs fill 61.1% of the core
at the floorplan (21,412 um2, release 1.6 run).
The routed base has 11,015 um2 of standard cells (release 1.6 run), which
with the SRAMs give 63.5% of this core, and would fill 46% of the core
outside the SRAMs (36% in the base).

Macro rows. The rows stay along the north and south core edges in the same
order and orientations. The north row is unchanged relative to the core's
west edge: user maps, twiddle table and set A, with channels at 8.4, 49.4,
98.9 and 148.3 um from the core's west edge, and the outgoing stack in the
north-east corner, its channel at 204.1 um. The south row changes. In the
base, set B's channels lie 8 to 17 um east of set A's. On the narrower core
the channel mouths of the two rows together left only 76 um of M7 outside
the strap pairs for 79 um of bands (see M7 bands). So each bank of set B
now stands exactly under its bank of set A, mirrored about the middle band
(A0 R0 over B0 MX, A1 MY over B1 R180, and so on). Both banks of a column
face the same channel, the channels of the two rows line up at 49.4, 98.9
and 148.3 um, and a pass that reads two banks of one set and writes two of
the other runs its 128-bit buses straight across the middle band. The
incoming buffers keep the west end of the south row with their channel at
16.7 um. The south row ends at 148.3 um, so the south edge east of 160 um
stays free of macros, as in the base.

Channels and middle band. A channel is 16 um, 14 um of rows inside 1 um
halos. A 256x64 SRAM has 139 signal pins (64 read data, 64 write data, 8
address, write enable, chip enable, clock) on its pin edge on M4, 0.288 um
apart, read data nearest the middle band in every orientation. The channel
at 98.9 um serves four banks (A1, A2, B1, B2: 556 nets, 278 from each row),
the one at 49.4 um three (twiddle, A0, B0: 417 nets), the one at 148.3 um
two (A3, B3), and the outgoing stack's channel at 204.1 um four, whose
upper pair's 278 nets run 86 um down the channel to leave at its foot. A channel offers 444 M3, 333 M5 and 250 M7 tracks upright, less
the supply straps, and no M7 band lies over a channel. The middle band
between the rows is 63.9 um high (77.7 um in the base), 61.9 um of rows
inside the halos. Below the outgoing stack, in the east 49.4 um of the core,
there is no south macro, so the rows there run from the core's south edge
up to the stack's lower pair, 61.8 um.

Units. The butterfly engine, twiddle multiply, clipper and constraint unit
are placed by the placer in the middle band between set A and set B, as in
the base. The input stage is held by a region to the west 40 um of the
middle band, beside the symbol input pins, and the output reorder to the
50 x 50 um south-east corner, beside the sample output pins. Both regions
are derived from the outline by the flow.

Pins. The edges and orders are the base's. The symbol input (67 pins) is on
the west edge between the macro rows, from 4 um above the south row to 4 um
below the north row. That stretch is 56 um, too short for 67 pins at the
base's 1 um spacing, so every pin of the derivative stands at least 0.8 um
from the next, which the pin placer rounds to 17 M4 tracks (0.816 um); the
67 pins take 53.9 um. The sample output (34 pins) is on the east edge below
the outgoing stack, from 4 um above the core's south edge to 1.9 um below
the stack's lower pair (6.2 to 62.1 um of the die), as in the base; AHB-Lite is on the north edge's west half, clocks
and resets at the north centre, and test on the north edge's east half.
Pins are on M4 (west and east) and M5 (north).

M7 bands. A third of the core's M7 tracks is kept for the top's branch
sample buses: the flow reserves 0.334 of the core width, 79.1 of 236.8 um. As in the base, the bands lie
between the M7 strap pairs (10.8 um pitch, a pair 1.9 um wide, 0.5 um
margin), never over a channel mouth, and every window takes the same
fraction. With the aligned rows the windows clear of mouths give 100 um,
and the flow lays 16 bands (1,238 of the core's 3,701 M7 tracks, 33.5%),
14 to 99 tracks each. The integration notes list them.

Power grid. The grid is the base's: M1 and M2 rails, M5 and M6 straps at
5.4 um, M7 strap pairs at 10.8 um, SRAM rails joined from M5. The top feeds
the M7 straps from its M8 straps, taken as in the base at a 50 um pitch
with VSS first 8.2 um above the block's south edge and VDD 25 um above
each VSS strap. On the lower die that gives three M8 rows of each rail, 66
VDD and 66 VSS feed points against the base's 72 and 96. The power is about
the same and its density 1.19 times the base's, so a VSS point carries 1.45
times the base's current, and the strip of the die north of the last VSS
row (44 um) is fed from one side only. The drop along an M7 strap grows
with the square of the distance to its feed, so the VSS drop can rise well
past the ratio of the points, from the base's 1.73%; 1.45 times gives 2.5%,
and the one-sided strip can add more. The 3% limit is therefore at risk on
VSS, and the sign-off ``ir`` check at the workload decides it. Where it
fails, the block asks the top for an M8 offset that feeds each rail within
25 um of every point, as the base's grid does.

Spare cells. The pool follows the same rule: every row site within 30 um of
a cell of each kind, clusters on the 27 um staggered grid and then at the
farthest site until none is beyond 27 um. On the smaller core this gives
46 clusters, 690 cells (0.9% of the standard cells), against the base's 56.

Clock structure. ``clk`` and ``hclk`` enter at the north centre as in the
base. The ``clk`` root, a BUFx24, stands in the middle band at the centre
of the core, about 66 um south of the pin. The tree is built by the same script:
plain RVT buffers up to BUFx12f, one subtree behind each clock gate placed at
the mean of its registers, trunk levels on M5 and M6 at twice the spacing,
every SRAM on a buffer chain of its own that leads the registers of its leaf
by about 40 ps at SS, and the trim after detailed routing. The tree
builder's skew target is 20 ps.

On the derivative the routed tree first spread 24.8 ps at SS, and the
base's leaf trim could not narrow it: the latest registers (the address
generator's write delay line and the sequencer's registers in the channel
below the clock pin) hang on leaves one level deeper than the rest, whose
drivers and the buffers that feed them are already BUFx12f, the largest
size of the tree's list. So the derivative's trim may also use BUFx16f, and
a leaf that cannot be trimmed passes its step up the tree to the first
buffer not yet tried, which moves every leaf below it. Only the cells that
the trim changes are legalized again (see Repair margin).

That trim reached 19.3 ps on the router's own extraction, but the sign-off
read 23.2 ps on the same layout. Two effects add up. The router's
extraction reads the write delay line leaves up to 3.7 ps earlier than the
sign-off's, and legalizing and routing the resized buffers moves the spread
by up to 1.8 ps after the trim has judged it. So the derivative's trim reads
the parasitics that OpenROAD's extractor gives for a DEF of the layout,
which are the sign-off's own, and runs in up to three rounds: after each
round the changed cells are routed, the layout is extracted again, and the
next round trims only while the spread is over 18 ps. The check gate's
leaves, the earliest registers, share one BUFx24, so BUFx24 joins the
derivative's trim list. The run records give the sign-off figure.

Repair margin. Setup is repaired to 10 ps past zero after the clock tree
and on global-route wires, so that the change from estimated to extracted
wires does not eat into the sign-off slack of the paths the repair leaves at
its target. The derivative's settings of this section, the trim above
included, are those of every layout (``flow/closure.mk``).

After detailed routing the derivative also repairs slew and capacitance
once more on the extracted wires, with ``scan_en`` free. Both modes'
constraints hold ``scan_en`` constant, so the timer gives the scan enable
tree no slew and no earlier repair sees it, while the sign-off slew check
does. On the first routed layout one of its nets (an INVx1 that power
recovery had left on ten inverters) reached 329 ps against the 320 ps
limit. Legalizing a routed layout with every cell free also moved about
2,200 decap and logic cells by up to 85 um, so only the cells that the trim
and this repair change are legalized, with every other cell locked, and
routed again.

Fast speed grade
----------------

Release 1.5 adds a faster speed grade of the block, configuration
``ittiri_cfr-fast``: revision 2's function with ``clk`` at 833.3 ps (1.2
GHz) at the same corner (SS, 0.63 V, 100 C), in the base's outline with the
base's pins, M7 bands and power feed points, so that the top can take
either grade without a change to its floorplan. At the same cycle count a
symbol ends in 25.5 us in place of 28.8 us. The grade is built by the base's
scripts with a few settings of its own (``flow/fast.mk``); the base, ECO,
metal and compact configurations stay as they are.

===============================  ==============  ===============
Figure                           Base            Fast grade
===============================  ==============  ===============
``clk`` period                   943.4 ps        833.3 ps
Setup uncertainty (3%)           28.3 ps         25.0 ps
Symbol input budget (45%)        424.5 ps        375.0 ps
Sample output budget (40%)       377.4 ps        333.3 ps
Port registers from the mean     47.2 ps         41.7 ps
SRAM power, 256x64 / 256x32      2 / 1 mW        2.27 / 1.14 mW
Standard-cell power limit        24.5 mW         27.7 mW
===============================  ==============  ===============

The standard-cell limit is release 1.1's 24.5 mW at the same energy per
cycle. The period sets every port budget and the crossings' bound through
``CLK_PERIOD_PS``, which the functional constraints read.

Where the time goes. The base's routed layout of release 1.4 (sign-off
run of commit ac899f2), timed at 833.3 ps on that run's SS parasitics, fails
setup by 77.8 ps on 1,053 endpoints, with 42.5 ns of total negative slack
and 1,715 endpoints within 50 ps of failing (210 at 943.4 ps, none
failing). The period loses 110.1 ps and the uncertainty gives back 3.3 ps,
so every path of the base's +29.0 ps fails by about 78 ps. By group (the
address generator's row includes the engine's history registers):

===================================  =========  ===========  ==========
Endpoints                            Failing    Within 50    Worst
===================================  =========  ===========  ==========
Twiddle multiply lanes               259        311          -77.8 ps
Clipper magnitude-limit lanes (4)    334        415          -77.2 ps
Twiddle generator                    122        131          -70.5 ps
Butterfly                            128        217          -68.1 ps
Constraint unit                      129        202          -68.2 ps
Segment setup (sequencer)            52         273          -64.6 ps
Address generator and sequencer      27         132          -44.5 ps
Symbol input, ``sym_valid``          2          30           -10.8 ps
Core reset synchronizer (recovery)   0          3            +41.4 ps
SRAM read data into the engine       0          0            +67.3 ps
SRAM inputs (write address)          0          1            +30.7 ps
===================================  =========  ===========  ==========

The worst path, from the twiddle generator's ``w_im`` register into the
multiply lane's high product, runs through a select of 23 loads and five
full adders, one of them twice (44 to 78 ps a pass), in 17 cells. The
clipper's lanes run from the gain register through a select of 24 loads and
a chain of full adders and majority cells. On the multiply path the clock
costs 24 ps beyond the reconvergence credit (launch at 352 ps, capture at
296 ps plus 31 ps), of which 10.5 ps is skew between the two leaves and
13.7 ps the derates; on the clipper's path it costs 9.1 ps, 5.4 ps of it
skew. The capture register's setup takes 36 ps. Only 14% of that layout's
cells are SLVT and 56% are RVT, the flip-flops included (8,296 of 9,388
synthesized RVT), because synthesis mapped to RVT and LVT at 943.4 ps. The
worst paths themselves are LVT and SLVT but for one to five cells each, so
the threshold alone gains them little: with every RVT cell of the base's
layout made LVT (the clock tree aside) the worst slack moves only from
-77.8 to -73.6 ps, and 816 endpoints still fail.

The SRAM paths are not the limit. The twiddle table's read data reach the
twiddle generator with 67 ps to spare at 833.3 ps, after the macro's 218 ps
clock-to-output (240 ps with the SRAMs' 10% derate) and a path of eight
cells. The slack comes from the path itself: the 40 ps lead is set against
the leaf beside the macro, and the macro's clock pin arrives 1.8 ps after
the engine register that takes the data. The outgoing stack's upper pair,
whose nets run 86 um down its channel, keeps over 280 ps, set A 144 ps and
more. The worst SRAM input, the write address of set A's bank 2 over the
middle band, has 30.7 ps.

The symbol input fails by 10.8 ps. ``sym_valid`` comes in 375 ps after the
mean clock arrival, passes a hold buffer (41 ps at SS), fans out through two
inverter levels to the 64 beat data registers (35 and 33 loads), and then
passes four more hold buffers after the select (142 ps at SS). Those four
serve the data bit (``sym_data[3]``), which keeps 43 ps of hold at FF with
them, while the valid itself has 87 ps of hold at FF on that register. Set
on the data bit's own leg ahead of the select, the hold delay gives the
valid its 142 ps back, so the valid's setup and the data's hold do not
share one window.

Means. Each is aimed at the groups above, and the placement trial of the
run records measures it before routing.

* Synthesis and threshold voltage. The grade is synthesized at 833.3 ps and
  mapped to LVT alone, flip-flops included (``SYNTH_VT``). Most of the gain
  is expected from synthesis at the shorter period, which builds the
  multiply, twiddle and clipper logic anew for it, since the base's worst
  paths are already LVT and SLVT. The LVT flip-flops and the rest of the
  logic make every path a little shorter, so that repair needs fewer
  swaps. The placement trial (run records, release 1.5) gave -42.3 ps at
  placement with ideal clocks against -117.3 ps for the base's placement
  timed at 833.3 ps, and +11.3 ps after the clock tree and its repair with
  propagated clocks. Held in reserve for the two worst groups, in case
  sizing had not closed them: the twiddle select moved into the twiddle
  generator, which runs ahead of the data outside the 13 cycles, and the
  clock skew between the multiply lanes' leaves, which the port window does
  not bind, taken back by the leaf trim.
* Threshold share. Timing repair swaps to SLVT where a path misses and has
  no share of its own to keep to, so the flow keeps it: after the repair on
  global-route wires, SLVT cells whose paths keep 25 ps of setup slack are
  swapped back to their LVT twins, most slack first, until 26% of the cells
  are SLVT (``VT_SLVT_SHARE``). The twins share the footprint and pins, so
  nothing moves. The share is checked on the routed layout.
* Sizing and buffering. Setup is repaired to 10 ps past zero after the
  clock tree and on global-route wires, as on the compact derivative, so
  that the step from estimated to extracted wires does not eat into the
  sign-off slack. The base of release 1.4 repaired to zero and lost up to
  30 ps there.
* Placement. The macro rows, channels, regions and pins stay the base's.
  The SRAM read and write paths keep over 30 ps at 833.3 ps on the base's
  placement, so nothing moves for them. The input stage keeps its region
  beside the west pins.
* Clock. The tree is the base's structure with the base's buffers, gates at
  their registers' mean and copied at 120 um, the 40 ps SRAM lead, and the
  compact derivative's trim: on the sign-off's extraction, in up to three rounds, BUFx16f and
  BUFx24 allowed. After the last trim, hold is read at SS, TT and FF on that
  extraction and repaired where it falls below the stated margin.
* RTL. None. The ``sym_valid`` path closes in layout, because its setup
  and the data bits' hold do not share one window (see above), so no RTL
  change is held in reserve for it.

Power. At release 1.4 the base drew 22.85 mW of standard-cell power at the
workload, of which 0.13 mW was leakage at TT. Dynamic power scales
with the clock to 25.7 mW. With the workload's activity scaled to 1.2 GHz,
the base's layout with every RVT cell made LVT draws 26.5 mW, and repaired
at 833.3 ps about 27.2 mW, so with the hold buffers and the area still to
come the grade stands at about 27.8 mW against the 27.7 mW limit. The limit
is therefore at risk, and the sign-off ``power`` check on each routed
layout decides it. The threshold recovery above lowers the power too,
since an LVT cell draws less internal power than its SLVT twin. The SRAMs' Liberty clock-pin power scales from
50.9 to 57.6 mW and their fixed figures from 32.0 to 36.3 mW, so the
block's total rises from 105.7 to about 120 mW, 14% more current through
the same grid and feed points. The base's static drop of that run (1.91%
VDD, 1.72% VSS) then becomes about 2.2% and 2.0%, within the 3% limit. The
release 1.6 run gives the grade 27.52 mW of standard-cell power, 121.1 mW in
all, and 2.02% and 1.95% of drop.

Hold. Faster cells shorten the minimum paths, so hold needs more buffers at
FF than the base's 1,402 (the grade takes 2,007 in the release 1.6 run). The flow repairs hold 10 ps past zero after the
tree, as in the base, and again after the trim on the extracted wires.

The repair after the trim works on the trim's final extraction, which is the
sign-off's. After the last round of the trim the routed layout is timed at
SS, TT and FF, each corner in a session of its own with that corner's
libraries and the functional constraints as written, as the sign-off times
it. Where the worst hold at any corner is under 10 ps
(``ROUTED_HOLD_MARGIN``), hold is repaired to 10 ps at SS and FF on the same
wires. Only the endpoints under the margin are padded, and data inputs keep
the flow's extra 10 ps. The added and resized cells are then legalized with
every other cell locked, their nets are routed again, and the layout is
extracted and timed at the three corners once more. The route step prints
the worst hold and its corner, with setup at SS, before and after the
repair, and stops where a corner's timing fails or gives no figure. The
base, ECO, metal and compact configurations do not set the margin, so their
layouts do not change.

Thresholds. 28% of about 79,000 cells allows about 22,100 SLVT cells. The
placement trial used 15,796 (20.4%), against 6,967 in the base's placement,
and the repairs after it grow the count: the base's grew from 6,967 at
placement to 10,883 after the tree.

The other targets are the specification's at the new clock: port registers
within 41.7 ps of the mean ``clk`` arrival, the tree builder's 20 ps spread,
17 scan chains that shift at 100 MHz, the die within the base's outline,
and the bench's cycle counts (30,543 and 36,433), which the grade keeps
because its RTL is revision 2's.
