Design review
=============

The plan was reviewed before any design work by reading the specification's targets and the plan alone and working concrete cases through it.
A second round added six cases from the same reading.
Each row gives the failing case, its severity, the fix now in the specification, and the bench run (``+test=NAME``) or flow run that covers it.
Runs are listed in tests/cases/README.rst and runs/README.rst.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At width 480 and ratio 1 from octave 1, the last five outputs of a row need only replicas of the last input, so they fall due on the row's last beat on a port with two lanes.
     - high
     - An output whose last taps are replicas is timed from the beat at which they would have arrived had the row continued, so the tail leaves in the cycles after the row's last beat, before the next row's first output.
     - ``bottom_rows``, ``ratios_octave1``, ``ratios_octave2``, ``widths``: every sample at its scheduled cycle, at most two a cycle
   * - R2
     - At ratio 1 the last two output rows of a plane need rows below the last one, and sent after the stripe they would leave 132 to 490 cycles late.
     - high
     - Bottom rows are timed from six virtual rows after the stripe's last beat, and the ingress holds ``in_tready`` low during them.
     - ``bottom_rows``: constant latency on every row; the bench checks the W + 32 cycle gap
   * - R3
     - A search step needs 17 samples from three window words, while the two macros give two words a cycle, so a block would take 2,592 cycles.
     - high
     - Raw words are held in registers and a row's words are read in two of nine steps, so a full block takes 1,296 cycles.
     - ``workload``: ``FIGURE search_cycles_per_block``; assertion of one read per macro per cycle in ``motion_search``
   * - R4
     - A 96-wide stripe has 1.5 blocks a band, and whole-block searches take 2,640 cycles against a 2,304-cycle band.
     - medium
     - The right-edge half block is 8 columns wide and searched at four offsets a step in 720 cycles.
     - ``motion_shapes``, ``widths``
   * - R5
     - A 480-wide octave 3 chroma row is 7.5 beats, so without ``pyr_tkeep`` its last beat carries unmarked samples or mixes planes.
     - medium
     - The pyramid stream has ``pyr_tkeep``, and every row ends on its own beat.
     - ``pyramid_framing``: every pyramid beat checked
   * - R6
     - A clock gate that is closed when reset arrives keeps its registers' old state through reset.
     - medium
     - The clock gate wrapper ORs the local reset into the enable.
     - ``reset_mid_stripe``: reset during an odd luma row, next stripe checked bit for bit; four-state reset check
   * - R7
     - A configuration packet after row 10 of a stripe waits for the stripe's outputs, which are queued behind it, so ``in_tready`` never rises.
     - medium
     - A command inside a stripe is accepted and discarded, and sets a sticky error bit that readback returns.
     - ``stray_config``
   * - R8
     - The same quarter-scale rendition from octave 1 at ratio 1/2 and from octave 2 at ratio 1 left three cycles apart.
     - medium
     - Both sources have a latency of 9 cycles, with octave 1's output riding beside octave 2's stages.
     - ``same_output``
   * - R9
     - The octave horizontal stage arrives near 850 to 980 ps while wire-only stages arrive near 300 to 410 ps, against a 120 ps balance limit.
     - medium
     - No stage without logic in the cascade or trim paths, a one-stage vertical filter, transport merged into the first trim stage, and RVT cells in the ingress stage's fan-in (the vt swap stage, doc/flow.rst).
     - stage-balance report on the placed and the final database: every stage within 120 ps on run full2 (runs/full2_signoff.rst); the ingress stage 147.9 ps below the worst on run full4 and 40.9 ps on run full5 with the vt swap stage (runs/full5_vt_swap.rst)
   * - R10
     - Sign-off counts each SRAM at about 7.8 mW (its own clock power plus the 2 mW added), not 2 mW.
     - medium
     - The limit keeps 2 mW added, and the grid over the macro row is sized for about 8 mW a macro.
     - flow drop estimate on the placed grid (runs/grid_drop.rst); sign-off's ``ir`` check on run full2 at the bump pads, 1.69% on VDD (runs/full2_signoff.rst)
   * - R11
     - The size estimate reaches 50,000 cells only at 24 phases, the top of the range.
     - medium
     - One trim engine is synthesized first and the estimate recounted; selects, clones and outline are planned for 24 phases.
     - trial synthesis at 16 and 24 phases (runs/)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan aligned the window words only to the ring's column base and shifted them to the search offset in a second cycle, outside the one-cycle window loop that the specification names.
     - medium
     - The loop selects the 17 samples by column base and search offset from the SRAM outputs or held words and loads the lanes' register in the same cycle.
     - structure of ``motion_search`` and the placed timing of the window loop (runs/)
   * - S2
     - A 2160-row stripe ends in a 12-row quarter-scale band, which the plan did not define, so the engine would read reference rows as picture rows.
     - medium
     - Last-band blocks of 4, 8 or 12 rows are flagged in ``ref_tuser`` and searched over their rows only.
     - ``motion_shapes``
   * - S3
     - After a 480-wide stripe, a 96-wide one reaches the ingress while the old band is still searched, so a shape taken from the ingress width misreads the stream.
     - medium
     - First-of-band, half-block and height flags on each block's first beat give the shape.
     - ``motion_shapes``
   * - S4
     - With reset taking effect three cycles after it is sampled, the ports kept accepting beats that the delayed reset then cleared.
     - medium
     - Both ``tready`` registers are cleared directly from the pin and held low until the last reset stage has released.
     - ``reset_mid_stripe`` and the bench's reset assertions
   * - S5
     - A configuration write sent right after a readback request changed registers that the reply had yet to return.
     - medium
     - No command is accepted until the reply's last word has left.
     - ``stray_config``
   * - S6
     - Equal sums at (-1, +1) and (+1, -1) were not ordered by the tie rule.
     - low
     - After |dx| + |dy|, |dy| and |dx|, negative dy comes first, then negative dx.
     - ``motion_shapes`` (periodic pattern with that tie)

ECO 1: reference framing error
------------------------------

The plan of ECO 1 (doc/eco1.rst) was reviewed before its RTL patch by reading the requirements and that plan alone, working the set pulse across the die, the new port register's clock and budget, scan, reset and the bench limit.
The plan was then fixed as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The start database has a filler on every free site, so new cells legalized with every start cell locked find no site.
     - high
     - The stage removes the fillers first, leaves them out of the start cells, and fills again at the end.
     - the ECO stage's legalization (``check_placement``), ``[frozen]`` placement
   * - E2
     - Copying ``rb_word_q[1]``'s cone leaves the old gates that fed only that bit dead, and removing them breaks a ``[frozen]`` placement that keeps every start cell.
     - medium
     - The stage removes them and lists them, ``[frozen]`` excepts them by name with the reason, and a goal bounds the removed cells.
     - ECO sign-off, ``frozen`` and ``goals``
   * - E3
     - Rerouting a clock leaf that gains a sink moves the arrival at its other sinks, 24 port registers on the reference leaf, and adds loads to the loader registers.
     - medium
     - ``make clock-report`` and ``make eco1-clock-report`` give every port register's arrival before and after; sign-off judges the port band, hold and slew at every register, and the final reports judge register fan-out.
     - ECO sign-off, ``clocks`` and ``slack``; ``make eco1-clock-report``, ``make eco1-final-reports``
   * - E4
     - A block with a wrong number of beats misaligns the loader, so later blocks set the bit again and the plan gave no outcome for a well-framed block after such an error or for a reset inside a block.
     - medium
     - The specification separates a wrong ``ref_tlast`` on a block of the right length, which changes nothing else, from a wrong beat count, which misaligns the loader until ``core_rst_n``, after which the switch starts with a block's first beat.
     - ``ref_framing`` (errors on blocks of the right length, reset at a block boundary)
   * - E5
     - A decode of ``STATUS`` from another register or edge than the read multiplexer's would put bit 1 in the wrong word of a read that starts below ``STATUS`` or wraps from 0xFFF.
     - medium
     - ``fetched_framing_q`` decodes the same ``read_addr_q`` at the same fetch edge as the multiplexer; ``read_addr_q`` moves only when the word is loaded for sending.
     - ``ref_framing`` (two-word reads from 0xFFF that wrap to ``STATUS`` with bit 1 set and clear), ``equiv`` and ``rtl``
   * - E6
     - With only ``STATUS`` read while the bit is set, and ``ref_tlast`` low while ``ref_tvalid`` is low, mutants that drop the address decode or ``accept`` survive, and a set path one cycle off goes unseen.
     - medium
     - The run reads other addresses while the bit is set, drives ``ref_tlast`` with a changing pattern while ``ref_tvalid`` is low, and places bad beats at t = c + 1 and t = c + 2 around a read.
     - ``mutants`` on the patched RTL
   * - E7
     - The readback timing was left until after the RTL, without the beat that counts as the command's, the word spacing under back-pressure, or a write against a read in flight.
     - medium
     - The plan and the interface specification give every edge per word k, state that each beat is one command, and note that no command is accepted while a reply is in flight.
     - ``ref_framing``
   * - E8
     - An added ``SDFHx1`` inverts the rest of its chain, an unconnected scan enable breaks the chain, and an insertion across two leaves or at a chain end risks shift hold.
     - medium
     - Each new register goes after a chained register on its own clock leaf and takes that register's scan enable; the flush traces order and polarity from the final netlist, and sign-off checks shift-mode hold.
     - ``make eco1-scan-flush``, ECO sign-off shift-mode ``slack``
   * - E9
     - The four-state check reads control outputs only, so an unreset ``framing_q`` would pass it.
     - low
     - ``framing_error`` and ``framing_q`` have a synchronous reset, and ``block_done`` is 0 on the first beat after reset because ``expect_first`` is reset.
     - ``ref_framing`` (``STATUS`` read in the first cycle after reset), ``gatesim`` from random starts
   * - E10
     - A leaf named from run full7 stops a rebuild, and a leaf behind a clock gate could drop the one-cycle set pulse.
     - low
     - The stage finds the reference leaf from ``expect_first``'s clock pin and takes other leaves only where the tree reaches ``core_clk`` through buffers.
     - the ECO stage's log, ECO sign-off ``clocks``
