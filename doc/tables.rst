=============================
Colborne-ETB table algorithms
=============================

A table is built from the 256 counts c[s] (s = 0 to 255, 19 bits each) of one page. A
symbol is present when c[s] > 0, and n is the number of present symbols. Every page has at
least one beat, so n is 1 to 256. The page total T is the sum of the counts (27 bits). The
builder and the reference model both follow the steps below exactly, with integer
arithmetic throughout.


Sort
====

The present symbols are sorted in ascending order of the key {c[s], s}, count first and the
symbol index breaking ties. The key is unique, so every correct sort gives the same list,
the sorted list of weights and symbols (w[i], sym[i]) for i = 0 to n - 1. Absent symbols
take no part in any later step.


Code lengths
============

One symbol gets length 1. For n = 2 or more the lengths come from package-merge with the
limit L = 11. Items are weights, each marked as a leaf or a package.

1. list[11] is the n leaves w[0] to w[n-1] in sorted order.
2. For j = 10 down to 1, the packages of list[j+1] are P[k] = list[j+1][2k] +
   list[j+1][2k+1] for k = 0 to floor(len(list[j+1]) / 2) - 1. list[j] is the first
   min(2n - 2, n + len(P)) items of the stable merge of the n leaves with P, where a leaf
   comes before a package of equal weight.
3. Selection starts with p[1] = 2n - 2. For j = 1 to 11, m[j] is the number of leaves among
   the first p[j] items of list[j], and p[j+1] = 2 (p[j] - m[j]).
4. The length of sorted item i is the number of levels j (1 to 11) with i < m[j].

Only the first 2n - 2 items of a list can be selected, so the truncation in step 2 loses
nothing. Every length is 1 to 11, the lengths do not increase along the sorted list, and for
n of 2 or more they fill the code space exactly (the sum of 2^-length is 1).

For n = 2 every list holds the two leaves, m[1] = 2 and m[j] = 0 above level 1, so both
symbols get length 1.

Each leaf occurs at most once a level inside a package, so a package of list[j] weighs at
most (11 - j) T, and no item weighs more than 10 T. The builder's items are 32 bits wide, and
10 T is below 2^31 for every 27-bit T, so every page gets exact lengths, including a page
with the length or the saturation flag.


Canonical codes
===============

The present symbols are ordered by (length, symbol). The first gets code 0, and each next
code is (previous code + 1) shifted left by (its length - previous length). A code is a
length-bit number that goes on the wire most significant bit first. A single symbol gets
the one-bit code 0.


Normalized counts
=================

The table has 2,048 states. With K = 2048 - n and the cumulative sorted counts C[i] = w[0] +
... + w[i] (C[-1] = 0), sorted item i gets

   q(sym[i]) = 1 + floor(C[i] K / T) - floor(C[i-1] K / T).

The products C[i] K need 38 bits and are exact.

The sum is exactly 2,048 for every page. The floor terms telescope, so the sum of q over the
n symbols is n + floor(C[n-1] K / T) - floor(0) = n + floor(T K / T) = n + K = 2048.

Every present symbol gets at least 1. Every w[i] is at least 1, so C[i] > C[i-1] and the
difference of the two floors is 0 or more, which leaves q at least 1. Since the n values sum
to 2,048 and each is at least 1, each is also at most 2,048. One symbol gets all 2,048
states.

The usual one-pass rule, max(1, floor(c[s] 2048 / T)) for every symbol but the last, which
gets the remainder, can fail. Take a full 256 KB page (T = 262,144) with 200 symbols of
count 1, 32 of count 4,678 and 24 of count 4,677, whose last symbol is one of the 56 common
ones. The 255 others get 200 x 1 + 55 x 36 = 2,180 states, which leaves -132 for the last.
The rule above gives that page 199 counts of 1, one of 2, one of 32 and 55 of 33, 2,048 in
all.


Starting states
===============

In symbol order, start(s) is the sum of q over the present symbols below s. It is 0 to
2,047, and an absent symbol has no starting state (its table entry is all zero).


Example
=======

A page of partition 2, its first after reset, with c[3] = 1, c[7] = 1 and c[200] = 2 and
every other count 0, has n = 3, T = 4 and K = 2045.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 10 10 8 10 28

   * - Symbol
     - i
     - C[i]
     - Length
     - Code
     - q
     - Start
     - Code bits
     - Symbol beat
   * - 3
     - 0
     - 1
     - 2
     - 2
     - 512
     - 0
     - 10
     - 0x0000_0000_0100_0022
   * - 7
     - 1
     - 2
     - 2
     - 3
     - 512
     - 512
     - 11
     - 0x0000_0010_0100_0032
   * - 200
     - 2
     - 4
     - 1
     - 0
     - 1024
     - 1024
     - 0
     - 0x0000_0020_0200_0001

Package-merge gives list[j] = 1, 1, 2 (leaf), 2 (package) for every j from 10 to 1, so
m[1] = 3, p[2] = 2, m[2] = 2 and p[3] = 0. The header beat is 0x0080_0000_1800_0004, and the
other 253 symbol beats are 0.
