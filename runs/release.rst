Release 1.0: the signing run
============================

Release 1.0 is commit 7ea8018, which adds this record and the documents of the
release to commit 07f5e5c and changes no source. It was built and signed in one
run: a clean clone of commit 07f5e5c,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, with an empty build
folder. The target ran synthesis, the flow from floorplan to the routed ECO
database, the GDS with seal ring and fill, the sign-off command and then the
project's checks, in 3,231 s on 8 threads (the first 30 minutes shared the
machine with the release-bar run of the first signing run, below). The
command's figures equal those in ``signoff.csv`` (``--record`` rewrote the file
unchanged). The sign-off's ``lock`` check reads N/A in a clone outside the
project tree; ``make check`` runs it (LOCK PASS).

Commit 07f5e5c differs from 5212ee8, which the first signing run built, in the
views' Liberty check and the port timing sessions only. Its routed DEF is
byte for byte that of the first signing run, so every figure of the layout
repeats; the GDS differs in its time stamps.

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  grid         11 of 11 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  bench        17 of 17 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   28 of 28 items passed, 206 s
   PASS  corners      15 of 15 items passed, 212 s
   PASS  slack        60 of 60 items passed, 215 s
   PASS  crossings    16 of 16 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  clocks       27 of 27 items passed, 445 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  constrained  26 of 26 items passed, 447 s
   PASS  sdc          34 of 34 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  power        5 of 5 items passed, 1311 s
   PASS  lvs          23 of 23 items passed, 1423 s
   PASS  ir           2 of 2 items passed, 1834 s
   PASS  macros       27 of 27 items passed, 2004 s
   PASS  gatesim      24 of 24 items passed, 2235 s
   PASS  rtl          7 of 7 items passed, 2258 s
   PASS  mutants      2 of 2 items passed, 2454 s
   PASS  drc          3 of 3 items passed, 2917 s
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

Release bars
------------

``signoff run signoff/dmd_chip.toml -D build=build -j 8 --release --out
build/signoff_release`` on the build of the same run, in 1,790 s::

   SIGNOFF PASS dmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check that applies passed; ``record`` compared 18 figures with
``signoff.csv`` within their tolerance. The run printed these notes, one line
each, by check (as printed; they say what the checks left out or estimated)::

   structure    no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
   equiv        compared only with scan_en = 0
   equiv        outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   crossings    no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
   crossings    scan_en is taken as 0, so paths along the scan chains are not searched
   crossings    scan_in[0] is taken as 0, so paths along the scan chains are not searched
   crossings    scan_in[1] is taken as 0, so paths along the scan chains are not searched
   crossings    scan_in[2] is taken as 0, so paths along the scan chains are not searched
   crossings    scan_in[3] is taken as 0, so paths along the scan chains are not searched
   crossings    scan_in[4] is taken as 0, so paths along the scan chains are not searched
   crossings    an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   crossings    listed with a reason, and not verified: other/rst_n, other/spi_cs_n, other/rst_n#2
   crossings    structure only: Gray coding, pulse widths and the data's stability are left to the bench
   antenna      not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
   electrical   22 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   corners      IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   constrained  timed by set_max_delay alone, with no port budget: rst_n
   exceptions   not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/exceptions.sdc:46, constraints/io_symbol.sdc:10, constraints/io_symbol.sdc:9
   routing      the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   routing      nets with a non-default rule were held to the LEF's spacing, not to that rule's
   power        activity comes from a run without cell delays, so glitch power is left out
   drc          black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler200, sg13g2_Filler400, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
   drc          the kit's extra rules were not run: this is a release of over 10,000 cells
   drc          not counted: 1006 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   lvs          black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler200, sg13g2_Filler400, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
   ir           the pads' own current is left out
   ir           not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   ir           static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads
   rtl          compared only with scan_en = 0
   rtl          outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   rtl          not a full proof: 440 of 23310 compare points rest on 20000 random cycles (u_core.u_code_generator.select_symbol[0], u_core.u_code_loop.aid_high[10], u_core.u_code_loop.aid_high[11] and 437 more)
   mutants      all: set aside by rule, without proof, and redrawn: 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   mutants      survivor 10 (all): rtl/clock_gate.v:8: u_core.u_lock_control.u_result_gate.enable inverted at pin GATE of u_core.u_lock_control.u_result_gate.u_cell
   mutants      survivor 18 (all): rtl/symbol_port.v:36: u_core.u_symbol_port.buffer_full is never reset
   mutants      survivor 29 (all): rtl/adc_capture.v:12: u_core.u_adc_capture.cap_i is never reset
   mutants      control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   mutants      survivor 91 (control): rtl/code_generator.v:239: u_core.u_code_generator.lc_tracking stuck at 1 in 'track_sample & lc_tracking', in the logic of u_core.u_code_generator.select_valid
   mutants      survivor 108 (control): rtl/sample_fifo.v:30: 'write_count[4] != read_count_sync[4]' stuck at 0, in the logic of u_core.u_sample_fifo.full

The exceptions that the ``exceptions`` check names carry the project's proof
and assertion: the false hold paths to the scan data pins in ``func`` and
``bist`` (``constraints/exceptions.sdc``) rest on the final stage's check that
every scan enable hangs on ``scan_en``, which those modes hold at 0 (with its
fault ``stray_enable`` in ``make check-pnr-faults``); the symbol port's
multicycle (``constraints/io_symbol.sdc``) rests on the assertion in
``symbol_port`` that the port registers load only at the core edge after
``sym_clk`` rises, checked in every bench run. Five mutants survive
(three of the 30 over all modules, two of the 20 in control logic, listed
above); the check passes its bars (85% and 70%), and the survivors are open
items of the bench. The ``rtl`` check rests 440 of its 23,310 compare points
on 20,000 random cycles rather than a proof.

Hand-off views
--------------

``make views``, then ``make views-faults``, in the same checkout after the
run (86 s for the views):

- abstract: 60 of 60 pins open from the top; the LEF is 2400 x 2400 um.
- timing: all nine mode and corner views within 0.02 ns of the flat timing of
  their ports; largest difference 0.0057 ns (``bist_done`` at slow). The
  flat timing leaves the 56 port nets at their pin loads, as the flow and
  sign-off do.
- parasitics: 51,442 nets, no driver without parasitics, slow and fast.
- constraints: every output has a setup check in every mode; on the SPEF
  with the port nets as extracted, worst setup -0.356 ns in ``func`` and
  ``bist`` at slow (``scan_in[0]``; integration notes, section Hand-off
  views).
- faults: each of the eight faulty copies failed its check (covered pins, a
  removed pin, mixed corners, mixed modes, a renamed net, a dropped port net,
  a dropped uncertainty, an unconstrained status output).

``make port-timing`` and ``make pinout`` in the same checkout passed: every
port group in every mode at both corners, and the pinout table matches its
sources. ``make port-timing-faults`` and ``make sram-clock-report-faults``
failed on their faulty inputs as they should.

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

The first signing run
---------------------

The first signing run built a clean clone of commit 5212ee8 the same way
(2,330 s, SIGNOFF PASS, every project check passing). Its views missed their
Liberty check in all nine views (318 port checks, up to about 0.3 ns on the
status outputs): the check judged each model, written with the port nets at
their pin loads, against flat timing that read the port nets as extracted.
Commit 07f5e5c makes the flat timing read them as the flow and sign-off do.
The release bars (``signoff run
signoff/dmd_chip.toml --release``) run on that first build gave SIGNOFF PASS
(29 passed; N/A lock, frozen, rebuilt, levels, faults; ``record`` 18 of 18
figures within their tolerance), in 2,051 s.
