Full pass r3: sign-off in every mode at both corners
====================================================

The full pass r3 rebuilt ``dmd_chip`` from synthesis to a filled, sealed GDS
from the sources of commit 279fcb0 (RTL of commit 11c1f71): synthesis 43,749
cells, placement, clock tree, routing, ECO and the GDS in about nine minutes
on 8 threads. The sign-off command was then run on it in three parts, which
together cover every check: the logic, timing and layout groups, the
function and project groups, and the decks. The figures of the first two
parts were recorded in ``runs/signoff.csv``.

Before it, the full pass r2 (the same RTL, the SRAM clocks 0.25 ns ahead of
the mean flop) missed the project's clock skew in ``func`` and ``bist``::

   FAIL func slow: skew 0.650 ns between u_core.u_ram_code0.u_macro/A_CLK and
   u_core.u_matched_filter.active_code[94]$_DFF_PN0_/CLK

With the SRAM lead cut to 0.1 ns, r3 gives 0.266 ns of skew and 2.351 ns of
insertion at the slow corner in both modes. The first DRC run, on the layout
of the first full pass, failed only on the metal fill::

   fail rule/M2Fil.b: 94 of 'Min. Metal2:filler space = 0.42'
   fail rule/metal1_filler_Offgrid: 23892 of '3.1 metal1_filler_Offgrid: ...'

The fill script gave every polygon its own grid; it now fills on one lattice.

.. list-table:: Sign-off of r3
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, goals
     - pass; throughput 1.0 hypothesis per cycle
   * - size, structure, crossings, equiv, rtl
     - pass; rtl rests on random cycles for 442 of 23,310 points
   * - placement, grid, macros, antenna, routing, parasitics
     - pass
   * - corners, sdc, constrained, exceptions, clocks, electrical
     - pass
   * - slack
     - 59 of 60 items: setup +0.031 ns (func, bist, slow), hold +0.083 ns
       (func, bist, fast); **hold -0.048 ns in shift at the fast corner** on
       four scan input paths
   * - power, ir
     - pass: 20.9 mW at the workload, 1.4 mV (0.12%) of static drop
   * - gatesim
     - 22 of 24 items: test=resets failed from the second random start on both
       netlists (an unexpected DETECT after a noise dwell); with the bench
       allowing for it (a noise dwell passes the detection test in about 8% of
       dwells), gate simulation passes on both netlists
   * - mutants
     - **24 of 30 caught** over all modules (at least 26), control logic passes
   * - lvs
     - pass (23 items; kit macros and pads as black boxes)
   * - drc
     - **2 markers**, one each of M2Fil.h and M3Fil.h: the 800 um window at
       (1600, 1200) um holds under 25% of Metal2 and of Metal3 with fill

The DRC window covers the east pad column and the seal ring, where there is
little Metal2 and Metal3, so the core part of the window must carry more. With
2.4 um fill tiles in place of 2.0 um the kit's density check (``make
density``) passes Metal3 there and still misses Metal2; the full DRC was not
run again on that GDS.

The misses stand in ``signoff/pending`` with their figures and causes. The
scan input hold miss comes from the tester's 0 ns hold at the ``clk`` pin
against chain heads whose clock arrives 1.23 ns after it: the flow's timer
models the port nets with pin loads alone and read these paths as met, so
hold repair left them. A lockup latch at each chain head is the planned fix.

The project's own checks on r3: the clock report passes in ``func`` and
``bist`` and fails in ``shift`` on one falling-edge flop
(``u_core.u_spi_slave.spi_miso``, 4.406 ns of insertion at the slow corner);
hold buffers take 1.22% of the cell area; the scan shift simulation shifted
random patterns through all five chains of the routed netlist with no
mismatch; the four-state run found no unknown control output after reset on
the RTL and on the synthesized netlist.
