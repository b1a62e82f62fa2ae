Senna-DOA functional specification
==================================

Senna-DOA estimates the azimuth and the residual Doppler of every radar detection of one 77 GHz corner radar. The
radar has 4 transmitters (TX slots, index m) and 8 receive channels (index r), which form a 32-element virtual array.
For each detection the CFAR detector delivers 32 complex samples and a descriptor. The block corrects each TX slot
for the detection's coarse Doppler bin, forms a 64-point beam spectrum, takes its peak and refines azimuth and
residual Doppler with up to three Newton iterations. It returns one result per detection, in arrival order.

The ports, their timing and the register map are specified in the interface description (Senna-DOA interface,
sections "Ports" and "Registers"). This document specifies what the block computes and when it accepts and returns
data. Every quantity that a bench or the reference model compares is defined here bit for bit.

Number formats
--------------

* Samples are signed 16-bit two's complement I and Q values.
* ``x >>> s`` is an arithmetic shift right (rounding towards minus infinity). ``sat(v, w)`` clamps v to the range of
  a w-bit signed number. ``bitlen(v)`` of a non-negative integer is the number of bits of its binary form (0 for 0).
* ``round(v)`` is ``floor(v + 0.5)``.
* Every sum in the refiner is exact: its registers are wide enough for the worst-case input.

Virtual array
-------------

The element index is ``n = 8 m + r`` (0 to 31). The receive channels are spaced half a wavelength apart and the
transmitters 8 half-wavelengths apart, so that a far-field target gives a linear phase ramp over n. The index is used
in the same way by gather, beam, refine and the reference model. An integrator with another antenna geometry must
reorder the receive channels or TX slots in the detector.

Input stream and framing
------------------------

A detection is 16 beats of ``snap_data``. Beat ``2r + w`` carries word w (0 or 1) of receive channel r.

.. list-table:: Snapshot word
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - I of TX slot 2w
   * - 31:16
     - Q of TX slot 2w
   * - 47:32
     - I of TX slot 2w+1
   * - 63:48
     - Q of TX slot 2w+1

``snap_desc`` is sampled on the beat that carries ``snap_last``. Bits 31:20 are the detection ID, 19:10 the range bin,
9:2 the coarse Doppler bin k (signed, -128 to 127) and 1:0 are reserved. The range bin is not used by the block.

Ingest counts beats from 0. The following rules decide which detections are kept.

.. list-table:: Framing rules
   :header-rows: 1

   * - event
     - action
   * - beat 15 with ``snap_last``
     - the detection is committed
   * - ``snap_last`` on beat 0 to 14
     - the detection is discarded, the framing-error status bit is set, and the next beat is beat 0 of a new detection
   * - beat 15 without ``snap_last``
     - the detection is discarded and counted, and the framing-error status bit is set, at beat 15. Every beat up to
       and including the next beat with ``snap_last`` is dropped; the beat after it is beat 0. A detection that
       arrives whole within the dropped beats is lost too, and is not counted as a second discard
   * - reset or clear
     - a partly received detection is discarded, a drop ends, and the next beat is beat 0 of a new detection

An early ``snap_last`` therefore marks a detection boundary, and the detection that follows it is kept. After a reset
or clear in the middle of a detection, the rest of that detection arrives as a short detection that ends with an early
``snap_last``. It is discarded with a framing error, and the detection after it is kept. Every discarded detection
increments the discard counter. A partial detection lost to a reset or clear is not counted and does not set the
framing-error bit. A discarded detection never produces a result and never takes a store slot.

Doppler correction
------------------

Gather multiplies TX slot m of every receive channel by ``exp(-j 2 pi m k / 1024)``. For m = 0 the sample is passed
unchanged. For m = 1 to 3 the phase index is ``p = (m k) mod 1024`` and ``(c, s) = lookup_a(p)``, then

.. code-block:: text

   y_i = sat((x_i * c + x_q * s) >>> 15, 16)
   y_q = sat((x_q * c - x_i * s) >>> 15, 16)

The corrected sample is element n of the detection's snapshot-buffer entry.

Sine and cosine tables
----------------------

Tables A and B are 256 words of 32 bits each. Software loads both at boot with the same contents, word i being

.. code-block:: text

   C_i = round(32767 cos(2 pi i / 1024))     bits 15:0
   S_i = round(32767 sin(2 pi i / 1024))     bits 31:16

A lookup of the 10-bit phase index p uses the quadrant ``q = p[9:8]`` and the word ``i = p[7:0]``.

.. list-table:: Quadrant mapping
   :header-rows: 1

   * - q
     - cosine
     - sine
   * - 0
     - C_i
     - S_i
   * - 1
     - -S_i
     - C_i
   * - 2
     - -C_i
     - -S_i
   * - 3
     - S_i
     - -C_i

Negation is in 16 bits, so -(-32768) is -32768.

The block computes with whatever the tables hold; it does not check their contents. Gather uses table A. Refine
lane 0 uses table B. Where a second lane is built (``ROT_LANES`` = 2), lane 1 uses table A, and lane 0 rotates the even
elements and lane 1 the odd ones.

Beam spectrum
-------------

The beam unit computes a 64-point radix-2 decimation-in-frequency FFT of ``a[n]``, where ``a[n]`` is element n of the
entry for n < 32 and zero for n = 32 to 63. The twiddle factors are constants,
``Wr_t = round(32767 cos(2 pi t / 64))`` and ``Wi_t = -round(32767 sin(2 pi t / 64))`` for t = 0 to 31. Stage s = 0 to
5 has the span ``h = 32 >> s``. For every position a with ``a & h = 0``, with ``b = a + h`` and ``t = (a mod h) << s``,

.. code-block:: text

   A'_i = (A_i + B_i) >>> 1                       (and likewise for Q)
   d_i  = A_i - B_i
   d_q  = A_q - B_q
   B'_i = sat((d_i * Wr_t - d_q * Wi_t) >>> 16, 16)
   B'_q = sat((d_i * Wi_t + d_q * Wr_t) >>> 16, 16)

Every stage reads only the results of the stage before it, so the order of butterflies within a stage is free. After
stage 5, position i holds bin ``bitrev6(i)`` of the spectrum, scaled by 1/64. The peak is the bin k with the largest
``X_i^2 + X_q^2``. Of equal values the lowest bin wins.

Newton refiner
--------------

The refiner keeps an azimuth estimate U (22 bits, unsigned, in 2^-16 FFT bins, modulo 64 bins) and a residual
Doppler estimate D (16 bits, signed, in 2^-10 Doppler bins). It starts with ``U = peak << 16`` and ``D = 0``. One
iteration has the following steps.

1. Phase of each element, in 2^-12 table points (22 bits, modulo 1024 points):
   ``P_n = (U n + 4 D m) mod 2^22``. The table index is ``p = P_n[21:12]`` and the fraction is ``f = P_n[11:4]``.
2. Interpolated table value, with ``(c, s) = lookup_b(p)`` and ``w = 201 f``:
   ``c' = c - ((s w) >>> 23)`` and ``s' = s + ((c w) >>> 23)``. This first-order correction resolves phase steps of a
   fraction of a table point, which the residual Doppler needs (one Doppler bin moves TX slot m by m table points).
3. Rotation of element n of the entry: ``y_i = (x_i c' + x_q s') >>> 15`` and ``y_q = (x_q c' - x_i s') >>> 15``.
4. Exact complex sums over the 32 elements, with weights 1, n, m, n^2, n m and m^2:
   ``S0, S1a, S1b, S2aa, S2ab, S2bb``.
5. Block scaling. ``e = max(0, bitlen(max(|S0_i|, |S0_q|)) - 19)``. Then ``s0 = S0 >>> e`` (20 bits, no clamp
   needed), ``s1a = sat(S1a >>> (e + 4), 22)``, ``s2aa = sat(S2aa >>> (e + 8), 22)``, ``s1b = sat(S1b >>> e, 22)``,
   ``s2ab = sat(S2ab >>> (e + 4), 22)`` and ``s2bb = sat(S2bb >>> e, 22)``, each component alike. The extra shifts
   express the azimuth in units of 16 times the element phase step, which balances the Hessian.
6. Gradient and Hessian of the beam power:

   .. code-block:: text

      Ga  = s0_i s1a_q - s0_q s1a_i
      Gb  = s0_i s1b_q - s0_q s1b_i
      Haa = s1a_i^2 + s1a_q^2 - (s0_i s2aa_i + s0_q s2aa_q)
      Hab = s1a_i s1b_i + s1a_q s1b_q - (s0_i s2ab_i + s0_q s2ab_q)
      Hbb = s1b_i^2 + s1b_q^2 - (s0_i s2bb_i + s0_q s2bb_q)

7. Scaling to 18 bits. ``fg = max(0, bitlen(max(|Ga|, |Gb|)) - 17)`` and
   ``fh = max(0, bitlen(max(|Haa|, |Hab|, |Hbb|)) - 17)``. ``ga = Ga >>> fg`` and ``gb = Gb >>> fg``; ``haa``, ``hab``
   and ``hbb`` are shifted by fh. The gradient keeps its own scale because it is small near the optimum.
8. 2x2 solve: ``det = haa hbb - hab^2``, ``Na = hab gb - hbb ga`` and ``Nb = hab ga - haa gb``. The step is singular
   when ``det <= 0`` or ``haa >= 0`` (the Hessian is not negative definite). Otherwise

   .. code-block:: text

      qa = sign(Na) * floor(|Na| * 2^(15 + fg - fh) / det)
      qb = sign(Nb) * floor(|Nb| * 2^(21 + fg - fh) / det)

   and the step is also singular when ``|qa|`` or ``|qb|`` reaches 2^16 (a determinant too small for the numerator).
   A negative exponent is a shift right of ``|N|``. A singular step sets ``qa = qb = 0`` and the singular status bit.
9. Update: ``dU = (qa * 20861) >>> 14`` and ``dD = (qb * 20861) >>> 18``; ``U = (U + dU) mod 2^22`` and
   ``D = D + dD`` (16-bit two's complement).

The refiner runs three iterations, and stops after the first singular one. The step, gradient, Hessian and
determinant registers of the last iteration keep their values until the result register is loaded.

The beam power is taken from the last iteration's sums, before its update. With ``P = s0_i^2 + s0_q^2`` and
``L = bitlen(P)``, the exponent is ``L + 2 e`` and the mantissa is the six bits after the leading one
(``(P >> (L - 7)) & 63`` for L of 7 or more, ``(P << (7 - L)) & 63`` below). For P = 0 both are 0.

Accuracy
^^^^^^^^

Measured by the model's unit test ``test_accuracy_statistics`` on 200 noise-free single targets of amplitude 12,000
(azimuth uniform over 64 bins, Doppler uniform from -128.5 to 127.5 bins with k the nearest bin, random phase)
whose FFT peak lies within 0.35 bin of the true azimuth, on U and D before the result fields truncate them: azimuth
error at most 0.00016 bin and residual Doppler error at most 0.022 bin after three iterations. The test holds them
to 0.0003 bin and 0.03 bin. The result fields add up to 0.001 bin (azimuth) and 0.008 bin (Doppler) of truncation.

The residual Doppler is weakly determined by a 32-element array, since a Doppler shift of TX slot m looks almost like
an azimuth shift. Its error grows quickly with noise (1.7 bins RMS at 47 dB array signal-to-noise ratio in the model),
so the azimuth is the main result. From a start more than about 0.4 bin from the target the quadratic model predicts
a Doppler step of more than the quotient range, and the step is singular: the result is then the peak bin with the
singular flag.

Result
------

.. list-table:: Result word ``res_data``
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:52
     - detection ID
     - from the descriptor
   * - 51:36
     - azimuth
     - ``U[21:6]``, unsigned, 2^-10 FFT bin, modulo 64 bins
   * - 35:20
     - refined Doppler
     - ``(k << 7) + (D >>> 3)``, signed 16 bits, 2^-7 Doppler bin
   * - 19:8
     - beam power
     - exponent in bits 19:14, mantissa in bits 13:8
   * - 7
     - reserved
     - 0 (convergence flag of a later revision)
   * - 6:3
     - reserved
     - 0
   * - 2
     - singular
     - the last iteration's step was singular and was set to zero
   * - 1:0
     - iterations
     - number of iterations run (1 to 3)

One FFT bin is 1/64 cycle of phase per element, so the direction sine is ``2 u / 64`` for half-wavelength spacing,
with u taken in the range -32 to 32 bins.

Pipeline and throughput
-----------------------

The block accepts one detection every 16 cycles while the store has a free slot, and completes one detection every
256 cycles in sustained operation. The stages and their budgets are those of the implementation plan (Senna-DOA
implementation plan, section "Pipeline"). Results leave in the order in which their detections were committed.

.. list-table:: Cycle budgets, each measured and reported by the block
   :header-rows: 1

   * - figure
     - bound
     - start and end
   * - refiner iteration
     - 68 cycles
     - from the start of an iteration (or of the detection) to the estimate update
   * - snapshot-buffer loop
     - 480 cycles
     - from gather's first write of an entry to refine's last element read of it, less the cycles in which the
       entry waits for beam or refine to finish the other entry and those in which a finished result waits for the
       result register
   * - descriptor wait
     - 256 cycles
     - from a descriptor's entry into the ingest queue to its write into the ring
   * - table access wait
     - 68 cycles
     - from a register-port table request to its service

Each bound is an assertion in the RTL, and the worst value since reset is readable in the performance registers.

Back-pressure
^^^^^^^^^^^^^

The result register is the only output buffer. While it is full and ``res_ready`` is low, the refiner holds its
finished result, the beam unit holds its peak, gather stops when both snapshot-buffer entries are in use, and the
store fills. ``snap_ready`` falls when the store has no free slot. With ``res_ready`` low the block takes 132
detections, 128 of them in the store. No detection is lost to back-pressure.

Control
-------

* ``enable`` (control register) gates ingest: while it is 0 ``snap_ready`` is low. Detections already stored are
  processed. A detection in progress resumes when ``enable`` returns to 1.
* ``clear`` (control register) empties the store, the descriptor queue and ring, the snapshot buffer, beam and refine
  within one cycle. A result already in the result register stays there until it is taken, as does one that enters
  it in the cycle in which the clear acts, so after the clear is acknowledged at most one result can still arrive.
  Status, counters and tables are kept. A detection whose snapshot-buffer entry is released in the cycle of the
  clear is not counted in the loop figure.
* A register-port access to a table waits for a cycle in which the table's port is free. Lookups of the pipeline have
  priority. Writing a table while detections are processed changes their results from the next lookup on.

Reset
-----

``rst_n`` asserts asynchronously in both clock domains. Each domain releases it through its own two-stage
synchronizer. In the core domain the synchronized reset then passes one release register for each unit (ingest,
descriptor ring, store, gather, snapshot buffer, beam, refine, tables, result and the register block's core side),
all of which sample it on the same edge. The core domain therefore leaves reset three ``clk_core`` edges after
``rst_n`` rises, or four when the rise falls inside the first stage's recovery window, and the register domain two
or three ``clk_csr`` edges. A register request in the first ``clk_csr`` cycle after the register domain's release
thus always finds the core domain out of reset. The minimum width of a ``rst_n`` pulse is 40 ns (two ``clk_csr``
periods).

* During reset ``snap_ready``, ``res_valid`` and ``csr_ack`` are low, so no port accepts or offers a transfer.
* Reset clears every register of the pipeline, the status, counters, control (``enable`` = 0) and the result
  register. SRAM contents, including the sine and cosine tables, are kept.
* A reset ends any register access under way. ``csr_req`` must be low when ``rst_n`` rises, and the host issues an
  access that was not acknowledged again. A request raised after ``rst_n`` rises is served once the register domain
  has left reset.
* A reset that asserts while a register-port write to a table is under way can change the table's inputs inside
  its setup window, so the tables must be loaded again after such a reset.
* In test mode (``test_mode`` = 1) the synchronizers and the release registers are bypassed, so that scan controls
  the resets.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop on one of 8 chains (``scan_in``/``scan_out``). ``scan_en`` = 1 selects shift.
``test_mode`` = 1 bypasses the reset synchronizers and release registers and clocks the register domain from
``clk_core``. With ``test_mode`` = 1 and ``scan_en`` = 0 the block otherwise works as in operation. Clock gates have
a test enable driven by ``scan_en``, so that every flip-flop shifts. Outside test mode ``scan_en`` and ``test_mode``
must be 0. ``scan_out`` is 0 in the RTL, before chain insertion.

Later revisions
---------------

Two functional changes follow the base revision (Senna-DOA implementation plan, section "Designed in for the ECOs").

* Step limit: the applied angle step is clamped to plus or minus half an FFT bin and the Doppler step to a quarter of
  a Doppler bin, and a step whose Hessian is not negative definite is replaced by a fixed fraction of the gradient.
  The change sits between the step registers and the estimate registers.
* Convergence flag: result bit 7 and status bit 2 are set when the last applied angle step exceeds 1/16 bin. The step
  compared is the one that the step limit selected and clamped, which is why the base holds step, gradient, Hessian
  and determinant until the result register loads.

Revision with the step limit and convergence flag
-------------------------------------------------

The revision adds a step limit to the refiner and a convergence flag to the result. Everything that this section
does not change is as in the base revision. Both changes are made on the routed base, so the ports are unchanged.

Step limit
^^^^^^^^^^

The step limit lies between the step registers and the estimate registers and replaces the update of step 9 of the
iteration. The step registers still hold the base's step: the Newton step, or zero for a singular step.

1. Selection. A singular step (step 8) is replaced by the gradient step ``dU = ga >>> 2`` and ``dD = gb``. Any other
   step keeps ``dU = (qa * 20861) >>> 14`` and ``dD = (qb * 20861) >>> 18``.
2. Clamp. ``dU' = min(max(dU, -32768), 32768)`` and ``dD' = min(max(dD, -256), 256)``, which is plus or minus half an
   FFT bin of azimuth and a quarter Doppler bin.
3. Update. ``U = (U + dU') mod 2^22`` and ``D = D + dD'`` (16-bit two's complement).

* The Hessian is negative definite when ``det > 0`` and ``haa < 0``. A determinant of 0 or ``haa`` = 0 counts as not
  negative definite, as in the base's singular rule, and ``hbb`` needs no test because the two conditions make it
  negative.
* A quotient out of range (step 8) also takes the gradient step, because its Newton step lies beyond both clamps
  (a magnitude of 83,443 or more for dU, or of 5,215 or more for dD) and the divider gives no direction for it.
* The fraction is a quarter of ``ga`` for the azimuth and the whole ``gb`` for the Doppler. In the coordinates of the
  solve, in which ``qa`` counts 2^-15 and ``qb`` 2^-21 units, both are the same fraction (pi 2^-19) of the gradient,
  so the step points along the gradient.
* ``ga`` and ``gb`` carry the gradient's own scaling (step 7), so the gradient step is a fixed fraction of the
  gradient's direction. Its azimuth part is at most 32,768 (half a bin) and never reaches the clamp beyond that.
* Rounding. ``ga >>> 2`` rounds towards minus infinity. The clamp acts on the integer step and adds no rounding. Its
  bounds are symmetric, and a step of exactly plus or minus 32,768 or 256 passes unchanged.
* The estimates, the next iteration and the convergence flag all see the applied step ``dU'``, ``dD'``.
* The loop control is unchanged. A singular iteration still ends the loop and sets the singular flag and status bit,
  so the applied step of such a last iteration is its gradient step.

On the 200 targets of the accuracy test (model unit test ``test_accuracy_statistics_with_step_limit``) the azimuth
error is at most 0.00017 bin, as in the base, and the residual Doppler error at most 0.23 bin (0.022 bin in the base).
The first Newton steps of the residual Doppler are often several bins (3.7 bins for a target 0.4 bin from the peak),
and the clamp lets D move a quarter bin an iteration, so three iterations no longer reach the base's Doppler accuracy.
The test holds the errors to 0.0003 bin and 0.3 bin. The test ``test_gradient_steps_move_towards_the_targets`` uses
100 pairs of targets 0.3 to 1.2 bin apart whose first step is singular, the first of amplitude 8,000 at 1 to 62 bins,
the second 0.3 to 1 times as strong with a random phase, both at Doppler 0. On them the mean azimuth error to the
nearer target falls from 0.449 bin to 0.422 bin.

Convergence flag
^^^^^^^^^^^^^^^^

.. list-table:: Changes of the revision at the ports and registers
   :header-rows: 1

   * - field
     - base
     - revision
   * - ``res_data[7]``
     - 0 (reserved)
     - convergence flag: 1 when the magnitude of ``dU'`` of the last iteration run exceeds 4,096 (1/16 FFT bin)
   * - ``STATUS`` bit 2
     - 0 (reserved)
     - sticky convergence bit, set by every result with the flag, cleared by writing 1 (RW1C)

* The flag compares the applied step of the last iteration run. A magnitude of 4,096 gives 0 and one of 4,097
  gives 1. The clamp cannot change the comparison, since 4,096 lies inside it, but the selection does: a singular
  last iteration is judged by its gradient step.
* The step, gradient and singular registers hold their values until the result register loads, so the flag is formed
  in that cycle and loaded with the result. ``res_data[7]`` has its own flip-flop in the result register.
* The status bit is set in the core cycle in which a result with the flag enters the result register. A result that
  a clear removes before it reaches the result register never sets it.
* A write of 1 to bit 2 of ``STATUS`` in the core cycle in which a result sets the bit leaves it set, as for the other
  status bits. A read of ``STATUS`` returns the bits as they stand at the start of the core cycle in which the request
  arrives, the cycle in which a write acts.
* ``clear`` keeps the bit, as it keeps the other status bits. Reset clears the bit and the result register with its
  flag.
* The step limit adds no flip-flop, because the singular register already holds the selection from the step load to
  the result. The convergence flag adds exactly two: ``res_data[7]`` and ``STATUS`` bit 2, both constant in the base.
* The gradient registers load 16 cycles and the azimuth step register 2 cycles before the update that reads them, so
  their paths through the step limit to the estimate registers are timed over two cycles, and the revision's RTL
  asserts that neither loads in the cycle before an update.
