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
