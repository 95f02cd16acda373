Synthesis runs
==============

First cell counts
-----------------

The complete RTL was synthesized once for each accepted matched filter length,
so that ``MF_TAPS`` could be set to the value whose netlist lies nearest the
estimate of 32,000 standard cells (Martin-DMD specification, section
Parameters and rates).

Every figure in the table comes from the synthesis run of its own
configuration, written to ``build/syn/taps_N/`` by ``make synth-sweep``, which
runs ``tools/synth.tcl MF_TAPS=N`` for N = 96, 112, 128, 144 and 160 on the RTL
of commit 4ae4509. The settings that do not follow the commit are these:

- slow corner views (1.08 V, 125 C) of the standard cells, the pads and the
  three SRAMs, with the technology and cell LEF for the wire estimate;
- the func constraints of ``constraints/dmd_chip_func.sdc`` (8.68 ns core
  clock, 0.25 ns setup uncertainty, 5% derates);
- every register kept under its RTL name and polarity, also where it is
  constant or equal to another;
- no pad cells, scan flops, latches, delay cells, three-state cells or extra
  clock gates chosen by synthesis;
- four threads (the netlist does not depend on the thread count).

Cells are the standard cells of the netlist, with the 80 pads and the seven
SRAMs left out, and area is their area. The logic column leaves out buffers and
tie cells as the sign-off size figure does. Slack is the synthesis estimate of
the placed design at the slow corner. The worst path without wires is the same
netlist timed with ideal clocks and no repair.

.. list-table::
   :header-rows: 1

   * - MF_TAPS
     - cells
     - logic cells
     - registers
     - area (um2)
     - slack (ns)
     - worst path without wires (ns)
   * - 96
     - 43,488
     - 42,464
     - 7,337
     - 708,955
     - +0.12
     - -1.41
   * - 112
     - 45,309
     - 44,238
     - 7,753
     - 740,476
     - +0.11
     - -1.34
   * - 128
     - 46,141
     - 45,094
     - 8,057
     - 762,116
     - +0.17
     - -1.20
   * - 144
     - 47,852
     - 46,824
     - 8,457
     - 794,316
     - +0.13
     - -1.28
   * - 160
     - 49,408
     - 48,335
     - 8,745
     - 821,056
     - +0.22
     - -1.34

MF_TAPS = 96 is nearest 32,000 cells, and is the core default from this run
on. It still lies 36% above the estimate, because each step of 16 taps moves the
count by only 800 to 1,800 cells, so the length of the matched filter cannot
bring the core down to the estimate. The count is within the ceiling of 64,000
cells in the locked limits.

The worst paths without wires lie in the CORDIC stages of the carrier loop
(``u_core.u_costas_loop.cordic_*``) and in the symbol count of the code
generator. Placement repair has to recover them, since the estimate with wires
and buffering meets the clock by only 0.1 to 0.2 ns.

The synthesized netlist at MF_TAPS = 96 was proved equal to the RTL by the
first equivalence rule of ``tools/synth.mk`` (16 s). The RTL read
``divide_dividend`` in ``lock_control`` past its end, and the proof let such
an unknown RTL value match either netlist value, as the RTL comparison of
sign-off does. The second rule then proved the placed netlist of the flow, with
its scan chains stitched and scan_en held at 0, equal to the synthesized one
register by register (2 s). Neither passes a faulty copy: with one gate
inverted in the synthesized netlist the RTL proof gave no answer after
9 minutes (exit 2), and with one scan enable inverted in the placed netlist the
second proof found the difference (exit 1). Only exit 0 counts as a pass.

Of the sign-off checks only the early ones (lock, sdc, constrained,
exceptions) were run, on the synthesized netlist and on the placed design, and
they passed in all three modes. Slack after the clock tree is not known yet.

Without the allowance for unknowns
----------------------------------

The divider of ``lock_control`` now reads a dividend padded to 16 entries, so
a count past 9 reads 0, and the RTL lint finds no read past an end. The RTL
proof no longer lets an unknown RTL value match either netlist value. It runs
with every unknown of the RTL free, so the netlist has to agree whatever the
unknown holds. ``make equivalence-synth`` from an empty ``build/syn`` at commit
0326cfe synthesized the fixed RTL and proved it equal to its netlist
(EQUIVALENT, exit 0, 13 s for the proof). The reference still holds unknown
constants as the default arms of multiplexers whose selects exclude each other,
and the proof passes with them free. The same proof without the
allowance on the netlist of commit 4c453ef, before the fix, ended INCONCLUSIVE
(exit 2) after 3 minutes 19 s with registers left without a partner.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - logic cells
     - registers
     - area (um2)
     - proof without the allowance
   * - commit 4c453ef, read past the end
     - 43,794
     - 42,719
     - 7,345
     - 711,879
     - INCONCLUSIVE (exit 2), 199 s
   * - commit 0326cfe, dividend padded
     - 43,812
     - 42,785
     - 7,345
     - 710,338
     - EQUIVALENT (exit 0), 13 s

The counts are taken as in the table of first cell counts. The netlist of
commit 4c453ef was synthesized by the same script from that commit's RTL, into
the build folder, for this comparison only.
