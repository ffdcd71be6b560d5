Blend datapath
==============

The blend datapath (``rop_blend``) combines one premultiplied source pixel
with the premultiplied destination pixel read from the bank and returns the
premultiplied result that is written back. It follows the blend modes of the
W3C Compositing and Blending Level 1 recommendation (section 10, Blending) and
composites every mode with source-over (section 9.1.4, Source Over). All
arithmetic is integer and is defined here bit for bit. The Python model
``model/blend.py`` implements exactly these rules, and the RTL must match it
on every input.

We work in 10-bit fixed point, where 1023 stands for 1.0. Colors enter as
RGBA8 and are widened to 10 bits, the blend is done in 10 bits, and the result
is narrowed back to RGBA8 with rounding. Red, green and blue pass through
``BLEND_SLICES`` channel slices, so a pixel occupies the slices for
``BLEND_II = ceil(3 / BLEND_SLICES)`` cycles. Alpha has its own small path,
because the result alpha is the same for every mode.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - A pixel is presented. At most one pixel every ``BLEND_II`` cycles
   * - ``in_src``
     - in
     - 32
     - Source color, premultiplied RGBA8
   * - ``in_dst``
     - in
     - 32
     - Destination color, premultiplied RGBA8
   * - ``in_count``
     - in
     - 4
     - Covered samples, 1 to 8
   * - ``in_mode``
     - in
     - 4
     - Blend mode code
   * - ``in_tag``
     - in
     - ``TAG_W``
     - Opaque, returned with the result
   * - ``out_valid``
     - out
     - 1
     - Result valid, exactly ``BLEND_LATENCY`` cycles after ``in_valid``
   * - ``out_color``
     - out
     - 32
     - Result color, premultiplied RGBA8
   * - ``out_tag``
     - out
     - ``TAG_W``
     - Tag of the pixel in ``out_color``
   * - ``test_enable``
     - in
     - 1
     - Scan enable for the clock gates, never registered

Every 32-bit color holds red in bits 7:0, green in 15:8, blue in 23:16 and
alpha in 31:24. ``out_color`` and ``out_tag`` are only meaningful while
``out_valid`` is high.

Notation and rounding
---------------------

All values are integers. ``//`` is floor division, ``>>`` is a shift right
that rounds toward minus infinity, ``bitlen(x)`` is the number of bits of a
positive ``x`` and ``isqrt(x)`` is the integer square root (the floor). Three
conversions are used throughout::

    widen(c8)   = (c8 << 2) | (c8 >> 6)          8 bits to 10 bits
    narrow(c10) = (c10 * 255 + 511) // 1023      10 bits to 8 bits
    mul(x, y)   = (x * y + 511) // 1023          product of two fractions

``narrow`` and ``mul`` round to nearest. A tie cannot occur, because 1023 is
odd. ``mul`` is also used with a signed first operand (in ClipColor below), and
the same formula with floor division applies. Note that ``narrow(widen(c8))``
returns ``c8`` for every 8-bit value.

Entry and coverage
------------------

Both pixels are widened channel by channel. The source color and alpha are
then scaled by the coverage, with ``k = min(in_count, 8)``::

    cs[i] = (widen(src[i]) * k + 4) >> 3         i = red, green, blue
    as    = (widen(src_alpha) * k + 4) >> 3
    cb[i] = widen(dst[i])
    ab    = widen(dst_alpha)

The values ``cs``, ``as``, ``cb`` and ``ab`` are the premultiplied operands of
the recombine below.

Unpremultiply
-------------

The blend functions take unpremultiplied colors ``Cs`` and ``Cb``. Coverage
does not change the unpremultiplied source color, so we divide by the 8-bit
alpha before coverage, and both divisions use one 256-entry table indexed by
an 8-bit alpha. For ``a8`` from 1 to 255, with ``e = 8 - bitlen(a8)`` and
``A = widen(a8)``::

    ALPHA_TABLE[a8]   = ((1023 << (13 - e)) + A) // (2 * A)
    unpremul(c10, a8) = min(1023, (((c10 * ALPHA_TABLE[a8]) << e) + 2048) >> 12)

    Cs[i] = unpremul(widen(src[i]), src_alpha)
    Cb[i] = unpremul(widen(dst[i]), dst_alpha)

Every entry lies between 4096 and 8184, so the table stores 13 bits with a
leading one. An alpha of 0 gives ``Cs`` or ``Cb`` of 0 for every channel,
whatever the color bits hold. An alpha of 255 returns the widened color
unchanged. For other alphas the result is within one step of
``round(c10 * 1023 / A)``.

Division
--------

Color dodge, color burn, SetSat and ClipColor divide through a second table
of 512 reciprocals. ``ratio(n, d)`` approximates ``n * 1023 / d`` for
``0 <= n <= 1023`` and ``1 <= d <= 2047``. The divisor is normalized to 11
bits and bits 9:1 of the normalized value index the table::

    RECIP_TABLE[j] = ((1023 << 13) + D) // (2 * D)    with D = 1024 + 2 * j
    w = bitlen(d)
    j = ((d << (11 - w)) >> 1) - 512
    ratio(n, d) = min(1023, (n * RECIP_TABLE[j] + (1 << w)) >> (w + 1))

The entries lie between 2048 and 4092 (12 bits). Divisors up to 1023 are
indexed without loss, and divisors from 1024 to 2047 drop their lowest bit.
``ratio(d, d)`` is 1023 and ``ratio(0, d)`` is 0 for every divisor up to 1023.

Separable modes
---------------

The separable modes compute ``B[i]`` from ``Cb[i]`` and ``Cs[i]`` for each
channel on its own. In the table ``b`` is ``Cb[i]`` and ``s`` is ``Cs[i]``.

.. list-table::
   :header-rows: 1

   * - Code
     - Mode
     - ``B``
   * - 0
     - normal
     - ``s`` (see the recombine for the exact form)
   * - 1
     - multiply
     - ``mul(b, s)``
   * - 2
     - screen
     - ``b + s - mul(b, s)``
   * - 3
     - overlay
     - ``hard(s, b)``
   * - 4
     - darken
     - ``min(b, s)``
   * - 5
     - lighten
     - ``max(b, s)``
   * - 6
     - color dodge
     - 0 if ``b = 0``, else 1023 if ``s = 1023``, else ``ratio(b, 1023 - s)``
   * - 7
     - color burn
     - 1023 if ``b = 1023``, else 0 if ``s = 0``, else ``1023 - ratio(1023 - b, s)``
   * - 8
     - hard light
     - ``hard(b, s)``
   * - 9
     - soft light
     - see below
   * - 10
     - difference
     - ``abs(b - s)``
   * - 11
     - exclusion
     - ``b + s - 2 * mul(b, s)``

Hard light and overlay share one function. Overlay is hard light with the two
operands swapped::

    hard(b, s) = mul(b, 2 * s)                     if s <= 511
    hard(b, s) = b + t - mul(b, t)                 otherwise, with t = 2 * s - 1023

Soft light uses the square root of the backdrop through a table of
``D(b) - b`` for all 1024 backdrop values. ``D`` is the W3C function in 10
bits, the cubic below 0.25 and the square root above, each rounded to
nearest::

    D(b) = (16*b**3 - 12*1023*b**2 + 4*1023**2*b + 1023**2 // 2) // 1023**2   if b <= 255
    D(b) = (isqrt(4 * 1023 * b) + 1) >> 1                                      otherwise
    SQRT_TABLE[b] = D(b) - b

    soft(b, s) = b - mul(1023 - 2 * s, mul(b, 1023 - b))     if s <= 511
    soft(b, s) = b + mul(2 * s - 1023, SQRT_TABLE[b])         otherwise

The table entries lie between 0 and 256, so they fit in 9 bits. Every
separable result lies between 0 and 1023 without clamping.

Non-separable modes
-------------------

Hue, saturation, color and luminosity treat the three channels together. They
use the W3C helper functions (section 10.2, Non-separable blend modes) with
integer weights that sum to 256::

    Lum(C) = (77 * C[r] + 151 * C[g] + 28 * C[b] + 128) >> 8
    Sat(C) = max(C) - min(C)

    hue        B = SetLum(SetSat(Cs, Sat(Cb)), Lum(Cb))
    saturation B = SetLum(SetSat(Cb, Sat(Cs)), Lum(Cb))
    color      B = SetLum(Cs, Lum(Cb))
    luminosity B = SetLum(Cb, Lum(Cs))

``SetSat(C, s)`` sets the largest channel to ``s``, the smallest to 0 and the
middle one to ``mul(ratio(mid - min, max - min), s)``. When all three channels
are equal it returns 0 in all three. Two channels of equal value give the same
result whichever of them is taken as the middle, because ``ratio(d, d)`` is
1023 and ``ratio(0, d)`` is 0.

``SetLum(C, l)`` adds ``l - Lum(C)`` to every channel, which gives ``C'``. The
weights sum to 256, so ``Lum(C')`` is exactly ``l`` and ClipColor uses ``l``
as its luminance. The shifted channels can leave the range on one side only,
because every input channel lies between 0 and 1023::

    n = min(C'),  x = max(C')
    if n < 0:       k = ratio(l, l - n)
    elif x > 1023:  k = ratio(1023 - l, x - l)
    else:           B = C', no clipping
    B[i] = min(1023, max(0, l + mul(C'[i] - l, k)))

The clamp is needed because the rounded scale can put the clipped channel one
step outside the range. Both divisors are at most 1023, because ``l - n``
equals ``Lum(C) - min(C)`` and ``x - l`` equals ``max(C) - Lum(C)``.

Alpha and recombine
-------------------

The result alpha is source-over for every mode::

    ao = as + mul(ab, 1023 - as)

The color is recombined in premultiplied form from the W3C general formula
``co = cs * (1 - ab) + cb * (1 - as) + as * ab * B(Cb, Cs)``. We sum the full
products and round once. Normal mode uses the premultiplied source directly in
the last term, so it is exact source-over::

    P[i] = cs[i] * (1023 - ab) + cb[i] * (1023 - as) + ab * cs[i]              normal
    P[i] = cs[i] * (1023 - ab) + cb[i] * (1023 - as) + mul(as, ab) * B[i]      other modes
    co[i] = min(ao, (P[i] + 511) // 1023)

The clamp to ``ao`` keeps the result a valid premultiplied color even when an
input is not. Finally every channel and the alpha are narrowed::

    out_color = {narrow(ao), narrow(co[b]), narrow(co[g]), narrow(co[r])}

Special cases
-------------

A transparent source (all four channels 0) leaves the destination unchanged
in every mode, except that a destination color above its alpha is clamped to
the alpha. A transparent destination returns the coverage-scaled source,
with the same clamp of a source color above its alpha. An
input whose color exceeds its alpha is accepted and follows the same rules.
Its unpremultiplied color saturates at 1023, and the result is clamped to
``ao`` as above. A count above 8 is taken as 8. A count of 0
scales the source to zero and returns the destination, although the
partition never presents one.

Examples
--------

The first group blends one opaque pair in all 16 modes. The second covers
partial alpha, coverage and the alpha 0 edges. Colors are hexadecimal words
with alpha in the top byte.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``in_src``
     - ``in_dst``
     - ``in_count``
     - ``out_color``
   * - 0 normal
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff3366cc``
   * - 1 multiply
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff283020``
   * - 2 screen
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffd3aed4``
   * - 3 overlay
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffa76040``
   * - 4 darken
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff336628``
   * - 5 lighten
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffc878cc``
   * - 6 color dodge
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``fffac8c8``
   * - 7 color burn
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff000000``
   * - 8 hard light
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff5060a9``
   * - 9 soft light
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffae6b4c``
   * - 10 difference
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff9512a4``
   * - 11 exclusion
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffab7eb4``
   * - 12 hue
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff194eb9``
   * - 13 saturation
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffc4772b``
   * - 14 color
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ff1c50b6``
   * - 15 luminosity
     - ``ff3366cc``
     - ``ffc87828``
     - 8
     - ``ffdf8e3e``
   * - 0 normal
     - ``80003264``
     - ``ffc87828``
     - 8
     - ``ff646d78``
   * - 0 normal
     - ``80003264``
     - ``ffc87828``
     - 3
     - ``ffa37446``
   * - 0 normal
     - ``ffffffff``
     - ``80643c14``
     - 1
     - ``90775431``
   * - 1 multiply
     - ``80003264``
     - ``80643c14``
     - 8
     - ``c0324244``
   * - 7 color burn
     - ``80003264``
     - ``80643c14``
     - 8
     - ``c032373c``
   * - 9 soft light
     - ``80003264``
     - ``80643c14``
     - 5
     - ``a85d4938``
   * - 13 saturation
     - ``80003264``
     - ``80643c14``
     - 8
     - ``c06a5542``
   * - 14 color
     - ``c80ac85a``
     - ``80643c14``
     - 8
     - ``e41aaa49``
   * - 12 hue
     - ``ff0000ff``
     - ``ffff0000``
     - 8
     - ``ff00005d``
   * - 6 color dodge
     - ``80003264``
     - ``00000000``
     - 8
     - ``80003264``
   * - 11 exclusion
     - ``00000000``
     - ``80643c14``
     - 8
     - ``80643c14``

The model prints any other case, for example
``python3 model/blend.py --blend ff3366cc ffc87828 8 12``.

Pipeline
--------

The datapath takes a pixel at most every ``BLEND_II`` cycles and returns it
exactly ``BLEND_LATENCY`` cycles later with its tag. It never stalls, and
apart from the valid bits and queue pointers it keeps no state from one pixel
to the next. One cycle of ``rst_n`` low clears those. Pixels in flight at the
reset are dropped without ``out_valid``, and a pixel may enter in the first
cycle after it.

.. list-table::
   :header-rows: 1

   * - ``BLEND_SLICES``
     - ``BLEND_II``
     - ``BLEND_LATENCY``
   * - 1
     - 3
     - 23
   * - 2
     - 2
     - 22
   * - 3
     - 1
     - 20

The front widens both pixels and unpremultiplies them. When ``BLEND_II`` is
2 or more, one alpha table and three multipliers handle the source in one
cycle and the destination in the next, and the front takes four cycles.
With a pixel every cycle it has two tables and six multipliers and takes
three. The non-separable unit follows with eleven stages: SetSat in six, Lum
and the ClipColor decision in two, and the ClipColor scale factor in three.
A separable pixel passes through the same registers unchanged.

The channel slices then compute ``B`` for one channel per cycle each, so
channel ``g * BLEND_SLICES + k`` uses slice ``k`` in the ``g``-th cycle of
the pixel. A slice has a single multiplier. It multiplies the two colors for
the product modes, the dividend by a reciprocal for color dodge and burn, a
table value by ``abs(2s - 1023)`` for soft light, and the channel's distance
from the luminance by the ClipColor factor for the non-separable modes. A
recombine slice behind it forms the three products of the premultiplied sum
in one stage, adds and rounds in the next, and clamps and narrows on the way
into the output register. The output register is filled one channel group at
a time, and alpha and tag go in with the last group.

The coverage-scaled source and the destination wait for the recombine in a
queue with ``ceil(D / BLEND_II)`` entries, where ``D`` is the number of
cycles from the write to the read, and the alpha path reads the same entries
a little earlier. The tag has a queue of its own.

Every register group has a clock gate that opens only for the pixel entering
it, and ``test_enable`` opens all of them during scan shift. A register
therefore keeps its pixel until the next pixel arrives. The slices depend on
this when they read one pixel's channels from the same register over
``BLEND_II`` cycles, which is why ``in_valid`` must respect ``BLEND_II``.

The inputs feed the alpha table, the coverage multiply and the queue in the
first cycle without a register of their own, so they should come straight
from flops, with no more than the bank select in between.
