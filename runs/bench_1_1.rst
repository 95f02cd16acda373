Testbench for release 1.1: release phases and fixed latencies
=============================================================

The testbench of commit 768be0b failed the ``resets`` run when ``rst_n`` was
released in the first ``clk`` cycle of an ``adc_clk`` period (release phase
0), and it left the tracker's two fixed latencies to the RTL's assertions.
Both are answered in the testbench. The RTL is unchanged.

Release phase 0
---------------

The testbench releases ``rst_n`` 1 ns after the ``clk`` edge that follows an
``adc_clk`` edge by phase + 1 cycles. It then places the first ADC sample of an
acquisition on the model's timeline by way of the FIFO latency, and drives it
at the ``adc_clk`` edge nearest the time that this latency gives. The latency
was fixed at 9.5 samples, which is right to within half a sample for phases 1
to 3 only.

The sample strobes run from the release of the core reset, two ``clk`` edges
after ``rst_n``. The front-end reset stretcher lets the ``adc_clk`` reset go at
the third edge, and the ``adc_clk`` synchronizer takes it at the next
``adc_clk`` edge. At phase 0 that edge comes 2.5 ns after the stretcher, and at
phases 3, 2 and 1 one, two and three cycles later. The write side therefore
runs three cycles earlier at phase 0 than at phase 1, the FIFO reaches a fill
level of 8 one strobe earlier, and each sample waits one cycle less for its
strobe. A probe of the unchanged RTL in the simulator gave these figures for
the four releases of the ``resets`` run's first loop, one at each phase:

.. list-table::
   :header-rows: 1

   * - release phase
     - FIFO start, cycles after the release
     - fill level at the start
     - first pop, cycles after the release
     - write to pop, samples
   * - 0
     - 45
     - 8
     - 49
     - 8.68
   * - 1
     - 49
     - 8
     - 53
     - 8.93
   * - 2
     - 49
     - 8
     - 53
     - 9.18
   * - 3
     - 49
     - 8
     - 53
     - 9.43

The FIFO starts at a fill level of 8 at every phase, as the specification's
section on the sample FIFO requires, and the specification fixes no latency
from the pins to the strobe. The testbench was wrong. Measured from the
``clk`` edge ahead of the capture edge to the decimated strobe, the latency is
36 + phase cycles (8.93 to 9.68 samples), so at phase 0 the fixed 9.5 samples
drove sample 0 one ADC sample early. The decimator then paired other samples
than the model, and the first loop state read differed (Verilator, the
sign-off's build of commit 768be0b)::

   910205.06 ns ERROR resets: CARRIER_ADJUST 135490 at model samples 2806.5 to 2951.2, the model has 25585 after sample 2946

The testbench now records the phase that each reset applies and takes the
latency as 36 + phase cycles, less the 2.5 ns by which ``adc_clk`` follows
``clk``. The ``resets`` run turns the phase over 0 to 3 at every reset that
does not set its own, so its seven acquisitions run at phases 0, 2, 3, 0, 1, 2
and 3 (the ``test_mode`` reset between the first two takes phase 1). An
acquisition counts its phase when it ends with loop state and soft symbols
matching the model and no error, and the run fails unless all four phases
count. At commit 3ac8d80 it printed
``release phases checked against the model: 4 of 4``. The other runs keep
phase 1, and ``workload`` and ``pullin`` also passed at phases 0, 2 and 3
(``+release_phase=N``).

Fixed latencies
---------------

The checks of the two latencies in the specification's section on fixed
latencies are bound into the testbench for RTL runs in the simulator
(``make sim-latency``, ten runs). They read the RTL's own signals, which the
sign-off's testbench may not reach and gate simulation does not have, so the
sign-off's bench, ``gatesim`` and ``mutants`` checks run without them.

* Each code word request (``cg_code_req``, ``cg_code_addr``) takes the word
  that the code memory holds one cycle later and is matched to the first load
  of a word register in front of the correlators (``word_previous``,
  ``word_current``, ``word_next``) with that value. A word later than 4
  cycles, or none by then, fails the run. A load that matches no request is
  the shift to a new word. Requests cut by a tracker reset or made while the
  BIST owns the code memories are counted apart.
* Each correlator dump in tracking (``cr_dump``) is matched to the next change
  of ``code_rate`` at the code NCO and of ``carrier_adjust`` at the carrier
  NCO. A change later than 15 cycles, or with no dump outstanding, fails the
  run. A dump that leaves a rate unchanged for 15 cycles is counted as held
  by an invalid window or as unchanged. A carrier load by lock control and
  the end of tracking cancel the updates on their way, as in the RTL.

Both fail a run in which they matched nothing and print their counts before
the testbench's verdict. At commit 3ac8d80 every match took exactly 4 and 15
cycles:

.. list-table::
   :header-rows: 1

   * - run
     - words matched
     - requests cut
     - dumps matched, ``code_rate``
     - dumps matched, ``carrier_adjust``
     - dumps held by an invalid window
   * - ``workload``
     - 196
     - 0
     - 119
     - 119
     - 0
   * - ``resets``
     - 620
     - 0
     - 363
     - 363
     - 5
   * - ``pullin``
     - 446
     - 0
     - 278
     - 278
     - 0
   * - ``offbin``
     - 240
     - 0
     - 142
     - 142
     - 0
   * - ``pilot``
     - 704
     - 0
     - 422
     - 422
     - 0
   * - ``fifo``
     - 222
     - 0
     - 133
     - 133
     - 0
   * - ``symreset``
     - 290
     - 0
     - 167
     - 167
     - 0
   * - ``invalidwin``
     - 77
     - 0
     - 43
     - 43
     - 3
   * - ``bist``
     - 142
     - 5
     - 86
     - 86
     - 0
   * - ``contention``
     - 198
     - 0
     - 121
     - 121
     - 0
   * - total
     - 3,135
     - 5
     - 1,874
     - 1,874
     - 8

No dump left a rate unchanged in a valid window. The rates reach the NCOs 15
cycles after the dump, as specified, so no miss is open against the RTL. The
first run of the word check failed ``bist`` with three requests made during
the BIST in TRACK, whose words the BIST had replaced. Those requests are now
counted as cut.

Fault runs
----------

``make sim-faults`` runs each row of ``tests/bench/faults.txt`` on the RTL
with the latency checks bound in, and fails unless every run fails with its
own error. At commit 3ac8d80:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first error
   * - the old fixed latency
     - ``resets``, ``+pop_latency_samples=9.5``
     - CARRIER_ADJUST 135490 at model samples 2806.5 to 2951.2, the model has
       25585 after sample 2946
   * - three release phases
     - ``resets``, ``+release_phases=3``
     - release phases checked against the model: 0111, expected all four
   * - word bound 3
     - ``workload``, ``+word_latency_bound=3``
     - code word 6 reached word register current 4 cycles after its request,
       the bound is 3
   * - rate bound 14
     - ``workload``, ``+rate_latency_bound=14``
     - code_rate changed 15 cycles after the correlator dump, the bound is 14
   * - no tracking
     - ``spi``
     - latency check: no code word request was matched to its word

Bench time
----------

The simulated cycles are those of commit 768be0b in every run but
``resets``, which gained 6 cycles (938,883 to 938,889). The machine was
shared with other jobs, whose load average stood at 13 to 18 on its 15 cores
during the later runs, so the sign-off's figures differ by the load more than
by the testbench. The back-to-back figures ran the sign-off's two builds of
each of the 12 runs in turn, one run at a time.

.. list-table::
   :header-rows: 1

   * - measure
     - commit 768be0b
     - commit 3ac8d80
   * - sign-off ``--only bench -j 4``, simulation time
     - 30.5 s
     - 53.5 s
   * - the same builds back to back on one core
     - 35.7 s
     - 36.9 s
   * - ``resets`` back to back
     - 6.2 s
     - 6.7 s

Sign-off checks
---------------

The sign-off's checks of the function group passed with the testbench of
commit 3ac8d80, which the later commits leave unchanged, each with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``design``
     - 14 of 14 items
   * - ``bench``
     - 12 runs pass
   * - ``coverage``
     - 3 of 3 items
   * - ``mutants``
     - 29 of 30 and 19 of 20, the same two survivors (see the record of
       the mutation survivors)
   * - ``gatesim``
     - 24 of 24 items, each run from three random starts and from all ones,
       in 1,955 s

The gate simulation read the main checkout's build folder. Its
synthesized netlist is byte for byte the one that ``make synth`` gave here,
and its routed DEF was not rebuilt. In the simulator the ``resets`` run also
passed on the synthesized netlist from a two-state random start, with all four
release phases counted (21 minutes). From unknown flop values it stops at
182 us on an unknown ``lock``, with the testbench of commit 768be0b as with
this one.

Not checked
-----------

The latency checks run in the simulator on the RTL alone, not in Verilator,
gate simulation or the mutation check. They hold each latency at most at its
bound. A shorter path would pass them, and only the RTL's assertions hold the
exact counts. The rate check cannot tell a valid window whose update leaves a
rate at its value from a lost update, and no run had such a window.

The model comparison does not see a latency error of two ADC samples. At
phase 0 the old testbench with ``+pop_latency_samples=10.5`` passed the
``resets`` run, because an even shift keeps the decimator's pairs and the
comparison allows 3 decimated samples. The release phases are therefore held
by the derived latency and its agreement with the probe above, and a wrong
latency is seen only when it is off by an odd number of samples.
