Release 1.4: the signing run
============================

Release 1.4 keeps the RTL of release 1.3 and readies the chip for hand-off.
The kit's full DRC deck, its extra rules included, now judges the GDS in every
signing run. The hand-off SPEF files are sign-off's extraction, and a new
check of ``make views`` times the delivered netlist, SPEF and constraints
against sign-off's report of the same build. The repairs time the core clock
gate enables through the clear arcs, which gives back the setup slack that
lock control's root gate lost on the release 1.3 draw. The survivors'
equivalence jobs ask the strict question about unknowns, and the
specification describes the SRAM read strobe once and states when
``test_mode`` may change.

The kit's full DRC deck
-----------------------

The sign-off command runs the kit's extra rules only where the configuration
asks for them, and leaves them out of a release run of over 10,000 cells.
``[decks] extra_rules = true`` in ``signoff/dmd_chip.toml`` asks for them in
every run of the configuration, so ``make signoff`` runs them.

They were first run on the release 1.3 layout, rebuilt from commit 9fafcb0 by
``make final gds THREADS=8``, whose routed DEF and sign-off slacks equal the
release run's. ``signoff run signoff/dmd_chip.toml -D build=build -j 4 --only
drc`` took 4,276 s, most of it in one part of the extra rules, which runs on
one core::

   PASS  drc          3 of 3 items passed, 4276 s
   deck: ran 863 KLayout rules, density
   note: not counted: 1006 markers inside black boxes, where a bond pad meets
   its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules gave no marker. The only markers of the run are those of the
main deck's Pad.fR rules where the kit's bond pad meets the kit's I/O cell,
which the command notes and does not count. Both cells are the kit's and the
layout cannot change them, so the markers stay listed here.

Hand-off parasitics
-------------------

Release 1.3 wrote the SPEF files from the place-and-route tool's extraction,
which counts the metal of each pad pin and bond pad as 1.62 pF of wire on
every port net, on top of the pin capacitance in the pad's Liberty view, and
reads 8.6% more capacitance than sign-off's extraction on the median net and
22% more on the clock trunk. The integration notes told the integrator to
delete the port nets' sections.

The SPEF files are now written from OpenROAD's extractor with the rules of the
flow platform, which is sign-off's extraction; on the release 1.3 layout the
nets of ``dmd_chip_slow.spef`` equal those of sign-off's
``slow_1p08V_125C.spef`` line for line. The 56 port nets have no wire, since
each bond pad abuts its I/O cell's pad pin, and the extractor leaves them out.
Each gets a section with the port, the pad pin, a 0 ohm resistor between
them and no capacitance. Without the resistor the timer counts the net as
partly annotated. The Liberty views are characterized on these files.

The new check of ``make views`` reads ``dmd_chip.v``, one mode's SDC view and
one corner's SPEF in a session, as sign-off does, and compares the slack of
every endpoint with sign-off's ``sta.tsv`` of the same build: setup and
recovery at slow, hold and removal at fast, in every mode. On the release 1.3
layout (``make views VIEWS_SIGNOFF=build/signoff_slack`` after ``signoff run
--only slack`` on the same build) every endpoint agreed to the fourth decimal,
and release 1.3's SPEF, rebuilt by the old procedure, failed it::

   func slow, delivered SPEF         view     signoff   difference
   ports           137             2.5012     2.5012      0.0000
   srams           982             1.2984     1.2984      0.0000
   internal      21715             1.4046     1.4046      0.0000

   func slow, release 1.3 SPEF
   ports           137            -0.8006     2.5012     -3.8073  spi_miso
   srams           982             1.2964     1.2984     -0.0899
   internal      21715             1.3398     1.4046      1.1976

The tolerance is 0.005 ns. Both sides read the same netlist, parasitics and
constraints with the same timer, so any difference beyond rounding is a fault
of the views.

Loading the three modes' constraints in one session and the SPEF after them
left the 10 pF board load out of the output paths in OpenROAD's timer, which
then read up to 1.98 ns more slack on the outputs than sign-off. The check
therefore times one mode and corner a session, and the integration notes ask
the integrator to do the same. The constraints check of the views still loads
every mode at once, since it compares each view with its source in the same
session, so its slack figures are not sign-off's.

Gate enable path
----------------

Release 1.3 lost 1 ns of setup slack on the enable of lock control's root gate
(``u_core.u_lock_control.u_unit_gate``), from +1.480 ns to +0.486 ns at the slow
corner. The path starts at the tracker's reset stretcher
(``g_stretch[2].active_n``), runs through the tracker reset tree to a state
register of lock control, through that register's clear arc, and through the
enable logic to the gate. Both figures were read again with ``make
gate-enable-timing`` on two fresh builds: release 1.2 from commit f52f13d with
``make final THREADS=8``, as its signing run was made, and release 1.3 from
commit 9fafcb0 with ``make final gds THREADS=8``. Each gave the figures of its
release record.

The cause is in placement and in what the flow times, not in the netlist. The
enable logic of lock control shares the decode of ``searching`` (state
``SEARCH`` or ``VERIFY``) with the three clock gates of the matched filter,
which take it as ``lc_search_enable``, and through ``take_result`` with the
enables of 40 result threshold registers. The matched filter's gates stand
about 340 um west of lock control's gates, and the threshold registers 550 um
south. In release 1.2 the decode sat beside lock control (an ``inv_4`` at
(1484.6, 1183.1) um), and only the branch to the matched filter crossed. In
release 1.3 the placer put the decode and the ``take_result`` AND beside the
matched filter's gates, near x = 1218 um, so the path crosses west and comes
back on three long nets (421 um, 574 um and 255 um) driven by ``or3_1``,
``and2_2`` and ``inv_1`` cells. The stretcher and the gate moved little: the
stretcher from (1481.8, 1787.9) to (1482.7, 1806.8) um, the gate from (1533.1,
1202.0) to (1557.1, 1296.5) um.

The flow times the gate enables only from the registers' clocks, where this
path has about 3 ns of slack, and the tracker reset tree only by its recovery
checks, whose least slack in the chip is 3.9 ns. No segment is critical on its
own, so timing-driven placement and the repairs leave it to the draw. The
report adds the segments up: 2.0 to 2.2 ns of reset tree, whose last stages are
``buf_1`` and ``buf_2`` cells with fanouts of up to 8, the clear arc, and the
enable logic, into a gate that takes its clock near the root of its branch, 1.7
ns ahead of the stretcher.

.. list-table:: Slow corner, ``func``, stretcher to lock control's root gate
   :header-rows: 1

   * - part of the path
     - release 1.2
     - release 1.3
     - change in slack
   * - clock at the stretcher
     - 3.265 ns
     - 3.162 ns
     - +0.103 ns
   * - stretcher clock to output
     - 0.346 ns
     - 0.377 ns
     - -0.031 ns
   * - reset tree to ``state[1]``
     - 2.021 ns
     - 2.231 ns
     - -0.210 ns
   * - clear arc of ``state[1]``
     - 0.329 ns
     - 0.300 ns
     - +0.029 ns
   * - enable logic to the gate
     - 2.614 ns
     - 3.353 ns
     - -0.739 ns
   * - clock at the gate (less one period)
     - 1.524 ns
     - 1.488 ns
     - -0.036 ns
   * - clock reconvergence pessimism
     - 0.215 ns
     - 0.182 ns
     - -0.033 ns
   * - setup time of the gate
     - 0.114 ns
     - 0.191 ns
     - -0.077 ns
   * - slack
     - +1.480 ns
     - +0.486 ns
     - -0.994 ns

At the fast corner the same parts cost 0.27 ns, most of it in the enable logic
(1.001 ns against 1.225 ns).

The flow now times these paths where it repairs. ``time_enables_through_resets``
in ``flow/scenes.tcl`` turns on the preset and clear arcs after the constraints
are read at the clock tree, global route and ECO stages. It leaves timed only
the paths that the report times, from the registers on ``clk`` other than the
reset synchronizers, through a clear pin, into the enable of a core gate, in
``func`` and ``bist``. On the release 1.3 build every scene kept its worst
slacks with the arcs on, but ``func`` and ``bist`` at the slow corner, whose
worst became the enable at +0.486 ns. Placement is unchanged and so is the
detour; the repairs now size up the reset tree (``buf_8`` and ``buf_4`` in
place of ``buf_1`` and ``buf_2``) and part of the enable logic. On lock control's root
gate the reset tree takes 1.488 ns and the enable logic 2.728 ns, and the
slack is +1.821 ns.

The run was ``make final THREADS=4`` at commit b3a9d69 on a copy of the
release 1.3 build, from the clock tree on. The unchanged scripts at four
threads gave the DEF of that build byte for byte at every stage, so the
difference below is the change alone. The report on the new layout::

   func  slow  setup                                 1.752 ns  at u_core.u_code_memory.u_write_gate.u_cell/GATE  from u_core.u_clock_reset.g_stretch[2].active_n$_DFFE_PN0P_/Q
   func  slow  hold                                  0.826 ns  at u_core.u_ram_integ1.u_unit_gate.u_cell/GATE  from u_core.u_ram_integ1.read_pending$_DFF_PN0_/Q
   func  fast  setup                                 5.751 ns  at u_core.u_costas_loop.u_unit_gate.u_cell/GATE  from u_core.u_clock_reset.g_stretch[2].active_n$_DFFE_PN0P_/Q
   func  fast  hold                                  0.298 ns  at u_core.u_ram_integ1.u_unit_gate.u_cell/GATE  from u_core.u_ram_integ1.read_pending$_DFF_PN0_/Q
   PASS every clock gate enable in every mode and corner

``func`` and ``bist`` read alike in every build. The least slack from a
stretcher is the least setup slack in each build; the least hold slack from a
stretcher is 1.973, 1.945 and 1.938 ns at the slow corner and 0.765, 0.778 and
0.774 ns at the fast one.

.. list-table:: Least clock gate enable slack, ``func`` and ``bist``
   :header-rows: 1

   * - figure
     - release 1.2 (f52f13d)
     - release 1.3 (9fafcb0)
     - with the change (b3a9d69)
   * - setup, slow
     - +1.480 ns
     - +0.486 ns
     - +1.752 ns
   * - setup, fast
     - +5.596 ns
     - +5.330 ns
     - +5.751 ns
   * - hold, slow
     - +0.860 ns
     - +0.818 ns
     - +0.826 ns
   * - hold, fast
     - +0.327 ns
     - +0.295 ns
     - +0.298 ns

The other figures hold. Sign-off's slack and electrical checks (``signoff run
--only slack,electrical``) pass, 60 of 60 and 28 of 28 items.

.. list-table:: Other figures, release 1.3 against the change
   :header-rows: 1

   * - figure
     - release 1.3
     - with the change
   * - setup slack, ``func`` and ``bist``, slow and fast (sign-off)
     - +1.298 ns, +3.669 ns
     - +1.285 ns, +3.662 ns
   * - setup slack, ``shift``, slow and fast (sign-off)
     - +1.362 ns, +6.121 ns
     - +1.355 ns, +5.909 ns
   * - hold slack, ``func`` and ``bist``, slow and fast (sign-off)
     - +0.326 ns, +0.094 ns
     - +0.321 ns, +0.092 ns
   * - hold slack, ``shift``, slow and fast (sign-off)
     - +0.294 ns, +0.087 ns
     - +0.287 ns, +0.089 ns
   * - clock insertion and skew, slow (flow)
     - 2.914 ns, 0.319 ns
     - 2.890 ns, 0.309 ns
   * - clock insertion and skew, fast (flow)
     - 1.334 ns, 0.202 ns
     - 1.311 ns, 0.181 ns
   * - hold cells (``make hold-area``)
     - 1,685, 1.85% of the cell area
     - 1,753, 1.89%
   * - standard-cell area
     - 945,268 um2
     - 943,838 um2
   * - clock tree, global route and ECO stages at four threads
     - 214 s, 90 s, 109 s
     - 264 to 307 s, 115 to 128 s, 111 to 119 s (two runs)

The repairs set the false paths that keep the other clear-arc paths untimed
in their own sessions only. With the arcs off those paths are not timed at
all, so no path that sign-off times leaves the repairs, and the constraints
are unchanged. The signing run below, drawn from scratch at eight threads,
gave the routed DEF of this run byte for byte and the same enable report.

Survivor proofs and the specification
-------------------------------------

The survivors' jobs for the equivalence checker now always ask that the
netlist agree whatever an unknown of the reference holds (commit a75b8e6).
The induction proofs of ``make mutant-proofs`` read no such reference and
still prove both survivors, and each faulty input of ``make
mutant-proofs-fault`` still fails; the equivalence checker again gives no
answer for either survivor, under either setting, and ``make
mutant-equivalence`` stays a listed miss (``mutants.rst``, section Unknowns of
the reference).

The specification describes the SRAM read strobe once, in section Memories,
with the term of each wrapper as the RTL has it, and the interface
specification agrees with it. The interface specification, section Test
mode, states that ``test_mode`` changes only while ``rst_n`` is low and at
least 70 ns before ``rst_n`` rises, and the integration notes and the scan
program follow it. The gating fact ``code_return`` still assumes
``test_mode`` constant, and the rule covers that assumption by argument, not
by proof. The system bench's reset in test mode does not keep the rule
(``gating.rst``).

Verdict
-------

The sources of the release are those of commit 6503d69. A clean clone of
6503d69, with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 5,612 s: synthesis, the flow from floorplan to the
routed ECO database, the GDS with seal ring and fill, the sign-off command with
the kit's extra DRC rules, and the project's checks. The later commits of the
release change documents and ``tools/README.rst`` only; ``git diff 6503d69``
over ``rtl/``, ``constraints/``, ``flow/`` but ``flow/README.rst``,
``signoff/``, ``tb/``, ``model/``, ``design.json``, the ``Makefile``,
``tools/*.mk`` and ``tools/*.tcl`` is empty at the release's last commit.

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  placement    3 of 3 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  electrical   28 of 28 items passed, 227 s
   PASS  slack        60 of 60 items passed, 244 s
   PASS  corners      15 of 15 items passed, 244 s
   PASS  crossings    16 of 16 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  constrained  26 of 26 items passed, 337 s
   PASS  clocks       27 of 27 items passed, 337 s
   PASS  sdc          34 of 34 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  grid         11 of 11 items passed, 368 s
   PASS  bench        17 of 17 items passed, 513 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  power        5 of 5 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1449 s
   PASS  lvs          23 of 23 items passed, 1624 s
   PASS  macros       27 of 27 items passed, 2038 s
   PASS  rtl          7 of 7 items passed, 2065 s
   PASS  gatesim      24 of 24 items passed, 2135 s
   PASS  mutants      2 of 2 items passed, 2480 s
   PASS  drc          3 of 3 items passed, 4655 s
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

The drc check ran 863 KLayout rules, the kit's extra rules among them, and
the density rules, in 4,655 s of the run. Its only markers are the 1,006 of
the kit's bond pad against the kit's I/O cell (Pad.fR on Metal2 to
TopMetal2), which the command notes and does not count. The goals check
reads ``power_mw`` 10.084 (at most 16), the die area and one hypothesis per
cycle. ``lock`` reads N/A in a clone outside the project tree; ``make check``
runs it. ``record`` wrote the figures to ``signoff.csv``. The bench check
notes that the twelve runs took 55 s on a machine that was also running the
checks of ``make check`` (40 s asked). The rtl check rests 638 of 23,334
compare points on 20,000 random cycles (639 in release 1.3).

Release bars
------------

``signoff run signoff/dmd_chip.toml -D build=build -j 6 --release --out
build/signoff_release`` on the build of the same run, in 3,092 s, beside the
views below::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` found all 18 figures within their tolerance of ``signoff.csv`` as
the signing run wrote it. The release bars leave out the kit's extra DRC
rules for a release of over 10,000 cells, whatever the configuration asks,
and the run notes it; the signing run above ran them on the same GDS.

Views
-----

``make views THREADS=4`` and then ``make views-faults THREADS=4`` on a copy
of the release build (``cp -a``, so no stage ran again, with the signing run's
report) passed every check, in 827 s and 469 s. The abstract has 60 of 60 pins
open; every model gives every port's slack within 0.02 ns of the flat timing
(largest difference 0.0097 ns, ``sym_data[2]`` at slow); the SPEF files leave
no driver without parasitics (52,781 nets). The check against sign-off finds
every endpoint equal to sign-off's to 0.0001 ns in every mode::

   func slow   class  endpoints   view     signoff  difference
               ports        137   2.4677   2.4677   0.0000
               srams        982   1.2855   1.2855   0.0000
               internal   21715   1.3924   1.3924   0.0000
   shift slow  ports      14827   1.3553   1.3553   0.0000
   func fast   internal   14365   0.0918   0.0918   0.0000
   shift fast  internal   14459   0.0891   0.0891   0.0000

Each of the ten faulty copies fails its check. Release 1.3's SPEF, rebuilt by
the old procedure on this layout, fails the check against sign-off with 137
port endpoints, 451 SRAM endpoints and 12,988 others beyond the tolerance,
and a worst setup slack of -0.824 ns in ``func`` at slow against sign-off's
+1.286 ns.

Before and after
----------------

Release 1.3's figures are those of its record (the signing run of commit
d9869b9), with the typical corner, the clock report and the hold cells read
from the build of 9fafcb0 above, whose routed DEF equals the release run's.
Release 1.4's come from the signing run of 6503d69. ``func`` and ``bist``
time alike. The clock figures are the clock report's largest over the modes,
at ``shift``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (d9869b9)
     - release 1.4 (6503d69)
   * - setup slack, ``func`` and ``bist``, slow, typ, fast
     - +1.298, +3.299, +3.669 ns
     - +1.285, +3.285, +3.662 ns
   * - setup slack, ``shift``, slow, typ, fast
     - +1.362, +4.545, +6.121 ns
     - +1.355, +4.476, +5.909 ns
   * - hold slack, ``func`` and ``bist``, slow, typ, fast
     - +0.326, +0.173, +0.094 ns
     - +0.321, +0.170, +0.092 ns
   * - hold slack, ``shift``, slow, typ, fast
     - +0.294, +0.163, +0.087 ns
     - +0.287, +0.160, +0.089 ns
   * - clock gate enables, least setup (slow) and hold (fast)
     - +0.486, +0.295 ns
     - +1.752, +0.298 ns
   * - clock insertion (slow), skew at slow and fast
     - 2.784 ns, 0.312 ns, 0.193 ns
     - 2.782 ns, 0.324 ns, 0.173 ns
   * - hold cells
     - 1,685, 1.85% of the cell area
     - 1,753, 1.89%
   * - standard cells after synthesis, cell area
     - 43,868, 945,268 um2
     - 43,868, 943,838 um2
   * - utilization at the floorplan, routed
     - 51.99%, 56.54%
     - 51.99%, 56.49%
   * - wire length
     - 2,374,742 um
     - 2,372,310 um
   * - power at the workload (sign-off)
     - 10.085 mW
     - 10.084 mW
   * - registers, clock network, pads (sign-off)
     - 2.330, 2.846, 3.661 mW
     - 2.330, 2.844, 3.661 mW
   * - static IR drop on VDD, VSS (sign-off)
     - 0.054% (0.652 mV), 0.045% (0.544 mV)
     - 0.054% (0.652 mV), 0.046% (0.549 mV)
   * - least room to a density bound
     - 3.19 points (Activ global)
     - 3.19 points (Activ global)
   * - flow against sign-off, rows more than 0.05 ns apart
     - none of 60; ``spi_miso`` shift setup 0.055 ns apart, accepted
     - none of 60; the same row 0.055 ns apart, accepted
   * - mutants, all modules and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC rules of the signing run
     - the main deck and density; the extra rules left out, the drc check
       ending 2,382 s into the run
     - 863 KLayout rules with the extra rules and density, 4,655 s into the
       run; the release 1.3 layout alone, 4,276 s with ``-j 4``
   * - hand-off SPEF against sign-off
     - -0.801 ns of setup in ``func`` at slow where sign-off reads +1.298 ns
     - every endpoint within 0.005 ns of sign-off in every mode

The flow's change moves the figures by a few picoseconds: the repairs size up
a reset tree and some enable logic, and the slack of the paths that sign-off
times moves by up to 0.013 ns at the slow corner. The setup slack of ``shift``
at the fast corner fell by 0.21 ns to +5.909 ns, far from binding. Every
target of release 1.3 holds.


Not run, or left open
---------------------

- The gate enable change was tried on this one draw. The placement, and with
  it the detour through the matched filter's side, is that of release 1.3; the
  repairs now make up for it, and a later draw whose enable falls under the
  repair's margin is repaired instead of left to chance. Timing-driven
  placement still sees ideal clocks and does not weight these paths, and the
  global route stage's slack limit now covers them, so a poor draw can stop
  the flow there.
- A copy of ``searching`` kept for lock control alone would end the shared
  decode at its source. That is an RTL change, which the freeze rule keeps for
  a release with its own reasons, lockstep run, gating proofs, mutation check
  and sign-off; it was not made.
- ``make mutant-equivalence`` gives no answer for either survivor
  (``mutants.rst``); the induction proofs settle both.
- The system bench's reset in test mode and the clock and reset unit bench
  change ``test_mode`` with ``rst_n`` high, which the new rule of the
  interface specification forbids (``gating.rst``). They were left as they
  are.
- The enable report times ``func`` and ``bist`` at the slow and fast corners.
  In ``shift`` the gates' test enable holds them open, and the typical corner
  is not run.
- The flow's power report (``make power-report``) was not run on the new
  layout; the power figures are sign-off's.
- The Pad.fR markers of the kit's bond pad against the kit's I/O cell stay,
  noted and not counted by the sign-off command.
