Release 1.5: lock control repairs
=================================

Release 1.5 repairs three faults of lock control and the search sequencing and
lays the chip out again from synthesis. The RTL changes are in commits
ed02954, 47bc82c, 3dde9bf and ee992cf, and the model's in 22120b8 and 3f6ea26.

Pull-in without an end
----------------------

In PULLIN a window was good on its envelope alone. With the carrier one to two
bins from a strong signal, the prompt sum still passed ``LOCK_THRESH`` through
the sidelobes of the window, so the lock count did not run out, and the FLL's
half-window angle, which wraps at one bin, held the carrier away from the
signal, so \|f\| never stayed below ``FLL_THRESH`` for four windows either. A
clean signal of amplitude 104 started 1.11 bins off stayed in PULLIN with lock
counts of 8 to 15 for as long as it ran, and weaker starts beyond one bin went
to LOST only after 17.5 to 141.7 windows, where the specification asks for 16.

A bound that ends every pull-in in LOST at its 16th window was tried first (RTL
commit 47bc82c, model commit 22120b8). It ends the hang, but it also ends the
ordinary pull-ins of a weak signal: at amplitude 28 in noise of amplitude 80
the FLL has pulled in after a few updates, but noise keeps \|f\| above
``FLL_THRESH`` in one window of every four for 13 to 130 windows. With that
bound the top-level ``pullin`` run lost case ``pullin_0`` at its 16th window and
never locked again, six generated cases no longer locked cleanly, and only 241
of the 400 runs of ``model/lock_statistics.py --runs 100`` locked.

The error traces of 1,980 pull-ins of the model, started 0 to 2.63 bins off at
five signals (clean 69, 104 and 149, and 28 and 40 in noise 80) and at T = 96
and 160, were then scored offline, with scratch scripts that are not kept,
against candidate rules at the 16th window:
hand over always, hand over on the lock count, and hand over when the last
three or four errors lie below a limit. A pull-in held off the signal shows
\|f\| of a tenth to half a turn in most windows, while a weak signal pulled in
shows noise well inside an eighth of a turn. The rule taken (commit ee992cf in
the RTL, 3f6ea26 in the model) hands over at the 16th window when each of the
last four valid windows had \|f\| < 0x2000, an eighth of a turn, and enters
LOST otherwise; the four-window handover below ``FLL_THRESH``, the lock count
and a FIFO error come first. A limit of 0x1800 (four times the reset
``FLL_THRESH``) lost a few more weak pull-ins at no error, and a rule that also
counted windows with \|f\| above a quarter turn as bad lost starts at 0.96 bin
while the FLL was still pulling in.

``model/pullin_starts.py --runs 20`` (1,200 runs, 5.5 minutes with three
workers) gives the outcome by start error. Every pull-in ends by its 16th
window. A few rows::

     T  signal           bins  most windows  handed over  clean lock  LOST in PULLIN  lost later  locked
    96  clean 104        0.96            16           19          19               1           0      20
    96  clean 104        1.13            16            2           0              18           2      20
    96  28 in noise 80   0.50            16           18          17               2           1      20
    96  28 in noise 80   0.96            16            9           8              11           1      20
    96  28 in noise 80   1.05            16            5           5              15           0      20
   160  clean 69         1.05            16            1           1              19           0      20
   160  28 in noise 80   0.96            16           14          13               6           1      20
   160  28 in noise 80   1.05            16            7           7              13           0      19

The specification's section Pull-in one bin off states the outcome from this
run. Five of the 1,200 runs do not lock within the model's three searches and
300 windows.

The statistics of the specification's section Acquisition statistics, from
``model/lock_statistics.py --runs 100`` before and after (2 and 3 workers):

.. list-table::
   :header-rows: 1

   * - quantity
     - model of release 1.4
     - repaired model
   * - false detections per dwell that holds noise only
     - 89 of 1,124
     - 82 of 1,072
   * - verify dwells not in the nearest bin
     - 36 of 400
     - 35 of 400
   * - runs that locked in the end
     - 400 of 400
     - 400 of 400
   * - runs that lost the signal once before locking
     - 13 of 400
     - 9 of 400
   * - mean time from pull-in to lock, by scenario
     - 715 to 945 us
     - 442 to 625 us
   * - longest time from pull-in to lock
     - 2,564 us
     - 671 us

Fewer dwells are counted after the repair because fewer runs lose the signal
and search again.

Restart window of the acquisition reset
---------------------------------------

The acquisition reset clears the matched filter's window and K registers, and
with the search enable still high the filter restarted as at a search start, at
``lc_search_window``. Lock control set that register only at a search start
(``SEARCH_START``) and at a detection, so an ``ACQ_RESET`` in SEARCH restarted
the search at ``SEARCH_START`` and searched every window again. The matched
filter now sends ``mf_dwell_start`` and ``mf_dwell_window`` at each dwell
start, and lock control follows them in SEARCH (commit 3dde9bf).

Lock count of the window that loses lock
----------------------------------------

When a window's decision made the lock count 0, lock control left tracking in
that cycle and the window step machine went idle before it stored the count, so
STATUS showed 1 after the loss. The count is now stored at every decide step
(commit ed02954).

Tests
-----

Each fault has a test that failed on the RTL of release 1.4 and passes on the
repaired RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on release 1.4
   * - pull-in bound
     - ``trk_lock_tb``: strong windows with errors of an eighth of a turn or
       more end in LOST at the 16th window's decision; four near windows hand
       over there; a handover at the 16th update wins
     - ``FAIL at cycle 12075: LOST at the 16th window of pull-in``
   * - pull-in bound
     - model tests: starts 1.11 bins off lost by the 16th window, the start
       0.96 bin off ending locked, ``pullin_0`` handing over at its 16th window
     - three tests failed (PULLIN held past their 60 and 150 windows, LOST
       after 24)
   * - lock count
     - ``trk_lock_tb``: count 0 after a loss in pull-in and in track, held
       until the next pull-in
     - ``FAIL at cycle 7782: lock count 0 after a loss in pull-in``
   * - restart window
     - ``acq_restart_tb`` (new, ``dmd_core`` through SPI, 2 s): an
       ``ACQ_RESET`` in the second segment of the dwell of window 12 gives
       results 12 and 15; with ``TRK_RESET`` the search restarts at
       ``SEARCH_START``
     - ``FAIL at cycle 52350: acquisition reset restarts at the cut dwell's
       window``

``make unit-faults`` applies four patched copies of lock control, one for each
repair and one that always ends the bound in LOST, and each fails its test.
``model/gen_cases.py`` regenerated the cases: ``workload``, ``pullin_0``,
``pullin_p20k``, ``verify_retry``, ``taps96`` and ``longcode`` change, because
their pull-ins now hand over at the 16th window, and the other five are byte
for byte those of release 1.4. With the repaired RTL the ten runs of ``make
sim-latency`` give BENCH PASS in 33 s with ``-j 10``.

Not checked: the restart bench covers ``CODE_LOG2`` 11 with ``DWELL_SEGS`` 2
and one ``SEARCH_START`` only, not the reset in VERIFY (which needs a
detection), not a reset before the first dwell has started, and not a reset
while the previous dwell's result is on its way. The locked bench cannot set
``VERIFY_DWELLS`` 2, so the case of a start 0.96 bin off that hung the chip is
checked in the model's tests, not in the top-level bench.

Layout and sign-off
-------------------

The first signing run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit a500eec, gave SIGNOFF PASS (28 passed) and passed every
project check but one: ``make sram-energy-check`` found the 512x32 and 256x16
access power derived from the new workload run 37% above the configured
``macro_mw``. The repaired pull-in ends within 16 windows, so the workload run
locks sooner and lasts 148,237 cycles instead of 236,301, and the integration
buffers' 4,614 writes and 2,048 reads of the search fall into a shorter run.
``make sram-energy`` on that build wrote the ``[power]`` table anew (commit
2e1ebf7)::

   RM_IHPSG13_1P_256x16_c2_bm_bist: configured 0.000572 mW, derived 0.000911 mW (-37.2%), differs
   RM_IHPSG13_1P_512x32_c2_bm_bist: configured 0.121291 mW, derived 0.193584 mW (-37.3%), differs
   RM_IHPSG13_1P_512x64_c2_bm_bist: configured 0.004189 mW, derived 0.004398 mW (-4.8%), ok

The signing run of release 1.5 is the same command from a clean clone of
commit 2e1ebf7, 3,716 s in all. The placed DEF and the scan chain list
equal those of the first run byte for byte. The sign-off command's summary::

   PASS  slack        60 of 60 items passed, 187 s
   PASS  power        5 of 5 items passed, 1438 s
   PASS  lvs          23 of 23 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 1833 s
   PASS  mutants      2 of 2 items passed, 2489 s
   PASS  drc          3 of 3 items passed, 3121 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The drc check ran the kit's extra rules with the main deck and density and
ended 3,121 s into the run. Its only markers are again the 1,006 Pad.fR
markers where the kit's bond pad meets the kit's I/O cell, which the command
notes and does not count. ``make views THREADS=6`` on the build of the signing
run passed every check in 466 s, every endpoint equal to sign-off's in every
mode, and ``make views-faults`` saw each of its 10 faulty copies fail as it
should in 166 s; the figures are in the integration notes, section Hand-off
views.

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, in 2,296 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found all 18 figures within their tolerance of ``signoff.csv`` as
the signing run wrote it. The release bars leave out the kit's extra DRC rules
for a release of over 10,000 cells, and the run notes it; the signing run ran
them on the same GDS.

Release 1.4's figures come from its signing run of commit 6503d69, release
1.5's from the signing run of commit 2e1ebf7. ``func`` and ``bist`` time
alike, and the clock figures are the clock report's largest over the modes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (6503d69)
     - release 1.5 (2e1ebf7)
   * - setup slack, ``func`` and ``bist``, slow, typ, fast
     - +1.285, +3.285, +3.662 ns
     - +1.199, +3.248, +3.633 ns
   * - setup slack, ``shift``, slow, typ, fast
     - +1.355, +4.476, +5.909 ns
     - +1.374, +4.559, +6.194 ns
   * - hold slack, ``func`` and ``bist``, slow, typ, fast
     - +0.321, +0.170, +0.092 ns
     - +0.314, +0.178, +0.098 ns
   * - hold slack, ``shift``, slow, typ, fast
     - +0.287, +0.160, +0.089 ns
     - +0.230, +0.159, +0.091 ns
   * - clock gate enables, least setup (slow) and hold (fast)
     - +1.752, +0.298 ns
     - +1.693, +0.320 ns
   * - clock insertion (slow), skew at slow and fast
     - 2.782 ns, 0.324 ns, 0.173 ns
     - 2.782 ns, 0.342 ns, 0.175 ns
   * - hold cells
     - 1,753, 1.89% of the cell area
     - 1,715, 1.94%
   * - standard cells after synthesis, cell area
     - 43,868, 943,838 um2
     - 44,002, 936,105 um2
   * - utilization at the floorplan, routed
     - 51.99%, 56.49%
     - 52.02%, 56.19%
   * - wire length
     - 2,372,310 um
     - 2,376,465 um
   * - workload run
     - 236,301 cycles
     - 148,237 cycles
   * - power at the workload (sign-off)
     - 10.084 mW
     - 10.822 mW
   * - registers, clock network, pads (sign-off)
     - 2.330, 2.844, 3.661 mW
     - 2.685, 2.824, 3.640 mW
   * - static IR drop on VDD, VSS (sign-off)
     - 0.054% (0.652 mV), 0.046% (0.549 mV)
     - 0.061% (0.733 mV), 0.055% (0.654 mV)
   * - least room to a density bound
     - 3.19 points (Activ global)
     - 3.15 points (Activ global)
   * - flow against sign-off, rows more than 0.05 ns apart
     - none of 60; ``spi_miso`` shift setup 0.055 ns apart, accepted
     - none of 60; the same row 0.056 ns apart, accepted
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - drc check with the extra rules
     - 863 rules, 4,655 s into the run
     - 863 rules, 3,121 s into the run

The power rises by 0.74 mW at an unchanged clock network. The workload run
locks sooner, so a larger share of it is search, where the matched filter and
the integration buffers run: the registers take 0.36 mW more, and the SRAM
access power that the configuration adds rises by 0.29 mW with the
re-derived ``macro_mw``. The flow's own report (``make power-report`` on the
build of the first signing run, whose layout is the release run's, 99 s) reads
9.05 mW at the workload and 7.49 mW in tracking, where release 1.3 read 7.64 mW;
release 1.4 was not measured there. Setup slack at slow falls by 0.086 ns to
+1.199 ns, on a path from lock control's state register into the code NCO;
hold in ``shift`` at slow falls by 0.057 ns, far from binding.

``signoff lock`` from the working copy, where the specification's locked files
are at hand, gives LOCK PASS with 5 of 5 locked files equal; the signing runs
from a clone report the lock check as not applicable, as in every release.
