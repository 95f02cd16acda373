Release 1.3: the signing run
============================

Release 1.3 keeps the design of release 1.2 and adds what a review of that
release found missing: proofs that the clock gating keeps every unit equal to
release 1.1, a lint of every RTL file, and a check of the documents. The lint
found one defect in the RTL, a read past the end of lock control's divider
dividend, and one static function called from two continuous assignments in
the carrier NCO. Both are fixed in commit 111251a, which is the only RTL
change of the release (section RTL freeze of the README). Every output of the
chip stays that of release 1.1 in every bench run (``make lockstep``), and
every target of release 1.2 is met on the new layout.

The sources of the release are those of commit d9869b9. A clean clone of
d9869b9, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 2,825 s: synthesis, the flow from floorplan to
the routed ECO database, the GDS with seal ring and fill, the sign-off command
and the project's checks. The later commits of the release add the gating
proofs, unit bench cases, run records and documents. None of them changes an
input of ``make signoff``: ``git diff d9869b9`` over ``rtl/``,
``constraints/``, ``flow/``, ``signoff/``, ``tb/``, ``model/``,
``design.json``, ``tools/synth.tcl``, ``tools/synth.mk``, ``tools/pnr.mk``,
``tools/finish.mk``, ``tools/power.mk``, ``tools/report.mk`` and
``tools/views.mk`` is empty at the release's last commit, and the Makefile's
``signoff`` recipe and project check list are unchanged. The other files
changed since d9869b9 (the Makefile's ``check`` list and gating targets, the
unit bench thread count in ``tools/sim.mk``, ``tools/lockstep.mk``, the gating
scripts and ``tests/``) serve targets of ``make check`` and others that
``make signoff`` does not run.

Verdict
-------

::

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    16 of 16 items passed, 136 s
   PASS  grid         11 of 11 items passed, 184 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   28 of 28 items passed, 209 s
   PASS  corners      15 of 15 items passed, 221 s
   PASS  slack        60 of 60 items passed, 221 s
   PASS  clocks       27 of 27 items passed, 350 s
   PASS  constrained  26 of 26 items passed, 356 s
   PASS  sdc          34 of 34 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 360 s
   PASS  bench        17 of 17 items passed, 481 s
   PASS  routing      6 of 6 items passed, 1077 s
   PASS  lvs          23 of 23 items passed, 1140 s
   PASS  power        5 of 5 items passed, 1162 s
   PASS  macros       27 of 27 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 2047 s
   PASS  rtl          7 of 7 items passed, 2149 s
   PASS  gatesim      24 of 24 items passed, 2193 s
   PASS  mutants      2 of 2 items passed, 2271 s
   PASS  drc          3 of 3 items passed, 2382 s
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

The goals check reads ``power_mw`` 10.085 (at most 16), the die area and one
hypothesis per cycle. ``lock`` reads N/A in a clone outside the project tree;
``make check`` runs it. ``record`` wrote the figures to ``runs/signoff.csv``.
The mutation check caught 30 of 30 mutants over all modules and 19 of 20 in
control logic, as in release 1.2. The rtl check rests 639 of 23,334 compare
points on 20,000 random cycles (633 in release 1.2). The bench check notes
that the twelve runs took 41 s on the loaded machine (40 s asked).

Release bars
------------

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, in 2,370 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found every figure within its tolerance of ``signoff.csv`` as the
signing run wrote it. Its notes are those of the signing run, and the kit's
extra DRC rules were not run, for a release of over 10,000 cells.

Views
-----

``make views`` and ``make views-faults`` on a copy of the release build
(``cp -a``, so no stage ran again) passed every check, in 398 s and 585 s: 60
of 60 pins open, 74 port paths compared in ``func`` and ``bist`` and 102 in
``shift`` at each corner with the largest model difference 0.0097 ns
(tolerance 0.02 ns), and no output without a check but the five scan outputs
that ``test_mode`` holds low outside ``shift``. Each of the nine faulty copies
fails its check. Each timing view is written in a session of its own, one
mode and corner at a time, so no view reads another corner's delays.

Before and after
----------------

Release 1.2's figures are those of its record (commit f52f13d), with the
slacks at each mode and corner read from the sign-off report of the 9bb80a8
run, whose routed DEF equals that of f52f13d; release 1.3's come from the
signing run of d9869b9 above, and the flow's power from ``make power-report
THREADS=4`` on a copy of its build. ``func`` and ``bist`` time alike.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (f52f13d)
     - release 1.3 (d9869b9)
   * - power at the workload (sign-off)
     - 9.843 mW
     - 10.085 mW
   * - registers, clock network, pads (sign-off)
     - 2.324, 2.596, 3.660 mW
     - 2.330, 2.846, 3.661 mW
   * - power at the workload, in tracking (flow)
     - 8.485 mW, 7.436 mW
     - 8.728 mW, 7.642 mW
   * - setup slack, ``func`` and ``bist``, slow and fast
     - +1.224 ns, +3.639 ns
     - +1.298 ns, +3.669 ns
   * - setup slack, ``shift``, slow and fast
     - +1.321 ns, +6.169 ns
     - +1.362 ns, +6.121 ns
   * - hold slack, ``func`` and ``bist``, slow and fast
     - +0.284 ns, +0.100 ns
     - +0.326 ns, +0.094 ns
   * - hold slack, ``shift``, slow and fast
     - +0.259 ns, +0.093 ns
     - +0.294 ns, +0.087 ns
   * - clock insertion, skew (slow)
     - 2.826 ns, 0.372 ns
     - 2.784 ns, 0.312 ns (0.193 ns at the fast corner)
   * - clock gates
     - 83
     - 83
   * - standard cells after synthesis
     - 43,850
     - 43,868
   * - standard-cell area
     - 948,704 um2
     - 945,268 um2
   * - hold cells
     - 1,571, 1.79% of the cell area
     - 1,685, 1.85%
   * - utilization at the floorplan, routed
     - 52.02%, 56.63%
     - 51.99%, 56.54%
   * - wire length
     - 2,357,300 um
     - 2,374,742 um
   * - static IR drop on VDD, VSS (sign-off)
     - 0.059% (0.70 mV), 0.042% (0.50 mV)
     - 0.054% (0.652 mV), 0.045% (0.544 mV)
   * - least room to a density bound
     - 3.20 points (Activ global)
     - 3.19 points (Activ global)
   * - flow against sign-off, rows more than 0.05 ns apart
     - none of 60; the shift setup into ``spi_miso`` at the slow corner
       0.055 ns apart, accepted within 0.06 ns
     - none of 60; the same row 0.055 ns apart, accepted within 0.06 ns
   * - clock gate enables, least setup (slow) and hold (fast)
     - +1.480 ns, +0.327 ns
     - +0.486 ns, +0.295 ns
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - outputs against release 1.1
     - equal at every ``clk`` edge of the twelve runs (4,766,637 cycles)
     - the same, on the RTL of commit 111251a

The RTL change pads lock control's dividend to 16 entries and makes the
carrier NCO's function automatic. Synthesis and the flow draw every stage
again from it, so the layout is a new draw of the same design, and its
figures move by the draw. The clock network's power rose by 0.25 mW, with 52
more of the large clock buffers (754 against 702); in the flow's reading most
of it is in the shared trunk above the root gates (1.153 mW against
0.994 mW). Insertion and skew fell. The hold slacks at the fast corner are
0.006 ns lower, those at the slow corner higher, and the worst setup slacks
rose. The least setup slack of a clock gate enable, on the path from the
tracker's reset stretcher to lock control's root gate, fell by 1 ns on the new
draw to +0.486 ns; the fast corner keeps +5.330 ns.

Project checks
--------------

The correlation table agrees row by row: no row more than 0.05 ns apart, and
the shift setup into the falling-edge flop ``spi_miso`` 0.055 ns apart,
accepted in ``tests/correlation/accepted.tsv`` within its bound of 0.06 ns as
in release 1.2; that row still misses the aim of every row within 0.05 ns. The
clock gate enable report times 67 gates in ``func`` and ``bist`` at both
corners, none untimed. The SRAM access power check derives 0.123587 mW for
each 512x32 macro against the configured 0.121291 mW (-1.9%, inside 5%). Hold
cells take 1.85% of the cell area, and every density keeps its margin.

Other runs
----------

The checks of ``make check`` below are from a run of ``.ci/run`` on a clean
clone of commit e420088 with an empty ``HOME`` (exit 0 in 1,347 s, with
``make check THREADS=8``), whose RTL is that of d9869b9. The CI run of commit
a920658, before the later gating facts and unit bench cases, passed in
1,101 s.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make lint``, ``make lint-fault``
     - every RTL file through the simulator's lint with all warnings on and
       through the synthesis front end; every warning left is waived by a
       rule with its reason in ``tools/lint_waivers.tsv``; the read past the
       end of the divider's dividend and a narrowed padding both fail
   * - ``make doc-check``, ``make doc-check-fault``
     - README.rst and every .rst file under ``doc/`` and ``runs/`` build
       with docutils without a warning; a short title underline and an
       undefined substitution both fail
   * - ``make lockstep``
     - every output equal to release 1.1's at every ``clk`` edge of the
       twelve bench runs (4,766,637 cycles)
   * - ``make gating-proofs``, ``make gating-proofs-fault``
     - 20 of 20 clock-gated units proved equal to release 1.1 by induction
       from reset, register by register; each unit's faulty copy is refuted
       (``runs/gating.rst``)
   * - ``make gating-facts``, ``make gating-facts-fault``
     - the 13 input facts that the proofs and lock control's variant
       ``updates`` assume, each proved on its driving units; each fact's
       faulty copy is refuted
   * - ``make gating-strict``, ``make gating-strict-fault``
     - six units proved by the equivalence checker register by register with
       the clock gate cells as enables; the other 14 rest on the induction
       proofs; the faulty copy is refuted
   * - ``make unit``, ``make unit-faults``
     - the 15 unit benches pass, and each of the 28 faulty copies fails its
       bench with each of the 33 failures that the fault list expects, among
       them the six root gate mutants that survived release 1.2 and the
       correlators' enable without its window term (CI-equivalent run of
       commit e420088)
   * - ``make gating-mutants``
     - see ``runs/gating.rst``, section Enable mutants
   * - ``make lockstep-gate-mutants``
     - see ``runs/lockstep.rst``
   * - ``make port-timing`` (on a copy of the release build)
     - every port group passes in every mode at both corners; the least
       setup slack is +1.362 ns on ``spi_miso`` in ``shift`` at the slow
       corner (interface specification, section Measured port timing)
   * - ``make power-report`` (on a copy of the release build)
     - 8.728 mW by the flow at the workload against sign-off's 10.085 mW,
       7.642 mW in tracking; static drop 0.670 mV at the flow's power,
       0.732 mV at sign-off's instance powers against sign-off's 0.652 mV

Not run, or left open
---------------------

- ``make lockstep-gate-mutants`` passes with all 108 mutants settled (commit
  965ccfd, ``runs/lockstep.rst``). Lock control's enable without
  ``pl_update`` is settled only by its proof under the fact
  ``loop_update_in_window``, with free inputs that proof does not decide in
  1,200 s; no bench case reaches a difference, since there is none in the
  chip. The correlators' enable without its window term is caught only by a
  ``trk_code_tb`` case that reads the window registers by hierarchical
  reference, since the outputs never show it.
- The gating proofs of the matched filter without ``sum_valid`` and without
  ``mf_valid`` do not decide; unit bench cases catch both mutants.
- The gating proofs hold ``scan_en`` and ``test_mode`` at 0: scan shift,
  capture and the test modes' reset bypass are not compared with release 1.1,
  and the fact ``code_return`` assumes ``test_mode`` constant
  (``runs/gating.rst``, section Not covered).
- The bench check noted 41 s for the twelve runs on a loaded machine (40 s
  asked); the bench is locked.
- The flow-to-sign-off row of the ``spi_miso`` shift setup stays 0.055 ns
  apart, accepted within 0.06 ns, against the aim of every row within
  0.05 ns.
- The configured SRAM access power stays 1.9% under the figure derived on
  this layout for the 512x32 macro.
- The kit's extra DRC rules were not run by the release bars, for a release
  of over 10,000 cells.
- The items that the integration notes list as open (section Open items)
  are unchanged.
