Lockstep comparison with release 1.1
====================================

Release 1.2 adds clock gates to save power and must keep the behaviour of
every pin of ``dmd_chip`` cycle for cycle as in release 1.1 (commit d42df0d).
The lock control repairs that followed release 1.4 change that behaviour on
purpose, so the reference is release 1.1 with the same repairs applied as a
patch. The equivalence proofs compare each netlist with the RTL it was built
from, so they say nothing about the new RTL against the old. ``make
lockstep`` makes that comparison in simulation. It runs the top-level
testbench twice for each of its runs, once on the reference RTL and once on
the RTL under test, and compares the chip's outputs at every rising edge of
``clk``.

Method
------

The reference RTL is taken from git at run time: the target reads the file
list of commit d42df0d's ``design.json``, writes each file with ``git show
d42df0d:FILE`` into ``build/lockstep/reference`` and applies
``tests/lockstep/repairs_1_1.patch`` to its ``rtl`` folder with ``patch
-p1`` and no fuzz. A patch that is empty or does not apply exactly stops the
target with an error. The RTL under test is
copied from ``rtl/`` into ``build/lockstep/checkout``, or from the folder
that ``LOCKSTEP_RTL`` names. The runs are those of the bench list in
``design.json``, the list that sign-off runs, each with the same plusargs,
seed 1 and an 8.68 ns ``clk`` on both sides.

A port monitor (``tests/lockstep/port_monitor.sv``) is bound into
``dmd_tb`` at compile time, so the locked testbench files are not touched. At
every rising edge of ``clk`` it writes one line to ``ports.rec`` with the
values that the outputs hold at the end of that time step, after the
registers clocked by the edge have changed. ``dmd_chip`` has no inout port,
and the recorded outputs are:

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - clock
   * - ``scan_out``
     - 5
     - ``clk``
   * - ``spi_miso``
     - 1
     - ``spi_sck``, sampled at the ``clk`` edges
   * - ``sym_clk``, ``sym_valid``, ``sym_data``
     - 12
     - ``clk`` / 4
   * - ``lock``, ``irq``, ``bist_done``, ``bist_fail``
     - 4
     - ``clk``

``scripts/lockstep_compare.py`` checks that the record's header names exactly
the output and inout ports of both RTL trees' ``dmd_chip``, then compares
the two records line by line. Each line holds the cycle number, the time and
the 22 bits, so a shift of the clock or of the run's end also shows. The
first difference of a run is reported with its cycle, time, port and both
values. A run passes only when both simulations exit 0 with BENCH PASS as
the last line, both records are closed and non-empty, and they are equal.
A missing log, exit code or record fails the run.

The testbench drives its inputs from what it sees on the outputs and reads
no signal inside the chip. Equal outputs up to a cycle therefore mean equal
stimulus up to that cycle, and one comparison of the outputs covers the
inputs as well.

``make lockstep-latency`` runs the same comparison on the ten runs of the
latency checks, with ``tb/latency_checks.sv`` bound into both sides, and
requires the three latency counts in each of the 20 logs.

Reference with the lock control repairs
---------------------------------------

The RTL under test carries four lock control repairs that release 1.1 lacks,
so the reference is release 1.1 with the same repairs made by hand in
``tests/lockstep/repairs_1_1.patch``. The patch changes ``lock_control.v``,
``matched_filter.v`` and ``dmd_core.v`` of commit d42df0d register for
register as the RTL under test, without its clock gate terms and assertions.
Its paths are relative to the folder that holds the RTL files, so the gating
proofs' flat copy of release 1.1 takes the same file.

.. list-table::
   :header-rows: 1

   * - repair
     - what the patch adds to release 1.1
   * - pull-in bound
     - ``pullin_windows`` (4 bits), cleared on entering PULLIN and counted at
       the decide step of each PULLIN window. ``near_run`` (3 bits), beside
       ``fll_run``, counting valid windows with \|f\| below 0x2000 up to 4. At
       the decide step of the 16th window a pull-in still in PULLIN goes to
       PILOT_SYNC with ``near_run`` at 4 and to LOST otherwise, after a lost
       lock count, a FIFO error and the four-window handover.
   * - lock count of the losing window
     - ``lock_count`` takes ``count_next`` at every decide step, also in the
       window that leaves tracking.
   * - restart window of the acquisition reset
     - matched filter outputs ``mf_dwell_start`` (one cycle after a dwell's
       first segment starts) and ``mf_dwell_window``, connected in
       ``dmd_core``. In SEARCH lock control loads ``lc_search_window`` from
       them, below a search start and a detection.
   * - FIFO error wait and the decision of a window that leaves tracking
     - ``error_pending`` and ``error_wait`` (4 bits), set to 12 by a FIFO
       error in tracking, counted down and cleared when the next state is
       not a tracking state. ``error_due`` (the wait over, the window
       machine idle or at a decide step) replaces ``smp_fifo_error`` in the
       moves of PULLIN, PILOT_SYNC and TRACK to LOST, and ``error_seen``
       clears ``lc_lock``, holds back its rise and blocks the handovers to
       PILOT_SYNC and TRACK. The symbol and ``SYMBOL_COUNT`` step of the
       decide step move beside ``lock_count``.

Run with the files of commit 6f24c4f and ``THREADS=4``. Without the patch
(the target of commit a500eec, on the same RTL under test) six of the twelve
runs differ, and release 1.1 fails the bench in ``workload`` and ``pullin``.
With it every run is equal:

.. list-table:: make lockstep, release 1.1 without and with the patch
   :header-rows: 1

   * - run
     - without the patch
     - with the patch, cycles equal
   * - ``workload``
     - differs at cycle 68203, ``spi_miso``, reference bench fails
     - 148,237
   * - ``spi``
     - equal
     - 230,324
   * - ``resets``
     - equal
     - 938,889
   * - ``pullin``
     - differs at cycle 97379, ``spi_miso``, reference bench fails
     - 626,093
   * - ``offbin``
     - differs at cycle 350146, ``spi_miso``
     - 424,141
   * - ``pilot``
     - differs at cycle 735770, ``spi_miso``
     - 919,309
   * - ``fifo``
     - differs at cycle 90234, ``spi_miso``
     - 282,955
   * - ``symreset``
     - equal
     - 395,912
   * - ``invalidwin``
     - equal
     - 110,995
   * - ``bist``
     - equal
     - 252,193
   * - ``bist +sram_fault=u_ram_integ2``
     - equal
     - 5,335
   * - ``contention``
     - differs at cycle 67910, ``spi_miso``
     - 149,710
   * - total
     - 6 equal, 6 failed
     - 4,484,093, all equal

::

   reference: d42df0d with tests/lockstep/repairs_1_1.patch, checkout: rtl, 12 runs
   12 runs, 4484093 cycles compared, 12 equal, 0 failed

   workload                         simulator exit 1   BENCH PASS             68202  first difference at cycle 68203 (591997.700 ns), port spi_miso: reference 0, checkout 1; reference simulator exit 1
   12 runs, 3343284 cycles compared, 6 equal, 6 failed

The first two lines are the run with the patch, the last two the run without
it. ``make lockstep`` took 144 s, ``make lockstep-latency`` 131 s (10 runs,
4,248,434 cycles equal, 20 logs with three latency counts each) and ``make
lockstep-fault`` 14 s. Both faults still fail the comparison on
``workload``:

::

   symbol_bit_inverted: first difference at cycle 93828 (814422.700 ns), port sym_data[9:0]: reference 0000001101, checkout 0000001100; checkout simulator exit 1
   enable_one_cycle_late: first difference at cycle 45162 (392001.820 ns), port spi_miso: reference 1, checkout 0; checkout simulator exit 1

``make lockstep-gate-mutants`` runs its mutants through ``make lockstep``, so
it compares with the patched reference. Its generator reads release 1.1 from
git only to find the clock gates that are new, and the patch adds none. The
RTL under test now gives 109 mutants, the new one being lock control's enable
without ``take_window``. Every pin of that mutant stays equal in all twelve
runs, and ``trk_lock_tb`` and ``assert_start_tb`` pass on it, but
``acq_restart_tb``, which holds the whole core, fails on it. The target took
only the benches that instantiate the mutated unit by name, so it now also
takes every bench that instantiates ``dmd_core``. Run on that mutant alone
(``LOCKSTEP_MUTANTS=lock_control.u_unit_gate.without5``), it is settled::

   lock_control.u_unit_gate.without5, enable without take_window: acq_restart_tb, cycle 52350, acquisition reset restarts at the cut dwell's window (7 s)
   1 mutants, 0 unsettled, 8 s

``make lockstep-gate-mutants LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv
THREADS=6`` on commit 53a1b26 ran all 109 mutants in 1,857 s and passed
(``109 mutants, 0 unsettled, 1857 s``): 70 settled by the comparison on
``workload``, 32 by a unit bench, 2 by the comparison on all twelve runs and 5
by a proof, one of them (lock control without ``pl_update``) under the fact
``loop_update_in_window``.

FIFO error wait
~~~~~~~~~~~~~~~

The fourth repair is made in the patch in the same text as in the RTL under
test, less the ``error_pending`` term of the root enable, because release 1.1
has no clock gates. The patch is written with ``diff -u`` from a copy of
release 1.1's three files and applies without fuzz or offset.

The patch took the first form of the repair (commit 5be4c2c) and then the
amended wait (commit e3587d7). Run on the RTL of commit 37d6be7 with
``THREADS=4``, first with the patch of the three earlier repairs and then with
the first form added, only the ``fifo`` run saw the repair. Its overflow in
TRACK goes to LOST at least 12 cycles later in the RTL under test, and after
the restart the bench logs a detection in window 0 rather than 5.
``spi_miso`` differed first at cycle 174533, ``irq`` at 175234, and ``lock``,
``sym_valid`` and ``sym_data`` from cycle 262719 on. Both benches passed.

.. list-table:: make lockstep before and after the fourth repair
   :header-rows: 1

   * - patch, RTL under test
     - result
     - time
   * - three repairs, 37d6be7
     - 11 equal, ``fifo`` differs at cycle 174533 (1515914.260 ns),
       ``spi_miso``: reference 0, checkout 1
     - 105 s
   * - four repairs (first form), 37d6be7
     - 12 equal, 4,494,333 cycles, ``fifo`` 293,195 of them
     - 109 s
   * - four repairs (amended), files of e3587d7, ``THREADS=8``
     - 12 equal, 4,494,333 cycles
     - 61 s

::

   fifo                             BENCH PASS         BENCH PASS            293195  equal
   12 runs, 4494333 cycles compared, 12 equal, 0 failed

The new term of lock control's root enable moves the names of the mutants of
the terms after it up by one: ``without10`` is the enable without
``error_pending``, and ``load_pending``, ``carrier_clear``,
``lc_search_start``, ``lc_search_return`` and ``lc_detect`` are ``without11``
to ``without15``. ``GATING_MUTANT_UNITS`` and the lock control rows of
``tests/gating/mutant_results.tsv`` follow (commit fccd179), and ``make
gating-mutants`` on lock control's five listed or new mutants gave the same
results under the new names (``runs/gating.rst``). ``make
lockstep-gate-mutants LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv
THREADS=4`` on the files of that commit ran all 110 mutants in 1,832 s and
passed (``110 mutants, 0 unsettled, 1832 s``): 70 settled by the comparison on
``workload``, 33 by a unit bench, 2 by the comparison on all twelve runs and 5
by a proof. The new mutant is settled by the lock control bench::

   lock_control.u_unit_gate.without10, enable without error_pending: trk_lock_tb, cycle 6679, FIFO error in tracking goes to lost (8 s)

Pilot returns after RUN = 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7's repair (commit a1a17b8) adds ``pm_lc_rvalid`` to lock control's
root enable and changes no register and no output, so the patch takes nothing
from it, since release 1.1 has no clock gates. ``make lockstep THREADS=2`` on
the files of commit 93d6e4d gave 12 of 12 runs equal over 4,494,333 cycles in
201 s.

The new term is the last of the enable, so no other mutant changes its name.
Its mutant, ``without16``, keeps every pin equal in all twelve runs and is
proved equal to release 1.1 (``runs/gating.rst``), because nothing takes a bit
that returns with the window steps idle. The first form of the lock control
bench's RUN = 0 case (commit 8632355) read the enable wire, which the mutant
leaves whole, and the target left the mutant unsettled (``proof not listed``,
219 s). The case now reads the enable pin of the clock gate (commit 93d6e4d).
``make lockstep-gate-mutants
LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv THREADS=4`` on the
files of that commit ran all 111 mutants in 1,850 s and passed (``111
mutants, 0 unsettled, 1850 s``): 70 settled by the comparison on
``workload``, 34 by a unit bench, 2 by the comparison on all twelve runs and 5
by a proof. The new mutant::

   lock_control.u_unit_gate.without16, enable without pm_lc_rvalid: trk_lock_tb, cycle 299101, pilot return with the root gate open, RUN = 0 at request +0, pilot sync (7 s)

The tables below this section are those of the earlier runs against release
1.1 without the patch, on the RTL of their time.

Results
-------

Run with the files of commit 2d89261. The checkout's RTL equals release 1.1's
there, so the first column is the comparison of release 1.1 with itself. The
clock-gated RTL is that of the integration branch at commit f5d7e8c, given
with ``LOCKSTEP_RTL``. It differs from release 1.1 in ``dmd_core.v``,
``doppler_combiner.v``, ``integrator.v``, ``matched_filter.v``,
``peak_search.v`` and ``sram_512x32.v``.

.. list-table:: Cycles compared per run
   :header-rows: 1

   * - run
     - 1.1 against 1.1
     - f5d7e8c against 1.1
     - with the latency checks, f5d7e8c
   * - ``workload``
     - 236,301
     - 236,301
     - 236,301
   * - ``spi``
     - 230,324
     - 230,324
     - not a latency run
   * - ``resets``
     - 938,889
     - 938,889
     - 938,889
   * - ``pullin``
     - 699,293
     - 699,293
     - 699,293
   * - ``offbin``
     - 424,141
     - 424,141
     - 424,141
   * - ``pilot``
     - 919,309
     - 919,309
     - 919,309
   * - ``fifo``
     - 315,723
     - 315,723
     - 315,723
   * - ``symreset``
     - 395,912
     - 395,912
     - 395,912
   * - ``invalidwin``
     - 110,995
     - 110,995
     - 110,995
   * - ``bist``
     - 252,193
     - 252,193
     - 252,193
   * - ``bist +sram_fault=u_ram_integ2``
     - 5,335
     - 5,335
     - not a latency run
   * - ``contention``
     - 238,222
     - 238,222
     - 238,222
   * - total
     - 4,766,637, all equal
     - 4,766,637, all equal
     - 4,530,978, all equal

Every simulation ended with BENCH PASS, and no difference was found on any
port. The last lines of the integration branch's comparison:

::

   contention                       BENCH PASS         BENCH PASS            238222  equal
   12 runs, 4766637 cycles compared, 12 equal, 0 failed

All 24 simulations take about 2 minutes with two running at once (each
simulation keeps a second thread busy with its output, so two fit in four
threads).

Faults
------

``make lockstep-fault`` copies the RTL under test into the build folder,
changes one function with a sed script from ``tests/lockstep``, and runs the
comparison on the ``workload`` run, which must fail with a difference in the
records. Both faults failed it, on release 1.1's RTL and on the integration
branch's alike:

.. list-table::
   :header-rows: 1

   * - fault
     - first difference
   * - ``sym_data[0]`` inverted while ``sym_valid`` is high
     - cycle 182924 (1587775.980 ns), ``sym_data``: reference 0000010010,
       checkout 0000010011
   * - enable of the code generator's output clock gate one cycle late
     - cycle 45162 (392001.820 ns), ``spi_miso``: reference 1, checkout 0

The testbench also failed on both faulty copies.

Clock gate mutants
------------------

``make lockstep-gate-mutants`` measures how much of the new gating the checks
can judge. For every clock gate whose enable is new against release 1.1 it
makes one RTL copy with the enable one cycle late and one without each OR term
of the enable (``||`` or ``|`` at the top level). Since the root enables
became the wires ``unit_enable``, the generator follows a named enable to its
``wire`` or ``assign`` statement and cuts the term at the gate's pin, so the
unit's own assertions, which read the wire, still judge the intended enable
and a mutant must show at the outputs. Without this the generator saw only
the wire's name and made 20 mutants, all of them late.

Each mutant is settled by the first of these steps that catches it:

1. The comparison with release 1.1 on ``LOCKSTEP_MUTANT_RUNS`` (``workload``)
   finds a difference at a pin.
2. A unit bench that instantiates the mutated unit fails on the mutant's RTL
   copy. The simulator must exit non-zero with a failed check or a failed
   assertion in the log. A bench that fails in any other way, such as a
   compile error, settles nothing and is reported.
3. The comparison on all twelve runs finds a difference.
4. The file that ``LOCKSTEP_MUTANT_PROOFS`` names lists the mutant as
   ``proved``. The file has one line per mutant with the mutant's name as the
   target prints it and a result word (``proved``, ``differs`` or
   ``undecided``), separated by a tab. Only ``proved`` settles a mutant, and a
   mutant that reaches this step while the file is missing stays unsettled.

The target prints one line per mutant with the step that settled it and fails
while any mutant is unsettled. ``make lockstep-gate-mutants-fault`` runs it on
one mutant that only a proof can settle, with a list that names it as proved
(the target must pass), as undecided and with no list at all (it must fail).

The six mutants that release 1.2's run left with every pin equal are now
caught by unit bench cases added for them, each with a fault of its own in
``make unit-faults`` (the mutant as a patch). In each case the expected
values come from the specification or from release 1.1's unit.

.. list-table::
   :header-rows: 1

   * - mutant
     - what fails to update, and when
     - case that catches it
   * - matched filter, one cycle late
     - The edge after the search enable rises is lost, so a sample strobe in
       that cycle is not taken. When that sample's J + 2T - 2 is a multiple
       of 256, the search starts one segment later than release 1.1.
     - ``acq_chain_tb``, the search enabled at the strobe of the first sample
       it needs, checked against the start rule: J0 9472, expected 9216
   * - matched filter without ``fetch_busy``
     - After a stop during a code fetch the gate closes after the
       ``enable_seen`` edge. A grant in a closed cycle does not advance
       ``mf_code_addr``, so the same word is granted again, and a search
       left stopped keeps ``mf_code_req`` high.
     - ``acq_chain_tb``, the search enabled again 3 cycles after a stop in
       a fetch: word 5 granted after word 5
   * - matched filter without ``sum_valid``
     - With a sample in the tree stage at a stop, the edge that moves it to
       ``mf_valid`` is lost, and the output comes only when the search is
       enabled again. Release 1.1 gives it two cycles after the stop.
     - ``acq_chain_tb``, the search enabled again 2 cycles after a stop with
       a sample in the pipeline: no output strobe 2 cycles after the stop
   * - matched filter without ``mf_valid``
     - The edge that clears ``mf_valid`` after the drained output is lost,
       so it stays high until the search is enabled again, and the Doppler
       combiner makes bursts from the held sums.
     - ``acq_chain_tb``, enabled again 3 cycles after the stop: output strobe
       still high 3 cycles after it
   * - integrator without ``ig_valid``
     - The edge after a burst's last output has only ``ig_valid`` in the
       enable, so ``ig_valid`` stays high until the next bin.
     - ``acq_integrator_tb``, a search start with the last bin at each stage:
       output strobe still high after the last bin
   * - integrator without ``lc_search_start``
     - A search start with the stages idle, which is every start from lock
       control, is not clocked, so ``HYP_COUNT`` and ``HYP_CYCLES`` keep
       the last search's values and the next search adds to them.
     - ``acq_integrator_tb``, a start after the last bin has left and the
       counters read after a second search

The system bench could not see these. It reads ``HYP_COUNT`` and
``HYP_CYCLES`` only in the ``workload`` run, after the first search that
follows a chip reset. Its searches stop on a detection a few samples into a
segment and stay stopped while tracking, so no run stops a search during a
code fetch (segment sample 32 on) or enables it again within a few cycles. A
search enable that rises at a strobe with J + 2T - 2 a multiple of 256 comes
once in 256 starts on average.

Mutant results
~~~~~~~~~~~~~~

Run with the benches and the target of commit 7ce1cdb on the checkout's RTL,
against release 1.1 (commit d42df0d). Every unit's root gate is new against release 1.1, so
the generator makes 108 mutants: 20 late and 88 without one term. The target
ran the 108 in 2,794 s (46.6 minutes) with two simulations at a time. A
mutant caught on ``workload`` takes 6 to 21 s, one caught by a unit bench 6
to 14 s, and one that needs all twelve runs 110 to 155 s.

.. list-table::
   :header-rows: 1

   * - settled by
     - mutants
   * - the comparison on ``workload``
     - 71
   * - a unit bench
     - 22
   * - the comparison on all twelve runs (``bist``, ``resets``)
     - 2
   * - a proof
     - 0
   * - unsettled, no proof results
     - 13
   * - total
     - 108

The target of commit 7ce1cdb took only the acquisition benches' failure
lines. ``trk_memory_tb`` reports its failures in its own words, so for the
pilot memory without ``|host_read`` the target reported that the bench could
not run, and all twelve runs then caught the mutant (``spi``, cycle 165509,
``spi_miso``). With commit f0cfc4b that mutant alone was run again and the
bench catches it (``host pilot rvalid at 1147900``), which the table counts.

The six mutants of release 1.2's run, as the target reports them:

::

   integrator.u_unit_gate.without4, enable without ig_valid: acq_chain_tb, cycle 17380, hypothesis counters 15312 in 15312 cycles, expected 15313 in 15313 (11 s)
   integrator.u_unit_gate.without5, enable without lc_search_start: acq_chain_tb, cycle 73748, hypothesis counters 39793 in 1 cycles, expected 1 in 1 (11 s)
   matched_filter.u_unit_gate.late, enable one cycle late: acq_chain_tb, cycle 75787, J0 of the first segment 9472, expected 9216 (13 s)
   matched_filter.u_unit_gate.without2, enable without fetch_busy: acq_chain_tb, cycle 53517, code word 5 granted after word 5 of a fetch (13 s)
   matched_filter.u_unit_gate.without3, enable without sum_valid: acq_chain_tb, cycle 21459, drained filter output strobe 2 cycles after the stop is 0, restart after 2 (12 s)
   matched_filter.u_unit_gate.without4, enable without mf_valid: acq_chain_tb, cycle 25556, drained filter output strobe 3 cycles after the stop is 1, restart after 3 (12 s)

The target runs ``acq_chain_tb`` before ``acq_integrator_tb``, so both
integrator mutants are reported from the chain bench, at the drained output
and at the search start of the new cases.

These 13 keep every pin equal in all twelve runs and pass every unit bench of
their unit. They wait for proof results, and the target fails until they are
settled:

.. list-table::
   :header-rows: 1

   * - unit
     - enable without
   * - code generator
     - ``armed & ~lc_tracking``, ``cg_code_req``, ``fill_step != 2'd0``
   * - code memory
     - ``code0_men``, ``code1_men``
   * - correlators
     - ``window_open & (rst_fe_busy | ~lc_tracking)``
   * - lock control
     - ``state == LOST``, ``pl_update``, ``carrier_clear``,
       ``lc_search_return``
   * - memory BIST
     - ``|check_read``
   * - pilot memory
     - ``pilot_men``
   * - register file
     - ``reg_trk_reset``

The last lines of the run:

::

   symbol_port.u_unit_gate.without1, enable without (sp_phase & (buffer_full | sym_valid)): lockstep, workload at cycle 182924 on sym_valid (6 s)
   108 mutants, 13 unsettled, 2794 s

Eight of the 13 differ from release 1.1 at the unit's outputs in the formal
comparison. Every one of them is now caught by a unit bench case, each with
its mutant as a fault in ``make unit-faults``. Each case reaches the
counterexample's input condition through a sequence that the unit's real
driver can produce.

.. list-table::
   :header-rows: 1

   * - mutant
     - condition and effect
     - case that catches it
   * - code generator without ``cg_code_req``
     - After a code load the request for the previous word is the last fill
       step, and no term is open in the next cycle until the first word
       returns, so the request lasts two cycles and the word is read twice.
     - ``trk_code_tb``, the fetch after a code load must last three cycles
   * - code generator without ``armed & ~lc_tracking``
     - Tracking ends between strobes and ``armed`` stays set, so the next
       strobe is taken as a tracked sample and, at a word boundary, fetches
       a word after tracking has ended.
     - ``trk_code_tb``, tracking ended two cycles before a strobe that enters
       a new word, then no fetch and no chip output
   * - code memory without ``code0_men`` or ``code1_men``
     - A host write with no other access after it leaves the bank's
       ``men`` and ``wen`` high, so the macro writes the same word every
       cycle until the next access.
     - ``trk_memory_tb``, a lone write to each bank, with both enables low
       one cycle after the write
   * - pilot memory without ``pilot_men``
     - The same for a lone host write to the pilot memory.
     - ``trk_memory_tb``, a lone pilot write
   * - lock control without ``carrier_clear``
     - RUN cleared while nothing else keeps the gate open leaves
       ``carrier_clear`` and ``lc_carrier_load`` high in IDLE.
     - ``trk_lock_tb``, RUN cleared in TRACK and two cycles into a search,
       each with exactly one carrier load
   * - register file without ``reg_trk_reset``
     - A CONTROL write with TRK_RESET alone holds the reset request high
       until the next register access.
     - ``fe_spi_tb``, TRK_RESET written alone gives a one-cycle pulse

The correlators' enable without ``window_open & (rst_fe_busy |
~lc_tracking)`` differs from release 1.1 only in the window registers.
Release 1.1 clocked them at every edge, so ``window_open`` cleared at the
first edge after ``lc_tracking`` fell and ``window_invalid`` took
``rst_fe_busy`` at the first edge of a front-end reset in an open window.
Without the term both wait for the next strobe edge, up to eight cycles later.
Tracking ends when RUN is cleared or the lock is lost, at any cycle relative
to the sample strobes, so the difference is reachable. The outputs cannot
show it. The clock and reset unit holds ``rst_fe_busy`` for at least 16
cycles, and ``dec_valid`` comes every eighth cycle through front-end resets,
because the strobe pipeline up to the decimator is reset only by
``rst_core_n``. Every front-end reset therefore contains at least two strobe
edges, which set ``window_invalid``, and a dump within the reset takes
``rst_fe_busy`` directly into ``cr_invalid``. After tracking ends the code
generator gives no ``cg_valid``, so a stale ``window_open`` cannot dump.

``trk_code_tb`` therefore reads both registers by hierarchical reference and
checks them against release 1.1's timing:

* A front-end reset of 16 cycles starts five cycles after a sample strobe,
  with the window open and valid and no chip strobe or dump at that edge.
  ``window_invalid`` must be set one edge later.
* Tracking ends two cycles before a sample strobe, with the window open and
  no strobe or dump in that cycle or the next. ``window_open`` must be clear
  one edge later.

The mutant as a patch is the fault ``correlator_enable_without_window_term``
of ``make unit-faults`` and fails both checks. With the bench of commit
9ab8900, the target run on this mutant alone with the proof list of
``make gating-mutants`` (which lists it as ``differs``) settles it through the
bench:

::

   correlators.u_unit_gate.without3, enable without (window_open & (rst_fe_busy | ~lc_tracking)): trk_code_tb, cycle 24031, window invalid at the first edge of a front-end reset (13 s)
   1 mutants, 0 unsettled, 13 s

The eight mutants, run by name on commit 539d1d0 in 183 s, before the
correlators' case:

::

   code_generator.u_unit_gate.without2, enable without (armed & ~lc_tracking): trk_code_tb, cycle 96763, no fetch or chip after tracking ends (7 s)
   code_generator.u_unit_gate.without3, enable without cg_code_req: trk_code_tb, cycle 55, fetch after a code load lasts three cycles (11 s)
   code_memory.u_unit_gate.without3, enable without code0_men: trk_memory_tb, cycle 4295, code bank 0 enables fall after a lone write (9 s)
   code_memory.u_unit_gate.without4, enable without code1_men: trk_memory_tb, cycle 4300, code bank 1 enables fall after a lone write (9 s)
   correlators.u_unit_gate.without3, enable without (window_open & (rst_fe_busy | ~lc_tracking)): unsettled, no proof results (125 s)
   lock_control.u_unit_gate.without10, enable without carrier_clear: trk_lock_tb, cycle 7278, one carrier clear on leaving TRACK for IDLE (8 s)
   pilot_memory.u_unit_gate.without2, enable without pilot_men: trk_memory_tb, cycle 4305, pilot enables fall after a lone write (7 s)
   register_file.u_unit_gate.without8, enable without reg_trk_reset: fe_spi_tb, cycle 40565, TRK_RESET alone is a one-cycle pulse (7 s)
   8 mutants, 1 unsettled, 183 s

``trk_memory_tb`` and ``trk_code_tb`` now print their failures as the other
benches do, with the cycle. A unit bench now settles the code generator
mutant without ``armed & ~lc_tracking`` before the proof list is read, so
``make lockstep-gate-mutants-fault`` runs on the correlators' mutant instead.
On commit b96cd1c it passed in 6 minutes:

::

   proved: passed, proof, proved equal (123 s)
   undecided: failed, unsettled, proof undecided (121 s)
   missing: failed, unsettled, no proof results in /work/wt/cases2/build/lockstep-mutants-fault/missing.tsv (123 s)

``make lockstep-gate-mutants-fault`` passed on commit f0cfc4b in 6 minutes,
with the code generator's enable without ``armed & ~lc_tracking``:

::

   proved: passed, proof, proved equal (112 s)
   undecided: failed, unsettled, proof undecided (118 s)
   missing: failed, unsettled, no proof results in /work/wt/cases/build/lockstep-mutants-fault/missing.tsv (126 s)

Now that ``trk_code_tb`` catches the correlators' mutant,
``make lockstep-gate-mutants-fault`` runs on the memory BIST's enable without
``|check_read``, which its proof shows equal to release 1.1. On commit 3f18860
it passed in 8 minutes:

::

   proved: passed, proof, proved equal (165 s)
   undecided: failed, unsettled, proof undecided (164 s)
   missing: failed, unsettled, no proof results in /work/wt/cases3/build/lockstep-mutants-fault/missing.tsv (138 s)

Release 1.3 run
~~~~~~~~~~~~~~~

``make lockstep-gate-mutants LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv``
with the target, benches and proof list of commit a32be2e, on the RTL of
release 1.3, ran the 108 mutants in 2,046 s. The proof list is the table of
``make gating-mutants`` (``runs/gating.rst``, section Enable mutants).

.. list-table::
   :header-rows: 1

   * - settled by
     - mutants
   * - the comparison on ``workload``
     - 71
   * - a unit bench
     - 29
   * - the comparison on all twelve runs (``bist``, ``resets``)
     - 2
   * - a proof
     - 4
   * - unsettled
     - 2
   * - total
     - 108

The four proved equal, and the two that stay unsettled, as the target
reports them:

::

   code_generator.u_unit_gate.without4, enable without (fill_step != 2'd0): proof, proved equal (135 s)
   correlators.u_unit_gate.without3, enable without (window_open & (rst_fe_busy | ~lc_tracking)): unsettled, proof differs (139 s)
   lock_control.u_unit_gate.without1, enable without (state == LOST): proof, proved equal (118 s)
   lock_control.u_unit_gate.without7, enable without pl_update: unsettled, proof undecided (126 s)
   lock_control.u_unit_gate.without12, enable without lc_search_return: proof, proved equal (145 s)
   memory_bist.u_unit_gate.without2, enable without (|check_read): proof, proved equal (153 s)
   108 mutants, 2 unsettled, 2046 s

The target fails, as it must while a mutant is unsettled. The two stay
listed:

* Lock control without ``pl_update``: every bench run and ``trk_lock_tb``
  pass on it, and its gating proof gives no answer in 1,200 s, with no
  difference in the first ten cycles from reset. A bench case needs the
  condition that a counterexample would show, and there is none.
* The correlators without ``window_open & (rst_fe_busy | ~lc_tracking)``: the
  gating proof differs at step 5 through a front-end reset of one cycle with
  no sample strobe, which the clock and reset unit never gives (above). The
  same register difference follows a reset of 16 cycles or the end of
  tracking between strobes, and since commit 9ab8900 ``trk_code_tb`` catches
  it there (above). Lock control without ``pl_update`` was then the one
  unsettled mutant.

Release 1.3 final run
~~~~~~~~~~~~~~~~~~~~~

Lock control without ``pl_update`` is proved equal to release 1.1 under the
fact ``loop_update_in_window`` (``runs/gating.rst``, section Lock control
without ``pl_update``), and the proof list reads ``proved under updates`` for
it. ``make lockstep-gate-mutants
LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv THREADS=8`` on commit
965ccfd, on the RTL of release 1.3, ran the 108 mutants in 2,717 s and
passed:

.. list-table::
   :header-rows: 1

   * - settled by
     - mutants
   * - the comparison on ``workload``
     - 71
   * - a unit bench
     - 30
   * - the comparison on all twelve runs (``bist``, ``resets``)
     - 2
   * - a proof (one of them under a proved input fact)
     - 5
   * - unsettled
     - 0
   * - total
     - 108

The proved mutants and the correlators' one, as the target reports them:

::

   code_generator.u_unit_gate.without4, enable without (fill_step != 2'd0): proof, proved equal (137 s)
   correlators.u_unit_gate.without3, enable without (window_open & (rst_fe_busy | ~lc_tracking)): trk_code_tb, cycle 24031, window invalid at the first edge of a front-end reset (20 s)
   lock_control.u_unit_gate.without1, enable without (state == LOST): proof, proved equal (108 s)
   lock_control.u_unit_gate.without7, enable without pl_update: proof, proved under updates equal (114 s)
   lock_control.u_unit_gate.without12, enable without lc_search_return: proof, proved equal (148 s)
   memory_bist.u_unit_gate.without2, enable without (|check_read): proof, proved equal (178 s)
   108 mutants, 0 unsettled, 2717 s

The target reads the proof list; it does not run the proofs. The list's row
for lock control without ``pl_update`` comes from a run of that mutant alone
(``runs/gating.rst``), the other rows from the run of the 32.

The integrator's enables without ``valid_1``, ``valid_2`` or ``valid_3``,
proved equal under the combiner's bursts, are caught first by
``acq_integrator_tb``, whose isolated bins the bursts exclude.

Release 1.2's run of this target (commit d71a8f9, on the integration branch's
RTL of commit f5d7e8c, where the enables were written at the gates' pins)
made 24 mutants of five units and left 13 with every pin equal. Seven of them
were terms of the Doppler combiner's and integrator's stage strobes, which
lay inside the union of their neighbours. The combiner's enable is now
``bin_active || dc_valid`` without stage strobes, and the integrator bench's
isolated bins catch the integrator's enable without ``valid_1``, ``valid_2``
or ``valid_3``.

Limits
------

The comparison covers what the outputs show in these twelve runs and nothing
else:

* Internal registers are not compared. A gate that closes too early or opens
  too late, but whose effect does not reach a pin within a run, is not seen.
* X and Z are compared as characters: an X on both sides counts as equal,
  and an X against a 0 or 1 is a difference. The outputs are X in both
  designs until the reset reaches them.
* The RTL runs with zero delays. Glitches on the gated clocks, setup and hold,
  and a change that lasts less than one ``clk`` period between two edges are
  not seen. The netlists' timing is left to sign-off.
* Only the testbench's stimulus with seed 1 at 8.68 ns is run, in the
  simulator of the project's own targets and not in the one sign-off uses.
  ``test_mode`` and ``scan_en`` stay 0, so the gates' test enables and scan
  shift are not compared.
