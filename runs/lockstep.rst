Lockstep comparison with release 1.1
====================================

Release 1.2 adds clock gates to save power and must keep the behaviour of
every pin of ``dmd_chip`` cycle for cycle as in release 1.1 (commit d42df0d).
The equivalence proofs compare each netlist with the RTL it was built from, so
they say nothing about the new RTL against the old. ``make lockstep`` makes
that comparison in simulation. It runs the top-level testbench twice for each
of its runs, once on release 1.1's RTL and once on the RTL under test, and
compares the chip's outputs at every rising edge of ``clk``.

Method
------

The reference RTL is taken from git at run time: the target reads the file
list of commit d42df0d's ``design.json`` and writes each file with ``git show
d42df0d:FILE`` into ``build/lockstep/reference``. The RTL under test is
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

``make lockstep-gate-mutants`` measures how much of the new gating the
comparison can judge. For every clock gate whose enable is new against
release 1.1 it makes one RTL copy with the enable one cycle late and one
without each OR term of the enable. On the integration branch (commit
f5d7e8c) these are the root gates ``u_unit_gate`` of five units, which give
24 mutants. Each mutant ran on ``workload`` first, and each that showed no
difference there ran again on all twelve runs (``LOCKSTEP_MUTANT_RUNS``
empty), with the files of commit d71a8f9.

.. list-table::
   :header-rows: 1

   * - unit
     - caught (run, cycle, port)
     - no difference at the pins in any run
   * - Doppler combiner
     - one cycle late (``workload``, 24683, ``irq``); without ``bin_active``
       (``workload``, 24683, ``irq``); without ``dc_valid`` (``workload``,
       42931, ``spi_miso``)
     - without ``valid_1``, ``valid_2``, ``valid_3`` or ``valid_4``
   * - integrator
     - one cycle late (``workload``, 25029, ``spi_miso``); without
       ``dc_valid`` (``workload``, 24683, ``irq``)
     - without ``valid_1``, ``valid_2``, ``valid_3``, ``ig_valid`` or
       ``lc_search_start``
   * - matched filter
     - without ``lc_search_enable`` (``workload``, 24683, ``irq``); without
       ``enable_seen`` (``offbin``, 356415, ``spi_miso``)
     - one cycle late; without ``fetch_busy``, ``sum_valid`` or ``mf_valid``
   * - peak search
     - one cycle late (``workload``, 35034, ``spi_miso``); without
       ``ig_valid && ig_last`` (``workload``, 24683, ``irq``); without
       ``ps_done`` (``workload``, 32885, ``irq``)
     -
   * - integration buffer of ``sram_512x32``
     - one cycle late (``workload``, 25029, ``spi_miso``)
     -

Eleven of the 24 mutants are caught at the pins. Of the 13 others, seven
cannot show: in the Doppler combiner and the integrator each stage strobe is
the one before it delayed by a cycle and lasts eight cycles per burst, so the
runs of ``valid_1`` to ``valid_4`` (``valid_3`` in the integrator) lie inside
the union of the neighbouring terms and the enable does not change. For the
other six (the integrator without ``ig_valid`` or ``lc_search_start``, and
the matched filter's gate late or without ``fetch_busy``, ``sum_valid`` or
``mf_valid``) it is not decided whether the term is redundant or whether no
run reaches a case that needs it, such as a search restarted while the
matched filter drains, or a read of ``HYP_COUNT`` after a second search. The
matched filter without ``mf_valid`` kept every pin equal, but the Doppler
combiner's assertion that ``mf_valid`` comes with ``bin`` at 0 failed in the
``resets`` run, so that simulation exited 1 after BENCH PASS. The target
fails while these 13 survive.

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
