Unknown values in the resets run on the netlist
===============================================

The ``resets`` run of the testbench on the synthesized netlist, started with
every flop and clock gate latch unknown, stopped at 182 us on an unknown
``lock`` in release 1.1. The unknown comes from the code memory, which the run
reads during its release-phase searches before the testbench loads it. The
SRAM models start with unknown contents, so the matched filter, the search and
finally lock control's state machine become unknown. No flop misses a reset
that the specification requires and that would remove the unknown, so the RTL
is unchanged. With the SRAM arrays started from random contents, as the
arrays of a real chip are, the run passes from unknown flops.

The netlist is that of ``make synth`` on the RTL of release 1.1. The runs use
the files of commit 87db005 for the netlist and commit 4c5b634 for the RTL
run with the SRAM read check. The simulator runs the kit's cell models
without timing.

Reproduction
------------

``make netlist-resets-trace`` runs the testbench's ``resets`` run on the netlist
with every register, latch and SRAM word unknown at the start, and writes a
value dump of the chip. The run fails as in release 1.1::

   181984.88 ns ERROR unknown output: sym_clk 1 sym_valid 0 sym_data 0000000000 lock x irq 1 bist_done 0 bist_fail 0 spi_miso 0
   FIGURE cycles 20995
   BENCH FAIL

The clock gate enable check (below) reports the unknown earlier, at the
window gate of lock control::

   gate enable: dmd_tb.dut.u_core.u_lock_control.u_window_gate.u_cell.u_enable_check enable is x at 181780.90 ns

Trace
-----

``scripts/x_trace.py`` follows the unknown from ``lock`` back through the dump.
At a gate it goes to the unknown input that decides the output, given the
known inputs and the cell's function in the Liberty file. At a register it
goes to the input that was unknown at the clock edge that loaded the unknown,
and at a register unknown since time 0 to its input that has been unknown
since time 0. The target prints the registers of the chain with the clock edge at which
each one took the unknown (gates omitted here):

.. list-table::
   :header-rows: 1

   * - time (ns)
     - register
     - what it holds
   * - 181,980.54
     - ``u_lock_control.lc_lock``
     - the ``lock`` pin
   * - 181,971.86
     - ``u_lock_control.window_state[1]``
     - state of the current tracking window
   * - 181,963.18 to 181,937.14
     - ``u_correlators.cr_dump``, ``u_code_generator.cg_valid``,
       ``select_valid``, ``load_seen``
     - tracker start-up
   * - 181,928.46 to 181,772.22
     - ``u_lock_control.load_pending``, ``state[2]`` (unknown from
       181,789.58), ``step[1:0]``
     - lock control's state machine
   * - 181,763.54 to 181,694.10
     - ``u_lock_control.result_threshold[37:36]`` (unknown from 181,754.86),
       ``scaled_mean[36:31]``
     - ``ACQ_THRESH`` times the dwell mean
   * - 181,685.42
     - ``u_peak_search.ps_mean[31]``
     - the dwell mean
   * - 181,676.74 to 163,917.46
     - ``u_peak_search.sum[42:23]`` and ``sum[0]`` (``sum[42]`` unknown from
       164,091.06)
     - the running sum of the dwell
   * - 163,908.78 to 163,821.98
     - ``u_integrator.ig_value[0]``, ``mag_3[0]`` to ``mag_1[0]``,
       ``u_doppler_combiner.dc_mag[0]`` and its pipeline,
       ``u_matched_filter.g_seg[4].psum_i[0]``, ``part_i[0]``
     - matched filter and Doppler combiner outputs
   * - 163,813.30
     - ``u_matched_filter.active_code[49]``
     - code chip 49 of the segment
   * - 138,485.06
     - ``u_matched_filter.g_word[0].bits[49]``
     - code word 0, loaded from the code memory
   * - from 0
     - ``u_ram_code0.dout[49]``, then the macro's ``A_DOUT``
     - read data of ``u_ram_code0``, never known

A register that held its unknown for some cycles is listed with the edge
that loaded it last, and the time in parentheses is the edge that first
loaded it.

The first register that holds the unknown is ``u_ram_code0.dout[49]``, the
read data register of the code memory's even bank. In the dump the macro's
``A_WEN`` stays 0 from the end of the power-on reset to the failure, and its
first read is at 138,459 ns, so every word it returns is one that was never
written.

``make sram-reads`` runs the same test on the RTL with a check bound into
every array of the SRAM models that counts the reads of words not written
since power-on. It gives BENCH PASS and:

.. list-table::
   :header-rows: 1

   * - memory
     - reads
     - reads of unwritten words
     - when
   * - ``u_ram_integ0`` to ``u_ram_integ3``
     - 12,800 each
     - 0
     -
   * - ``u_ram_code0``
     - 481
     - 24
     - 138,467.70 to 401,046.38 ns
   * - ``u_ram_code1``
     - 487
     - 24
     - 138,476.38 to 401,055.06 ns
   * - ``u_ram_pilot``
     - 551
     - 0
     -

The 48 reads fall in the first part of the run, where four resets, one in
each phase of ``adc_clk``, are each followed by a search on a signal of
amplitude 0 with the code memory not yet loaded. The testbench checks there
only that a dwell ends, that samples reached the search and which state lock
control reached. The RTL run passes with the same unknown code words, because an RTL
``if`` on an unknown detection takes its ``else`` branch and lock control
stays in SEARCH. In the netlist the unknown detection reaches the state
registers.

Cause
-----

The integration and pilot memories are written before every read in this
run. The code memory is not, and that is the run's order of steps, not a
fault of the chip. The specification gives the SRAM contents no reset value,
and the host must load the code before a search means anything. On a chip the
unwritten words hold some pattern of ones and zeros, so the search, lock
control and ``lock`` take known values. The unknown at ``lock`` is therefore
listed as the simulation's pessimism about the power-on contents of the SRAM
arrays.

The read data registers (``dout`` of the three SRAM wrappers, 272 flops in the
seven instances) are the only flops of the netlist without a reset. They are
not the cause. Each is loaded from the macro at every ``clk`` edge, so a reset
value would be replaced at the first edge after the release. The code
memory's users take them only three cycles after a granted read, which the
code memory's assertions hold in every RTL run (``cm_mf_rvalid ==
$past(cm_mf_gnt, 3)`` and its companions for the tracker and the host). The
specification's reset table says that ``rst_n`` clears every flop, which
these registers do not.
A reset would change neither this run nor the function, so the RTL is left as
it is, and the wording is open against the specification.

Run with random SRAM contents
-----------------------------

``make netlist-resets`` runs the same test on the netlist with every flop and
latch unknown and only the array module of the SRAM models in two states,
started from random values (seed 1). The check of the clock gates is bound
into the run.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM start
     - result
     - cycles
     - clock gates, unknown enables
   * - ``make netlist-resets-trace``
     - unknown
     - BENCH FAIL, ``lock`` unknown from 181,984.88 ns
     - 20,995
     - 59 watched, 19 with an unknown enable from 181,780.90 ns
   * - ``make netlist-resets``
     - random, seed 1
     - BENCH PASS, release phases 4 of 4, 94 symbols checked
     - 938,889
     - 59 watched, 44,126,966 edges, none unknown
   * - the same with the SRAM seed 2
     - random, seed 2
     - BENCH PASS, release phases 4 of 4, 94 symbols checked
     - 938,889
     - 59 watched, 44,126,966 edges, none unknown

Clock gate enable check
-----------------------

``tests/fourstate/gate_enable_check.sv`` is bound to the kit's clock gate
cell, so that it watches every instance of the cell in the netlist, and in an
RTL run every instance of the ``clock_gate`` wrapper, without a list of
names. From the first release of ``rst_n`` after it was low, it requires the
cell's ``GATE`` input to be 0 or 1 at every rising edge of its clock, where
the latch closes. The run fails unless the number of gates that report equals
the number of clock gate cells in the netlist. Gates added on other branches
are therefore found by cell. Bound into the RTL ``resets`` run by hand, the
check watched the same 59 gates and found no unknown enable.

``make netlist-resets-fault`` removes the reset of
``u_lock_control.scale_count[0]``, whose value holds the multiplier's clock
gate open. The run fails at the first edge after the release::

   scale_count_without_reset: gate enable: dmd_tb.dut.u_core.u_lock_control.u_scale_gate.u_cell.u_enable_check enable is x at 342.86 ns

Not checked
-----------

- Only the ``resets`` run goes through the netlist from unknown flops. The
  other runs of the testbench were not run this way.
- Two random SRAM starts stand for the many contents of a real chip. The
  two-state mode of the simulator used for the arrays is a trial feature of
  its release.
- The runs have no cell delays. The gate enable check does not look at the
  enables between clock edges, and it is not part of ``make signoff``,
  because the netlist run takes about 22 minutes.
- The trace follows one path of the unknown. Other paths lead to the same
  memory, but the trace names no more than one.
