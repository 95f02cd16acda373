Power of the release 1.0 layout at the workload and in tracking
===============================================================

The power report (``make power-report BUILD=build/base``, scripts of commit
9d65e91) was run on the release 1.0 layout of the base build
(``build/base/pnr/final.odb``, the flow's extracted SPEF with the port nets at
their pin loads). It uses sign-off's power corner, which is the typical one
(1.2 V, 25 C, the kit's Liberty), the ``func`` constraints and OpenROAD's
``report_power`` in the place-and-route tool. The activity comes from the
simulator: the bench's ``workload`` run on the routed netlist, as sign-off runs
it, written as SAIF and put net by net on every pin. It covers the whole run,
2,051.1 us or 236,301 cycles of ``clk``, and leaves 49 of 183,565 pins without
an activity of their own. The net activities equal those that sign-off put on
the pins: ``clk`` toggles 2.304e8 times a second in both, and the pins of the
flop compared below agree but for RESET_B (1,463 against 2,438 toggles a
second). The target took about 4 minutes on 4 threads, 2 of them in the two
simulations.

Totals
------

The flow reads 16.341 mW at the workload against sign-off's 20.813 mW. The
whole gap lies in the registers:

=============  ======  ========  ==========  ==============
group          flow    sign-off  difference  flow, tracking
=============  ======  ========  ==========  ==============
sequential     5.899   10.466    -4.567      5.659
combinational  0.713   0.711     0.003       0.551
clock          5.837   5.744     0.092       5.766
macro          0.041   0.041     0.000       0.002
pad            3.851   3.851     0.001       3.615
total          16.341  20.813    -4.472      15.592
=============  ======  ========  ==========  ==============

Pad, combinational and SRAM power agree within a few microwatts, and the clock
network within 2%. The 7,337 scan flops (``sg13g2_sdfrbpq_1``) give 5.899 mW in
the flow and 10.466 mW in sign-off's ``power/instances.tsv``, with the same pin
activities. The report's session, run once by hand in OpenROAD on the DEF
(OpenROAD cannot read the flow's database), gave 21.0 mW with 10.4 mW in the
registers, so the two power engines read the flops' Liberty differently. On one
flop, ``u_core.u_adc_capture.cap_i[0]``, the flow gives 1.060 uW of internal
power and OpenROAD 1.560 uW (sign-off 1.5595 uW), and with every pin but the
clock held still 0.628 uW against 0.944 uW. The cell's Liberty lists each of
these arcs twice: the Q arc from CLK has groups for ``SCE`` and ``!SCE``, which
cover every state, and a third group without a condition that holds the same
table. The CLK and D pins likewise have conditional groups beside an
unconditional one. The flow's figure fits a reading in which the unconditional
group covers only the states that no condition names, and sign-off's fits one
that adds it to the conditional groups. The Liberty does not say which is
meant, so the register power lies between the two figures. The remaining 0.2 mW
between the OpenROAD session and sign-off (clock 5.98 against 5.74 mW) was not
traced. Sign-off extracts its own parasitics, which may account for it.

Every table below is the flow's reading.

By unit
-------

Cells that the RTL names (the registers, the clock gates and the kept wrapper
cells) belong to the unit in their name. A cell that synthesis or the flow made
(adders, logic, repair and hold buffers) is given the unit of the cells that
its output drives. The nearest named or already placed loads decide, by count,
ties going to the first unit by name. A cell whose loads give no unit takes
that of its drivers in the same way. The logic in front of an SRAM belongs to
its wrapper (``u_ram_integ0`` and the others), and the macros have a row of
their own. Of the 51,252 connected instances, 85 have no unit by either rule
(the 80 bond pads and 5 antenna diodes, 0.000 mW). Cells whose loads lay in
several units, where the count decided, draw 7 uW. The clock tree row holds
every cell of the clock network, found from each register and SRAM clock pin
back to its pad or generating register through buffers, inverters, multiplexers
and the clock gates' CLK pins. Its 5.837 mW equal the timer's own clock group.

The tracking window is the same ``workload`` run, simulated again with the
activity written from 1 us after ``lock`` rose (1,588.73 us) to the end of the
run, 462.4 us or about 53,300 cycles. The target reads the rise from the whole
run's SAIF and then checks that ``lock`` and ``u_lock_control.state`` hold
TRACK through the whole window.

==================  =====  =========  ========  =========  =======  ========  =====  ========  =====
unit                cells  registers  internal  switching  leakage  workload  %      tracking  %
==================  =====  =========  ========  =========  =======  ========  =====  ========  =====
u_doppler_combiner  4329   488        1.212     0.131      0.001    1.343     8.2    1.079     6.9
u_integrator        1349   320        0.699     0.023      0.000    0.722     4.4    0.682     4.4
u_lock_control      3909   487        0.648     0.001      0.001    0.650     4.0    0.654     4.2
u_matched_filter    9805   2458       0.401     0.032      0.003    0.436     2.7    0.274     1.8
u_sample_fifo       1131   391        0.310     0.073      0.000    0.383     2.3    0.395     2.5
u_complex_mixer     1564   98         0.215     0.145      0.000    0.360     2.2    0.390     2.5
u_peak_search       1508   269        0.299     0.004      0.000    0.303     1.9    0.295     1.9
u_costas_loop       10665  569        0.252     0.003      0.002    0.257     1.6    0.258     1.7
u_code_nco          613    66         0.186     0.028      0.000    0.215     1.3    0.219     1.4
u_ram_code0         515    64         0.161     0.000      0.000    0.161     1.0    0.161     1.0
u_ram_code1         391    64         0.160     0.000      0.000    0.160     1.0    0.160     1.0
u_correlators       1494   359        0.122     0.035      0.000    0.157     1.0    0.177     1.1
u_spi_slave         447    133        0.135     0.002      0.000    0.137     0.8    0.123     0.8
u_code_generator    1902   284        0.117     0.013      0.000    0.131     0.8    0.137     0.9
u_code_loop         4113   318        0.124     0.001      0.001    0.127     0.8    0.128     0.8
u_register_file     2244   474        0.106     0.001      0.001    0.107     0.7    0.107     0.7
u_code_memory       269    106        0.104     0.000      0.000    0.104     0.6    0.104     0.7
u_carrier_nco       629    48         0.065     0.033      0.000    0.097     0.6    0.110     0.7
u_decimator         378    67         0.065     0.027      0.000    0.092     0.6    0.096     0.6
u_ram_integ0        243    32         0.081     0.004      0.000    0.085     0.5    0.079     0.5
u_ram_integ1        191    32         0.080     0.000      0.000    0.081     0.5    0.079     0.5
u_ram_integ3        185    32         0.080     0.001      0.000    0.081     0.5    0.079     0.5
u_ram_integ2        161    32         0.079     0.000      0.000    0.080     0.5    0.079     0.5
u_memory_bist       540    32         0.079     0.000      0.000    0.079     0.5    0.079     0.5
u_symbol_port       107    24         0.065     0.010      0.000    0.075     0.5    0.075     0.5
u_adc_capture       133    21         0.053     0.009      0.000    0.062     0.4    0.065     0.4
u_clock_reset       158    20         0.046     0.000      0.000    0.046     0.3    0.046     0.3
u_pilot_memory      78     33         0.042     0.000      0.000    0.042     0.3    0.042     0.3
u_ram_pilot         154    16         0.040     0.000      0.000    0.040     0.2    0.040     0.3
SRAM macros         7      0          0.039     0.000      0.002    0.041     0.3    0.002     0.0
pads                80     0          0.471     3.380      0.000    3.851     23.6   3.615     23.2
clock tree          1875   0          2.709     3.126      0.002    5.837     35.7   5.766     37.0
top-level glue      85     0          0.000     0.000      0.000    0.000     0.0    0.000     0.0
total               51252  7337       9.246     7.082      0.014    16.341    100.0  15.593    100.0
==================  =====  =========  ========  =========  =======  ========  =====  ========  =====

Clock network
-------------

The clock network is every clock cell (5.837 mW, with the switching power of
the nets it drives) and the internal power of the registers' clock pins. The
latter is the registers' internal power with all their other pins held at their
duty and no toggle (5.245 mW of the 5.899 mW of the registers). By unit, a
clock cell belongs to a unit when every register and SRAM clock pin below it
lies in that unit, and to the shared trunk otherwise. A register's clock pin
belongs to its own unit.

==================  =========  ===========  ==========  ========  =====  ========
unit                registers  clock cells  clock pins  workload  %      tracking
==================  =========  ===========  ==========  ========  =====  ========
shared trunk        0          2.820        0.000       2.820     25.5   2.820
u_doppler_combiner  488        0.635        1.079       1.714     15.5   1.710
u_lock_control      487        0.308        0.646       0.954     8.6    0.958
u_integrator        320        0.249        0.662       0.911     8.2    0.907
u_matched_filter    2458       0.192        0.324       0.516     4.7    0.388
u_peak_search       269        0.201        0.293       0.495     4.5    0.495
u_costas_loop       569        0.159        0.249       0.408     3.7    0.413
u_sample_fifo       391        0.131        0.152       0.283     2.6    0.283
u_ram_code0         64         0.092        0.160       0.251     2.3    0.251
u_spi_slave         133        0.103        0.131       0.234     2.1    0.213
u_ram_code1         64         0.069        0.160       0.229     2.1    0.229
u_code_nco          66         0.037        0.164       0.200     1.8    0.201
u_register_file     474        0.085        0.104       0.189     1.7    0.188
u_code_generator    284        0.079        0.106       0.185     1.7    0.194
u_code_loop         318        0.054        0.121       0.176     1.6    0.178
u_complex_mixer     98         0.096        0.067       0.163     1.5    0.163
u_correlators       359        0.081        0.075       0.156     1.4    0.174
u_symbol_port       24         0.076        0.059       0.135     1.2    0.136
u_ram_integ3        32         0.051        0.079       0.130     1.2    0.130
u_code_memory       106        0.025        0.104       0.129     1.2    0.129
u_ram_integ2        32         0.034        0.079       0.113     1.0    0.113
u_ram_integ0        32         0.033        0.079       0.112     1.0    0.112
u_ram_integ1        32         0.029        0.079       0.107     1.0    0.107
u_memory_bist       32         0.025        0.078       0.103     0.9    0.103
u_carrier_nco       48         0.048        0.030       0.078     0.7    0.079
u_ram_pilot         16         0.034        0.040       0.074     0.7    0.074
u_decimator         67         0.047        0.025       0.073     0.7    0.073
u_clock_reset       20         0.009        0.046       0.055     0.5    0.055
u_pilot_memory      33         0.007        0.042       0.049     0.4    0.049
u_adc_capture       21         0.026        0.013       0.039     0.4    0.039
total               7337       5.837        5.245       11.082    100.0  10.962
==================  =========  ===========  ==========  ========  =====  ========

By gate, a register hangs under the nearest clock gate on its way back to the
pad, and a clock cell under the gate above it. The gate's own row holds the
gate cell, the buffers below it and the clock pins of its registers. Cells
above the gates that feed gated registers form the trunk, and those that feed
only ungated registers form the ungated row, with the clock pins of those 2,132
registers. The ungated registers take 9.44 of the 11.08 mW. The Doppler
combiner and the integrator keep most of their registers on ungated clocks, and
the lock control about half, so the clock network costs the same in tracking as
at the workload. The matched filter's shift gate, whose 1,528 registers run
only while the search runs, is the gate that saves most.

=========================================  =========  =======  =====  =====  ==========  ========  ========
gate                                       registers  buffers  gate   below  clock pins  workload  tracking
=========================================  =========  =======  =====  =====  ==========  ========  ========
ungated                                    2132       686      0.000  4.449  4.992       9.441     9.425
trunk                                      0          38       0.000  0.846  0.000       0.846     0.846
u_complex_mixer.u_multiply_gate            72         14       0.005  0.065  0.045       0.115     0.115
u_matched_filter.u_shift_gate              1528       263      0.002  0.055  0.042       0.099     0.006
u_correlators.u_sum_gate                   152        27       0.003  0.047  0.037       0.088     0.106
u_carrier_nco.u_gate                       48         10       0.005  0.043  0.030       0.078     0.079
u_decimator.u_output_gate                  42         10       0.003  0.030  0.013       0.047     0.047
u_complex_mixer.u_sum_gate                 23         5        0.005  0.021  0.014       0.041     0.041
u_code_generator.u_select_gate             39         13       0.003  0.028  0.010       0.040     0.047
u_matched_filter.u_tree_gate               336        76       0.002  0.013  0.008       0.023     0.002
u_costas_loop.u_pipe_gate                  472        93       0.002  0.012  0.009       0.023     0.027
u_correlators.u_sample_gate                17         5        0.004  0.013  0.005       0.022     0.022
u_decimator.u_first_gate                   23         5        0.003  0.010  0.007       0.021     0.021
u_matched_filter.u_sum_gate                197        48       0.002  0.009  0.005       0.015     0.002
u_code_loop.u_pipe_gate                    271        46       0.002  0.006  0.005       0.013     0.015
u_code_generator.u_output_gate             16         3        0.003  0.004  0.004       0.012     0.014
u_register_file.u_config_gate              188        33       0.002  0.009  0.000       0.011     0.011
u_register_file.g_buffer[3].u_buffer_gate  16         5        0.002  0.009  0.000       0.011     0.011
u_lock_control.u_window_gate               32         8        0.002  0.006  0.001       0.009     0.010
u_code_generator.u_current_gate            64         14       0.002  0.005  0.000       0.007     0.007
u_peak_search.u_result_gate                150        26       0.002  0.005  0.000       0.007     0.007
u_doppler_combiner.u_tag_gate              53         15       0.002  0.003  0.001       0.006     0.002
u_integrator.u_tag_gate                    52         13       0.002  0.002  0.001       0.005     0.002
u_sample_fifo.g_slot[8].u_gate             20         8        0.001  0.004  0.001       0.005     0.005
u_sample_fifo.g_slot[12].u_gate            20         7        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[0].u_gate             20         7        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[9].u_gate             20         7        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[10].u_gate            20         7        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[15].u_gate            20         7        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[1].u_gate             20         7        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[13].u_gate            20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[11].u_gate            20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[7].u_gate             20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[6].u_gate             20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[4].u_gate             20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[5].u_gate             20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[14].u_gate            20         6        0.001  0.002  0.001       0.004     0.004
u_sample_fifo.g_slot[3].u_gate             20         6        0.001  0.002  0.001       0.003     0.003
u_sample_fifo.g_slot[2].u_gate             20         5        0.001  0.001  0.001       0.003     0.003
u_correlators.u_dump_gate                  177        29       0.002  0.000  0.000       0.002     0.002
u_code_generator.u_next_gate               64         13       0.002  0.000  0.000       0.002     0.002
u_code_generator.u_previous_gate           64         13       0.002  0.000  0.000       0.002     0.002
u_lock_control.u_scale_gate                88         15       0.002  0.000  0.000       0.002     0.002
u_register_file.u_pending_gate             16         3        0.002  0.000  0.000       0.002     0.002
u_register_file.g_pair[2].u_latch_gate     16         4        0.002  0.000  0.000       0.002     0.002
u_matched_filter.u_active_gate             96         32       0.002  0.000  0.000       0.002     0.002
u_matched_filter.g_word[2].u_word_gate     64         25       0.002  0.000  0.000       0.002     0.002
u_matched_filter.g_word[0].u_word_gate     64         27       0.002  0.000  0.000       0.002     0.002
u_code_memory.u_write_gate                 64         14       0.002  0.000  0.000       0.002     0.002
u_matched_filter.g_word[3].u_word_gate     32         6        0.002  0.000  0.000       0.002     0.002
u_matched_filter.g_word[1].u_word_gate     32         6        0.002  0.000  0.000       0.002     0.002
u_register_file.u_peak_gate                84         17       0.002  0.000  0.000       0.002     0.002
u_lock_control.u_result_gate               105        19       0.002  0.000  0.000       0.002     0.002
u_register_file.g_pair[1].u_latch_gate     16         6        0.002  0.000  0.000       0.002     0.002
u_register_file.g_pair[0].u_latch_gate     16         6        0.002  0.000  0.000       0.002     0.002
u_register_file.g_pair[4].u_latch_gate     16         5        0.002  0.000  0.000       0.002     0.002
u_register_file.g_pair[3].u_latch_gate     16         4        0.002  0.000  0.000       0.002     0.002
u_register_file.g_buffer[0].u_buffer_gate  16         3        0.002  0.000  0.000       0.002     0.002
u_register_file.g_buffer[2].u_buffer_gate  16         4        0.002  0.000  0.000       0.002     0.002
u_register_file.g_buffer[1].u_buffer_gate  16         3        0.002  0.000  0.000       0.002     0.002
u_pilot_memory.u_write_gate                16         3        0.002  0.000  0.000       0.002     0.002
=========================================  =========  =======  =====  =====  ==========  ========  ========

SRAMs
-----

Each macro's Liberty puts almost all of its access energy on the rising edge of
A_CLK, in eight groups conditioned on A_MEN, A_WEN and A_REN. The address,
data, mask and enable pins carry small energies of their own, in groups for
A_MEN high and low (A_DIN and A_BM 0.11 pJ per rising edge while A_MEN is high
on the 512x32 macro, A_MEN 0.087 pJ), and the BIST pins the same for
A_BIST_MEN. A_DOUT, A_DLY, A_BIST_EN and A_BIST_CLK carry none. At the typical
corner:

============  ===========  ==========  ============  ==============  ===========
macro         write (pJ)   read (pJ)   both (pJ)     A_MEN low (pJ)  leakage (nW)
============  ===========  ==========  ============  ==============  ===========
512x32        42.32        36.01       47.61         0.32 to 1.22    198.0
512x64        80.02        68.90       91.42         0.35 to 2.13    396.0
256x16        18.46        14.19       20.31         0.30 to 0.73    49.5
============  ===========  ==========  ============  ==============  ===========

The timer weighs each condition by the product of the pins' duties, as if
A_MEN, A_WEN and A_REN were independent. The memories' controls raise A_WEN or
A_REN only together with A_MEN, and the integrator never both, so the share of
write cycles is the duty of A_WEN and not its product with the duty of A_MEN.
The integration buffers are enabled 2.8% of the workload run, for 1.95% writes
and 0.87% reads, so the product counts about 35 times too few accesses. The
SRAM table gives the timer's figure and the Liberty's energy at the access rate
(plus leakage) for each macro:

============  ======  ======  ======  ======  =====  ==========  =====  ==============  ===================
instance      macro   A_MEN   A_WEN   A_REN   timer  per access  ratio  tracking timer  tracking per access
============  ======  ======  ======  ======  =====  ==========  =====  ==============  ===================
u_ram_code0   512x64  0.0005  0.0000  0.0005  0.5    4.7         9.7    0.4             4.3
u_ram_code1   512x64  0.0005  0.0000  0.0005  0.5    4.7         9.7    0.4             4.3
u_ram_integ0  512x32  0.0282  0.0195  0.0087  10.1   131.4       13.1   0.2             0.2
u_ram_integ1  512x32  0.0282  0.0195  0.0087  10.1   131.4       13.1   0.2             0.2
u_ram_integ2  512x32  0.0282  0.0195  0.0087  10.1   131.4       13.1   0.2             0.2
u_ram_integ3  512x32  0.0282  0.0195  0.0087  10.1   131.4       13.1   0.2             0.2
u_ram_pilot   256x16  0.0004  0.0000  0.0003  0.1    0.6         9.8    0.1             0.5
============  ======  ======  ======  ======  =====  ==========  =====  ==============  ===================

The timer's 10.1 uW for each integration buffer is thus 13 times below its
models' own 131.4 uW averaged over the workload. The search itself, 18,456
cycles, carries about one write and 0.45 reads a cycle over the four buffers,
about 6.7 mW for the four while it runs. In tracking the buffers are idle and
draw their leakage alone.

Static drop with the SRAMs at ten times their power
----------------------------------------------------

``make power-grid`` feeds VDD at its six pin shapes on the bond pads, as
sign-off does, runs ``analyze_power_grid`` at the workload, and runs it again
with every SRAM set to ten times its power (``set_pdnsim_inst_power``), which
is close to the models' own average at this workload. That adds 0.371 mW:

::

   unscaled  worst drop 2.910 mV (0.242%) at clkbuf_leaf_1_clock_tap_core (1399.0, 1375.4) um, SRAM pins down to 0.799 mV at u_core.u_ram_integ1.u_macro
   SRAMs at 10 times their power, 0.371 mW more
   sram_x10  worst drop 2.920 mV (0.243%) at clkbuf_leaf_1_clock_tap_core (1399.0, 1375.4) um, SRAM pins down to 0.823 mV at u_core.u_ram_integ1.u_macro

=============  ==================  =====================  ==================
SRAM power     worst drop on VDD   where                  worst at SRAM pins
=============  ==================  =====================  ==================
as modelled    2.910 mV (0.242%)   a clock leaf buffer,   0.799 mV
                                   (1399.0, 1375.4) um
ten times      2.920 mV (0.243%)   the same pin           0.823 mV
=============  ==================  =====================  ==================

The worst drop sits near the die's centre, and ten times the SRAMs' power moves
it by 0.01 mV and the drop at their own pins by 0.024 mV. Sign-off's own
analysis gives 1.41 mV on VDD at its 20.8 mW. The flow reads twice that at less
power, and the cause (resistances or the grid's model) was not traced.

Faults and what was not checked
-------------------------------

``make power-report-fault`` cuts the workload's instance report in half, which
stops the table (``instances.rpt lacks 73493 of 147451 instances``), and takes
the whole workload run as a tracking window, which the window check refuses
(``lock high for 463363000 of 2051095580 ps``, the state leaving TRACK).

The activity has no glitches, as in sign-off, since the simulation runs without
cell delays. The timer reads the pins in a Liberty condition as independent,
which understates the SRAMs as above and may move other cells with conditional
groups. The register figures depend on the reading of the flops' Liberty, which
this record could not settle. The release 1.1 layout has not been run yet.

Release 1.1 layout
------------------

The same target on the build of the release 1.1 run (``make power-report``
in a clean clone of commit d42df0d, after its ``make signoff``) reads the
typical corner's SPEF, which is the extraction of the release flow (OpenROAD's,
as sign-off's) at nominal capacitance:

=============  ======  ========  ==========  ==============
group          flow    sign-off  difference  flow, tracking
=============  ======  ========  ==========  ==============
sequential     5.899   10.470    -4.571      5.664
combinational  0.717   0.723     -0.006      0.553
clock          6.169   6.172     -0.002      6.100
macro          0.041   0.041     0.000       0.002
pad            3.846   3.846     0.000       3.613
total          16.673  21.252    -4.579      15.931
=============  ======  ========  ==========  ==============

The flow's clock group now equals sign-off's within 2 uW (0.092 mW apart on
the release 1.0 layout, when the flow read its own extraction), and the gap
stays in the registers' internal power, as above. The clock network, clock
cells and registers' clock pins together, takes 11.420 mW at the workload and
11.302 mW in tracking (11.08 mW on the 1.0 layout). The static drop on VDD
reads 3.260 mV (0.272%) at ``clkbuf_leaf_11_clock_tap_core`` and 3.300 mV with
every SRAM at ten times its power, which adds 0.371 mW; the worst SRAM supply
pin moves from 1.115 to 1.149 mV. The breakdown tables of the sections above
describe the release 1.0 layout; those of 1.1 are in ``build/power`` of that
run.
