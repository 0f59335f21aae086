=====================================
Tamarack-EFU Numeric Formats
=====================================

1. Design
=========

Each element is reduced to a 56-bit two's complement value t, a coefficient
index and a constant index. The multiplier array evaluates the degree-six
polynomial p(t) of the specification (section 3), and reconstruction adds p
to the 128-bit constant selected by the constant index, and for log to
E·ln2, then normalizes and rounds to nearest even. All arithmetic in the
datapath is on integers, and the reference model (model/efu_model.py)
computes every step bit for bit.

The accuracy contract is an error of at most 1 ulp for every finite result.
The worst result found is 0.835 ulp, for log of 0x3FF0200023CE800F, just
above 1 + 2^-7. Section 9 gives the measured figures.

A value "at 2^-F" is held as the integer V = v·2^F. A right shift is an
arithmetic shift, which rounds toward minus infinity. Bit positions are
those of the integer. The function codes are 0 exp, 1 log, 2 sin and 3 cos.

2. Polynomial sets
==================

2.1 Set classes
---------------

A coefficient set holds c0 to c6 for one range of t. The classes below
differ in the binary points of t and p. Every class works to absolute
accuracy except the binade classes, in which t is the reduced argument
normalized to its binade, so that the set has its own scale 2^-b and
reconstruction applies 2^-b through the exponent.

The set classes are listed in the following table.

.. table:: Set classes

   ============ ============ ========= ============== ====== ===== =======================================
   Class        Coef index   t at      Range of t     p at   Align p approximates
   ============ ============ ========= ============== ====== ===== =======================================
   exp          0 to 63      2^-59     abs < 2^51.5   2^-64  0     2^(j/64)·(e^r − 1)
   log main     64           2^-59     abs < 2^51     2^-65  1     ln(1 + r)
   log near 1   65 to 102    2^-(56+q) abs <= 2^54    2^-62  2     2^b·ln(1 + 2^-b·(vc + t))
   log binade   103 to 145   2^-53     2^52 to 2^53   2^-59  3     2^b·ln(1 + 2^-b·v), v = t
   sin segment  146 to 163   2^-57     abs <= 2^51    2^-64  0     sin(c + t) − sin(c)
   sin binade   164 to 216   2^-(56+q) abs <= 2^54    2^-62  2     2^b·sin(2^-b·(vc + t))
   identity     217          2^-56     abs <= 2^54    2^-62  2     vc + t − 2^-62
   cos segment  218 to 243   2^-57     abs <= 2^51    2^-64  0     cos(c + t) − cos(c)
   ============ ============ ========= ============== ====== ===== =======================================

In the segment classes c is the segment centre (s + 1/2)/32. In the binade
classes v is the normalized argument in [0.5, 1), or in [−1, −0.5) for a
negative log argument, q is the number of subsegment bits of the binade, and
vc is the centre of the subsegment, so that t is centred. The identity set
has vc = 0.75.

2.2 Coefficient words
---------------------

With the array of the specification (section 3.2) the polynomial is

   P = C0 + C1·T·2^-48 + C2·T^2·2^-112 + C3·T^3·2^-160 + C4·T^4·2^-224
       + C5·T^5·2^-272 + C6·T^6·2^-296

plus the truncation of the multiply-adds, where T is the integer t, P the
integer p and C0 to C6 the integer words (C6 the 24-bit stored word). So
coefficient i of a set whose t is at 2^-Ft and p at 2^-Fp has its binary
point at 2^-(Fp − i·Ft + w), with w = 0, 48, 112, 160, 224, 272 and 296 for
i = 0 to 6. The table word formats are:

.. table:: Table words

   ========== ======== ===============================================================
   Table      Width    Contents
   ========== ======== ===============================================================
   c0, c2, c4 64       two's complement addend
   c1, c3, c5 64       bits 55:0 are the two's complement operand, 63:56 its sign copy
   c6         32       bits 23:0 are the two's complement word, 31:24 its sign copy
   const_hi   64       K[127:64]
   const_lo   64       K[63:0]
   ========== ======== ===============================================================

K is the constant at 2^-126 as a 128-bit two's complement integer, so
const_hi carries its sign and const_lo is unsigned.

2.3 Coefficient index
---------------------

The coefficient index uses 244 of its 256 entries, as follows.

.. table:: Coefficient index

   ========== ===== ======= ==============================================================
   Function   First Count   Sets
   ========== ===== ======= ==============================================================
   exp        0     64      one per j = k mod 64
   log        64    1       every reciprocal entry, outside the near-1 range
   log        65    19      d > 0, b = 4 to 10, subsegments
   log        84    19      d < 0, b = 4 to 10, subsegments
   log        103   43      b = 11 to 53, both signs
   sin        146   18      segments s = 8 to 25 of abs(r)
   sin        164   53      b = 2 to 28, subsegments
   sin        217   1       identity, for b >= 29, tiny operands and out-of-range elements
   cos        218   26      segments s = 0 to 25 of abs(r)
   unused     244   12      written as zero
   ========== ===== ======= ==============================================================

The sin and cos rows are polynomial sets, not function codes. The sine sets
serve sin with k even and cos with k odd, and the cosine sets the reverse.
A special element carries index 0.

The binade sets split a binade into 2^q subsegments. The offset of binade b
within its group is given in the following table. Each offset is a multiple
of 2^q, so the subsegment bits are ORed into it before the first index of
the group is added.

.. table:: Subsegments per binade

   ======== ================ ========== ================ ===========
   Binade b Log q            Log offset Sin q            Sin offset
   ======== ================ ========== ================ ===========
   2        none             none       4                0
   3        none             none       3                16
   4        3                0          2                24
   5        2                8          1                28
   6        1                12         0                30
   7        1                14         0                31
   8 to 10  0                b + 8      0                b + 24
   11 to 28 none             none       0                b + 24
   ======== ================ ========== ================ ===========

2.4 Constant index
------------------

The constant index uses 237 of its 256 entries, as follows.

.. table:: Constant index

   ========== ===== ======= ==============================================================
   Function   First Count   Constant
   ========== ===== ======= ==============================================================
   exp        0     64      2^(j/64)
   log        64    128     −ln(RCP_i·2^-16), i = 0 to 127
   sin        192   18      sin((s + 1/2)/32), s = 8 to 25
   cos        210   26      cos((s + 1/2)/32), s = 0 to 25
   zero       236   1       0, for every binade and identity set
   unused     237   19      written as zero
   ========== ===== ======= ==============================================================

3. Classification
=================

Classification ends at edge 1. The operand is unpacked into sign, biased
exponent e and fraction f. A special element gets its result and flags
here, and the datapath values it carries are ignored. The default NaN is
0x7FF8000000000000, and no NaN payload is propagated.

The special cases, tested from the top down, are:

.. table:: Special cases

   ================ ========================================== ===================== =========================
   Function         Operand                                    Result                Flags
   ================ ========================================== ===================== =========================
   codes 4 to 7     any                                        default NaN           invalid
   0 to 3           quiet NaN                                  default NaN           none
   0 to 3           signaling NaN                              default NaN           invalid
   exp              +Inf                                       +Inf                  none
   exp              −Inf                                       +0                    none
   exp              ±0                                         +1.0                  none
   exp              x >= 710.0 (0x4086300000000000)            +Inf                  overflow, inexact
   exp              x <= −746.0 (0xC087500000000000)           +0                    underflow, inexact
   log              ±0                                         −Inf                  divide-by-zero
   log              negative, −Inf, negative subnormal         default NaN           invalid
   log              +Inf                                       +Inf                  none
   log              +1.0                                       +0                    none
   sin, cos         ±Inf                                       default NaN           invalid
   sin              ±0                                         ±0                    none
   cos              ±0                                         +1.0                  none
   sin, cos         finite, e >= oor_threshold                 the operand           none, res_oor = 1
   ================ ========================================== ===================== =========================

The out-of-range compare is e >= oor_threshold AND e != 2047 for codes 2
and 3, with the 11-bit threshold 1043 (2^20) in stepping A and 1040 (2^17)
in stepping B. An out-of-range element and a sin operand with e < 994
(abs(x) < 2^-29, subnormals included) take the pass-through path of
section 4.4. All other operands, subnormals included, run the datapath.
exp results between the special thresholds that overflow or underflow are
found by reconstruction.

Subnormal operands of log and of the pass-through are normalized at edge 1
by a 52-bit leading-zero count. Their mantissa M is the fraction shifted
left by s = 53 − bitlength(f) and their exponent is e = 1 − s. Normal
operands have M = 2^52 + f.

4. Reductions
=============

4.1 exp
-------

The operand is aligned to X at 2^-80, its magnitude truncated and then
negated for a negative x (91 bits). The constants are:

.. table:: exp constants

   ======== ======= ===================================== ==================
   Name     Width   Value                                 Meaning
   ======== ======= ===================================== ==================
   L        31      0x5C551D95                            64/ln2 at 2^24
   C        74      0x2C5C85FDF473DE6AF28                 ln2/64 at 2^80
   ======== ======= ===================================== ==================

The steps are:

1. k = (floor(X·2^-56)·L + 2^47) >> 48, an 18-bit signed integer
   (abs(k) <= 68,881). floor(X·2^-56) is x at 2^-24 (35 bits).
2. R = X − k·C at 2^-80. C is held as C_HI = C >> 24 (50 bits) and
   C_LO = C[23:0], and the two constant products are summed with X in one
   compressor tree. abs(R) < 2^74, so R is formed modulo 2^76.
3. t = R >> 21 (at 2^-59), j = k mod 64, n = k >> 6.

The coefficient and constant indexes are both j. The result is
2^n·(2^(j/64) + p). abs(r) stays below (ln2/128)·(1 + 2^-10).

4.2 log
-------

The operand gives M and e as in section 3. The steps are:

1. j = (M − 2^52 + 2^44) >> 45, the leading 7 fraction bits rounded
   (0 to 128). fold = 1 when j >= 53, and then m' = m/2, otherwise m' = m.
   E = e − 1023 + fold, i = j mod 128.
2. D = (M << (1 − fold)) − 2^53, which is d = m' − 1 at 2^-53 (55 bits).
   When E = 0 and abs(D) < 2^49, the element takes the near-1 sets below.
3. R = ((M·RCP_i) << (1 − fold)) − 2^69, which is r = m'·rcp − 1 at 2^-69
   and exact. abs(R) < 2^61.
4. t = R >> 10 (at 2^-59). The coefficient index is 64 and the constant
   index 64 + i. The side-band carries E.

The reciprocal ROM has 128 entries of 17 bits, RCP_i = round(2^16/c_i),
with c_i = 1 + i/128 for i < 53 and c_i = (1 + i/128)/2 for i >= 53.
Entry 0 holds exactly 2^16, so it gives rcp = 1 for m' in
[1 − 2^-9, 1 + 2^-8), which includes j = 128 after the fold. The folded
entries use the same product because m'·rcp = m·RCP_i·2^-17 there. The
result is E·ln2 − ln(rcp) + p, and abs(r) < 2^-8 over every entry.

Near 1 the result is as small as d, so the sets are per binade. The binade
is b = 53 − bitlength(D) for D >= 0 and b = 53 − bitlength(NOT D) for
D < 0 (4 <= b <= 53), which is a leading-sign count of D. The normalized
value is V = D << (b + 2), a 56-bit v at 2^-55 in [0.5, 1) or [−1, −0.5).

* For b >= 11, t = V >> 2 (v at 2^-53, exact) and the coefficient index is
  103 + b − 11.
* For 4 <= b <= 10, q is taken from section 2.3. The subsegment is
  V[53:54−q], the remainder W = V[53−q:0], and
  t = (W − 2^(53−q)) << (q + 1), that is W with its top bit inverted,
  sign-extended and scaled. The coefficient index is 65 (d > 0) or 84
  (d < 0), plus the offset of b, plus the subsegment.

The near-1 sets use constant index 236 and scale −b. t is exact in every
near-1 set, because d has at most 53 significant bits.

4.3 sin and cos
---------------

The operand is aligned to X at 2^-142, truncated toward zero. Only its bits
below 2^2 are used, so X is formed modulo 2^144. The constants are:

.. table:: sin and cos constants

   ======== ======= ================================================= ==================
   Name     Width   Value                                             Meaning
   ======== ======= ================================================= ==================
   G        30      0x28BE60DC                                        2/π at 2^30
   H        143     0x6487ED5110B4611A62633145C06E0E689481            π/2 at 2^142
   ======== ======= ================================================= ==================

The steps are:

1. k = (floor(X·2^-118)·G + 2^53) >> 54, a 21-bit signed integer.
   floor(X·2^-118) is x at 2^-24 (45 bits).
2. R = (X − k·H) mod 2^144, a 144-bit two's complement value at 2^-142
   with abs(R) < 2^142. H is held in three parts, H[142:96], H[95:48] and
   H[47:0], and each product k·H_part is a 21 by 48 constant multiplier.
3. A = R when R >= 0, otherwise NOT R (ones' complement, 142 bits), and
   rneg = R[143].
4. The set is sine when func[0] XOR k[0] = 0 and cosine otherwise. The
   result sign is (k[1] for sin, k[1] XOR k[0] for cos) XOR (rneg for the
   sine set, 0 for the cosine set).
5. The segment is s = A[141:137] (0 to 25), and the segment t is
   (A[136:0] − 2^136) >> 85, at 2^-57.

The cosine set uses coefficient index 218 + s and constant index 210 + s.
The sine set with s >= 8 uses 146 + s − 8 and 192 + s − 8. The sine set
with s < 8 (abs(r) < 2^-2) is normalized to its binade:

1. L = bitlength(A) and b = 142 − L (b >= 2).
2. For b >= 29 the set is the identity set 217 with q = 0. Otherwise q is
   taken from section 2.3 and the index is 164 plus the offset of b plus
   the subsegment A[L−2:L−1−q].
3. With m = L − 2 − q, t = (A[m:0] − 2^m) shifted left by 54 − m (a right
   shift when 54 − m is negative), which is the remainder centred in its
   subsegment at 2^-(56+q).

The binade sets use constant index 236 and scale −b. The smallest abs(r)
below 2^20 is 2^-60.49, at x = 45.553093477052 (0x4046C6CBC45DC8DE,
k = 29), where R still has 82 significant bits.

4.4 Pass-through
----------------

The pass-through serves a sin operand below 2^-29 and every out-of-range
element. With M and e from section 3, t = (M − 3·2^51) << 3, the
coefficient index is 217, the constant index 236, the scale e − 1022 and
the sign the operand's sign. The identity set gives p = v − 2^-62 for
v = M·2^-53, so the result rounds to the operand. A sin result is marked
inexact and, when tiny, underflow. An out-of-range result carries no flags
and res_oor = 1.

5. Reconstruction
=================

5.1 Sum
-------

Reconstruction forms the sum S at 2^-126 as a 140-bit two's complement
value:

   S = K + P·2^(126 − Fp) + (log_e ? E·N : 0)

K is {const_hi, const_lo}, Fp is 64, 65, 62 or 59 for the alignment codes
0 to 3, and N = 0x2C5C85FDF473DE6AF278ECE600FCBDAC is ln2 at 2^-126
(126 bits), held as N[125:64] and N[63:0]. abs(S) < 2^137. The exponent
offset is eoff = 0 for log_e = 1 and the side-band scale otherwise.

E·ln2 is formed at edge 19 as two constant products of the 12-bit E, high
and low, rather than in reduction. This keeps two 64-bit words out of the
side-band store, and the products enter the same compressor tree as K and
P.

5.2 Normalization and rounding
------------------------------

The sign of the result is the side-band sign XOR S[139], and the magnitude
is abs(S). With L the bit length of the magnitude, the value lies in
[2^e, 2^(e+1)) with e = L − 127 + eoff. The result is tiny when e < −1022,
which is tininess detected before rounding.

The magnitude is rounded to nearest even at bit sh, with
sh = L − 53 for a normal result and sh = −948 − eoff for a tiny one, so
that a tiny result is rounded at 2^-1074. For a normal result a carry out
of the 53 bits shifts the mantissa right by one and increments e, and e
above 1023 gives ±Inf with overflow. A tiny result is packed with a biased
exponent of 0, and a rounded mantissa of 2^52 becomes the smallest normal
number.

5.3 Flags
---------

res_flags[4:0] is {invalid, divide-by-zero, overflow, underflow, inexact}.
Special elements take their flags from the side-band. Every datapath result
is inexact, because exp, ln, sin and cos of a representable argument, other
than the special cases, are never representable. Underflow is raised for
every tiny datapath result, overflow as above, and invalid and
divide-by-zero never. An out-of-range element has all flags zero.

6. Side-band
============

The side-band is 33 bits, written at edge 5 and read for p at edge 18.
The store's output register is loaded at edge 17 (21 with P = 4), one
edge before the entry can be rewritten, and holds the side-band until
edge 20 (25). The fields are defined in rtl/efu_side.vh.

.. table:: Side-band fields

   =============== ====== ===============================================================
   Field           Bits   Meaning
   =============== ====== ===============================================================
   tag             7:0    operand tag
   special         8      result is a special value, p and constants ignored
   special_value   10:9   0 zero, 1 infinity, 2 default NaN, 3 one
   sign            11     result sign, XORed with the sign of S
   special_flags   16:12  flags of a special element
   oor             17     out-of-range element
   align           19:18  binary point of p, codes of section 2.1
   log_e           20     scale is E of log, added as E·ln2
   scale           32:21  12-bit signed exponent offset, or E when log_e = 1
   =============== ====== ===============================================================

7. Timing
=========

Every step fits the register stages of the specification at 1.111 ns. The
reduction steps end at the edges below.

.. table:: Reduction steps by edge

   ===== ==================================== ==================================== ====================================
   Edge  exp                                  log                                  sin, cos
   ===== ==================================== ==================================== ====================================
   1     classify, X aligned and negated      classify, normalize M                classify, compare, X at 2^-142
   2     k, 35 by 31 constant product         j, fold, E, near-1 test, ROM read    k, 46 by 30 constant product
   3     R = X − k·C, carry-propagated        M·RCP, leading-sign count and shift  R = X − k·H, 144 bits
   4     t and indexes                        t, near-1 subsegments and indexes    A, 64-bit count and shift, segment
                                                                                   t and indexes
   5     output registers                     output registers                     sine binade subsegment, t, index
   ===== ==================================== ==================================== ====================================

The leading-zero count of A covers A[141:78] only. It relies on the bound
of section 4.3 (the smallest abs(r) below 2^20 is 2^-60.49), so a
threshold above 1043 would need a wider count.

The reconstruction steps end at the edges below.

.. table:: Reconstruction steps by edge

   ===== ====================================================================================
   Edge  Step
   ===== ====================================================================================
   19    E·N partial products, K and the aligned P compressed to two 139-bit rows
   20    carry-propagate S and −S, sign, magnitude, tininess limit of the shift from eoff
   21    leading-zero count and normalizing shift, limited for tiny results
   22    round-to-nearest-even increment
   23    exponent, overflow, pack, special and out-of-range select, flags, result
         registers next to the pins
   ===== ====================================================================================

8. Table image and vectors
==========================

8.1 Table image
---------------

tests/cases/tables.hex holds the nine tables in the order c0, c1, c2, c3,
c4, c5, c6, const_hi and const_lo, 256 words each, one word of 16 hex digits
per line (2304 lines). Word w of table n is line 256·n + w after the single
comment line, which $readmemh skips. c6 words are zero-extended from 32
bits, and unused entries are zero.

The coefficients are fitted by model/fit.py in 256-bit arithmetic. Each set
is interpolated at 40 Chebyshev nodes over its range of t, with t taken at
the middle of its truncation interval where reduction truncates it. The
words are rounded from c6 down, and the lower coefficients are refitted
after each one. c0, c1 and c2 are then corrected by the error of the
bit-exact array at the same nodes, which removes the mean of its
truncations.

8.2 Vector files
----------------

Each vector is one line of seven hexadecimal fields separated by spaces, so
that $readmemh into a 64-bit array gives seven words per vector. Lines
starting with // are comments.

.. table:: Vector fields

   ===== ============== ======= ============================================
   Word  Field          Digits  Meaning
   ===== ============== ======= ============================================
   0     func           1       function code, 0 to 7
   1     operand        16      op_data
   2     result         16      expected res_data
   3     flags          2       expected res_flags
   4     oor            1       expected res_oor
   5     coef_index     2       coefficient index of the element
   6     const_index    2       constant index of the element
   ===== ============== ======= ============================================

A testbench can load only the table entries that its vectors name, the
seven coefficient words at coef_index and the two constant words at
const_index. A special element names index 0 for both, and its result
does not depend on the tables. The files are listed below.

.. table:: Vector files

   ======================== ======= ===============================================================
   File                     Vectors Contents
   ======================== ======= ===============================================================
   vectors_exp.hex          235     directed exp operands, overflow and subnormal edges, random
   vectors_log.hex          208     directed log operands, entry and fold boundaries, random
   vectors_sin.hex          271     quadrants, doubles nearest kπ/2, segment and binade edges
   vectors_cos.hex          271     the operands of vectors_sin.hex for cos
   vectors_special.hex      396     log at 2^k and e, sin and cos at ±1 to ±5 and next to kπ/2,
                                    log(1 ± 2^-k), sin(2^-k), cos(π/2 + δ), Inf, NaN, zero and
                                    subnormal operands, codes 4 to 7, out-of-range operands
   vectors_workload.hex     1200    random operands of all four functions, no special case
   vectors_oor_b.hex        56      out-of-range operands with oor_threshold = 1040
   ======================== ======= ===============================================================

Every file except vectors_oor_b.hex assumes oor_threshold = 1043. The
workload operands stay below 2^17, so they hold for both steppings. The
command python3 model/gen.py regenerates the table image and every vector
file from fixed seeds in about 20 seconds.

9. Error sweep
==============

The sweep (python3 model/sweep.py --count 100000) reads tests/cases/tables.hex
and runs three checks. It compares model.fma with the multiply-add built
column by column from its partial products on 300 operand triples, it runs
every vector file through the model, and it compares the model with mpmath
at 320 bits. The error is measured in ulp of the exact result (2^-1074 for
a tiny result). The expected flags are inexact, underflow when the exact
result is below 2^-1022 and overflow when it rounds above the largest
finite number. The command exits with status 1 when any result is over
1 ulp, any flag differs or any vector differs.

The results by operand group are given below. The column > 0.5 counts the
results that are not correctly rounded.

.. table:: Error sweep by operand group

   =========== ================== ========= ========== ================== ======== ====== ======
   Function    Operands           Count     Max (ulp)  Worst operand      > 0.5    > 1    Flags
   =========== ================== ========= ========== ================== ======== ====== ======
   exp         random                100000     0.5162 0xbe78a31ad9b9fa43      470      0      0
   exp         overflow edge            901     0.5112 0x40862b44382d2e4a        4      0      0
   exp         subnormal results       2202     0.5002 0xc086270c0b0657fb        1      0      0
   exp         tiny operands           1005     0.4993 0x3ce10061b8d8f98a        0      0      0
   log         random                 99466     0.6681 0x3fefb8a04b56bb62     1080      0      0
   log         near 1                  3909     0.5965 0x3fef772db096b06d       77      0      0
   log         subnormal operands       500     0.4992 0x000bbf82187e3215        0      0      0
   sin         random                100000     0.6197 0x3f3f5db23d44d755     1746      0      0
   sin         near k pi/2             2560     0.6215 0x4060e2d4dc9dce4c      158      0      0
   sin         small binades           3000     0.5676 0xbf8bb9c4d53da6c9       59      0      0
   sin         subnormal operands       200     0.0000 0x800ec2d11e346ab5        0      0      0
   sin         up to 2^20              2000     0.5602 0xc10f0cbbb8eb2b64       19      0      0
   cos         random                100000     0.6020 0x40f2d8964cf6808e     1135      0      0
   cos         near k pi/2             2560     0.6230 0x40742036427a981e      142      0      0
   cos         small operands          2000     0.5173 0x3fe917be9b490ea9        3      0      0
   cos         up to 2^20              2000     0.5545 0x411821d393503bf0       29      0      0
   =========== ================== ========= ========== ================== ======== ====== ======

The totals and the table entries used by each function code are given
below. All 244 coefficient sets and all 237 constant entries were used.

.. table:: Error sweep totals

   ======== ========= ========== ================== ======== ====== ====== ======= =======
   Function Count     Max (ulp)  Worst operand      > 0.5    > 1    Flags  Coef    Const
   ======== ========= ========== ================== ======== ====== ====== ======= =======
   exp         104108     0.5162 0xbe78a31ad9b9fa43      475      0      0      64      64
   log         103875     0.6681 0x3fefb8a04b56bb62     1157      0      0      82     129
   sin         107760     0.6215 0x4060e2d4dc9dce4c     1982      0      0      98      45
   cos         106560     0.6230 0x40742036427a981e     1309      0      0      85      45
   ======== ========= ========== ================== ======== ====== ====== ======= =======

Every result of the sample is within 0.67 ulp, against the contract of
1 ulp, and no flag differs. These figures are those of the sample. The
worst result known is 0.835 ulp, for log of 0x3FF0200023CE800F (result
0x3F7FE04DF2816CBE, inexact, against mpmath at 320 bits as in the sweep),
which the sample does not contain. That
operand takes the near-1 set of binade 6 for d > 0 (coefficient index 77,
constant index 236). There ln(x) lies just below 2^-7, at the bottom of
the set's range, where the result's ulp is half that of the rest of the
range against which the set's absolute error was fitted. log of
0x3FEFA24E862FDF7D gives 0.710 ulp. The sweep was also seen to fail. With --corrupt, which flips
bit 20 of c1 in the exp set for j = 5, it reported 41 exp results over
1 ulp (2833 ulp at most) and exited with status 1.

The sweep samples operands and does not prove a bound. It covers random
operands of every function, the binades near log(1) and sin(0), the 256
doubles nearest to kπ/2 below 2^20 with two neighbours each, both exp
edges, and subnormal operands and results. Special cases and out-of-range
elements are checked only against the model, through the vector files.
