Gating proofs of the search units
=================================

The matched filter, the Doppler combiner, the integrator and the peak search
of release 1.2 are each proved equal to the same unit of release 1.1 (commit
d42df0d) with ``scripts/gating_proof.py``, from reset and by induction. Every
register of release 1.1 has a namesake of equal width in the new unit, and no
unit has a new register. The runs below are those of commit cb0d863 on the
branch ``gating-acq``, with the units' settings in
``tests/gating/units.yaml`` and the invariants and assumptions in
``tests/gating/<unit>.sv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - unit
     - registers paired
     - outputs
     - result
     - depth
     - run time
   * - matched filter
     - 179
     - 12
     - proved by induction
     - 6 steps (3 cycles)
     - 209 to 240 s
   * - Doppler combiner
     - 65
     - 10
     - proved by induction
     - 6 steps
     - 16 to 18 s
   * - integrator
     - 14
     - 16
     - proved by induction
     - 6 steps
     - 1 s
   * - peak search
     - 5
     - 10
     - proved by induction
     - 6 steps
     - 1 s

Each proof is run by ``make gating-proofs GATING_UNITS="matched_filter
doppler_combiner integrator peak_search"``. In every case the k-induction
engine answered, and ``abc pdr`` was stopped when it did.

Registers compared under a strobe
---------------------------------

A register behind a root gate holds in a closed cycle where release 1.1 loads
it with a value that nothing reads. Such registers are compared only while
the strobe that qualifies them is high, and every other register and output
is compared at every cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - registers or outputs
     - compared while
     - reason
   * - Doppler combiner
     - ``g_seg[*].pre_i``, ``pre_q``
     - ``valid_1``
     - rotation data of the first stage
   * - Doppler combiner
     - ``g_seg[*].turned_*``, ``term_*``
     - ``valid_2``
     - odd turn data of the second stage
   * - Doppler combiner
     - ``sum_i``, ``sum_q``
     - ``valid_3``
     - bin sums
   * - Doppler combiner
     - ``square_i``, ``square_q``
     - ``valid_4``
     - squares
   * - Doppler combiner
     - ``dc_mag``
     - ``dc_valid``
     - the integrator reads it only under ``dc_valid``
   * - integrator
     - ``mag_N``, ``bin_N``, ``first_N`` (N = 1 to 3)
     - ``valid_N``
     - stage data
   * - integrator
     - ``integ_din``
     - ``valid_3``
     - the data pins are written only with ``integ_wen``, which implies
       ``valid_3`` (asserted)
   * - integrator
     - ``ig_value``, ``ig_d``
     - ``ig_valid``
     - the peak search reads them only under ``ig_valid``

``dc_d`` is equal at every cycle, because the stage bins are 0 whenever their
strobes are. The matched filter and the peak search need no exception: no
register of either would change in a closed cycle.

A data output compared under a strobe is only safe if the unit that reads it
ignores it outside the strobe. The integrator's proof therefore gives each
side its own ``dc_mag`` and ``dc_d``, equal only under ``dc_valid``, and the
peak search's proof does the same for ``ig_value`` and ``ig_d`` under
``ig_valid`` (the ``apart`` setting). Both still prove, so the chain from the
matched filter to the peak search matches release 1.1 at every cycle in which
a strobe reads.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - assumption
     - where proved
     - result
   * - matched filter
     - ``cm_mf_gnt`` only while ``mf_code_req`` is high
     - ``make gating-facts``, fact ``code_return`` (clock and reset unit with
       the code memory, new RTL)
     - proved, depth 8
   * - matched filter
     - ``cm_mf_rvalid`` only three cycles after a grant, with
       ``rst_acq_n`` high in between
     - fact ``code_return``
     - proved, depth 8
   * - fact ``code_return``
     - ``mf_code_req`` is low while ``rst_acq_n`` is low
     - matched filter proof (asserted on the new side)
     - proved
   * - fact ``code_return``
     - ``test_mode`` holds for the whole run
     - not proved, a pin setting like ``scan_en`` at 0
     - open
   * - integrator
     - ``dc_mag`` and ``dc_d`` equal on both sides under ``dc_valid``
     - Doppler combiner proof
     - proved
   * - peak search
     - ``ig_value`` and ``ig_d`` equal on both sides under ``ig_valid``
     - integrator proof
     - proved
   * - integrator, variant ``bursts``
     - ``dc_valid`` starts with ``dc_d`` at 0 and stays high while ``dc_d``
       counts to 7, unless ``rst_acq_n`` falls
     - Doppler combiner proof (asserted on the new side's outputs)
     - proved

The matched filter's reset assertion and the fact depend on each other, but
not in a circle: ``mf_code_req`` is low under the reset by the register's
clear alone, whatever the inputs were, and the fact uses that assertion only
for the cycle of the grant, three cycles before the word it speaks of.
Without the test mode assumption the fact fails, because a switch of
``test_mode`` moves ``rst_acq_n`` from the stretcher to ``rst_n`` and back
in one cycle, which cuts the acquisition reset short while a word is in
flight.

The matched filter's proof also asserts, on the new side, the invariants
that carry the induction over closed cycles: the sequencing registers
(``start_wait``, ``running``, ``return_pending``, ``tree_valid``) and
``fill_count`` are idle when ``enable_seen`` is low, ``armed`` excludes
``fetch_busy``, a running segment with a fetch in flight is past sample 31,
and the grants in flight, counted with ``request_count`` and
``receive_count``, are covered by ``fetch_busy``. The combiner's proof
asserts the burst order of its stages (each valid stage with a bin above 0
has the bin before it one stage further on), which also shows that the
stage strobes ``valid_1`` to ``valid_4`` lie inside ``bin_active`` and
``dc_valid``, so the root enable of release 1.2 equals the earlier one with
those four terms.

Faults
------

``make gating-proofs-fault`` copies the new RTL, removes a term from the root
enable and runs the proof at the fault's own depth.

.. list-table::
   :header-rows: 1

   * - unit
     - fault
     - result
   * - matched filter
     - without ``fetch_busy``
     - refuted at step 7, ``request_count`` differs
   * - Doppler combiner
     - without ``dc_valid``
     - refuted at step 19, ``dc_mag`` differs under ``dc_valid``
   * - integrator
     - without ``lc_search_start``
     - refuted at step 13, ``ig_hyp_count`` differs
   * - peak search
     - without ``ps_done``
     - refuted at step 5, ``ps_done`` differs
   * - fact ``code_return``
     - acquisition reset stretched to two cycles
     - refuted, a word returns with no grant in flight

Root gate mutants
-----------------

``make gating-mutants`` writes the mutants of ``make
lockstep-gate-mutants`` and runs each unit's proof on them. The generator
now cuts the terms of an enable that is a named wire at the wire's
definition, so the names are those of the lockstep target. The results are
in ``tests/gating/mutant_results.tsv``.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - first difference and the condition it needs
   * - combiner late, without ``bin_active``
     - differs
     - ``dc_valid`` at step 11; every burst that starts from an idle unit
   * - combiner without ``dc_valid``
     - differs
     - ``dc_mag`` at step 19; a burst not followed by another within five
       cycles leaves its last bins in the stages
   * - integrator late, without ``dc_valid``
     - differs
     - ``integ_addr`` at step 3; ``dc_valid`` in a cycle after an idle one
   * - integrator without ``valid_1``, ``valid_2`` or ``valid_3``
     - differs
     - ``integ_men`` at steps 5, 7 and 9; ``dc_valid`` high for a single
       cycle with none in the cycles around it
   * - integrator without ``ig_valid``
     - differs
     - ``ig_valid`` at step 11; the end of every burst, where ``ig_valid``
       stays high until the next strobe or search start
   * - integrator without ``lc_search_start``
     - differs
     - ``ig_hyp_count`` at step 13; a search start while the unit is idle
       after a counted hypothesis
   * - matched filter late, without ``lc_search_enable``
     - differs
     - ``mf_code_req`` at step 5 (outputs alone); the search enable rising
       from an idle unit, whose first fetch is launched a cycle late
   * - matched filter without ``enable_seen``
     - differs
     - ``mf_code_req`` at step 5; the search enable high for one cycle
   * - matched filter without ``fetch_busy``
     - differs
     - ``request_count`` at step 7; the search enable falling while a code
       fetch is in flight
   * - matched filter without ``sum_valid`` or ``mf_valid``
     - undecided
     - no difference in 6 steps, no answer in 600 s
   * - peak search late, without ``ig_valid && ig_last``
     - differs
     - ``ps_done`` at step 3
   * - peak search without ``ps_done``
     - differs
     - ``ps_done`` at step 5; ``ps_done`` does not fall after a finish

No mutant is proved equal with free inputs. With the combiner's burst order
as an assumption (``--variant bursts``), the integrator without ``valid_1``,
``valid_2`` or ``valid_3`` is proved equal, so each of these terms is
redundant in the chip and is needed only for a ``dc_valid`` pulse shorter
than a burst. The integrator without ``ig_valid`` still differs under the
bursts (step 25). The combiner's mutants without ``valid_1`` to ``valid_4``
no longer exist, because the enable of release 1.2 has dropped these terms,
and its proof shows them redundant.

The matched filter without ``sum_valid`` differs only when the search enable
falls in the two cycles after the first sample of a segment, and without
``mf_valid`` when it falls right after that sample, with no sample in the
cycle before it. A segment starts only when the history holds 254 samples,
so the difference lies more than 500 steps from reset. A bounded search in
the variant ``witness`` (the search enable and a sample in each of the first
260 cycles, steps 0 to 499 skipped, depth 540) gave no answer in 1500 s for
either mutant.

Open
----

- The matched filter without ``sum_valid`` or without ``mf_valid`` is
  undecided.
- ``test_mode`` is assumed to hold for the whole run in the fact
  ``code_return``. The interface specification allows a change only while
  ``rst_n`` is low (section Test mode), which no proof models.
- The integrator's ``integ_din`` is compared under ``valid_3``. That the SRAM
  wrapper ignores ``din`` outside a write is a matter of the wrapper's own
  proof, which is not part of this run.
- The matched filter's proof takes up to 240 s and its mutants up to 600 s, so
  ``make gating-mutants`` runs for about 25 minutes with two jobs.
