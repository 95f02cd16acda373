Martin-DMD specification
========================

Martin-DMD is a single-channel direct-sequence spread-spectrum demodulator. It
takes complex samples from a dual 10-bit ADC at 28.8 MS/s, strips the carrier,
searches code phase and Doppler with a segmented matched filter, tracks the
signal with a code loop and a carrier loop, and sends one soft symbol per
coherent window to the host on a 12-pin port. A 10 MHz SPI slave sets the
registers and loads the code and pilot memories. The chip is built flat as one
level, ``dmd_chip``, in IHP SG13G2 with a core clock of 115.2 MHz.

This document is the reference for the RTL, the reference model in ``model/``
and the testbench. The externally visible behaviour is restated, with the
ordering rules, in the interface specification (``doc/interface.rst``).

Parameters and rates
--------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``MF_TAPS`` (T)
     - 96
     - matched filter length in chips and coherent window in chips; a
       multiple of 8 from 96 to 160, set to the value whose netlist is nearest
       32,000 cells at the first synthesis (see the synthesis record in
       ``runs/``)
   * - ``clk``
     - 115.2 MHz (8.68 ns)
     - core clock, four cycles per ADC sample
   * - ``adc_clk``
     - 28.8 MHz (34.72 ns)
     - ADC sample clock, from the same board reference as ``clk``
   * - chip rate
     - 7.2 Mchip/s
     - four ADC samples, two decimated samples, eight core cycles per chip
       slot pair
   * - code length (L)
     - 2\ :sup:`CODE_LOG2` chips
     - 65,536 chips at reset; 128 to 65,536 by ``CODE_LOG2``
   * - symbols per code period (S)
     - floor(L / T)
     - 682 at L = 65,536 and T = 96, with a tail of 64 chips
   * - frame
     - 8 code periods
     - the span of the pilot pattern

The core runs on a fixed timeline. A sample strobe rises every fourth core
cycle and a decimated strobe every eighth. The strobes never stop while
``rst_n`` is released, so every unit that counts samples stays aligned with
real time through front-end resets and FIFO errors. A strobe whose sample is
missing carries the sample value zero and the flag ``invalid``.

Signal format
-------------

The transmitted chip sequence is the code c[0..L-1] repeated without gaps. The
code is loaded by the host into the code memory, one bit per chip; bit value 0
is the chip +1 and bit value 1 is the chip -1.

Symbols start at each code epoch (chip 0). Symbol k of a code period covers
chips kT to kT + T - 1 for k = 0 to S - 1. The last L mod T chips of a period
carry no symbol and are skipped by the correlators. With T = 96 that is the
last 64 chips of a period for an even ``CODE_LOG2`` (65,536 chips among them)
and the last 32 for an odd one; with T = 128 no chip would be skipped.

A frame is eight code periods. Symbol k of period p of a frame is a pilot
symbol when k mod ``PILOT_SPACING`` is 0, and a data symbol otherwise. Pilot
symbols of a frame are numbered i = 0, 1, 2, ... in order of transmission, and
pilot i carries the known bit ``pilot[i mod 4096]`` from the pilot memory
(bit 0 is +1, bit 1 is -1). The number of pilots in one period is
P\ :sub:`p` = ceil(S / ``PILOT_SPACING``), so pilot i of the frame is pilot
i mod P\ :sub:`p` of period floor(i / P\ :sub:`p`).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - input
     - output
   * - ADC capture
     - ``adc_capture``
     - ``adc_i``, ``adc_q`` (offset binary) on ``adc_clk``
     - 10-bit two's complement I and Q
   * - sample FIFO
     - ``sample_fifo``
     - one sample per ``adc_clk``
     - one sample per 4 core cycles, with ``invalid``
   * - carrier NCO
     - ``carrier_nco``
     - sample strobe, ``carrier_rate``
     - 8-bit cosine and sine
   * - complex mixer
     - ``complex_mixer``
     - sample, cosine, sine
     - 11-bit I and Q
   * - decimator
     - ``decimator``
     - two mixer samples
     - 8-bit tracking sample, 4-bit acquisition sample, every 8 cycles
   * - matched filter
     - ``matched_filter``
     - acquisition samples, code segments
     - eight complex partial sums (9 bits) per decimated sample
   * - Doppler combiner
     - ``doppler_combiner``
     - partial sums
     - one squared magnitude (24 bits) per cycle, bins 0 to 7
   * - integrator
     - ``integrator``
     - squared magnitudes
     - accumulated bin values (32 bits), read-add-write in four SRAMs
   * - peak search
     - ``peak_search``
     - bin values of the last segment of a dwell
     - peak, second peak, mean, peak position
   * - code memory
     - ``code_memory``
     - requests from tracker, matched filter, SPI
     - 64-bit code words
   * - code NCO
     - ``code_nco``
     - ``code_rate``
     - code phase (chip index and fraction)
   * - code generator
     - ``code_generator``
     - code phase, code words
     - early, prompt and late chips, window marks
   * - correlators
     - ``correlators``
     - tracking samples, chips
     - E, P, L and half-window prompt sums per window
   * - code loop
     - ``code_loop``
     - E, L, ``carrier_adjust``
     - ``code_rate``
   * - carrier loop
     - ``costas_loop``
     - prompt sums, pilot bits
     - ``carrier_adjust``
   * - pilot memory
     - ``pilot_memory``
     - requests from lock control and SPI
     - 16-bit pilot words
   * - lock control
     - ``lock_control``
     - dwell results, loop results
     - state, ``lock``, search and tracking controls
   * - symbol port
     - ``symbol_port``
     - soft symbols
     - ``sym_clk``, ``sym_valid``, ``sym_data``
   * - SPI slave
     - ``spi_slave``
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - register accesses, ``spi_miso``
   * - register file
     - ``register_file``
     - register accesses
     - control fields, status, ``irq``
   * - memory BIST
     - ``memory_bist``
     - ``bist_en``
     - ``bist_done``, ``bist_fail``
   * - clock and reset
     - ``clock_reset``
     - ``rst_n``, ``test_mode``, ``scan_en``, clocks
     - domain resets, test clocks

Front end
---------

ADC capture
~~~~~~~~~~~

``adc_i`` and ``adc_q`` are registered on the rising edge of ``adc_clk`` and
converted from offset binary to two's complement by inverting bit 9. Each
captured pair is written to the sample FIFO in the next ``adc_clk`` cycle. No
sample is written while ``rst_n`` or the front-end reset is asserted.

Sample FIFO
~~~~~~~~~~~

The FIFO holds 16 samples of 20 bits (I in bits 19:10, Q in bits 9:0). Write
and read pointers are 5-bit binary counters, passed to the other side as Gray
code through two-stage synchronizers. The write side drops a sample when it
sees the FIFO full.

The read side owns the sample strobe, a 2-bit counter that wraps every four
core cycles and is reset only by the core reset. At each strobe:

1. While the FIFO has not started, the strobe carries ``invalid``. The FIFO
   starts at the first strobe at which the synchronized fill level is 8 or more.
   That strobe still carries ``invalid``, and the next one pops the first
   sample.
2. Once started, a strobe with a fill level of 1 to 11 pops one sample.
3. A fill level of 0 is an underflow. The strobe carries ``invalid`` and the
   FIFO stops, so that it starts again at half full.
4. A fill level of 12 or more is an overflow. The read pointer is advanced so
   that 8 samples remain, and the strobe carries ``invalid``.

An underflow or overflow raises the pulse ``fifo_error`` for one core cycle and
sets bit ``FIFO_ERR`` of ``IRQ_STATUS``. Because both clocks come from one
reference, the fill level stays within one sample of 8 in normal operation. An
error moves the sample timeline against the signal by about 8 samples (2
chips), so lock control treats it as a loss of code phase.

Carrier NCO and mixer
~~~~~~~~~~~~~~~~~~~~~

The carrier NCO is a 32-bit phase accumulator θ that steps by ``carrier_rate``
at every sample strobe, where ``carrier_rate = CARRIER_FREQ + carrier_adjust``
(32-bit, modulo 2\ :sup:`32`, one unit is 28.8 MHz / 2\ :sup:`32`). The phase
used for a sample is the value before the step. The table index is
p = θ[31:24]. With the quarter table
``Q[j] = round(127 * sin(2π (j + 0.5) / 256))`` for j = 0 to 63, and
quadrant h = p[7:6], j = p[5:0]:

.. list-table::
   :header-rows: 1

   * - h
     - sine
     - cosine
   * - 0
     - Q[j]
     - Q[63 - j]
   * - 1
     - Q[63 - j]
     - -Q[j]
   * - 2
     - -Q[j]
     - -Q[63 - j]
   * - 3
     - -Q[63 - j]
     - Q[j]

The mixer multiplies the sample by e\ :sup:`-jθ`, with arithmetic right shifts
(rounding towards minus infinity)::

   mix_i = (x_i * cos + x_q * sin) >>> 7
   mix_q = (x_q * cos - x_i * sin) >>> 7

Both results fit 11 bits. An invalid sample gives mix_i = mix_q = 0 and stays
invalid. The NCO phase is reset only by the core reset, so a front-end reset
leaves the carrier phase untouched.

Decimator
~~~~~~~~~

The decimator adds mixer samples in pairs, the first of a pair being the one at
an even sample strobe count (a 1-bit phase reset only by the core reset). With
the 12-bit sums s_i, s_q and the shift ``DEC_SHIFT`` (0 to 7):

* tracking sample ``t = sat8(s >>> DEC_SHIFT)``, range -128 to 127;
* acquisition sample ``a = sat4(s >>> (DEC_SHIFT + 2))``, range -8 to 7.

The pair is invalid when either sample is. Each output carries the decimated
sample index J, a 17-bit counter that counts every decimated strobe from the
core reset, valid or not.

Acquisition
-----------

Search schedule
~~~~~~~~~~~~~~~

The search tests 256 code-phase hypotheses at half-chip steps (a window of 128
chips) and eight Doppler bins in each dwell. A dwell is ``DWELL_SEGS``
segments of 256 decimated samples (2,048 core cycles). In segment m of a dwell
the matched filter holds the T code chips starting at chip K\ :sub:`m`. Within
a dwell K advances by 128 chips per segment, the same as the signal, so every
hypothesis keeps its bin and accumulates one coherent result per segment.

At a dwell boundary the matched filter steps K by 256 chips, which moves the
search to the next window. The window number ``w`` of a dwell is
(K\ :sub:`0` / 128) of its first segment, modulo L / 128. It labels the code
that the dwell starts with; because K also advances within a dwell, normal
dwells advance the window number by ``DWELL_SEGS`` + 1. A search starts with
K\ :sub:`0` = 128 * ``SEARCH_START`` at the first decimated sample with
J mod 256 = 0 at which the shadow code is loaded and the filter holds 2T - 1
samples taken since the search was enabled. At a search start the shadow code
is loaded right after the enable, long before the filter holds 2T - 1 samples.

The peak of a dwell is known only after the next dwell has started. When lock
control finds a detection, it raises ``search_return`` during the first
segment of the next dwell. At the end of that segment the step is 0 chips,
which returns the hypotheses to the detected window, and a new dwell (the
verify dwell) starts there. The dwell that the return cuts short gives no
result. With ``DWELL_SEGS`` 1 that dwell is complete and gives its result,
which verification does not take. ``search_return`` is taken at segment sample 32 or
earlier; one raised later applies at the following segment boundary.

While lock control is in VERIFY, every dwell boundary steps 128 chips, so the
verify dwells repeat the detected window.

A dwell in which any decimated sample is invalid is discarded: its peak result
is marked invalid, and the next dwell repeats the same window (step 128 chips
at its boundary). An acquisition reset abandons the current dwell and starts a
new dwell at the window number w of the dwell that it cuts or, in VERIFY and
in a dwell that started in VERIFY, at the detected window. Lock control takes
w from the matched filter at each dwell start in SEARCH.

Matched filter
~~~~~~~~~~~~~~

The filter keeps the last 2T - 1 acquisition samples x[J]. With the code
segment bits b\ :sub:`k` = c[(K + k) mod L] and chip values
v\ :sub:`k` = 1 - 2 b\ :sub:`k`, the partial sum of segment s (0 to 7) at
sample J is::

   P_s(J) = sum over k = sT/8 .. (s+1)T/8 - 1 of  v_k * x[J - 2(T - 1 - k)]

Chip T-1 meets the newest sample. Each P\ :sub:`s` is complex with 9-bit
signed parts (-128 to 128). The shadow code register is loaded from the code
memory during the segment, starting at segment sample 32, with the words that
hold chips K\ :sub:`m` + 128 to K\ :sub:`m` + T + 255, so that both a 128-chip
and a 256-chip step can be taken at the boundary (a 0-chip step reuses the
active code). The segment of the step taken is copied to the active register
on the first sample of segment m + 1.
Samples before the segment's first sample are those of the previous segment,
so the filter output is continuous.

Each output carries its tags: segment sample index n (0 to 255), first and
last segment of the dwell, K of the segment, J of the segment's sample 0 (J0),
the window number, and ``invalid`` (any of the 2T - 1 samples used).

Doppler combiner
~~~~~~~~~~~~~~~~

In the eight cycles after a set of partial sums arrives, the combiner forms bin
d = 0 to 7, one per cycle, at the frequency offset (d - 4) / (T chips)::

   Y_d = sum over s = 0..7 of  P_s * exp(-j 2π s (d - 4) / 8)

A rotation by r = (s (d - 4)) mod 8 eighths of a turn is exact for even r and
for odd r is::

   u = rotate_even(P_s, r - 1)
   rotate(u, 1) = ( ((u_i + u_q) * 181) >>> 8 , ((u_q - u_i) * 181) >>> 8 )

where rotate_even by 2 gives (u_q, -u_i), by 4 gives (-u_i, -u_q) and by 6
gives (-u_q, u_i). The sums Y are 12-bit signed. The bin value is the squared
magnitude ``mag = Y_i^2 + Y_q^2`` (24 bits). The Doppler offset of bin d in
carrier NCO units is (d - 4) * 2\ :sup:`30` / T (2\ :sup:`23` at T = 128).

Integrator
~~~~~~~~~~

Bin (n, d) lives in integration SRAM d mod 4 at address 2n + floor(d / 4). The
SRAM of bin d is read in the cycle the bin enters the integrator and written
two cycles later, so a read and a write of one SRAM never fall in one cycle.
The new value is ``min(old + mag, 2^32 - 1)``; in the first segment of a dwell
it is ``mag``, without a read. The integrator forwards every written value, with
its tags, to the peak search.

Peak search
~~~~~~~~~~~

During the last segment of a dwell, the peak search takes each written value v
of bin (n, d), in write order, and updates:

* if v > max: when \|n - n_max\| > 2 the old max becomes the second peak; then
  max = v, n_max = n, d_max = d;
* else, when \|n - n_max\| > 2 and v > second: second = v;
* sum = sum + v (43 bits).

All three start at zero in each dwell (n_max starts at 0). After the last bin,
the dwell result is given with ``dwell_done``: max, second, mean = sum >> 11,
n_max, d_max, K and J0 of the last segment, the window number, and ``invalid``.

Detection
~~~~~~~~~

A valid dwell result is a detection when ``16 * max > ACQ_THRESH * mean`` and
``max > second + (second >> 2)`` (the peak is at least 1.25 times the second
peak outside its lobe).

The Doppler offset (d - 4) * 2\ :sup:`30` / T is truncated towards zero when T
is not a power of two. The code phase found is kept in half chips as
``H = 2K - J0 - n_max + 2T - 2`` (modulo 2L): at decimated sample J the
prompt chip position is (H + J) / 2 chips. The carrier offset found is
(d_max - 4) * 2\ :sup:`30` / T.

Acquisition statistics
~~~~~~~~~~~~~~~~~~~~~~

The reference model gives the following rates at T = 96, ``ACQ_THRESH`` 96,
``DWELL_SEGS`` 2 and the reset loop gains, for a signal of amplitude 28 in
uniform noise of amplitude 80 on each ADC input (about 7 dB below the noise per
sample). They come from ``model/lock_statistics.py --runs 100`` (noise seeds
1000 to 1099, code, pilot and data seeds 77 times the run number, four
scenarios of 100 runs each).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - false detections per dwell that holds noise only
     - 82 of 1,072 (7.6%)
   * - verify dwells whose peak is not in the nearest Doppler bin
     - 35 of 400 (9%), from 1 of 100 at no residual to 25 of 100 at -27 kHz
   * - runs that locked in the end
     - 400 of 400
   * - runs that lost the signal once before locking
     - 9 of 400

A wrong bin comes from a data transition inside the filter span, which spreads
the peak into the neighbouring bin. A false detection of a noise window costs
a verify dwell, because that verify dwell fails. With a short code (512 chips)
and a strong clean signal, a sidelobe of the partial correlation can pass
detection and the verify dwells, and the chip then pulls in and tracks on the
wrong code phase until lock detection ends it.

Tracking
--------

Code NCO and replica
~~~~~~~~~~~~~~~~~~~~

The code phase is a 16-bit chip index ``chip`` and a 32-bit fraction
``frac``. At each decimated strobe the replica chips of that sample are taken
from the phase, then ``frac + code_rate`` is formed and its carry advances the
chip index (modulo L). With the code bits c[]:

* prompt chip = c[chip];
* early chip = c[chip + frac[31]], half a chip ahead;
* late chip = c[chip - 1 + frac[31]], half a chip behind.

``code_rate`` is 2\ :sup:`31` (half a chip per sample) plus the loop terms.
Lock control loads the phase when tracking starts: at decimated sample J,
chip = ((H + J) >> 1) mod L and frac = ((H + J) mod 2) * 2\ :sup:`31`.

The code generator holds the code words of the previous, current and next 64
chips and requests the next word from the code memory when the prompt enters a
new word. The request is served first by the code memory, and the word reaches
the correlator input registers exactly four cycles after the request.

Correlators
~~~~~~~~~~~

A window is the T chips of one symbol: it starts on the decimated sample at
which the prompt chip index enters kT (k = 0 to S - 1) and ends before the
sample at which it enters (k + 1)T or, for the last symbol, the code epoch.
Samples whose prompt lies in the skipped tail of a period are not
accumulated. For each sample x (8-bit tracking sample) the correlators add
v\ :sub:`E` x, v\ :sub:`P` x and v\ :sub:`L` x to 19-bit complex accumulators
E, P and L, and v\ :sub:`P` x to P1 while the prompt lies in the first T/2
chips of the window. At the end of a window they dump E, P, L, P1 and
P2 = P - P1, with the symbol index k and ``invalid``. A window is invalid when
any of its samples was invalid, or when the front end was reset during it.

Code loop
~~~~~~~~~

For a valid window, with the envelope ``env(z) = max(|z_i|, |z_q|) +
(min(|z_i|, |z_q|) >> 1)``::

   e_E = env(E); e_L = env(L)
   D = ((e_E - e_L) << 10) / max(e_E + e_L, CODE_FLOOR)    (truncated, 12-bit signed)
   code_rate = 2^31 + ((carrier_adjust * CODE_AID) >>> 16) + D * DLL_GAIN * 2^8

The division truncates towards zero. An invalid window holds ``code_rate`` and
``carrier_adjust``. The update completes 15 cycles after the dump (see
fixed latencies).

Carrier loop
~~~~~~~~~~~~

``carrier_adjust`` (32-bit signed) is the loop's correction to the carrier NCO
frequency. Lock control loads it with the carrier offset found by the search
when tracking starts.

The angle function ``atan2q(y, x)`` returns the angle of (x, y) in units of
2\ :sup:`-16` turn as a 16-bit value taken modulo 2\ :sup:`16`. Its inputs are
28-bit signed, and it works on 30-bit signed x and y and a 16-bit angle z:

1. z = 0; if x < 0, then x = -x, y = -y and z = 0x8000.
2. For i = 0 to 13: if y < 0, then x, y, z = x - (y >>> i), y + (x >>> i),
   z - A[i]; otherwise x, y, z = x + (y >>> i), y - (x >>> i), z + A[i].
3. The result is z.

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (the
angles atan(2\ :sup:`-i`) in 2\ :sup:`-16` turn, rounded).

* Frequency pull-in (FLL): with P1 and P2 each shifted right (>>>) by 6 bits,
  ``cross = P1_i P2_q - P1_q P2_i`` and ``dot = P1_i P2_i + P1_q P2_q``.
  The error is ``f = atan2q(cross, dot)`` and the update is
  ``carrier_adjust += f * FLL_GAIN``. One bin of offset turns the prompt by
  half a turn between the halves, so the range is one bin either way. A gain
  of G removes G / 256 x 128 / T of the measured error in one update. The
  reset values of the loop gains and of ``FLL_THRESH`` are those that the
  reference model found to lock most reliably at T = 96, 7 dB below the noise
  per sample: they are the values that locked best at T = 128 (``FLL_GAIN`` 64,
  ``FLL_THRESH`` 2048, ``PLL_GAIN1`` 128, ``PLL_GAIN2`` 32) scaled by 128 / T,
  so each update removes the same share of the error per window.
* Phase tracking (Costas): with the sign s = +1 or -1 of the known pilot bit
  times the polarity (pilot symbols, after pilot sync) or of P\ :sub:`i` (all
  other symbols; the sign of 0 is +1), the
  error is ``e = atan2q(s P_q, s P_i)`` and the second-order filter is::

     freq_int += (e * PLL_GAIN2) >>> 1
     carrier_adjust = freq_int + ((e * PLL_GAIN1) >>> 1)

  A gain G corrects G / 256 x 128 / T of the phase error over one window.

  ``freq_int`` is loaded with ``carrier_adjust`` at the handover from pull-in.

An invalid window holds both rates.

Lock control
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - code
     - action
     - leaves to
   * - IDLE
     - 0
     - nothing
     - SEARCH when ``CONTROL.RUN`` is 1
   * - SEARCH
     - 1
     - dwells step through the windows
     - VERIFY on a detection (``search_return`` raised), or PULLIN at once when
       ``VERIFY_DWELLS`` is 0
   * - VERIFY
     - 2
     - ``VERIFY_DWELLS`` dwells on the detected window
     - PULLIN when each is a detection with n_max within 2 and d_max within 1
       of the detection's; SEARCH on the first that is not (an invalid dwell
       is repeated)
   * - PULLIN
     - 3
     - code loop and FLL run
     - PILOT_SYNC after four successive windows with \|f\| < ``FLL_THRESH``;
       at the 16th window of the pull-in, PILOT_SYNC if each of the last four
       valid windows had \|f\| < 0x2000 (an eighth of a turn), and LOST
       otherwise
   * - PILOT_SYNC
     - 4
     - Costas loop (decision-directed) runs, candidates counted
     - TRACK after ``SYNC_PILOTS`` pilot symbols
   * - TRACK
     - 5
     - Costas loop pilot-aided, symbols sent
     - LOST when the lock count reaches 0
   * - LOST
     - 6
     - reacquisition
     - SEARCH at once, starting at ``SEARCH_START``

Entering LOST or IDLE clears ``carrier_adjust`` and ``freq_int`` and sets
``code_rate`` to 2\ :sup:`31`. The pilot candidate and polarity (``STATUS``
bits 7:5 and 8) keep their values through LOST and SEARCH and are cleared when
the next pull-in starts. Writing ``CONTROL.RUN`` with 0 returns to IDLE
from any state. A FIFO error in SEARCH or VERIFY discards the current dwell.
In PULLIN, PILOT_SYNC or TRACK it clears ``lock`` at once and goes to LOST when
every window that ended before its sample is decided and the window machine has
finished its pilot reads, so up to one window decision later, 13 to 39 cycles
after ``smp_fifo_error``, and no handover to PILOT_SYNC or TRACK starts in
between. The tracker reset returns lock control to IDLE; if ``RUN`` is still 1
it goes on to SEARCH at ``SEARCH_START``.

On leaving VERIFY (or SEARCH) for PULLIN the search stops, and at the next
decimated strobe the code NCO is loaded from H of the last dwell result and
``carrier_adjust`` from its Doppler bin. The correlators then wait for the
first window start, so the first dump covers a whole window.

Pilot sync tests the eight candidate code periods of the frame. For each pilot
symbol in PILOT_SYNC (its index i in the period known from the symbol index k),
the candidate c counts ``a_c += (sign(P_i) == pilot bit (c P_p + i)) ? +1 : -1``.
Candidate c names the frame period of the first pilot counted; when the count
runs over a code epoch, the pilots of later periods are compared with the bits
of period (c + periods elapsed) mod 8. After ``SYNC_PILOTS`` pilots the
candidate with the largest \|a_c\| wins (the lowest c on a tie), and the polarity
is -1 when its a_c is negative. The pilot
counter then runs from that candidate, and every soft symbol and pilot
comparison is multiplied by the polarity.

Lock detection runs in PULLIN, PILOT_SYNC and TRACK. A valid window is good when
``env(P) > LOCK_THRESH`` and, after the polarity, \|P\ :sub:`i`\| > 2 \|P\ :sub:`q`\|
(in PULLIN only the first condition). The lock count (0 to 15, starting at 8
when tracking starts) adds 1 for a good window and subtracts 2 for a bad one,
within its range. ``lock`` rises at the first window end in TRACK at which the lock count is 15,
and falls on leaving TRACK. In PULLIN, PILOT_SYNC and TRACK a lock count of 0 goes to LOST.
The windows of a pull-in are counted from its first dump, valid or invalid, and
a loss at the 16th window comes at that window's decision, as a loss by the
lock count does. The lock count keeps the value of the window that went to LOST
until the next pull-in loads 8.
``LOCK_GAINED`` is set when ``lock`` rises and ``LOCK_LOST`` when LOST is
entered. ``DETECT`` is set on every detection and ``DWELL_DONE`` at every
valid dwell result.

Pull-in one bin off
~~~~~~~~~~~~~~~~~~~

Pull-in starts from the Doppler bin of the last verify dwell, which can be the
neighbour of the bin nearest the signal. The start error is then one bin
(75 kHz at T = 96) minus the residual when the peak moved toward the residual,
and one bin plus the residual when it moved away. Inside the FLL's range of one
bin the FLL pulls in as from the nearest bin, only over more windows. Beyond
one bin the half-window angle wraps and the FLL drives the carrier away from
the signal, where the prompt envelope of a strong signal can still pass
``LOCK_THRESH`` through the sidelobes of the window. Such a pull-in ends by its
16th window, mostly in LOST; where its last angles are small, near two bins
off or by chance, it hands over off the signal and lock detection ends it
later. The search then starts again at ``SEARCH_START``.

The reference model's pull-ins started at a chosen error
(``model/pullin_starts.py --runs 20``, T = 96 and 160) give the outcome by
signal. With a clean signal of amplitude 69 or 104, every start up to 0.85 bin
hands over, and a start beyond one bin enters LOST by its 16th window in 15 to
20 of 20 runs, the others pulling in on the signal or, in at most 2 of 20,
handing over off it and losing lock later. At the statistics' signal (amplitude
28 in noise of amplitude 80), starts up to 0.85 bin hand over in 18 to 20 of 20
runs and a start 0.96 bin off in 9 (T = 96) and 14 (T = 160) of 20, the others
losing lock first, and a start beyond one bin pulls in on the signal in up to 7
of 20 runs and enters LOST by its 16th window in the rest. All but 5 of the
1,200 runs lock within three searches.

The testbench's ``offbin`` run checks three cases of the model: ``offbin_p20k``
and ``offbin_m20k`` start 55 kHz off with residuals of +20 and -20 kHz and
must lock without a loss, and ``offbin_lost`` starts 79 kHz off (one bin plus
4 kHz) and must enter LOST, reacquire from the nearest bin and lock. In each
case the pull-in, the loss and the lock come at the decimated samples of the
model's run of the case, within the tolerance that the testbench states.

Symbol output
~~~~~~~~~~~~~

In TRACK each valid window of a data symbol gives the soft symbol
``sat10((polarity * P_i) >>> SYM_SHIFT)`` to the symbol port. Pilot symbols and
invalid windows send nothing.

Fixed latencies
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - stages
   * - code word request to correlator input
     - 4
     - address at the SRAM, DOUT register at the SRAM pins, transport
       register, chip select into the correlator input register
   * - correlator dump to new ``code_rate`` and ``carrier_adjust``
     - 15
     - dump register (1), envelope or product and angle (3 for envelopes and
       products, CORDIC in the next 5), division and loop filter products (3),
       carrier aiding product (2), rate register (1)

Both the FLL and the Costas update take exactly 15 cycles from the dump strobe
to the new rates. RTL assertions check both latencies in every run.

Tracking timeline
~~~~~~~~~~~~~~~~~

The fixed latencies place every tracking event on the sample timeline. The
decimated strobe of sample J falls in the cycle of the sample strobe of ADC
sample 2J + 2, because the mixer takes three cycles and the decimator one. The
reference model follows this timeline, so its correlator sums and loop state
equal the RTL's bit for bit.

.. list-table::
   :header-rows: 1

   * - event
     - time
     - derivation
   * - dwell result of a last segment with J0
     - between the strobes of J0 + 256 and J0 + 257
     - the last bin of sample J0 + 255 leaves the integrator
   * - code NCO load, start of PULLIN
     - decimated strobe of J0 + 259, phase H + J
     - detection test and state change, then the first decimated strobe in
       PULLIN
   * - carrier load (Doppler bin of the verify dwell)
     - from the NCO step of ADC sample 2J + 3, J the load sample
     - written at the strobe of ADC sample 2J + 2
   * - dump of a window
     - 4 cycles after the decimated strobe of J, the first sample after the
       window
     - code NCO, replica and correlator input registers
   * - new ``code_rate``
     - from the code NCO step of sample J + 3
     - written 15 cycles after the dump
   * - new ``carrier_adjust``
     - from the carrier NCO step of ADC sample 2J + 7
     - written 15 cycles after the dump, which is the strobe of ADC sample
       2J + 3

The carrier update reaches the step of ADC sample 2J + 7 for any loop latency
from 13 to 16 cycles and the step of 2J + 8 from 17 cycles on. The
testbench compares ``CARRIER_ADJUST`` and ``STATUS`` with the model's loop
state of the case after every window, so it holds the loop latency within 16
cycles. The exact count of 15 is held by the RTL assertions alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - contents
   * - ``u_ram_integ0`` to ``u_ram_integ3``
     - ``sram_512x32``
     - integration bins
   * - ``u_ram_code0``, ``u_ram_code1``
     - ``sram_512x64``
     - code word w (chips 64w to 64w + 63, chip 64w + b in bit b) in
       ``u_ram_code0`` at w / 2 for even w and in ``u_ram_code1`` at
       (w - 1) / 2 for odd w
   * - ``u_ram_pilot``
     - ``sram_256x16``
     - pilot bit i in word i >> 4, bit i mod 16

Every wrapper ties ``A_DLY`` to 1 and the bit masks to all ones, and registers
``A_DOUT`` directly at the macro pins. ``A_CLK`` and ``A_BIST_CLK`` share one
clock net.

The read register is clocked through the wrapper's own clock gate, whose
enable is the read strobe ``read_pending``. This flop on ``clk`` takes the read
commands of both ports at the edge at which the macro reads, so the gate passes
the next edge and the read register takes the macro's output one edge after
each read. The register holds between reads, which equals loading it in every
cycle, because the macro's output changes only at a read.

.. list-table::
   :header-rows: 1

   * - wrapper
     - read strobe takes
   * - ``sram_512x32``
     - ``ren | bist_ren``
   * - ``sram_512x64``, ``sram_256x16``
     - ``men & ren | bist_men & bist_ren``

The strobe is not selected by ``bist_en``. A read through the port that the
macro ignores still sets it, and the register then takes the macro's unchanged
output at one extra edge. A functional read during BIST therefore returns the
data of the macro's last read. The integrator and the BIST controller raise a
read only with the macro enable, so the integration buffers' strobe gives the
same edges without the enable terms. In the pilot SRAM the enable terms keep
the strobe low while the BIST reads addresses 256 to 511, for which its macro
enable is low.

The code memory serves one request per SRAM per cycle, in the order tracker,
matched filter, SPI. Because words are interleaved, two neighbouring words can
be read in one cycle. The pilot memory serves lock control first and SPI
second.

Registers
---------

Registers are 16 bits wide and addressed by 7 bits. Reserved bits read 0.
Reset values apply after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CHIP_ID``
     - R
     - 0x4D44
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``RUN``; bits 1, 2, 3 ``FE_RESET``, ``ACQ_RESET``, ``TRK_RESET``
       (write 1 to pulse the reset, read 0)
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - bits 2:0 lock state, bit 3 ``lock``, bit 4 FIFO started, bits 7:5 pilot
       candidate, bit 8 polarity negative, bits 12:9 lock count
   * - 0x03
     - ``IRQ_STATUS``
     - R, W1C
     - 0x0000
     - bit 0 ``FIFO_ERR``, bit 1 ``DETECT``, bit 2 ``LOCK_GAINED``, bit 3
       ``LOCK_LOST``, bit 4 ``DWELL_DONE``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - one enable per ``IRQ_STATUS`` bit
   * - 0x05
     - ``CODE_LOG2``
     - RW
     - 16
     - bits 4:0, code length 2^n chips, 7 to 16 (values outside are clamped)
   * - 0x06
     - ``DWELL_SEGS``
     - RW
     - 4
     - bits 7:0, segments per dwell, 1 to 255 (0 reads as 1)
   * - 0x07
     - ``ACQ_THRESH``
     - RW
     - 96
     - bits 7:0, detection ratio max / mean in sixteenths
   * - 0x08
     - ``SEARCH_START``
     - RW
     - 0
     - bits 8:0, first window of a search
   * - 0x09, 0x0A
     - ``CARRIER_FREQ``
     - RW
     - 0
     - carrier NCO base frequency, low and high half
   * - 0x0B
     - ``DEC_SHIFT``
     - RW
     - 3
     - bits 2:0
   * - 0x0C
     - ``PILOT_SPACING``
     - RW
     - 4
     - bits 4:0, 1 to 16 (0 reads as 1)
   * - 0x0D
     - ``VERIFY_DWELLS``
     - RW
     - 1
     - bits 3:0, 0 to 15
   * - 0x0E
     - ``FLL_GAIN``
     - RW
     - 85
     - bits 7:0
   * - 0x0F
     - ``PLL_GAIN1``
     - RW
     - 171
     - bits 7:0
   * - 0x10
     - ``PLL_GAIN2``
     - RW
     - 43
     - bits 7:0
   * - 0x11
     - ``DLL_GAIN``
     - RW
     - 16
     - bits 7:0
   * - 0x12
     - ``CODE_AID``
     - RW
     - 472
     - carrier aiding ratio in 2^-16: 2 x 7.2 MHz / carrier frequency
       (472 for a 2.0 GHz carrier)
   * - 0x13
     - ``FLL_THRESH``
     - RW
     - 1536
     - pull-in handover bound on \|f\|
   * - 0x14
     - ``LOCK_THRESH``
     - RW
     - 256
     - envelope threshold of the lock detector
   * - 0x15
     - ``CODE_FLOOR``
     - RW
     - 64
     - floor of the code discriminator's normalizer
   * - 0x16
     - ``SYNC_PILOTS``
     - RW
     - 16
     - bits 7:0, pilots counted in pilot sync (0 reads as 1)
   * - 0x17
     - ``SYM_SHIFT``
     - RW
     - 6
     - bits 3:0
   * - 0x20, 0x21
     - ``PEAK_MAX``
     - R
     - 0
     - last valid dwell's max, low and high half
   * - 0x22, 0x23
     - ``PEAK_MEAN``
     - R
     - 0
     - its mean, low and high half
   * - 0x24
     - ``PEAK_POS``
     - R
     - 0
     - bits 7:0 n_max, bits 10:8 d_max
   * - 0x25
     - ``PEAK_WINDOW``
     - R
     - 0
     - bits 8:0 window number of the last valid dwell
   * - 0x26, 0x27
     - ``CARRIER_ADJUST``
     - R
     - 0
     - ``carrier_adjust``, low and high half
   * - 0x28, 0x29
     - ``HYP_COUNT``
     - R
     - 0
     - hypotheses integrated since the last search start or acquisition
       reset (32 bits)
   * - 0x2A, 0x2B
     - ``HYP_CYCLES``
     - R
     - 0
     - core cycles from the first to the last of those hypotheses, inclusive
   * - 0x2C
     - ``SYMBOL_COUNT``
     - R
     - 0
     - soft symbols sent, modulo 2^16
   * - 0x30
     - ``MEM_ADDR``
     - RW
     - 0
     - bit 15 memory (0 code, 1 pilot), bits 9:0 word address
   * - 0x31
     - ``MEM_DATA``
     - RW
     - 0
     - memory window, see below

A read-only 32-bit register (``PEAK_MAX``, ``PEAK_MEAN``, ``CARRIER_ADJUST``,
``HYP_COUNT``, ``HYP_CYCLES``) is read low half first. Reading the low half
latches the high half, so the pair is consistent; each pair has its own latch.
``CARRIER_FREQ`` reads back both halves as written.

The memory window moves code words in four 16-bit parts, most significant part
first, and pilot words in one part. A write of ``MEM_DATA`` stores a part; the
last part of a word writes the word to the memory at ``MEM_ADDR``, and
``MEM_ADDR`` then advances by one. A read of ``MEM_DATA`` returns the next part
of the word at ``MEM_ADDR``, read from the memory when its first part is taken;
the last part advances ``MEM_ADDR``. Writing ``MEM_ADDR`` restarts the part
count. For the pilot memory bits 7:0 of ``MEM_ADDR`` select the word, and
``MEM_ADDR`` counts on through bits 9:0.

SPI
---

The SPI slave works in mode 0 (CPOL 0, CPHA 0), most significant bit first, up
to 10 MHz. A transfer is framed by ``spi_cs_n`` low:

* write: command byte (bit 7 = 0, bits 6:0 address), then 16-bit words, each
  written to that address;
* read: command byte (bit 7 = 1, bits 6:0 address), one turnaround byte whose
  value is ignored, then 16-bit words read from that address, each read as the
  previous one finishes.

Each complete 16-bit word is handed to the core clock with a toggle through a
two-stage synchronizer; the toggle and the holding word are reset by ``rst_n``
alone, so raising ``spi_cs_n`` never looks like a new word. ``spi_cs_n`` high
holds the bit counter and shift register in reset. After ``rst_n`` is released
the core ignores every SPI word until it has seen ``spi_cs_n`` high through its
synchronizer, so no part of a transfer that a reset cut is accepted.
``spi_miso`` is driven from the falling edge of ``spi_sck``. It is 0 during
the command and turnaround bytes and while ``spi_cs_n`` is high; after each
data word it shows the first bit of the next word, which the host may leave
unread by raising ``spi_cs_n``.

Memory BIST
-----------

While ``bist_en`` is high the BIST controller owns all seven SRAMs through
their BIST ports and runs March C- on each in parallel at core rate:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with words
of all zeros and all ones. ``A_BIST_EN`` rises one cycle after the controller
has held both BIST enables low for one cycle, and both enables stay low for one
cycle before ``A_BIST_EN`` falls. ``bist_done`` rises when the last SRAM has
finished, and ``bist_fail`` is 1 when any read differed. Both hold until
``bist_en`` falls, and then clear. A BIST run overwrites every memory, so the
host reloads the code and pilot memories afterwards.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - port that refuses transfers meanwhile
   * - ``rst_n`` low
     - every flop, the registers to their reset values, the SPI toggle and
       holding word, the ``sym_clk`` divider; the code and pilot memories keep
       their contents
     - 70 ns (2 ``adc_clk`` periods), asserted asynchronously and released
       through a two-stage synchronizer in ``clk`` and in ``adc_clk``
     - all: no sample captured, no SPI word accepted, no symbol sent
   * - ``spi_cs_n`` high
     - the SPI bit counter and shift register
     - one ``spi_sck`` period (100 ns)
     - SPI
   * - ``FE_RESET``
     - ADC capture, sample FIFO, mixer and decimator data; windows that it
       touches are invalid
     - exactly 16 core cycles, generated by the register file; crosses into
       ``adc_clk`` through a reset synchronizer
     - ADC samples are dropped
   * - ``ACQ_RESET``
     - matched filter, Doppler combiner, integrator, peak search; the dwell
       restarts, ``HYP_COUNT`` and ``HYP_CYCLES`` restart, and ``PEAK_*`` are
       kept
     - exactly 16 core cycles
     - none outside the chip
   * - ``TRK_RESET``
     - code NCO and generator, correlators, loops, lock control, symbol port
     - exactly 16 core cycles, asserted and released at the symbol port only
       in the core cycle after ``sym_clk`` rises
     - the symbol port sends nothing

The sample strobe, the decimation phase, the sample index J and the carrier NCO
are reset by ``rst_n`` alone.

``test_mode`` selects the test clocks: every ``adc_clk`` and ``spi_sck`` flop
is clocked from ``clk`` through a test clock multiplexer, and every
asynchronous reset comes straight from ``rst_n``, bypassing the synchronizers,
the software resets and ``spi_cs_n``. It changes only while ``rst_n`` is low
(interface specification, section Test mode). ``scan_en`` shifts the five scan
chains and enables every clock gate.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 8.68 ns, ``adc_clk`` 34.72 ns, ``spi_sck`` 100 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - ``clk`` 40 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - as ``func``

Floorplan and clocking
----------------------

The die is square and set by the pad ring. Each side carries 20 pads in the
package order, each an 80 um I/O cell 180 um deep with a 70 um bond pad outside
it, between 180 um corner cells, with 70 um left for the seal ring. The core is
square and sized from the synthesized netlist so that the standard cells, with
every flop counted at its scan flop's area, and the seven SRAMs (647,212 um2)
fill 52% of it. The physical flow's description derives each figure; the
first full pass (see ``runs/``) gave:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 2400 x 2400 um (5.76 mm2)
   * - core
     - 1677.1 x 1678.3 um, from (361.4, 359.1) um
   * - pad pitch
     - 88 um
   * - standard cells at scan size, start of placement
     - 815,607 um2 (utilization 52.0%)
   * - utilization after routing
     - 55.3%
   * - channel between facing SRAM pin edges
     - 208 um (at least 100 um)
   * - strip between an edge SRAM and the core edge
     - 40 um
   * - clock corridor west of the integration SRAMs
     - 80 um

The integration SRAMs stand in the south-west: ``u_ram_integ2`` and
``u_ram_integ3`` (MX) on the south edge and ``u_ram_integ0`` and
``u_ram_integ1`` (R0) above them, their pin edges facing across a channel that
holds the read-add-write logic and the peak search. The pilot and code SRAMs
stand on the north edge at the west: ``u_ram_pilot`` (R0) at the west end,
``u_ram_code0`` (R0) on the edge and ``u_ram_code1`` (MX) below it, with the
code word registers in the channel between them. The placer puts the matched
filter, the front end near the ADC pads, the tracking units near the north
pads, and the SPI slave, register file and BIST near their pads in the south.

The power grid is a core ring on TopMetal1 and TopMetal2 joined to the six VDD
and six VSS pads, straps of 4 um every 60.48 um on TopMetal1 (vertical) and
TopMetal2 (horizontal), the cell rails on Metal1, and over each SRAM a Metal5
grid that crosses its Metal4 supply pins. Signals are routed on Metal2 to
Metal5.

The clock enters at the ``clk`` pad at the south end of the west side. A trunk
of seven ``sg13g2_buf_16`` stages with double-width, double-spacing wires runs
1,725 um from the pad up the corridor to the core centre, and the tree is built
from its taps, with at most eight sinks on a leaf. The SRAM clock pins are
aimed 0.1 ns ahead of the mean flop, inside the skew window, to help the
6.45 ns read paths. In the release 1.2 run they arrive from 0.194 to
0.073 ns ahead of the mean of the flops that drive their inputs at the slow
corner in ``func`` (integration notes, section SRAM clock report). In ``shift`` the ``adc_clk`` and ``spi_sck`` flops are
clocked from ``clk`` through the test clock multiplexers, which take the clock
from their own taps one stage before the end of the trunk and are balanced
against the core tree. The ``adc_clk`` and ``spi_sck`` trees stay local to the
front end and the SPI slave.

.. list-table::
   :header-rows: 1

   * - clock target
     - limit
   * - insertion delay from the ``clk`` pin
     - 3.5 ns
   * - skew over flops and SRAM clock pins
     - 0.6 ns
   * - hold buffers
     - 8% of standard-cell area

Every flop is a scan flop in one of five chains of equal length (within one),
stitched by location after the first global placement. The flops of each clock
domain follow each other in the chains, in the order ``spi_sck``, ``adc_clk``,
``clk``, so that only three links cross domains; those links are bounded at
8.68 ns in ``func`` and ``bist``. No chain ends on the first stage of a
synchronizer.

Clock gating
------------

Why. At the workload, sign-off's power of release 1.1 is 21.25 mW: registers
10.47 mW, clock network 6.17, pads 3.85, combinational logic 0.72, SRAMs 0.04
(power record of release 1.1, section Release 1.1 layout). In the flow's
breakdown (same record, section Clock network) the 2,132 registers on ungated
clocks, their clock pins and the 686 buffers below the trunk take 9.44 of the
11.08 mW of clock network, and the gated registers almost nothing. The Doppler
combiner, the integrator and the peak search keep most of their registers on
ungated clocks, although they work only while a dwell runs (about 18,500 of the
workload's 236,301 cycles), and the lock control keeps about half. Release 1.2
stops those clocks without changing any function: every port behaves cycle for
cycle as in release 1.1.

Structure. Each unit with registers on the core clock has one root gate (but the
units listed at the end of this section, where a gate would not close),
``u_unit_gate``, at the top of its module, an instance of ``clock_gate``. Its
output ``unit_clk`` clocks every register of the unit and the clock input of
every other gate of the unit, so gates stand in series (root gate, then the
unit's own gates) and the clock tree stops a whole branch when the root gate
closes. The tree is built from the deepest gates up: the trees behind the unit's
inner gates first, then the tree behind the root gate, then the core tree from
the trunk's tap, which balances the registers behind each root gate against the
ungated registers: a root gate's clock pin arrives earlier than an ungated
register's by the latency of the gate and the tree below it. Insertion delay and
skew are measured over every flop and SRAM clock pin, gated branches included,
and keep the limits of section Floorplan and clocking (3.5 ns and 0.6 ns); a
gated branch carries the root gate, its subtree, an inner gate and the leaves,
about 0.5 ns more insertion than release 1.1 (2.50 ns at the slow corner). The
SRAM macros' clock pins are never gated.

Enables. A root gate's enable is 1 in every cycle in which a register behind it
takes a new value that is read later: the unit's input strobe, the valid bits of
its pipeline stages, its state machine away from its idle state, or an output
strobe that must still fall. A register whose next value in a closed cycle
would differ but is never read before it is written again (data under a valid
bit) holds instead; the unit tables below name each such group and why it is
not read. Each enable is a function of inputs and registers with a reset, so it
is known from the end of reset, and it is shallow: it is timed at the gate's
latch against a clock that arrives earlier than at the registers. Where an
enable is decoded from registers of another reset domain (``lc_search_enable``
of the tracker domain into the matched filter, for one), a software reset
changes it through the registers' clear pins: the layout's gate enable timing
report times those paths from the reset stretchers too, which sign-off's
timing does not. A register whose change is not itself covered by its gate's
enable (the sample strobe counters, the synchronizers, registers that change in
nearly every cycle, and the read strobes that make the SRAM wrappers' enables)
stays on ``clk``; the unit tables list them.

Events.

- Resets: every reset of the table above is asynchronous and acts with a gate
  closed. At its release every enable is a function of reset registers, so the
  first edge after reset is gated by a known enable.
- First cycle after an enable rises: the gate's latch is transparent while
  ``clk`` is low, so an enable that rises after one rising edge passes the next
  rising edge. A unit's enable includes its input strobe, so the register that
  takes the strobe's data is clocked at the same edge as in release 1.1.
- ``scan_en`` high (shift) opens every gate, root and inner. In capture
  (``scan_en`` low with ``test_mode`` high) the functional enables act, from
  the values shifted into the registers that make them.
- Memory BIST at core rate: the SRAM wrappers' read registers and the BIST
  controller are clocked in every BIST cycle (their enables include
  ``bist_en``); the macros' clock pins are not gated.

Each search unit gets one root gate, ``u_unit_gate`` (an instance of
``clock_gate``, test enable ``scan_en``), whose output ``unit_clk`` clocks
every register of the unit and the CLK pin of every gate the unit already has.
The enables below are built from flops with a reset and a few gates. Register
counts are those of the power record's tables.

Search units
~~~~~~~~~~~~

Each search unit has one root gate, ``u_unit_gate`` (an instance of
``clock_gate``, test enable ``scan_en``), whose output ``unit_clk`` clocks
every register of the unit and the CLK pin of every gate the unit already had.
The enables are built from flops with a reset and a few gates. Register counts
are those of synthesis (release 1.1: 7,337 registers, 2,132 on the free-running
clock; this branch: 7,341 and 1,110).

Search units: registers moved behind the root gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ===========  ==================================================
unit                total  moved  left on clk  groups moved
==================  =====  =====  ===========  ==================================================
Doppler combiner    488    435    0            bin counter 3, stage strobes 4, stage bins 12,
                                               rotation 160, odd turn 160, sums 24, squares 44,
                                               ``dc_valid``, ``dc_mag``, ``dc_d`` 28
integrator          320    235    33           stages 87, SRAM commands 48, ``ig_valid``,
                                               ``ig_value``, ``ig_d`` 36, ``ig_hyp_count`` and
                                               ``ig_hyp_cycles`` 64
peak search         269    119    0            running maximum, second, sum, index 118,
                                               ``ps_done`` 1
matched filter      2458   109    0            fill and valid run 18, sequencing 69, code fetch
                                               19, output strobes 3
integration SRAMs   4x33   4x32   4x1          read data registers (``dout``)
==================  =====  =====  ===========  ==================================================

Left on ``clk``, with their reasons:

- ``u_integrator.elapsed`` and ``counting`` (33). The throughput counter counts
  every cycle from the first hypothesis to the next search start and is read at
  each hypothesis. At the workload it changes in 215,718 of the 236,301 cycles.
- ``u_ram_integN.read_pending`` (one per wrapper, new). It is the gate's own
  enable and must see every read.
- The simulation-only ``acq_reset_seen`` registers, which synthesis removes.

Search units: root enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each root enable is the wire ``unit_enable`` of its unit.

=================  =====================================================  ===================================
unit               enable                                                 timing
=================  =====================================================  ===================================
Doppler combiner   ``mf_valid | bin != 0 | dc_valid``                     5 flops, 2 to 3 levels
integrator         ``dc_valid | valid_1 | valid_2 | valid_3 | ig_valid``  6 flops, 2 to 3 levels
                   ``| lc_search_start``
peak search        ``ig_valid & ig_last | ps_done``                       3 flops, 2 levels
matched filter     ``lc_search_enable | enable_seen | fetch_busy |``      lock control's state decode
                   ``sum_valid | mf_valid``                               (2 levels) and 4 flops, 4 levels
SRAM wrapper       ``read_pending``, the read strobe (section Memories)   one flop, no logic
=================  =====================================================  ===================================

Doppler combiner. A burst of eight bins starts with ``mf_valid`` and runs
while ``bin`` is not 0. It lasts longer than the five stages to ``dc_valid``,
so the burst and ``dc_valid`` together cover every cycle in which a stage
strobe is high (a stage strobe alone in the enable would add no cycle). In a
closed cycle every strobe is 0 and every stage bin is 0 already. The rotation,
sum, square, ``dc_mag`` and ``dc_d`` registers would take values of bin 0 that
no one reads: they are data under ``valid_1`` to ``valid_4`` and ``dc_valid``,
and the integrator reads ``dc_mag`` and ``dc_d`` only under ``dc_valid``. The
tag gate (``valid_4`` and bin 0) implies the root enable.

Integrator. All stage strobes are in the enable, so the unit is exact for any
``dc_valid`` sequence, not only for the combiner's bursts of eight.
``lc_search_start`` clears the counters while the stages may be idle. The
pipeline data (``mag_*``, ``bin_*``, ``first_*``, ``ig_value``, ``ig_d``) is
data under the stage strobes and ``ig_valid`` and holds. The SRAM commands
return to 0 at the edge after each command, which the next stage strobe keeps
open. The counter ``elapsed`` stays on ``clk`` (see above). A gate for it that
closes 31 cycles after the search enable falls was considered: it would need
the search enable as a new port and lock control's rule that every search
begins with ``lc_search_start``, and the unit's counters would then differ
from release 1.1 under a sequence that lock control never makes.

Peak search. The running values load only on ``take``, and ``ps_done`` falls
one cycle after ``finish``. The result gate (``finish``) implies the root
enable. No register needs a data-under-valid argument.

Matched filter. After the search enable falls, ``enable_seen`` keeps the gate
open for the edge that clears ``fill_count``, ``start_wait``, ``running`` and
``return_pending``. ``fetch_busy`` covers a code fetch still in flight (grants
and read data come only while it is set, as the unit's assertions state, and
``mf_code_req`` implies it, asserted as well). ``sum_valid`` and ``mf_valid``
drain the output pipeline. In a closed cycle no register of the unit would
change, so no data-under-valid argument is needed. The shift, word, active,
tree and sum gates take ``unit_clk``.

``tree_valid`` needs no term of its own because it implies ``enable_seen``.
Both registers are written at every open edge: ``tree_valid`` takes
``segment_start | segment_step``, both of which contain ``shift`` =
``dec_valid & lc_search_enable``, and ``enable_seen`` takes
``lc_search_enable`` from the same cycle. A sample strobe in the first cycle
with the search enable low therefore sets neither ``tree_valid`` nor a later
output, and the edge that ends that cycle clears ``enable_seen`` with
``tree_valid`` already 0. A strobe in the last cycle with the enable high sets
both, and ``sum_valid`` and ``mf_valid`` then keep the gate open for the two
edges that follow. The unit asserts ``tree_valid`` implies ``enable_seen``.

A code word granted before an acquisition reset still returns, because the
code memory is in the core reset domain. It returns exactly three cycles after
its grant (asserted in the code memory), and the grant itself stops as soon as
the reset clears ``mf_code_req``. The software reset holds ``rst_acq_n`` low
for 16 cycles, so the word returns while the filter is held in reset. The
fetch assertions are disabled while the reset is low, and the word registers
are cleared by the reset in release 1.1 as well, so the word is dropped in
both releases. The shadow code is read only at ``segment_start``, which
requires ``armed``, and ``armed`` is set only with the last word of a fetch
started after the reset, so a word from before the reset is never read. In
test mode ``rst_acq_n`` and the core reset are both the ``rst_n`` pin, and no
word is in flight.

SRAM wrappers. The read strobe of section Memories opens the gate for the
edge after each read, at which the integrator (third stage) and the BIST
checker (two cycles behind the port) take the read register. The held value
equals that of release 1.1. The wrapper has new ports ``rst_n``
(``rst_core_n``) and ``scan_en``. ``A_DIN`` is ``din & wen``, one AND gate
after the integrator's adder, so the data pins stay at 0 while the macro does
not write. The address pins change only when the integrator issues a
command, so they are left as they were.

The AND on ``A_DIN`` is one gate level at the end of the read-add-write path
(read register, adder, saturation, data pins), which the requirements name as
the first path to fail timing. It is kept because it halves the toggles of the
data pins. In the workload run of the system bench, counted with a toggle
counter on the four macros (not kept in the repository), the data pins change
105,777 times in release 1.1 and 48,588 times with the AND, and the changes
while the macro is idle fall from 66,889 to 24,294. The slack of the paths
that end at these pins is read from the layout run's timing report, and if it
is negative the AND is removed first. A bit of the AND stuck at 1 changes
only the pins of an idle macro, so the system bench cannot see it (it survives
the sign-off mutation check). The integrator bench checks that the pins stay
at 0 outside writes and catches it.

Search units: enables from other units and reset domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate enables below take signals from another unit or another reset
domain. A software reset of the source domain changes them through the
asynchronous clear of their flops, so the layout's gate-enable timing report
is read against this list. The search units themselves are in the acquisition
domain (``rst_acq_n``), the integration buffer wrappers in the core domain
(``rst_core_n``).

============================  ======================  ==========================  ===============================
gate                          signal                  source                      source reset
============================  ======================  ==========================  ===============================
matched filter, root          ``lc_search_enable``    lock control, state decode  tracker (``rst_trk_n``)
                                                      (2 levels)
matched filter, shift gate    ``dec_valid``           decimator                   core (``rst_core_n``)
matched filter, word gates    ``cm_mf_rvalid``        code memory read pipeline   core (``rst_core_n``)
Doppler combiner, root        ``mf_valid``            matched filter              acquisition (``rst_acq_n``)
integrator, root              ``dc_valid``            Doppler combiner            acquisition (``rst_acq_n``)
integrator, root              ``lc_search_start``     lock control                tracker (``rst_trk_n``)
peak search, root             ``ig_valid``,           integrator                  acquisition (``rst_acq_n``)
                              ``ig_last``
SRAM wrapper, read strobe     ``integ_ren``           integrator                  acquisition (``rst_acq_n``)
SRAM wrapper, read strobe     ``bist_ren``            memory BIST controller      core (``rst_core_n``)
============================  ======================  ==========================  ===============================

The shift gate also takes ``lc_search_enable``. The read strobe of a wrapper is
``read_pending``, a flop of the wrapper, and its D input is listed. Every other
term is a flop of the unit itself.

Search units: assertions
~~~~~~~~~~~~~~~~~~~~~~~~

Each search unit asserts, in simulation only, that none of its strobes is high
at an edge that its root gate stops (the strobe implies ``unit_enable`` or
``scan_en``). The assertions start 16 cycles after the first acquisition
reset and are disabled while it is low.

=================  ==========================================================
unit               strobes checked
=================  ==========================================================
matched filter     ``tree_valid``, ``sum_valid``, ``mf_valid``, ``mf_code_req``
Doppler combiner   ``valid_1`` to ``valid_4``, ``dc_valid``
integrator         ``valid_1`` to ``valid_3``, ``ig_valid``, every ``integ_men``
peak search        ``ps_done``
=================  ==========================================================

The acquisition chain bench stops the search in the cycle of a sample strobe
and applies an acquisition reset between a code word's grant and its return,
with the search stopped. It also enables the search again one to four cycles
after a stop, while a sample drains from the filter and while code words are
still due, and enables it in the cycle of a sample strobe whose sample is the
first of 2T - 1 that end at J mod 256 = 0. It checks the first segment's J0 of
every search against the start rule of section Search schedule and that each
grant of a fetch takes the next word. The integrator bench gives a search start
with the last bin of a burst at the input, in each stage and after it, and
reads the counters after a second search. Both compare the counters with
release 1.1's rule, in which a start clears them also at an edge where a bin
would count. The unit bench faults (``make unit-faults``) show that the benches
catch a tree strobe set without the search enable, a reset shorter than a
word's return, a root enable that misses a strobe in each unit, the matched
filter's root enable one cycle late or without ``fetch_busy``, ``sum_valid`` or
``mf_valid``, and the integrator's without ``ig_valid`` or ``lc_search_start``.

Search units: events
~~~~~~~~~~~~~~~~~~~~

=========================  ==================================================================
event                      behaviour
=========================  ==================================================================
search start               the matched filter opens with ``lc_search_enable``, the integrator
                           for ``lc_search_start``; the combiner, integrator and peak search
                           open again at their first strobe
search abort, ACQ_RESET    asynchronous reset clears every register with the gates closed;
                           every enable is 0 from the reset values, except the matched
                           filter's while the search stays enabled, which then restarts
                           through ``start_wait`` as in release 1.1. A code word in flight
                           returns during the 16-cycle reset and is dropped, as in
                           release 1.1
stop at a sample strobe    the strobe is not taken (``shift`` holds the search enable), and
                           the gate closes after the ``enable_seen`` edge with every strobe 0
reacquisition              lock lost enters SEARCH with ``lc_search_start``; the integrator
                           opens to clear its counters, the matched filter with the enable
rst_n                      all registers reset, all enables 0 (the read strobes too)
FE_RESET                   no register of these units; the search sees invalid windows
TRK_RESET                  lock control drops the search enable; the matched filter clears
                           at the ``enable_seen`` edge, the pipeline drains on its strobes
first cycle after opening  the enable rises after an edge and the next edge passes, which is
                           the edge that takes the strobe's data in release 1.1
scan shift                 ``scan_en`` opens every root and inner gate
scan capture               functional enables from the shifted register values
memory BIST                the integration wrappers' read strobes include ``bist_ren``; the
                           search units are not used
=========================  ==================================================================

Integration buffers across the gate's opening. A bin's read command is
registered at the edge that ends its ``dc_valid`` cycle, the macro reads at the
next edge, the wrapper's read register takes the data one edge later (its
strobe set by the read command), and the write command follows two cycles after
the read command. Every one of these edges lies in a cycle in which a stage
strobe of the integrator is high, so the whole read-add-write loop runs with
the root gate open, and the first bin of a burst meets the same edges as in
release 1.1.

Search units: clock edges saved at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges counted on each ``unit_clk`` in the system bench's workload run (236,301
cycles of ``clk``):

==================  =========  ============  ==========  ==========
unit                registers  gate open     closed      edges saved
==================  =========  ============  ==========  ==========
Doppler combiner    435        18,477        217,824     94.8 M
integrator          235        18,477        217,824     51.2 M
peak search         119        8,212         228,089     27.1 M
matched filter      109        21,021        215,280     23.5 M
SRAM read data      4 x 32     4 x 2,064     234,237     30.0 M
total               1,026                                226.5 M
==================  =========  ============  ==========  ==========

The four read strobes add 0.9 M edges on ``clk``. The 2,132 ungated registers
of release 1.1 took about 504 M edges, so about 45% of them are gone, and the
clock buffers below the eight root gates stop with them.

Control and remaining units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit below has one root gate ``u_unit_gate`` (the ``clock_gate`` wrapper,
test enable ``scan_en``) at the top of the module. Its output ``unit_clk``
clocks the unit's registers and the CLK input of each gate the unit already
has, so the existing gates chain below it. Gate and net names that already
existed are kept. The enable is built from flops of the unit and from input
strobes that are flops of the sending unit, within two to four gate levels, and
every flop in it has an asynchronous reset, so the enable is known from the end
of reset. A register behind the gate holds in a cycle in which the enable is 0.
That equals release 1.1 wherever the register's next value in that cycle equals
its present value, or where the value is never read before it is written again
(the groups under a valid bit, named per unit).

Common behaviour of every root gate:

* Resets. All registers keep their asynchronous resets, which act with the gate
  closed. After reset every enable term is 0 or follows an input strobe.
* Scan. ``scan_en`` high opens every gate, so shift clocks every flop. In
  capture the functional enables act, as for the existing gates.
* Memory BIST at core rate. The BIST controller's enable contains its own
  ``enable_sync``, and the SRAM wrappers' read registers take a registered read
  strobe that includes the BIST port, so every register that BIST uses is
  clocked when it must be.
* First cycle after the enable rises. The latch of the gate cell passes the
  enable of cycle n to the edge that ends cycle n, which is the edge at which a
  register with a clock enable would load. No term needs a look-ahead.
* Search start, abort by ACQ_RESET and reacquisition. The acquisition units are
  not among these. Lock control sees a search start and a lost lock as state
  changes, which are terms of its enable.

The code NCO, symbol port, SPI slave, memory BIST and the 512x64 and 256x16
SRAM wrappers gained a ``scan_en`` port, and the two wrappers a core reset
``rst_n``, with the same names as the 512x32 wrapper, and the core's instances
connect them. In all seven wrappers ``rst_n`` also clears the read register, as
the reset table gives every flop.

Registers moved and registers left on clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ==========  ========  =====================================================
unit                behind the  left on   left on ``clk``, with the reason
                    root gate   ``clk``
==================  ==========  ========  =====================================================
lock control        274         0         none
code word SRAMs     2 x 64      2 x 1     ``read_pending``, the enable's own state
pilot SRAM          16          1         ``read_pending``, the enable's own state
code memory         42          0         none
pilot memory        17          0         none
register file       42          0         none
code NCO            66          0         none
Costas loop         97          0         none
code loop           47 + 1 new  0         none (``rate_loaded`` is new, behind the gate)
sample FIFO         38          13        strobe counter 2 (free-running timeline),
                                          ``smp_valid`` 1 (changes in two of every four
                                          cycles), write pointer synchronizers 10
SPI slave           45          4         the two synchronizers
code generator      31          6         ``return_slot``, a tag must reach the top exactly
                                          three edges after its request
correlators         13          0         none
symbol port         22          2         the divide-by-4 of ``sym_clk`` (free running)
memory BIST         30          2         the ``bist_en`` synchronizer
==================  ==========  ========  =====================================================

The simulation-only ``*_reset_seen`` registers stay on ``clk``. Synthesis
removes them.

Root enables
~~~~~~~~~~~~

==============  ===========================================================================  =======================
unit            enable                                                                       timing
==============  ===========================================================================  =======================
lock control    ``cfg_run ^ (state != IDLE) | state == LOST | take_result | scale_busy |``   state, step and scale
                ``result_ready | take_window | cr_dump | step != STEP_IDLE | pl_update |``   decodes, 15 flops,
                ``smp_fifo_error | error_pending | load_pending | carrier_clear |``          about 4 levels
                ``lc_search_start | lc_search_return | lc_detect | pm_lc_rvalid``
SRAM wrappers   ``read_pending``, the read strobe (section Memories)                         one flop, no logic
code memory     ``cg_code_req | mf_code_req | reg_code_req | code0_men | code1_men |``       3 levels
                ``|trk_read | |mf_read | |host_read``
pilot memory    ``lc_pilot_req | reg_pilot_req | pilot_men | |lc_read | |host_read``         2 levels
register file   ``spi_reg_wr | spi_reg_rd | spi_reg_taken | reg_rvalid | memory_req |``      about 4 levels
                ``memory_wait | reg_*_reset | |irq_events | irq != |(irq_status &``
                ``irq_enable)``
code NCO        ``dec_valid | cn_valid``                                                     1 level
Costas loop     ``cr_dump | lc_carrier_load | |stage | pl_update``                           3 levels
code loop       ``cr_dump | |stage | rate_loaded & ~lc_tracking``                            3 levels
sample FIFO     ``strobe | smp_valid | read_step != read_count``                             3 levels
SPI slave       ``word_sync != word_seen | select_sync & ~armed |``                          2 levels
                ``spi_reg_wr | spi_reg_rd | spi_reg_taken | reg_rvalid``
code generator  ``cn_valid | lc_code_load | armed & ~lc_tracking | cg_code_req |``           3 levels
                ``fill_step != 0 | cm_trk_rvalid | select_valid | cg_valid``
correlators     ``dec_valid | cg_valid | cr_dump | window_open & (rst_fe_busy |``            2 levels
                ``~lc_tracking)``
symbol port     ``lc_symbol_valid | sp_phase & (buffer_full | sym_valid)``                   2 levels
memory BIST     ``enable_sync | phase != PHASE_IDLE | |check_read``                          2 levels
==============  ===========================================================================  =======================

Every existing gate of a unit has an enable that implies the root enable, so no
inner gate loses an edge.

Lock control
~~~~~~~~~~~~

Every state change needs one of the terms: a detection or verify result needs
``result_ready``, the pull-in exit ``pl_update``, a lost window, the end of a
pull-in at its 16th window and the end of pilot sync a step of the window
machine, a dwell start in SEARCH ``take_window`` (``mf_dwell_start`` in
SEARCH, which moves ``lc_search_window``), a FIFO error ``smp_fifo_error`` and
then ``error_pending`` while it waits for the windows that ended before it, a
start or stop the ``cfg_run`` term and the return from LOST its own term.
``load_pending`` keeps the gate open until the first decimated sample of
pull-in. Two groups hold under a valid bit. ``fll_run`` and ``near_run`` are
cleared at the edge that enters pull-in, which lies in an open cycle, so a stale count after
pull-in is never read. The pilot bit delay line is read only at a return in
the steps SYNC and PREDICT, more than four open cycles after the window machine
started, so the line has been refilled by then. A return can also come with the
window machine idle, when RUN = 0 or a tracker reset ends the steps while reads
are out. Nothing takes that bit, and the ``pm_lc_rvalid`` term opens the gate
for it, so that the gate is open for every return.

Every registered one-cycle output must fall at the edge after it is set, and
every one is set in a cycle after which the gate is open:

======================  ====================================  =====================================
output                  set at                                open in the next cycle through
======================  ====================================  =====================================
``carrier_clear``       entering IDLE or LOST                 its own term
``lc_search_start``     entering SEARCH from IDLE or LOST     its own term
``lc_search_return``    SEARCH to VERIFY                      its own term
``lc_detect``           a detection                           its own term
``lc_lock_lost``        entering LOST                         ``state == LOST``
``lc_symbol_valid``     the window step DECIDE                the step (DECIDE moves on to SYNC or
                                                              PREDICT, never to idle)
``lc_lock_gained``      the window step DECIDE                the step, as above
``lc_pilot_req``        the steps SYNC and PREDICT            the step, which waits for the return
======================  ====================================  =====================================

``lc_code_load`` and ``lc_carrier_load`` are decoded from ``load_pending`` and
``carrier_clear`` and are not registered. Two assertions cover this at every
edge: the gate is open for every state change and every returning pilot bit,
and the gate is open while any output of the table is high.

The ``pl_update`` term never opens the gate alone. An update comes 15 cycles
after its dump, in the step SYMBOL of the window that the dump started, or in
the one cycle that leaves tracking (LOST or IDLE, both open). An assertion
states this, so a mutant that removes the term is equivalent and cannot be
killed by a bench; a proof of the Costas loop with lock control shows it from
reset, and the gating proof of lock control without the term is equal to
release 1.1 under it (the run record Clock gating against release 1.1). The
term stays because the enable then reads as the list of
events that lock control acts on.

Reacquisition: a lost window opens the gate through the step machine, LOST
opens it for the return to SEARCH, and ``lc_search_start`` for the cycle after.
TRK_RESET clears every register with the gate closed, and the enable is 0 from
the reset values until ``cfg_run`` is seen.

SRAM wrappers
~~~~~~~~~~~~~

The code and pilot wrappers take the read strobe of section Memories, so the
held value equals that of release 1.1. In BIST, the checker reads the
registers two cycles behind the port, exactly at the edges that the strobe
opens. The data pins already stay still while the macro is idle: the address
is held by the memory controls, the write data sits behind the write gates,
and the BIST pins are static outside the test. No pin forcing was added.

Memory BIST
~~~~~~~~~~~

The controller's enable is ``enable_sync | phase != PHASE_IDLE | |check_read``.
A run leaves the phase IDLE only after ``bist_en`` has been seen low, and
every step of the exit happens while the phase is not IDLE:

* the BIST enables fall in PHASE_RUN (at the end of the march or when
  ``enable_sync`` falls), one cycle before ``bist_sram_en`` (A_BIST_EN) falls in
  PHASE_CLOSE,
* ``bist_done`` is set in PHASE_DRAIN and held in PHASE_HOLD,
* ``bist_done`` and ``bist_fail`` clear at the edge that leaves PHASE_HOLD for
  PHASE_IDLE, which is taken with ``enable_sync`` low and the phase still HOLD.

An abandoned run goes through PHASE_CLOSE and PHASE_DRAIN in the same way, so
A_BIST_EN never stays high after ``bist_en`` falls.

Register file and SPI slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rdata`` is read by the SPI slave only under ``reg_rvalid``, so it holds
between reads instead of following the status every cycle. ``irq`` follows a
change of ``irq_status`` or ``irq_enable`` one cycle later through the mismatch
term. The SPI slave's core side opens for a new word toggle, for arming, for its
own request pulses and for a read answer. ``select_sync`` is ``spi_cs_n``
through its synchronizer, so it is high while the slave is not selected, and
``armed`` sets at the first edge with ``select_sync`` high after ``rst_n``. With
``spi_cs_n`` high at the release that is the third edge, with ``spi_cs_n`` low
(a transfer cut by the reset) it is the third edge after ``spi_cs_n`` rises, and
the words of the cut transfer are refused. The ``spi_sck`` side is unchanged
(that clock stops between transfers).

Loops, generator and correlators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Costas and code loops are open from the dump to the rate update, 15 cycles
per dump. The Costas loop also opens for ``lc_carrier_load``, which is lock
control's code load or its ``carrier_clear``. Entering LOST or IDLE therefore
clears ``pl_carrier_adjust`` and ``freq_int`` at the next edge however long ago
the last dump was, and an assertion checks that every carrier load lands at
that edge. At the hand-over from pull-in no edge of the lock state is
detected: ``fll_window`` is taken from ``lc_fll_mode`` at each dump (an open
cycle), and the update of that window loads ``freq_int`` with the FLL or the
Costas value.

The code loop's rate returns to its reset value when tracking ends, so the new
flag ``rate_loaded`` records that the rate was loaded since tracking began.
While it is 0 the rate already holds its reset value. The flag sits in the
rate register's own process and takes the same tracker reset ``rst_trk_n``
(TRK_RESET and ``rst_n``). The code generator
opens on the code NCO strobe, the word fetches and the strobes of its two
output stages. Its ``return_slot`` tags stay on ``clk``, and with them the
survivor's equivalence proof of release 1.1 holds again. The correlators open
on the sample and chip strobes, on the dump flag and while an open window must
follow the front-end reset or the end of tracking.

Sample FIFO
~~~~~~~~~~~

``smp_valid`` stays on ``clk`` and is high in the cycle after the strobe.
``smp_fifo_error`` is set at the strobe edge, so it shares that cycle with
``smp_valid``, and the ``smp_valid`` term opens the edge at which it falls. The
Gray copy of the read pointer (``read_step``, ``read_gray``) steps one count
per cycle while it trails ``read_count``, and that difference is itself a
term, so after an overflow recentres the pointer the copy steps in every cycle
exactly as on the ungated clock. ``read_gray`` and ``read_step`` change at the
same edges, so the ``adc_clk`` side never sees an older pointer than in
release 1.1. An assertion checks that the copy steps in every cycle in which
it trails.

Enables from other units and reset domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-enable timing report is read against this table. Terms that come
from the unit's own flops are not listed.

==============  =======================  ====================  =====================
unit            term                     source unit           source reset
==============  =======================  ====================  =====================
lock control    ``cfg_run``              register file         ``rst_core_n``
lock control    ``ps_done``              peak search           ``rst_acq_n``
lock control    ``mf_dwell_start``       matched filter        ``rst_acq_n``
lock control    ``smp_fifo_error``       sample FIFO           ``rst_fe_n``
lock control    ``pm_lc_rvalid``         pilot memory          ``rst_core_n``
lock control    ``cr_dump``              correlators           ``rst_trk_n``
lock control    ``pl_update``            Costas loop           ``rst_trk_n``
code memory     ``cg_code_req``          code generator        ``rst_trk_n``
code memory     ``mf_code_req``          matched filter        ``rst_acq_n``
code memory     ``reg_code_req``         register file         ``rst_core_n``
pilot memory    ``lc_pilot_req``         lock control          ``rst_trk_n``
pilot memory    ``reg_pilot_req``        register file         ``rst_core_n``
register file   ``spi_reg_*``            SPI slave             ``rst_core_n``
register file   ``irq_events``           peak search,          ``rst_acq_n``,
                                         lock control,         ``rst_trk_n``,
                                         sample FIFO           ``rst_fe_n``
code NCO        ``dec_valid``            decimator             ``rst_core_n``
Costas loop     ``cr_dump``              correlators           ``rst_trk_n``
Costas loop     ``lc_carrier_load``      lock control,         ``rst_trk_n``,
                                         decimator             ``rst_core_n``
code loop       ``cr_dump``              correlators           ``rst_trk_n``
code loop       ``lc_tracking``          lock control          ``rst_trk_n``
SPI slave       ``reg_rvalid``           register file         ``rst_core_n``
SPI slave       ``word_sync``            synchronizer of the   ``rst_core_n``
                                         ``spi_sck`` toggle
SPI slave       ``select_sync``          synchronizer of       ``rst_core_n``
                                         ``spi_cs_n``
code generator  ``cn_valid``             code NCO              ``rst_trk_n``
code generator  ``lc_code_load``         lock control,         ``rst_trk_n``,
                                         decimator             ``rst_core_n``
code generator  ``lc_tracking``          lock control          ``rst_trk_n``
code generator  ``cm_trk_rvalid``        code memory           ``rst_core_n``
correlators     ``dec_valid``            decimator             ``rst_core_n``
correlators     ``cg_valid``             code generator        ``rst_trk_n``
correlators     ``rst_fe_busy``          clock and reset unit  reset stretcher
correlators     ``lc_tracking``          lock control          ``rst_trk_n``
symbol port     ``lc_symbol_valid``      lock control          ``rst_trk_n``
memory BIST     ``enable_sync``          synchronizer of       ``rst_core_n``
                                         ``bist_en``
==============  =======================  ====================  =====================

The SRAM wrappers' enable is their own ``read_pending`` flop (``rst_core_n``),
whose input comes from the memory controls, the integrator and the BIST
controller in the same cycle.

Units left without a root gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Complex mixer: its only ungated flops are the strobe pipeline (3), one of
  which is high in every cycle, so a root gate would never close.
* Decimator: 2 ungated flops, a gate would close only half the time and cost
  about what it saves.
* Carrier NCO: every register is already behind one gate.
* Clock and reset unit: reset synchronizers and stretchers, 20 flops, which
  generate resets and must see every edge.
* ADC capture: on ``adc_clk``, captures every sample. The sample FIFO's
  ``adc_clk`` side is unchanged for the same reason.

Clock edges saved at the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The open cycles were counted in a simulation of the bench's ``workload`` run
(236,301 cycles) on the gated RTL.

==============  =========  ===========  ===========
unit            registers  open cycles  edges saved
==============  =========  ===========  ===========
lock control    262        2,972        61.1 M
code SRAMs      128        134 each     30.2 M
pilot SRAM      16         97           3.8 M
code memory     42         896          9.9 M
pilot memory    17         178          4.0 M
register file   42         1,710        9.9 M
code NCO        66         59,068       11.7 M
Costas loop     97         1,921        22.7 M
code loop       48         1,801        11.3 M
sample FIFO     38         118,129      4.5 M
SPI slave       45         2,393        10.5 M
code generator  31         79,058       4.9 M
correlators     13         54,319       2.4 M
symbol port     22         67           5.2 M
memory BIST     30         0            7.1 M
total           897                     199 M
==============  =========  ===========  ===========

The 27 inner gates of these units also lose their clock edges whenever the root
gate is closed.

Verification of the gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each protection below has a unit bench case, and a fault patch that removes
the protection must make that bench fail (``make unit-faults``).

======================================  ==============  ==============================================
protection                              bench           the failing run shows
======================================  ==============  ==============================================
Costas enable opens for the carrier     trk_loops_tb    "carrier cleared as tracking ends" (a clear
clear (fault: the load term only while                  300 cycles after the last load), and the
tracking)                                               Costas assertion that every load lands
lock control open after the step        trk_lock_tb     "one symbol per valid data window" (the symbol
DECIDE (fault: the step term without                    pulse stays high), and the lock control
PREDICT in TRACK windows)                               assertion that every pulse falls at the next
                                                        edge
lock control open after a detection     trk_lock_tb     that assertion alone, at a passing verify
(fault: the ``lc_detect`` term                          dwell that leaves the state unchanged
removed)
BIST enable holds the phase (fault:     fe_bist_tb      "results cleared after bist_en falls"
the phase term removed)
read strobe includes the BIST port      fe_bist_tb      "read registers follow the macro outputs"
(fault: functional reads only)
SPI arms while ``spi_cs_n`` is high     fe_spi_tb       "first transfer after rst_n with spi_cs_n
(fault: the arming term on the                          high"
selected level)
FIFO Gray copy steps while it trails    fe_fifo_tb      the sample FIFO assertion that the copy steps
(fault: the term removed)                               in every cycle in which it trails
code rate flag cleared by the tracker   trk_loops_tb    "load flag clear after the tracker reset"
reset (fault: the flag set by the
reset)
======================================  ==============  ==============================================

A read strobe selected by ``bist_en`` instead of the OR of both ports passes
the BIST bench, because the macro takes the port that A_BIST_EN selects at the
same edge. The OR is kept because it needs no knowledge of the macro's port
switch. A stale ``rate_loaded`` after a tracker reset would only open the code
loop's gate for one cycle, so that fault is seen only through the flag itself.

The BIST bench also writes and reads one word through the functional port of
every wrapper after each BIST exit, normal and abandoned, and checks at every
edge, with random functional traffic throughout, that each read register holds
the macro output of the cycle before, as in release 1.1. The SPI bench's first
transfer after reset has ``spi_cs_n`` high at the release, and its reset in the
middle of a transfer has it low. With the arming fault most writes are lost
and the bench would wait for one forever, so it fails after 10 ms of
simulated time. The FIFO bench checks that every error pulse
shares its cycle with ``smp_valid``.

Each unit with a root gate is also proved equal to the same unit of release
1.1 from reset, register by register, with every input fact that a proof takes
proved on the unit that drives the input (the run record Clock gating
against release 1.1). The same proofs, run on the enable mutants that no
bench run or unit bench catches,
show that some enable terms are redundant: a copy of the unit without the term
stays equal to release 1.1 at every cycle. The terms are kept, since each
names a cycle in which its registers load.

====================  =====================================  ==================================================
unit                  redundant term                         what covers it
====================  =====================================  ==================================================
code generator        ``fill_step != 2'd0``                  other terms of the enable, by the proof; not
                                                             traced to one term
lock control          ``state == LOST``                      other terms of the enable, by the proof; not
                                                             traced to one term
lock control          ``lc_search_return``                   other terms of the enable, by the proof; not
                                                             traced to one term
memory BIST           ``|check_read``                        ``check_read`` is set only while the phase is
                                                             away from idle, which the phase term covers
integrator            ``valid_1``, ``valid_2``, ``valid_3``  the combiner sends bins in bursts of eight, so
                                                             each stage strobe lies inside its neighbours
                                                             (with the bursts asserted in the combiner's
                                                             proof)
lock control          ``pl_update``                          an update lands only in the window steps, in
                                                             LOST or with ``carrier_clear`` (a fact proved on
                                                             the Costas loop with lock control, resting on
                                                             dumps at least 64 cycles apart)
====================  =====================================  ==================================================

With free inputs the proof without ``pl_update`` differs, through an update
alone in PULLIN that the Costas loop never gives; under the proved fact it is
equal. The correlators' ``window_open & (rst_fe_busy |
~lc_tracking)`` keeps the window registers on release 1.1's timing, which the
outputs do not show. Their bench therefore reads the registers directly. The
window must close at the first edge after tracking ends, and must be marked
invalid at the first edge of a front-end reset of 16 cycles, each starting
between sample strobes. The matched filter's ``sum_valid`` and ``mf_valid`` are caught by unit bench cases,
but their proofs do not decide either.

Symbol port
-----------

``sym_clk`` is the output of a divide-by-4 register on ``clk``, reset by
``rst_n`` alone, high for two core cycles and low for two. ``sym_valid`` and
``sym_data`` (10-bit two's complement) change only at the core clock edge
after the one at which ``sym_clk`` rises, and hold for one ``sym_clk`` period.
A symbol is sent with ``sym_valid`` high for exactly one ``sym_clk`` period. The
host samples on the rising edge of ``sym_clk``. An RTL assertion checks this
phase in every run; it is the proof of the multicycle constraint on the port.

Status outputs
--------------

``lock`` is the lock state above and ``irq`` is the OR of the ``IRQ_STATUS``
bits whose ``IRQ_ENABLE`` bits are set, both from flops on ``clk``, behind the root gates of the lock
control and the register file, which open in every cycle in which they change.

Throughput
----------

During a search every core cycle tests one hypothesis. ``HYP_COUNT`` and
``HYP_CYCLES`` measure it; the testbench's workload run prints
``FIGURE hypotheses_per_cycle`` as their quotient, which must be at least 1.0.
