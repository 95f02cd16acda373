Martin-DMD interface
====================

This is what the host and the board see of Martin-DMD: the pins, their timing,
the SPI protocol, the registers and the symbol port. The algorithms behind the
registers are in the specification. Every time below is at the package pin.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 115.2 MHz in operation, 25 MHz for scan shift
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low, at least 70 ns
   * - ``adc_clk``
     - in
     -
     - ADC sample clock, 28.8 MHz, from the same reference as ``clk``
   * - ``adc_i[9:0]``, ``adc_q[9:0]``
     - in
     - ``adc_clk``
     - samples, offset binary
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI read data, 0 outside read data words
   * - ``sym_clk``
     - out
     - ``clk`` / 4
     - forwarded symbol clock, 28.8 MHz, always running after reset
   * - ``sym_valid``, ``sym_data[9:0]``
     - out
     - ``sym_clk``
     - soft symbol, two's complement
   * - ``lock``
     - out
     - asynchronous to the board
     - 1 while tracking with lock
   * - ``irq``
     - out
     - asynchronous to the board
     - interrupt, active high, level
   * - ``bist_en``
     - in
     - static
     - 1 runs the memory BIST
   * - ``bist_done``, ``bist_fail``
     - out
     - asynchronous to the board
     - BIST result, held while ``bist_en`` is 1
   * - ``test_mode``, ``scan_en``
     - in
     - static in operation
     - both 0 in operation; scan test only
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - ``clk``
     - scan chains, test only

All outputs drive up to 10 pF.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - interface
     - requirement at the pins
   * - ADC
     - ``adc_i`` and ``adc_q`` valid from 2 ns to 14 ns after the rising edge
       of ``adc_clk`` that launches them, captured at the next rising edge
   * - SPI inputs
     - ``spi_mosi`` and ``spi_cs_n`` change on the falling edge of
       ``spi_sck``, settled within 20 ns of it
   * - SPI output
     - ``spi_miso`` is valid 25 ns before the rising edge that samples it
   * - symbol port
     - ``sym_valid`` and ``sym_data`` are valid at least 15 ns before the
       rising edge of ``sym_clk`` and held at least 2 ns after it
   * - status
     - ``lock``, ``irq``, ``bist_done`` and ``bist_fail`` change within 12 ns
       of the rising edge of ``clk`` at its pin
   * - scan
     - at 25 MHz, inputs held from 0 to 10 ns and outputs read 10 ns after the
       ``clk`` edge

``clk`` and ``adc_clk`` must come from one reference, so that the average
rates are exactly four to one. Their phase is free. A sustained rate offset
fills or empties the sample FIFO, which the chip flags as ``FIFO_ERR`` and
recovers from by reacquiring.

SPI transfers
-------------

A transfer starts with ``spi_cs_n`` falling and ends with it rising. Bits are
sent most significant first, taken on the rising edge of ``spi_sck`` and
changed on its falling edge.

.. list-table::
   :header-rows: 1

   * - transfer
     - bytes on ``spi_mosi``
     - ``spi_miso``
   * - write
     - command (0, address[6:0]), then 16-bit words
     - 0
   * - read
     - command (1, address[6:0]), turnaround byte, then 16 clock cycles per
       word
     - 0 during the command and turnaround bytes, then the words

Every word of a transfer goes to the same address. A write word takes effect
within 12 core cycles of its last bit. A transfer cut before a word is complete
writes nothing of that word. Several words to ``MEM_DATA`` move consecutive
memory parts. Words to any other register repeat the access, so a read of
``IRQ_STATUS`` twice gives the second state.

After ``rst_n`` rises the chip ignores SPI until ``spi_cs_n`` has been high,
so a transfer that a reset cut is not completed by the clocks that follow it.

Registers
---------

The register map, reset values and fields are those of the specification's
Registers section. The host sees these rules besides:

* A 32-bit pair is read low half first; the low-half read latches the high
  half. A read of the high half without a low-half read before it returns the
  value latched by the last low-half read.
* ``IRQ_STATUS`` bits are set by their events and cleared by writing 1. An
  event in the same core cycle as a write of 1 to its bit leaves the bit set.
* ``irq`` is high while any ``IRQ_STATUS`` bit is set with its enable.
* Writing a reset bit of ``CONTROL`` resets its unit for 16 core cycles. Bits
  written in one word act together. ``RUN`` is kept.
* Configuration fields are read by the units when they need them: the search
  at a dwell start, the loops at each update. A change in the middle of a
  dwell applies from the next dwell.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tracker, matched filter and SPI ask for the same code SRAM in one cycle
     - the tracker is served, then the matched filter, then SPI, each in a
       later cycle; the tracker and the matched filter never wait more than
       one cycle because their requests are spread over each 8-cycle sample
       slot
   * - SPI writes a code word that the tracker or the matched filter reads in
     - a read served before the write returns the old word and a read served
       after it returns the new one; the order is that of the arbitration
       above, so a word written while it is in use takes effect at the next
       read of that word. The host changes the code only while ``RUN`` is 0
       to avoid a mixed correlation
   * - SPI writes a pilot word that lock control reads
     - as for the code memory, with lock control first
   * - a status register is read while the chip updates it
     - the read returns either the old or the new value, never a mix; a
       32-bit pair is consistent through the latch
   * - an event sets an ``IRQ_STATUS`` bit while the host clears it
     - the bit stays set
   * - ``bist_en`` rises during operation
     - the BIST takes every SRAM at once, functional reads see BIST data, and
       the search and tracking results are meaningless until the host has
       reloaded the code and pilot memories and reset the acquisition and
       tracker; ``bist_done`` and ``bist_fail`` are valid only for a run
       started with ``bist_en`` rising
   * - a software reset is written during an SPI burst
     - the burst goes on; the reset acts on its unit alone and the SPI slave
       and register file are not reset by it
   * - ``rst_n`` during an SPI transfer
     - the transfer is lost; nothing more is accepted until ``spi_cs_n`` has
       been high
   * - ``FE_RESET`` during tracking
     - the windows that it touches send no symbol and do not move the loops;
       the sample timeline does not move, so lock is kept
   * - ``TRK_RESET`` while symbols flow
     - ``sym_valid`` falls at the port's phase, with no shortened symbol
       period; ``sym_clk`` keeps running

Symbol port
-----------

``sym_clk`` runs at a quarter of ``clk`` from the release of ``rst_n`` on.
``sym_data`` and ``sym_valid`` change only one core cycle after ``sym_clk``
rises, so at the pins they are stable for about 26 ns before the next rising
edge and 8.68 ns after it. A symbol is present for exactly one ``sym_clk``
period with ``sym_valid`` high. Symbols come once per coherent window (13.3 us
at 96 taps), data symbols only, in order of transmission.

Memory BIST
-----------

Raising ``bist_en`` starts March C- on all seven SRAMs. ``bist_done`` rises
after about 5,200 core cycles; ``bist_fail`` is then 1 if any SRAM failed.
Both stay until ``bist_en`` falls. A BIST run erases the code and pilot
memories.
