Pyramid scaler specification
============================

The pyramid scaler takes one video stream of stripes from the cluster's stream switch and returns, at the same pace, a three-octave pyramid, two freely scaled renditions and a stream of lookahead statistics.
The statistics are the variance of 8x8 luma blocks at half scale and a motion search over 16x16 luma blocks at quarter scale.
The block is a flat ASAP7 hard macro with one clock, ``core_clk``, at 943 ps (1.06 GHz), ten 1R1W SRAM macros and about 58,000 placed cells.
Four copies serve one video transcoder, one for each encoder cluster.
Ports, registers and stream formats are in the interface specification, which this document does not repeat.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Ingress
     - ``ingress``
     - beat register, stripe tracking, configuration commands, virtual rows
     - none
   * - Configuration
     - ``config_regs``
     - registers, coefficient tables, readback
     - flip-flops behind a clock gate
   * - Octave stage
     - ``octave_stage`` (three)
     - 2:1 decimation with the 5-tap [1 4 6 4 1]/16 filter
     - octave 1 two 128x64, octave 2 one 128x64, octave 3 one 64x64
   * - Trim engine
     - ``trim_engine`` (two)
     - polyphase 6-tap horizontal and 4-tap vertical resampling
     - two 128x64 each
   * - Variance
     - ``variance_unit``
     - sums of 8x8 blocks of octave 1 luma
     - none
   * - Motion search
     - ``motion_search``
     - full search of quarter-scale blocks from the reference stream
     - two 128x64
   * - Egress
     - ``pyramid_egress``, ``rendition_egress``, ``stats_egress``
     - packing and arbitration of the output streams
     - none
   * - Wrappers
     - ``sram_1r1w``, ``clock_gate``
     - the SRAM macro and the ICG cell
     -

The memories add up to the ten macros, four in the octave stages, four in the trim engines and two in the motion search.

Ingress beats go to octave 1.
Octave 1 feeds octave 2, the variance unit (luma only), the pyramid egress and both trim engines.
Octave 2 feeds octave 3, the pyramid egress and both trim engines.
Each trim engine takes octave 1 or octave 2, as its ``CTRL`` register selects, and drives its own rendition port.
The motion search is fed only by the reference stream, because the stream switch already holds the pyramid and returns each current block with its window.

Octave cascade
--------------

Each octave stage halves its input in both directions.
For an input plane x of width w and height h, the stage first filters each row and keeps every second column,

  g[r][c] = (x[r][2c-2] + 4 x[r][2c-1] + 6 x[r][2c] + 4 x[r][2c+1] + x[r][2c+2] + 8) >> 4,

and then filters the columns and keeps every second row,

  y[k][c] = (g[2k-2][c] + 4 g[2k-1][c] + 6 g[2k][c] + 4 g[2k+1][c] + g[2k+2][c] + 8) >> 4,

for c from 0 to w/2 - 1 and k from 0 to h/2 - 1.
An index outside the plane is replaced by the nearest edge index, so rows and columns at the edge are replicated.
Both passes round half up, and every result is a 10-bit sample.
Octave 1 takes the ingress planes, octave 2 takes octave 1's output and octave 3 takes octave 2's.

The vertical filter keeps two running sums for each column instead of raw rows.
After input row 2k the column holds P = g[2k-2] + 4 g[2k-1] + 6 g[2k] (14 bits) and Q = g[2k] (later g[2k] + 4 g[2k+1], 13 bits).
Row 2k + 2 completes P into output row k and starts the next P from Q.
P is at most 11 x 1023 and Q at most 5 x 1023, so together they take 27 bits, and one 64-bit word holds two columns.
A stage keeps the sums of all three planes at once, because the ingress interleaves luma and chroma rows.
Octave 1 has W/2 luma columns and W/4 in each chroma plane, at most 480 in all, so it needs 240 words, which two 128x64 macros hold.
Octave 2 needs half that, 120 words in one 128x64 macro, and octave 3 needs 60 words in one 64x64 macro.

The top edge needs no extra rows, because rows -2 and -1 equal row 0, and the stage folds them into the first row's weights.
At the bottom, rows h and h + 1 equal row h - 1, so the last output row is completed during the last input row.
The octave stage therefore emits output row k during input row 2k + 2, except the last output row, which it emits during input row h - 1.

Trim engines
------------

A trim engine resamples every plane of its source octave by the ratio 1/step, with steps from 1 to 2 in both directions (ratios from 1/2 to 1).
The source plane has ws columns and hs rows (octave 1: W/2 by H/2 for luma and W/4 by H/4 for chroma; octave 2: half of that).
The luma planes use the ``_LUMA`` origins and both chroma planes the ``_CHROMA`` origins.

Output column j lies at position X = origin_x + j step_x, held exactly with 12 fractional bits.
Its source column is n = X >> 12 and its phase is ph = ((X mod 4096) TRIM_PHASES) >> 12.
Columns exist for j = 0, 1, 2 and so on while n is at most ws - 1.
Output row k lies at Y = origin_y + k step_y, with source row m and phase pv found in the same way, and rows exist while m is at most hs - 1.
A plane with no columns or no rows gives no output.

The horizontal pass filters each source row s,

  h[s][j] = clip((sum over t = 0 to 5 of HCOEF[ph][t] x[s][n - 2 + t] + 32) >> 6),

and the vertical pass filters the horizontal results,

  out[k][j] = clip((sum over t = 0 to 3 of VCOEF[pv][t] h[m - 1 + t][j] + 32) >> 6).

A source index outside the plane is replaced by the nearest edge index, the shift is arithmetic (rounding half up), and clip limits the result to 0 to 1023.
The horizontal result is what the engine's line store keeps, three rows for each output column, two columns to a 64-bit word.
The most columns come at ratio 1 from octave 1 with W = 480, 240 luma and 120 in each chroma plane, and all three planes are kept at once, so the store needs 240 words, 120 in each of its two 128x64 macros.

Rendition timing
~~~~~~~~~~~~~~~~

Every rendition sample leaves exactly L = 9 cycles after its reference beat, for every ratio, phase, origin and source.
The reference beat is the ingress beat that carries the last input sample that the output needs, and the switch's framing depends on this fixed latency.

The reference beat is found through the source sample that holds the output's last taps, in column s = n + 3 and row q = m + 2.

1. Find the ingress row that emits source row q.
   Octave 1 row k of a plane is emitted during ingress row min(2k + 2, h - 1) of that plane, where h is the ingress plane's height.
   Octave 2 row l is emitted during the ingress row that emits octave 1 row min(2l + 2, h1 - 1), where h1 is octave 1's plane height.
2. Within that row, octave 1 sample s is emitted at beat floor((s + 1) / 2), and octave 2 sample s at beat s + 1.
   Octave 1 sample s needs ingress column 2s + 2, which beat floor((2s + 2) / 4) carries, and octave 2 sample s needs octave 1 sample 2s + 2.

A column s at or beyond ws is a replica of the last column.
Its beat lies beyond the row's last beat, and so does the beat of the last real column, s = ws - 1 (beat B from either source).
Such a virtual beat is counted in cycles: beat b of a row of B beats falls b - B + 1 cycles after the cycle of beat B - 1, whether or not the next row has started.
So at the end of a row, a tail of up to four outputs, those with n from ws - 4 to ws - 1, leaves in the cycles just after the row's last beat.
From octave 1 the tail needs beats B and B + 1, and the next row's first output needs its beat 2, so the two never share a cycle.
From octave 2 the tail needs beats B to B + 3 and the next row's first output needs its beat 4.

A row q at or beyond hs is a replica of the last source row, and is emitted during a virtual row.
After the last beat of a stripe, six virtual rows follow back to back, luma 0, luma 1, Cb 0, Cb 1, Cr 0 and Cr 1, with W/4 beats for a luma row and W/8 for a chroma row, one beat each cycle from the cycle after the stripe's last beat.
Source row hs + v of a plane is emitted during that plane's virtual row v, with its samples at the beats that a real row would give them.
At most two output rows of a plane need virtual rows, because the last taps reach m + 2 and m is at most hs - 1.
The ingress holds ``in_tready`` low during the W cycles (2 x W/4 + 4 x W/8) of the virtual rows, so every rendition row has the same latency.

The schedule gives each source sample's events at most two outputs a cycle, since the step is at least one source sample.
Output rows of different planes or rows never share a cycle, because a source row completes at most one output row, and tails end before the next row's first output.

Variance
--------

The variance unit takes octave 1 luma, which is W/2 by H/2, in 8x8 blocks.
For each block it sends the sum of its 64 samples (16 bits) and the sum of their squares (26 bits), exactly, because 64 x 1023 is below 2^16 and 64 x 1023^2 below 2^26.
A block row's records leave in block column order once its eighth row has been filtered.
The unit keeps one accumulator pair for each block column, W/16 of them, so at most 30.

Motion search
-------------

The motion search finds, for each quarter-scale luma block, the vector (dx, dy) with dx from -8 to 8 and dy from -4 to 4 that minimizes the sum of absolute differences::

  SAD(dx, dy) = sum over r < R and i < Wb of | cur[r][i] - ref[r + dy][i + dx] |

where R is the block's height (16, or 4, 8 or 12 in a stripe's last band), Wb is 16 (8 for a half block), cur is the current block and ref the reference picture around it, both as 8-bit samples.
Equal sums are resolved in this order: the smaller ``|dx| + |dy|``, the smaller ``|dy|``, the smaller ``|dx|``, negative dy before positive dy, and negative dx before positive dx.
The engine takes the block shape only from the reference stream's flags, never from the ingress width, because a band's blocks can arrive while the ingress has already moved to another stripe.
From release 1.3 on, the window loader also compares ``ref_tlast`` on every accepted beat with the end of the block by the flags, and a difference sets ``STATUS`` bit 1 (see the interface specification, section STATUS bits).
The block shape still comes from the flags alone, so a wrong ``ref_tlast`` changes no search result.

The search steps through nine dy values, the block's rows, and nine pairs of dx values (dx and dx + 1 from dx = -8; the pair at +8 holds the unused offset +9).
In each step 32 absolute-difference lanes compare the 16 current samples of one row at two offsets, and the 17 sums for the current dy accumulate over the rows.
A full block takes 9 x 16 x 9 = 1,296 cycles.
A half block is searched as 8 samples at four offsets a step, in 9 x 16 x 5 = 720 cycles.

Window store
~~~~~~~~~~~~

The window store is two 128x64 macros.
It holds a ring of 24 rows by 48 columns of reference samples (six 8-column groups a row, 144 words) and two current blocks of 16 rows (32 words each), 208 of the 256 words.
The 24 rows are a block's 16 rows and the four rows above and below it that dy reaches.
Even column groups and the first half of each current row are in one macro, odd groups and the second half in the other, so each macro serves one read a cycle.
A full block's window is four groups of the ring, the next block adds two, and a half block one.

Window loop
~~~~~~~~~~~

A step needs 17 reference samples, which span three words.
The engine keeps the row's raw words in holding registers, and in every step selects the 17 samples by the ring's column base and the search offset, from the SRAM outputs or the held words, and loads them into the lanes' reference register.
The SRAM read, the alignment to the search offset and the reference register load complete in one cycle, and the lanes compare in the next.
The reference row takes two reads from each macro in a row's nine steps, and the current row one more.

Rates
~~~~~

A 2160-row stripe of 480 samples has 480 x 2160 x 1.5 / 4 = 388,800 beats, and its quarter-scale luma holds 7.5 x 33.75 = 253.1 blocks of 16x16.
The search must therefore finish a block every 1,536 cycles to keep pace, which is the specification's search budget.
At the ports, each block's motion record leaves at most 1,536 cycles after the later of its last beat and the previous block's record.
The next block's data loads through the write ports during the search, so only the first block of a band waits, for about 65 cycles, until the last rows of the previous window have been read.
Even that block, at about 1,296 + 65 = 1,361 cycles, stays about 175 cycles within the budget.
At the narrowest widths a half block keeps the search within the band: a 96-wide stripe needs 1,296 + 720 = 2,016 cycles for a band that takes 2,304 ingress cycles.

Pyramid and statistics egress
-----------------------------

In the busiest ingress row all three octaves emit, at 0.5, 0.25 and 0.125 beats a cycle, 0.875 in all against the port's one beat a cycle.
Each octave has a queue of one beat, and a fixed-priority arbiter serves octave 1 first.
Octave 1 completes a beat at most every two cycles and octaves 2 and 3 at most every four, so octave 1 is sent in the cycle after its beat completes, octave 2 within two cycles and octave 3 within four, each before its octave's next beat completes.
Every row ends on its own beat, because an octave 3 chroma row of a width that is an odd multiple of 32 is not a whole number of beats.

The statistics egress sees at most one variance record every 4 cycles and one motion record every 720 cycles, so a two-entry queue for each suffices.
Readback words have the lowest priority.

Latency budget
--------------

The rendition latency counts pipeline registers only, beyond the line and tap delays of the filters.
SRAM reads are issued one cycle ahead of their data from the column counters, so they add no stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - From octave 1
     - From octave 2
   * - Ingress beat register
     - 1
     - 1
   * - Octave 1 horizontal, vertical
     - 2
     - 2
   * - Octave 2 horizontal, vertical, or the registers beside them
     - 2
     - 2
   * - Trim horizontal (products, sum with rounding and clipping)
     - 2
     - 2
   * - Trim vertical (products, sum with rounding and clipping into the port register)
     - 2
     - 2
   * - Total L
     - 9
     - 9

Both sources have the same latency, so the switch's framing does not change with the source.
The octave 1 output reaches the trim engines through registers beside octave 2's two stages.
The coefficients for the next output are selected one cycle ahead from the position counters.
L may be at most 19 cycles, so ten cycles are left for extra multiplier stages if placed timing needs them.

Reset, clocking and test
------------------------

``core_rst_n`` is registered at its pin and distributed through two stages of replicated registers, so the reset takes effect three cycles after it is sampled.
Both ``tready`` registers are cleared directly from the pin and held low until the last distributed stage has released, so no beat is taken while the block is in reset.
Only control state is reset.
The interface specification gives the cycle-by-cycle behaviour.

Clock gates (``clock_gate``, the ICGx1 cell with its test enable on ``scan_en``) cover the coefficient tables, the variance accumulators, the window store interface and each trim engine.
The wrapper ORs the local reset into the enable, because a gated register would otherwise miss the synchronous reset whenever its gate happens to be closed.

Scan is full.
Every flip-flop is replaced by a scan flip-flop after the floorplan, and eight chains from ``scan_in`` to ``scan_out`` are stitched by location after global placement and reordered by clock leaf once the clock tree is built.
The kit's scan flip-flop has only an inverted output, so each chain inverts at every stage, which the flush test (``make scan-flush``) allows for.

The block is one flat level, so there is no hierarchy to time flat and no share of the IR-drop limit to hand to a lower level.

Size
----

The plan estimated about 50,000 placed cells, with ``TRIM_PHASES`` chosen from 8 to 24 to come nearest that figure.
Eight phases is the smallest accepted value and gives the fewest cells (run trial8, runs/trial_synthesis.rst).
Every setting lands above the estimate, because the trim multipliers, the motion search and the configuration registers came out larger than planned, so the estimate was low, and the planned size is now the count at eight phases.

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - Cells
     - Run
   * - After synthesis
     - 55,562 (and the ten SRAMs)
     - full4
   * - Placed, before the clock tree
     - 54,660
     - full4
   * - Final, without taps and fill (sign-off's count)
     - 58,397
     - full4

Placement takes out the buffers that synthesis strings on wide nets and builds its own trees, so the placed count is below the synthesized one.
The clock tree, the scan reorder's repair and hold repair then add about 3,700 cells.
The 4,161 tap cells and the fill are not counted.

The locked count of 100,000 cells is sign-off's bound on size and not the size target.
It is twice the original estimate of 50,000 cells, because synthesis settings alone move a count by half, so it only catches a netlist that has grown out of all proportion.
Sign-off's size check counts the synthesized netlist without buffers and ties (52,204 cells in run full4) and fails it above 1.5 times the locked count.

Power
-----

The grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh whose vertical M9 straps are the block's supply pins.
Signals stay on M1 to M7.
Each SRAM is joined by M5 straps over its M4 supply bars.
The M8 and M9 straps are 1.6 um wide on a 5.4 um pitch for each rail, because the top mesh spreads each bump's current and its resistance sets most of the drop.

Chip integration lands 16 um bump pads on the block's M9 straps, eight a rail, in two rows at y = 25 and 75 um from the die's lower left corner.
The pads are 25 um apart along a row and alternate between the rails, so that each rail has a pad every 50 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres at y = 25 um (x in um)
     - Pad centres at y = 75 um (x in um)
   * - VDD
     - 12.5, 62.5, 112.5, 162.5
     - 37.5, 87.5, 137.5, 187.5
   * - VSS
     - 37.5, 87.5, 137.5, 187.5
     - 12.5, 62.5, 112.5, 162.5

A pad joins every strap of its rail that lies wholly under it, along the 16 um that it covers.
Sign-off feeds each rail at points 2 um apart along those strap sections (``make feed-points`` writes them into the sign-off configuration from the grid).
The static drop must stay within 3% of 0.7 V on each rail at the workload's power.
Up to run route8 the feed points were single points on the strap nearest to x = 25, 75, 125 and 175 um, with both rails at the same places, which no bump map can give.
Sign-off adds 2 mW to each SRAM's own Liberty power, which charges 1.345 pJ for every rising and every falling edge on each of its two clock pins (4 x 1.345 pJ x 1.06 GHz, about 5.7 mW), so the grid over the macro row is sized for about 8 mW a macro, 80 mW in the south strip.
