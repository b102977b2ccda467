======================================
Balclutha-MUD specification and plan
======================================

Balclutha-MUD is the ordered MMSE-SIC filter engine of a 5G NR uplink receiver. One instance serves one
100 MHz carrier, and the SoC carries eight. For every PRB the engine takes a 16-antenna by 8-layer channel
estimate H and the noise variance σ², builds the regularized inverse P = (HᴴH + σ²I)⁻¹, and detects the eight
layers one at a time, smallest MSE first. For each layer it sends the nulling vector and the post-detection
SINR east to the cancellation block. The block also carries the FFT block's 512-bit antenna bus from west to
east through two register stages.

We build it as one flat ASAP7 hard macro, top module ``mud``, signed off at 1.0 GHz at SS (0.63 V, 100 C) with
5% OCV. It holds eight SRAM macros and, as synthesized, 81,202 cells (section Units). The engine must
sustain one PRB per 2,560/N core cycles with N lanes (parameter ``LANES``, 2 or 4, planned 2), which covers
273 PRBs in a 500 us slot.

What is seen at the ports and registers is specified in *Balclutha-MUD interface*, and what the SoC must
provide in *Balclutha-MUD integration notes*. The reference model (``model/mud_model.py``) defines every
number bit for bit. Where this text and the model differ, the model is right and this text is corrected.


Algorithm
=========

P starts from the scaled identity σ⁻²I and takes sixteen square-root-free rank-one updates, one per antenna
row i = 0..15:

- h = Hᴴ[:, i], u = Ph, d = hᴴu, r = 1/(1 + d), and P ← P − r u uᴴ.

Eight detection stages follow on the remaining set S, which starts with all eight layers:

- k = argmin over S of P_kk, ties to the lower index.
- The nulling vector w_k is row k of P_S H_Sᴴ, the MMSE filter row for layer k (sixteen complex weights).
- SINR_k = 1/(σ² P_kk) − 1, linear.
- With S' = S \\ {k}, the downdate P_S' ← P_S' − P_S',k P_k,S' / P_kk removes layer k.

Over the sixteen updates the entries of P shrink from σ⁻² to about the inverse of the channel's eigenvalues,
a range as wide as the SNR. We therefore keep P in block floating point with one exponent per PRB, carry u
and the pivot column as 24-bit mantissas with an exponent per task, and give each output record its own
exponents for the weights and the SINR.


Number formats and arithmetic
=============================

Notation
--------

All values are integers. Complex values are pairs (re, im), and every shift, rounding, wrap and clamp acts on
each component.

- ``x >> s`` is an arithmetic shift right (floor), ``x << s`` a shift left.
- ``rne(x, s)`` is x / 2^s rounded to nearest with ties to even. For s ≤ 0 it is ``x << -s``.
- ``sat(x, w)`` clamps x to [−2^(w−1), 2^(w−1) − 1], and ``clamp(x, a, b)`` clamps it to [a, b].
- ``wrap(x, w)`` is the low w bits of x read as a two's complement number.
- ``bitlen(x)`` for x ≥ 0 is the number of significant bits, with bitlen(0) = 0.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - quantity
     - stored as
     - value
   * - H[a][j], antenna a = 0..15, layer j = 0..7
     - 16-bit signed I and Q
     - H · 2^−15
   * - σ²
     - mantissa sm (16-bit signed), exponent se (6-bit unsigned)
     - sm · 2^(−15 − se)
   * - σ⁻²
     - mantissa cm (2^21 to 2^22), exponent ce
     - cm · 2^ce
   * - P entry
     - 24-bit signed I and Q mantissas, PRB exponent E (signed 10-bit)
     - Pm · 2^(E − 20)
   * - u (update task)
     - 24-bit mantissas um, task exponent eu
     - um · 2^eu
   * - r = 1/(1 + d) or 1/P_kk
     - mantissa ym (2^21 to 2^22), exponent er
     - ym · 2^er
   * - lane accumulator
     - 40-bit signed I and Q, wrapping
     -
   * - weight
     - 16-bit signed I and Q, record exponent we (signed 8-bit)
     - wm · 2^(we − 15)
   * - SINR
     - 16-bit signed mantissa sinr_mant, exponent sinr_exp (signed 8-bit)
     - sinr_mant · 2^(sinr_exp − 15)

A negative sm is an input error (the packet is dropped). sm = 0 is legal and takes the zero-divisor path.

Reciprocal
----------

``recip(x)`` takes an unsigned x below 2^64 and returns (ym, k, zero) with 1/x ≈ ym · 2^(−22 − k)::

    zero = (x == 0)
    if zero: x = 1
    k    = bitlen(x) - 1                                  0..63
    f    = x >> (k - 23)  if k >= 23  else  x << (23 - k) truncated, 2^23 <= f < 2^24
    y0   = T[(f >> 16) & 127]                             bits 22:16 of f
    T[i] = 2^17 / (257 + 2i), rounded half to even        i = 0..127
    e1   = (2^33 - f * y0) >> 16
    y1   = (y0 * e1) >> 5
    e2   = (2^44 - f * y1) >> 18
    ym   = clamp(rne(y1 * e2, 23), 2^21, 2^22)

``mud_recip`` has a latency of exactly 8 cycles from input to output and takes a new input every cycle. We ran
every f from 2^23 to 2^24 − 1 through these steps (a vectorized numpy copy of the model's steps, checked
against the model at three points) to size the datapath:

.. list-table::
   :header-rows: 1

   * - signal
     - range over all f
     - width
   * - y0
     - 257 to 510
     - 9 bits
   * - f · y0
     - below 2^33
     - 33 bits
   * - e1
     - 65,237 to 65,834
     - 17 bits
   * - y1
     - 524,280 to 1,048,560
     - 20 bits
   * - f · y1
     - below 2^43
     - 43 bits
   * - e2
     - 2^25 to 33,555,666
     - 26 bits
   * - y1 · e2
     - below 2^45
     - 45 bits
   * - ym before the clamp
     - 2^21 to 2^22
     - 23 bits

Every intermediate is positive, so the datapath is unsigned, and the final clamp never acts for f in range.
ym lies within −0.623 and +0.500 LSB of 2^45/f, a relative error below 2.7e−7. For k > 23 the truncation of x
to f adds up to one LSB of f.

Lanes
-----

Each lane multiplies a 24-bit complex operand A by the conjugate of a 24-bit complex operand B. The conjugate
is folded into the signs, so no operand is negated::

    pr = Ar * Br + Ai * Bi                                exact, 49 bits
    pi = Ai * Br - Ar * Bi
    term = (pr >> s, pi >> s)                             s = 0..63, floor after the sum

The lane works in one of two modes:

- Dot product. The accumulator starts at 0 with the first term and adds every term,
  ``acc = wrap(acc + term, 40)``. The output is the 40-bit accumulator.
- Update. One term with a 24-bit addend c, ``acc = wrap((c << 16) - term, 40)``. The output is
  ``sat(rne(acc, 16), 24)`` and a saturation flag, set when the clamp changes the value.

Because the accumulate is modular, only the low 40 bits of a term reach the result, and the order of the
terms of a dot product does not change it. The latency is 5 cycles from the last term to the output, a new
term enters every cycle, and the 40-bit accumulate closes in one cycle. H enters as B, sign-extended to
24 bits.

P in block floating point
-------------------------

P is kept per PRB as its upper triangle, 36 entries (eight diagonals with imaginary part 0, and 28 complex
off-diagonal entries). Each PRB also has its exponent E, a pending shift n (0 to 31), an init flag, and σ⁻²
as (cm, ce).

- Start. ``(cm, kc, z) = recip(sm)``, ``ce = se - 7 - kc``, ``E = ce + 20``, ``n = 0``, init set. z raises the
  zero-divisor flag.
- Read. A task works at the exponent ``E' = E - n`` (``E' = E`` while init is set) and reads
  ``Pr(j, k) = sat(Pm(j, k) << n, 24)``. For j > k it reads the stored (k, j) with the imaginary part
  replaced by ``sat(-im, 24)`` after the shift. While init is set, ``Pr(j, j) = (cm, 0)`` and every
  off-diagonal entry reads (0, 0).
- Write-back. A task rewrites every entry of its active set (all eight layers in an update task, S' in a
  detection stage) at scale E', so E becomes E' and init clears. The new pending shift is
  ``n = clamp(22 - bitlen(D), 0, 31)``, where D is the largest new diagonal mantissa of the active set, and
  n = 0 if D ≤ 0. The next task therefore reads a largest diagonal in [2^21, 2^22).

Rank-one write-back
-------------------

Update tasks and detection stages end with the same step. It takes the rows R of the active set, their
vector mantissas um[j] with exponent eu, and the reciprocal (ym, er)::

    sh      = clamp(E' - 58 - er - 2 * eu, 0, 63)
    Nt[j]   = rne(um_re[j]^2 + um_im[j]^2, 22)                      unsigned, at most 2^25
    acc     = wrap((Pr(j, j) << 16) - ((ym * Nt[j]) >> sh), 40)
    P(j, j) = (sat(rne(acc, 16), 24), 0)                            pivot unit, four multipliers
    ru[j]   = (rne(ym * um_re[j], 22), rne(ym * um_im[j], 22))      fits 24 bits
    P(j, l) = lane update with c = Pr(j, l), A = ru[j], B = um[l], s = sh,   for j < l in R

The shift aligns the product scale 2^(er + 2 eu + 22) to the accumulator scale 2^(E' − 36).

Update task
-----------

Task i of a PRB uses antenna row i of H and R = all eight layers::

    u_acc[j] = sum over k = 0..7 of (Pr(j, k) * conj(H[i][k])) >> 4          lanes, dot mode, value 2^(E' - 31)
    M        = max over j of max(|u_acc_re[j]|, |u_acc_im[j]|)
    su       = max(0, bitlen(M) - 22)
    um[j]    = rne(u_acc[j], su)                                            |um| <= 2^22
    eu       = E' - 31 + su
    dm       = max(0, sum over j of (H_re[i][j] * u_acc_re[j] - H_im[i][j] * u_acc_im[j]))   exact, 59 bits
    g        = min(46 - E', 62)
    x        = dm + 2^g  if g >= 0  else  dm                                1 + d in units of 2^(E' - 46)
    (ym, kd, z) = recip(x)
    er       = 24 - kd - E'

d uses the full-precision u_acc, and only the write-back uses the rounded um. z raises the zero-divisor flag.

Detection stage
---------------

Stage s = 0..7 works on the remaining set S of m = 8 − s layers::

    k        = argmin over j in S of Pr(j, j)            signed compare, ties to the lower j
    w_acc[a] = sum over j in S of (Pr(k, j) * conj(H[a][j])) >> 4            a = 0..15, lanes, dot mode
    (ym, kk, z) = recip(Pr(k, k))  if Pr(k, k) > 0  else  recip(0)
    er       = -2 - kk - E'                              1/P_kk = ym * 2^er

The downdate is the rank-one write-back over R = S' with ``um[j] = Pr(j, k)`` and ``eu = E' - 20``. The
weights and the SINR are formed as follows::

    M   = max over a of max(|w_acc_re[a]|, |w_acc_im[a]|)
    sw  = max(0, bitlen(M) - 15)
    wm[a] = sat(rne(w_acc[a], sw), 16)
    we  = clamp(sw + E' - 16, -128, 127)

    p   = cm * ym,  sc = ce + er                         σ⁻²/P_kk = p * 2^sc
    if -sc > 62:  (sinr_mant, sinr_exp) = (-2^14, 1)     SINR = -1
    else:
        δ  = p - 2^(-sc)  if sc <= 0  else  p
        ss = max(0, bitlen(|δ|) - 15)
        sinr_mant = sat(rne(δ, ss), 16)
        sinr_exp  = clamp(ss + sc + 15, -128, 127)

The exponent clamps leave the mantissas as they are.

Flags
-----

- The zero-divisor flag of a PRB is raised by the reciprocal of sm at the start, of any update task, or of a
  pivot (a pivot Pr(k, k) ≤ 0 gives recip(0)).
- The saturation flag of a PRB is raised when the clamp acts in any diagonal or off-diagonal write-back. The
  clamps on a shifted read, on the weights and on the SINR do not raise it.
- Record s carries the zero-divisor flag as it stands after stage s's pivot reciprocal, and the saturation
  flag as it stands before stage s's downdate. The last record therefore carries both final flags.
- STATUS.ZERO_DIVISOR and STATUS.SATURATION are raised at most once per PRB, when its last record is written.


Error against double precision
==============================

The number formats are judged by the model's emitted outputs against a double-precision computation from the
same rounded H and encoded σ², over channels with independent complex Gaussian entries at 0 to 30 dB SNR. In
every record at every point:

- the weight error ‖w_model − w_double‖ / ‖w_double‖ must be at most 0.02,
- the SINR error, the magnitude of 10 log10(SINR_model / SINR_double), must be at most 0.05 dB.

``model/gen_vectors.py`` checks these limits and writes its figures to ``tests/cases/model_error.txt``.

We also ran the model alone, by a short script that is not kept in the repository. Channels have independent
complex Gaussian entries of power p, rounded to Q1.15, and σ² = p/SNR is encoded with the largest se for which
sm < 2^15 (numpy ``default_rng(2)``, 64 channels and so 512 records per point). The reference follows the
model's detection order, so that records compare one to one, and "order" counts the PRBs whose own
double-precision order differs from the model's.

.. list-table::
   :header-rows: 1

   * - p
     - SNR (dB)
     - weight error, worst
     - weight error, median
     - SINR error, worst (dB)
     - order
   * - 0.1
     - 0
     - 6.4e−5
     - 3.1e−5
     - 0.0001
     - 0
   * - 0.1
     - 10
     - 7.9e−5
     - 3.3e−5
     - 0.0002
     - 0
   * - 0.1
     - 20
     - 5.7e−4
     - 1.6e−4
     - 0.0024
     - 0
   * - 0.1
     - 30
     - 6.5e−3
     - 1.5e−3
     - 0.0285
     - 3
   * - 0.02
     - 0
     - 6.1e−5
     - 2.8e−5
     - 0.0001
     - 0
   * - 0.02
     - 10
     - 7.9e−5
     - 3.2e−5
     - 0.0002
     - 0
   * - 0.02
     - 20
     - 6.9e−4
     - 1.6e−4
     - 0.0026
     - 0
   * - 0.02
     - 30
     - 6.1e−3
     - 1.6e−3
     - 0.0217
     - 0
   * - ``model/gen_vectors.py``
     - 0 to 30
     - in ``tests/cases/model_error.txt``
     -
     -
     -

No PRB of this run raised the saturation or zero-divisor flag. The worst records at 30 dB sit within a factor
of three of the weight limit and of two of the SINR limit.

We attribute the growth with SNR to cancellation, since the updates remove most of σ⁻² and the last P keeps
fewer significant bits. For the single update of case C1 in *Balclutha-MUD design review* (σ² = 0.001 encoded as
sm = 16,777 and se = 9, first antenna row of eight entries 0.900390625), the model gives P along h as
0.153564 against 0.154163 in double precision, an error of 0.39%.


Units
=====

The planned size is the synthesis of the frozen RTL at LANES = 2, 81,202 cells. Each unit's figure below is
its own cells without its submodules (the reciprocal sits inside the pivot), from the report ``synth_units.txt``
of the synthesis of 0a5e22e. That synthesis was made in run5 and carried through run6's sign-off run
(runs/run6.rst). The planned column keeps the estimates that the plan held before any synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 48 16 16

   * - unit
     - job
     - planned (estimate)
     - synthesized (0a5e22e)
   * - ``mud_ingest``
     - AXI4-Stream slave, packet parsing and checks, writes the filling channel bank, batch closing
     - 1,500
     - 1,688
   * - ``mud_lane`` x LANES
     - complex 24 x 24 multiply by the conjugate, product shift, 40-bit accumulate, round and saturate
     - 21,000 (10,500 each)
     - 26,988 (13,485 and 13,503)
   * - ``mud_recip``
     - reciprocal, 8 cycles
     - 3,000
     - 6,497
   * - ``mud_pivot``
     - d, su and um, Nt, r·u, diagonal write-back on two shared multipliers, argmin, pivot column, SINR,
       exponents
     - 12,000
     - 22,458
   * - ``mud_pstore``
     - four register files, entry-to-macro map, read shift and conjugation
     - 1,500
     - 3,003
   * - ``mud_seq``
     - batch and task scheduler, operand staging, loop assertions
     - 4,000
     - 9,090
   * - ``mud_packer``
     - weight exponent and rounding, records into the output ring, AXI4-Stream master
     - 2,000
     - 5,696
   * - ``mud_regs``
     - AXI4-Lite slave and registers on ``axil_clk``, crossings
     - 2,500
     - 809
   * - ``mud_antenna_pipe``
     - 529-bit two-stage pipeline
     - 1,200
     - 2,116
   * - wrappers and top
     - eight macros with their read registers, 104 clock gates, two reset synchronizers, top-level buffers
     -
     - 2,857
   * - total at LANES = 2
     -
     - 48,700
     - 81,202

The statement of work estimated about 50,000 placed cells before the first synthesis, and the plan's estimates
above came to about 62,000 placed. The final layout of run6 holds 91,229 cells (fill and taps aside) after
scan, the clock tree, hold buffers and repair. LANES = 2 is already the lowest setting. LANES = 4 would add two
lanes of about 13,500 cells each and still miss its own rate, because a detection stage reads one channel-bank
beat a cycle (section Work and schedule).

Causes of the size
------------------

Three findings of *Balclutha-MUD design review* put hardware into the design after the statement of work's
estimate was made. The cell counts below are our estimates, not synthesis results. We count about four cells
per bit product of a multiplier array (a lane as a whole has 13,494 / 2,304 = 5.9 with its registers, adders
and shifters), and one cell per bit and level of a shifter.

- Lanes, case C1. u and the pivot column are 24-bit mantissas, not 16-bit, so each lane's four real products
  are 24 x 24 instead of 24 x 16. That adds 2 lanes x 4 x 24 x 8 = 1,536 bit products, about 6,100 cells.
- Pivot, finding R10. The diagonal step must form r·Nt for eight diagonals inside the 60-cycle loop, which one
  multiplier cannot do. The review fix gave the pivot four multipliers, and the area rework built it around two
  27 x 24 multipliers shared by d, Nt, r·Nt, r·u and the SINR. Their arrays are 2 x 27 x 24 = 1,296 bit
  products, about 5,200 cells, where a single multiplier would take about 2,600.
- Lanes, pivot and P store, finding R6. Block floating point needs a shift wherever a scale changes. The lanes
  shift each product (2 lanes x 2 x 49 bits x 6 levels = 1,176), the P store shifts and saturates every read
  (2 ports x 2 x 24 bits x 5 levels = 480), and the pivot rounds u by su (2 x 25 x 5 = 250) and aligns the
  r·Nt products (2 x 40 x 6 = 480). The pivot also holds u at 40 bits until su is known, 8 rows x 2 x 16 =
  256 flip-flops more than a 24-bit row. Together about 2,600 cells.

These three come to about 14,000 cells, less than half of the 32,502 cells between the estimates and the
synthesis. The rest is spread over every unit (the sequencer, reciprocal and packer each came out at two to
three times their estimate) and is not traced here to one cause.

The first synthesis of the complete RTL had 159,221 cells (run place-1). The area reworks of the pivot and the
packer brought it to 94,489 (run place-2) and 80,099 (run full-1). The synthesis of 0a5e22e maps arrays and
tables to flip-flops first and keeps the state encodings, so that register names match the RTL. From the
same RTL it gives 81,202.

Macros and cells sit behind wrappers: ``mud_ram_256x128``, ``mud_ram_256x64``, ``mud_rf_64x64`` (with the
project's own Verilog model of the register file, because the kit's model has the wrong ports),
``mud_clock_gate`` (ICGx1_ASAP7_75t_R) and ``mud_reset_sync``.


Work and schedule
=================

Work is counted in lane-cycles, one complex multiply-accumulate in one lane.

.. list-table::
   :header-rows: 1

   * - work per PRB
     - lane-cycles
   * - u = Ph, 16 tasks x 64 terms
     - 1,024
   * - off-diagonal update entries, 16 tasks x 28
     - 448
   * - nulling vectors, 16m terms for m = 8..1
     - 576
   * - downdate off-diagonal entries, (m − 1)(m − 2)/2 for m = 8..1
     - 56
   * - total
     - 2,104

At LANES = 2 this is 1,052 cycles against the 1,280 allowed, so the schedule may lose 228 cycles (18%) to
bubbles. At LANES = 4 it is 526 against 640.

The lanes are not the only limit. A detection stage reads one channel-bank beat a cycle, and every lane
waits on the one pivot unit, so at LANES = 4 the engine's own testbench measures 973 cycles per PRB (commit
a79f516) against the 640 allowed. We therefore build LANES = 2, where the workload bench run gives 1,154
cycles per PRB.

Task order
----------

A batch holds one to six PRBs in slots 0 to n − 1. Each PRB runs 24 tasks in order: update tasks for antenna
rows 0 to 15, then detection stages 0 to 7. The sequencer works in rounds, and round t runs task t of every
PRB of the batch in slot order. A round has at least three task slots, and idle slots fill it when n < 3.

- Lane time alternates between the A phase of a task (u or the weights) and the C phase of the previous task
  (its off-diagonal entries). Each phase waits for its inputs.
- In the C phase lane l takes only entries of macros q with q mod LANES = l, so lane reads and writes never
  meet in one macro.
- The pivot unit's diagonal writes never share a cycle with lane writes (assertion in ``mud_pstore``).
- No P read of a PRB precedes the last write of that PRB's previous task. An RTL assertion in the sequencer
  checks this order in every bench run.

Update loop
-----------

The loop runs from a task's first P read to the write of its last diagonal and must take at most 60 cycles,
reciprocal included. The six-PRB interleave fixes this bound, so the loop cannot take more stages. An RTL
assertion in the sequencer checks the bound in every bench run. The RTL column gives the RTL's steps at
LANES = 2 as they stood before the pivot's multipliers were rebuilt with registered Booth digits and
carry-save rows. The RTL now takes 59 cycles, measured as stated below, and its steps have not been counted
again.

.. list-table::
   :header-rows: 1

   * - step
     - planned cycles
     - RTL before the rework
   * - P read (request, bank and read-shift registers)
     - 2
     - 4
   * - u terms, 32 a lane
     - 37, with the lane pipeline
     - 31
   * - lane pipeline
     -
     - 5
   * - d, products and sum
     - 3
     - 2
   * - reciprocal of 1 + d
     - 8
     - 8
   * - ym · Nt (r|u_j|²) for eight diagonals on four multipliers
     - 5
     - 3
   * - subtract, round, saturate and the first diagonal write group
     - 3, with the second group
     - 2
   * - second diagonal write group
     -
     - 1
   * - total (bound 60)
     - 58
     - 56 (59 now)

su, um and Nt are formed while the reciprocal runs, so they stay off the loop. The detection-stage loop
(argmin, pivot reciprocal, pivot column, downdate of the diagonals) has no u phase and the same bound. It takes
28 cycles. Both loop figures were measured in the engine's own testbench on the counter that the assertion
checks.

The off-diagonal entries of a task are written in its C phase, during later tasks of other PRBs. The
three-slot round is meant to put them in place before the same PRB's next task reads P, and the read-after-write
assertion checks it.

Before a batch's first detection stage the sequencer waits until the output ring has room for all of the
batch's records (the output-room rule under Batches).


Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - fill
   * - fakeram_256x128 (16.72 x 84 um, single port)
     - 2
     - channel banks, ping-pong by batch
     - 6 PRBs x 32 rows = 192 of 256
   * - fakeregfile_64x64 (8.36 x 28 um, 1R1W)
     - 4
     - P store
     - 6 PRBs x 9 words = 54 of 64 per macro
   * - fakeram_256x64 (16.72 x 42 um, single port)
     - 2
     - output ring
     - 7 PRB blocks x 72 words = 504 of 512

Read data from every macro is registered before use. The macro timing views are typical only, so their paths
carry a 10% derate and every figure that rests on them is an estimate.

Channel banks
-------------

H beat b (0 to 31) of the PRB in slot s goes to row s · 32 + b of the filling bank. The header fields (sm, se,
tag) and each slot's σ⁻², E, n and init flag are kept in registers. The engine reads its bank with data valid
exactly two cycles after the read enable. Ingest writes only the filling bank and the engine reads only the
engine bank, so the two never access one bank in the same cycle.

P store
-------

Entry (j, k) with j ≤ k of the PRB in slot s lives in macro ``(j + k + (j >> 2) * (k >> 2)) mod 4`` at address
``s * 9 + i``, where i is the rank of (j, k) in row-major order among that PRB's entries in the same macro.
The word holds ``{im[23:0], re[23:0]}`` in bits 47:0, bits 63:48 are 0, and the write mask is all ones. Each
cell below gives macro/index:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - j \\ k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0/0
     - 1/0
     - 2/0
     - 3/0
     - 0/1
     - 1/1
     - 2/1
     - 3/1
   * - 1
     -
     - 2/2
     - 3/2
     - 0/2
     - 1/2
     - 2/3
     - 3/3
     - 0/3
   * - 2
     -
     -
     - 0/4
     - 1/3
     - 2/4
     - 3/4
     - 0/5
     - 1/4
   * - 3
     -
     -
     -
     - 2/5
     - 3/5
     - 0/6
     - 1/5
     - 2/6
   * - 4
     -
     -
     -
     -
     - 1/6
     - 2/7
     - 3/6
     - 0/7
   * - 5
     -
     -
     -
     -
     -
     - 3/7
     - 0/8
     - 1/7
   * - 6
     -
     -
     -
     -
     -
     -
     - 1/8
     - 2/8
   * - 7
     -
     -
     -
     -
     -
     -
     -
     - 3/8

The map gives the schedule three properties:

- For any column k, rows 4g to 4g + 3 lie in four different macros, so lanes reading rows l, l + LANES, and
  so on in one cycle never collide.
- Every column and the diagonal put exactly two entries in each macro, so the eight diagonal writes take two
  cycles and a pivot column two reads.
- Each macro holds seven off-diagonal entries per PRB, which balances the C phase over the lanes.

A read and a write of one address in one cycle never occur. The project's model of the register file returns
X for that case, so the bench catches it.

Output ring
-----------

The two output banks hold seven blocks of 72 words, one PRB to a block, which uses 504 of their 512 words.
Word a lives in bank a mod 2 at row a >> 1, so consecutive words alternate banks. Record s of the PRB in block b
starts at word 72b + 9s.

A batch takes one block for each PRB, in order around the ring, when the PRB's first record starts. The
stream reads the blocks in the same order, record by record, and reads a record once its last word is written.
Records of one batch are written stage by stage across its PRBs, so the blocks put them back in PRB order for
the stream. Words become free as they are read, and the stream holds at most four words read ahead of
``flt_``. The free count that the sequencer sees (``out_free_words``) is 504 less the words of taken blocks
not yet read, so it counts up to 504.

The packer writes a record's nine words when it has the header fields and all sixteen weights, and at most two
records are in flight in the packer. When the packer's write and the stream's read need one bank in the same
cycle, the write goes first and the read waits one cycle. Because both sides step through alternating banks, a
conflict does not repeat while both run every cycle.


Batches
=======

Closing
-------

Ingest fills the open batch one PRB per good packet. The batch closes at a packet boundary, after the current
packet has been stored or dropped, when one of these holds:

- it has six PRBs,
- the packet's header had the end-of-slot flag set, even if the packet is then dropped,
- a FLUSH request is pending.

End-of-slot and FLUSH are latched until the next boundary and cleared there, whether they closed the batch,
found it already closed by the six-PRB rule, or found it empty. An empty batch is never closed. Between
packets the boundary is immediate.

Bank swap
---------

The banks swap when the engine has released its bank (its batch has finished reading H), the filling bank
holds a closed batch and ENABLE is 1. Ingest then opens a new batch in the other bank. While the filling
bank holds a closed batch that the engine has not taken, ingest accepts no beat (STATUS.INGEST_FULL).

ENABLE gates new work only. Ingest starts a packet only while ENABLE is 1, and the engine takes a batch only
while ENABLE is 1, so ENABLE is sampled once, at the swap. A packet in progress, or a batch that has been
taken, always completes.

Output-room rule
----------------

Before a batch's first detection stage, the sequencer waits until the output ring's free count is at least
72 words for each PRB of the batch. A long stall of the sink therefore stops the engine before its detection
stages, then ingest when the filling bank is full, and nothing is lost.


Clocks
======

``clk`` (1.0 GHz) and ``axil_clk`` (500 MHz) enter on separate ports from one source, 2:1, with rising edges
aligned. We time every path between them as single-cycle at the shared 1 ns edge, with no exception, so the
two clock trees are balanced to each other. The two ports may arrive up to ±20 ps apart, so the SDC adds 20 ps
to the uncertainty of every path between the clocks, giving 50 ps for setup and 28 ps for hold.

No pulse crosses in either direction, because an ``axil_clk`` pulse lasts two core cycles and a one-cycle core
pulse is missed at every other core edge. Every crossing is a level or a toggle:

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 28

   * - signal
     - direction
     - kind
     - meaning
   * - ``cfg_enable``
     - axil_clk to clk
     - level
     - CTRL.ENABLE
   * - ``flush_toggle``
     - axil_clk to clk
     - toggle
     - FLUSH requested
   * - ``flush_ack_toggle``
     - clk to axil_clk
     - toggle
     - FLUSH applied or discarded
   * - ``prb_in_toggle``, ``prb_out_toggle``, ``dropped_toggle``
     - clk to axil_clk
     - toggle
     - counter events
   * - ``bad_length_toggle``, ``bad_noise_toggle``, ``zero_divisor_toggle``, ``saturation_toggle``
     - clk to axil_clk
     - toggle
     - STATUS events
   * - ``core_busy``, ``ingest_full``
     - clk to axil_clk
     - level
     - STATUS.BUSY, STATUS.INGEST_FULL
   * - synchronized core reset
     - clk to axil_clk
     - level
     - toggle receivers follow the sender
   * - synchronized AXI4-Lite reset
     - axil_clk to clk
     - level
     - toggle receivers follow the sender

A toggle receiver keeps a copy of the sender's toggle and sees an event when they differ. Events of one kind
are at least four core cycles apart, so each flip is sampled by at least one ``axil_clk`` edge:

- packet ends are spaced by the gap that ingest leaves after every packet (*Balclutha-MUD interface*,
  section Channel stream),
- records are nine words long, and a PRB leaves the block as 72 words,
- a FLUSH write while a FLUSH is pending is ignored, so one request and one acknowledgement are in flight at a
  time.

While the sending domain or the receiving domain is in reset, the receiver loads the sender's toggle into its
copy, so a reset raises no event and no FLUSH.


Resets
======

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI4-Lite domain. Each is sampled by two plain flops
on its own clock in ``mud_reset_sync``, so assertion and release are both synchronous, and the clocks must
run during reset. The synchronized level resets the domain's registers synchronously and is ANDed after the
output register into every ready and valid output of the domain. No register in the design has an
asynchronous reset. ``test_mode`` = 1 holds both synchronized resets inactive.

- A core reset alone aborts the engine's batch, empties both channel banks and the output ring, holds
  ``ch_tready`` low and cuts off an open ``flt_`` packet. The registers, counters and sticky flags keep their
  values. The next PRB on ``flt_`` starts with ``flt_tuser`` = 1.
- An AXI4-Lite reset alone returns the registers to their defaults (ENABLE = 0), holds the AXI4-Lite ready
  and valid outputs and ``irq`` low, and clears the counters and sticky flags. The core finishes the packet
  and the batch in progress and then takes no new work, because it sees ENABLE = 0.
- The antenna pipeline has no reset and takes part in neither.

The port timing of each reset is given in *Balclutha-MUD interface*, section Resets.


Scan and test
=============

- Modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis. In
  ``shift`` both clock ports run at 200 MHz from the tester, ``test_mode`` is 1 by case analysis, and
  ``scan_en`` stays free with the shift port budget, so that its nets, the gated registers and the shift
  paths are timed and repaired for hold.
- Full scan in 16 chains. Chain 15 holds the ``axil_clk`` registers and chains 0 to 14 the ``clk`` registers,
  so no chain crosses a domain. Chains 0 to 14 are balanced within 5% of each other. Chain 15 holds exactly
  the ``axil_clk`` registers and is expected to be shorter. In run full-2 chains 0 to 14 hold 708 or 709 flops
  and chain 15 holds 168.
- ``flow/scan.tcl`` swaps the flops for scan flops after the floorplan, and ``flow/scan_chains.tcl`` stitches
  them by location after global placement. The ``clk`` flops are cut into 15 strips of equal count from west
  to east, and each chain runs down the west half of its strip and back up the east half, so that both of its
  ends lie near the north edge. The chains run through QN, so a chain with an odd number of flops inverts.
- The reset synchronizer flops stay out of the chains, because ``test_mode`` forces their output inactive.
- Clock gates are ICGs behind ``mud_clock_gate`` with SE driven by ``scan_en``.
- The RTL declares ``scan_in[15:0]`` and ``scan_out[15:0]`` and ties ``scan_out`` low until insertion.


Floorplan
=========

Outline
-------

The core is a rectangle at 1.6:1 width to height, set by the row shared with the FFT and cancellation
blocks, sized for 53% starting utilization (cell area plus macro area over core area, before scan, taps and
repair)::

    A_macros = 2 x 16.72 x 84 + 2 x 16.72 x 42 + 4 x 8.36 x 28
             = 2,808.96 + 1,404.48 + 936.32 = 5,149.76 um²
    A_core   = (A_cells + A_macros) / 0.53
    W        = sqrt(1.6 x A_core),   H = sqrt(A_core / 1.6)

W and H are rounded to whole sites and rows. Each 1,000 um² of synthesized cells adds 1,887 um² of core.
The outline was frozen with the RTL (ecd6a9d), from the synthesis of run full-2's floorplan, and
``flow/config.mk`` holds it (``MUD_CORE_WIDTH``, ``MUD_CORE_HEIGHT``), so a later synthesis no longer moves it.
The synthesis of 0a5e22e, which keeps register names, has 10,560.9 um² of cells, 53.24% of the frozen core.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - A_macros
     - 5,149.76 um²
   * - A_cells, synthesized standard-cell area
     - 10,514.9 um²
   * - A_core
     - 29,556.0 um², rounded to 29,511.0 um² (53.08%)
   * - W x H, core
     - 217.296 x 135.810 um (1.600:1)
   * - W x H, die (2.16 um margin)
     - 221.616 x 140.130 um

The outline is frozen at RTL freeze. Macros, halos and the antenna corridor take about a third of the core,
so we also report the utilization of the free area (core less macros and halos) at every stage. Scan adds
about 8%, hold buffers on macro pins about 5%, and repair and the tree 10 to 20% on top of the start.

Placement
---------

::

     north: axil_*, irq, clk, axil_clk, resets, scan (centre)
     +-----------------------------------------------------------------+
     | CH0 | CH1 |  regs, sequencer                   | packer | OUT0  |
     |     |     |  P store (4 x 64x64)               |        | OUT1  |
     | ingest    |  lane 0 | pivot, reciprocal | lane 1|        |       |
     |== antenna corridor: stage 1 (W) ... repeaters ... stage 2 (E) ==|
     +-----------------------------------------------------------------+
       west: ch_* above, ant_in_* below       east: flt_* above, ant_out_* below

- Data flows west to east: channel banks and ingest, then lanes, P store and pivot, then packer and output
  banks. The wide operand buses (P store to lanes, pivot broadcast) stay local and run east-west. The H read
  bus is 128 bits at low duty.
- The antenna bus keeps a routing corridor of 20 to 25 um along the south edge on M4 and M6, at about 60 to
  70% of their tracks. Stage 1 sits in a column at the west end and stage 2 at the east end, with repeaters
  between. The corridor reserves tracks, not sites, so other cells may be placed in it under a partial
  placement blockage. We judge it at global route by the congestion map.
- The channel banks are 84 um tall. Where they reach into the corridor the bus crosses them on M6, which
  their obstructions (M1 to M4) leave free, and no M4 pin is placed behind a macro.
- Macros keep R0 or MY, so their M4 pins run in M4's direction and face the logic they serve. The two macros
  of a pair face each other across a channel of at least 10 um, which also holds the hold buffers that
  fakeram pins need (about five a pin). Halos are 2 um on the other sides.
- Control sits under the north pins. The registers, ingest, packer and antenna stages are where RVT suits.

The antenna bus in and the channel stream are on the west edge, the bus out and the filter stream on the east
edge, and AXI4-Lite, clocks, resets and scan on the north edge. West and east pins use M4 and M6. Signals use
M1 to M7. ``make check-floorplan`` holds the placed design to the utilization, keep-outs, pin sides, macro
orientation, chains and routing layers.


Power grid and IR
=================

- M1 and M2 followpins, M5 and M6 straps, M7 straps, and M8 and M9 as the upper mesh, the block's only use
  of M8 and M9. Every macro gets M5 straps across its M4 supply pins.
- Static IR drop is at most 2% per rail at the workload's power, with 4 mW per 256x128, 2.5 mW per 256x64
  and 1.5 mW per 64x64 macro (19 mW for the eight). The block is flat, so the whole 2% is this level's.
- Each rail is fed at the SoC's bump sites, assumed on a 40 um grid per rail, each a 10 um segment of M9
  strap. The integration notes state this assumption.
- The two channel banks put 8 mW into about 3,800 um² with their channel, over 2 W/mm² before any cells. We
  therefore run static IR on the floorplan with the macro powers as soon as the grid exists
  (``make ir-floorplan``), and widen M8 and M9 over the bank column if the west side nears the limit.


Clock trees
===========

Both trees are built by the flow's tree builder from their own ports, with BUFx12_ASAP7_75t_L buffers (an RVT
tree gave 420 to 530 ps of insertion at SS and more skew between gated branches), and routed on M4 to M7. The
platform estimates clock wires at the mean resistance of the stack, almost three times that of M5, where the
trunks run, so the tree is built and judged with M5's resistance (``flow/cts.tcl``).

- The builder would give the SRAMs and register files a tree of their own and clock them well ahead of the
  registers around them. Their twelve clock pins (one on each bank, a read and a write clock on each
  register file) come off the clock net before the tree is built. Afterwards ``flow/cts_repair.tcl`` finds
  the leaf of the nearest register on the same clock and gives each macro a buffer of the tree's cell fed by
  the net that feeds that leaf's buffer, so a macro is clocked at the depth of the registers that feed and
  sample it. A macro clock pin loads 25 fF against under 1 fF for a register, and in run3, where the pins
  joined the leaf itself, a register file's two pins slowed their leaf's edge to 90.8 ps at TT (at most 60).
- Gated branches. The RTL's 104 clock gates (ICGx1_ASAP7_75t_R) drive 6,971 of the 10,619 ``clk``
  registers. The builder clocks the gates from a tree of their own, builds each gate's subtree from the gate,
  and balances the subtrees against the free registers with delay buffers chosen from its own estimate of each
  subtree's insertion delay. That estimate is coarse, and a gate whose registers lie far apart gets a long
  subtree: on the placement that cfc7135 builds (12 threads) the gates' means came 47 ps before to 61 ps
  after the free registers' mean at SS, and the antenna bus's two gates, whose 528 registers each lie along
  the south edge and near the north pins, spread their own registers over 70 ps. The tree stage therefore
  works in these steps, the last of them in the ECO on the routed database:

  1. Before the tree (``flow/cts.tcl``) every gate becomes ICGx4_ASAP7_75t_L, and its registers are split by
     k-means into groups within ``MUD_GATE_RADIUS`` (40 um, Manhattan) of their centre; each further group
     gets a clone of the gate on the same clock, enable and test enable, and each gate and clone stands at its
     group's centre. The clones' shared enable net is repaired for slew before the tree.
  2. The builder builds the trees.
  3. After it (``flow/clock_balance.tcl``), with the clocks propagated and placement wires, every gate is
     brought to the free registers' mean by steps measured on the built tree. The builder's own balance
     leaves the gates 45 ps before to 56 ps after it (rel5's placement), and delay buffers ahead of a gate
     toggle on every cycle whatever its enable: in release 1.2 the free tree's root was delayed to the latest
     gate, and the 525 BUFx2 that this put ahead of the gates took 0.88 of its 8.05 mW of clock power at TT.
     So, in order:

     a. A clock buffer whose loads are all clock buffers (or the builder's dummy loads), above registers, and
        whose farthest load's input arrives 12 ps or more after its output drives a star of long wires, which
        slows the edge at every load. It gets a clone of its own cell on its input net, half way to the
        farther of two k-means groups of its loads, and that group moves to the clone. On rel7's placement the
        builder's ``clkbuf_5_10__f_clk_regs`` drove eight leaf buffers among the ingest's input registers,
        40 um west of it, with 27.5 ps of wire: their registers came 25 to 29 ps after the free registers' mean, and the
        free registers spread over 43.0 ps at SS. Tried on rel9's tree-stage database (the same placement,
        built without the step), it split four buffers and left 30.4 ps; moving or resizing that one buffer
        instead left 34.7 to 36.3 ps.
     b. A gate more than 5 ps late moves its clock pin up the gates' own tree, to the input net of the buffer
        that drives it, where that comes nearer the mean (a step of one buffer's delay, as measured); nets with
        free registers or macros below are left alone, so the registers' tree keeps its balance, and buffers
        left without a load are removed.
     c. The free tree's root gets buffers of the tree's cell (about 22 ps each at SS) up to the latest gate left.
     d. A gate still more than 5 ps off takes the faster (late) or slower (early) flavour on itself and on every
        buffer of its subtree, kept only where it comes nearer: a share of the gate's whole delay to its
        registers (66 to 133 ps at SS for twelve gates read on rel5's placement), with no cell added and nothing
        that toggles while the gate is closed.
     e. A gate still early gets BUFx2 ahead of it (about 18 ps each); one that a buffer leaves late gives one
        back, and no gate is moved back the way an earlier round moved it. Leaves still 20 ps or more early get
        buffers ahead of their sinks, at the sinks' centre, and the gates are balanced again, once more after
        legalization.
     f. A gate still more than 5 ps off takes the SLVT (if late) or RVT (if early) flavour of ICGx4, a step of a
        few ps with the same footprint, kept only if it comes nearer the mean: in rel3 the BUFx2 step of
        18.2 ps left gates up to 9.2 ps off at the tree stage, and one of them ended 17.5 ps late on the final
        database (at most 15).

     Trials on the gates' clock pins (runs/rel6.rst) showed why the moves stay on the gates' tree: gates tapped
     on the registers' tree, or anywhere across the gates' tree, landed up to 48 ps from where the arrivals
     before the move foretold, as each move loads a net that other gates or registers share.
  4. Routing moves each gate's registers against the free ones again: in rel4 by -4.7 to +11.1 ps (mean
     +3.1) from the tree stage to the final extracted database, which left one gate at +15.1 ps. The ECO on
     the routed database (``flow/eco.tcl``) therefore reads each gate's offset with the extracted
     parasitics, and a gate more than 10 ps off takes the faster (if late) or slower (if early) flavour on
     itself and every buffer below it, kept only where the gate comes nearer the mean and hold stays met.
     Flavours share footprints, so no wire changes.

  On that placement this took the ``clk`` registers' spread at SS from 126.7 ps (the earlier tree
  stage) to 30.1 ps, with every gate's mean within 8.9 ps of the free registers' (trial tree, placement
  wires). The earlier flow's steps for port registers (gate moves, late-leaf feeds, early-leaf and branch
  moves, and scan chain ends moved to registers near the mean) are no longer needed and have left it; rel3
  signed off port skew without them. The leaf-buffer moves left too, but rel3's sign-off then read 64.3 ps
  of clock-pin slew at TT on ten registers of one ingest slot (at most 60), which is what run4's move had
  mended, so the move is back: a leaf buffer that the builder leaves more than 10 um outside its sinks' box
  moves to their centre, before the balance. In release 1.2 (rel5, runs/rel5.rst) the final extracted
  database has the ``clk`` registers within 34.8 ps at SS and every gate's mean within -7.0 to +9.5 ps of the
  free registers'; the balance's delay buffers cost clock power (8.05 mW at TT for the workload, 7.22 in
  release 1.1). In release 1.3 (rel6, runs/rel6.rst), with the moves up the gates' tree and the subtree
  flavours of step 3, 45 BUFx2 stand ahead of the gates; the final extracted database has the ``clk``
  registers within 35.0 ps at SS, every gate's mean within -13.0 to +14.0 ps of the free registers' (routing
  had moved some up to +31.4 ps before the routed ECO's trim), and clock power reads 7.11 mW. In release 1.4
  (rel10, runs/rel10.rst), on a new placement of the current RTL where step 3a split four buffers, the final
  extracted database has the ``clk`` registers within 35.5 ps at SS, every gate's mean within -13.1 to
  +11.9 ps of the free registers', and clock power reads 7.17 mW.
- Every path between ``clk`` and ``axil_clk`` is timed single-cycle on the shared edge, with the port skew in
  its uncertainty. The small register tree reaches its registers far earlier than the core tree, so
  ``flow/cts_repair.tcl`` puts buffers of the tree's own cell at the root of ``axil_clk`` until the two mean
  arrivals at SS agree within half a buffer (13 buffers, 4.7 ps on full-2's placement).
- After the tree the constraints are read again with ``clock_tree_built`` set, so the port budgets count from
  the registers' mean clock arrival, and setup and hold are repaired at both corners with 10 ps of hold margin.
- ``flow/clock_report.tcl`` writes the insertion delay and skew of each clock at each corner to the flow's
  report ``4_clock.txt``.


Routing
=======

Signals use M2 to M7 and clocks M4 to M7, and M8 and M9 carry only the power mesh. Global routing must end
without overflow before detailed routing starts. The platform reduces every layer's resources by 25% for global
routing, which left M2 crowded (53% used) and M5 almost empty (7%), and detailed routing met 26,000 violations
after its first pass, most of them on M2. ``flow/global_route.tcl`` reduces M2 by 50%, M3 and M4 by 35% and
M5 to M7 by 20%, which moved a quarter of M2's wire to M5 and M6 without overflow (run cts2). The flow
repairs timing once more after global routing, with wires estimated from the routes, and then repairs
antennas, routes in detail (at most 30 passes) and fills. The estimated wires fall short of the extracted ones
on long nets (in run3 a port buffer 190 um from its pin read 270 ps of slew at SS estimated and 476 ps
extracted), so slew is repaired there with a 40% margin, to 192 ps.

The last misses are repaired on the routed database by a scripted ECO stage (``make eco``, ``flow/eco.tcl``):
parasitics are extracted in a session of their own (``flow/eco_extract.tcl``, since extraction drops the
router's patches from its session's database) and read at both corners. A setup miss is first met by Vt swaps
on the failing paths: a cell's LVT and SLVT flavours have the RVT cell's size and pins, so the wires and the
extracted parasitics stand. A swap that adds a slew violation or a hold miss is taken back. On run3's routed
database 14 swaps took setup from -8.2 to +2.2 ps. A pin over its slew limit then gets its driver's faster
flavour, and a hold miss a slower flavour on its path where setup allows. What remains is repaired by sizing
and buffering, the cells that are not new or resized are locked while the new ones are legalized, and only
the nets of new and resized cells are routed again. On this block that routing walks the whole die in each
pass, and in run4 it stopped twice with DRT-1231 on untouched pins, so ``make eco ECO_NEW_CELLS=0`` stops
after the swaps and leaves the rest to sign-off. With nothing to repair the routed database passes on
unchanged. The final stage then fills, reports and writes the GDS.


Stages and the build folder
===========================

Each stage of the flow (synthesis, floorplan, placement, tree, routing, ECO, final) is kept while its key
holds: the key of the stage before, its command and the content of its inputs, with ``flow/config.mk`` read by
section (``scripts/stage.py``). A changed key removes the stage and every later one, so an edited hook script
redoes its stage even though the flow's own rules, which compare dates, do not list it, and a fresh checkout
beside a kept build folder reuses every stage whose inputs are the same. The thread count is not part of the
key; each stage's log names the count it ran with.



Vt plan and leakage recovery
============================

The first closure may use any Vt. RVT is the base (registers and clock tree), LVT serves most logic, and
SLVT is kept for the critical paths of the lanes and the reciprocal.

Leakage recovery then runs as an ECO on the frozen, routed database (sign-off configuration ``mud_eco`` with a
``[frozen]`` table). It swaps cells that have slack to slower Vt of the same footprint, with no new routing,
until SLVT is at most 28% and RVT at least 30% of the cells, counted over logic, register and clock cells (no
fill, tap or decap). Setup and hold must still be met at SS and FF. We report leakage at TT and the cell
share per Vt before and after the ECO.


What has been run
=================

- The reciprocal's ranges over every f, the error table and the figure for case C1, all from the model
  alone, by scripts that are not kept.
- ``model/gen_vectors.py`` has written its error report, which states that the model is within the limits.
- The ten bench runs pass at the current RTL in the sign-off bench check, and the CI runs them with coverage
  and mutants. The workload run gives the PRB rate of section Work and schedule.
- The engine's own testbench gives the loop figures of section Update loop and the rate at LANES = 4.
- The benches catch 26 of sign-off's 30 mutants over all modules (19 of 20 in control logic). The corners run
  holds a PRB that leaves a detected layer's P entry (2, 7) in the store so that a stray lane write to it
  saturates, which catches the clean flag of row 2 stuck at 1. The four left were traced in the RTL and in
  probes of the eight runs, none of which is kept. A stuck bit 0 of the reciprocal estimate's last sum row only
  lowers an odd total by one, which the shift by 5 drops, so that mutant is equivalent. Carry bit 48 of lane 1's
  real product reaches the 40-bit term only at a product shift of 9 or more, where both operands are at most
  2^22. The detection write guard moved from age 17 to 16 only gates clean issue, and no clean can issue while
  a detection phase (21 cycles at least) runs. ``ctx_copied[1]`` stuck at 1 cannot be reached from the ports, so
  no test catches it. The mutated read feeds only the pivot's start check, and there it can change a start only
  while the clean buffer fills behind the running task, with the engine idle, a task ready and the next context
  free. In every other case the gap that keeps a new task's diagonal reads behind the running task's last one
  holds the start back longer than the copy age does (46 cycles into an update against 41, for example), a ready
  buffer gives the lanes to its clean phase first, and a taken or empty buffer lets the start through. The buffer
  fills behind the running task only when the task before it copies out during the running task's A phase, which
  happens once the clean phase ahead has emptied the buffer or that task has reached its copy age. The eight
  scale products then take free multiplier cycles around the running task's own fixed steps, which begin at age
  13 in a detection stage and leave ages 11 to 15 and 20 to 23 free in an update, so the buffer is ready well
  before the engine goes idle. None of these ages depends on the data, the stalls or the batch sizes. In cycles
  from the running task's start:

  .. list-table::
     :header-rows: 1

     * - running task
       - task before copies out, latest
       - clean buffer ready, latest
       - engine idle, earliest
     * - update
       - 10
       - 26
       - 32
     * - detection stage
       - 4
       - 16
       - 22

  We checked this on the RTL of ecd6a9d with a probe of the state in the nine bench runs, in 84 runs of the top
  testbench at other seeds (random, stalls and malformed at seeds 3 to 30) and in 400 runs of the engine
  testbench over packer stalls, drain periods and batch gaps. The state never occurred, and the table's figures
  are the extremes of those runs. The nine bench runs also pass with the mutant. The engine testbench now fails a
  run that reaches the state and prints the smallest margin between the buffer becoming ready and the engine
  going idle, which is 6 cycles in each of its five runs (CI's engine step at 72b9b9a). With a detection stage's
  copy age raised from 25 to 33 in a copy of the RTL, that check failed case sustained from cycle 6,652 on while
  every record still matched.
- Runs full-1 and full-2 (runs/) took the RTL at ecd6a9d through synthesis, placement and the clock trees,
  and full-2 on to global routing and two passes of detailed routing; it was stopped in the third. Run run3
  took the same RTL through the whole flow to the GDS and the first whole sign-off run (SIGNOFF FAIL, 21
  checks passing; the failing items stand in signoff/pending). Run run4 took run3's placement through the
  tree, routing, an ECO of Vt swaps and a whole sign-off run (SIGNOFF FAIL, 24 checks passing). run5 took the
  synthesis of 0a5e22e to global routing, and run6 the same with the mended tree of 2a87964. Their figures
  are in runs/ and in the README.
