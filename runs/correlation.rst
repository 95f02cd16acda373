Corner parasitics and correlation with sign-off: r11
====================================================

Release 1.0 covered a hold gap between the flow and sign-off at the chain
heads behind the ``scan_in`` pads with 0.25 ns of extra hold uncertainty
(``chain_head_margin``, run record of closure r5). The layout run r11 (``make
final gds BUILD=build/r11 THREADS=4`` with the flow of commit 268ec8c and the
fill of a73f3e3, both those of release 1.1)
times every corner with the parasitics that sign-off uses and drops that
margin. Its figures come from the flow's reports, from ``signoff run
signoff/dmd_chip.toml -D build=build/r11 --only timing -j 4`` and ``--only
drc``, and from ``make density-margin``. The comparisons on the release 1.0
layout were made on a rebuild of commit 768be0b (``build/base``), whose
sign-off figures equal those of release 1.0.

Cause
-----

Three differences stood between the flow's timing and sign-off's. Each was
measured on the 1.0 layout by extracting it again in the flow's way with one
difference removed at a time and comparing the slack of every endpoint with
sign-off's.

- Via resistance. The platform's estimate script sets Via1 to Via4 to 2 ohm
  (the technology LEF has 20 ohm) and the database keeps that value, so the
  flow's extraction read a tenth of the via resistance that sign-off reads.
  The nets' resistance was 3 to 8 times below sign-off's (median 6.6). This
  was most of the chain-head gap, 0.11 of its 0.13 ns.
- Corner capacitance. Sign-off times the slow corner with the extraction's
  capacitance times 1.12 and the fast corner times 0.88; the flow timed both
  at nominal. This was the remaining 0.02 ns at the chain heads, and the main
  spread elsewhere.
- The extractor. The place-and-route tool's own extraction reads 8.6% more
  capacitance than sign-off's (OpenROAD's, with the same rules) on the median
  net and 22% more on the clock trunk, mostly in couplings to pin shapes of
  the cells. With the first two differences removed it still read the worst
  SRAM input in ``func`` at slow 0.084 ns under sign-off and the long paths
  of the Costas loop up to 0.13 ns under.

.. list-table:: Flow against sign-off on the 1.0 layout, ns (sign-off minus flow)
   :header-rows: 1

   * - parasitics of the flow
     - chain heads, hold, shift fast
     - worst 200 setup endpoints, func slow
     - worst SRAM input, setup, func slow
   * - as in release 1.0
     - -0.124 to -0.135
     - -0.067 to +0.045
     -
   * - LEF vias
     - +0.018 to +0.021
     - not measured
     -
   * - LEF vias, corner capacitance
     - -0.002
     - -0.007 to +0.131
     - +0.084
   * - OpenROAD's extraction (r11 flow)
     - 0.000
     - within 0.002
     - +0.001 (on r11)

Fix
---

``flow/parasitics.tcl`` puts the LEF's via resistances back for the estimates
and in the database, and gives every scene the platform's wire values with its
corner's capacitance factor (``rc_scale`` in ``config.tcl``: slow 1.12, typical
1.0, fast 0.88). After routing, the ECO stage and the final reports write the
stage's DEF, extract it with OpenROAD's extractor and read the SPEF with the
corner's factor as its capacitance unit. OpenROAD's extractor therefore stands
in for the place-and-route tool's at that step (``tools/README.rst``). The
hand-off views keep the place-and-route tool's extraction, with the LEF's vias
and the corner factors, because it also covers the port nets.

``chain_head_margin`` is gone. The final reports write every endpoint's slack
(``final_slow_endpoints.tsv``, ``final_fast_endpoints.tsv``), and ``make
slack-correlation`` compares 60 rows with sign-off's endpoint slacks: the
worst setup and hold of each mode and corner, the 24 chain-head rows that
sign-off times, and the worst flop D pin and SRAM input of every mode, corner
and check. It fails on a row more than 0.05 ns apart.

Results
-------

The r11 table, from ``make slack-correlation`` against the ``--only timing``
run (excerpt)::

   mode   corner check      flow  signoff     diff       sign-off's path
   func   slow   setup     1.191    1.191   -0.000       u_core.u_ram_code1.u_macro/A_DOUT[61] to u_core.u_ram_code1.dout[61]$_DFF_P_/D
   shift  fast   hold      0.084    0.084   -0.000       u_core.u_symbol_port.divider_clock$_DFF_PN0_/Q to u_core.u_symbol_port.divider_lead$_DFF_PN0_/SCD
   shift  fast   hold      0.367    0.367   -0.000       scan_in[2] to u_core.u_matched_filter.history_q[181]$_DFF_PN0_/SCD
   func   slow   setup  sram     2.249    2.251    0.001       u_core.u_integrator.bin_3[0]$_DFF_PN0_/Q to u_core.u_ram_integ0.u_macro/A_DIN[2]
   shift  slow   setup  data    18.326   18.379    0.053  acc  u_core.u_spi_slave.stage[0]$_DFFE_PN0P_/Q to u_core.u_spi_slave.spi_miso$_DFF_NN0_/D
   0 of 60 rows apart by more than 0.05 ns, and 1 more accepted apart

Fifty-nine rows agree within 0.002 ns. The one row apart is the setup into
the falling-edge flop ``spi_miso`` in shift at slow, launched by the rising
edge of ``clk`` and captured by its falling edge through the same clock
trunk. Both timers read the launch and capture clocks within 0.002 ns, but
the place-and-route tool's timer credits 0.098 ns of clock reconvergence
pessimism on that pair of edges and sign-off's 0.155 ns, so the flow reads the
path 0.053 ns pessimistic (0.020 ns at fast). This is a difference between the
timers, not of the parasitics, and no setting of the flow's timer changes it.
The row is listed in ``tests/correlation/accepted.tsv`` with a bound of
0.06 ns and its reason, and the table fails if it closes below 0.05 ns or
opens beyond its bound. It is a miss against the aim of every row within
0.05 ns.

.. list-table:: Layout, flow reports and sign-off timing
   :header-rows: 1

   * - figure
     - release 1.0
     - r11
   * - sign-off setup, worst (func slow)
     - +1.214 ns
     - +1.191 ns
   * - sign-off hold, worst (shift fast)
     - +0.040 ns
     - +0.084 ns
   * - chain-head hold, shift fast (sign-off)
     - +0.483 ns (with the 0.25 ns margin)
     - +0.367 ns
   * - cells added in the ECO
     - 48
     - 108
   * - hold cells
     - 907, 1.29% of the cell area
     - 1,158, 1.45%
   * - standard-cell area
     - 911,565 um2
     - 920,543 um2

Hold repair at the fast corner now sees 12% less wire capacitance than before,
so it adds more delay (251 more hold cells). On r11 the worst 200 setup
endpoints of ``func`` at slow lie within -0.0002 and +0.0018 ns of sign-off's.
Sign-off's timing checks (slack, electrical, constrained, clocks, sdc,
exceptions) all pass on r11.

Not run here: the full sign-off of r11, which the release run of 1.1 does.
