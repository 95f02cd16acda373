Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked only from the requirements and the plan. Each row below is a fault they
showed with a failing case. A second reading of the plan and the requirements
added the rows C1 to C5. The last column names the testbench run
(``+test=NAME`` of the top-level testbench) or the flow run that covers the
row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-word SPI write leaves the handover toggle at 1; if ``spi_cs_n``
       cleared it, the core would see a second edge and write a zero word.
     - high
     - ``spi_cs_n`` clears only the bit counter and shift register; the toggle
       and holding word are reset by ``rst_n`` alone.
     - ``spi``: one-word write, odd and even word counts, read-back with no
       extra access
   * - R2
     - Segments advancing 128 chips with no step at dwell boundaries would keep
       every dwell on one window.
     - high
     - The matched filter steps 256 chips at each dwell boundary (next window).
     - ``workload``: signal detected in window 3 after a search from window 0
   * - R3
     - A search leaves up to half a bin (28.1 kHz) of frequency error, twice a
       Costas loop's range over one window.
     - high
     - Pull-in uses a frequency-locked loop on the two half-window prompts
       (range one bin) and hands over below ``FLL_THRESH``, or at its 16th
       window when the last four errors are below an eighth of a turn.
     - ``pullin``: residuals of 0, +20 kHz and -27 kHz
   * - R4
     - The pilot pattern spans eight code periods; acquisition fixes time only
       within one period, so the pilot bits are unknown in 7 of 8 cases.
     - medium
     - Pilots are tied to the code epoch; pilot sync tests the eight candidate
       periods.
     - ``pilot``: starts in each candidate period of the frame
   * - R5
     - With ``spi_cs_n`` idle high the SPI flops would unload constant 0 in
       scan shift, and a 0 shifted into a reset synchronizer would clear a
       domain mid-shift.
     - high
     - In ``test_mode`` every asynchronous reset is ``rst_n`` itself.
     - scan shift simulation through every chain with random patterns
   * - R6
     - Without a start level the FIFO reads empty after each reset; a clock
       offset then exhausts the slack.
     - high
     - Reading starts at half full; overflow and underflow are flagged,
       interrupt, invalidate the window and recentre the FIFO.
     - ``fifo``: reset with no underflow; offset ADC clock flagged and
       recovered
   * - R7
     - A tracker reset could move the symbol port's phase, so ``sym_valid``
       would change 8.68 ns before ``sym_clk``.
     - medium
     - The divider runs from ``rst_n`` alone and the port's reset changes only
       in the cycle after ``sym_clk`` rises.
     - ``symreset``: tracker reset in each of the four phases, with the
       port's phase assertion on in every run
   * - R8
     - A front-end reset or an empty input gives E = L = 0 and a 0 / 0
       discriminator, and the code rate drifts.
     - medium
     - Invalid windows hold both rates; the discriminator's normalizer has a
       floor.
     - ``invalidwin``: front-end reset for one window in TRACK, lock kept
   * - R9
     - A core sized from a netlist without scan flops reads 55.5% once scan is
       swapped in.
     - medium
     - The floorplan counts every flop at its scan flop's area.
     - floorplan run: utilization after scan insertion
   * - R10
     - The locked cell ceiling of 64,000 lets a netlist of twice the
       estimate pass.
     - medium
     - Not changed: the ceiling stays, and ``MF_TAPS`` is set at the first
       synthesis to the value nearest 32,000 cells.
     - first synthesis record with the count for each ``MF_TAPS``
   * - R11
     - An SPI input limit of 20 ns written against the rising edge would give
       80 ns of budget.
     - medium
     - SPI inputs are written against the rising edge as 50 ns min and 70 ns
       max.
     - sign-off ``sdc`` check in ``func`` and ``bist``
   * - R12
     - Nothing measured the 3.5 ns insertion or the 0.6 ns skew over flops and
       SRAM clock pins.
     - medium
     - The project's clock report measures both at both corners.
     - clock report after clock tree synthesis and after routing
   * - R13
     - The region table did not hold the macros, and edge macros sat under
       signal pads.
     - medium
     - Regions drawn from the macro widths; a strip of at least 40 um between
       an edge macro and the core edge under signal pads.
     - floorplan picture and the floorplan check
   * - R14
     - In ``shift`` the ``adc_clk`` and ``spi_sck`` flops hang below the test
       multiplexers and arrive late against the main tree.
     - medium
     - Each test multiplexer is fed from an early trunk tap and balanced
       through.
     - clock report in ``shift`` at both corners
   * - C1
     - With ``MF_TAPS`` other than 128 the symbols would not line up with the
       code period, and a window would span two symbols.
     - medium
     - Symbols restart at each code epoch; the last L mod T chips carry no
       symbol and the correlators skip them.
     - specification, Signal format; reference model; not simulated at 128
       taps, where no chip is skipped
   * - C2
     - The peak of a dwell is known only after the next dwell has started, so
       a 128-chip step at the next boundary verifies the wrong window.
     - high
     - Dwells always move to the next window; after a detection a 0-chip step
       returns to the detected window, and verify dwells repeat it.
     - ``workload``: verify on the detected window
   * - C3
     - Scan capture was in no timing mode, so hold between the merged
       domains was never checked.
     - medium
     - The ``shift`` mode leaves ``scan_en`` free with the tester's input
       delay, so shift and capture paths are both timed at both corners.
     - sign-off timing in ``shift``
   * - C4
     - A FIFO error moves the code phase by 2 chips but marks only one window
       invalid.
     - medium
     - The sample timeline never stops, so a front-end reset does not move
       the code phase; a FIFO error in tracking clears lock, goes to LOST
       once the windows that ended before it are decided (the windows it
       touches send nothing) and reacquires, and in search discards the
       dwell.
     - ``fifo``: error during tracking; ``trk_lock_tb`` and ``trk_loss_tb``:
       errors around a window's dump
   * - C5
     - After ``rst_n`` in the middle of an SPI transfer the rest of the
       transfer could write registers.
     - medium
     - After ``rst_n`` the core ignores SPI words until ``spi_cs_n`` has been
       seen high.
     - ``spi``: ``rst_n`` pulsed mid-byte with the host clocking on
   * - C6
     - The model loaded the loops two samples earlier than the RTL, so the
       testbench could not compare the pilot candidate, polarity or loop
       state with the model.
     - medium
     - The specification gives the RTL's tracking timeline (load at
       J0 + 259, carrier updates from ADC sample 2J + 7) and the model
       follows it bit for bit.
     - ``workload``, ``pullin``, ``offbin``: CARRIER_ADJUST, STATUS, soft
       symbols, lock time, candidate and polarity against the model
   * - C7
     - The two fixed latencies (replica read to correlator input at most 4
       cycles, dump to new rates at most 15) were checked only inside the
       RTL.
     - medium
     - The testbench's loop update check compares every CARRIER_ADJUST and
       STATUS read in pull-in and tracking with the model and fails a run
       with none compared. It holds the update within 16 cycles. The replica
       check compares every soft symbol with the model's and fails a run
       with none compared. In RTL runs the latency checks match each code
       word request to the word that reaches a word register in front of the
       correlators, and each correlator dump to the next change of
       ``code_rate`` and ``carrier_adjust`` at the NCOs. They fail a run with
       a word later than 4 cycles, a rate change later than 15 cycles or
       without a dump, or no match at all, and each fails on a bound one
       cycle tighter. They read the RTL's own signals, so the sign-off's
       bench, gate simulation and mutation check run without them.
     - ``workload``, ``pullin``, ``offbin``, ``resets``, ``symreset``,
       ``invalidwin``, ``bist``: loop
       update and replica checks. ``make sim-latency`` at commit 3ac8d80:
       the ten runs ``workload``, ``resets``, ``pullin``, ``offbin``,
       ``pilot``, ``fifo``, ``symreset``, ``invalidwin``, ``bist`` and
       ``contention`` matched 3,135 words, each in 4 cycles (77 in
       ``invalidwin`` to 704 in ``pilot``), and 1,874 dumps to both rates,
       each in 15 cycles (43 to 422). ``make sim-faults``: bounds of 3 and
       14 and a run without tracking fail (run record "Testbench for
       release 1.1", section Fixed latencies).
   * - C8
     - At 96 taps a data transition in the filter span moves the verify
       dwell's peak to the neighbouring bin in about 9% of acquisitions, so
       pull-in can start a whole bin off.
     - medium
     - Every pull-in hands over or enters LOST by its 16th window. A start
       inside one bin hands over, and one beyond enters LOST in most runs and
       searches again (specification, section Pull-in one bin off).
     - ``offbin``: 55 kHz off with residuals of +20 and -20 kHz (lock), and
       79 kHz off (loss, reacquisition, lock); ``trk_lock_tb``: LOST at the
       16th window and the handover after four near windows; the model's
       tests: starts 1.11 bins off lost by the 16th window, a weak pull-in
       handing over at it
   * - C9
     - A reset that lands inside an SPI word handover or a FIFO transfer
       between ``adc_clk`` and ``clk`` could leave a half-written word, a
       corrupt FIFO entry or a stale symbol behind its release.
     - medium
     - Not changed in the RTL. Every reset is asserted asynchronously and
       released through its synchronizer, and SPI words are ignored until
       ``spi_cs_n`` has been seen high.
     - ``resets``: ``rst_n`` of 70 ns in each of the eight ``clk`` cycles
       after the last bit of an SPI word, in each of the four ``clk`` cycles
       of an ``adc_clk`` period with the FIFO running, inside each of the three
       software resets and in each of the four cycles before a symbol reaches
       the port, each followed by register reads and traffic; ``FE_RESET`` in
       each phase of an ``adc_clk`` period in TRACK; a ``test_mode`` reset with
       the FIFO running; releases in each of the four ``clk`` cycles of an
       ``adc_clk`` period, each followed by an acquisition whose loop state
       and symbols match the model, which the run counts. Not covered: a random start state as a run setting
       (two random starts were run by hand), an SPI access in the first cycle
       after ``spi_cs_n`` has been high for 100 ns, and the read direction of
       the SPI handover.
   * - C10
     - The mutation check of release 1.0 left five mutants that no run told
       apart from the RTL: the lock control result gate inverted,
       ``buffer_full`` of the symbol port and ``cap_i`` of the ADC capture
       without reset, ``lc_tracking`` stuck at 1 in the code generator's
       ``select_valid``, and a FIFO ``full`` that never rises.
     - low
     - Not changed in the RTL. The testbench checks three stated behaviours
       that no run had reached: lock control keeps a dwell result that an
       ``ACQ_RESET`` follows, a ``test_mode`` reset clears a symbol that
       waits in the port's buffer, and a FIFO that has filled drops samples
       and flags an overflow when it is read again. The other two change no
       output, which an equivalence proof of each mutated RTL shows. ``cap_i`` reaches a FIFO entry only while ``scan_en`` holds
       the slot gates open in the first ``adc_clk`` cycle after a reset, and
       the write side rewrites every entry before the read side may take it,
       so only the scan chains would show it, and the RTL ties them off. The
       code generator's outputs are used only with ``cg_valid``, which is set
       by the same edge that loads them, and ``lc_tracking`` never falls and
       rises again within two cycles, so the extra load after tracking ends
       is never read.
     - ``resets``: ``ACQ_RESET`` about 6 cycles after the verify dwell's
       result, which must start PULLIN; two ``test_mode`` resets that fall
       2 cycles before a symbol is presented. ``fifo``: ``clk`` stopped for
       28 samples in SEARCH, which must set ``FIFO_ERR``. ``make
       mutant-proofs``: ``cap_i`` and ``select_valid`` mutants equal to the
       RTL at the outputs of their units, from reset with ``scan_en`` low.
       Not covered: an ``ACQ_RESET``
       at other offsets from the result in a run (a sweep by hand passed
       from 1 to 31 cycles after it); a full FIFO within the board's clock
       rules (the 600 ppm offset of the same run recentres the FIFO with
       the write side never seeing it full).

Review of the clock gating (release 1.2)
----------------------------------------

The clock gating of release 1.2 (the specification, section Clock gating) was
reviewed before it was built into the units, by a reader who had no part in
the change and worked only from the requirements and the changed
specification. The reader worked the cases that the change touches: a search
started and aborted, a reacquisition in mid-window, a reset of each domain
while a gate is closed, the first cycle after an enable rises, the integration
buffers' read-add-write loop across a gate's opening, scan shift and capture,
and memory BIST. One fault, eight risks and six questions came back. Each row
gives the finding, what was done, and the unit bench case, fault or run that
covers it. The unit bench faults (``make unit-faults``, in ``make check``)
apply a patch that removes the protection, and the named bench must fail with
the named message or assertion.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A FIFO overflow in TRACK away from a window dump: lock control enters
       LOST and clears the carrier, but the Costas loop's enable has no term
       for the clear, so ``carrier_adjust`` would keep its value and the new
       search run off frequency.
     - fault in the plan's text
     - Not a fault of the RTL: lock control sends the clear as a carrier
       load, and the load is an enable term of the Costas loop. The Costas
       loop asserts that every carrier load lands at the next edge.
     - ``trk_loops_tb``: a clear 300 cycles after the last load; fault
       ``costas_enable_without_carrier_clear``
   * - G2
     - Lock control's enable leaves out one-cycle outputs (the symbol strobe,
       the interrupt events, the pilot reads); one set at the step machine's
       last step would stay high while the gate is closed (one symbol sent
       about 380 times).
     - risk
     - Those outputs are set in steps that never end in idle; lock control
       asserts that its gate is open while any pulse or pilot request is high.
     - ``trk_lock_tb``: one symbol per valid data window; faults
       ``lock_enable_without_track_predict``, ``lock_enable_without_detect``
   * - G3
     - Matched filter: ``tree_valid`` set by a sample strobe in the first
       cycle with the search enable low would stay high behind a closed gate
       (eight hypotheses lost).
     - risk
     - Shown not to occur: ``tree_valid`` is set only with the enable high,
       and ``enable_seen`` takes the enable at the same edge; assertions in
       the matched filter and the Doppler combiner that no strobe is high at
       an edge the gate stops.
     - ``acq_chain_tb``: the enable falling in a sample strobe's cycle; fault
       ``tree_valid_without_search_enable``
   * - G4
     - Memory BIST exit: the clearing of ``bist_done``/``bist_fail`` and the
       fall of ``A_BIST_EN`` come after the synchronized ``bist_en`` falls;
       with the phase idle at the end, they would never happen.
     - risk
     - Shown not to occur: the phase is HOLD until the results clear.
     - ``fe_bist_tb``: a functional write and read through every wrapper
       after each exit, normal and abandoned; fault
       ``bist_enable_without_phase``
   * - G5
     - An SRAM wrapper's read strobe selected by ``bist_en`` would lose a
       functional read in the cycle BIST starts.
     - risk
     - The strobe is the OR of both ports' reads in all seven wrappers.
     - ``fe_bist_tb``: read registers follow the macro outputs under random
       traffic through the BIST entry; fault ``code_read_strobe_without_bist``
   * - G6
     - Gate enables decoded from registers of another reset domain change
       through the registers' clear pins at a software reset, on paths that
       sign-off's timing leaves untimed.
     - risk
     - The layout's clock gate enable report times every core gate's enable
       with the timer's preset and clear arcs on, from the reset stretchers
       too, in func and bist at both corners.
     - ``make gate-enable-timing`` (in ``make signoff``) and its fault
   * - G7
     - The balance target read literally (root gate pin with the ungated
       registers) would make gated registers late by their subtree; no
       insertion budget was given for two gates in series.
     - risk
     - The specification states the target (registers with registers, the
       gate pin early) and the budget; the clock report measures every flop
       and SRAM pin, gated branches included.
     - ``make clock-report``, ``make sram-clock-report`` of the release run
   * - G8
     - The AND that holds the integration buffers' data pins at zero outside
       writes adds a gate to the read-add-write loop.
     - risk
     - Kept: it halves the data pins' toggles at the workload; its slack is
       part of sign-off's slack check.
     - ``acq_integrator_tb``: still data pins; fault
       ``buffer_data_pin_2_stuck``; sign-off, slack
   * - G9
     - The SPI slave's arming term on the wrong level of the synchronized
       ``spi_cs_n`` would leave SPI dead after reset.
     - question
     - Confirmed: the term arms while ``spi_cs_n`` is high.
     - ``fe_spi_tb``: first transfer after ``rst_n`` with ``spi_cs_n`` high,
       and a reset in mid-transfer with it low; fault ``spi_armed_on_select``
   * - G10
     - The FIFO's Gray read copy behind a closed gate after an overflow
       re-centre would show the write side an old pointer.
     - question
     - Shown not to occur: the copy and the pointer step on the same edges,
       and a trailing copy is an enable term; the FIFO asserts it.
     - ``fe_fifo_tb``; fault ``fifo_gray_copy_gated``
   * - G11
     - Nothing checks that every port behaves cycle for cycle as in release
       1.1.
     - question
     - Every run of the testbench is simulated on the release 1.1 RTL and on
       the new RTL, and every output port is compared at every clock edge.
     - ``make lockstep`` and its fault
   * - G12
     - The plan's edge estimates did not add up (code NCO, control units'
       register count).
     - question
     - The unit sections give the edges counted in the workload run.
     - the specification, section Clock gating
   * - G13
     - The text contradicted itself (enable-making registers on ``clk``,
       every unit with a gate, the status outputs' flops).
     - question
     - Text corrected.
     - the specification, sections Clock gating and Status outputs
   * - G14
     - An ``ACQ_RESET`` during a code fetch would fire the matched filter's
       fetch assertion and drop the returning word.
     - question
     - Shown not to occur: the reset lasts 16 cycles and the word returns 3
       cycles after its grant, inside the reset; the next search reloads the
       shadow register.
     - ``acq_chain_tb``: a reset between a word's grant and its return; fault
       ``acq_reset_shorter_than_fetch``
   * - G15
     - The code loop's new rate flag must take the tracker reset.
     - question
     - It does.
     - ``trk_loops_tb``: a tracker reset during tracking; fault
       ``code_rate_flag_without_reset``
