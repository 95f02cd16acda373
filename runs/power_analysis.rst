SRAM access power and static drop on the release 1.1 layout
============================================================

These runs use the release 1.1 layout, rebuilt from the sources of commit
a8e4d5b (release 1.1 with the locked limits) by ``make final gds THREADS=4`` in
the build folder ``build`` of branch ``power``. Sign-off ran on that build with
``--only power,ir`` into ``build/so_power``, and the flow's power report ran
with ``make power-report POWER_SIGNOFF=build/so_power/report.json``. Both read
the ``workload`` run of the bench on the routed netlist, 2,051.1 us or 236,301
cycles of ``clk``, at the typical corner.

================================  ==========  ======================
figure                            sign-off    flow (commit a8e4d5b)
================================  ==========  ======================
power at the workload             21.252 mW   16.673 mW
SRAM macros                       0.041 mW    0.041 mW
static drop on VDD                1.489 mV    3.260 mV
static drop on VSS                1.29 mV     not analysed
================================  ==========  ======================

The power goal of the locked limits (``power_mw`` at most 16.0) was not run,
since ``--only`` leaves the goals out. Both figures of sign-off lie above it.

SRAM access power
-----------------

Each SRAM's Liberty puts its access energy on the rising edge of A_CLK, in
groups conditioned on A_MEN, A_WEN and A_REN (A_BIST_CLK likewise on the BIST
port's enables). The timer weighs each group by the product of the pins'
duties, as if the enables were independent. The controls raise A_WEN or A_REN
only together with A_MEN, so the product counts too few accesses and charges
states that never occur (A_WEN without A_MEN costs 0.54 pJ on the 512x32
macro, and the timer gives it 1.5 of the 10.06 uW of each integration buffer).

The access counts come from the same workload run with
``tests/power/sram_access_counts.sv`` bound into every macro. It counts each
rising edge of A_CLK while A_BIST_EN is low, and of A_BIST_CLK while it is
high, by the state of that port's three enables. Edges with an unknown enable
are counted apart and not charged, and the derivation stops when they exceed a
thousandth of the edges. Each macro sees 236,317 edges, 32 of them before
reset. The run ends at 2,051,095.58 ns, which equals sign-off's
``workload_ns``.

The model's power of an instance is the sum over the states of the edge count
times the Liberty's energy for that state, divided by the run time, plus the
cell's leakage. The power missing from sign-off's figure is the model's power
less the instance's ``total_w`` in sign-off's ``power/instances.tsv``. The
``[power]`` table takes one ``macro_mw`` per macro cell, so each cell gets the
mean over its instances. The four integration buffers differ by 0.01 uW in the
timer's figure and not at all in their counts, the two code memories are
identical, and the pilot memory is a single instance.

============  ======  ======  =====  ====  =======  ========  ========  ==========
instance      macro   writes  reads  both  unknown  model uW  timer uW  missing uW
============  ======  ======  =====  ====  =======  ========  ========  ==========
u_ram_code0   512x64  8       118    0     32       4.67      0.48      4.19
u_ram_code1   512x64  8       118    0     32       4.67      0.48      4.19
u_ram_integ0  512x32  4,614   2,048  0     32       131.35    10.06     121.29
u_ram_integ1  512x32  4,614   2,048  0     32       131.35    10.06     121.29
u_ram_integ2  512x32  4,614   2,048  0     32       131.35    10.05     121.29
u_ram_integ3  512x32  4,614   2,048  0     32       131.35    10.06     121.29
u_ram_pilot   256x16  3       81     0     32       0.64      0.06      0.57
============  ======  ======  =====  ====  =======  ========  ========  ==========

No macro saw a BIST access, a write with a read, or an enable without A_MEN.
The energies per edge at the typical corner are those of the Liberty:

======  ==========  =========  =========  ============
macro   write (pJ)  read (pJ)  both (pJ)  leakage (nW)
======  ==========  =========  =========  ============
512x32  42.3165     36.0099    47.6101    198.0
512x64  80.0160     68.8967    91.4230    396.0
256x16  18.4562     14.1920    20.3138    49.5
======  ==========  =========  =========  ============

``make sram-energy POWER_SIGNOFF=build/so_power/report.json`` (commit
b5b9833) wrote these values to ``signoff/dmd_chip.toml``:

===============================  ==========
macro cell                       macro_mw
===============================  ==========
RM_IHPSG13_1P_512x32_c2_bm_bist  0.121291
RM_IHPSG13_1P_512x64_c2_bm_bist  0.004189
RM_IHPSG13_1P_256x16_c2_bm_bist  0.000572
===============================  ==========

Sign-off's power check, run again with them (``--only power --out
build/so_power_sram``), gives release 1.1's workload power with the
correction, the like-for-like baseline of release 1.2:

::

   PASS  power        5 of 5 items passed, 236 s
   figures: power_mw=21.746

The macro group rises from 0.041 to 0.535 mW, and every other group is
unchanged. Sign-off adds ``macro_mw`` to its figures only, and
``power/instances.tsv`` keeps the timer's own figure of each instance, so the
check reads a corrected run the same way as an uncorrected one.

``make sram-energy-check`` derives the values again and fails when a
configured one differs from its derived value by more than 5%. It passed on
both sign-off runs above. The release runs it after ``make signoff`` on the
new layout, where the routed netlist (and so the access counts) and the
timer's figures may change. ``make sram-energy-fault`` must see it fail twice:

::

   high: sram energy: RM_IHPSG13_1P_512x32_c2_bm_bist: configured 0.130994 mW differs from the derived 0.121291 mW by more than 5%
   no_pilot: sram energy: no counts for u_core.u_ram_pilot.u_macro

The corrected instance figure is the model's access energy and leakage alone,
because the whole timer figure is subtracted. The other pins' energies
(address, data, mask and enables, weighed by the A_MEN duty) are in the timer's
figure and so drop out. By the timer's rule and the flow's pin duties, the A_CLK
groups give 5.2 of the 9.8 uW of internal power of each integration buffer, so
about 4.6 uW per buffer, 0.02 mW over the chip, is left out.

Static drop on VDD
------------------

The flow's analysis (``make power-grid``, ``scripts/power_grid.tcl``) read
3.260 mV where sign-off read 1.489 mV. Feed points, source shapes, current map
and resistances were compared in turn on the same build.

Both feed VDD at its six pin shapes of 70 by 70 um on TopMetal2 over the bond
pads. Sign-off makes the shapes the net's pins, and the flow gave their centres
and widths as a source file. Feeding the flow's analysis at the pins instead
moved its figure by less than 0.01 mV.

The current maps agree cell by cell. The flow's instance powers equal
sign-off's on the clock buffers at the hot spots (45.5 uW at
``clkbuf_leaf_11_clock_tap_core`` in both). Sign-off leaves the pads out
(17.41 mW on VDD), while the flow put the pads' 3.85 mW on VDD as well. That
power is mostly the output drivers' on IOVDD, so the flow now leaves it out
too. This moved the drop by 0.01 mV, because the pads sit beside the feeds.

The resistances were the cause. Sign-off sets every layer to the technology
LEF's value. The flow's analysis took the routed database's, and the database
keeps the routing layers' resistances from the wire estimates of the layout
flow (``set_layer_rc`` of the platform), converted to a sheet resistance at
the layer's minimum width:

==========  ========================  ===================
layer       technology LEF, sign-off  database (ohm/sq)
            (ohm/sq or ohm per cut)
==========  ========================  ===================
Metal1      0.135                     1.367
Metal2      0.103                     0.507
Metal3      0.103                     0.309
Metal4      0.103                     0.126
Metal5      0.103                     0.137
TopMetal1   0.021                     0.021
TopMetal2   0.0145                    0.0145
Via1-Via4   20                        20
TopVia1     4.0                       4.0
TopVia2     2.2                       2.2
==========  ========================  ===================

Metal1, which carries every cell's current to the first via, was ten times too
resistive. The analysis now puts the LEF's values back and reports which layers
it changed. It also runs once more at sign-off's own instance powers, from the
sign-off folder of ``POWER_SIGNOFF``, so that both figures stand at the same
power. Its lines from ``make power-grid POWER_SIGNOFF=build/so_power/report.json``
at commit 0040f9d:

::

   kit resistances in place of the database's: Metal1 1.367 to 0.135 ohm/sq, Metal2 0.507 to 0.103 ohm/sq, Metal3 0.3087 to 0.103 ohm/sq, Metal4 0.1263 to 0.103 ohm/sq, Metal5 0.1368 to 0.103 ohm/sq
   unscaled  12.80 mW, worst drop 1.370 mV (0.114%) at clkbuf_leaf_11_clock_tap_core (1153.7, 770.6) um, SRAM pins down to 0.943 mV at u_core.u_ram_integ1.u_macro
   SRAMs at 10 times their power, 0.371 mW more
   sram_x10  13.20 mW, worst drop 1.400 mV (0.117%) at clkbuf_leaf_11_clock_tap_core (1153.7, 770.6) um, SRAM pins down to 0.973 mV at u_core.u_ram_integ1.u_macro
   sign-off's power on 147311 instances
   signoff   17.40 mW, worst drop 1.820 mV (0.152%) at clkbuf_leaf_11_clock_tap_core (1153.7, 770.6) um, SRAM pins down to 1.283 mV at u_core.u_ram_integ1.u_macro
   sign-off  17.41 mW without the pads, worst drop 1.489 mV

The steps between were measured in a diagnostic session of the same grid
analysis on ``build/pnr/final.odb`` (not committed):

=============================================  ========  ==========  ===========
analysis                                       VDD (mW)  worst (mV)  to sign-off
=============================================  ========  ==========  ===========
flow before (commit a8e4d5b)                   16.67     3.260      
LEF resistances                                16.67     1.38       
LEF resistances, pins as sources               16.67     1.38       
flow after, pads left out (commit 0040f9d)     12.80     1.370      
flow before, at sign-off's instance powers     17.40     3.95        +165%
flow after, at sign-off's instance powers      17.40     1.820       +22%
sign-off                                       17.41     1.489      
=============================================  ========  ==========  ===========

At its own power the flow now reads 8% below sign-off, but its registers carry
4.6 mW less power than sign-off's (the record Power of the release 1.0 layout
at the workload and in tracking, section Totals). At the same power it reads 22% above sign-off, outside the 10% aimed
at.

The remaining difference lies in the two tools' models of the Metal1 rails.
OpenROAD's grid analysis, given the DEF with the same LEFs, resistances and
instance powers, returns sign-off's 1.489 mV, and the place-and-route tool's
returns 1.820 mV. Written out as SPICE networks, the two differ in how a
cell's supply pin joins the rail. OpenROAD ties each pin to every rail node
under its shape at 1 mOhm (59,300 of 135,800 pins reach 2 to 68 nodes), which
shorts the followpins wherever cells abut. The place-and-route tool attaches
91% of the pins at one node, the rest at two, and keeps the rail at 0.307 ohm
per um. Along the worst row the flow's drop rises smoothly from 1.604 mV at
x = 1131 um to 1.816 mV at the leaf buffer 23 um further on, where sign-off's
steps from 1.440 to 1.461 mV. With Metal1
set to 0.05 ohm/sq, the flow's analysis reads 1.54 mV at sign-off's power,
within 4% of sign-off. The flow keeps the kit's resistance, since the rail under
abutting cells is real metal, and its figure is the more pessimistic one.

What was not checked
--------------------

VSS was not analysed by the flow. Sign-off reads 1.29 mV there. The flow
analysed VDD at its own power and at sign-off's. The corrected SRAM power has
not been put into either static-drop analysis, and the SRAM case at ten times
the timer's power stands in for it (the model's power is 13 times the timer's
on the integration buffers). The routed database still holds the estimates'
resistances, which any other analysis that reads them from it will see. The
SPICE comparison and the Metal1 sensitivity come from the diagnostic session
alone.
