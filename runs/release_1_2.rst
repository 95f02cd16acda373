Release 1.2: the signing run
============================

Release 1.2 is the power release. It meets the locked goal of at most 16.0 mW
of sign-off power at the workload (9.84 mW, 21.25 mW at release 1.1) by stopping
the clocks of every unit that ran on the free-running core clock (the
specification, section Clock gating), and keeps every target of release 1.1.
Every output of the chip stays that of release 1.1 in every run of the
testbench (``make lockstep``).

The sources of the release are those of commit f52f13d; its RTL is frozen at
commit 873dfc4. A clean clone of f52f13d, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 3,630 s: synthesis, the
flow from floorplan to the routed ECO database, the GDS with seal ring and
fill, the sign-off command and the project's checks. The same target on a
clean clone of commit 9bb80a8, whose sources differ from f52f13d only in
documents, the power comparison script and the views check (none of them an
input of the target), gave the same verdicts in 3,956 s, the same routed DEF
byte for byte and the same ``signoff.csv``; that DEF is also that of the
layout run g3 (``runs/runs.rst``). The later commits of the release correct
the views checks (below), add documents and run records, and change no input
of ``make signoff``.

Verdict
-------

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  crossings    16 of 16 items passed, 122 s
   PASS  grid         11 of 11 items passed, 158 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  electrical   28 of 28 items passed, 183 s
   PASS  corners      15 of 15 items passed, 185 s
   PASS  slack        60 of 60 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  exceptions   3 of 3 items passed, 313 s
   PASS  clocks       27 of 27 items passed, 313 s
   PASS  constrained  26 of 26 items passed, 317 s
   PASS  sdc          34 of 34 items passed, 317 s
   PASS  routing      6 of 6 items passed, 373 s
   PASS  power        5 of 5 items passed, 693 s
   PASS  lvs          23 of 23 items passed, 1315 s
   PASS  macros       27 of 27 items passed, 2011 s
   PASS  rtl          7 of 7 items passed, 2080 s
   PASS  ir           2 of 2 items passed, 2137 s
   PASS  gatesim      24 of 24 items passed, 2549 s
   PASS  mutants      2 of 2 items passed, 2596 s
   PASS  drc          3 of 3 items passed, 3088 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   slack-correlation: pass
   clock-report: pass
   sram-clock-report: pass
   hold-area: pass
   scan-sim: pass
   fourstate: pass
   density-margin: pass
   gate-enable-timing: pass
   sram-energy-check: pass

The goals check reads ``power_mw`` 9.8428 (at most 16), the die area and one
hypothesis per cycle. ``lock`` reads N/A in a clone outside the project tree;
``make check`` runs it. ``record`` wrote the 16 figures to ``runs/signoff.csv``
instead of comparing them. The mutation check caught 30 of 30 mutants over all
modules and 19 of 20 in control logic; the survivor is that of release 1.1 in
the code generator, proved equivalent by ``make mutant-proofs``. The rtl check
rests 633 of 23,334 compare points on 20,000 random cycles. The bench check
notes that the twelve runs took 48 s on the loaded machine (40 s asked).

Release bars
------------

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, with its GDS written
again (section Views), in 2,536 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check that applies passed, the goals among them, and ``record`` found
the 18 figures within their tolerance of ``signoff.csv`` as the signing run
wrote it. Its notes are those of the signing run, with two differences: the kit's
extra DRC rules were not run, for a release of over 10,000 cells, and the rtl
check rested 401 of the 23,334 compare points on random cycles (633 in the
signing run, whose draw differs); the bench check noted 54 s for the runs on
the loaded machine. The same
bars on the build of the 9bb80a8 run also gave SIGNOFF PASS (29 passed) in
2,735 s.

Views
-----

``make views`` on the build of the 9bb80a8 run, with the checks of the
release commit, wrote every view and failed its block and constraints checks:
the scan outputs, which ``test_mode`` now holds low in ``func`` and ``bist``,
have no clock-to-output arc there; the block check's wrapper session links
every mode's Liberty view from the first one read (``func``), so it found no
scan output arc in ``shift`` either; and the comparison of a view's timing
with its source's was textual, so two endpoints of equal slack listed in the
other order failed it. These are defects of the checks, not of the views.
Commits ec46252 and 1a48e15 judge the scan outputs' arcs from each library's
arc set (required in ``shift``, none where ``test_mode`` holds them), set the
held outputs aside in the constraints check, compare the timing reports as
sets of lines, and add the fault ``scan_arcs_held``. None of this changes a
view file or an input of ``make signoff``.

``make views`` and ``make views-faults`` from a clean checkout of commit
1a48e15, on a copy of the release build (its routed DEF unchanged, its
placement rerun to the same DEF by the copy's newer file dates), passed every
check: 60 of 60 pins open, 74 port paths compared in ``func`` and ``bist`` and
102 in ``shift`` with the largest model difference 0.0089 ns, 53,560 nets
annotated in each SPEF, and no output without a check but the five held scan
outputs. Each of the nine faulty copies fails its check (integration notes,
section Hand-off views).

The first attempt at that views run, from the other checkout straight on the
release build, rebuilt the GDS by file dates and deleted it while the release
bars had just started; that run was stopped, ``make gds`` in the release
checkout wrote the GDS again, and the release bars were started again. The
rewritten GDS equals the GDS of the 9bb80a8 signing run record for record,
but for the dates that its library and structure records carry.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (d42df0d)
     - release 1.2 (f52f13d)
   * - power at the workload (sign-off)
     - 21.252 mW; 21.746 mW with the SRAM access power
     - 9.843 mW, with the SRAM access power
   * - registers, clock network, pads (sign-off)
     - 10.470, 6.172, 3.846 mW
     - 2.324, 2.596, 3.660 mW
   * - power in tracking (flow)
     - 15.931 mW
     - 7.436 mW
   * - setup slack, worst (func and bist, slow)
     - +1.191 ns
     - +1.224 ns
   * - setup slack, shift (slow)
     - +1.652 ns
     - +1.321 ns
   * - hold slack, worst (shift, fast)
     - +0.084 ns
     - +0.093 ns
   * - hold slack, func and bist (fast)
     - +0.088 ns
     - +0.100 ns
   * - clock insertion, skew (every mode, slow)
     - 2.497 ns, 0.344 ns (shift), 0.319 ns (func, bist)
     - 2.826 ns, 0.372 ns
   * - clock gates
     - 59
     - 83, of them 24 root gates
   * - registers on no clock gate
     - 2,132
     - 217
   * - standard cells after synthesis
     - 43,749
     - 43,850
   * - standard-cell area
     - 920,543 um2
     - 948,704 um2
   * - hold cells
     - 1,158, 1.45% of the cell area
     - 1,571, 1.79%
   * - utilization routed
     - 55.70%
     - 56.63%
   * - wire length
     - 2,307,590 um
     - 2,357,300 um
   * - static IR drop on VDD, VSS
     - 0.124% (1.49 mV), 0.108%
     - 0.059% (0.70 mV), 0.042% (0.50 mV)
   * - least room to a density bound
     - 3.06 points (Activ global)
     - 3.20 points (Activ global)
   * - flow against sign-off, rows more than 0.05 ns apart
     - 1 of 60, the same row 0.053 ns apart and accepted within 0.06 ns
     - 1 of 60, the shift setup into ``spi_miso`` at the slow corner 0.055 ns
       apart and accepted within 0.06 ns, a miss against the aim of every row
       within 0.05 ns
   * - mutants, all modules and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - outputs against release 1.1
     - -
     - equal at every ``clk`` edge of the twelve runs (4,766,637 cycles)

The clock insertion rose by the root gates and the trees below them, 0.33 ns
at the slow corner; skew stays at 0.37 ns against the limit of 0.6 ns, gated
branches included. The hold cells rose with the paths between gated and
ungated registers. The static drop fell with the current.

Project checks
--------------

The correlation table of the run agrees row by row: 59 of 60 rows within
0.002 ns, and the shift setup into the falling-edge flop ``spi_miso`` 0.055 ns
apart, accepted in ``tests/correlation/accepted.tsv`` within its bound of
0.06 ns because it comes from the two timers' clock reconvergence credit on
opposite edges. That row misses the aim of every row within 0.05 ns.

The clock gate enable report (``make gate-enable-timing``) times 51 core
gates in ``func`` and ``bist`` at both corners with the timer's preset and
clear arcs on: least setup slack +1.480 ns (slow) and least hold slack
+0.327 ns (fast), both among paths from the software reset stretchers or the
wrappers' read strobes, no gate untimed. The SRAM access power check derives
0.123587 mW for each 512x32 macro on this layout against the configured
0.121291 mW (-1.9%, inside 5%).

Other runs
----------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make port-timing``, ``make sram-clock-report``, ``make pinout``
     - every port group and every SRAM clock pin passes in every mode and
       corner; the scan outputs have no timed path in ``func`` and ``bist``,
       where ``test_mode`` holds them low; the pinout table matches the
       sources. The tables are in the interface specification (section
       Measured port timing) and the integration notes
   * - ``make power-report``
     - 8.485 mW by the flow's reading against sign-off's 9.843 mW at the
       workload, 7.436 mW in tracking; static drop 0.691 mV at the flow's
       power, 0.772 mV at sign-off's instance powers (``runs/power_1_2.rst``)
   * - ``make lockstep``, ``make lockstep-latency``, ``make lockstep-fault``
     - on the RTL of the release, every output equal to release 1.1's at
       every ``clk`` edge of the twelve bench runs (4,766,637 cycles) and of
       the ten latency runs (4,530,978 cycles); both faulty copies fail
       (``runs/lockstep.rst``)
   * - ``make sim-latency``
     - every code word at 4 cycles (3,135 words) and every dump at 15 cycles
       (1,874 dumps), as in release 1.1
   * - ``make netlist-resets``
     - the ``resets`` run on the synthesized netlist from unknown flops and
       random SRAM contents passes, and all 83 clock gate enables are known
       at every edge after reset (``runs/unknowns.rst``)
   * - ``make unit``, ``make unit-faults``
     - every unit bench passes, and each of the 17 faulty copies fails its
       bench
   * - ``make gate-enable-timing-fault``, ``make slack-correlation-fault``,
       ``make density-margin-fault``, ``make power-report-fault``
     - each fault fails as it should: an uncertainty beyond every enable's
       slack (setup -5.270 ns at lock control's root gate); a sign-off
       report without slack items, sign-off's endpoint slacks moved by
       0.06 ns (36 of 60 rows apart) and a flow report without endpoints; the
       layout before fill (13 densities within 3 points of a bound); a power
       report cut in half and the whole run taken as a tracking window

Not run, or left open
---------------------

- The sign-off's bench check noted 48 s for the twelve runs in the signing
  run and 54 s in the release bars, on a loaded machine (40 s asked), and 41 s
  in the release bars of the 9bb80a8 build; the bench itself is locked.
- ``make lockstep-gate-mutants`` fails: of the 24 mutants of the search
  units' gate enables (run on the RTL of the search units, layout run g1),
  11 change an output, 7 cannot change the enable and 6 leave every output
  equal in every run; the bench is locked, so no run was added
  (``runs/lockstep.rst``).
- The latency checks read the RTL's own signals, so only the simulator's RTL
  runs hold them.
- The configured SRAM access power, derived on the release 1.1 layout, is
  1.9% below the figure derived on this one for the 512x32 macro (about
  0.009 mW of the total).
- The flow's static drop at sign-off's instance powers is 9.7% above
  sign-off's; the rest is the two solvers' model of the Metal1 rails
  (``runs/power_analysis.rst``).
- The resets run on the netlist from unknown SRAM contents stops on an
  unknown ``lock`` (simulation pessimism about the arrays' power-on contents,
  ``runs/unknowns.rst``).
