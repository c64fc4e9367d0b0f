Clarence-PDM specification
==========================

Clarence-PDM removes the carrier phase and the polarization rotation from one lane of a
self-homodyne coherent receiver. Every cycle of the compute clock ``clk`` it takes 16
dual-polarization samples from the upstream receive DSP and returns 16 corrected samples to
the FEC decoder, at 941 ps, which is 17 GS/s per polarization. The far transmitter adds a
pilot tone to its X polarization. We track that tone to estimate the inverse Jones matrix and
the carrier phase, and apply both, together with a subtraction of the tone, to a delayed copy
of the samples.

The macro has two levels. ``pdm_top`` holds the input feeder, the delay buffer with eight
128x64 two-port SRAMs, the tone estimator, the Jones tracker, the carrier unit, the delay
loop and the AHB-Lite control. ``pdm_tile`` is a hardened partition placed eight times. Tile
``k`` processes lanes ``2k`` and ``2k+1``. Ports and registers are listed in
the Clarence-PDM interface.

Number formats
--------------

All values are two's-complement integers. We write

* ``asr(v, k)`` for ``floor(v / 2**k)``, an arithmetic shift right;
* ``rne(v, k)`` for ``v / 2**k`` rounded to the nearest integer, ties to the even one;
* ``sat(v, n)`` for ``v`` clamped to ``[-2**(n-1), 2**(n-1) - 1]``;
* ``conj(z)`` for the complex conjugate, and products of complex values in full.

Every product and every sum below is exact. Widths are chosen so that no intermediate result
can overflow, except ``vx`` with ``(a, b)`` outside SU(2) (Jones tracker and carrier unit). Only
the steps that say ``asr``, ``rne`` or ``sat`` lose information.

Samples are 8-bit I and Q. The coefficient width ``COEF_WIDTH`` (written ``CW``) is a
parameter of the package ``pdm_pkg``. It may be 8 to 11. Coefficients carry ``CF = CW - 2``
fraction bits, so their range is [-2, 2). The tone amplitude has the same format, in units of
16 sample LSBs, so its range is plus or minus 32 LSBs.

Sample ``j`` of a word (0 is the earliest) occupies bits ``32*j +: 32`` as X I, X Q, Y I and
Y Q from the low byte up.

Tone table and phase
~~~~~~~~~~~~~~~~~~~~

Phases are 16-bit, with ``2**16`` for a full turn. The quarter-wave table has 1,024 entries

``S[a] = round(511 * sin(pi * (2a + 1) / 4096))``,  a = 0 to 1023,

which lie in 0 to 511. The half-step offset makes the four quadrants exact mirrors. A phase
``p`` gives its quadrant ``Q = p[15:14]`` and the address ``a = p[13:4]``. The low four bits
are not used. ``trig(p) = (c, s)`` is

=====  ==================  ==================
Q      c                   s
=====  ==================  ==================
0      ``S[1023 - a]``     ``S[a]``
1      ``-S[a]``           ``S[1023 - a]``
2      ``-S[1023 - a]``    ``-S[a]``
3      ``S[a]``            ``-S[1023 - a]``
=====  ==================  ==================

``c`` and ``s`` are 10-bit signed values that stand for ``c / 512`` and ``s / 512``.

``F`` is the tone step, the register ``TONE_STEP`` as the compute domain holds it. The pilot
of sample number ``n`` has the phase ``F * n mod 2**16``.

Data path
---------

The pipeline advances at every edge of ``clk`` and never stalls. We number the input words
by the edge that captures them. The compute reset ends with edge 0, in the sense that the
first edge at which the synchronized reset is inactive captures word 0. Word ``W`` holds the
samples ``n = 16W + j``. Counters of words and samples wrap at their width, 16 bits for
``n``.

Offset and lanes
~~~~~~~~~~~~~~~~

The buffer offset ``D`` is 0 to 2,000 samples. It is split into ``q = D / 16`` words and
``r = D mod 16`` lanes. Output sample ``m`` of the stream is input sample ``m - D - 208``,
so the data latency is 13 cycles beyond the programmed offset. The limit is 20.

==============================================  ======  =========
stage                                           cycles  edge
==============================================  ======  =========
input register                                  1       ``W``
SRAM write                                      1       ``W + 1``
SRAM read, which registers its address          1       ``W + 2 + q``
read registers ``cur`` and ``prev``             1       ``W + 3 + q``
alignment, two levels of 2:1 muxes a cycle      2       ``W + 5 + q``
launch register, pass-through to every tile     1       ``W + 6 + q``
tile input register                             1       ``W + 7 + q``
rotator, tone subtraction, rounding, output     5       ``W + 12 + q``
total                                           13
==============================================  ======  =========

The edge column is for the lanes ``j >= r``. A word launched at edge ``L`` reaches
``out_data`` in the cycle after edge ``L + 6``.

Feeder and delay buffer
~~~~~~~~~~~~~~~~~~~~~~~

The input register captures ``in_data`` and ``in_valid`` at every edge. At the next edge the
word is written into entry ``W mod 128`` of all eight SRAMs. SRAM ``k`` stores lanes ``2k``
and ``2k+1``. A 128-entry flag array in flops stores ``in_valid`` beside each entry. The
compute reset clears every flag, so an entry that was never written reads as invalid.

At every edge ``e`` the buffer reads one entry, the same in all SRAMs, for the word
``X = e - 2 - q``, where ``q`` belongs to the offset ``D`` in force at that edge. The read
data and flag go to the register ``cur``, while ``cur`` moves on to ``prev``. The offset,
``X`` and ``F`` move on with the data.

Output lane ``j`` of the aligned word takes input lane ``j - r`` of ``cur`` when ``j >= r``,
and lane ``j - r + 16`` of ``prev`` otherwise. The aligned word is valid when the flag of
``cur`` is set, the flag of ``prev`` is set or ``r`` is 0, and the offset did not change at
the read edge of ``cur``, that is, ``D`` before that edge differs from ``D`` before the edge
ahead of it. The input sample of its lane 0 is ``n0 = 16X - r``, and its phase is
``F * n0 mod 2**16``, with ``F`` as it stood at the read edge. That ``F`` also travels with the
word as its tone step.

The word written at edge ``W + 1`` is read no earlier than edge ``W + 2``. At ``D = 2000`` the
oldest word needed is ``X - 1 = e - 128``. Its entry is overwritten by word ``e`` at edge
``e + 1``, after ``prev`` took it at edge ``e``. Entry ``e - 127`` of ``cur`` is rewritten at
edge ``e + 2``. So 128 entries cover every offset from 0 to 2,000, with at least one cycle
between writing and reading any entry.

Any change of ``D`` is a realignment. The one word whose ``cur`` was read at the first edge of
the new offset leaves invalid, because its ``prev`` came from the old offset. Since every word
reads a single entry, a change of any size needs no extra read.

Launch and broadcast
~~~~~~~~~~~~~~~~~~~~

The launch register holds the aligned word, its valid flag, and the coefficient bundle of the
carrier unit: four complex coefficients ``C11``, ``C12``, ``C21``, ``C22``, the complex tone
amplitude ``T``, the tone phase, the tone step and a load strobe. The coefficients and ``T``
are loaded every fourth cycle, with an update's result. The tone phase and step are loaded with
them, and also at every edge that launches a word whose phase is not the phase of the word
before it plus ``16 * S``, or whose step is not ``S``, where ``S`` is the step that the register
holds. That happens after every change of ``D``, at the end of every acquisition and after a
change of ``TONE_STEP``. The phase and step loaded are those of the word launched at the same
edge, and the strobe is high in the cycle after each load. The compute reset clears the bundle
and holds the strobe high, so the tiles take the cleared bundle, and the coefficients and ``T``
read as 0 until the first update reaches the launch register.

The launched valid flag is the aligned word's flag while the compute domain was configured and
not acquiring, both as they stood before the read edge of the word's ``cur``, the edge whose
``D`` the word took. A word read with the offset of an acquisition therefore never leaves
valid.

Lanes 0 to 7 go west and lanes 8 to 15 east. Each side is a 256-bit bus in which the lanes of
the innermost tile are the low 64 bits. Every tile takes its own 64 bits and drives the rest
out on ``pass_data``, shifted down, so the next tile outward finds its own lanes at the
bottom. The bundle passes through every tile unchanged. There is no register on this route,
so every tile captures the same word and bundle at the same edge.

Tile
~~~~

At each edge the tile input register captures ``in_data[63:0]`` and ``in_valid``. When
``coef_load`` is high the coefficient register captures the bundle at the same edge. A word
is processed with the coefficient set that the register holds after the edge that captured
the word.

The tile keeps a 16-bit phase ``p0`` for its lane ``2k`` and a step ``f``, with
``k = tile_index``. At an edge with ``coef_load``, ``f`` takes ``coef_step`` and ``p0`` takes
``coef_phase + 2k * coef_step``. At other edges ``p0`` advances by ``16 * f``. The phase of
lane ``2k + 1`` is ``p0 + f``. Both are taken modulo ``2**16`` and belong to the word that the
input register holds after the same edge. Since the launch register reloads the phase wherever
the count breaks, every lane of every word gets ``F * n`` of its own sample ``n``, with ``F`` as
it stood at the word's read.

For each of its two samples ``(x, y)`` the tile computes

* ``ux = C11 * x + C12 * y`` and ``uy = C21 * x + C22 * y``, which carry ``CF`` fraction bits;
* ``(c, s) = trig(p)`` with the lane's phase ``p``, and the tone
  ``t = 16 * T * (c + j s)``, which carries ``CF + 9`` fraction bits;
* ``X = ux * 2**9 - t`` and ``Y = uy``;
* the output ``sat(rne(X, CF + 9), 8)`` and ``sat(rne(Y, CF), 8)`` for each real part.

The output register holds the two results and the valid flag five edges after the input
register. ``out_data`` uses the sample layout of the input.

Tone estimator
--------------

The estimator correlates lane 0 of every input word against the pilot. For word ``W`` it
forms ``(c, s) = trig(F * 16W mod 2**16)`` with ``F`` as it stood before edge ``W - 1``, and
from the lane's samples ``x`` and ``y``

``px = x * (c - j s)`` and ``py = y * (c - j s)``,

18-bit complex values registered at edge ``W + 1`` with the word's valid flag. At edge
``W + 2`` a valid product updates the averages

``Ax = Ax + asr(2**12 * px - Ax, K)`` and ``Ay = Ay + asr(2**12 * py - Ay, K)``

separately for real and imaginary parts, with 32-bit registers and ``K = AVG_SHIFT`` as it
stands before edge ``W + 2``. An invalid word leaves them as they are. The compute reset clears
them. Word 0 takes its phase with ``F`` from the last cycle of the reset.

Jones tracker and carrier unit
------------------------------

An update starts at every edge ``u`` that captures a word with ``u mod 4 = 3``. The tracker
holds the inverse ``W = [[a, b], [-conj(b), conj(a)]]`` in SU(2), as the pair ``(a, b)`` of
16-bit complex values with 14 fraction bits. The compute reset and the ``RESTART`` command
set ``a = 1`` and ``b = 0``. ``W11 = a`` is complex, and neither its sign nor its phase is
constrained.

The update computes, from the averages and ``(a, b)`` as they stand before edge ``u``,

* ``cx = sat(asr(Ax, 12), 16)`` and ``cy = sat(asr(Ay, 12), 16)``, for each part;
* ``vx = asr(a * cx + b * cy, 14)`` and ``vy = asr(conj(a) * cy - conj(b) * cx, 14)``,
  19-bit complex values;
* the carrier phase ``psi``, the angle of ``vx`` by CORDIC vectoring, as below;
* ``(cp, sp) = trig(-psi mod 2**16)``, so that ``e = cp + j sp`` is ``exp(-j psi)``;
* with ``(a, b)`` as they stand before edge ``u + 10``, the coefficients
  ``C11 = e * a``, ``C12 = e * b``, ``C21 = -e * conj(b)`` and ``C22 = e * conj(a)``, each
  part ``sat(rne(., 23 - CF), CW)``;
* the tone amplitude ``T``, each part ``sat(rne(e * vx, 22 - CF), CW)``.

While ``(a, b)`` stays in SU(2), ``|vx|`` and ``|vy|`` are at most ``2**16`` and fit their 19
bits. Outside it their parts approach ``2**18``. Only ``Im(vx)`` can reach ``2**18``, when every
part of ``a``, ``b``, ``cx`` and ``cy`` is ``-2**15``, and its 19 bits then wrap it to
``-2**18``, which turns ``psi`` by half a turn.

The bundle enters the launch register at edge ``u + 11`` and the tile coefficient registers at
edge ``u + 12``.

CORDIC vectoring
~~~~~~~~~~~~~~~~

Start from ``(x, y) = vx``. If ``x < 0`` the vector turns by half a turn first:
``(x, y, z) = (-x, -y, 32768)``, otherwise ``z = 0``. Then for ``i = 0`` to 11, with
``d = 1`` if ``y >= 0`` and ``d = -1`` otherwise,

``x, y, z = x + d * asr(y, i), y - d * asr(x, i), z + d * A[i]``

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``, the arctangents of
``2**-i`` in phase units. ``x`` and ``y`` are 22 bits wide, which the gain of 1.65 cannot
overflow. ``psi = z mod 2**16``. The twelve iterations match the twelve phase bits that the
table uses. Two iterations take one cycle.

LMS step
~~~~~~~~

When ``TRACK_EN`` is set, each update also moves the inverse towards the state in which the
tone leaves nothing in Y. With ``vx`` and ``vy`` of the update and ``M = MU_SHIFT``:

* ``beta = asr(vx * conj(vy), M)`` for each part, then ``sat(., 16)``;
* ``a1 = a - asr(beta * conj(b), 14)`` and ``b1 = b + asr(beta * conj(a), 14)``, with
  ``(a, b)`` as they stand after edge ``u + 1``;
* ``n = |a1|**2 + |b1|**2``, with 28 fraction bits, and ``g = asr(3 * 2**28 - n, 14)``;
* ``a = sat(asr(a1 * g, 15), 16)`` and ``b = sat(asr(b1 * g, 15), 16)``, per part, at
  edge ``u + 5``.

``MU_SHIFT`` is taken as it stands before edge ``u + 2`` and ``TRACK_EN`` as it stands before
edge ``u + 5``. A ``RESTART`` applied at edges ``u + 2`` to ``u + 5`` drops the result, so a
restart is never overwritten by a step computed from the old inverse.

The step is a rotation by ``beta * 2**-14``, which multiplies ``|a|**2 + |b|**2`` by
``1 + |beta * 2**-14|**2``, followed by one Newton step of normalization, which scales ``(a, b)``
by about ``(3 - n) / 2``. While the rotation is small, that is while
``|vx| * |vy| * 2**-(M + 14)`` is well below 1, the inverse stays in SU(2) however far the
polarization turns. In SU(2) ``|vx| * |vy|`` is at most half of ``|cx|**2 + |cy|**2``, which a
pilot of 32 LSBs, the top of the tone's range, makes about ``2**28``, so the rotation can reach
``2**(13 - M)``. For a pilot within that range ``MU_SHIFT`` 15 and above are supported. Smaller
values are not. Behind a polarization rotation a pilot of 32 LSBs made a step move
``|a|**2 + |b|**2`` by up to 0.02 at 14 and 0.66 at 13, and below that a step can take it so far
from 1 that the Newton step no longer brings it back, which drives ``(a, b)`` out of SU(2) for
good, until a ``RESTART``.

No update is lost, because the next one reads ``(a, b)`` after edge ``u + 5``.

Shared products
~~~~~~~~~~~~~~~

Each multiplying step of an update needs its products in one cycle only, and an update starts
every fourth edge. Three of the steps therefore share one array of products, each in a cycle
of its own. The array forms eight sums of two radix-4 Booth products of 16 by 16 bits. All
three steps have the form of the inverse applied to two complex operands ``p`` and ``q``, so
only ``p``, ``q`` and the recoded ``(a, b)`` change between them:

====  ==============================  ==========  ==========  ===========================
pair  sum                             before u    before u+2  before u+3
====  ==============================  ==========  ==========  ===========================
0     ``a_re p_re - a_im p_im``       ``vx_re``   ``C11_re``
1     ``a_re p_im + a_im p_re``       ``vx_im``   ``C11_im``
2     ``a_re q_re + a_im q_im``       ``vy_re``   ``C22_re``  ``beta * conj(a)``, real
3     ``a_re q_im - a_im q_re``       ``vy_im``   ``C22_im``  ``beta * conj(a)``, imag.
4     ``b_re q_re - b_im q_im``       ``vx_re``   ``C12_re``
5     ``b_re q_im + b_im q_re``       ``vx_im``   ``C12_im``
6     ``-b_re p_re - b_im p_im``      ``vy_re``   ``C21_re``  ``-beta * conj(b)``, real
7     ``-b_re p_im + b_im p_re``      ``vy_im``   ``C21_im``  ``-beta * conj(b)``, imag.
====  ==============================  ==========  ==========  ===========================

Before edge ``u`` pairs ``k`` and ``k + 4`` add up to ``vx`` and ``vy``, which are registered as a
sum row and a carry row, as before. The schedule of the array, with each cycle named by the edge
that ends it:

==========  ===================================  ====================  ========================
cycle       step                                 ``p``, ``q``          ``(a, b)`` as after edge
==========  ===================================  ====================  ========================
``u``       inverse applied to the averages      ``cx``, ``cy``        ``u - 1``
``u + 1``   none, the averages stay selected     ``cx``, ``cy``        ``u - 1``
``u + 2``   fold of the update ``u - 8``         ``e``, ``e``          ``u + 1``
``u + 3``   rotation of the LMS step             ``beta``, ``beta``    ``u + 1``
==========  ===================================  ====================  ========================

The fold belongs to the update that started eight edges earlier, whose ``e`` is registered at
its edge ``u + 8``. Its edge ``u + 10`` is this update's ``u + 2``, and its coefficients read
``(a, b)`` as they stand after edge ``u + 9``, which is this update's ``u + 1``. So the fold and
the rotation read the same ``(a, b)``.

The operands are registers, and the choice between them is made at their inputs, so every path
through the array starts at a register:

* ``p`` and ``q`` take ``e`` at edge ``u + 1`` and ``beta`` at edge ``u + 2``, and the averages'
  next values ``cx`` and ``cy`` at every other edge. The stage bits of the update select.
  ``beta`` is formed in the cycle before ``u + 2`` as before and goes into ``p`` and ``q``.
* The recoded ``(a, b)`` are taken at edge ``u + 1``, with the value that ``(a, b)`` takes at
  that edge (an LMS result, a ``RESTART`` or the compute reset), and again at edge ``u + 3`` with
  ``(a, b)`` after that edge, for the next update's first products. The digits of an LMS result
  are recoded from its product beside the product's range check.
* The rotation's pairs 2, 3, 6 and 7 add ``(a, b) * 2**14``, with ``2**14 - 1`` for ``a``, in
  place of their constant row. These rows are taken at edge ``u + 2`` from ``(a, b)`` as they
  stand after ``u + 1``.

The fold's pairs are registered at ``u + 2`` (the fold's own ``u + 10``) as a carry row and a sum
row of 27 bits, and added in the next cycle, ahead of the rounding into the launch register. The
rotation's pairs are added in their own cycle, because the norm needs ``a1`` and ``b1`` whole.

The gradient ``vx * conj(vy)`` of the LMS step is split at bit 8 of ``vy``. The products with the
low eight bits, which the sum of ``vy`` gives first, are formed in the cycle before ``u + 1`` and
registered with the high eleven bits of ``vy``. The rest is formed in the cycle before ``u + 2``,
where release 1.2 added 14 partial products of 19 by 4 bits that it had registered.

Against release 1.2 the estimator's registered ``cx`` and ``cy`` (64 flops), the LMS step's own
recoded copy of ``(a, b)`` (96), its 16-bit copy (64), ``beta`` (32), the carrier's recoded
cosine and sine (30) and the partial products of the gradient (322) go. The operands ``p`` and
``q`` (64), the rotation rows (76, of which the low 14 bits are constant), the fold's second row
(216) and the gradient's low products and high bits (80) are added, 172 flops fewer in all.
Every edge in this section keeps its place: ``vx`` at ``u + 1``, ``beta`` at ``u + 2``, ``a1`` at
``u + 3``, ``(a, b)`` at ``u + 5``, ``psi`` at ``u + 7``, ``e`` at ``u + 8``, the tone product at
``u + 9``, the coefficients at ``u + 10``, the launch register at ``u + 11`` and the tiles at
``u + 12``. ``MU_SHIFT`` is still read before edge ``u + 2`` and ``TRACK_EN`` before edge
``u + 5``.

Commands and resets in the middle of the schedule act as in release 1.2:

* ``RESTART`` at ``u + 1`` sets ``(a, b) = (1, 0)`` at that edge, and the digits taken there are
  those of ``(1, 0)``. The fold and the rotation use ``(1, 0)``, as the coefficients and the LMS
  step read ``(a, b)`` after ``u + 1``, and the step's result is written at ``u + 5``.
* ``RESTART`` at ``u + 2`` sets ``(a, b) = (1, 0)``, but the digits are not taken again until
  ``u + 3``, and the rotation rows are taken at ``u + 2`` from ``(a, b)`` before the edge, so the
  rotation uses ``(a, b)`` after ``u + 1``. The step's result is dropped.
* ``RESTART`` at ``u + 3`` comes after the rotation. The digits taken at that edge are those of
  ``(1, 0)``, and the step's result is dropped.
* ``RESTART`` at ``u + 4``, the next update's ``u``, comes after that update's products, which
  used ``(a, b)`` before the edge. The result of the update ``u`` is dropped.
* ``RESTART`` at ``u + 5`` wins over the result, and the digits taken at that edge, the next
  update's ``u + 1``, are those of ``(1, 0)``.
* ``TRACK_EN`` clear before edge ``u + 5`` leaves ``(a, b)`` as they are. The array still forms
  the rotation, whose result is not written.
* The compute reset clears the stage bits, ``(a, b)`` and the digits. The operands and the
  rotation rows are data registers and are not reset. Every register that takes a result of the
  array is enabled by the stage bits of its update, which the reset clears and only an update
  sets again. After the reset the array makes folds and rotations for updates that never
  started, and nothing takes them: the first update is ``u = 3``, whose ``(a, b)`` is written
  at edge 8 at the earliest and whose coefficients are taken at edge 13.

The carrier path keeps its 19 cycles and the data path its 13, since no edge moves.

Carrier latency
~~~~~~~~~~~~~~~

==============================================  ======
stage                                           cycles
==============================================  ======
input register, correlation against the table   2
averaging                                       1
wait for the next update, at worst              3
inverse applied to the averages                 2
CORDIC, twelve iterations at two a cycle        6
sine and cosine of the phase                    2
fold into the coefficients, launch register     2
pass-through to the tile coefficient register   1
total                                           19
==============================================  ======

We count the cycles from the edge that captures a word to the edge at which the farthest
tile's coefficient register first holds a result of it, both included. The word captured at
edge ``W`` with ``W mod 4 = 1`` waits longest, and reaches the tiles at edge ``W + 18``. The
limit is 20.

Y phase offset
~~~~~~~~~~~~~~

The pilot is on X only, so it shows the first column of the channel's Jones matrix. The
inverse is kept in SU(2), which fixes its second row from the first. Take a channel
``H = exp(j phi) * U`` with ``U = [[u1, -conj(u2)], [u2, conj(u1)]]`` in SU(2). The tracker
converges to ``(a, b) = exp(j alpha) * (conj(u1), conj(u2))`` for some ``alpha``, and then
``C * H = diag(1, exp(-2j alpha))`` with ``alpha = arg(a * u1)``. The carrier phase is
removed from both polarizations, but Y keeps the phase offset ``-2 alpha``. It follows the
polarization state and the tracker's own history, and no X-only tone can show it. The
downstream receiver resolves it together with its usual phase ambiguity.

Delay loop
----------

The delay loop finds the offset at which the coefficients meet the samples they were
measured on. It runs only during acquisition, whose words leave invalid, and then holds the
offset. The FEC decoder therefore never sees a slip of the stream.

The tone averages make the estimate lag the samples by about ``2**K`` words, their group delay
of ``2**K - 1`` with ``K = AVG_SHIFT``, which together with the lag of the carrier path must stay
within the 2,000 samples of ``D`` for the loop to align. A coefficient set reaches the tiles 15 to
18 edges, 16.5 on average, after the capture of the newest word in its averages (Carrier
latency), and a word reaches the tile input register ``7 + q`` edges after its capture (Offset
and lanes), so the carrier path lags by 9.5 words and the loop aligns near
``D = 16 * (2**K + 8.5)`` samples: 1,160 at ``K = 6`` and 2,184 at ``K = 7``. ``AVG_SHIFT`` 7
and above therefore suit the override only.

Residual
~~~~~~~~

A second correlator takes lane 0 of every launched word, with the phase ``R`` that tile 0
gives it, which is the word's own phase (Launch and broadcast). With ``C11`` and ``C12`` of
the launch register,

``m = (C11 * x + C12 * y) * (c - j s)`` with ``(c, s) = trig(R)``,

which carries ``CF + 9`` fraction bits. Three edges after the launch, a word whose aligned flag
is set, during acquisition too, updates

``Mr = Mr + asr(asr(m, CF - 7) - Mr, KL)``

per part, with 32-bit registers and ``KL = LOOP_AVG_SHIFT``. ``Im(Mr)`` is the residual, with
16 fraction bits. The carrier phase register ``psi`` takes the CORDIC result at edge ``u + 7``.
At edge ``u + 8`` the rate average takes its change,

``dpsi`` = ``psi - psi_previous`` as a 16-bit signed value, and
``Rt = Rt + asr(2**12 * dpsi - Rt, KL)`` in 28 bits,

and ``psi_previous`` takes ``psi``. Both averages run at all times, and the compute reset clears
them with ``psi`` and ``psi_previous``. ``KL`` is taken as it stands before each update edge.

Every average of the loop and of the tone estimator keeps at least 12 fraction bits below the
unit of what it averages (the sample for ``Mr``, the product for ``Ax`` and ``Ay``, the change
of ``psi`` for ``Rt``). The floor of ``asr`` then leaves it less than one unit below its input
at any shift up to 12, so it settles within one unit of the mean of its input.

Steps and lock
~~~~~~~~~~~~~~

A step timer is set to 0 when acquisition starts and counts up at every edge. A decision falls
at each edge during acquisition at which the low ``LOOP_INTERVAL + 4`` bits of the timer are all
ones, so the first comes ``2**(LOOP_INTERVAL + 4)`` edges after the start. At a decision, the
direction is
``sign(Im(Mr)) * sign(Rt)``, with ``sign(0) = 0``. A direction of +1 raises ``D`` by 2, and
-1 lowers it by 2, within 0 to 2,000; a step past a bound stops at it (1,999 + 2 gives 2,000,
and 1 - 2 gives 0). Data that leaves ahead of its estimate shows a residual with the sign of
the phase rate, so the offset grows.

A decision whose direction is the opposite of the last nonzero one is a reversal. At the
fourth reversal, or at the 256th decision, acquisition ends and ``D`` holds after the step of
that decision. ``LOCKED`` shows the first, and ``TIMEOUT`` the second; when both fall on one
decision only ``LOCKED`` is set. Decisions of direction 0 count towards the 256. The last
nonzero direction clears when acquisition starts.

Acquisition starts from ``D = OFFSET`` when the compute domain applies a register transfer
that carries the ``ACQUIRE`` command, and when it applies the first transfer after either
reset. With ``LOOP_EN`` clear there is no acquisition, and ``D`` follows ``OFFSET`` at every
applied transfer, as an override, which also clears ``LOCKED`` and ``TIMEOUT``. A transfer with
``LOOP_EN`` set that is neither an ``ACQUIRE`` nor the first after a reset leaves the loop as it
is. A transfer that starts acquisition or clears ``LOOP_EN`` takes precedence over a decision
at the same edge, and any other transfer leaves the decision to act. ``OFFSET`` values above
2,000 apply as 2,000.

``out_valid`` is the valid flag of the word, low for words read during acquisition and for words
read from the compute reset until the first transfer is applied.

Drift alarm
~~~~~~~~~~~

Once acquisition ends the loop holds ``D``, so a later loss of alignment shows only in the
residual. The drift alarm reports it to the firmware as ``STATUS[20]`` (``DRIFT``). We compare
the magnitude of ``Im(Mr)[31:16]``, the residual that ``PHASE`` shows, with ``DRIFT_LIMIT``, the
16-bit limit that the register transfer applies together with the other settings. ``DRIFT``
sets at an edge at which, as they stand before that edge,

* ``LOCKED`` is set,
* ``DRIFT_LIMIT`` is not 0, and
* the magnitude is greater than ``DRIFT_LIMIT``.

A magnitude equal to the limit does not set the alarm, and a limit of 0 turns it off. Once set,
``DRIFT`` holds until acquisition starts, until an applied transfer clears ``LOOP_EN``, or until
the compute reset. A bank with ``LOOP_EN`` set that starts no acquisition leaves it as it is,
and so does a new limit, 0 included. The flag reaches ``STATUS`` through the status snapshot.

The edge cases are these:

* When a transfer that starts acquisition or clears ``LOOP_EN`` is applied at the edge at which
  the alarm would set, the clear wins and ``DRIFT`` stays 0.
* A limit written while the loop is locked takes effect at the edge that applies its bank, as
  every setting does. Up to that edge the old limit is judged, so a residual that exceeds only
  the new limit and falls back by that edge leaves ``DRIFT`` clear.
* The magnitude is taken in 17 bits, so the most negative residual, -32768, reads 32768. It
  exceeds every limit up to 32767, and a limit of 32768 or more never sets the alarm. ``Mr``
  moves towards values within plus or minus ``2**27``, so ``Im(Mr)[31:16]`` stays within
  plus or minus 2,048 in operation and this case is never reached from the ports.

Control
-------

The AHB-Lite slave runs on ``hclk``. Writes land in shadow registers. A transfer bank carries
the shadows into the compute domain:

* The fabric side copies the shadows into the bank and toggles ``req`` when ``req`` equals
  the synchronized ``ack`` and the shadows or a command have changed since the last copy, or
  a forced transfer is due.
* The compute side compares the synchronized ``req`` with its ``ack``. On a difference it
  applies the bank and sets ``ack`` to that ``req``.
* The bank is held from its copy until the fabric side sees the acknowledge, so the compute
  side never samples it while it changes.

Each toggle passes a two-flop synchronizer. Status crosses back the same way: the compute
side loads a snapshot when its ``sreq`` equals the synchronized ``sack`` and toggles
``sreq``; the fabric side copies the snapshot when they differ and sets ``sack``.

Resets
~~~~~~

All resets are synchronous. ``rst_n`` enters the compute domain through a two-flop
synchronizer and reaches each tile through one more register, so ``out_valid`` falls four edges
after ``rst_n``. ``hresetn`` is deasserted by
the AHB-Lite system in step with ``hclk``, so the fabric domain uses it directly and accepts
a transfer in the first cycle after it ends. Each reset port also passes a two-flop
synchronizer of its own into the other domain. The flops of these reset synchronizers are never
reset. Until the first transfer is applied, the compute domain works with the registers' reset
values. In ``test_mode`` every internal reset is held inactive, so shifting
never resets a domain. Only control state is reset, not data registers.

===========  ========================================  =======================================
reset        minimum length                            what it clears
===========  ========================================  =======================================
``rst_n``    24 cycles of ``clk`` and 8 of ``hclk``    compute control, flags, loops, ``ack``,
                                                       ``sreq``, tiles' valid pipeline, and
                                                       the synchronizers of ``req`` and
                                                       ``sack``
``hresetn``  8 cycles of ``hclk`` and 24 of ``clk``    shadows to their reset values, pending
                                                       commands, ``req``, ``sack``, status
                                                       copy, and the synchronizers of ``ack``
                                                       and ``sreq``
===========  ========================================  =======================================

The lengths let each side see the other's reset through its synchronizer and clear its
toggles before the reset ends.

A compute reset alone clears ``ack`` and ``sreq``. While the fabric side sees it, it holds
``req`` at 0 and the bank as it is, and ignores the acknowledge, so a compute reset never
looks like an acknowledge. When the reset has passed, the fabric side sends a forced transfer
of all shadows, which restarts acquisition with the programmed values. Writes during the
reset are kept in the shadows.

A fabric reset alone returns the shadows to their reset values and clears ``req`` and
``sack``. The bank is not reset, so a transfer in flight completes with a whole bank. While
the compute side sees the fabric reset it holds ``ack`` and ``sreq`` at 0 and applies
nothing. After it, the forced transfer applies the reset values and restarts acquisition.

No port accepts a transfer while the logic behind it is in reset. During a compute reset
``in_valid`` is ignored and ``out_valid`` is low. During a fabric reset the slave accepts no
transfer, and ``hreadyout`` is high.

``test_mode`` masks the compute reset at both levels, at the top behind the synchronizer and
before the register that drives the tiles, and in each tile behind that register. If ``test_mode``
rises during a compute reset, the reset therefore ends at every level at the next edge, and
each level keeps what the edges before had cleared. We count as edge 1 the first edge that
samples ``rst_n`` low. With every input word valid, the outputs show the following:

=========================  ===========  ==========  ===========================================
``test_mode`` rises        top reset    tile reset  ``out_valid`` after edge 3
=========================  ===========  ==========  ===========================================
before edge 3              none         none        as without the reset
between edges 3 and 4      edge 3       none        high at edges 4 to 8 with the five words
                                                    that the tiles hold, low at edges 9 to 15
after edge 4               from edge 3  edge 4      low at edges 4 to 15
=========================  ===========  ==========  ===========================================

After edge 15 the outputs are not specified, because a reset cut short at the top leaves the
compute domain partly cleared. A compute reset of at least the minimum length with
``test_mode`` low must follow before operation. If ``test_mode`` falls while ``rst_n`` is low,
the reset acts at the top at the next edge and at the tiles one edge later, as at the start
of a reset.

Sizes and floorplan
-------------------

The first estimate was 26,000 cells for each tile and 19,000 for the top's own logic. At RTL
freeze the plan was corrected to the sizes measured at the first synthesis with ``COEF_WIDTH``
at 11. The top's own logic is far larger than first estimated because the Jones tracker
computes its products in parallel pipeline stages. The inverse, the LMS step and the
normalization take about 30,600 cells of 16-bit multipliers. No accepted width brings a tile
near its first estimate.

The size check counts the cells of a level's own logic, buffers and ties aside, and allows 1.5
times the setting in the level's limits. Each setting puts that ceiling at about twice the
corrected plan.

===============  ==============  ======  =======  =======
level            first estimate  plan    setting  ceiling
===============  ==============  ======  =======  =======
tile             26,000          14,000  18,700   28,050
top's own logic  19,000          70,000  93,300   139,950
===============  ==============  ======  =======  =======

The layouts of this pass measure:

========================  =============  ============================================  ========
level                     cells          note                                          run
========================  =============  ============================================  ========
tile, synthesized         13,716         1,583 registers, every register kept          005
tile, routed              15,305         with scan flops, tree, port and hold buffers  005
top's own logic           70,330         6,439 registers and the eight SRAMs           008
top's own logic           69,463         as the size check counts them                 009
top's own logic, 2.0      58,751         synthesized with the shared products          023
whole macro, synthesized  about 180,000  eight tiles and the top                       005, 008
========================  =============  ============================================  ========

The outline is fixed at RTL freeze and does not grow. The floorplan scripts take the die below
as a fixed figure, with the core inside a margin of five rows (1.35 um), and the limits of each
level hold its die area as a goal.

=====  ================  ==================================  ==============  =============
level  die (um)          core (um)                           die area (um2)  goal (um2)
=====  ================  ==================================  ==============  =============
tile   45.846 x 81.810   1.350 to 44.496 x 1.350 to 80.460   3,750.7         at most 3,755
top    571.968 x 96.660  1.350 to 570.618 x 1.350 to 95.310  55,286.4        at most 55,300
=====  ================  ==================================  ==============  =============

The tile's height puts the top's strip at 5.9:1. Inputs are on the tile's inner edge, the
pass-through outputs on the outer edge at the height of the inputs they continue, results on
the north edge and clock and control at the middle of the south edge.

From west to east the top holds a west region of 10 um, T0 to T3 in R0, the centre block with
the SRAMs in four mirrored pairs around 9 um pin channels, and T4 to T7 in MY. The channels
between tiles are 1.5 um. A south margin of 10 um carries the clock trunk, resets and test
routes, and a north strip of 2.2 um holds the output port buffers.

Utilization is a measured result of the fixed outline, and its bars are the guard against
growth: the size ceilings lie above what the outline can hold. For the tile we count its synthesized
cells with their scan flops over its core. For the top we count every standard cell of the
macro, the tiles' included, and the SRAMs over the top's core. At RTL freeze the synthesized
netlists filled 58% of the tile's core and 52% of the top's, and the floorplan checks hold
each level's floorplan within 3 points of these figures. A point of the top's blended figure is
535 um2, so the top's check also holds two figures of its floorplan within 3 points of their
values at RTL freeze: the top's own cells over the area that the tiles and SRAMs leave (45.7%),
and the count with each tile as a solid macro (78.6%).

===================================================  ===========  ===
count                                                utilization  run
===================================================  ===========  ===
tile, synthesized cells with scan flops              58.0%        005
tile, routed                                         63.0%        005
top, synthesized cells of both levels and the SRAMs  52.0%        008
top, floorplan                                       52.7%        008
top, final layout                                    56.4%        008
top, floorplan, each tile as a solid macro           78.6%        008
top, floorplan, own cells over the area left free    45.7%        008
tile, placed with its spare cells, release 2.1       60.7%        025
top, floorplan, release 2.1                          50.4%        025
===================================================  ===========  ===

The line with solid tiles counts them as sign-off does.

Clocking
--------

The macro has two clocks, asynchronous to each other, and both enter on the west edge.

========  =======  ===========================================  ===========  ==========
clock     period   domain                                       setup        hold
                                                                uncertainty  uncertainty
========  =======  ===========================================  ===========  ==========
``clk``   941 ps   feeder, buffer, SRAMs, loops, tiles          28 ps        8 ps
``hclk``  2.5 ns   AHB-Lite slave, shadows, status copy         75 ps        8 ps
========  =======  ===========================================  ===========  ==========

Each tile has its own tree from its clock pin at the middle of its south edge, and its view
states the insertion delay to its registers. At the top the tree builder builds the ``clk`` tree
from the port with a skew bound of 25 ps and RVT buffers of BUFx4 to BUFx12, on M5 wires. It
reads each tile's insertion delay from the view and starts the tile's branch that much earlier,
so the tiles' registers and the centre's land together. The SRAM clock pins are taken off the
net before the tree is built and each SRAM is then clocked through a BUFx6f of its own, fed from
the nearest leaf of the tree that no clock gate controls. On one macro tree with the tiles they
were clocked far ahead of the registers that feed them (run 007). The 18 clock gates of the
centre get their branches from the same tree. ``hclk`` has a small tree of its own in the west
region.

The plan first placed an unloaded trunk from the west pin along the south margin to a root at
the centre, with equal branches from there to the tile pins. ``flow/pdm_top/clock_trunk.tcl``
builds that structure, and ``TOP_CLOCK_STRUCTURE = trunk`` selects it. On run 008's placement it
lost to the tree builder's tree at global route, with 95 ps more insertion delay, 12% more clock
power and 27.2 ps of skew at the tile clock pins against our bar of 25 ps (run 011). The tile pins
sit at the middle of the tiles, so every branch runs back over the trunk, and the gated branches
came out late, so every other group had to be padded up to them. The tree builder's tree is kept.

``make clock-report-top`` measures the final tree at SS and FF, midway between the early and the
late clock. Its bars are 25 ps of skew at the tile clock pins, 5% of the period between any port
register and their mean arrival, and 60 ps of slew at any register's clock pin.

Routing left the four west tiles' clock pins about 20 ps after the east tiles' at SS, which the
tree builder's skew bound on estimated wires does not foresee: 25.6 ps of spread in run 012.
Each tile pin is driven by a clock buffer of its own. In the top's ECO, a pin more than 12 ps
after the earliest gets that buffer in the SLVT flavour of the same size, which shares the RVT
cell's layout, so no wire changes (``TOP_TILE_CLOCK_SPREAD``). Delay buffers ahead of the early
pins were tried first and overshot on the final wires (run 014). On the final layout of run 015
with sign-off's parasitics the clock report read:

==========================================  ==========  ==========
figure                                      SS          FF
==========================================  ==========  ==========
``clk`` registers, mean                     567.1 ps    321.2 ps
tile clock pins, mean                       380.8 ps    222.1 ps
skew at the tile clock pins                 13.9 ps     11.9 ps
skew at the port registers                  14.4 ps     13.5 ps
worst slew at a register's clock pin        38.3 ps     23.6 ps
clock power                                 3.84 mW     6.41 mW
==========================================  ==========  ==========

On run 012's layout, without the SLVT buffers, the same report read 25.6 ps at SS and 16.1 ps at
FF.

Power grid
----------

The static drop is limited to 3% of the 0.7 V supply on each rail, shared as 2% for the top and
1% inside the tile, with 2 mW for each SRAM. Both levels put their rails on M1 and M2 and their
straps on M5 and M6 over the rows. The tile's M6 straps are its supply pins. At the top, M7
straps of 0.544 um at a pitch of 10.8 um cross the whole die and reach the tiles' M6 straps and
the top's own M6 straps. M5 straps over each SRAM join its M4 supply stripes to M6. M8 and M9
carry no signals and form the mesh.

The chip's grid feeds the macro through its M9 straps, which are the supply pins ``VDD`` and
``VSS``. We model the chip's connection as groups of feed points on these straps. Each group
is three points 7 um apart along one strap, over y = 17.2 to 31.2 um in the south row and
y = 65.5 to 79.5 um in the north row. Along x the groups of each rail stand 21.6 um apart and
alternate between the rows, the ``VDD`` groups at x = 8.55 + 21.6k um and the ``VSS`` groups at
x = 5.35 + 21.6k um, so each rail has 27 groups and 81 points. Sign-off and the integration
notes use the same points. The least feed that the macro supports keeps every group over the
centre block and its edges, from x = 178 to 376 um, and every second group of each row outside
it, the westmost included, in both rows:

=======  ==============================================  ==============================================
rail     south row, x in um                              north row, x in um
=======  ==============================================  ==============================================
``VDD``  8.55, 94.95, 181.35 to 354.15 every 43.2,       30.15, 116.55, 202.95 to 375.75 every 43.2,
         440.55, 526.95                                  462.15, 548.55
``VSS``  26.95, 113.35, 199.75 to 372.55 every 43.2,     5.35, 91.75, 178.15 to 350.95 every 43.2,
         458.95, 545.35                                  437.35, 523.75
=======  ==============================================  ==============================================

Each rail has nine groups in each row. The centre block and its SRAMs draw the most current per
area, and with every second group there too the drop reached 2.02% on ``VSS`` (run 029) and
1.96% with the other phase of the south row (run 030's layout), at the edge of the top's 2%. The
chip's grid must feed at least these groups. A further feed point can only lower the static drop,
because in a resistive grid with fixed sink currents the drop falls everywhere when one more node
is held at the supply. ``make signoff`` runs sign-off's drop check with this feed
(``signoff/pdm_top_sparse_feed.toml``) and fails over the top's 2%.

The current that each region draws at the sign-off workload (run 009, at 128.0 mW in all)
is as follows.

======================================  =======  ===========  ==========
region                                  power    current      area
======================================  =======  ===========  ==========
eight tiles                             75.1 mW  107.2 mA     29,970 um2
centre block over the south margin      24.5 mW  35.0 mA      15,000 um2
eight SRAMs                             16.3 mW  23.2 mA      2,250 um2
south margin                            10.1 mW  14.4 mA      5,690 um2
west region and north strip             2.0 mW   2.8 mA
======================================  =======  ===========  ==========

With 183 mA on each rail and 27 bumps, a bump carries about 6.8 mA, and the centre block and its
SRAMs draw about 2.7 W/mm2, the most of any region. The first mesh had straps of 1.6 um at
a pitch of 21.6 um, 7.4% of each layer for each rail, and the drop reached 2.69% on VDD and
2.77% on VSS in the south margin under the SRAMs (run 009). With M8, M9 and their vias made ideal,
the same layout dropped 0.91%, so the mesh above M7 held two thirds of the drop. The mesh now
has straps of 2 um, the widest the rules allow, at the wide-metal spacing of 1 um and a pitch of
7.2 um. That is 28% of each layer for each rail, 3.75 times the conductance, and the pitch
divides the bumps' pitch so that every feed point lies on a strap of its own net. Each crossing
of M8 and M9 has its own via array, and so does each crossing of M7 and M8, so the current
enters the south margin under the SRAMs through M7 every 10.8 um. M7 and the layers below it
carry signals and keep their straps. Run 010 gives the drop of the layout with this mesh.

Spare cells
-----------

Both levels carry clusters of idle cells, so that a fix found after tape-out can be made by a
change of metal and via masks alone. A fix in the tile is made once in its master and reaches all
eight instances.

Classes of change
~~~~~~~~~~~~~~~~~

The clusters are sized for the changes that control and loop logic usually needs late:

* a changed decode or comparison, one product term added or taken out, or an equality bit;
* a register bit or two, each with an enable and the synchronous reset of its domain;
* a 2:1 multiplexer on a data or control bit;
* an inverted or gated signal.

Arithmetic in the datapath is out of reach of any spare budget, and a fault there needs a
base-layer change.

Cluster
~~~~~~~

The largest class sets the mix. A register bit with enable and reset is built as a scan flop, an
AOI22 that holds or loads, a NOR2 that clears on reset and an inverter from ``QN`` back to the
hold input, and two bits share the inverter of the enable. A multiplexer is the AOI22 with one
inverter for the complement of the select and one at the output. A decode term takes a NAND2, a
NOR2, an AOI21 or an OAI21. The XOR2 gives an inversion under control or an equality bit, and the
BUFx4 drives a net that leaves the cluster.

=================  =====  ====  ==============================================
cell               count  Vt    use
=================  =====  ====  ==============================================
``SDFHx1``         2      RVT   register bits
``AOI22x1``        2      LVT   hold or load, or a multiplexer
``NOR2x1``         2      LVT   synchronous reset, or a decode term
``NAND2x1``        2      LVT   decode terms
``INVx2``          6      LVT   ``QN`` to ``Q``, enable, select, inversion
``AOI21x1``        1      LVT   decode or comparison term
``OAI21x1``        1      LVT   decode or comparison term
``XOR2x1``         1      LVT   controlled inversion, equality bit
``BUFx4``          1      LVT   drive of a long net
``TIELOx1``        1      RVT   ties every input of the cluster
=================  =====  ====  ==============================================

A cluster holds 18 spare cells and its tie cell, 8.42 um of row and 2.27 um2, laid out over two
rows. It serves one change of the largest class together with one decode term, two multiplexers
with a decode term, or three or four smaller changes.

The flops are RVT like every flop of the design, so their clock-to-output and hold match their
neighbours. The gates are LVT, the faster of the two flavours that synthesis maps. A metal-only
fix cannot change a cell's Vt, and its wire from the cluster is longer than a placed cell's, so
the faster flavour keeps more paths within reach. SLVT would count against the cap of 25% and
leaks about ten times as much as LVT.

Reach
~~~~~

A fix routes a net out to its cluster and back, so its cost is set by the distance from the
logic to the nearest cluster. We bound it by the reach, the Manhattan distance from any flop of
the level to the middle of its nearest cluster: 30 um in the tile and 40 um at the top. The
added delay of a fix at the reach, computed at SS from the kit's Liberty tables and the
platform's wire RC for a net cut between two NAND2 gates 2 um apart, with 5% OCV, is:

=====  ===========  ======  ======  ======
reach  multiplexer  XOR2    NAND2   INV
=====  ===========  ======  ======  ======
30 um  116 ps       125 ps  131 ps  96 ps
40 um  145 ps       156 ps  169 ps  128 ps
60 um  207 ps       230 ps  251 ps  195 ps
=====  ===========  ======  ======  ======

A new register bit adds 112 ps ahead of its ``D`` at 30 um, and its output is 40 ps later than
that of a flop placed beside its load. A fix therefore needs about 130 ps of setup slack at SS in the tile and 170 ps at the top, and
fits where the path has that. Flops inside the top's keep-outs (Placement) are served from the
clusters around them, within 70 um and so about 250 ps. Paths of the datapath that close with less
are out of reach, as their arithmetic is anyway.

Connection
~~~~~~~~~~

Every input of a cluster, the flops' ``CLK``, ``D``, ``SI`` and ``SE`` included, is on the
cluster's own ``TIELOx1``, and every output is open. The spare flops therefore draw no clock
power and load no branch of the tree.

A fix that uses a spare flop joins its ``CLK`` to the nearest leaf net of the same domain that no
clock gate drives, or to a gated leaf whose enable covers every cycle in which the new register
must load. With about 5 um of wire that adds 1.2 fF to the leaf, about 2 ps at SS. It stitches the
flop into the nearest chain of the same domain, from a neighbour's ``QN`` to the spare's ``SI``
and from its ``QN`` to the next flop's ``SI``, with ``SE`` on the chain's enable. The chain gains
one inversion, and it must not then end on a synchronizer's first stage. At FF the neighbour's
clock-to-``QN`` of at least 38.9 ps against the ``SI`` hold of 7.9 ps and the hold uncertainty
of 8 ps leaves 23 ps for the skew between the two flops, so the neighbour must sit on the same
or an adjacent leaf. The chains hold at most 873 flops, so even every spare flop of the top on
one chain keeps it under 1,000. The scan flops have no reset pin, and the spare register takes
the synchronous reset of its domain through the cluster's NOR2, as every register of the design
does.

The macro's outputs leave from the tiles' output registers, so an output that must be held or
gated under a new condition is made in the tile's clusters on its output rounding, within the
tile's reach. The north strip holds the port buffers and few flops, so its clusters serve those
flops and combinational fixes at the ports where the output budget allows the wire, and their
flops are not clocked from the ports' side.

The gates, the tie cells and the tie nets are marked ``dont_touch``, so that repair, resizing and
Vt recovery leave them as placed. The flops are not marked, because the tree builder stops on a
``dont_touch`` flop. No step of the flow changes them, since no timing path reaches them, and the
spare count on the final DEF checks their type.

Every spare is named ``spare_<cluster>_<cell><index>``, its tie cell ``spare_<cluster>_tielo`` and
its tie net ``spare_<cluster>_tie``, so that a later ECO can find them by name and a frozen
check can list them apart from the design.

Placement
~~~~~~~~~

Spares are created after global placement, once the scan chains are stitched, and before the
clock tree. Each named cluster is put at the median of the flops of the unit that it serves, or
of the ports that it names, within its region, and the detailed placer then legalizes it among
the placed cells. A unit that takes several clusters is cut into equal slices along its longer
side, one cluster on each. Clusters are then added where a flop still lies beyond the reach, at
the farthest one first, until every flop is within it.

In the tile, each lane has two clusters on its rotator, which holds half of the lane's flops,
and one each on its tone subtraction and its output rounding.

At the top, the clusters follow the control and loop logic. The SRAM block, with its pin
channels, the launch rows beside it, the feeder rows and the south margin under it, where the
input bus climbs, and 5 um above it, and the mouths of the channels between tiles, hold the most
crowded wiring of the top, so no cluster goes there. A trial layout with clusters in two pin
channels left spacing faults there after detailed routing (run 025).

=========  ========  =====================================================================
region     clusters  units
=========  ========  =====================================================================
west       3         AHB-Lite slave, reset synchronizers, register and status transfer
south      6         register and status transfer (2), delay loop (2), feeder (2)
centre     12        Jones tracker (3), carrier (2), CORDIC, tone estimator, loop control,
                     launch (2), delay buffer (2)
north      3         over T2's output ports, and over the middle and east thirds of the
                     output ports
=========  ========  =====================================================================

The regions are those of the floorplan (Sizes and floorplan), taken from the placed tiles. A
flop that global placement leaves over a tile or an SRAM counts at the nearest point of a region,
where legalization puts it. A cluster over the output ports of each tile crowded the port buffers
in the 2.2 um strip, and the placed top of that trial needed more SLVT than the cap of 23% at
placement (run 025), so the strip keeps three. Placement leaves a few flops of the status
snapshot in the strip over T2, so the strip's west cluster sits over T2's output ports, and a
fourth cluster there to reach them took SLVT to 23.7% at placement (run 029). On the final layout
of run 030 the reach adds two clusters, one at the west side of the centre block and one in the
south margin at x = 173 um, which makes 26 at the top. The flow measures the reach at global
placement, and legalization and repair move flops by up to 1 um after it, so the final layout is
held to 41 um at the top.

=========  ========  =====  ==========================================================
level      clusters  cells  change covered
=========  ========  =====  ==========================================================
tile       8         152    eight two-bit registers with a decode term each, in every
                            tile
top        26        494    26 two-bit registers with a decode term each
=========  ========  =====  ==========================================================

Cost
~~~~

A tile's clusters take 18.2 um2, 0.53 points of its core of 3,413 um2, and the tile keeps its
outline and pins. The whole macro holds 90 clusters, 204 um2, which adds 0.38 points to the top's
blended utilization and 0.29 points (59.2 um2) to its own cells over the area that the tiles and
SRAMs leave, 20,593 um2. The floorplan checks keep their bars of 3 points. The tile's reference
counts its synthesized cells and stays at 58%, since no spare is synthesized. The top's figures are
taken at the floorplan, before its own spares exist, so only the tiles' spares enter them, and only
the blended figure moves, from 50.1% to 50.4%, which its reference now is (Sizes and floorplan).

No timing path reaches a spare, so setup and hold change only by the legalization around the
clusters and by what the tree and repair do after it. We judge it at placement, and the final
figures are in the README.

With every input constant and the flops unclocked, the spares only leak. With their inputs low a
cluster leaks 17.1 nW at TT (2.4 nW if it were all RVT), so the 90 clusters add 1.5 uW to the
power and nothing measurable to the static drop.

A cluster adds 3 RVT and 16 LVT cells. In the tile that moves RVT from 61.3% to about 60.8% of
its cells, and at the top the 26 clusters move RVT from 44.2% by about 0.2 points and SLVT by
about 0.1, far inside the bars of 35% and 25%.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and ``scan_en`` are 1,
and both clock ports carry the 200 MHz shift clock. Every flop of the design is a scan flop, and
the spare flops (Spare cells) are on no chain. Chains stay
within one clock domain, hold at most 1,000 flops each and never end on a synchronizer's
first stage. The clock gate ``pdm_clock_gate`` passes the clock whenever ``scan_en`` is 1.
Scan outputs are gated by ``test_mode``. The RTL declares the scan ports, with outputs tied
low until the chains are stitched.

The macro has 48 chains. Chains 0 to 39 are the tiles' own, five in each tile, and run from the
top's ``scan_in`` ports through the tile and back out through ``scan_out``. Chains 40 to 47 hold the
top's own flops and are stitched by location after global placement. In release 2.0 they are 6,322:
chains 40 to 46 take the 6,105 flops of ``clk`` (867 to 873 each) and chain 47 the 217 flops of
``hclk`` (run 022). The functional
constraints hold each scan port to half of its own chain's clock period.

RTL freeze
----------

The RTL is frozen from commit e0f4c22. The first full pass of both levels to GDS and sign-off called
for no change to it. A later change needs a reason from a report, a review or a failing test.
The only change since the freeze moves the Booth recoding and product functions of the carrier
unit, the delay loop and the Jones tracker into one shared definition, and the equivalence
check shows the design after it equal to the design before.

Release 1.2
-----------

Release 1.2 adds the drift alarm (Drift alarm, under Delay loop), because the firmware must
learn when the alignment degrades after lock. It is made as an ECO on the signed-off database
of release 1.1. The frozen RTL, reference model and testbench stay as they are, so the 1.1
build can still be repeated, and each change to the RTL and the testbench is a patch that the
build applies to a copy of the sources. Against release 1.1 the macro differs in the following:

* a register ``DRIFT`` at 0x18 with the 16-bit field ``DRIFT_LIMIT``, reset to 0, whose write
  marks the shadows changed and which the register transfer carries to the compute domain;
* the flag ``DRIFT`` in ``STATUS[20]``, set and cleared in the delay loop and carried by the
  status snapshot;
* ``ID`` reads 0x50444D32 in place of 0x50444D31.

The sample ports, the pins and the outline do not change. The change adds 51 registers: the
limit's shadow, bank and applied copy of 16 bits each, and the flag with its snapshot and its
copy.

Release 2.0
-----------

Release 2.0 recovers logic area in the top. It is a drop-in replacement for release 1.2: the
ports, pins, outline, tile, register map and function are those of 1.2, bit- and cycle-exact at
the ports, and ``ID`` still reads 0x50444D32. The drift alarm of 1.2 is part of the RTL, so the
top is built from its own sources again. Two changes make the saving:

* the shared array of the Jones tracker (Shared products, under Jones tracker and carrier unit);
* the gradient of the LMS step is split at bit 8 of ``vy`` (Shared products), which keeps 80
  flops between its two cycles where release 1.2 kept 322. ``beta`` keeps its edge.

Size
~~~~

We count products in units of one 16 by 16 Booth product of eight digits. Release 1.2 builds
16 for the inverse applied to the averages, 8 for the rotation, and 16 of five digits for the
fold, which are 10 units. Release 2.0 builds the 16 of the array, so 18 units go. Synthesized on
its own, the 1.2 tracker loses 7,490 cells when the 16 products of the first step are taken out,
which is 468 cells a unit, so the products that go are worth about 8,400 cells. The gradient
keeps the partial products of its four products of 19 by 19 bits. The operand multiplexers and
the choice of the rotation's constant row add about 200 cells, and 172 flops go. From 70,658
cells in 1.2 the estimate is about 62,300 cells. It is above the bar of 60,000, so the goal in the top's sign-off
configuration is that bar. The estimate leaves out the adders of the rotation, which 1.2 formed
after each pair of products and which the array forms inside its tree.

Timing
~~~~~~

Every path through the array starts at a register, because the operand multiplexers sit at the
inputs of ``p``, ``q``, the digits and the rotation rows. Before ``u`` the pair trees of 19 rows
take six levels of 3:2 compressors and the merge two more, the depth of the 37-row trees of
1.2. A pair of the fold's five-digit products in 1.2 had 13 rows and five levels, so the fold
gains one level, about 30 ps at SS. The rotation loses the subtraction after its products, since
its constant row enters the tree. Three paths are new:

* the multiplexers at ``p`` and ``q`` end the averaging step of the estimator and the saturation
  of ``beta``, about 25 ps at SS each;
* the digits taken at ``u + 1`` come from the LMS result of that edge;
* the gradient's second cycle forms products where 1.2 only added.

Run 015's records give only the whole design's worst setup slack, +14.1 ps at SS after routing.
The worst path of the top alone in run 009, which had the same tracker and carrier, was the
fold, from ``inv_b_re`` to ``c21_re``, at +27.1 ps. We judged the paths at placement (run 022).
With its addition in its own cycle the fold read -154 ps before repair, so its pairs are now
registered as two rows and added in the launch cycle. The digits of the LMS result then led at
-166 ps before repair, where 1.2's tracker had read about -160 ps (run 006), and the placed top
read +4.4 ps after repair and Vt recovery. The routed top reads +42.7 ps at SS.

Power
~~~~~

The array sees new operands in three cycles of four, where 1.2's rotation and fold each saw new
operands once an update and the first step's array saw the small steps of the averages. The
dynamic power of the array is therefore expected to rise about as much as the removed products
save, and leakage falls with the cells. We claim no saving, so the power goal stays at 127.4 mW.
In the cycle after ``u``, where the array has nothing to do, the averages stay selected, so it
sees only their small step.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in the base layers of both levels (Spare cells) and a
testbench that catches mutant 29 of the 2.0 mutation run. The RTL, function, register map, ports,
pins, pin order and outline are those of 2.0, so 2.1 drops in for it, and ``ID`` still reads
0x50444D32. A metal-only ECO that uses the spares follows as a release of its own.

Besides the spares, four things change in the flow:

* The top is synthesized against the slow view of the tile without spares, which is release 2.0's
  tile, so that the tile's spares do not move the top's logic. Against the views of the tile with
  its spares, whose port arcs moved by a few ps, synthesis had built 588 cells more, and the top
  then drew 0.75 mW more than in 2.0, over the power goal (run 025). Layout and sign-off time the
  top against the views of the 2.1 tile.
* The routed top of the first trial read -8.9 ps at SS, its 200 worst endpoints about 35 ps below
  2.0's, so the top's ECO repairs setup to a margin of 40 ps instead of 5 ps (run 025). It also
  buffers every input that drives anything but buffers, where 2.0's rule left inputs that drove a
  buffer and logic beside it (run 026).
* The tree builder's double spacing is taken off the clock nets that have a pin in the SRAM
  block, whose pin channels are the most crowded wiring of the top.
* The SRAMs' signal pins sit on M4 at their pin edge, 48 nm from the ends of the SRAMs' own M4
  supply stripes. Detailed routing blocks M5 and V4 over the first 0.2 um inside each SRAM's pin
  edge, so that every way into a pin comes from outside the SRAM. Vias from over the SRAM had left
  spacing faults at the outer SRAMs' pins that detailed routing did not clear (run 025).

Mutant 29
~~~~~~~~~

The mutant sits in the merge of pairs 2 and 6 into ``y_re``. Bit 4 of pair 2's carry row is
stuck at 0 where the merge forms the AND of pair 2's two rows, so the merged sum loses 32 whenever
both rows carry that bit. ``vy_re`` then drops by one only where the true sum lies less than 32
above a multiple of 2**14. With ``a`` at (1, 0) the low Booth digits of ``a`` are zero and the bit
never carries, so no update right after a ``RESTART`` can show it. The earlier reading of the
mutant as bit 31 of that AND was wrong. A bit-exact model of the pair trees shows ``vy_re`` off in
6 of 200,000 random operand sets.

The bench reaches the case from the ports. With ``TRACK_EN`` set, ``TONE_STEP`` at 0, ``AVG_SHIFT``
at 0 and ``MU_SHIFT`` at 16, the averages that an update reads are 511 times lane 0 of one word
after the shift by 4. For 600 updates the bench follows ``(a, b)`` through the LMS step above,
draws ``X`` on lane 0 and chooses ``Y`` so that the real part of ``vy``'s sum lies less than 32
above a multiple of 2**14, and checks every result against the model. A ``MU_SHIFT`` of 16 keeps
the step from saturating, so a lost carry reaches ``(a, b)`` and then the coefficients. The steps
run at the end of the ``rounding`` run, since the sign-off bench holds at most twelve runs, and
alone as ``+test=lms_truncation``.
