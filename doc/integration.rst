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
and capture share, so on these outputs it reads up to 0.21 ns (slow), 0.13 ns
(typ) and 0.09 ns (fast) less slack than the flat timing. Bounds that the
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
       the netlist and SPEF under the same constraints, with the shared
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

The figures of these checks for layout r3 (``make views``, views rebuilt from
this revision) are:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - 60 of 60 pins open from the top, none before the cut
   * - timing, every mode and corner
     - 84 port paths compared in ``func`` and ``bist``, 102 in ``shift``,
       largest difference 0.011 ns (``bist_done`` at slow)
   * - parasitics
     - 51,266 nets, no driver without parasitics at slow and fast
   * - constraints
     - no output without a check; worst setup slack in ``func`` -3.033 ns at
       slow on the full parasitics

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
the full pass r3.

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
last routed layout. Every output pad is ``sg13g2_IOPadOut16mA`` and every
input pad ``sg13g2_IOPadIn``. The outputs were timed into 10 pF, and every
input but ``clk`` behind an ``sg13g2_buf_4``.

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
``clk``. The chain lengths of r3, from the flow's chain list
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
``sram_clock_report.rst`` under the build folder. A session stops when any net
of the design has no parasitics in the SPEF. For every SRAM it reports the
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

The tables below are the report of the full pass r3, as written by the
script.

Flops that drive the SRAM inputs:

============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
SRAM          pin         mode   corner  arrival  flops  min    mean   max    difference  setup   hold
============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
u_ram_code0   A_CLK       func   slow    2.274    76     2.302  2.328  2.347  -0.054      6.496   0.436
u_ram_code1   A_CLK       func   slow    2.238    76     2.302  2.329  2.356  -0.091      6.609   0.433
u_ram_integ0  A_CLK       func   slow    2.174    167    2.264  2.319  2.356  -0.145      2.151   0.505
u_ram_integ1  A_CLK       func   slow    2.175    167    2.264  2.317  2.356  -0.142      2.521   0.521
u_ram_integ2  A_CLK       func   slow    2.189    167    2.264  2.317  2.356  -0.128      2.163   0.483
u_ram_integ3  A_CLK       func   slow    2.174    167    2.264  2.321  2.356  -0.147      2.519   0.524
u_ram_pilot   A_CLK       func   slow    2.245    27     2.307  2.358  2.402  -0.113      6.357   0.455
u_ram_code0   A_CLK       func   fast    0.996    76     0.993  1.027  1.033  -0.031      7.610   0.207
u_ram_code1   A_CLK       func   fast    0.982    76     0.993  1.029  1.033  -0.047      7.654   0.196
u_ram_integ0  A_CLK       func   fast    0.941    167    0.985  1.010  1.023  -0.069      5.732   0.205
u_ram_integ1  A_CLK       func   fast    0.940    167    0.985  1.009  1.023  -0.069      5.896   0.197
u_ram_integ2  A_CLK       func   fast    0.947    167    0.985  1.010  1.023  -0.063      5.736   0.184
u_ram_integ3  A_CLK       func   fast    0.939    167    0.985  1.011  1.023  -0.072      5.896   0.211
u_ram_pilot   A_CLK       func   fast    0.988    27     1.010  1.032  1.036  -0.044      7.587   0.184
u_ram_code0   A_CLK       shift  slow    2.274    76     2.302  2.328  2.347  -0.054      37.816  0.436
u_ram_code1   A_CLK       shift  slow    2.238    76     2.302  2.329  2.356  -0.091      37.929  0.433
u_ram_integ0  A_CLK       shift  slow    2.174    167    2.264  2.319  2.356  -0.145      33.471  0.505
u_ram_integ1  A_CLK       shift  slow    2.175    167    2.264  2.317  2.356  -0.142      33.841  0.521
u_ram_integ2  A_CLK       shift  slow    2.189    167    2.264  2.317  2.356  -0.128      33.483  0.483
u_ram_integ3  A_CLK       shift  slow    2.174    167    2.264  2.321  2.356  -0.147      33.840  0.523
u_ram_pilot   A_CLK       shift  slow    2.245    27     2.307  2.358  2.402  -0.113      37.677  0.455
u_ram_code0   A_CLK       shift  fast    0.996    76     0.993  1.027  1.033  -0.031      38.930  0.207
u_ram_code1   A_CLK       shift  fast    0.982    76     0.993  1.029  1.033  -0.047      38.974  0.196
u_ram_integ0  A_CLK       shift  fast    0.941    167    0.985  1.010  1.023  -0.069      37.052  0.205
u_ram_integ1  A_CLK       shift  fast    0.940    167    0.985  1.009  1.023  -0.069      37.216  0.197
u_ram_integ2  A_CLK       shift  fast    0.947    167    0.985  1.010  1.023  -0.063      37.056  0.184
u_ram_integ3  A_CLK       shift  fast    0.939    167    0.985  1.011  1.023  -0.072      37.216  0.211
u_ram_pilot   A_CLK       shift  fast    0.988    27     1.010  1.032  1.036  -0.044      38.907  0.184
u_ram_code0   A_CLK       bist   slow    2.274    76     2.302  2.328  2.347  -0.054      6.496   0.436
u_ram_code0   A_BIST_CLK  bist   slow    2.274    14     2.275  2.301  2.334  -0.027      3.605   0.631
u_ram_code1   A_CLK       bist   slow    2.238    76     2.302  2.329  2.356  -0.091      6.609   0.433
u_ram_code1   A_BIST_CLK  bist   slow    2.238    14     2.275  2.301  2.334  -0.063      3.756   0.665
u_ram_integ0  A_CLK       bist   slow    2.174    167    2.264  2.319  2.356  -0.145      2.151   0.505
u_ram_integ0  A_BIST_CLK  bist   slow    2.174    14     2.275  2.301  2.334  -0.127      5.379   0.516
u_ram_integ1  A_CLK       bist   slow    2.175    167    2.264  2.317  2.356  -0.142      2.521   0.521
u_ram_integ1  A_BIST_CLK  bist   slow    2.175    14     2.275  2.301  2.334  -0.126      6.011   0.526
u_ram_integ2  A_CLK       bist   slow    2.189    167    2.264  2.317  2.356  -0.128      2.163   0.483
u_ram_integ2  A_BIST_CLK  bist   slow    2.189    14     2.275  2.301  2.334  -0.112      5.708   0.505
u_ram_integ3  A_CLK       bist   slow    2.174    167    2.264  2.321  2.356  -0.147      2.519   0.524
u_ram_integ3  A_BIST_CLK  bist   slow    2.174    14     2.275  2.301  2.334  -0.127      5.770   0.498
u_ram_pilot   A_CLK       bist   slow    2.245    27     2.307  2.358  2.402  -0.113      6.357   0.455
u_ram_pilot   A_BIST_CLK  bist   slow    2.245    13     2.275  2.302  2.334  -0.057      4.344   0.609
u_ram_code0   A_CLK       bist   fast    0.996    76     0.993  1.027  1.033  -0.031      7.610   0.207
u_ram_code0   A_BIST_CLK  bist   fast    0.996    14     0.993  1.004  1.019  -0.008      6.373   0.241
u_ram_code1   A_CLK       bist   fast    0.982    76     0.993  1.029  1.033  -0.047      7.654   0.196
u_ram_code1   A_BIST_CLK  bist   fast    0.982    14     0.993  1.004  1.019  -0.022      6.437   0.256
u_ram_integ0  A_CLK       bist   fast    0.941    167    0.985  1.010  1.023  -0.069      5.732   0.205
u_ram_integ0  A_BIST_CLK  bist   fast    0.941    14     0.993  1.004  1.019  -0.063      7.078   0.214
u_ram_integ1  A_CLK       bist   fast    0.940    167    0.985  1.009  1.023  -0.069      5.896   0.197
u_ram_integ1  A_BIST_CLK  bist   fast    0.940    14     0.993  1.004  1.019  -0.064      7.379   0.215
u_ram_integ2  A_CLK       bist   fast    0.947    167    0.985  1.010  1.023  -0.063      5.736   0.184
u_ram_integ2  A_BIST_CLK  bist   fast    0.947    14     0.993  1.004  1.019  -0.057      7.219   0.211
u_ram_integ3  A_CLK       bist   fast    0.939    167    0.985  1.011  1.023  -0.072      5.896   0.211
u_ram_integ3  A_BIST_CLK  bist   fast    0.939    14     0.993  1.004  1.019  -0.065      7.232   0.214
u_ram_pilot   A_CLK       bist   fast    0.988    27     1.010  1.032  1.036  -0.044      7.587   0.184
u_ram_pilot   A_BIST_CLK  bist   fast    0.988    13     0.993  1.004  1.019  -0.016      6.714   0.223
============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====

Flops behind A_DOUT:

============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
SRAM          pin    mode   corner  arrival  flops  min    mean   max    difference  setup   hold
============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
u_ram_code0   A_CLK  func   slow    2.274    64     2.261  2.356  2.402  -0.082      1.198   5.963
u_ram_code1   A_CLK  func   slow    2.238    64     2.250  2.345  2.440  -0.107      1.214   5.906
u_ram_integ0  A_CLK  func   slow    2.174    32     2.278  2.310  2.335  -0.136      1.391   5.914
u_ram_integ1  A_CLK  func   slow    2.175    32     2.264  2.315  2.343  -0.140      1.330   5.882
u_ram_integ2  A_CLK  func   slow    2.189    32     2.284  2.307  2.356  -0.118      1.383   5.894
u_ram_integ3  A_CLK  func   slow    2.174    32     2.315  2.335  2.356  -0.161      1.384   5.878
u_ram_pilot   A_CLK  func   slow    2.245    16     2.294  2.301  2.307  -0.056      2.774   4.755
u_ram_code0   A_CLK  func   fast    0.996    64     0.990  1.024  1.049  -0.028      5.759   2.170
u_ram_code1   A_CLK  func   fast    0.982    64     0.985  1.019  1.046  -0.037      5.766   2.149
u_ram_integ0  A_CLK  func   fast    0.941    32     0.992  1.008  1.019  -0.067      5.846   2.129
u_ram_integ1  A_CLK  func   fast    0.940    32     0.985  1.007  1.019  -0.067      5.821   2.118
u_ram_integ2  A_CLK  func   fast    0.947    32     0.998  1.007  1.023  -0.060      5.846   2.123
u_ram_integ3  A_CLK  func   fast    0.939    32     1.007  1.015  1.023  -0.076      5.843   2.117
u_ram_pilot   A_CLK  func   fast    0.988    16     1.010  1.013  1.016  -0.025      6.347   1.720
u_ram_code0   A_CLK  shift  slow    2.274    64     2.261  2.356  2.402  -0.082      32.518  5.963
u_ram_code1   A_CLK  shift  slow    2.238    64     2.250  2.345  2.440  -0.107      32.534  5.906
u_ram_integ0  A_CLK  shift  slow    2.174    32     2.278  2.310  2.335  -0.136      32.711  5.914
u_ram_integ1  A_CLK  shift  slow    2.175    32     2.264  2.315  2.343  -0.140      32.650  5.882
u_ram_integ2  A_CLK  shift  slow    2.189    32     2.284  2.307  2.356  -0.118      32.703  5.894
u_ram_integ3  A_CLK  shift  slow    2.174    32     2.315  2.335  2.356  -0.161      32.704  5.878
u_ram_pilot   A_CLK  shift  slow    2.245    16     2.294  2.301  2.307  -0.056      34.094  4.755
u_ram_code0   A_CLK  shift  fast    0.996    64     0.990  1.024  1.049  -0.028      37.079  2.170
u_ram_code1   A_CLK  shift  fast    0.982    64     0.985  1.019  1.046  -0.037      37.086  2.149
u_ram_integ0  A_CLK  shift  fast    0.941    32     0.992  1.008  1.019  -0.067      37.166  2.129
u_ram_integ1  A_CLK  shift  fast    0.940    32     0.985  1.007  1.019  -0.067      37.141  2.118
u_ram_integ2  A_CLK  shift  fast    0.947    32     0.998  1.007  1.023  -0.060      37.166  2.123
u_ram_integ3  A_CLK  shift  fast    0.939    32     1.007  1.015  1.023  -0.076      37.163  2.117
u_ram_pilot   A_CLK  shift  fast    0.988    16     1.010  1.013  1.016  -0.025      37.667  1.720
u_ram_code0   A_CLK  bist   slow    2.274    64     2.261  2.356  2.402  -0.082      1.198   5.963
u_ram_code1   A_CLK  bist   slow    2.238    64     2.250  2.345  2.440  -0.107      1.214   5.906
u_ram_integ0  A_CLK  bist   slow    2.174    32     2.278  2.310  2.335  -0.136      1.391   5.914
u_ram_integ1  A_CLK  bist   slow    2.175    32     2.264  2.315  2.343  -0.140      1.330   5.882
u_ram_integ2  A_CLK  bist   slow    2.189    32     2.284  2.307  2.356  -0.118      1.383   5.894
u_ram_integ3  A_CLK  bist   slow    2.174    32     2.315  2.335  2.356  -0.161      1.384   5.878
u_ram_pilot   A_CLK  bist   slow    2.245    16     2.294  2.301  2.307  -0.056      2.774   4.755
u_ram_code0   A_CLK  bist   fast    0.996    64     0.990  1.024  1.049  -0.028      5.759   2.170
u_ram_code1   A_CLK  bist   fast    0.982    64     0.985  1.019  1.046  -0.037      5.766   2.149
u_ram_integ0  A_CLK  bist   fast    0.941    32     0.992  1.008  1.019  -0.067      5.846   2.129
u_ram_integ1  A_CLK  bist   fast    0.940    32     0.985  1.007  1.019  -0.067      5.821   2.118
u_ram_integ2  A_CLK  bist   fast    0.947    32     0.998  1.007  1.023  -0.060      5.846   2.123
u_ram_integ3  A_CLK  bist   fast    0.939    32     1.007  1.015  1.023  -0.076      5.843   2.117
u_ram_pilot   A_CLK  bist   fast    0.988    16     1.010  1.013  1.016  -0.025      6.347   1.720
============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====

Open items
----------

The misses of the signing run will be listed here, with their figures. On r3
the port timing report misses setup at the slow corner of ``func`` and
``bist`` on the scan inputs (-3.033 ns) and on ``spi_cs_n`` (-1.039 ns), where
the flow's SPEF and the sign-off command's extraction disagree on the port
nets (see the interface specification, section Board timing). The SRAM clock
report passes on r3 in every mode and corner. The clock report of the whole
tree (``make clock-report``) fails in ``shift``, where the falling-edge flop at
the head of chain 0 lies 1.076 ns (slow) and 0.648 ns (fast) from the earliest
sink against the 0.6 ns skew limit.
