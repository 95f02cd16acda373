Release 1.0: the signing run
============================

Release 1.0 was built and signed in one run: a clean clone of commit 5212ee8,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, with an empty build
folder. The target ran synthesis, the flow from floorplan to the routed ECO
database, the GDS with seal ring and fill, the sign-off command and then the
project's checks, in 2,330 s on 8 threads. The figures of the command are in
``signoff.csv`` (written by ``--record``). The sign-off's ``lock`` check reads
N/A in a clone outside the project tree; ``make check`` runs it (LOCK PASS).

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  crossings    16 of 16 items passed, 70 s
   PASS  grid         11 of 11 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   28 of 28 items passed, 132 s
   PASS  corners      15 of 15 items passed, 133 s
   PASS  bench        17 of 17 items passed, 133 s
   PASS  slack        60 of 60 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  clocks       27 of 27 items passed, 240 s
   PASS  constrained  26 of 26 items passed, 246 s
   PASS  sdc          34 of 34 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  routing      6 of 6 items passed, 343 s
   PASS  power        5 of 5 items passed, 665 s
   PASS  lvs          23 of 23 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1281 s
   PASS  rtl          7 of 7 items passed, 1765 s
   PASS  macros       27 of 27 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 1903 s
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmd_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks of the same run, from the ``signoff`` target's output::

   slack-correlation: pass
   clock-report: pass
   sram-clock-report: pass
   hold-area: pass
   scan-sim: pass
   fourstate: pass

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - r3
     - release
   * - hold, shift, fast corner
     - -0.048 ns (4 scan input paths)
     - +0.040 ns
   * - setup, func and bist, slow corner
     - +0.031 ns (a scan data pin)
     - +1.214 ns (SRAM read of ``u_ram_code0``)
   * - clock report in shift, slow corner
     - 4.406 ns insertion, 2.347 ns skew
     - 2.282 ns, 0.284 ns
   * - mutants over all modules
     - 24 of 30
     - 27 of 30 (1 proved equivalent, 1 set aside)
   * - DRC
     - 2 markers (Metal2 and Metal3 fill density)
     - none
   * - hold buffers
     - 1.22% of cell area
     - 1.29%
   * - power at the workload
     - 20.9 mW
     - 20.8 mW

Flow and sign-off slack
-----------------------

``make slack-correlation`` in the same run (flow's final reports against the
sign-off command's slack items)::

   worst slack in ns, flow's final report against sign-off, run build; gap: more than 0.05 ns apart
   mode   corner check      flow  signoff     diff       sign-off's path
   func   slow   setup     1.192    1.214    0.022       u_core.u_ram_code0.u_macro/A_DOUT[62] to u_core.u_ram_code0.dout[62]$_DFF_P_/D
   func   slow   hold      0.292    0.297    0.005       u_core.u_adc_capture.cap_i[0]$_DFF_PN0_/Q to u_core.u_sample_fifo.g_slot[10].entry[10]$_DFF_PN0_/D
   func   fast   setup     3.675    3.674   -0.001       scan_in[0] to u_core.u_spi_slave.spi_miso$_DFF_NN0_/SCD
   func   fast   hold      0.086    0.084   -0.002       u_core.u_integrator.ig_j0[7]$_DFF_PN0_/Q to u_core.u_peak_search.ps_j0[7]$_DFF_PN0_/D
   shift  slow   setup     1.975    1.909   -0.066  gap  u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   shift  slow   hold      0.291    0.287   -0.004       u_core.u_code_generator.cg_symbol[3]$_DFF_PN0_/Q to u_core.u_correlators.window_symbol[4]$_DFFE_PN0P_/SCD
   shift  fast   setup     6.440    6.417   -0.023       u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   shift  fast   hold      0.085    0.040   -0.045       u_core.u_doppler_combiner.bin[0]$_DFFE_PN0P_/Q to u_core.u_matched_filter.history_q[96]$_DFF_PN0_/SCD
   bist   slow   setup     1.192    1.214    0.022       u_core.u_ram_code0.u_macro/A_DOUT[62] to u_core.u_ram_code0.dout[62]$_DFF_P_/D
   bist   slow   hold      0.292    0.297    0.005       u_core.u_adc_capture.cap_i[0]$_DFF_PN0_/Q to u_core.u_sample_fifo.g_slot[10].entry[10]$_DFF_PN0_/D
   bist   fast   setup     3.675    3.674   -0.001       scan_in[0] to u_core.u_spi_slave.spi_miso$_DFF_NN0_/SCD
   bist   fast   hold      0.086    0.084   -0.002       u_core.u_integrator.ig_j0[7]$_DFF_PN0_/Q to u_core.u_peak_search.ps_j0[7]$_DFF_PN0_/D
   1 of 12 rows apart by more than 0.05 ns

The one gap is the ``spi_miso`` output in shift at the slow corner, where the
flow reads 0.066 ns less slack than sign-off.

Not run or not passed
---------------------

- ``signoff run signoff/dmd_chip.toml --release`` was not run on the release:
  it repeats every check (about 40 minutes), and the session ended first.
- ``make views`` on the release layout (run with ``-k``) wrote every view;
  the LEF, SPEF and SDC checks passed, and the Liberty check failed in all
  nine views: 318 port checks differ from flat timing by more than 0.02 ns,
  by up to about 0.3 ns on the status outputs, 0.14 ns on ``scan_out`` at the
  fast corner and 0.037 ns on ``sym_data``. Its cause was not found.
- ``make port-timing``, which reads the port nets as extracted (1.62 pF each),
  misses the ``scan_in[0]`` crossing bound in func and bist (-0.355 ns) and
  the ``spi_miso`` budget in shift (-1.381 ns); sign-off, which keeps the port
  nets at their pin loads, passes both.
