Integration notes
=================

``dmd_chip`` is a complete flat chip: the pad ring, the core and the seven
SRAMs in one layout, with seal ring and fill in its GDS. Chip integration
takes it as one block into the 80-lead QFN of the previous part, whose pinout
is unchanged.

Hand-off views
--------------

``make views`` writes the views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - from
   * - layout
     - ``dmd_chip.gds``
     - the routed DEF streamed with the kit's cells, pads and SRAMs, seal
       ring and fill added in the top cell
   * - abstract
     - ``dmd_chip.lef``
     - the routed database, with the obstructions cut back around the pins
   * - timing
     - ``dmd_chip_MODE_CORNER.lib`` for the modes ``func``, ``shift`` and
       ``bist`` at ``slow``, ``typ`` and ``fast``
     - one mode and corner per session, from the mode's constraints without
       the board driver
   * - netlist
     - ``dmd_chip.v``
     - the routed database, with scan stitched, without bond pads, corner
       cells and fillers
   * - parasitics
     - ``dmd_chip_slow.spef``, ``dmd_chip_fast.spef``
     - extraction of every net of the routed design, port nets included
   * - constraints
     - ``dmd_chip_func.sdc``, ``dmd_chip_shift.sdc``, ``dmd_chip_bist.sdc``
     - ``constraints/``, written for the routed design with propagated clocks

Each pin of the abstract is a bond pad. The abstract writer covers the pads
with obstructions on every layer, so each signal pin is given its pad's metal
from Metal5 up to TopMetal2, and the obstructions of the pin's layers are cut
back from every pin by the layer's minimum spacing. The supply pins lie on
TopMetal2. The seal ring is in the GDS only, so the abstract leaves the 70 um
margin between the pads and the die edge open, although no wire may cross it.

Each Liberty view models one mode at one corner, so the board can be timed in
``func`` and the tester's programs in ``shift`` and ``bist``. The symbol
outputs are modelled as arcs from ``clk``, and ``sym_clk`` as an output with
its own arc from ``clk``. They are timed as in the constraints (section Symbol
port of the interface specification): the generated clock ``sym_clk`` is
defined on the ``sym_clk`` pin, divided by 4 from ``clk``, and the output
delays of ``sym_data`` and ``sym_valid`` refer to it with a multicycle of 3
from ``clk``. A model cannot give the credit for the clock tree that launch
and capture share, so on these outputs it reads up to 0.195 ns (slow),
0.125 ns (typ) and 0.084 ns (fast) less slack than the flat timing. Bounds that the
constraints set with ``set_max_delay -ignore_clock_latency`` (``rst_n``,
``spi_cs_n``, and ``scan_in`` in ``func`` and ``bist``) cannot be held in
Liberty. Their arcs are setup checks against the clocks, and the integrator
must keep the bounds from the SDC views. In ``func`` and ``bist`` the models
also keep hold checks on ``scan_in`` that the constraints declare false.

The SPEF files contain every net. The extraction keeps the bond pads, which
the netlist leaves out, so each bond pad becomes an internal node of its port
net and its capacitance stays on that net. The slow and fast files come from
the one set of extraction rules that the kit gives, and the typical corner is
timed on the slow file.

The extraction counts the metal of each pad's pin and of its bond pad as
wire: 1.62 pF on every port net, on top of the pad pin's own capacitance,
which the pad's Liberty view already carries (about 0.22 pF). The flow and
the sign-off command therefore time the chip with the 56 port nets at their
pin loads, and so do the Liberty views, their check and the port timing
report. An integrator who times ``dmd_chip.v`` with these SPEF files as they
stand reads the port nets as extracted, and with them less slack at the
ports: ``scan_in[0]`` in ``func`` misses its 8.68 ns bound by 0.356 ns at
the slow corner (the constraints check below), where the chip's own timing
gives +2.715 ns. Leave out the port nets' ``*D_NET`` sections for timing that
agrees with the sign-off.

The views are read back by these checks, each of which fails on a faulty copy
of its view in ``make views-faults``:

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - abstract
     - Read alone into an empty database, its size must equal the die and its
       pins the ports of the netlist. Every pin must have a shape that no
       obstruction of its layer comes within the spacing of and that no
       obstruction of a higher layer covers, over a square of the widest
       wire on the way down.
   * - timing
     - Each model, in a wrapper with the mode's constraints, must give every
       port's worst setup and hold slack within 0.02 ns of the flat timing of
       the netlist and SPEF under the same constraints, with the port nets at
       their pin loads (as the flow and sign-off time them) and the shared
       clock credit left out of both. A port that has a path in the flat
       timing must have one in the model. The arcs must be the same at every
       corner of a mode, and the fastest clock-to-output of a mode must fall
       from slow to typ to fast.
   * - parasitics
     - The file must load on the netlist without a message and leave no
       driver without parasitics, wholly or in part.
   * - constraints
     - Each view must time the netlist exactly as its source in
       ``constraints/`` does, and every output must have a setup check,
       except ``sym_clk`` in ``func`` and ``bist``, which is the source pin of
       the generated clock.

The figures of these checks for the release layout (``make views`` after the
release run, a clean checkout of commit 07f5e5c) are:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - 60 of 60 pins open from the top (56 signal, 4 supply); with the
       obstructions that the abstract writer gives, none
   * - timing, every mode and corner
     - 84 port paths compared in ``func`` and ``bist``, 102 in ``shift``,
       largest difference 0.0057 ns (``bist_done`` at slow)
   * - parasitics
     - 51,442 nets, no driver without parasitics at slow and fast
   * - constraints
     - no output without a check; on the SPEF as it stands (port nets as
       extracted) worst setup slack -0.356 ns in ``func`` and ``bist`` at
       slow (``scan_in[0]``), +0.510 ns in ``shift``; hold +0.291 ns or more

Each check fails on its faulty copy in ``make views-faults`` (covered pins,
a removed pin, a fast view made from the slow one, a view of another mode,
a renamed net, a dropped port net, a dropped clock uncertainty and an
unconstrained status output), as seen in the same run.

The check of unconstrained endpoints covers outputs only. Register endpoints
inside the chip are not checked by it.

The figures that rest on the kit's SRAM models are estimates: their Liberty
views are the kit's, and the SRAM layout is a black box in DRC and LVS.

Die and pad ring
----------------

The die is 2400 x 2400 um (5.76 mm2). The core runs from (361.44, 359.10) um
to (2038.56, 2037.42) um, 1677.12 x 1678.32 um. Each side carries 20 I/O cells
(80 um wide, 180 um deep) on an 88 um pitch between 180 um corner cells
(``sg13g2_Corner``), with I/O fillers between them. A 70 x 70 um bond pad
(``bondpad_70x70``) is placed outside each I/O cell, and the 70 um between the
bond pads and the die edge hold the seal ring. Every bond pad centre is 105 um
from its die edge. Along the side the centre of slot s (0 to 19, counted from
the corner where the side starts in package order) is 364 + 88 s um from that
corner, which gives the following centres. All 80 agree with the routed DEF of
the release run.

.. list-table::
   :header-rows: 1

   * - side
     - leads
     - bond pad centre of slot s, um
   * - west, south to north
     - 1 to 20
     - (105, 364 + 88 s)
   * - north, west to east
     - 21 to 40
     - (364 + 88 s, 2295)
   * - east, north to south
     - 41 to 60
     - (2295, 2036 - 88 s)
   * - south, east to west
     - 61 to 80
     - (2036 - 88 s, 105)

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pad cell
     - leads
   * - VDD
     - 1.2 V, core
     - ``sg13g2_IOPadVdd``
     - 2, 14, 30, 48, 64, 73
   * - VSS
     - 0 V, core
     - ``sg13g2_IOPadVss``
     - 3, 17, 32, 53, 67, 78
   * - IOVDD
     - 3.3 V, I/O
     - ``sg13g2_IOPadIOVdd``
     - 7, 27, 38, 41, 56, 70
   * - IOVSS
     - 0 V, I/O
     - ``sg13g2_IOPadIOVss``
     - 11, 23, 35, 45, 59, 76

The pad ring carries both supplies through the abutted I/O cells and fillers.
The core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads,
and straps on the same layers feed the core. The static IR drop limit is 3%
per rail at the workload's activity, fed from the supply pads only.

Pinout and board timing
-----------------------

The lead of every pad, its signal, direction and budget are in the interface
specification (sections Pinout and Board timing), with the port slack of the
release run. Every output pad is ``sg13g2_IOPadOut16mA`` and every input pad
``sg13g2_IOPadIn``. The outputs were timed into 10 pF, and every input,
``clk`` included, behind an ``sg13g2_buf_4``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - lead
     - source
     - period
   * - ``clk``
     - 1
     - board, from the same reference as ``adc_clk``
     - 8.68 ns (115.2 MHz) in operation and BIST, 40 ns (25 MHz) in scan
       shift
   * - ``adc_clk``
     - 51
     - board, the ADC sample clock
     - 34.72 ns (28.8 MHz)
   * - ``spi_sck``
     - 71
     - SPI host
     - 100 ns (10 MHz) or longer
   * - ``sym_clk``
     - 31, output
     - ``clk`` divided by 4 on the chip
     - 34.72 ns

The average
rate of ``clk`` must be exactly four times that of ``adc_clk``, at any phase.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` low
     - 70 ns (two ``adc_clk`` periods)
     - asserted asynchronously, released through two-stage synchronizers in
       ``clk`` and ``adc_clk``; clears every flop and the ``sym_clk``
       divider
   * - ``spi_cs_n`` high
     - 100 ns (one ``spi_sck`` period)
     - resets the SPI bit counter and shift register
   * - reset bits of ``CONTROL``
     - 16 core cycles, set by the chip
     - reset the front end, the acquisition or the tracker alone

After ``rst_n`` rises the chip accepts no SPI transfer until ``spi_cs_n`` has
been high. In test mode (``test_mode`` = 1) every asynchronous reset comes
straight from ``rst_n``, so ``rst_n`` must stay high while the chains are
shifted and captured.

Scan
----

Every flop is a scan flop in one of five chains, shifted from ``scan_in[i]``
to ``scan_out[i]`` on ``clk``. In test mode the ``adc_clk`` and ``spi_sck``
flops are clocked from ``clk`` through the test clock multiplexers, and the
flops of each domain follow each other in the order ``spi_sck``, ``adc_clk``,
``clk``. The chain lengths of the release run, from the flow's chain list
(``build/pnr/3_place.chains``), are:

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` lead
     - ``scan_out`` lead
     - flops
   * - 0
     - 8
     - 15
     - 1468
   * - 1
     - 9
     - 16
     - 1468
   * - 2
     - 10
     - 18
     - 1467
   * - 3
     - 12
     - 19
     - 1467
   * - 4
     - 13
     - 20
     - 1467

Chain 0 holds the three links between clock domains and starts at the
falling-edge flop ``u_core.u_spi_slave.spi_miso``, which takes
``scan_in[0]`` at the falling edge of ``clk``. The chain list is rewritten by
every placement, so the lengths of the delivered layout are those of its own
list.

A test program shifts at 25 MHz as follows:

1. Hold ``bist_en`` at 0 and set ``test_mode`` to 1. Pulse ``rst_n`` low for at
   least 70 ns and leave it high.
2. Set ``scan_en`` to 1 and apply 1468 rising edges of ``clk`` at 40 ns. Drive
   ``scan_in`` from 0 ns to 10 ns after each rising edge, and read
   ``scan_out`` in the last 10 ns before the next one. One load takes
   58.72 us, and the chains unload while the next pattern loads.
3. Set ``scan_en`` to 0 for the capture edges, still at 40 ns, and return to
   step 2.

Memory BIST
-----------

With ``test_mode`` and ``scan_en`` at 0 and ``clk`` at 8.68 ns, raising
``bist_en`` (lead 77) starts March C- on all seven SRAMs in parallel.
``bist_done`` (lead 79) rises after 5,126 core cycles (44.5 us) in the unit
testbench of the BIST controller, and ``bist_fail`` (lead 80) is then 1 if any
read differed. Both hold until ``bist_en`` falls, and then clear. They are
valid only for a run that started with ``bist_en`` rising. A run overwrites
every memory, so the host reloads the code and pilot memories afterwards. Both
result pins change within 12 ns of a ``clk`` edge and can be read at any time
after ``bist_done`` is seen high.

SRAM clock report
-----------------

``make sram-clock-report BUILD=...`` times the routed database with the
extracted parasitics of each corner, one timing session per mode and corner,
and writes ``finish/sram_clock/sram_clock_report.txt`` and its tables in
``sram_clock_report.rst`` under the build folder. It reads the flow's timing
SPEF (``final_CORNER.spef.timing``), in which the port nets keep their pin
loads, and a session stops when any other net of the design has no
parasitics in it. For every SRAM it reports the
``A_CLK`` pin in each mode, and the ``A_BIST_CLK`` pin as well in ``bist``.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - arrival
     - late arrival of the rising ``clk`` edge at the SRAM clock pin in ns,
       from the edge at the ``clk`` port, with the derates and propagated
       clocks of the constraints
   * - flops
     - the flops that drive the inputs checked against that pin, or the flops
       behind ``A_DOUT``
   * - min, mean, max
     - the arrival of the same edge at the clock pins of those flops
   * - difference
     - SRAM pin minus the mean, negative where the SRAM clock leads
   * - setup, hold
     - the worst slack of the paths into the SRAM inputs, or from ``A_DOUT``
       into the flops behind it

The report fails on a negative slack, on a flop more than 0.6 ns (the skew
limit) from the SRAM pin, on a side without flops and on a session that gives
no figures. Note that ``A_DOUT`` is launched by ``A_CLK`` alone in the kit's
model, so ``A_BIST_CLK`` has no output table row, and that ``A_BIST_EN`` and
``A_DLY`` carry no timing check in that model. The clock tree aims the SRAM
clock pins 0.1 ns ahead of the mean flop, so the differences are small
negative numbers. ``make clock-report`` measures the same tree from the pad
pin of ``clk`` without derates, so its arrivals are lower by the pad delay and
the derate.

The tables below are the report of the release run (``make signoff`` from a
clean checkout of commit 07f5e5c), as written by the script. The SPEF that it
reads leaves the port nets at their pin loads, as the flow and sign-off read
them (section Hand-off views), so the arrivals count the ``clk`` pad from the
pin load alone; the earlier record of this report read the port nets as
extracted, which put 1.9 ns more on every slow-corner arrival and left the
differences and slacks as they are now.

Flops that drive the SRAM inputs:

============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
SRAM          pin         mode   corner  arrival  flops  min    mean   max    difference  setup   hold
============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
u_ram_code0   A_CLK       func   slow    2.555    76     2.584  2.600  2.627  -0.045      6.514   0.426
u_ram_code1   A_CLK       func   slow    2.513    76     2.584  2.602  2.662  -0.089      6.686   0.428
u_ram_integ0  A_CLK       func   slow    2.395    167    2.493  2.552  2.579  -0.157      2.261   0.508
u_ram_integ1  A_CLK       func   slow    2.394    167    2.493  2.548  2.579  -0.154      2.621   0.527
u_ram_integ2  A_CLK       func   slow    2.412    167    2.493  2.551  2.579  -0.139      2.275   0.493
u_ram_integ3  A_CLK       func   slow    2.493    167    2.493  2.552  2.579  -0.059      2.562   0.548
u_ram_pilot   A_CLK       func   slow    2.510    27     2.521  2.614  2.647  -0.104      6.549   0.473
u_ram_code0   A_CLK       func   fast    1.099    76     1.117  1.127  1.130  -0.028      7.614   0.202
u_ram_code1   A_CLK       func   fast    1.079    76     1.117  1.128  1.139  -0.049      7.680   0.183
u_ram_integ0  A_CLK       func   fast    1.029    167    1.075  1.097  1.110  -0.068      5.765   0.196
u_ram_integ1  A_CLK       func   fast    1.026    167    1.075  1.096  1.110  -0.070      5.929   0.204
u_ram_integ2  A_CLK       func   fast    1.036    167    1.075  1.097  1.110  -0.061      5.770   0.198
u_ram_integ3  A_CLK       func   fast    1.069    167    1.075  1.098  1.110  -0.029      5.907   0.211
u_ram_pilot   A_CLK       func   fast    1.083    27     1.079  1.128  1.137  -0.045      7.651   0.190
u_ram_code0   A_CLK       shift  slow    2.555    76     2.584  2.600  2.627  -0.045      37.834  0.426
u_ram_code1   A_CLK       shift  slow    2.513    76     2.584  2.602  2.662  -0.089      38.006  0.427
u_ram_integ0  A_CLK       shift  slow    2.395    167    2.493  2.552  2.579  -0.157      33.581  0.508
u_ram_integ1  A_CLK       shift  slow    2.394    167    2.493  2.548  2.579  -0.154      33.941  0.527
u_ram_integ2  A_CLK       shift  slow    2.412    167    2.493  2.551  2.579  -0.139      33.594  0.493
u_ram_integ3  A_CLK       shift  slow    2.493    167    2.493  2.552  2.579  -0.059      33.882  0.548
u_ram_pilot   A_CLK       shift  slow    2.510    27     2.521  2.614  2.647  -0.104      37.869  0.473
u_ram_code0   A_CLK       shift  fast    1.099    76     1.117  1.127  1.130  -0.028      38.934  0.202
u_ram_code1   A_CLK       shift  fast    1.079    76     1.117  1.128  1.139  -0.049      39.000  0.183
u_ram_integ0  A_CLK       shift  fast    1.029    167    1.075  1.097  1.110  -0.068      37.085  0.196
u_ram_integ1  A_CLK       shift  fast    1.026    167    1.075  1.096  1.110  -0.070      37.249  0.204
u_ram_integ2  A_CLK       shift  fast    1.036    167    1.075  1.097  1.110  -0.061      37.090  0.198
u_ram_integ3  A_CLK       shift  fast    1.069    167    1.075  1.098  1.110  -0.029      37.227  0.211
u_ram_pilot   A_CLK       shift  fast    1.083    27     1.079  1.128  1.137  -0.045      38.971  0.190
u_ram_code0   A_CLK       bist   slow    2.555    76     2.584  2.600  2.627  -0.045      6.514   0.426
u_ram_code0   A_BIST_CLK  bist   slow    2.555    14     2.526  2.552  2.576  0.003       3.575   1.037
u_ram_code1   A_CLK       bist   slow    2.513    76     2.584  2.602  2.662  -0.089      6.686   0.428
u_ram_code1   A_BIST_CLK  bist   slow    2.513    14     2.526  2.552  2.576  -0.039      3.414   1.080
u_ram_integ0  A_CLK       bist   slow    2.395    167    2.493  2.552  2.579  -0.157      2.261   0.508
u_ram_integ0  A_BIST_CLK  bist   slow    2.395    14     2.526  2.552  2.576  -0.157      5.612   0.535
u_ram_integ1  A_CLK       bist   slow    2.394    167    2.493  2.548  2.579  -0.154      2.621   0.527
u_ram_integ1  A_BIST_CLK  bist   slow    2.394    14     2.526  2.552  2.576  -0.158      5.442   0.562
u_ram_integ2  A_CLK       bist   slow    2.412    167    2.493  2.551  2.579  -0.139      2.275   0.493
u_ram_integ2  A_BIST_CLK  bist   slow    2.412    14     2.526  2.552  2.576  -0.140      5.618   0.521
u_ram_integ3  A_CLK       bist   slow    2.493    167    2.493  2.552  2.579  -0.059      2.562   0.548
u_ram_integ3  A_BIST_CLK  bist   slow    2.493    14     2.526  2.552  2.576  -0.059      5.534   0.565
u_ram_pilot   A_CLK       bist   slow    2.510    27     2.521  2.614  2.647  -0.104      6.549   0.473
u_ram_pilot   A_BIST_CLK  bist   slow    2.510    13     2.526  2.552  2.576  -0.042      4.215   0.676
u_ram_code0   A_CLK       bist   fast    1.099    76     1.117  1.127  1.130  -0.028      7.614   0.202
u_ram_code0   A_BIST_CLK  bist   fast    1.099    14     1.085  1.096  1.107  0.003       6.363   0.388
u_ram_code1   A_CLK       bist   fast    1.079    76     1.117  1.128  1.139  -0.049      7.680   0.183
u_ram_code1   A_BIST_CLK  bist   fast    1.079    14     1.085  1.096  1.107  -0.017      6.298   0.408
u_ram_integ0  A_CLK       bist   fast    1.029    167    1.075  1.097  1.110  -0.068      5.765   0.196
u_ram_integ0  A_BIST_CLK  bist   fast    1.029    14     1.085  1.096  1.107  -0.067      7.188   0.190
u_ram_integ1  A_CLK       bist   fast    1.026    167    1.075  1.096  1.110  -0.070      5.929   0.204
u_ram_integ1  A_BIST_CLK  bist   fast    1.026    14     1.085  1.096  1.107  -0.070      7.120   0.221
u_ram_integ2  A_CLK       bist   fast    1.036    167    1.075  1.097  1.110  -0.061      5.770   0.198
u_ram_integ2  A_BIST_CLK  bist   fast    1.036    14     1.085  1.096  1.107  -0.060      7.189   0.206
u_ram_integ3  A_CLK       bist   fast    1.069    167    1.075  1.098  1.110  -0.029      5.907   0.211
u_ram_integ3  A_BIST_CLK  bist   fast    1.069    14     1.085  1.096  1.107  -0.027      7.160   0.216
u_ram_pilot   A_CLK       bist   fast    1.083    27     1.079  1.128  1.137  -0.045      7.651   0.190
u_ram_pilot   A_BIST_CLK  bist   fast    1.083    13     1.085  1.096  1.107  -0.013      6.666   0.240
============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====

Flops behind A_DOUT:

============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
SRAM          pin    mode   corner  arrival  flops  min    mean   max    difference  setup   hold
============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
u_ram_code0   A_CLK  func   slow    2.555    64     2.515  2.617  2.693  -0.062      1.192   5.983
u_ram_code1   A_CLK  func   slow    2.513    64     2.571  2.622  2.662  -0.109      1.289   5.977
u_ram_integ0  A_CLK  func   slow    2.395    32     2.493  2.553  2.577  -0.158      1.374   5.895
u_ram_integ1  A_CLK  func   slow    2.394    32     2.493  2.539  2.573  -0.145      1.354   5.906
u_ram_integ2  A_CLK  func   slow    2.412    32     2.543  2.552  2.576  -0.140      1.403   5.921
u_ram_integ3  A_CLK  func   slow    2.493    32     2.551  2.559  2.576  -0.066      1.311   5.976
u_ram_pilot   A_CLK  func   slow    2.510    16     2.569  2.580  2.584  -0.070      2.774   4.734
u_ram_code0   A_CLK  func   fast    1.099    64     1.077  1.120  1.151  -0.021      5.752   2.171
u_ram_code1   A_CLK  func   fast    1.079    64     1.097  1.125  1.142  -0.046      5.789   2.164
u_ram_integ0  A_CLK  func   fast    1.029    32     1.075  1.097  1.107  -0.068      5.836   2.129
u_ram_integ1  A_CLK  func   fast    1.026    32     1.075  1.092  1.105  -0.066      5.830   2.128
u_ram_integ2  A_CLK  func   fast    1.036    32     1.093  1.097  1.106  -0.061      5.846   2.139
u_ram_integ3  A_CLK  func   fast    1.069    32     1.095  1.100  1.106  -0.031      5.810   2.162
u_ram_pilot   A_CLK  func   fast    1.083    16     1.100  1.106  1.108  -0.023      6.339   1.720
u_ram_code0   A_CLK  shift  slow    2.555    64     2.515  2.617  2.693  -0.062      32.512  5.983
u_ram_code1   A_CLK  shift  slow    2.513    64     2.571  2.622  2.662  -0.109      32.609  5.977
u_ram_integ0  A_CLK  shift  slow    2.395    32     2.493  2.553  2.577  -0.158      32.694  5.895
u_ram_integ1  A_CLK  shift  slow    2.394    32     2.493  2.539  2.573  -0.145      32.674  5.906
u_ram_integ2  A_CLK  shift  slow    2.412    32     2.543  2.552  2.576  -0.140      32.723  5.921
u_ram_integ3  A_CLK  shift  slow    2.493    32     2.551  2.559  2.576  -0.066      32.631  5.976
u_ram_pilot   A_CLK  shift  slow    2.510    16     2.569  2.580  2.584  -0.070      34.094  4.734
u_ram_code0   A_CLK  shift  fast    1.099    64     1.077  1.120  1.151  -0.021      37.072  2.171
u_ram_code1   A_CLK  shift  fast    1.079    64     1.097  1.125  1.142  -0.046      37.109  2.164
u_ram_integ0  A_CLK  shift  fast    1.029    32     1.075  1.097  1.107  -0.068      37.156  2.129
u_ram_integ1  A_CLK  shift  fast    1.026    32     1.075  1.092  1.105  -0.066      37.150  2.128
u_ram_integ2  A_CLK  shift  fast    1.036    32     1.093  1.097  1.106  -0.061      37.166  2.139
u_ram_integ3  A_CLK  shift  fast    1.069    32     1.095  1.100  1.106  -0.031      37.130  2.162
u_ram_pilot   A_CLK  shift  fast    1.083    16     1.100  1.106  1.108  -0.023      37.659  1.720
u_ram_code0   A_CLK  bist   slow    2.555    64     2.515  2.617  2.693  -0.062      1.192   5.983
u_ram_code1   A_CLK  bist   slow    2.513    64     2.571  2.622  2.662  -0.109      1.289   5.977
u_ram_integ0  A_CLK  bist   slow    2.395    32     2.493  2.553  2.577  -0.158      1.374   5.895
u_ram_integ1  A_CLK  bist   slow    2.394    32     2.493  2.539  2.573  -0.145      1.354   5.906
u_ram_integ2  A_CLK  bist   slow    2.412    32     2.543  2.552  2.576  -0.140      1.403   5.921
u_ram_integ3  A_CLK  bist   slow    2.493    32     2.551  2.559  2.576  -0.066      1.311   5.976
u_ram_pilot   A_CLK  bist   slow    2.510    16     2.569  2.580  2.584  -0.070      2.774   4.734
u_ram_code0   A_CLK  bist   fast    1.099    64     1.077  1.120  1.151  -0.021      5.752   2.171
u_ram_code1   A_CLK  bist   fast    1.079    64     1.097  1.125  1.142  -0.046      5.789   2.164
u_ram_integ0  A_CLK  bist   fast    1.029    32     1.075  1.097  1.107  -0.068      5.836   2.129
u_ram_integ1  A_CLK  bist   fast    1.026    32     1.075  1.092  1.105  -0.066      5.830   2.128
u_ram_integ2  A_CLK  bist   fast    1.036    32     1.093  1.097  1.106  -0.061      5.846   2.139
u_ram_integ3  A_CLK  bist   fast    1.069    32     1.095  1.100  1.106  -0.031      5.810   2.162
u_ram_pilot   A_CLK  bist   fast    1.083    16     1.100  1.106  1.108  -0.023      6.339   1.720
============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====

Power and the SRAM models
-------------------------

At the workload, the chip draws 20.8 mW by sign-off and 16.3 mW by the flow's
own report at the same corner (typical, 1.2 V and 25 C) and activity. The two
power engines read the flops' Liberty differently, so the registers' share
lies between 5.9 and 10.5 mW. In the tracking state the flow reads 15.6 mW.
The pads take 3.85 mW, 3.56 mW of it in the ``sym_clk`` output at its 10 pF
load, and the clock network with the flops' clock pins takes 11.1 mW in the
flow's reading, most of it on ungated registers. The figures come from the power
report of the release 1.0 layout (scripts of commit 9d65e91), whose run record
gives them by unit and clock gate.

The kit's SRAM models carry the access energy as internal power on the
rising edge of A_CLK, in groups conditioned on A_MEN, A_WEN and A_REN. The
other input pins carry about 0.1 pJ per edge, and A_DOUT and A_BIST_CLK carry
none.

.. list-table:: SRAM energy per A_CLK edge at 1.2 V and 25 C
   :header-rows: 1

   * - macro
     - write
     - read
     - write and read
     - A_MEN low
     - leakage
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 42.32 pJ
     - 36.01 pJ
     - 47.61 pJ
     - 0.32 to 1.22 pJ
     - 198.0 nW
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 80.02 pJ
     - 68.90 pJ
     - 91.42 pJ
     - 0.35 to 2.13 pJ
     - 396.0 nW
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 18.46 pJ
     - 14.19 pJ
     - 20.31 pJ
     - 0.30 to 0.73 pJ
     - 49.5 nW

A power tool that weighs each condition by the product of the pins' duties
treats A_MEN, A_WEN and A_REN as independent. The wrappers raise A_WEN or
A_REN only with A_MEN, so such a tool counts far too few accesses. At the
workload each integration buffer shows 10.1 uW in the timer, where its own
energies at its access rate give 131.4 uW. While the search runs, the four
buffers together draw about 6.7 mW. An integrator who takes the SRAMs' power
from a timer on this chip should use the table above with the access counts
of the application.

With every SRAM at ten times the timer's figure, close to the models' own
average at the workload, the flow's static analysis of VDD moves its worst
drop from 2.910 to 2.920 mV (0.243% of the supply), at a clock leaf buffer
near the die's centre, and the worst drop at an SRAM supply pin from 0.799 to
0.823 mV. The drop stays far below the limit of 3% at either figure.

Open items
----------

The release run passes the sign-off command (SIGNOFF PASS), its release bars
(``--release``, see the run record of the release) and every project check
that ``make signoff`` runs, and the hand-off views pass their checks. What
the views and the checks leave to the integrator:

- The SPEF files carry the port nets as extracted, with the pad and bond pad
  metal counted as wire (section Hand-off views); the chip's own timing and
  the Liberty views leave those nets at their pin loads.
- The Liberty views cannot hold the ``set_max_delay`` bounds of ``rst_n``,
  ``spi_cs_n`` and, in ``func`` and ``bist``, ``scan_in``; they keep hold
  checks on ``scan_in`` that the constraints declare false, and they give no
  credit for the clock path that launch and capture share (up to 0.195 ns on
  the symbol outputs at slow).
- The constraints check looks for unconstrained outputs only, not for
  register endpoints inside the chip.
- The kit's SRAM Liberty views check neither ``A_BIST_EN`` nor ``A_DLY``, and
  give ``A_BIST_CLK`` no arc to ``A_DOUT``; the SRAM layout is a black box in
  DRC and LVS.
- The kit's SRAM power models, read by a timer with independent pin duties,
  understate the access energy about thirteen times at the workload (section
  Power and the SRAM models).
- Metal4 and Metal5 fill densities (58.6% and 59.1% in closure r5, whose
  layout the release repeats) lie near the 60% maximum.
