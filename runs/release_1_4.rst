Release 1.4
===========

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

Not run, or left open
~~~~~~~~~~~~~~~~~~~~~

- The change was tried on one draw. The placement, and with it the detour
  through the matched filter's side, is the same as in release 1.3; the repairs
  now make up for it, and a later draw whose enable falls under the repair's
  margin is repaired instead of left to chance. Timing-driven placement still
  sees ideal clocks and does not weight these paths.
- The whole sign-off, the GDS, DRC, LVS and the other project checks were not
  run on the new layout.
- A copy of ``searching`` kept for lock control alone would end the shared
  decode at its source. That is an RTL change, which the freeze rule keeps for
  a release with its own reasons, lockstep run, gating proofs, mutation check
  and sign-off; it was not made.
