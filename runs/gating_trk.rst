Gating proofs of the tracker units
==================================

The seven tracker units with a root clock gate are proved equal to the same
units of release 1.1 (commit d42df0d) by ``make gating-proofs``, which runs
``scripts/gating_proof.py`` on each entry of ``tests/gating/units.yaml``.
Each proof pairs every register of release 1.1 with its namesake in the new
RTL, asserts the pair and every output equal at every step from reset, and
closes by induction. The figures below are those of commit ae19f7e, run
with at most four threads while other proofs shared the machine. The proofs,
faults and facts were run again with the same results on commit eb3ec75,
which adds this record and comments to ``tests/gating/lock_control.sv``.

Results
-------

All seven units prove. The depth is in steps of the proof, two to a ``clk``
cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - registers paired
     - outputs
     - depth
     - time
     - result
   * - ``code_generator``
     - 23
     - 10
     - 6
     - 2 s
     - proved
   * - ``code_nco``
     - 2
     - 3
     - 6
     - 1 s
     - proved
   * - ``code_memory``
     - 7
     - 18
     - 6
     - 1 s
     - proved
   * - ``correlators``
     - 16
     - 13
     - 6
     - 2 s
     - proved
   * - ``code_loop``
     - 17
     - 1
     - 6
     - 5 s
     - proved
   * - ``costas_loop``
     - 18
     - 4
     - 6
     - 36 s
     - proved
   * - ``lock_control``
     - 46
     - 28
     - 20
     - 22 s
     - proved

Every register of release 1.1 has a namesake of equal width. The only new
register is ``rate_loaded`` in ``code_loop``. The assertion helpers
``trk_reset_seen`` and ``core_reset_seen`` are read by nothing and are
removed on both sides.

``code_loop`` and ``costas_loop`` gave no answer in 600 s before this work.
The base case passed at once, but the induction step had to show that two
copies of a multiplier, or of the 14 CORDIC iterations, give equal results
from equal operands, which the SAT solver does bit by bit. Both units now use
the ``cut`` setting (see below), and ``code_loop`` also needed the invariant
on ``rate_loaded``, without which its induction failed.

Registers compared under a condition
------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - register or output
     - compared when
     - reason
   * - ``code_memory``
     - ``trk_odd``, ``mf_odd``, ``host_odd``
     - every bit under a set bit of its read tag
     - The bank tags shift only while the root gate is open, so a tag may
       keep an old address bit where no read is in flight.
   * - ``code_memory``
     - ``cm_trk_rdata``, ``cm_mf_rdata``, ``cm_reg_rdata``
     - the read's valid is high
     - The read data follows the bank tag, so it can differ where no read
       returns.
   * - ``lock_control``
     - ``bit_delay``, ``arriving_bit``
     - ``bit_delay[k]`` after k + 1 edges of the root clock in a row
     - The pilot bit positions shift only while the root gate is open.
       Reads return only while the window steps hold the gate open, so the
       position of every returning read is equal.
   * - ``lock_control``
     - ``fll_run``, ``near_run``
     - ``state`` is PULLIN
     - The new release clears the counts at the first open edge after PULLIN
       ends instead of the next edge, and only PULLIN reads them.

Every output of ``code_memory`` other than the read data, and every output
of ``lock_control``, is compared at every step. ``code_generator``, the unit
that reads ``cm_trk_rdata``, is proved with the ``input_except`` setting: its
new copy sees read data of its own wherever ``cm_trk_rvalid`` is low, so the
proof covers the read data that differs by the conditions above. Whether
the same holds for the readers of ``cm_mf_rdata`` (``matched_filter``) and
``cm_reg_rdata`` (``register_file``) is not shown here, because their proofs
belong to another part of the work.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - assumption
     - where proved
     - result
   * - ``correlators``
     - ``lc_code_load`` is high only with ``dec_valid``
     - assertion in the ``lock_control`` proof
       (``tests/gating/lock_control.sv``)
     - proved
   * - ``lock_control``
     - ``pm_lc_rvalid`` equals ``lc_pilot_req`` of three cycles before,
       once three cycles have passed since ``rst_trk_n`` was last low
     - ``pilot_read_latency``, on ``pilot_memory`` alone, where the count
       restarts at ``rst_core_n``
     - proved, depth 10
   * - ``lock_control``
     - (link between the two resets) ``rst_core_n`` is never low while
       ``rst_trk_n`` is high, in functional and test mode
     - ``core_reset_holds_tracker``, on ``clock_reset`` alone
     - proved, depth 4

The two facts are proved by ``make gating-facts`` with
``scripts/gating_fact.py``, in the same input model as the equivalence
proofs. ``lc_code_load`` is ``load_pending & dec_valid & tracking`` in the
new RTL, so its guarantee holds in the same cycle whatever the proof of
``lock_control`` assumes, and the pilot memory's latency depends on no
assumption. No assumption is circular. The scan enable is held at 0 in all
proofs, and inputs change only with the rising edge of ``clk``, as the
framework sets for every unit.

Cut operators
-------------

With ``cut`` in a unit's settings, every adder, subtracter, negation or
multiplier of the listed types is removed from both sides. Its result becomes
a free input, and the miter assumes the results of a gold cell and its gate
partner equal whenever their operands are. Cells are paired by type,
parameters and source text, in the order of their creation. The abstraction
only adds behaviour, and any pairing of cells of equal type and parameters
is sound, since the real cells give equal results for equal operands, so a
proof that passes with the cut also holds without it. A failure under a cut
may be spurious. The faults of the two cut units are not: in ``code_loop``
the rate is not returned to its reset value, and in ``costas_loop`` a
carrier load is missed, which real operands show as well. The cuts used
are:

.. list-table::
   :header-rows: 1

   * - unit
     - cut
   * - ``code_loop``
     - the 2 multipliers (``code_term`` and the carrier aiding product)
   * - ``costas_loop``
     - 96 operators: 3 multipliers, 46 adders, 43 subtracters, 4 negations

Faults
------

``make gating-proofs-fault`` copies the RTL, applies the fault of each
unit's entry and runs the proof, which must fail in the base case.

.. list-table::
   :header-rows: 1

   * - unit
     - fault
     - depth
     - caught by
   * - ``code_generator``
     - root gate without ``armed & ~lc_tracking``
     - 16
     - ``armed``, step 13
   * - ``code_nco``
     - root gate without ``cn_valid``
     - 6
     - ``cn_valid``, step 5
   * - ``code_memory``
     - root gate without ``code0_men | code1_men``
     - 8
     - ``code1_men``, step 5
   * - ``correlators``
     - root gate without ``rst_fe_busy`` of an open window
     - 8
     - ``window_invalid``, step 5
   * - ``code_loop``
     - root gate without ``rate_loaded & ~lc_tracking``
     - 40
     - ``cl_code_rate``, step 33
   * - ``costas_loop``
     - root gate without ``lc_carrier_load``
     - 8
     - ``pl_carrier_adjust``, step 3
   * - ``lock_control``
     - root gate without ``lc_search_start``
     - 8
     - ``lc_search_start``, step 5
   * - ``pilot_read_latency``
     - ``pilot_memory`` root gate without its tracker read tags
     - 10
     - the latency assertion, step 7
   * - ``core_reset_holds_tracker``
     - tracker reset taken from ``rst_n`` instead of the stretcher
     - 8
     - the reset assertion, step 1

Changes to the proof script
---------------------------

Each new setting is off unless a unit's entry names it, so the entries of
other units run as before.

- ``expose``: signals that the unit's ``.sv`` reads without comparing them,
  on each side that has them. They are exposed before unread logic is
  removed, because a fault can leave one read by nothing.
- ``input_except``: an input that the new copy may see differently from the
  1.1 copy wherever a condition fails.
- ``cut``: the operator abstraction above.
- ``depth`` inside ``fault``: the depth of the fault run.
- The frontend turns case tables into ROMs. Their contents were free in the
  induction step, which gave ``lock_control`` two different tables of
  symbols per code period. ROMs are now mapped back to logic before the
  proof for every unit.
- A timeout after a passed base case reports the full depth as checked.

Open items
----------

- The readers of ``cm_mf_rdata`` and ``cm_reg_rdata`` must be shown to ignore
  the data while its valid is low, for example with ``input_except`` in the
  entries of ``matched_filter`` and ``register_file``. A trial with that
  setting failed in both units, on ``request_count`` and ``reg_rdata``, and
  the cause of either failure was not traced, so the point is not settled.
- It is not known whether a run from reset reaches the stale ``fll_run`` or
  ``near_run`` of ``lock_control``. The proof shows only that no output
  depends on them.
- ``tests/gating/facts/cells.v`` models the kit's ``sg13g2_mux2_2`` for the
  fact proofs. A second model of that cell in ``tests/gating/cells.v`` would
  clash with it.
