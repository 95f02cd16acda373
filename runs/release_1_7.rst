Release 1.7: pilot returns after RUN = 0
========================================

Release 1.7 repairs one fault of lock control's root clock gate and lays the
chip out again from synthesis. The RTL change is in commit a1a17b8. Nothing
that the chip does at its pins changes, so the reference model, the release
1.1 reference and the specification's behaviour stay as they were.

Fault
-----

Writing ``CONTROL.RUN`` with 0 sends lock control to IDLE from any state, and
the window steps go idle at the same edge, even while pilot reads are out: the
eight candidate reads of a counted sync pilot (step SYNC) or the read of the
next window's pilot bit in TRACK (step PREDICT). The pilot memory returns each
read three cycles after its grant. ``carrier_clear``, the last term of the root
enable that is high after RUN = 0, falls one cycle after IDLE is entered, so a
read granted in the last cycles before the write returned with the root gate
shut, and the RTL assertion "the root gate is open for every state change,
every pilot bit that returns and every dwell start in SEARCH" failed. Nothing
takes a bit that returns with the steps idle, so the chip went on as specified.

Repair
------

``pm_lc_rvalid`` is now the last term of lock control's root enable (commit
a1a17b8). It comes from a flop of the pilot memory (``lc_read[2]``, reset by
``rst_core_n``), so it opens the edge of every return, whatever ended the
steps that asked for it. The FIFO error wait still takes LOST at the idle or a
decide step, so that LOST never cuts a read short. The specification's clock
gating section lists the new term, as an enable from another unit too; lock
control keeps 274 flops behind its root gate.

Tests
-----

``trk_lock_tb`` writes RUN = 0 once per cycle offset, from two cycles before
the first pilot request of a window to two cycles after its last return
(commits 8632355 and 93d6e4d). It does this on a counted sync pilot, whose
eight candidate reads are requested 23 to 30 cycles after the dump and return
up to 33 cycles after it, and in TRACK on the read of the next window's pilot
bit after a data window (request 23, return 26 cycles after the dump). After
each write it checks that lock control is idle, lock is low, no symbol or
lock pulse follows, one carrier clear is sent and no pilot bit is taken, and it
counts every cycle with ``pm_lc_rvalid`` high and the clock gate's enable pin
low.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``trk_lock_tb``
   * - commit ce075be (release 1.6)
     - 1,998 passed, 12 failed (``pilot return with the root gate open`` at
       pilot sync offsets +0 to +8 and track offsets +0 and +1, and over the
       whole bench); the gate assertion fails 18 times
   * - commit a1a17b8
     - 2,010 passed, 0 failed, no assertion failure

Every other check of the case passes on both, as the chip behaved as specified.
The first form of the case read the enable wire rather than the gate's pin and
missed the gate mutant without the new term (``runs/lockstep.rst``).

``make unit-faults`` gains ``lock_enable_without_pilot_return``, the enable
without the new term, which fails the bench with the check above. Three older
lock control enable patches were moved onto the new line. The fault
``fifo_error_machine_not_waited`` (LOST at the end of the wait whatever the
window steps do) no longer fires the gate assertion, because the read that it
cuts short now returns with the gate open. It still fails its two bench checks
(the candidate reads and the next pilot bit returned before LOST), so only its
assertion line was dropped. ``make unit-faults`` passes all 52 entries.

Comparisons with release 1.1
----------------------------

Release 1.1 has no clock gates, so ``tests/lockstep/repairs_1_1.patch`` takes
nothing from this repair. ``make lockstep`` gives 12 of 12 runs equal over
4,494,333 cycles, and the gating proofs (20 of 20), facts (13 of 13), the
register-by-register check and their faults pass unchanged
(``runs/lockstep.rst``, ``runs/gating.rst``). ``make sim-latency`` gives 4 and
15 cycles in every match of its ten runs (run on a clean clone of commit
93d6e4d).

Gate mutants
------------

The new term is the last of lock control's root enable, so no other mutant
changes its name. ``make lockstep-gate-mutants
LOCKSTEP_MUTANT_PROOFS=tests/gating/mutant_results.tsv THREADS=4`` on the
files of commit 93d6e4d settled 111 of 111 mutants in 1,850 s: 70 by the
comparison on ``workload``, 34 by a unit bench, 2 on all twelve runs and 5 by
proofs. The new mutant ``without16`` is caught by ``trk_lock_tb``; its proof
against release 1.1 finds it equal, since nothing takes a bit that returns
with the window steps idle.

Layout and sign-off
-------------------

The signing run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit a1a17b8, rebuilt the chip from synthesis and passed in
2,528 s, with every project check. The sign-off command's summary::

   PASS  slack        60 of 60 items passed, 143 s
   PASS  lvs          23 of 23 items passed, 899 s
   PASS  power        5 of 5 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 2102 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The drc check ran the kit's extra rules with the main deck and density (863
rules). Its only markers are again the 1,006 Pad.fR markers where the kit's
bond pad meets the kit's I/O cell, which the command notes and does not
count. The project checks (slack correlation, clock report, SRAM clock report,
hold area, scan shift, four-state, density margin, gate enable timing and SRAM
access power) all passed; the SRAM access power derived from the workload run
is within 0.1% of the configured ``macro_mw``.

``make views THREADS=6`` on the build of the signing run passed every check in
435 s, every endpoint equal to sign-off's in every mode, and ``make
views-faults THREADS=4`` saw each of its 10 faulty copies fail as it should in
193 s; the figures are in the integration notes, section Hand-off views.

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, in 2,198 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found all 18 figures within their tolerance of ``signoff.csv`` as
the signing run wrote it. The release bars leave out the kit's extra DRC rules
for a release of over 10,000 cells, and the run notes it; the signing run ran
them on the same GDS.

Release 1.6's figures come from its signing run of commit 10195f7, release
1.7's from the signing run of commit a1a17b8. ``func`` and ``bist`` time
alike, and the clock figures are the clock report's largest over the modes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (10195f7)
     - release 1.7 (a1a17b8)
   * - setup slack, ``func`` and ``bist``, slow, typ, fast
     - +1.263, +3.310, +3.677 ns
     - +1.285, +3.239, +3.628 ns
   * - setup slack, ``shift``, slow, typ, fast
     - +1.470, +4.584, +6.022 ns
     - +1.303, +4.506, +6.053 ns
   * - hold slack, ``func`` and ``bist``, slow, typ, fast
     - +0.238, +0.172, +0.104 ns
     - +0.288, +0.171, +0.094 ns
   * - hold slack, ``shift``, slow, typ, fast
     - +0.225, +0.163, +0.093 ns
     - +0.246, +0.165, +0.087 ns
   * - clock gate enables, least setup (slow) and hold (fast)
     - +1.856, +0.265 ns
     - +1.795, +0.275 ns
   * - clock insertion (slow), skew at slow and fast
     - 2.829 ns, 0.357 ns, 0.186 ns
     - 2.855 ns, 0.444 ns, 0.265 ns
   * - hold cells
     - 1,697, 1.96% of the cell area
     - 1,569, 1.92%
   * - standard cells after synthesis, cell area
     - 44,141, 940,502 um2
     - 44,093, 941,871 um2
   * - utilization at the floorplan, routed
     - 51.94%, 56.17%
     - 51.94%, 56.22%
   * - wire length
     - 2,404,498 um
     - 2,346,360 um
   * - workload run
     - 148,237 cycles
     - 148,237 cycles
   * - power at the workload (sign-off)
     - 11.065 mW
     - 10.923 mW
   * - registers, clock network, pads (sign-off)
     - 2.687, 3.049, 3.637 mW
     - 2.681, 2.924, 3.639 mW
   * - static IR drop on VDD, VSS (sign-off)
     - 0.057% (0.679 mV), 0.048% (0.574 mV)
     - 0.062% (0.749 mV), 0.050% (0.604 mV)
   * - least room to a density bound
     - 3.08 points (Activ global)
     - 3.09 points (Activ global)
   * - flow against sign-off, rows more than 0.05 ns apart
     - none of 60; ``spi_miso`` shift setup 0.056 ns apart, accepted
     - none of 60; the same row 0.055 ns apart, accepted
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - drc check with the extra rules
     - 863 rules, 2,906 s into the run
     - 863 rules, 2,054 s into the run

The layout is a new draw from synthesis, and its differences are those of the
draw rather than of the one new term. The clock tree draws 0.13 mW less, and
the power falls by 0.14 mW on the same workload run. Skew at slow rose from
0.357 to 0.444 ns (``shift``; 0.400 ns in ``func``) and at fast from 0.186 to
0.265 ns, within the 0.6 ns limit, and hold slack in every mode stays above
+0.087 ns. The shift mode's least setup slack is again the ``spi_miso`` output
at slow. The flow's own report (``make power-report`` on the build of the
signing run) reads 9.15 mW at the workload and 7.58 mW in tracking, against
9.29 and 7.61 mW at release 1.6.

``signoff lock`` from the working copy, where the specification's locked files
are at hand, gives LOCK PASS with 5 of 5 locked files equal; the signing run
from a clone reports the lock check as not applicable, as in every release.

Not checked
-----------

* The bench sweeps RUN = 0 in the lock control unit bench's one configuration
  (``PILOT_SPACING`` 2). The issue's chip-level cases at ``MF_TAPS`` 96 and
  160 are not run; the sweep covers their timing relative to the requests and
  returns.
* A tracker reset while a pilot read is out also leaves a bit to return with
  the window steps idle; the new term opens the gate for it, but no bench
  pulses ``rst_trk_n`` there.
* Skew rose by 0.087 ns at slow on this draw. The clock tree was not drawn
  again to bring it back, since it is within its limit and every hold slack is
  positive.
