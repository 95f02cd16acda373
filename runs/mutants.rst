Mutation survivors of release 1.0
=================================

The mutation check of the signing run caught 27 of 30 mutants over all
modules and 18 of 20 in control logic. Its draw is fixed, so the same five
survivors came back in a check of the release commit
(``signoff run signoff/dmd_chip.toml --only mutants -j 8``). The RTL and the
layout are unchanged here. Every answer is a testbench check of behaviour
that the specification states.

Cause and fix
-------------

Three survivors needed an event that no run placed exactly enough.

* The lock control result gate differs only when the search's result
  registers change before lock control has judged a result, which an
  ``ACQ_RESET`` does. The ``resets`` run now lets the write of
  ``ACQ_RESET`` finish 1 cycle after the verify dwell's result is due,
  taken from the first detection's interrupt and DWELL_SEGS + 1 segments.
  The reset acts about 6 cycles after the result, and the chip must reach
  PULLIN on that result. A reset up to 7 cycles after the result costs the
  mutant its detection, so it waits for another verify dwell, and one 9 to
  11 cycles after it loads the code NCO from a cleared phase.
* ``buffer_full`` without reset shows only when ``rst_n`` falls in
  ``test_mode`` during the four cycles in which a symbol waits for the port.
  In function mode the mutant's buffer is emptied at the divider's first
  phase after the release, while the port is still held in reset. The two ``test_mode`` resets of the
  ``resets`` run missed that window, because window ends move by one
  decimated sample (8 cycles). They now predict each presentation from the
  one before, aim at the latest offset seen over six symbols, and skip a
  symbol that shows earlier.
* A FIFO ``full`` that never rises shows only in a FIFO that has filled.
  The 600 ppm offset of the same run overflows at a fill level of 12 with
  the write side never seeing the FIFO full. The ``fifo`` run now stops ``clk``
  for 28 samples in SEARCH, so the write side finds the FIFO full and drops
  samples. It must then flag ``FIFO_ERR``. A write pointer that ran on
  would stand 36 samples ahead, which the read side takes as a fill level
  of 4.

The other two change no output, and each now has an equivalence proof of
the mutated RTL against the unmutated RTL (``make mutant-proofs``).
``cap_i`` without reset reaches a FIFO entry only while ``scan_en`` holds
the slot gates open in the first ``adc_clk`` cycle after a reset. With
``scan_en`` low an entry is written only while ``cap_valid`` is set, and
``cap_valid`` rises at the same edge that first loads ``cap_i``. The code
generator's extra load of its output registers after tracking ends is never
read, because the correlators read them only with ``cg_valid``, which is
set only by the edge that loads them, and ``lc_tracking`` never falls and
rises again at the next edge.

Equivalence proofs
------------------

Each survivor is proved with a miter in SymbiYosys. The unmutated modules
are read from ``rtl/``. The mutated ones are a copy of ``rtl/`` under the
build folder with a patch from ``tests/mutants`` applied and the modules
renamed, so that the patch is the whole difference. Both sides share every
input and start from reset: every reset of the unit is low in the first
solver step and free afterwards, and the clocks are free, so any order of
``clk`` and ``adc_clk`` edges is covered. ``scan_en`` is held at 0 as the
function mode constraints set it. ``test_mode`` and ``bist_en`` reach these
units only through their clocks and resets, which are free, so the proofs
hold for any value of them. The proofs run in prove mode, k-induction of
depth 8 with Yices, and are unbounded. Besides the outputs, each miter
asserts that every register of one side equals its partner except the
registers named below, which makes the claim inductive.

.. list-table::
   :header-rows: 1

   * - proof
     - modules on each side
     - held and assumed
     - proved at every step
   * - survivor 29, ``cap_i_without_reset.patch``
     - ``adc_capture``, ``sample_fifo``
     - ``scan_en`` = 0; ``rst_adc_n``, ``rst_core_n`` and ``rst_fe_n`` low
       in the first step
     - every output of ``sample_fifo`` is equal, and every register, with
       ``cap_i`` equal while ``cap_valid`` is set
   * - survivor 91, ``select_valid_tracking_stuck.patch``
     - ``code_generator``, ``correlators``
     - ``scan_en`` = 0; ``rst_trk_n`` low in the first step; lock control's
       rule
     - ``cg_code_req``, ``cg_code_addr`` and every correlator output are
       equal; ``cg_valid`` is equal, and the output registers are equal
       while it is set
   * - lock control's rule
     - ``lock_control`` (``MF_TAPS`` 96) alone, every other input free
     - ``scan_en`` = 0; ``rst_trk_n`` low in the first step
     - ``lc_tracking`` sampled at three successive ``clk`` edges is never
       high, low and high

The capture's outputs go only to the FIFO, and the code generator's outputs
other than its memory request go only to the correlators, so each miter
compares every output by which the pair reaches the rest of the chip. The
rule holds of lock control whatever its inputs, so the code generator proof
may assume it even though lock control reads the correlators. The mutant's
``select_valid`` may stand alone only in the cycle after ``lc_tracking``
fell, because ``armed`` needs ``lc_tracking`` at the edge before, and
induction takes that and ``armed`` as part of the claim. The kit's model of
the clock gate cell uses a primitive that the formal tools can't read, so
the proofs use a latch open while ``CLK`` is low and an AND, as in that
model.

``make mutant-proofs-fault`` runs the same miters on inputs that must fail,
and each gives a counterexample:

.. list-table::
   :header-rows: 1

   * - fault
     - miter
     - counterexample
   * - killed mutant 108 (``fifo_full_stuck.patch``, FIFO ``full`` never
       rises)
     - survivor 29's
     - step 36 of a 48-step check
   * - survivor 29 with ``scan_en`` free
     - survivor 29's
     - step 2
   * - killed mutant 11 (``select_symbol_bit5_stuck.patch``)
     - survivor 91's
     - step 6
   * - survivor 91 without lock control's rule
     - survivor 91's
     - step 8
   * - ``LOST`` followed by ``PULLIN`` (``lost_to_pullin.patch``)
     - lock control's rule
     - step 26

From the two targets at commit 0ef5a01:

::

   cap_i_without_reset: proved by k-induction of depth 8 (2 s)
   select_valid_tracking_stuck: proved by k-induction of depth 8 (4 s)
   tracking_rule: proved by k-induction of depth 8 (1 s)
   fifo_full_stuck: fails as it must, counterexample at step 36 of 48 on front_end_proof.v:43.5-43.25 (104 s)
   cap_i_without_reset_scan_free: fails as it must, counterexample at step 2 of 8 on front_end_proof.v:43.5-43.25 (1 s)
   select_symbol_bit5_stuck: fails as it must, counterexample at step 6 of 40 on code_generator_proof.v:79.5-79.25 (3 s)
   select_valid_free_tracking: fails as it must, counterexample at step 8 of 12 on code_generator_proof.v:79.5-79.25 (4 s)
   lost_to_pullin: fails as it must, counterexample at step 26 of 30 on tracking_proof.v:56.5-56.84 (3 s)

The flow's equivalence checker does not decide either survivor. Asked for
the synthesized netlist of each mutated chip against the unmutated RTL,
from reset with the function mode constants (``make mutant-equivalence``),
it ends with no answer after about 700 s, having found no relation between
the registers, so that target fails (Tools, section Mutation survivors).

Unknowns of the reference
~~~~~~~~~~~~~~~~~~~~~~~~~

The job of ``make mutant-equivalence`` let an unknown of the reference take
whatever value served the proof as soon as the reference listed one, and the
reference always lists the unknown default arms of its parallel multiplexers.
Both survivors were therefore asked the weaker question. From commit a75b8e6
the job always asks, as the RTL proof of synthesis does, that the netlist
agree whatever an unknown of the reference holds. The SymbiYosys miters read
no such reference, so their claim is the same under either setting.

The three targets ran one after the other with ``THREADS=4`` on commit
a75b8e6. From their output:

::

   cap_i_without_reset: proved by k-induction of depth 8 (3 s)
   select_valid_tracking_stuck: proved by k-induction of depth 8 (14 s)
   tracking_rule: proved by k-induction of depth 8 (2 s)
   fifo_full_stuck: fails as it must, counterexample at step 36 of 48 on front_end_proof.v:43.5-43.25 (126 s)
   cap_i_without_reset_scan_free: fails as it must, counterexample at step 2 of 8 on front_end_proof.v:43.5-43.25 (2 s)
   select_symbol_bit5_stuck: fails as it must, counterexample at step 6 of 40 on code_generator_proof.v:79.5-79.25 (4 s)
   select_valid_free_tracking: fails as it must, counterexample at step 8 of 12 on code_generator_proof.v:79.5-79.25 (7 s)
   lost_to_pullin: fails as it must, counterexample at step 26 of 30 on tracking_proof.v:56.5-56.84 (5 s)

.. list-table::
   :header-rows: 1

   * - target
     - old setting, an unknown may take any value that serves
     - new setting, the netlist agrees whatever an unknown holds
   * - ``make mutant-proofs``
     - 3 of 3 proved (commit 0ef5a01)
     - 3 of 3 proved, 15 s
   * - ``make mutant-proofs-fault``
     - 5 of 5 fail, at steps 36, 2, 6, 8 and 26 (commit 0ef5a01)
     - 5 of 5 fail at the same steps, 127 s
   * - ``make mutant-equivalence``, survivor 29
     - no answer after 690 s
     - no answer after 799 s
   * - ``make mutant-equivalence``, survivor 91
     - no answer after 709 s
     - no answer after 754 s

The whole ``make mutant-equivalence`` took 1,592 s and fails, as before, with
no answer (exit 2) for either survivor. The checker's lines are in the tools
notes (Tools, section Mutation survivors). Both answers name the same suspect
registers as before and again find no run in which the designs part. The
checker adds that the reset leaves registers unset. Survivor 29's ``cap_i`` is
such a register by construction, and for survivor 91 those registers were not
traced. A job that lets them take any value after reset would claim less and
was not tried. Both survivors stay proved by the miters alone, and the
checker's target stays a listed miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - commit 2aa6dd1
   * - mutants, all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - bench, 12 runs
     - pass
     - pass, 28.9 s of simulation
   * - survivors
     - 10, 18, 29, 91, 108
     - 29, 91
   * - survivors proved equivalent to the RTL
     - none
     - 29, 91 (proofs of commit 0ef5a01)

The mutants were checked with
``signoff run signoff/dmd_chip.toml --only mutants -j 8`` and the bench with
``--only bench -j 8``. From the mutation check:

::

   10,all,caught,test=resets,rtl/clock_gate.v:8: ...u_lock_control.u_result_gate.enable inverted
   18,all,caught,test=resets,rtl/symbol_port.v:36: ...u_symbol_port.buffer_full is never reset
   108,control,caught,test=fifo,"rtl/sample_fifo.v:30: 'write_count[4] != read_count_sync[4]' stuck at 0"
   resets in TRACK: PULLIN 61452 cycles after the verify dwell's result, which ACQ_RESET followed
   symbol 0 after rst_n, before any search reached pull-in
   no irq within 100 cycles after clk stopped for 28 samples

The ``resets`` and ``fifo`` runs also passed on the unmutated RTL from a
random start with the ``rst_n`` release in ``adc_clk`` phases 2 and 3, and
failed there with each of the three mutants.

Not checked
-----------

The ``resets`` and ``fifo`` runs passed in gate simulation on the
synthesized netlist of the full pass r3, from a random start and from all
ones, with the sign-off's gate simulation build repeated from its command
files. The sign-off's own ``gatesim`` check with this testbench (commit
3a3a6f7, ``--only gatesim`` on the build of the release run) passed 24 of 24
items in 1,491 s. The full sign-off has not been run with this testbench, so
release 1.0 stays signed off with the testbench of commit 07f5e5c.

A sweep by hand of the ``ACQ_RESET`` offset, in a copy of the testbench
under the build folder, gave these results for the ``resets`` run at odd
offsets from 1 to 31 cycles:

.. list-table::
   :header-rows: 1

   * - reset after the verify dwell's result
     - RTL
     - result gate mutant
   * - before the result
     - fails (the dwell is abandoned, as specified)
     - fails
   * - 1 to 11 cycles
     - passes
     - fails
   * - 13 to 31 cycles
     - passes
     - passes

The check therefore holds the interrupt latency of a dwell result (12
cycles) and the SPI write time as measured on the RTL, within about 5 cycles
either way. No test can reach the two survivors at the pins, and the
sign-off's mutation check still counts them as survivors. On commit 768be0b
it gave 29 of 30 and 19 of 20 again (``--only mutants -j 4``, 391 s), with
survivors 29 and 91.

The equivalence proofs cover the RTL at ``MF_TAPS`` 96, with a clock gate
model written for them, and the RTL's own assertions are left out of the
miters. Resets after the first step and both clocks are free inputs, which
covers more than the reset synchronizers can produce. The patches render in
RTL the sign-off's description of each mutant: a ``cap_i`` register without
reset that loads at every ``adc_clk`` edge, and ``select_valid`` loaded from
``track_sample`` alone. The sign-off mutates its own netlist, and the two
forms were not compared.

Testbench of release 1.1
------------------------

The testbench of commit 3ac8d80, which turns the ``resets`` run's release
phase over 0 to 3, kept every kill. With
``signoff run signoff/dmd_chip.toml --only mutants -j 4`` it caught 29 of 30
over all modules and 19 of 20 in control logic in 385 s, and the survivors
are again 29 (``cap_i``) and 91 (``select_valid``). The latency checks of the
RTL runs are not part of the sign-off's testbench and count for no mutant.
