First placement of the full netlist
===================================

The first placement of the synthesized netlist (43,575 cells at
``MF_TAPS`` = 96) stopped twice in the flow's own checks.

The floorplan stopped first, because synthesis had removed the five scan input
pads::

   Error: floorplan.tcl, 60 pad u_pad_scan_in_0 is not in the netlist

Their outputs drive nothing until the chains are stitched. The pads are now
kept in ``dmd_chip``.

Placement then finished (7 s; utilization 0.520 at the start, 0.531 placed)
and its checks failed on one unconstrained endpoint, ``sym_clk``. The timing
report showed a worst slack of -6.53 ns in ``func``, on scan data pins::

   u_core.u_spi_slave.spi_miso$_DFF_NN0_/SCD  6049.22  6055.75  -6.53 (VIOLATED)
   u_core.u_matched_filter.history_q[727]$_DFF_PN0_/SCD  3549.35  3550.94  -1.59 (VIOLATED)

The timer checks the setup of a scan flop's SCD pin although ``scan_en`` is held
at 0 by case analysis, since the Liberty condition of that check is not used
under case analysis. The chains ran through all three clock domains, so
shift paths appeared as unbounded crossings between ``clk``, ``adc_clk`` and
``spi_sck``.

Fixes:

* the chains are stitched in clock-domain order (``spi_sck``, then
  ``adc_clk``, then ``clk``), so only three links cross domains;
* the constraints bound the scan data pins in ``func`` and ``bist`` at 8.68 ns
  with hold cut, like every other crossing;
* ``sym_clk``, the source of the forwarded clock, is no endpoint of the flow's
  check.

The next placement met the clock with +1.154 ns of slack and no TNS, well
inside the bar of -0.43 ns (5% of the period), with utilization 0.520 at the
start and 0.531 placed.

The worst path of the placement of the full pass r3 (WNS +0.889 ns, TNS 0,
slow corner, ideal clocks) runs through one stage of three CORDIC iterations
in the carrier loop::

   Startpoint: u_core.u_costas_loop.cordic_x[2][21]$_DFF_PN0_
   Endpoint:   u_core.u_costas_loop.cordic_x[3][20]$_DFF_PN0_
     7.188 ^ u_core.u_costas_loop.cordic_x[3][20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     8.430 ^ u_core.u_costas_loop.cordic_x[3][20]$_DFF_PN0_/CLK, after 0.25 ns uncertainty
