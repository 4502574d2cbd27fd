Arithmetic and schedule
=======================

The caller runs one GRU step for each pulse and an output layer on the new state. Every rounding and saturation is
defined here, and the reference model in ``model/`` implements exactly these rules.

Network
-------

A pulse has 12 features x[0..11] and the hidden state has 64 values h[0..63], all two's-complement bytes. The operand
vector v has 76 columns: v[c] = x[c] for c below 12 and v[c] = h[c - 12] above.

.. list-table::
   :header-rows: 1

   * - rows
     - gate
     - weights
     - biases (16 bit)
   * - 0 to 63
     - reset r, unit j = row
     - W[row][0..75]
     - br[j]
   * - 64 to 127
     - update z, unit j = row - 64
     - W[row][0..75]
     - bz[j]
   * - 128 to 191
     - candidate n, unit j = row - 128
     - W[row][0..75]
     - bnx[j] (input part), bnh[j] (state part)
   * - output, k = 0 to 6
     - labels blank, A, C, G, T, deletion, merge
     - Wo[k][0..63]
     - bo[k]

Weights are signed bytes and biases signed 16-bit values.

Accumulation
------------

Every product is a signed byte times a signed byte. Sums are exact, because 76 products and a bias fit in 24 bits.

- r and z rows: A[row] = sum over c of W[row][c] v[c].
- n rows: AX[j] = sum over c below 12 of W[128 + j][c] x[c], and AH[j] = sum over c from 12 of W[128 + j][c] h[c - 12].
- output rows: O[k] = bo[k] + sum over c of Wo[k][c] h'[c].

Requantization and activation
-----------------------------

``rq(a, s)`` shifts a right by s (0 to 15) with rounding half up, then saturates to a byte:
rq(a, s) = sat8((a + 2^(s - 1)) >> s) for s above 0, and sat8(a) for s = 0. The shift is arithmetic, and sat8 clamps
to -128 and 127. The input of both functions below is read as a value with four fraction bits.

The sigmoid returns 0 to 128, where 128 stands for 1.0. With a = abs(q) (0 to 128):

.. list-table::
   :header-rows: 1

   * - a
     - f(a)
   * - 80 and above
     - 128
   * - 38 to 79
     - 108 + (a >> 2)
   * - 16 to 37
     - 80 + a
   * - 0 to 15
     - 64 + 2a

sig(q) = f(abs(q)) for q at or above 0, and 128 - f(abs(q)) below. The table is applied to values up to 256 for tanh.

The tanh returns -127 to 127, where 128 would stand for 1.0. With b = 2 abs(q) (0 to 256), g(b) = min(2 f(b) - 128, 127),
and tanh(q) = g(b) for q at or above 0, and -g(b) below.

GRU step
--------

For each unit j, with shifts sr, sz and sn from ``SHIFT``:

- r[j] = sig(rq(A[j] + br[j], sr))
- z[j] = sig(rq(A[64 + j] + bz[j], sz))
- P[j] = AX[j] + bnx[j] + ((r[j] (AH[j] + bnh[j])) >> 7), with an arithmetic shift that rounds toward minus infinity
- n[j] = tanh(rq(P[j], sn))
- h'[j] = n[j] + ((z[j] (h[j] - n[j]) + 64) >> 7), again with an arithmetic shift

h'[j] always lies between n[j] and h[j], so the update needs no saturation. The product r[j] (AH[j] + bnh[j])
takes 29 signed bits before its shift, while P[j] fits in 22.

The output layer reads h'. The label is the smallest k whose O[k] is largest. A label other than 0 gives a call record
whose ``score`` is O[label]. h' becomes h for the next pulse of the chunk, and the state returned after the chunk's
last pulse.

Weight store layout
-------------------

The weight store holds one byte stream of 15,566 bytes in 1,024 words of 16 bytes. Byte i of word w is stream byte
16w + i and lies in bits 8i + 7 to 8i of the word. Word w is kept in weight macro w mod 4 at address w div 4, so four
consecutive words come from four different macros.

.. list-table::
   :header-rows: 1

   * - stream bytes
     - contents, in order
   * - 0 to 14,591
     - gate weights: for each group g, for each column c from 0 to 75, W[row][c] of the group's rows in ascending order
   * - 14,592 to 15,039
     - output weights: for each column c from 0 to 63, Wo[0][c] to Wo[6][c]
   * - 15,040 to 15,295
     - br[0] to br[63], then bz[0] to bz[63], two bytes each, low byte first
   * - 15,296 to 15,551
     - bnx[j] then bnh[j], for j from 0 to 63, two bytes each, low byte first
   * - 15,552 to 15,565
     - bo[0..6], two bytes each, low byte first

Group g holds rows L g to min(L g + L, 192) - 1, where L is the number of lanes. With 16 lanes a gate column is
exactly one word, and the gate weights fill words 0 to 911. Words 973 to 1,023 are not read by the engine.

Schedule
--------

Each lane owns one row of a group, so all lanes take the same column in a cycle. A pulse runs ceil(192 / L) groups of
76 cycles, in row order (r rows, then z, then n), and then one output group of 64 cycles in which lanes 0 to 6 take
columns h'[0] to h'[63]. Pulse after pulse, with the next pulse present and room for its record, the first column of the
next pulse follows the last column of the output group in the next cycle, also across a chunk change.

.. list-table::
   :header-rows: 1

   * - lanes L
     - groups
     - cycles a pulse
     - pulses a second at 1.0604 GHz, eight callers
   * - 16
     - 12
     - 976
     - 8.69 million
   * - 18
     - 11
     - 900
     - 9.43 million
   * - 20
     - 10
     - 824
     - 10.30 million

The turn, from the last gate product of a pulse to the first product that reads its new state, is one cycle: the output
group starts in the cycle after the last gate product. It needs only h' bytes finished in earlier groups until column
44, and the last group's bytes are finished before then.
