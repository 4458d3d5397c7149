Refit
=====

A track that loses hits in a sweep is refitted by the Kalman engine of its tile. The engine starts
from the finder's fit, which travels in the candidate record, removes the one or two original hits
that the kept mask leaves out, and returns the six residuals of the new fit. The reference model
``model/kalman.py`` gives the same bits as the engine, ``rtl/dr_kalman_engine.sv`` with its package
``rtl/dr_refit_pkg.sv``.

Track model
-----------

In r-phi a track is a parabola and in r-z a line, both in a local coordinate u of the layer, which
is the layer's radius referred to the mid-tracker radius and scaled to about [-1, 1]:

* phi_k = d0 + phi0 * u_k + curvature * w_k, with w_k = u_k^2 (three parameters),
* z_k = z0 + cot_theta * u_k (two parameters).

So d0 and z0 are the track's phi and z at the mid-tracker radius, and phi0 and cot_theta are the
slopes per unit of u. Coordinates are the record's signed 16-bit phi and z fields, in their own
least significant bits (LSB). The two blocks are fitted and refitted separately, each with its own
covariance (3 by 3 and 2 by 2).

Referring the model to the mid-tracker radius matters. With the innermost layer as reference the
helix terms are strongly correlated, and the same field widths give refit errors several times
larger (see `Width check`_).

Layer registers
---------------

The engine keeps the last configuration beat in its own registers. A beat carries LAYER_GEOM[k] at
bits [32k+31:32k] and LAYER_ERR[k] at [192+32k+31:192+32k].

============= ======= =================================================== =================
register      bits    meaning                                             format
============= ======= =================================================== =================
LAYER_GEOM[k] [15:0]  u_k                                                 signed Q1.14
LAYER_GEOM[k] [27:16] w_k, normally u_k^2                                 signed Q1.10
LAYER_GEOM[k] [31:28] unused by the engine
LAYER_ERR[k]  [15:0]  variance of phi, in phi LSB^2                       unsigned Q14.2
LAYER_ERR[k]  [31:16] variance of z, in z LSB^2                           unsigned Q14.2
============= ======= =================================================== =================

The reset values describe six barrel layers at radii 23, 36, 51, 68, 84.5 and 108 cm, so
u = (r - 65.5) / 42.5, with a phi resolution of 4 LSB on every layer and a z resolution of 8 LSB
on layers 0 to 2 and 64 LSB on layers 3 to 5.

===== ============ ============
layer LAYER_GEOM   LAYER_ERR
===== ============ ============
0     0x0400C000   0x01000040
1     0x01EDD394   0x01000040
2     0x0077EA2A   0x01000040
3     0x000403C4   0x40000040
4     0x00CD1C9D   0x40000040
5     0x04004000   0x40000040
===== ============ ============

Each variance also gives the layer's residual scale s = max(0, floor((n - 1) / 2) - 1), where n is
the bit length of the variance field, so that 2^s LSB is the standard deviation rounded down to a
power of two (s = 2 for 16 LSB^2, 3 for 64, 6 for 4096).

Record fields
-------------

The finder's helix and covariance fill bits [501:342] of the candidate record. The rest of the
block passes them on untouched.

=================== ========= ======================================================
field               bits      format
=================== ========= ======================================================
d0                  [359:342] signed, Q16.2
phi0                [374:360] signed, Q14.1 (range +-8192)
curvature           [385:375] signed, Q10.1 (range +-512)
z0                  [401:386] signed, Q16.0
cot_theta           [417:402] signed, Q16.0
r-phi exponent E    [420:418] unsigned; block exponent e = E + 2
r-phi c00, c11, c22 [447:421] unsigned 9 bits each, C_ii = m * 2^(e-9)
r-phi c01, c02, c12 [474:448] signed 9 bits each, C_ij = m * 2^(e-8)
r-z exponent E      [477:475] unsigned; e = E + 6
r-z c00, c11        [493:478] unsigned 8 bits each, C_ii = m * 2^(e-8)
r-z c01             [501:494] signed 8 bits, C_01 = m * 2^(e-7)
=================== ========= ======================================================

The covariance is in coordinate LSB^2, with the parameter order (d0, phi0, curvature) and
(z0, cot_theta). Each block has one exponent, the smallest at which its largest diagonal term
fits. Ranges of the r-phi exponent cover covariances up to 2^9 LSB^2 and of the r-z exponent up to
2^13; a configuration beyond them saturates the mantissas.

The finder's covariance depends only on the hit mask and the layer registers, so its rounding is
chosen once for each mask. Every term is rounded down or up, whichever of the 2^6 (r-phi) or 2^3
(r-z) choices gives the smallest error of the refit gain over all removals of one or two hits. The
helix terms are rounded down or up in the same way, per record, for the smallest residual error over
all removals. This gains about three bits over plain rounding. ``finder_record()`` in the model
builds the record this way and fills the residual fields from the stored helix by the residual
definition below, so a refit that removes nothing returns exactly the record's residual fields.

Residuals
---------

A layer's residual is unsigned, 12 bits, in sixteenths of a standard deviation:

    code_k = min(4095, sigma(abs(dphi_k), s_phi,k) + sigma(abs(dz_k), s_z,k)),
    sigma(a, s) = (4a) >> s,

where dphi_k and dz_k are the signed residuals of the fit in quarter LSB (so 4a >> s is a / 2^s
LSB in sixteenths) and s is the layer's residual scale. A layer without an original hit gives 0.
For example a hit 1.5 standard deviations off in phi and 0.5 in z gives 24 + 8 = 32.

The signed residual of layer k for a helix x in quarter LSB is

    d_k = ((m_k << 16) - x0 * 2^14 - x1 * u_k - x2 * (w_k << 4)) >> 14

for r-phi, and without the last term for r-z. Every shift right here and below rounds down.

Removal
-------

The removed layers are the original mask without the kept mask: one or two of them, called a and
b, a being the lower layer. Each block then runs the same steps.

1. P_j = C h'_j for each removed layer j, where h' = (1024, u >> 4, w) is the layer's row in Q1.10,
   and C the covariance in units of its mantissa. P is shifted right by the mantissa width and
   saturated to 14 bits, so it is in units of 2^(e-10).
2. r_j, the biased residual d_j of the finder's helix, saturated to 13 bits.
3. The innovation scale: the variances are brought to units of 2^(e-10) and shifted right by
   n = max(0, bitlen(V_max) + 8 - e - 11), so that they lie below 2^11. V_max is the larger variance
   of the removed layers.
4. T_aa = h'_a . P_a, T_ab = h'_b . P_a, T_bb = h'_b . P_b, each shifted right by 10 + n.
5. R_aa = V_a - T_aa, R_bb = V_b - T_bb, R_ab = -T_ab, saturated to 12 bits.
6. The determinant: R_aa R_bb - R_ab^2 for two hits, R_aa for one. The vector v = adj(R) r:
   (R_bb r_a - R_ab r_b, R_aa r_b - R_ab r_a) for two hits, r_a for one.
7. The reciprocal: with t the position of the determinant's leading one and i the seven bits after
   it, padded with zeros on the right when the determinant has fewer than eight bits,
   y = round(2^20 / (128 + i + 0.5)), a 13-bit table value, and 1 / det = y * 2^-(t + 13).
8. v is scaled to 12 bits by its spread q (the bit length of its larger component without the sign
   bit: of v for v >= 0, of -v - 1 for v < 0): v' = (v << 11) >> q. Then s_j = (v'_j * y) >> 12.
9. The correction shift c = t + n + 12 - q. The new helix is x' = x - ((P_a s_a + P_b s_b) >> c),
   saturated to the helix ranges (18, 16 and 12 bits for r-phi, 18 and 18 for r-z, quarter LSB).
10. All six residuals are computed from x' by the definition above.

The new residual of a removed layer is its unbiased residual, which a later sweep can use to win
the hit back.

Special cases
-------------

A block is degenerate when R_aa <= 0, when the determinant of two hits is <= 0, or when the
correction shift c is negative (a gain too large to scale). A degenerate block keeps the finder's
helix. If either block is degenerate, or more than two hits are removed, the removed layers get
4095, so that they never win a hit back, and the kept layers get their residuals from the helices
as they stand. If nothing is removed, the residuals come from the finder's helix. Kept-mask bits
without an original hit mean nothing. The model counts degenerate refits in ``kalman.stats``. The
engine's interface has no port for such a count, so no hardware counter exists.

Engine
------

The engine is a pipeline of five 4-cycle frames. A free-running 2-bit phase counter marks the frames,
and refits start only at a frame boundary, so that a multiplier used at different phases by
different steps never serves two refits in one cycle. A record that arrives in the last cycle of a
frame enters at once; one that arrives earlier waits in a holding register. The record is taken in
the cycle of ``in_valid``; offsets below count from the first cycle of frame 0, which follows it by
1 to 4 cycles.

A multiply takes two cycles. Each multiplier is a multiply-add unit with operand registers of its
own, which hold the multiplicand a, the multiplier b as radix-4 Booth digits (four one-hot selects
a digit, for +a, +2a, -a and -2a) and, where the step has one, a constant term c. We load them in
the cycle before with the operands that the next phase gives the unit, so the cycle of the product
holds neither an operand select nor the recoding of b. The unit forms the partial products, adds
them with c and registers the sum. In the second cycle the step adds at most two products and
saturates or shifts the result. The Booth digits of the layer constants are formed from the
configuration registers, and the operands of a step whose inputs are computed in the cycle before
(P, R_bb, v and the new helix) are loaded straight from that computation.

====== ===== ================================================================ =================
offset phase work                                                             multipliers
====== ===== ================================================================ =================
0      0     C h_a; innovation scale                                          projection 8
1      1     C h_b; sum P_a; variances scaled                                 projection 8
2      2     h_a C h_a, h_b C h_a; sum P_b; biased residuals of removed hits  projection 6,
                                                                              residual 6
3      3     h_b C h_b; sum T_aa, T_ab; sum biased residuals                  projection 3
4      0     sum T_bb; R_aa, R_ab saturated
5      1     R_bb saturated
6      2     determinant                                                      solve 4
7      3     adj(R) r; sum determinant                                        solve 8
8      0     sum adj(R) r; leading one of the determinant
9      1     reciprocal table; spread of v; v scaled
10     2     s; correction shift                                              solve 4
11     3     s into the operand registers (r-phi) or registered (r-z)
12     0     P s, r-phi                                                       solve 6
13     1     P s, r-z; sum r-phi                                              solve 4
14     2     x' r-phi; sum r-z
15     3     residuals, r-phi layers 0 and 1; x' r-z                          residual 4
16     0     r-phi layers 2 and 3, r-z layers 0 to 2; sums                    residual 7
17     1     r-phi layers 4 and 5, r-z layers 3 to 5; sums                    residual 7
18     2     sums of the last residuals; codes of layers 0 to 2
19     3     codes of layers 3 to 5 into the output register
20     0     ``out_valid``
====== ===== ================================================================ =================

So a refit takes 21 to 24 cycles from ``in_valid`` to ``out_valid``, and the engine accepts a
record every 4 cycles. Together with the other steps of the refit path this stays within the
specification's 37 cycles.

============ ====== =========== ==================================================================
group        units  a x b (+ c) steps
============ ====== =========== ==================================================================
projection   8      14 x 12     C h and h C h, with C_i0 * 1024 or P_0 * 1024 added in five units
solve        8      14 x 14     determinants, adj(R) r, s, P s
residual     2      16 x 16     (hit << 16) - x1 u for the biased and new r-phi residuals
residual     2      12 x 12     -(x0 << 10) - x2 w for the same, added to the unit above
residual     3      18 x 16     (hit << 16) - x1 u for the r-z residuals, less x0 << 14
============ ====== =========== ==================================================================

The multiplier and reciprocal trials that set the first schedule, and the synthesis of the whole
engine, are recorded in ``runs/trial_multiplier.rst``.

Width check
-----------

``model/check_widths.py`` refits random tracks for every geometry of one or two removed hits (six
hits losing one or two, five hits losing one, 51 geometries), 200 tracks each, with the default
layers. The removed hits are shifted by a further 1.5 standard deviations on average, as a hit
lost to another track often is. Each fixed-point residual is compared with the residual of a
double-precision fit of the kept hits. The error is given in standard deviations of that residual:
sqrt(V) for a kept layer, sqrt(V + h C' h) for a removed one, where C' is the kept fit's
covariance. The code column is the largest difference of the residual code.

====================== ====== ======== ======== =========== =========== =====
class                  cases  kept p99 kept max removed p99 removed max code
====================== ====== ======== ======== =========== =========== =====
six hits, one removed  1,200  0.218    0.323    0.234       0.262       14
six hits, two removed  3,000  0.668    0.947    0.935       1.337       179
five hits, one removed 6,000  0.448    0.724    0.534       0.739       77
====================== ====== ======== ======== =========== =========== =====

No refit was degenerate. The largest errors are in the two-hit removals that leave a long
extrapolation: layers 4 and 5 removed (1.34 on a removed layer, 0.95 on a kept one) and layers 0
and 1 removed (1.06 and 0.93). There the determinant of R is about one hundredth of the product of
the variances, so the rounding of the record's covariance is amplified. The engine's own arithmetic
adds little: a double-precision refit from the same quantized record gives nearly the same figures.
These figures are from commit beb6e88 and the command ``python3 model/check_widths.py``.

The widths were chosen from runs of the same check. With 8-bit mantissas in both blocks the two-hit
errors reach 1.8, with 12-bit mantissas they fall to 0.35, which does not fit the 160 bits. The
mantissas matter most, the helix fractions less, so the r-phi block has the 9-bit mantissas and
the helix keeps two fraction bits only for d0. Referred to the innermost layer instead of the
mid-tracker radius (``--inner``, 100 tracks), the same widths give errors of 3.7 (two hits) and 11
(five hits, one removed) on removed layers and up to 20 on kept ones.

Verification
------------

``tests/kalman/run.sh`` builds the unit bench ``tests/kalman/kalman_tb.sv`` with the simulator and
runs it on ``tests/kalman/vectors.txt``, which ``tests/kalman/gen_vectors.py`` writes from the model.
The 3,450 vectors hold 2,039 one-hit and 1,170 two-hit removals, 95 with nothing removed and 146 with
more than two, 647 degenerate refits and 985 with a saturated residual. They cover the default and
three random layer settings, two outer layers 0.005 apart (near-singular fits), wrong hits hundreds
of standard deviations away, covariance fields that no finder writes, and random records. Records
come 4 to 10 cycles apart, at every phase of the frame. The bench compares every result and its
track, checks that no refit takes more than 24 cycles, and then runs again on a copy with one
expected residual changed, which must fail. At commit 18f8785 all 3,450 refits matched, with
latencies of 21 to 24 cycles, and the changed copy failed. The synthesized netlist of that commit,
on cell models from the libraries, gave the same 3,450 results. The block's own testbench, with
this engine in every tile, passed its case and workload runs at the same commit (built by hand, with
the refit files added to the top's file list).

The engine with the multiply-add units (commit 2996b5e) matches all 3,450 refits as well, with
latencies of 21 to 24 cycles (825, 880, 859 and 886 refits), and the changed copy fails. The same
script then runs ``tests/kalman/multiplier_tb.sv``, which checks the multiply-add unit in each of the
engine's five forms against exact products on 40,000 operand sets, random and at the most negative
a, b and c, and again with one expected product changed, which must fail. The block's benches at six
cells a tile pass with this engine (sign-off groups lock, design and bench of the tile and the top
level, and the twelve runs of the four-state simulation).

Open points
-----------

* Synthesized alone with the tile's synthesis script and a constraint of the clock alone (commit
  2996b5e), the engine takes about 38,100 cells, of which 6,250 are registers and 18% SLVT. That is
  far over the 8,000 to 14,000 planned. The first multipliers (commit 18f8785) took 39,000 cells,
  5,390 registers and 35% SLVT, because their operand selects and recoding lay in the product's
  cycle. The operand registers of the multiply-add units add some 860 registers, since the Booth
  digits take two bits of b each and the selects of the wide residual units are held twice. The
  engine does about 75 multiplies per refit at one refit every 4 cycles, so the 23 shared
  multipliers take most of its cells. The frames' registers and their hold multiplexers, the hits
  carried to the last frame and the six residual codes take most of the rest. A refit every 8
  cycles would halve the multipliers.
* The refit errors of two-hit removals that leave a long extrapolation reach 1.3 standard deviations
  of the unbiased residual, a limit of the 160 bits of the record.
* Degenerate refits are counted by the model only.
