Release 1.6: windows decided when lock is lost
==============================================

Release 1.6 repairs one fault of lock control's window steps and lays the chip
out again from synthesis. The RTL changes are in commits c0eb778 and 10195f7.
The reference model needs no change: it sends the symbol of a data window in
TRACK before it tests the lock count, and it has no sample FIFO.

Fault
-----

Once the next state left the tracking states, the window step machine went
idle at once and skipped the rest of the window's decision. Release 1.5 had
moved only the lock count out of that branch, so two ways of losing lock still
dropped a window that had already ended:

* A data window in TRACK whose own decision brought the lock count to 0 sent no
  symbol, and ``SYMBOL_COUNT`` did not count it.
* A FIFO error went to LOST at its strobe. The dump of the window that the
  sample before the error closed trails the strobe by up to 12 cycles through
  the mixer, decimator, code NCO, code generator and correlators, so an error
  from 12 cycles before that dump to the window's decision 21 cycles after it
  lost the window whole: no symbol, and the lock count of the window before.
  With the signal removed one window before the error, ``STATUS`` read 0x1f71
  (count 15) where 0x1b71 (count 13) was due.

Repair
------

The symbol and the ``SYMBOL_COUNT`` step of the decide step now run beside the
lock count, for every decided window (commit c0eb778). A FIFO error in
tracking clears ``lock`` at once and sets ``error_pending``; lock control
enters LOST 12 cycles later, at the idle step or at the decide step of a window
dumped in those cycles, and no handover to PILOT_SYNC or TRACK starts while it
waits (commit 10195f7). The first form of the wait (c0eb778) took LOST at any
step after the divide steps, and the lock control bench then found pilot reads
returning after the root gate had closed, which the gate assertion reports,
and a pull-in handing over to PILOT_SYNC for a few cycles before LOST. The
wait for the idle or a decide step removes both, since no pilot read is out
there.

The delay from the error to LOST, from the unit bench's sweep of the error
against the dump (offset = error minus dump, in cycles):

.. list-table::
   :header-rows: 1

   * - window in flight
     - LOST after the error
   * - none
     - 13 cycles
   * - dumped 0 to 12 cycles after the error
     - at its decision, 21 to 33 cycles
   * - data window in TRACK, error 9 to 13 cycles after its dump
     - after the next pilot bit read, 14 to 18 cycles
   * - last sync pilot followed by a pilot bit read, error 9 cycles after
     - 39 cycles, the longest
   * - any, error 8 or more cycles after the dump and the machine idle again
     - 13 cycles

At the chip level the error and the dumps are a multiple of 4 cycles apart, and
``trk_loss_tb`` measures 33 cycles at the most: 13 at offsets -24 to -16
(window touched by the invalid sample), 33 to 13 at -12 to +8, 15 at +12 and 13
from +16.

Tests
-----

Each case has checks that failed on the RTL of commit 1d4b040 and pass on the
repaired RTL:

.. list-table::
   :header-rows: 1

   * - case
     - test
     - on 1d4b040
   * - window that empties the count
     - ``trk_lock_tb``: its symbol, value and count step, then LOST with
       count 0; a pilot window sends nothing
     - ``symbol of the data window that empties the lock count``
   * - FIFO error around a dump
     - ``trk_lock_tb``: errors from 12 cycles before to 20 after the dump of
       a data, pilot, pull-in or pilot sync window, good and bad; symbol,
       count (15 to 13), one LOST at the rule's cycle, lock low from the error
       on, no handover and no lock gained while the error waits, pilot reads
       back before LOST
     - 740 of 1,819 checks failed, the gate assertion 22 times
   * - FIFO error around a dump, chip level
     - ``trk_loss_tb`` (new, ``dmd_core`` through SPI, ``MF_TAPS`` 96,
       ``CODE_LOG2`` 9, 26 s): adc_clk stopped so that the underflow falls
       from 24 cycles before to 24 after the dump of a data window, bad-window
       and pilot-window runs, and noise of amplitude 40 that empties the count
     - 55 of 309 checks failed (``one symbol from the data window before the
       error``, ``lock count of the window before the error``)

``make unit-faults`` applies seven patched copies of lock control and one of
the core bench's wait, each undoing a part of the repair, and each fails its
listed check: the symbol back in the idle branch, LOST at the error, the wait
without the window in its steps, lock kept at the error, the handover not
blocked, LOST whatever the window machine does, and a wait of 8 cycles. The
lock control patches of earlier faults were moved onto the repaired RTL with
the same intent.

Comparisons with release 1.1
----------------------------

``tests/lockstep/repairs_1_1.patch`` carries the repair on release 1.1's lock
control, less the ``error_pending`` term of the root enable (commits 5be4c2c
and e3587d7). Before it only the ``fifo`` run differed (first at cycle 174533
on ``spi_miso``); with it ``make lockstep`` gives 12 of 12 runs equal over
4,494,333 cycles, and the gating proofs (20 of 20), facts (13 of 13), the
register-by-register check and their faults pass unchanged
(``runs/lockstep.rst``, ``runs/gating.rst``).

Gate mutants
------------

The new ``error_pending`` term of lock control's root enable moves the names
of the mutants of the terms after it up by one, and the gate mutant lists
follow (commit fccd179). ``make lockstep-gate-mutants
LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv THREADS=4`` on the
files of that commit settled 110 of 110 mutants in 1,832 s: 70 by the
comparison on ``workload``, 33 by a unit bench, 2 on all twelve runs and 5 by
proofs. The mutant without ``error_pending`` is caught by ``trk_lock_tb``;
its induction proof gives no answer in 1,200 s (``runs/gating.rst``).

Layout and sign-off
-------------------

The signing run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit 10195f7, rebuilt the chip from synthesis and passed in
3,422 s, with every project check. The sign-off command's summary::

   PASS  slack        60 of 60 items passed, 206 s
   PASS  power        5 of 5 items passed, 476 s
   PASS  lvs          23 of 23 items passed, 1121 s
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The drc check ran the kit's extra rules with the main deck and density. Its
only markers are again the 1,006 Pad.fR markers where the kit's bond pad meets
the kit's I/O cell, which the command notes and does not count. The project
checks (slack correlation, clock report, SRAM clock report, hold area, scan
shift, four-state, density margin, gate enable timing and SRAM access power)
all passed; the SRAM access power derived from the new workload run is within
0.1% of the configured ``macro_mw``.

``make views THREADS=6`` on the build of the signing run passed every check in
468 s, every endpoint equal to sign-off's in every mode, and ``make
views-faults`` saw each of its 10 faulty copies fail as it should in about
210 s; the figures are in the integration notes, section Hand-off views.

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, in 2,316 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found all 18 figures within their tolerance of ``signoff.csv`` as
the signing run wrote it. The release bars leave out the kit's extra DRC rules
for a release of over 10,000 cells, and the run notes it; the signing run ran
them on the same GDS.

An earlier signing run of commit 37d6be7, the first form of the repair, was
stopped during its drc check when the bench found the pilot read fault; its
checks up to then had passed.

Release 1.5's figures come from its signing run of commit 2e1ebf7, release
1.6's from the signing run of commit 10195f7. ``func`` and ``bist`` time
alike, and the clock figures are the clock report's largest over the modes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (2e1ebf7)
     - release 1.6 (10195f7)
   * - setup slack, ``func`` and ``bist``, slow, typ, fast
     - +1.199, +3.248, +3.633 ns
     - +1.263, +3.310, +3.677 ns
   * - setup slack, ``shift``, slow, typ, fast
     - +1.374, +4.559, +6.194 ns
     - +1.470, +4.584, +6.022 ns
   * - hold slack, ``func`` and ``bist``, slow, typ, fast
     - +0.314, +0.178, +0.098 ns
     - +0.238, +0.172, +0.104 ns
   * - hold slack, ``shift``, slow, typ, fast
     - +0.230, +0.159, +0.091 ns
     - +0.225, +0.163, +0.093 ns
   * - clock gate enables, least setup (slow) and hold (fast)
     - +1.693, +0.320 ns
     - +1.856, +0.265 ns
   * - clock insertion (slow), skew at slow and fast
     - 2.782 ns, 0.342 ns, 0.175 ns
     - 2.829 ns, 0.357 ns, 0.186 ns
   * - hold cells
     - 1,715, 1.94% of the cell area
     - 1,697, 1.96%
   * - standard cells after synthesis, cell area
     - 44,002, 936,105 um2
     - 44,141, 940,502 um2
   * - utilization at the floorplan, routed
     - 52.02%, 56.19%
     - 51.94%, 56.17%
   * - wire length
     - 2,376,465 um
     - 2,404,498 um
   * - workload run
     - 148,237 cycles
     - 148,237 cycles
   * - power at the workload (sign-off)
     - 10.822 mW
     - 11.065 mW
   * - registers, clock network, pads (sign-off)
     - 2.685, 2.824, 3.640 mW
     - 2.687, 3.049, 3.637 mW
   * - static IR drop on VDD, VSS (sign-off)
     - 0.061% (0.733 mV), 0.055% (0.654 mV)
     - 0.057% (0.679 mV), 0.048% (0.574 mV)
   * - least room to a density bound
     - 3.15 points (Activ global)
     - 3.08 points (Activ global)
   * - flow against sign-off, rows more than 0.05 ns apart
     - none of 60; ``spi_miso`` shift setup 0.056 ns apart, accepted
     - none of 60; the same row 0.056 ns apart, accepted
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - drc check with the extra rules
     - 863 rules, 3,121 s into the run
     - 863 rules, 2,906 s into the run

The workload run is the same length and the registers draw the same power;
the 0.24 mW rise is the clock tree of this layout. Summed over the instances
of sign-off's power report, the clock buffers take 3.038 mW against 2.811 mW,
with the upper levels of the tree drawn differently, while every unit's
registers and logic stay within 0.01 mW. The flow's own report (``make
power-report`` on the build of the release run, 109 s) reads 9.29 mW at the
workload and 7.61 mW in tracking, against 9.05 and 7.49 mW at release 1.5.
Hold slack in ``func`` at slow falls by 0.076 ns, far from binding, and the
clock gate enables' hold at fast by 0.055 ns.

``signoff lock`` from the working copy, where the specification's locked files
are at hand, gives LOCK PASS with 5 of 5 locked files equal; the signing run
from a clone reports the lock check as not applicable, as in every release.

Not checked
-----------

* ``trk_loss_tb`` runs one configuration (``MF_TAPS`` 96, ``CODE_LOG2`` 9,
  ``PILOT_SPACING`` 2); the other configurations of the issue's cases are
  covered in the unit bench only.
* While an error waits, the candidate choice of the last sync pilot still
  loads the candidate and polarity, so ``STATUS`` bits 8:5 can show a choice
  from a pilot sync that never reached TRACK.
* Writing ``CONTROL.RUN`` with 0 while a pilot read is out idles the window
  machine in the same way, so the read can return with the root gate closed
  and fire the gate assertion. This is found by reading the RTL, is older
  than this release, and no bench writes RUN there.
