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

The other two change no output. ``cap_i`` without reset reaches a FIFO entry
only while ``scan_en`` holds the slot gates open in the first ``adc_clk``
cycle after a reset, and every entry is written again before the read side
may take it. Only the scan chains would show it, and the RTL ties them off.
The code generator's extra load of its output registers after tracking ends
is never read, because ``cg_valid`` is set only by the edge that loads them
and ``lc_tracking`` does not fall and rise again within two cycles.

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
either way. The two survivors above remain, and no test can reach them at
the pins.

Testbench of release 1.1
------------------------

The testbench of commit 3ac8d80, which turns the ``resets`` run's release
phase over 0 to 3, kept every kill. With
``signoff run signoff/dmd_chip.toml --only mutants -j 4`` it caught 29 of 30
over all modules and 19 of 20 in control logic in 385 s, and the survivors
are again 29 (``cap_i``) and 91 (``select_valid``). The latency checks of the
RTL runs are not part of the sign-off's testbench and count for no mutant.
