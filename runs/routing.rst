First full pass: clock tree, routing and sign-off subset
========================================================

The placed design went through the clock tree, routing, ECO and final stages
in about three minutes on 8 threads (tree 104 s, route 36 s, ECO 22 s).

.. list-table:: Flow figures after routing, extracted parasitics
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func
     - +0.029
     - +0.333
     - +2.553
     - +0.106
   * - shift
     - +1.114
     - +0.330
     - +6.066
     - +0.081
   * - bist
     - +0.029
     - +0.333
     - +2.553
     - +0.106

TNS is 0 in every mode. The global route had no overflow, the router left no
violation and no antenna violation. Utilization went from 0.520 at the start
to 0.553 final; the 902 hold buffers take 1.18% of the standard-cell area. The
clock tree's insertion from the ``clk`` pad pin is 2.48 ns at the slow corner
and 1.08 ns at the fast one, with 0.43 ns and 0.20 ns of skew over the
rising-edge flops and the SRAM clock pins. The worst setup path ends on a scan
data pin bounded at 8.68 ns in ``func``.

The sign-off command was then run on the routed DEF for its logic, timing and
layout groups. Slack, clocks, electrical, sdc, constrained, exceptions,
placement, grid, antenna, macros, routing and size passed (setup +0.029 ns,
hold +0.039 ns). Every check that reads the netlist failed to start::

   ERROR: Cannot add cell `\clock_tap_adc_clk' because a signal with the same
   name was already created

and parasitics failed on the same names::

   8 of 51173 loaded nets have no or partial parasitics (unrouted or open?):
   clock_tap_adc_clk, clock_tap_spi_sck, clock_trunk_1, clock_trunk_2, ...

The clock-tree script gave its trunk and tap buffers the names of the nets they
drive. They are now named ``*_buf``. After that fix structure, equivalence
(scan_en held at 0), parasitics, power (21.6 mW) and IR drop passed, and
crossings passed once the SPI domain's reset and chip select were listed with
their reasons. The RTL comparison was not run to its end, because the RTL was
being changed at the time.

Not yet run on this layout: DRC and LVS, gate-level simulation, coverage and
mutants.
