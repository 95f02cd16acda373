Clock gating against release 1.1
================================

Release 1.2 put a root clock gate on every unit that ran on the free-running
core clock. ``make gating-proofs`` proves each of those 20 units (24 gate
instances, the SRAM wrappers counted once a size) equal to the same unit of
release 1.1, commit d42df0d, from reset and by induction. Release 1.1 is taken
with the lock control repairs applied (section Reference with the lock control
repairs). The figures below are those of the continuous integration run of
commit a920658 (``.ci/run`` on a clean clone with an empty home folder, ``make
check THREADS=8``, 1,101 s in all), unless a row or section names another run.

Method
------

``scripts/gating_proof.py`` builds one miter a unit. Both sides are read with
Yosys (``read_slang --ignore-assertions``), flattened, and registers that
nothing reads (the RTL assertions' reset counters) are dropped. Every register
of release 1.1 is paired with its namesake of equal width in the new unit;
a register without one fails the proof. The kit's clock gate is modelled as
its latch and AND gate (``tests/gating/cells.v``), so each gated register
loads exactly when the cell passes the edge. An SRAM macro is modelled at its
pins (``tests/gating/macro.v``): the accesses of the two sides are compared,
and the read data is one signal for both that changes only after a release 1.1
read.

The proof runs with ``multiclock on``: ``clk`` toggles at every step, so two
steps make one cycle. Inputs change only in the step where ``clk`` rises,
resets start low and rise only with ``clk`` (a fact proved below), paired
registers start equal, ``scan_en`` is 0, and a second clock of a unit
(``adc_clk``, ``spi_sck``) toggles freely with its own inputs. At every step
each output and each paired register must be equal on both sides. SymbiYosys
runs k-induction (smtbmc with yices) and PDR (abc) side by side, and the first
to decide gives the answer. A timeout is a miss, reported with the depth that
the bounded check reached.

Per unit, ``tests/gating/units.yaml`` gives the resets, the depth, and three
kinds of relaxation, each with its reason in the unit's ``.sv`` file and in
the group records below:

* ``except``: a register or output compared only under a condition, where the
  new gate holds a value that release 1.1 loaded but nothing reads (stage data
  outside its strobe, read data outside its valid, an SRAM wrapper's output
  before its first read after reset).
* ``apart``: an input that the new side takes as its own copy, equal to
  release 1.1's only under a condition, wherever the driving unit's proof
  compares that output only under the same or a wider condition. This closes
  the chain between units.
* ``cut``: in the code and Costas loops, multipliers and adders of equal type,
  parameters and source text are replaced by free results, equal on both
  sides wherever their operands are. That only adds behaviour, so the proof
  holds for the real operators; the Costas loop is also proved with its
  operators by the equivalence checker (below).

Reference with the lock control repairs
---------------------------------------

``gating-rtl`` writes release 1.1's RTL from git into ``rtl_1_1`` and applies
``tests/lockstep/repairs_1_1.patch`` to it with ``patch -p1`` and no fuzz. A
patch that is empty or does not apply exactly stops the target. The patch
makes the pull-in bound (``pullin_windows``, ``near_run``), the lock count of
the losing window, the restart window of the acquisition reset
(``mf_dwell_start``, ``mf_dwell_window``) and the FIFO error wait
(``error_pending``, ``error_wait``) in release 1.1's lock control,
matched filter and core, register for register as in the RTL under test
(``runs/lockstep.rst``, section Reference with the lock control repairs). Every
target that reads ``rtl_1_1`` compares against it: the proofs and their
faults, the facts, the register-by-register check and ``make
gating-mutants``. Without the patch neither unit can be compared. The
matched filter's proof stops at its new outputs (``output mf_dwell_start is
new, and the proof compares outputs of both``), and lock control's release
1.1 side fails to elaborate: ``scripts/gating_proof.py`` writes a unit's new
inputs into the first parenthesis of the module header, which in lock control
is the parameter list. That weakness of the script stays, and with the patch
no input is new.

With the repairs lock control pairs 48 registers (``pullin_windows`` and
``near_run`` added) and the matched filter compares 14 outputs. ``near_run``
is compared only in PULLIN, as ``fll_run`` is. It is cleared beside
``fll_run`` whenever the state is not PULLIN, which the new side does at the
first open edge of its root gate rather than at the next edge, and only
PULLIN reads it. Compared at every step, the induction at depth 20 failed on
``near_run`` (4 against 0 one edge after PULLIN ended with the gate closed)
and PDR gave no answer in 1,200 s. With the condition the unit is proved at
the same depth in 22 s. No assumption was added and no depth lowered. The fact
``loop_update_in_window`` now drives lock control's two new inputs as free
inputs that change only where clk rises. Left unconnected, they were tied to
zero.

Run with the files of commit 6f24c4f and ``THREADS=4``, each target on its
own:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make gating-proofs``
     - 20 of 20 units proved, lock control at depth 20
     - 383 s
   * - ``make gating-proofs-fault``
     - 20 of 20 faulty copies refuted, lock control's at step 5 on
       ``lc_search_start``
     - 238 s
   * - ``make gating-facts``
     - 13 of 13 facts proved
     - 54 s
   * - ``make gating-facts-fault``
     - 13 of 13 faulty copies refuted
     - 96 s
   * - ``make gating-strict``
     - 6 units proved register by register, 14 open as expected (lock
       control INCONCLUSIVE, the matched filter NOT-EQUIVALENT)
     - 124 s
   * - ``make gating-strict-fault``
     - the code NCO's copy refuted (NOT-EQUIVALENT)
     - 2 s

::

   lock_control: 48 registers paired, 28 outputs; 1.1 registers without a namesake: none; new registers: none
   lock_control: PASS, proved by induction (depth 20)
   matched_filter: 179 registers paired, 14 outputs; 1.1 registers without a namesake: none; new registers: none
   matched_filter: PASS, proved by induction (depth 6)
   20 of 20 units proved

The repair added ``take_window`` as the sixth term of lock control's root
enable, so the mutants' names after it moved up by one: the enables without
``pl_update``, ``carrier_clear`` and ``lc_search_return`` are now
``without8``, ``without11`` and ``without13``. ``GATING_MUTANT_UNITS`` names
them so. ``scripts/gating_mutants.py`` run on those four and the new enable
without ``take_window`` (timeout 600 s, two jobs, 624 s in all) gives the
same results as before for the same terms, and its lines replace the lock
control rows of ``tests/gating/mutant_results.tsv``. The other rows are still
those of the release 1.3 runs. ``make gating-mutants`` was not run in full.

::

   lock_control.u_unit_gate.without1: proved (17 s)
   lock_control.u_unit_gate.without5: differs (5 s, step 7: if (started) assert(gold__lc_search_window == gate__lc_search_window);; variant updates: differs (5 s, step 7: if (started) assert(gold__lc_search_window == gate__lc_search_window);))
   lock_control.u_unit_gate.without8: proved under updates (601 s, lock_control: UNDECIDED, no answer in 600 s; bounded check found no difference in steps 0 to 19 (10 clk cycles); variant updates: proved (12 s))
   lock_control.u_unit_gate.without11: differs (5 s, step 7: if (started) assert(gold__lc_carrier_load == gate__lc_carrier_load);; variant updates: differs (5 s, step 7: if (started) assert(gold__lc_carrier_load == gate__lc_carrier_load);))
   lock_control.u_unit_gate.without13: proved (17 s)

With the FIFO error wait in the patch lock control pairs 50 registers, and
``error_pending`` and ``error_wait`` are compared at every step. The proofs,
facts and register-by-register check pass as they stand, with no change to
a script, a setting or a fact. Lock control's induction at depth 20 closed
in 14 s, and ``loop_update_in_window``, which reads lock control's step
machine, was proved at its depth of 6.

Run on the RTL of commit 37d6be7 with the patch of commit 5be4c2c and
``THREADS=4``, each target on its own:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make gating-proofs``
     - 20 of 20 units proved, lock control at depth 20 with 50 registers
       paired
     - 288 s
   * - ``make gating-proofs-fault``
     - 20 of 20 faulty copies refuted, lock control's at step 5 on
       ``lc_search_start``
     - 201 s
   * - ``make gating-facts``
     - 13 of 13 facts proved
     - 42 s
   * - ``make gating-facts-fault``
     - 13 of 13 faulty copies refuted
     - 119 s
   * - ``make gating-strict``
     - 6 units proved register by register, 14 open as expected (lock
       control INCONCLUSIVE, a difference that rests on an open bit of
       release 1.1's ``divide_bit``)
     - 65 s
   * - ``make gating-strict-fault``
     - the code NCO's copy refuted (NOT-EQUIVALENT)
     - 2 s

::

   lock_control: 50 registers paired, 28 outputs; 1.1 registers without a namesake: none; new registers: none
   lock_control: PASS, proved by induction (depth 20)
   20 of 20 units proved

The amended wait (the patch of commit e3587d7, on the RTL of commit 10195f7)
was run again with ``THREADS=6``, each target on its own, and every target
passed: ``gating-proofs`` 20 of 20 (lock control by induction at depth 20,
304 s), ``gating-proofs-fault`` 20 of 20 refuted (111 s), ``gating-facts`` 13
of 13 (39 s), ``gating-facts-fault`` 13 of 13 refuted (150 s),
``gating-strict`` 6 units register by register (65 s) and
``gating-strict-fault`` (2 s).

The induction proof does not settle lock control's enable without
``error_pending`` (``without10``). ``make gating-mutants`` on lock control's
``without1``, ``without8``, ``without10``, ``without12`` and ``without14``
(``THREADS=8``, 2,405 s, the names of the RTL with ``error_pending``) gave::

   lock_control.u_unit_gate.without1: proved (18 s)
   lock_control.u_unit_gate.without8: proved under updates (1202 s, lock_control: UNDECIDED, no answer in 1200 s; bounded check found no difference in steps 0 to 19 (10 clk cycles); variant updates: proved (14 s))
   lock_control.u_unit_gate.without10: undecided under updates (1201 s, lock_control: UNDECIDED, no answer in 1200 s; bounded check found no difference in steps 0 to 19 (10 clk cycles); variant updates: undecided (1201 s, ...))
   lock_control.u_unit_gate.without12: differs (5 s, step 7: if (started) assert(gold__lc_carrier_load == gate__lc_carrier_load);; variant updates: differs (6 s, ...))
   lock_control.u_unit_gate.without14: proved (21 s)

The bounded check's 10 cycles are too few to reach tracking from reset.
``without10`` stays out of ``GATING_MUTANT_UNITS`` and is settled by
``trk_lock_tb`` (``runs/lockstep.rst``); the other four give the results that
``tests/gating/mutant_results.tsv`` holds for them under their new names.

Release 1.7's repair (commit a1a17b8) adds ``pm_lc_rvalid`` to lock control's
root enable and changes no register, so the patch takes nothing from it.
Run on a clean clone of commit 93d6e4d with ``THREADS=4``, one target after
another, every target passed: ``gating-proofs`` 20 of 20 (lock control with 50
registers paired, by induction at depth 20; 261 s), ``gating-proofs-fault`` 20
of 20 refuted (144 s), ``gating-facts`` 13 of 13 (42 s),
``gating-facts-fault`` 13 of 13 refuted (118 s), ``gating-strict`` 6 units
register by register, lock control INCONCLUSIVE as before (70 s), and
``gating-strict-fault`` (2 s).

The new term is the last of the enable, so the names of lock control's other
mutants stay. ``make gating-mutants`` on ``without1``, ``without8``,
``without12``, ``without14`` and the new ``without16`` (``THREADS=10``,
1,215 s, on a working copy with the RTL of commit a1a17b8 whose comments were
still worded differently) gave::

   lock_control.u_unit_gate.without1: proved (15 s)
   lock_control.u_unit_gate.without8: proved under updates (1201 s, lock_control: UNDECIDED, no answer in 1200 s; bounded check found no difference in steps 0 to 19 (10 clk cycles); variant updates: proved (14 s))
   lock_control.u_unit_gate.without12: differs (3 s, step 7: if (started) assert(gold__lc_carrier_load == gate__lc_carrier_load);; variant updates: differs (4 s, ...))
   lock_control.u_unit_gate.without14: proved (15 s)
   lock_control.u_unit_gate.without16: proved (15 s)

``without16`` is proved equal, because nothing takes a pilot bit that returns
with the window steps idle. It stays out of ``GATING_MUTANT_UNITS`` and is
settled by ``trk_lock_tb``, which judges every return by the gate's enable pin
(``runs/lockstep.rst``). The other four give the results that
``tests/gating/mutant_results.tsv`` holds for them.

The tables below this section are those of the earlier runs against release
1.1 without the patch, on the RTL of their time.

Results
-------

.. list-table::
   :header-rows: 1

   * - unit
     - registers paired
     - outputs
     - compared under a condition
     - inputs taken apart
     - depth (steps)
     - time
     - fault refuted at step
   * - code generator
     - 23
     - 10
     - none
     - ``cm_trk_rdata``
     - 6
     - 1 s
     - 13
   * - code loop
     - 17
     - 1
     - none (2 multipliers cut)
     - none
     - 6
     - 2 s
     - 33
   * - code memory
     - 7
     - 18
     - 6
     - ``code0_dout``, ``code1_dout``
     - 6
     - 1 s
     - 5
   * - code NCO
     - 2
     - 3
     - none
     - none
     - 6
     - 0 s
     - 5
   * - correlators
     - 16
     - 13
     - none
     - none
     - 6
     - 2 s
     - 5
   * - Costas loop
     - 18
     - 4
     - none (96 operators cut)
     - none
     - 6
     - 43 s
     - 3
   * - Doppler combiner
     - 65
     - 10
     - 53
     - none
     - 6
     - 30 s
     - 19
   * - integrator
     - 14
     - 16
     - 12
     - ``dc_mag``, ``dc_d``, ``integ_dout`` (each buffer)
     - 6
     - 4 s
     - 13
   * - lock control
     - 46
     - 28
     - 3
     - ``pm_lc_rdata``
     - 20
     - 24 s
     - 5
   * - matched filter
     - 179
     - 12
     - none
     - ``cm_mf_rdata``
     - 6
     - 299 s
     - 7
   * - memory BIST
     - 10
     - 9
     - none
     - the four wrappers' ``dout``
     - 6
     - 0 s
     - 9
   * - peak search
     - 5
     - 10
     - none
     - ``ig_value``, ``ig_d``
     - 6
     - 1 s
     - 5
   * - pilot memory
     - 2
     - 11
     - 2
     - ``pilot_dout``
     - 6
     - 0 s
     - 7
   * - register file
     - 25
     - 33
     - 1
     - ``cm_reg_rdata``, ``pm_reg_rdata``
     - 6
     - 4 s
     - 5
   * - sample FIFO
     - 65
     - 6
     - none
     - none
     - 6
     - 3 s
     - 41
   * - SPI slave
     - 30
     - 6
     - none
     - none
     - 6
     - 0 s
     - 7
   * - SRAM wrappers (256x16, 512x32, 512x64)
     - 0 (``dout`` is an output)
     - 3
     - ``dout`` until the first read after reset
     - none
     - 6
     - 0 s
     - 5
   * - symbol port
     - 4
     - 4
     - none
     - none
     - 6
     - 0 s
     - 15

All 20 units are proved and all 20 faulty copies (each a root gate without a
term that it needs) are refuted by a trace from reset. No register of release
1.1 lacks a namesake. The new registers are the SRAM wrappers' read strobe
and the code loop's ``rate_loaded``, both tied to the pairs by the units'
invariants. The matched filter takes most of the time (299 s).

Input facts
-----------

Every fact that a proof takes about its inputs is proved on the RTL of the
unit that drives them, with its own faulty copy refuted (``make
gating-facts``, ``tests/gating/facts``). Two facts also take what a gating
proof asserts on the new RTL. ``dumps_apart`` takes from lock control's proof
that a code load comes only with a decimated strobe, that ``lc_tracking`` and
the code load are low under the tracker reset, and that ``lc_tracking`` moves
only where clk rises. ``loop_update_in_window`` takes from the correlators'
proof that ``cr_dump`` is low under the tracker reset and moves only where clk
rises, and from the pilot memory's that ``pm_lc_rvalid`` moves only where clk
rises while the core reset is high. None of those three proofs takes
``dumps_apart`` or ``loop_update_in_window``; only lock control's variant
``updates``, run on a mutant, does. So none is circular.

.. list-table::
   :header-rows: 1

   * - fact
     - taken by
     - proved on
   * - ``core_resets_rise_with_clk``: the clk domain resets rise only with clk
     - every unit (the reset model)
     - clock and reset unit
   * - ``core_reset_clears_front_end``: a low core reset holds the front-end
       reset low
     - sample FIFO
     - clock and reset unit
   * - ``core_reset_holds_tracker``: the core reset is never low while the
       tracker reset is high
     - lock control
     - clock and reset unit
   * - ``core_reset_holds_acquisition``: the same for the acquisition reset
     - integrator (its buffers' first read)
     - clock and reset unit
   * - ``adc_reset_rises_with_adc_clk``
     - sample FIFO
     - clock and reset unit
   * - ``capture_moves_at_adc_clk``: the captured samples change only at an
       ``adc_clk`` edge or under reset
     - sample FIFO
     - ADC capture
   * - ``spi_reads_data_under_valid``: the SPI slave reads ``reg_rdata`` only
       under ``reg_rvalid``
     - register file (its ``reg_rdata`` exception)
     - SPI slave
   * - ``code_return``: the code memory grants the matched filter only while it
       requests, and returns each word three cycles later with no acquisition
       reset between
     - matched filter
     - clock and reset unit with the code memory
   * - ``pilot_read_latency``: the pilot read valid follows lock control's
       request by three cycles
     - lock control
     - pilot memory
   * - ``loop_update_in_window``: a Costas loop update comes only in lock
       control's window steps, in LOST or with ``carrier_clear``
     - lock control, variant ``updates``
     - Costas loop with lock control
   * - ``dumps_apart``: the correlators dump at least 64 cycles apart
     - ``loop_update_in_window``
     - code NCO, code generator and correlators
   * - ``decimated_strobes_apart``: two decimated strobes are at least eight
       cycles apart, across core resets too
     - ``dumps_apart``
     - sample FIFO, mixer and decimator
   * - ``code_length_in_range``: ``cfg_code_log2`` stays in 7 to 16
     - ``dumps_apart``
     - register file

The ``code_return`` proof assumes ``test_mode`` constant for the whole run, as
the proofs assume ``scan_en`` at 0; with ``test_mode`` switching, the
acquisition reset can be cut short while a word is in flight.

The interface specification lets ``test_mode`` change only while ``rst_n`` is
low (section Test mode). Every domain reset is then low from either source,
the code memory's read pipeline included, so no word is in flight across a
change. The fact's run models no change at all, so this is an argument and not
a proof. The system bench's test mode resets in the ``resets`` run raise
``test_mode`` in the instant that ``rst_n`` falls and lower it four or eight
``clk`` cycles after ``rst_n`` rises, and the clock and reset unit bench raises
it with ``rst_n`` high. Neither obeys the rule, and both were left as they are.
The scan shift simulation sets ``test_mode`` while ``rst_n`` is low and
releases ``rst_n`` 80 ns later, within the rule.

The register-by-register check
------------------------------

``make gating-strict`` asks the equivalence checker to prove each unit's
synthesized netlist equal to release 1.1's RTL register by register, with
each clock gate cell taken as the enable of its flip-flops (``tools/``). That
holds from any state in which the pairs agree, so it needs no input fact and
no exception. It proves six units: the code generator, the code NCO, the
Costas loop, the peak search, the SPI slave and the symbol port. The other 14
end NOT-EQUIVALENT or INCONCLUSIVE, as expected, because their proofs need an
input fact, a condition or a new register; the induction proofs stand in for
them. The check's faulty copy (the code NCO's gate without ``cn_valid``) is
refuted.

Enable mutants
--------------

``make gating-mutants`` runs the same proof on the gate enable mutants of the
search units and on the 13 mutants of the other units that release 1.2's
bench runs and unit benches left with every pin equal. A mutant that differs
with free inputs is run again under each variant of its unit whose
assumption a proof of the driving unit asserts (the integrator's ``bursts``,
which the Doppler combiner's proof asserts on its outputs); a bounded search
variant proves nothing and is not used. Its table, committed as
``tests/gating/mutant_results.tsv`` (written by ``make gating-mutants``,
copied from ``build/gating/mutants.tsv``), feeds ``make
lockstep-gate-mutants`` (``runs/lockstep.rst``). The mutants proved equal show
a redundant term, which the specification lists in its section Verification
of the gating.

``make gating-mutants GATING_JOBS=6`` with the script and settings of commit
80eb4e7 (the variant retry, a timeout of 1,200 s a mutant), on the RTL of
release 1.3, ran the 32 mutants in about 23 minutes. The target fails,
because three mutants stay undecided.

.. list-table::
   :header-rows: 1

   * - mutant (enable without)
     - result
     - first difference, or time
   * - code generator ``armed & ~lc_tracking``
     - differs
     - ``armed`` at step 13
   * - code generator ``cg_code_req``
     - differs
     - ``cg_code_req`` at step 13
   * - code generator ``fill_step != 2'd0``
     - proved
     - 3 s
   * - code memory ``code0_men``, ``code1_men``
     - differ
     - the bank's ``men`` at step 5
   * - correlators ``window_open & (rst_fe_busy | ~lc_tracking)``
     - differs
     - ``window_invalid`` at step 5, with ``rst_fe_busy`` high for one cycle
       without a strobe, which the clock and reset unit never gives
       (``runs/lockstep.rst``); no fact for it is written
   * - Doppler combiner, late and without ``bin_active``
     - differ
     - ``bin`` at step 3
   * - Doppler combiner ``dc_valid``
     - differs
     - ``dc_d`` at step 19
   * - integrator, late and without ``dc_valid``
     - differ, also under ``bursts``
     - ``first_1`` at step 3
   * - integrator ``valid_1``, ``valid_2``, ``valid_3``
     - differ with free inputs at steps 5, 7 and 9; proved under ``bursts``
     - 4 s, 194 s, 198 s
   * - integrator ``ig_valid``
     - differs, also under ``bursts``
     - ``ig_valid`` at step 11 (25 under ``bursts``)
   * - integrator ``lc_search_start``
     - differs, also under ``bursts``
     - ``ig_hyp_count`` at step 13 (27 under ``bursts``)
   * - lock control ``state == LOST``
     - proved
     - 18 s
   * - lock control ``pl_update``
     - undecided
     - no answer in 1,200 s; no difference in steps 0 to 19 (10 cycles)
   * - lock control ``carrier_clear``
     - differs
     - ``lc_carrier_load`` at step 7
   * - lock control ``lc_search_return``
     - proved
     - 19 s
   * - matched filter, late, without ``lc_search_enable`` or
       ``enable_seen``
     - differ
     - ``enable_seen`` at step 3, ``mf_code_req`` at step 5
   * - matched filter ``fetch_busy``
     - differs
     - ``request_count`` at step 7, found in 346 s
   * - matched filter ``sum_valid``, ``mf_valid``
     - undecided
     - no answer in 1,200 s; no difference in steps 0 to 5 (3 cycles)
   * - memory BIST ``|check_read``
     - proved
     - 1 s
   * - peak search, late, without ``ig_valid && ig_last`` or ``ps_done``
     - differ
     - ``ps_done`` at step 3 or 5
   * - pilot memory ``pilot_men``
     - differs
     - ``pilot_men`` at step 5
   * - register file ``reg_trk_reset``
     - differs
     - ``reg_trk_reset`` at step 5

Of the 32, 22 differ, 4 are proved equal with free inputs and 3 under the
combiner's bursts, and 3 are undecided. Every mutant that differs here is
caught by a bench run or a unit bench (``runs/lockstep.rst``); the
correlators' one only by a later ``trk_code_tb`` case that reads its window
registers. The three undecided are misses of this target, not passes: the
matched filter's two are caught by unit bench cases, and lock control without
``pl_update`` was settled by nothing in that run. A later run of that mutant
alone proves it equal under a proved fact (below). The lock control rows of
``tests/gating/mutant_results.tsv`` are now those of the run with the repairs
(section Reference with the lock control repairs), and the file is the
32-mutant run with those rows replaced, not the output of one run. The
first run of the 32, with a timeout of 600 s and three jobs, left the matched
filter without ``fetch_busy`` undecided as well.

Lock control without ``pl_update``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With free inputs the term is needed. A run of commit c53e514 (this mutant
alone, timeout 1,200 s) found in 1,155 s a trace from reset in which
``pl_update`` alone is high in PULLIN, so that the mutant misses an edge and
``fll_run`` differs at step 27.
In the chip an update never comes alone. It lands 15 cycles after its dump, in
the step SYMBOL of the window that the dump started, or in the one cycle that
leaves tracking, in which LOST or ``carrier_clear`` opens the gate. The fact
``loop_update_in_window`` states this, and the lock control variant
``updates`` (``tests/gating/lock_control_updates.sv``) assumes it on the new
side's ``step``, ``state`` and ``carrier_clear``. Those registers are compared
with release 1.1's at every step, and an update is an input of the current
cycle that can always be taken low, so the assumption hides no difference.

The fact is proved on the Costas loop and lock control together, with the loop
error left free, which covers every error that the CORDIC gives. It holds only
if each dump finds the window steps idle, because an update that a dump starts
while the steps still run can land after they end. The longest window
sequence, with eight pilot reads and the prediction read, ends 47 cycles after
its dump, and the fact ``dumps_apart`` gives 64. That fact holds because a
window stays open only without a code load and while tracking, so its chip
index moves at most one chip per strobe from a multiple of 128. A write of
``CODE_LOG2`` while tracking masks only bits 7 and up and needs no condition.
``loop_update_in_window`` and ``dumps_apart`` close by induction at depth 6
and 8, with invariants that fix every window step to its age from the dump and
bound every chip of an open window by the strobes since its start. Without
them pdr needed 696 s for the first.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - the mutant alone, free inputs, timeout 1,200 s (commit c53e514)
     - differs, ``fll_run`` at step 27
     - 1,155 s
   * - ``make gating-mutants`` on the mutant alone, timeout 1,200 s, one job
       (commit 078ad19)
     - undecided with free inputs (no difference in steps 0 to 19), then
       proved under ``updates``
     - 1,201 s, 25 s
   * - ``make gating-proofs THREADS=6`` (commit 965ccfd)
     - 20 of 20 units proved, lock control by induction at depth 20
     - 308 s
   * - ``make gating-proofs-fault THREADS=6`` (commit 965ccfd)
     - 20 of 20 faulty copies refuted, lock control's at step 5 on
       ``lc_search_start``
     - 203 s
   * - ``make gating-facts THREADS=6`` (commit 965ccfd)
     - 13 of 13 facts proved
     - 72 s
   * - ``make gating-facts-fault THREADS=6`` (commit 965ccfd)
     - 13 of 13 faulty copies refuted
     - 107 s

``scripts/gating_mutants.py`` runs a mutant under its unit's prove-mode
variants when it is undecided with free inputs, as it does when it differs.
The run of commit 078ad19 takes that path, and the mutant reads ``proved
under updates`` in ``tests/gating/mutant_results.tsv``. The two runs with free
inputs differ because commit 078ad19 adds assertions to lock control's
proof (below), which the solver carries; neither is counted as a pass.

The facts take register properties of the units that drive them (section
Input facts): lock control's ``lc_tracking`` and code load low under the
tracker reset, ``lc_tracking`` and the correlators' ``cr_dump`` moving only
where clk rises, ``cr_dump`` low under the tracker reset, and the pilot
memory's ``pm_lc_rvalid`` moving only where clk rises under the core reset.
Commit 078ad19 asserts each in the gating proof of its unit, and each of lock
control's two was seen to fail with its condition inverted. The faulty copies
of the four facts are an update that lands after tracking has ended, a window
that stays open through a code load, a strobe for every mixer sample and a
code length written below 128 chips. The fault of ``dumps_apart`` is caught by
one of its invariants (the window open with a closing event since its start),
not by the spacing itself: no faulty copy is written that breaks the spacing
alone.

Group records
-------------

The proofs were written in four groups, each with its own record of the
conditions, reasons and traces: ``runs/gating_acq.rst`` (search units),
``runs/gating_trk.rst`` (tracker units), ``runs/gating_ctl.rst`` (control
units, sample FIFO, SRAM wrappers) and ``runs/gating_chain.rst`` (the inputs
taken apart at the readers). Their figures come from their own commits; the
table above is from the merged commit.

Not covered
-----------

* Functional mode only: ``scan_en`` and ``test_mode`` are held at 0, so scan
  shift, capture and the test modes' reset bypass are not compared.
* RTL only: the netlists are compared with the RTL by the synthesis and
  placement equivalence proofs, not against release 1.1.
* The RTL's own assertions are left out of the proofs; the benches check them.
* The SRAM wrappers' ``din`` is one signal for both sides in the wrapper
  proofs; the macro model compares the data pins only in a write, and the
  integrator's write data is compared under its write strobe.
* For the matched filter and lock control, the new side's own copy of the
  read data was not seen to change a result within the depth that a bounded
  run with a never-true condition reached (``runs/gating_chain.rst``), so the
  copy is not shown to be read there.
