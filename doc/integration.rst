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
     - ``dmd_chip_slow.spef``, ``dmd_chip_typ.spef``, ``dmd_chip_fast.spef``
     - sign-off's extraction of the routed design, with the port nets joined
       to their pads and the corner's capacitance factor as the file's
       capacitance unit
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
``func`` and the tester's programs in ``shift`` and ``bist``. It is
characterized on the delivered SPEF of its corner. The symbol
outputs are modelled as arcs from ``clk``, and ``sym_clk`` as an output with
its own arc from ``clk``. They are timed as in the constraints (section Symbol
port of the interface specification): the generated clock ``sym_clk`` is
defined on the ``sym_clk`` pin, divided by 4 from ``clk``, and the output
delays of ``sym_data`` and ``sym_valid`` refer to it with a multicycle of 3
from ``clk``. A model cannot give the credit for the clock tree that launch
and capture share, so on these outputs it reads up to 0.217 ns (slow),
0.138 ns (typ) and 0.094 ns (fast) less slack than the flat timing. Bounds that the
constraints set with ``set_max_delay -ignore_clock_latency`` (``rst_n``,
``spi_cs_n``, and ``scan_in`` in ``func`` and ``bist``) cannot be held in
Liberty. Their arcs are setup checks against the clocks, and the integrator
must keep the bounds from the SDC views. In ``func`` and ``bist`` the models
also keep hold checks on ``scan_in`` that the constraints declare false.

The SPEF files contain every net of the netlist. The nets inside the chip
come from OpenROAD's extractor with the rules of the flow platform, which is
the extraction of the flow's final timing and of sign-off, and equal
sign-off's parasitics of the same build net for net. The three files hold the
same extraction and differ in their capacitance unit (``*C_UNIT``): 1.12 pF
at slow, 1 pF at typ and 0.88 pF at fast, the maximum and minimum RC that
sign-off times its corners with. A reader that ignores the unit reads every
corner at nominal.

The 56 port nets have no wire. Each joins its bond pad to its I/O cell's pad
pin by abutment, so the extractor writes no section for them. Each has a
section in the SPEF with the port, the pad pin, a resistor of 0 ohm between
them and no capacitance. The metal of the pad and of its bond pad belongs to
the pad, whose Liberty view carries its pin capacitance (about 0.22 pF), and
the board's driver and load come from the constraints. Release 1.3 wrote
these files from the place-and-route tool's extraction, which counted that
metal again as 1.62 pF of wire on every port net and read 8.6% more
capacitance than sign-off's on the median net and 22% more on the clock
trunk. Timed with those files, ``func`` at slow read -0.801 ns of setup slack
where sign-off reads +1.298 ns, which is the faulty copy of the check against
sign-off below.

Time one mode's constraints and one corner's SPEF in a session of their own,
and read the SPEF after the constraints, as sign-off does. With the three
modes' constraints loaded in one session, OpenROAD's timer left the 10 pF
board load out of the output paths and read up to 1.98 ns more slack on
them, and 0.89 ns more at the worst port path of ``shift``.
Timed so, the views give sign-off's slack at every endpoint of every mode, to
the tolerance of the check.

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
   * - against sign-off
     - The netlist with each mode's constraints and each corner's SPEF, one
       mode and corner a session, must give every endpoint the slack of
       sign-off's report of the same build within 0.005 ns: setup and
       recovery at slow, hold and removal at fast. The endpoints are counted
       as ports (an output, or a path from an input), the SRAMs' pins (checks
       at their inputs and paths launched from their clock pins) and the
       rest. An endpoint timed on one side only fails it, except the bond pad
       pins on which sign-off ends the bounded paths from ``rst_n`` and
       ``spi_cs_n``, which the netlist leaves out.

The figures of these checks for the release 1.7 layout (``make views`` on the
build of the release run, a clean checkout of commit a1a17b8) are:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - 60 of 60 pins open from the top (56 signal, 4 supply); with the
       obstructions that the abstract writer gives, none
   * - timing, every mode and corner
     - 74 port paths compared in ``func`` and ``bist``, 102 in ``shift``,
       largest difference 0.0081 ns (``irq`` at slow); the scan
       outputs have clock-to-output arcs in ``shift`` only, since
       ``test_mode`` holds them low in ``func`` and ``bist``
   * - parasitics
     - 52,813 nets, no driver without parasitics at slow, typ and fast
   * - constraints
     - no output without a check but the five scan outputs held low in
       ``func`` and ``bist``; the slacks of this check come from a session
       with every mode loaded and are not sign-off's
   * - against sign-off
     - every endpoint equal to sign-off's to 0.0001 ns in every mode:
       worst setup +1.2847 ns in ``func`` and ``bist`` and +1.3029 ns in
       ``shift`` at slow, worst hold +0.0935 ns and +0.0875 ns at fast;
       22,873 endpoints in ``func`` at slow, 30,319 in ``shift``

Each check fails on its faulty copy in ``make views-faults`` (covered pins,
a removed pin, a fast view made from the slow one, a view of another mode,
scan output arcs in a mode that holds them low, a renamed net, a dropped port
net, a dropped clock uncertainty, an unconstrained status output, and release
1.3's SPEF against sign-off), as seen in the same run.

The Liberty views of a session are linked from the first library read, so a
tool that loads several modes at once takes the scan outputs' arcs of that
library for all of them: load one mode's views at a time.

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

``test_mode`` changes only while ``rst_n`` is low, at least 70 ns before
``rst_n`` rises (interface specification, section Test mode). With ``rst_n``
low every domain reset is low whichever source the test multiplexers select,
so the switch cannot shorten a software reset, and the reset that follows
starts the new mode from a full chip reset.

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
     - 1472
   * - 1
     - 9
     - 16
     - 1472
   * - 2
     - 10
     - 18
     - 1472
   * - 3
     - 12
     - 19
     - 1471
   * - 4
     - 13
     - 20
     - 1471

Chain 0 holds the three links between clock domains and starts at the
falling-edge flop ``u_core.u_spi_slave.spi_miso``, which takes
``scan_in[0]`` at the falling edge of ``clk``. The chain list is rewritten by
every placement, so the lengths of the delivered layout are those of its own
list.

A test program shifts at 25 MHz as follows:

1. Hold ``bist_en`` at 0 and pull ``rst_n`` low. Set ``test_mode`` to 1 while
   ``rst_n`` is low, keep ``rst_n`` low for at least 70 ns after that, and
   leave it high.
2. Set ``scan_en`` to 1 and apply 1472 rising edges of ``clk`` at 40 ns. Drive
   ``scan_in`` from 0 ns to 10 ns after each rising edge, and read
   ``scan_out`` in the last 10 ns before the next one. One load takes
   58.88 us, and the chains unload while the next pattern loads.
3. Set ``scan_en`` to 0 for the capture edges, still at 40 ns, and return to
   step 2.
4. After the last unload, set ``scan_en`` to 0 and pull ``rst_n`` low. Set
   ``test_mode`` to 0 while ``rst_n`` is low, and release ``rst_n`` at least
   70 ns after that.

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
SPEF (``final_CORNER.spef``), in which the port nets keep their pin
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

The tables below are the report of the release 1.7 run (``make signoff`` from
a clean checkout of commit a1a17b8), as written by the script. The SPEF that
it reads is the flow's extraction at each corner, as sign-off extracts and
scales it, with the port nets at their pin loads, so the arrivals count the
``clk`` pad from the pin load alone.

Flops that drive the SRAM inputs:

============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
SRAM          pin         mode   corner  arrival  flops  min    mean   max    difference  setup   hold
============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
u_ram_code0   A_CLK       func   slow    2.982    76     3.138  3.262  3.295  -0.280      6.657   0.333
u_ram_code1   A_CLK       func   slow    3.085    76     3.038  3.255  3.295  -0.170      6.649   0.312
u_ram_integ0  A_CLK       func   slow    2.909    167    3.000  3.078  3.137  -0.169      1.669   0.593
u_ram_integ1  A_CLK       func   slow    2.897    167    3.001  3.079  3.137  -0.182      2.193   0.527
u_ram_integ2  A_CLK       func   slow    2.953    167    2.999  3.078  3.137  -0.125      2.233   0.555
u_ram_integ3  A_CLK       func   slow    2.895    167    3.001  3.079  3.137  -0.184      2.213   0.546
u_ram_pilot   A_CLK       func   slow    3.040    27     2.987  3.059  3.109  -0.019      5.884   0.529
u_ram_code0   A_CLK       func   fast    1.297    76     1.451  1.501  1.516  -0.204      7.581   0.215
u_ram_code1   A_CLK       func   fast    1.341    76     1.385  1.497  1.516  -0.156      7.609   0.207
u_ram_integ0  A_CLK       func   fast    1.240    167    1.310  1.335  1.359  -0.095      5.636   0.217
u_ram_integ1  A_CLK       func   fast    1.239    167    1.312  1.336  1.359  -0.097      5.833   0.204
u_ram_integ2  A_CLK       func   fast    1.265    167    1.310  1.335  1.359  -0.070      5.898   0.207
u_ram_integ3  A_CLK       func   fast    1.238    167    1.312  1.335  1.359  -0.097      5.884   0.212
u_ram_pilot   A_CLK       func   fast    1.317    27     1.314  1.357  1.387  -0.040      7.452   0.234
u_ram_code0   A_CLK       shift  slow    2.982    76     3.138  3.262  3.295  -0.280      37.977  0.333
u_ram_code1   A_CLK       shift  slow    3.085    76     3.038  3.255  3.295  -0.170      37.969  0.312
u_ram_integ0  A_CLK       shift  slow    2.909    167    3.000  3.078  3.137  -0.169      32.989  0.593
u_ram_integ1  A_CLK       shift  slow    2.897    167    3.001  3.079  3.137  -0.182      33.513  0.527
u_ram_integ2  A_CLK       shift  slow    2.953    167    2.999  3.078  3.137  -0.125      33.553  0.555
u_ram_integ3  A_CLK       shift  slow    2.895    167    3.001  3.079  3.137  -0.184      33.533  0.546
u_ram_pilot   A_CLK       shift  slow    3.040    27     2.987  3.059  3.109  -0.019      37.204  0.529
u_ram_code0   A_CLK       shift  fast    1.297    76     1.451  1.501  1.516  -0.204      38.901  0.215
u_ram_code1   A_CLK       shift  fast    1.341    76     1.385  1.497  1.516  -0.156      38.929  0.207
u_ram_integ0  A_CLK       shift  fast    1.240    167    1.310  1.335  1.359  -0.095      36.956  0.217
u_ram_integ1  A_CLK       shift  fast    1.239    167    1.312  1.336  1.359  -0.097      37.153  0.204
u_ram_integ2  A_CLK       shift  fast    1.265    167    1.310  1.335  1.359  -0.070      37.218  0.207
u_ram_integ3  A_CLK       shift  fast    1.238    167    1.312  1.335  1.359  -0.097      37.204  0.212
u_ram_pilot   A_CLK       shift  fast    1.317    27     1.314  1.357  1.387  -0.040      38.772  0.234
u_ram_code0   A_CLK       bist   slow    2.982    76     3.138  3.262  3.295  -0.280      6.657   0.333
u_ram_code0   A_BIST_CLK  bist   slow    2.982    14     3.092  3.093  3.094  -0.111      3.246   0.754
u_ram_code1   A_CLK       bist   slow    3.085    76     3.038  3.255  3.295  -0.170      6.649   0.312
u_ram_code1   A_BIST_CLK  bist   slow    3.085    14     3.092  3.093  3.094  -0.008      3.298   0.838
u_ram_integ0  A_CLK       bist   slow    2.909    167    3.000  3.078  3.137  -0.169      1.669   0.593
u_ram_integ0  A_BIST_CLK  bist   slow    2.909    14     3.092  3.093  3.094  -0.184      4.774   0.599
u_ram_integ1  A_CLK       bist   slow    2.897    167    3.001  3.079  3.137  -0.182      2.193   0.527
u_ram_integ1  A_BIST_CLK  bist   slow    2.897    14     3.092  3.093  3.094  -0.196      5.617   0.649
u_ram_integ2  A_CLK       bist   slow    2.953    167    2.999  3.078  3.137  -0.125      2.233   0.555
u_ram_integ2  A_BIST_CLK  bist   slow    2.952    14     3.092  3.093  3.094  -0.141      5.568   0.627
u_ram_integ3  A_CLK       bist   slow    2.895    167    3.001  3.079  3.137  -0.184      2.213   0.546
u_ram_integ3  A_BIST_CLK  bist   slow    2.894    14     3.092  3.093  3.094  -0.199      5.527   0.588
u_ram_pilot   A_CLK       bist   slow    3.040    27     2.987  3.059  3.109  -0.019      5.884   0.529
u_ram_pilot   A_BIST_CLK  bist   slow    3.040    13     3.092  3.093  3.093  -0.053      4.508   0.791
u_ram_code0   A_CLK       bist   fast    1.297    76     1.451  1.501  1.516  -0.204      7.581   0.215
u_ram_code0   A_BIST_CLK  bist   fast    1.297    14     1.338  1.340  1.341  -0.043      6.415   0.246
u_ram_code1   A_CLK       bist   fast    1.341    76     1.385  1.497  1.516  -0.156      7.609   0.207
u_ram_code1   A_BIST_CLK  bist   fast    1.341    14     1.338  1.340  1.341  0.001       6.437   0.247
u_ram_integ0  A_CLK       bist   fast    1.240    167    1.310  1.335  1.359  -0.095      5.636   0.217
u_ram_integ0  A_BIST_CLK  bist   fast    1.240    14     1.338  1.340  1.341  -0.100      6.981   0.226
u_ram_integ1  A_CLK       bist   fast    1.239    167    1.312  1.336  1.359  -0.097      5.833   0.204
u_ram_integ1  A_BIST_CLK  bist   fast    1.239    14     1.338  1.340  1.341  -0.101      7.330   0.223
u_ram_integ2  A_CLK       bist   fast    1.265    167    1.310  1.335  1.359  -0.070      5.898   0.207
u_ram_integ2  A_BIST_CLK  bist   fast    1.265    14     1.338  1.340  1.341  -0.075      7.315   0.234
u_ram_integ3  A_CLK       bist   fast    1.238    167    1.312  1.335  1.359  -0.097      5.884   0.212
u_ram_integ3  A_BIST_CLK  bist   fast    1.238    14     1.338  1.340  1.341  -0.102      7.230   0.209
u_ram_pilot   A_CLK       bist   fast    1.317    27     1.314  1.357  1.387  -0.040      7.452   0.234
u_ram_pilot   A_BIST_CLK  bist   fast    1.317    13     1.338  1.339  1.341  -0.022      6.918   0.280
============  ==========  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====

Flops behind A_DOUT:

============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
SRAM          pin    mode   corner  arrival  flops  min    mean   max    difference  setup   hold
============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====
u_ram_code0   A_CLK  func   slow    2.982    64     3.154  3.159  3.163  -0.177      1.403   5.958
u_ram_code1   A_CLK  func   slow    3.085    64     3.160  3.170  3.176  -0.085      1.284   6.010
u_ram_integ0  A_CLK  func   slow    2.909    32     3.128  3.132  3.137  -0.223      1.501   5.898
u_ram_integ1  A_CLK  func   slow    2.897    32     3.100  3.104  3.106  -0.207      1.494   5.921
u_ram_integ2  A_CLK  func   slow    2.953    32     3.094  3.095  3.096  -0.142      1.429   5.975
u_ram_integ3  A_CLK  func   slow    2.895    32     3.069  3.071  3.073  -0.176      1.471   5.949
u_ram_pilot   A_CLK  func   slow    3.040    16     3.131  3.131  3.132  -0.091      2.306   4.734
u_ram_code0   A_CLK  func   fast    1.297    64     1.386  1.392  1.397  -0.095      5.865   2.129
u_ram_code1   A_CLK  func   fast    1.341    64     1.387  1.398  1.404  -0.057      5.814   2.150
u_ram_integ0  A_CLK  func   fast    1.240    32     1.349  1.354  1.359  -0.114      5.906   2.106
u_ram_integ1  A_CLK  func   fast    1.239    32     1.338  1.343  1.345  -0.104      5.899   2.122
u_ram_integ2  A_CLK  func   fast    1.265    32     1.340  1.342  1.344  -0.077      5.875   2.145
u_ram_integ3  A_CLK  func   fast    1.238    32     1.326  1.328  1.329  -0.090      5.890   2.135
u_ram_pilot   A_CLK  func   fast    1.317    16     1.368  1.369  1.370  -0.052      6.218   1.696
u_ram_code0   A_CLK  shift  slow    2.982    64     3.154  3.159  3.163  -0.177      32.723  5.958
u_ram_code1   A_CLK  shift  slow    3.085    64     3.160  3.170  3.176  -0.085      32.604  6.010
u_ram_integ0  A_CLK  shift  slow    2.909    32     3.128  3.132  3.137  -0.223      32.821  5.898
u_ram_integ1  A_CLK  shift  slow    2.897    32     3.100  3.104  3.106  -0.207      32.814  5.921
u_ram_integ2  A_CLK  shift  slow    2.953    32     3.094  3.095  3.096  -0.142      32.749  5.975
u_ram_integ3  A_CLK  shift  slow    2.895    32     3.069  3.071  3.073  -0.176      32.791  5.949
u_ram_pilot   A_CLK  shift  slow    3.040    16     3.131  3.131  3.132  -0.091      33.626  4.734
u_ram_code0   A_CLK  shift  fast    1.297    64     1.386  1.392  1.397  -0.095      37.185  2.129
u_ram_code1   A_CLK  shift  fast    1.341    64     1.387  1.398  1.404  -0.057      37.134  2.150
u_ram_integ0  A_CLK  shift  fast    1.240    32     1.349  1.354  1.359  -0.114      37.226  2.106
u_ram_integ1  A_CLK  shift  fast    1.239    32     1.338  1.343  1.345  -0.104      37.219  2.122
u_ram_integ2  A_CLK  shift  fast    1.265    32     1.340  1.342  1.344  -0.077      37.195  2.145
u_ram_integ3  A_CLK  shift  fast    1.238    32     1.326  1.328  1.329  -0.090      37.210  2.135
u_ram_pilot   A_CLK  shift  fast    1.317    16     1.368  1.369  1.370  -0.052      37.538  1.696
u_ram_code0   A_CLK  bist   slow    2.982    64     3.154  3.159  3.163  -0.177      1.403   5.958
u_ram_code1   A_CLK  bist   slow    3.085    64     3.160  3.170  3.176  -0.085      1.284   6.010
u_ram_integ0  A_CLK  bist   slow    2.909    32     3.128  3.132  3.137  -0.223      1.501   5.898
u_ram_integ1  A_CLK  bist   slow    2.897    32     3.100  3.104  3.106  -0.207      1.494   5.921
u_ram_integ2  A_CLK  bist   slow    2.953    32     3.094  3.095  3.096  -0.142      1.429   5.975
u_ram_integ3  A_CLK  bist   slow    2.895    32     3.069  3.071  3.073  -0.176      1.471   5.949
u_ram_pilot   A_CLK  bist   slow    3.040    16     3.131  3.131  3.132  -0.091      2.306   4.734
u_ram_code0   A_CLK  bist   fast    1.297    64     1.386  1.392  1.397  -0.095      5.865   2.129
u_ram_code1   A_CLK  bist   fast    1.341    64     1.387  1.398  1.404  -0.057      5.814   2.150
u_ram_integ0  A_CLK  bist   fast    1.240    32     1.349  1.354  1.359  -0.114      5.906   2.106
u_ram_integ1  A_CLK  bist   fast    1.239    32     1.338  1.343  1.345  -0.104      5.899   2.122
u_ram_integ2  A_CLK  bist   fast    1.265    32     1.340  1.342  1.344  -0.077      5.875   2.145
u_ram_integ3  A_CLK  bist   fast    1.238    32     1.326  1.328  1.329  -0.090      5.890   2.135
u_ram_pilot   A_CLK  bist   fast    1.317    16     1.368  1.369  1.370  -0.052      6.218   1.696
============  =====  =====  ======  =======  =====  =====  =====  =====  ==========  ======  =====

Power and the SRAM models
-------------------------

At the workload, release 1.7 draws 10.92 mW by sign-off, which adds the SRAM
access power that the timer leaves out (``macro_mw`` of the sign-off
configuration), and 9.15 mW by the flow's own report at the same corner
(typical, 1.2 V and 25 C) and activity; 7.58 mW in the tracking state by the
flow (``make power-report`` on the build of the release run, commit a1a17b8).
The pads take 3.64 mW, most of it in the ``sym_clk`` output at its 10 pF
load; the scan outputs stay low outside ``test_mode``. The clock network with
the flops' clock pins takes 3.86 mW in the flow's reading. Each unit with
registers on the core clock stops them behind a root clock gate while it has
nothing to do (the specification, section Clock gating), so an integrator who
models the chip's current should expect it to follow the search: the
acquisition units draw almost nothing in tracking. The breakdown by unit and
clock gate of release 1.2 is in the power record of release 1.2.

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
workload each integration buffer shows 15.6 uW in the timer, where its own
energies at its access rate give 209.3 uW (``make sram-energy-check`` in the
release run). While the search runs, the four
buffers together draw about 6.7 mW. An integrator who takes the SRAMs' power
from a timer on this chip should use the table above with the access counts
of the application, as the sign-off configuration does for the workload.

With every SRAM at ten times the timer's figure, the flow's static analysis of
VDD, with the kit's resistances, moves its worst drop from 0.703 to 0.743 mV
(0.062% of the supply) on the same build. Sign-off reads 0.749 mV on VDD and
0.604 mV on VSS in the release run. The drop stays far below the limit of 3% at
either figure.

Open items
----------

The release run passes the sign-off command (SIGNOFF PASS), its release bars
(``--release``, see the run record of the release) and every project check
that ``make signoff`` runs, and the hand-off views pass their checks. What
the views and the checks leave to the integrator:

- The Liberty views cannot hold the ``set_max_delay`` bounds of ``rst_n``,
  ``spi_cs_n`` and, in ``func`` and ``bist``, ``scan_in``; they keep hold
  checks on ``scan_in`` that the constraints declare false, and they give no
  credit for the clock path that launch and capture share (up to 0.217 ns on
  the symbol outputs at slow).
- The constraints check looks for unconstrained outputs only, not for
  register endpoints inside the chip.
- The kit's SRAM Liberty views check neither ``A_BIST_EN`` nor ``A_DLY``, and
  give ``A_BIST_CLK`` no arc to ``A_DOUT``; the SRAM layout is a black box in
  DRC and LVS.
- The kit's SRAM power models, read by a timer with independent pin duties,
  understate the integration buffers' access energy about thirteen times at
  the workload (section Power and the SRAM models); the sign-off
  configuration adds the difference as a fixed figure per macro, derived for
  the workload.
- The clock gates' enables come in part from registers of other units and
  reset domains; sign-off's timing times them from the registers' clocks, and
  the project's gate enable report through the clear pins as well.
- The SPEF files time the chip as sign-off does only with one mode's
  constraints loaded in a session (section Hand-off views).
