Gating proofs: read data taken apart at the readers
===================================================

Some outputs of the gating proofs are compared with release 1.1 only under a
condition, because the new RTL no longer loads them outside it. A unit that
reads such an output was proved with that input shared, equal on both sides at
every step, which assumes more than the driver's proof shows. Each reader is
now proved with the input taken apart (``apart`` in
``tests/gating/units.yaml``). The new side reads its own copy, which the proof
makes equal to the release 1.1 input only while the condition holds. The
condition is the one under which the driver's proof compares the output, or a
stricter one. The figures below are those of commit 53fd58a, run with
``make gating-proofs THREADS=4``, ``make gating-proofs-fault THREADS=4``,
``make gating-facts THREADS=4`` and ``make gating-facts-fault THREADS=4``.

Inputs taken apart
------------------

.. list-table::
   :header-rows: 1

   * - reader
     - input
     - equal to release 1.1 while
     - driver's proof compares it while
   * - ``matched_filter``
     - ``cm_mf_rdata``
     - ``cm_mf_rvalid``
     - ``cm_mf_rvalid``
   * - ``register_file``
     - ``cm_reg_rdata``
     - ``cm_reg_rvalid``
     - ``cm_reg_rvalid``
   * - ``register_file``
     - ``pm_reg_rdata``
     - ``pm_reg_rvalid``
     - the pilot memory's dout is valid, which holds under ``pm_reg_rvalid``
   * - ``lock_control``
     - ``pm_lc_rdata``
     - ``pm_lc_rvalid``
     - the pilot memory's dout is valid, which holds under ``pm_lc_rvalid``
   * - ``integrator``
     - ``integ_dout``, each 32-bit part
     - the unit's first read of that buffer since the acquisition reset has
       returned
     - the wrapper's first read strobe since the core reset has returned
   * - ``code_memory``
     - ``code0_dout``, ``code1_dout``
     - the unit's first read of that bank since the core reset has returned
     - as for the integrator
   * - ``pilot_memory``
     - ``pilot_dout``
     - the unit's first read since the core reset has returned
     - as for the integrator
   * - ``memory_bist``
     - ``integ_dout``, ``code0_dout``, ``code1_dout``
     - the first BIST read (``bist_men`` with ``bist_ren``) since the core
       reset has returned
     - as for the integrator
   * - ``memory_bist``
     - ``pilot_dout``
     - the first BIST read of the pilot memory (``bist_pilot_men`` with
       ``bist_ren``) since the core reset has returned
     - as for the integrator

The code generator already took ``cm_trk_rdata`` apart under
``cm_trk_rvalid``, and the integrator and the peak search took the Doppler
combiner's and the integrator's results apart under their valids.

Code memory read data
---------------------

The matched filter loads a code word only through the word gates, whose enable
is ``cm_mf_rvalid`` with the word's index. The register file loads its buffer
and ``reg_rdata`` from the code memory only under ``memory_arrival``, which is
``memory_wait`` with ``cm_reg_rvalid`` while the code memory is selected. Both
units prove with the data taken apart, so neither reads the data outside the
valid. The earlier failures on ``request_count`` (matched filter) and
``reg_rdata`` (register file) did not occur on this commit, so their cause is
not known. To show that the copy is really read, each reader was also run once
with the condition never true. The register file then differs at step 7
(``reg_rdata`` under ``reg_rvalid``), for the code memory's and for the pilot
memory's data alike. The matched filter found no difference in 3 cycles before
its 400 s limit, because a code fetch takes longer than that from reset.

SRAM wrapper dout
-----------------

The wrapper proofs now compare ``dout`` from the edge after the first read
strobe since ``rst_n`` at either port (``men`` with ``ren``, or ``bist_men``
with ``bist_ren``), whether or not the macro listens to that port. This is
wider than before, when only a read that reached the macro counted. Any strobe
makes the new ``dout`` load the macro output that release 1.1 already shows,
and every later macro read raises the strobe again. A reader can therefore
count its own strobes without knowing ``bist_en``. Reads by another unit, such
as the BIST, are not counted by a reader, which only makes its condition
stricter.

Each reader keeps two helper flags per wrapper in its ``.sv`` file, cleared
while its reset is low. The first is set after a read strobe of the unit and
the second one edge later, as in the wrapper proofs. The integrator is reset by
``rst_acq_n`` while the buffers are reset by ``rst_core_n``. Its flags are
sound only because the acquisition reset is low whenever the core reset is,
which the new fact ``core_reset_holds_acquisition`` proves on the clock and
reset unit (depth 4, 0 s). Its fault takes the acquisition reset from the pin
and fails at step 1.

The pilot memory passes ``pilot_dout`` through as ``pm_lc_rdata`` and
``pm_reg_rdata``, so these outputs are now compared only where ``dout`` is
valid. The proof also asserts that ``pm_lc_rvalid`` and ``pm_reg_rvalid`` fall
inside that, which lets the lock control and the register file take the data
apart under their valid. The memory BIST's proof asserts that each read-back
check (``check_read[1]``, ``check_pilot[1]``) falls inside the condition. For
induction it also needs the phase invariants (a legal phase, ``bist_ren`` only
in the run phase, ``bist_men`` high there). Without them smtbmc's induction
failed at depth 6 from an unreachable phase and pdr needed 66 s.

Run with the condition never true, the integrator differs at step 9
(``integ_din`` under ``valid_3``), the code memory at step 7 (``cm_trk_rdata``
under ``cm_trk_rvalid``), the pilot memory at step 7 (``pm_lc_rdata``) and the
BIST at step 1039 (``bist_fail``, found by pdr). The lock control found no difference in 10 cycles before its 300 s
limit, because it asks for pilot words only later in a run.

Results
-------

All 20 units prove (``20 of 20 units proved``). The changed proofs are listed
below. The time is the prover's wall time with two proofs at a time.

.. list-table::
   :header-rows: 1

   * - unit
     - depth
     - time
     - result
     - fault
   * - ``matched_filter``
     - 6
     - 225 s
     - proved
     - refuted
   * - ``register_file``
     - 6
     - 2 s
     - proved
     - refuted
   * - ``lock_control``
     - 20
     - 15 s
     - proved
     - refuted
   * - ``integrator``
     - 6
     - 2 s
     - proved
     - refuted
   * - ``code_memory``
     - 6
     - 0 s
     - proved
     - refuted
   * - ``pilot_memory``
     - 6
     - 0 s
     - proved
     - refuted
   * - ``memory_bist``
     - 6
     - 0 s
     - proved
     - refuted
   * - ``sram_256x16``, ``sram_512x32``, ``sram_512x64``
     - 6
     - 0 s
     - proved
     - refuted

The integrator's ``bursts`` variant also proves with the buffers taken apart.

Open items
----------

- The matched filter and the lock control were not seen to read their copy
  within the bounded depth that the never-true condition reached, so for these
  two the copy is known to be connected (``miter.sv``) but was not seen to
  change a result.
- The wrappers' ``din`` is still shared between the sides in the wrapper
  proofs. The macro model compares the data pins only in a write, and the
  integrator's ``integ_din`` is compared under ``valid_3``, which covers every
  write, but no proof takes ``din`` apart.
