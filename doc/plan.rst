Mangerite-CME plan
==================

Mangerite-CME is the color separation engine of an industrial inkjet
controller. It turns each 12-bit RGB pixel into six 8-bit ink levels (C, M, Y,
K, light C, light M) at one pixel per cycle of a 140 MHz pixel clock. A pixel
passes three per-channel input curves, a 9x9x9 3D lookup with tetrahedral
blend that gives hue, lightness and an ink-limit scale, a 33 by 17 split
lookup with bilinear blend that gives the six inks, and the ink limit. The
block is one flat hardened level, ``mangerite``, in IHP SG13G2, with eight
SRAM macros. The ports, registers and resets are given in the interface
description.

Arithmetic
----------

This section fixes every width and rounding point. The reference model
(``model/mangerite_model.py``) follows it bit for bit. All values are
unsigned unless a difference is named. ``>>`` is a shift right, that is a
floor division by a power of two, and rounding is half up, ``(v + 2^(k-1)) >>
k``. Each blend is rounded once, at the start of the next unit.

Input curves
~~~~~~~~~~~~

Each channel *x* (12 bits) has its own curve of ``CURVE_NODES`` = *N* nodes,
13 bits each (0 to 4096 in normal use). The node spacing is *S* = 4096 / (*N*
- 1) = 2^s, so *S* = 128 and *s* = 7 for 33 nodes (256 for 17, 64 for 65).
Curves index with *x* itself:

* segment *i* = *x* >> *s* (0 to *N* - 2), fraction *f* = *x* mod *S*
* *d* = node[*i* + 1] - node[*i*], signed 14 bits
* *V* = node[*i*] * *S* + *d* * *f*, unrounded
* *y* = min((*V* + *S*/2) >> *s*, 4095)

*V* is never negative. An identity curve (node[*i*] = *i* *S*) gives *y* =
*x* exactly. Input 4095 lies one code below the last node, so an inverting
curve with nodes 4096 - *i* *S* maps 4095 to 1. The rule that the all-ones
input lands on the last node holds for the two grids below, not for the
curves.

3D lookup
~~~~~~~~~

The grid has 9 nodes in each of R, G and B. Each curve output *y* is indexed
one bit wider:

* *u* = *y* + *y*[11] (0 to 4096)
* cell *c* = min(*u* >> 9, 7), fraction *p* = *u* - 512 *c* (0 to 512)

So 4095 lands in cell 7 with fraction 512, exactly on node 8. Each node holds
three 10-bit values, in this order within its 30 bits: hue in bits 9:0,
lightness in bits 19:10 and limit in bits 29:20.

Bank *k* = 2 (*g* mod 2) + (*r* mod 2) holds the nodes (*r*, *g*, *b*) with
that parity. The word at address (5 (*r* >> 1) + (*g* >> 1)) * 8 + *b0* holds
node (*r*, *g*, *b0*) in bits 29:0 and node (*r*, *g*, *b0* + 1) in bits
59:30, for *b0* from 0 to 7, so 200 of the 256 words are used. For a cell
with low corner (*r0*, *g0*, *b0*) each bank reads the one column (*r*, *g*)
of the cell that has its parity, so one read of each bank gives all eight
corners *C*\ (*dr*, *dg*, *db*).

The tetrahedral blend of each of the three values takes the first case that
holds, with *pr*, *pg*, *pb* the fractions and *Cxyz* written for *C*\ (x, y,
z):

==== ======================== ======================= ====================== =======================
Case Condition                First term              Second term            Third term
==== ======================== ======================= ====================== =======================
1    *pr* >= *pg* >= *pb*     (C100 - C000) *pr*      (C110 - C100) *pg*     (C111 - C110) *pb*
2    *pr* >= *pb* > *pg*      (C100 - C000) *pr*      (C101 - C100) *pb*     (C111 - C101) *pg*
3    *pb* > *pr* >= *pg*      (C001 - C000) *pb*      (C101 - C001) *pr*     (C111 - C101) *pg*
4    *pg* > *pr* >= *pb*      (C010 - C000) *pg*      (C110 - C010) *pr*     (C111 - C110) *pb*
5    *pg* >= *pb* > *pr*      (C010 - C000) *pg*      (C011 - C010) *pb*     (C111 - C011) *pr*
6    *pb* > *pg* > *pr*       (C001 - C000) *pb*      (C011 - C001) *pg*     (C111 - C011) *pr*
==== ======================== ======================= ====================== =======================

*T* = 512 C000 + the three terms, unrounded (0 to 1023 * 512). Where
fractions are equal, neighbouring cases give the same *T*. The split unit
rounds hue *H*, lightness *L* and limit *Q* as (*T* + 256) >> 9.

Split lookup
~~~~~~~~~~~~

The table has 33 hue nodes by 17 lightness nodes, each with six 8-bit inks
(C in bits 7:0, then M, Y, K, light C and light M).

* *uh* = *H* + *H*[9], hue cell *hc* = min(*uh* >> 5, 31), fraction *hf* = *uh* - 32 *hc* (0 to 32)
* *ul* = *L* + *L*[9], lightness cell *lc* = min(*ul* >> 6, 15), fraction *lf* = *ul* - 64 *lc* (0 to 64)

Hue does not wrap, because the table holds node 32. Bank *k* = 2 (*l* mod 2) +
(*h* mod 2) holds node (*h*, *l*) at address 9 (*h* >> 1) + (*l* >> 1), so 153
of the 256 words are used. With *v*\ (*dh*, *dl*) for node (*hc* + *dh*, *lc*
+ *dl*), for each ink:

* row *Rdl* = 32 *v*\ (0, *dl*) + (*v*\ (1, *dl*) - *v*\ (0, *dl*)) *hf*, for *dl* = 0 and 1 (0 to 8160)
* *B* = 64 *R0* + (*R1* - *R0*) *lf*, unrounded (0 to 255 * 2048)

Ink limit
~~~~~~~~~

Each ink is scaled by (*Q* + 1) / 1024 and rounded once:

* ink = (*B* (*Q* + 1) + 2^20) >> 21

Limit 1023 passes every ink unchanged, since the result is then the rounded
*B* / 2048, and limit 0 gives 0.

Pipeline
--------

Stage E0 is the input register. With ``ink_out_ready`` high, a pixel reaches
the output register E16 exactly 16 cycles after E0. The limit is 18 cycles,
so two stages are held in reserve for timing fixes.

===== ============ ===================================================================================
Stage Unit         Work in the cycle, ending in a register
===== ============ ===================================================================================
E0    pixel_flow   input register
E1    curve_unit   segment and fraction, node[*i*] and node[*i* + 1] selected from flops
E2    curve_unit   difference and product by the fraction
E3    curve_unit   *V*, unrounded
E4    lut3d_unit   rounding add, cell index, bank steer, row address, load mux, into the SRAM address pins
E5    lut3d_unit   SRAM read, data captured at the macro pins
E6    lut3d_unit   vertex unscramble by parity, fraction sort, tetrahedron vertex select
E7    lut3d_unit   vertex differences and products
E8    lut3d_unit   *T*, unrounded
E9    split_unit   rounding add, cell index, bank steer, row address, load mux, into the SRAM address pins
E10   split_unit   SRAM read, data captured at the macro pins
E11   split_unit   vertex unscramble, hue differences and products
E12   split_unit   rows *R0* and *R1*
E13   split_unit   row difference and product by *lf*
E14   split_unit   *B*, unrounded
E15   ink_limit    product with *Q* + 1
E16   ink_limit    rounding to 8 bits, output register
===== ============ ===================================================================================
