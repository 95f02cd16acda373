Release 1.1: the signing run
============================

Release 1.1 is the maintenance release of release 1.0. Its RTL is that of
release 1.0, unchanged. The flow times every corner with the parasitics that
sign-off uses, the fill keeps a margin from every density bound, the
testbench releases ``rst_n`` at every phase of an ADC sample and counts the
two fixed latencies, the two mutation survivors have equivalence proofs, and
``runs/power.rst`` breaks the power down.

The sources of the release are those of commit d42df0d. A clean clone of that
commit, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 2,903 s: synthesis, the flow from floorplan to the
routed ECO database, the GDS with seal ring and fill, the sign-off command and
the project's checks. The later commits of the release add documents, run
records and ``runs/signoff.csv`` as that run wrote it, and change no source.
The routed DEF of this run is byte for byte that of the layout run r11 and of
a second clean build of commit 357cc63 (the flow of d42df0d with the testbench
of release 1.0), so every layout figure below holds for all three.

Verdict
-------

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  bench        17 of 17 items passed, 119 s
   PASS  crossings    16 of 16 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   28 of 28 items passed, 169 s
   PASS  corners      15 of 15 items passed, 172 s
   PASS  slack        60 of 60 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  grid         11 of 11 items passed, 206 s
   PASS  clocks       27 of 27 items passed, 348 s
   PASS  constrained  26 of 26 items passed, 368 s
   PASS  sdc          34 of 34 items passed, 369 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  power        5 of 5 items passed, 951 s
   PASS  lvs          23 of 23 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1523 s
   PASS  rtl          7 of 7 items passed, 1879 s
   PASS  macros       27 of 27 items passed, 2222 s
   PASS  gatesim      24 of 24 items passed, 2281 s
   PASS  mutants      2 of 2 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2512 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dmd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   slack-correlation: pass
   clock-report: pass
   sram-clock-report: pass
   hold-area: pass
   scan-sim: pass
   fourstate: pass
   density-margin: pass

``lock`` reads N/A in a clone outside the project tree; ``make check`` runs it.
``record`` wrote the 16 figures to ``runs/signoff.csv`` instead of comparing
them. The notes of the run are those of release 1.0, with two changes: the
rtl check rests 635 of 23,310 compare points on 20,000 random cycles (440 in
release 1.0), and the bench check ran the twelve runs of the new testbench.

Release bars
------------

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, in 2,279 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check that applies passed, and ``record`` found the 18 figures within
their tolerance of ``signoff.csv`` as the signing run wrote it. Its notes are
those of the signing run, and two more: the kit's extra DRC rules were not
run, for a release of over 10,000 cells, and the rtl check rested 447 of the
23,310 compare points on random cycles (635 in the signing run, whose draw
differs).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (07f5e5c)
     - release 1.1 (d42df0d)
   * - setup slack, worst (func and bist, slow)
     - +1.214 ns
     - +1.191 ns
   * - setup slack, shift (slow)
     - +1.909 ns
     - +1.652 ns
   * - hold slack, worst (shift, fast)
     - +0.040 ns
     - +0.084 ns
   * - hold slack, func and bist (fast)
     - +0.084 ns
     - +0.088 ns
   * - chain-head hold, shift fast
     - +0.483 ns, with 0.25 ns of extra margin
     - +0.367 ns, without it
   * - flow against sign-off, rows more than 0.05 ns apart
     - 1 of 12
     - 1 of 60 (shift setup into the spi_miso flop at the slow corner, 0.053 ns, accepted within 0.06 ns)
   * - standard-cell area
     - 911,565 um2
     - 920,543 um2
   * - hold cells
     - 907, 1.29% of the cell area
     - 1,158, 1.45%
   * - utilization routed
     - 55.38%
     - 55.70%
   * - clock insertion, skew (every mode, slow)
     - 2.282 ns, 0.284 ns
     - 2.497 ns, 0.344 ns (shift), 0.319 ns (func, bist)
   * - wire length
     - 2,291,040 um
     - 2,307,590 um
   * - power at the workload (sign-off)
     - 20.8 mW
     - 21.3 mW
   * - static IR drop on VDD
     - 0.118% (1.41 mV)
     - 0.124% (1.49 mV)
   * - Metal4, Metal5 global density
     - 58.6%, 59.2%
     - 55.6%, 55.9%
   * - least room to a density bound
     - 0.6 points (Metal2 window at (1200, 800) um)
     - 3.06 points (Activ global)
   * - mutants, all modules and control
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20; both survivors proved equivalent
   * - resets run, release phases checked
     - 1 (phase 1)
     - 4 of 4

The clock insertion rose because sign-off's slow corner now meets the flow
at 1.12 times the wire capacitance, which the tree was built against too; the
limits are 3.5 ns and 0.6 ns. Hold cells rose because hold repair at the fast
corner now sees 0.88 times the capacitance.

Project checks
--------------

The correlation table of the run (``build/finish/slack_correlation.txt``)
agrees with the layout run r11 (``runs/correlation.rst``): 59 of 60 rows
within 0.002 ns, and the shift setup into the falling-edge flop ``spi_miso``
0.053 ns apart, accepted in ``tests/correlation/accepted.tsv`` because it
comes from the two timers' clock reconvergence credit on opposite edges. That
row misses the aim of every row within 0.05 ns.

The density margin of the run's GDS, from ``make density-margin``::

   Activ      global        38.06% 35.0..55.0   3.06       drawn 30.9%, fill 7.2%
   Metal2     window min    28.90% 25.0..75.0   3.90       (1200, 800), drawn 13.2%
   Metal4     global        55.63% 35.0..60.0   4.37       drawn 34.7%, fill 21.0%
   Metal5     global        55.93% 35.0..60.0   4.07       drawn 31.9%, fill 24.0%
   every density keeps its margin

The kit's density deck (``make density``) on the same GDS prints the same
global densities (Activ 38.06%, Metal4 55.63%, Metal5 55.93%) and passes.

Other runs on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make views``, ``make views-faults``
     - every check of the nine Liberty views, the abstract (60 of 60 pins
       open), the three SPEF files (52,055 nets, every driver annotated) and
       the constraints passes; largest model difference 0.0078 ns (``irq``
       at slow); each of the eight faulty copies fails its check
   * - ``make port-timing``, ``make sram-clock-report``, ``make pinout``
     - every port group and every SRAM clock pin passes in every mode and
       corner; least port setup slack +1.651 ns (``spi_miso``, shift, slow);
       the pinout table matches the sources. The tables are in the interface
       specification (section Measured port timing) and the integration notes
   * - ``make power-report``, ``make power-report-fault``
     - 16.673 mW by the flow's reading against sign-off's 21.252 mW at the
       workload, 15.931 mW in tracking; static drop 3.260 mV, 3.300 mV with
       the SRAMs at ten times their power (``runs/power.rst``, section Release
       1.1 layout); both faults stop the table
   * - ``make sim-latency``, ``make sim-faults``
     - in the ten tracking runs every code word reached its register 4 cycles
       after its request (3,135 words) and every dump changed both rates 15
       cycles later (1,874 dumps); each of the five faults fails with its own
       error
   * - ``make slack-correlation-fault``, ``make density-margin-fault``
     - a sign-off report without slack items, sign-off's endpoint slacks
       moved by 0.06 ns (36 of 60 rows apart) and a flow report without
       endpoints each stop the table; the layout before fill misses the
       density margin 13 times

Not run, or left open
---------------------

- The sign-off's bench check notes the time of its runs. In the CI run on
  commit 1920281, on a loaded machine, the twelve runs took 42 s against the
  40 s that the sign-off asks of a bench; neither the release run's bench
  check nor the CI run on commit e992da7 noted it.
- The latency checks read the RTL's own signals, so only the simulator's RTL
  runs (``make sim-latency``) hold them; the sign-off's bench, gate
  simulation and mutation check run without them.
- The resets run on the synthesized netlist from unknown values stops at
  182 us on an unknown ``lock``, with this testbench and with that of release
  1.0 (``runs/bench_1_1.rst``).
