Pyramid scaler interface
========================

The pyramid scaler has one clock, ``core_clk``, and one synchronous reset, ``core_rst_n``.
Every port is sampled or driven on the rising edge of ``core_clk``.
A beat is transferred on an edge at which its ``tvalid`` and ``tready`` are both high, and the cycle of a beat is the clock cycle that ends with that edge.
The four egress streams have no ``tready``, because the stream switch always accepts.

Ports
-----

All ports are on the north edge, west to east in the order of this table.
Buses are numbered from bit 0, and bit 0 is the westmost pin of its bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``in_tdata``
     - in
     - 40
     - four 10-bit samples in column order, sample i in bits 10i+9 to 10i
   * - ``in_tuser``
     - in
     - 5
     - beat flags, see `Ingress stream`_
   * - ``in_tlast``
     - in
     - 1
     - last beat of a row, or of a configuration packet (not read on configuration beats)
   * - ``in_tvalid``
     - in
     - 1
     - ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - ingress beat accepted
   * - ``ref_tdata``
     - in
     - 64
     - eight 8-bit samples in column order, sample i in bits 8i+7 to 8i
   * - ``ref_tuser``
     - in
     - 5
     - block flags on a block's first beat, see `Reference stream`_
   * - ``ref_tlast``
     - in
     - 1
     - last beat of a block, checked against the block length from release 1.3 on (see `Reference stream`_)
   * - ``ref_tvalid``
     - in
     - 1
     - reference beat valid
   * - ``ref_tready``
     - out
     - 1
     - reference beat accepted
   * - ``pyr_tdata``
     - out
     - 40
     - four 10-bit samples in column order, sample i in bits 10i+9 to 10i
   * - ``pyr_tuser``
     - out
     - 6
     - octave 1, 2 or 3 (bits 1 to 0), plane (bits 3 to 2), first row (bit 4), last row (bit 5)
   * - ``pyr_tkeep``
     - out
     - 4
     - samples present, from lane 0 upwards
   * - ``pyr_tlast``
     - out
     - 1
     - last beat of a row
   * - ``pyr_tvalid``
     - out
     - 1
     - pyramid beat valid
   * - ``ren0_tdata``
     - out
     - 20
     - two 10-bit samples of rendition 0 in column order, sample i in bits 10i+9 to 10i
   * - ``ren0_tuser``
     - out
     - 4
     - plane (bits 1 to 0), first output row (bit 2), last output row (bit 3)
   * - ``ren0_tkeep``
     - out
     - 2
     - ``01`` for one sample in lane 0, ``11`` for two
   * - ``ren0_tlast``
     - out
     - 1
     - the beat holds the last sample of a row
   * - ``ren0_tvalid``
     - out
     - 1
     - rendition 0 beat valid
   * - ``ren1_tdata``
     - out
     - 20
     - two 10-bit samples of rendition 1, as ``ren0_tdata``
   * - ``ren1_tuser``
     - out
     - 4
     - as ``ren0_tuser``
   * - ``ren1_tkeep``
     - out
     - 2
     - as ``ren0_tkeep``
   * - ``ren1_tlast``
     - out
     - 1
     - as ``ren0_tlast``
   * - ``ren1_tvalid``
     - out
     - 1
     - rendition 1 beat valid
   * - ``stat_tdata``
     - out
     - 64
     - one record (see `Statistics stream`_), bits 63 to 55 always 0
   * - ``stat_tuser``
     - out
     - 2
     - record type: 0 variance, 1 motion, 2 readback
   * - ``stat_tlast``
     - out
     - 1
     - last word of a record or of a readback reply
   * - ``stat_tvalid``
     - out
     - 1
     - statistics word valid
   * - ``core_clk``
     - in
     - 1
     - clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan flop and test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - bit i is the input of scan chain i, not read while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 8
     - bit i is the output of scan chain i, see `Scan ports`_

Ingress stream
--------------

A stripe is W samples wide and H rows high, with W a multiple of 32 from 64 to 480 and H a multiple of 16 from 16 to 2160.
The format is 4:2:0.
Rows are sent in the order luma row 2j, luma row 2j + 1, Cb row j, Cr row j, for j from 0 to H/2 - 1.
A luma row has W/4 beats and a chroma row has W/8 beats.
``in_tlast`` marks the last beat of every row.
The flags in ``in_tuser`` are the same on every beat of a row.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - configuration
     - the beat is a configuration command, not picture data
   * - 1
     - first row
     - the row is the first row of its plane in the stripe
   * - 2
     - last row
     - the row is the last row of its plane in the stripe
   * - 4 to 3
     - plane
     - 0 luma, 1 Cb, 2 Cr

The stripe width W is taken from the number of beats in the stripe's first row.
The stripe ends with the last beat of its last Cr row.
Rows that do not keep to this format give undefined pyramid, rendition and variance output until the next reset.

After the last beat of a stripe, ``in_tready`` is low for W + 32 cycles.
The first W of these cycles carry the virtual rows of the rendition schedule (see the specification, section Rendition timing), and the last 32 let the stripe's outputs leave before a configuration command can change the registers.
Apart from these gaps, reset and readback, ``in_tready`` is high, so a switch that sends without gaps moves four samples every cycle.

Configuration commands
----------------------

A configuration packet is a sequence of beats with ``in_tuser`` bit 0 set, ended by ``in_tlast``.
Every beat is one command, and commands take effect in order.
The block reads only ``in_tdata`` of a configuration beat, so ``in_tlast`` and ``in_tuser`` bits 4 to 1 are ignored there.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39 to 36
     - opcode: 1 write, 2 read; other values are ignored
   * - 35 to 24
     - register address
   * - 23 to 0
     - write data, or for a read the word count less one in bits 7 to 0 (bits 23 to 8 of a read are ignored)

A write stores its data in the register at the address.
A read returns the registers from the address upwards, one word each, on the statistics stream (see `Statistics stream`_).
The address wraps from 0xFFF to 0x000.
Once a read command has been accepted, ``in_tready`` stays low until the last word of its reply has left, so a later command never changes a register that the reply has yet to return, and a second read never meets the first.

Commands are accepted only between stripes.
A configuration beat that arrives after a stripe's first beat and before its last beat is accepted and discarded, and it sets ``STATUS`` bit 0.
The stripe itself is processed as if the beat had not been sent.

Registers
---------

Registers are 24 bits wide.
Bits that the table does not list read as 0, and a write does not store them; only the clamp of ``STEP_X`` and ``STEP_Y`` reads the whole write data.
A read of an unmapped address returns 0 and a write to one is ignored.
The reset value applies after ``core_rst_n``; registers marked "none" keep their value through reset and must be written before use.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``STATUS``
     - 1 to 0
     - 0
     - sticky errors, see `STATUS bits`_
   * - 0x001
     - ``PHASES``
     - 4 to 0
     - 8 (``TRIM_PHASES``)
     - number of coefficient phases, read only
   * - 0x100 + E
     - ``CTRL``
     - 1 to 0
     - 0
     - bit 0 enables the engine, bit 1 selects the source (0 octave 1, 1 octave 2)
   * - 0x101 + E
     - ``STEP_X``
     - 13 to 0
     - 0x1000
     - horizontal step in source samples, 12 fractional bits; the 24-bit write data is clamped to 0x1000 to 0x2000
   * - 0x102 + E
     - ``STEP_Y``
     - 13 to 0
     - 0x1000
     - vertical step in source rows, as ``STEP_X``
   * - 0x103 + E
     - ``ORIGIN_X_LUMA``
     - 23 to 0
     - 0
     - first output column position in luma source samples, 12 fractional bits
   * - 0x104 + E
     - ``ORIGIN_X_CHROMA``
     - 23 to 0
     - 0
     - the same for both chroma planes
   * - 0x105 + E
     - ``ORIGIN_Y_LUMA``
     - 23 to 0
     - 0
     - first output row position in luma source rows, 12 fractional bits
   * - 0x106 + E
     - ``ORIGIN_Y_CHROMA``
     - 23 to 0
     - 0
     - the same for both chroma planes
   * - 0x140 + E + 2p
     - ``HCOEF_LO[p]``
     - 23 to 0
     - none
     - horizontal taps 0, 1 and 2 of phase p in bits 7 to 0, 15 to 8 and 23 to 16
   * - 0x141 + E + 2p
     - ``HCOEF_HI[p]``
     - 23 to 0
     - none
     - horizontal taps 3, 4 and 5 of phase p
   * - 0x180 + E + 2p
     - ``VCOEF_LO[p]``
     - 23 to 0
     - none
     - vertical taps 0, 1 and 2 of phase p
   * - 0x181 + E + 2p
     - ``VCOEF_HI[p]``
     - 7 to 0
     - none
     - vertical tap 3 of phase p

E is 0x000 for trim engine 0 and 0x100 for trim engine 1, and p runs from 0 to ``TRIM_PHASES`` - 1.
Coefficients are signed 8-bit numbers in units of 1/64.
Tap 0 is the leftmost or topmost tap.

STATUS bits
~~~~~~~~~~~

Each bit of ``STATUS`` is sticky and has its own clear.
A write of 1 to one bit leaves the other bit as it is, and a write of 0 changes nothing.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
     - Cleared by
   * - 0
     - configuration error
     - a configuration beat inside a stripe
     - a ``STATUS`` write with data bit 0 set, or ``core_rst_n``
   * - 1
     - reference framing error
     - a reference beat accepted with a wrong ``ref_tlast`` (see `Reference stream`_)
     - a ``STATUS`` write with data bit 1 set, or ``core_rst_n``

Bit 1 exists from release 1.3 on, that is in the design of ECO 1.
Release 1.2 does not read ``ref_tlast``, and its bit 1 always reads 0.

Whether a ``STATUS`` read or write sees a bad reference beat depends on the edges at which the two beats are accepted, and for a read on the records that hold its reply back.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - bad reference beat accepted at edge t, read accepted at edge c whose word k (from 0) is ``STATUS``
     - word k returns bit 1 set when t <= c + 1 + 3k, and as it was before the beat when t >= c + 2 + 3k; for k >= 1 the second limit holds while no record holds the reply back, and when records hold it back, the outcome is either from t = c + 2 + 3k up to two edges before the edge at which word k - 1 leaves, and as before the beat for later t
   * - bad reference beat accepted at edge t, ``STATUS`` write with data bit 1 accepted at edge w
     - the bit is set after both when w <= t, and clear when w >= t + 1
   * - ``STATUS`` read accepted at edge R + 4, the first cycle after a reset
     - the reply returns bit 1 clear, unless a bad beat is accepted at edge R + 4 or R + 5

The case w = t is a set and a clear in the same cycle, and the set wins.
The bench run ``ref_framing`` checks both limits of each rule for reads that start at ``STATUS`` (k = 0).
It also reads two words from 0xFFF, whose word 1 is ``STATUS``, with a bad beat at t = c + 4, with bit 1 set long before, and with it cleared.
No run places the other limit for k = 1, or reads ``STATUS`` as word k >= 2.

Reference stream
----------------

The reference stream carries, for each quarter-scale luma block in turn, the block's current rows and the new columns of its search window.
Samples are the upper 8 bits of the quarter-scale luma samples.
The flags in ``ref_tuser`` are read on the first beat of each block and ignored on its other beats, and ``ref_tlast`` marks the block's last beat.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - first block of stripe
     - the block starts a stripe, so band and block indices restart at 0
   * - 1
     - first block of band
     - the block starts a band, so its window is sent whole
   * - 2
     - half block
     - the block is 8 columns wide
   * - 4 to 3
     - rows
     - block height R: 0 means 16 rows, 1 means 4, 2 means 8, 3 means 12

A block at quarter-scale column x0 and row y0 is sent as follows.

1. The current rows y0 to y0 + R - 1, each as 2 beats (columns x0 to x0 + 15), or 1 beat for a half block.
2. The reference rows y0 - 4 to y0 + R + 3, each with the window columns that the store does not yet hold: 4 beats (columns x0 - 8 to x0 + 23) for the first block of a band, 2 beats (x0 + 8 to x0 + 23) for the other full blocks, and 1 beat (x0 + 8 to x0 + 15) for a half block.

The switch replicates the reference picture's edges for rows and columns outside it.
A band is 16 rows high except the last band of a stripe, whose height is the remainder (4, 8 or 12 rows at quarter scale).
A half block is always the last block of its band and follows a full block.
A block that starts a stripe also starts a band, so bit 0 is only ever sent with bit 1.
The flags and the block height define the number of beats in a block, and ``ref_tlast`` must agree with them.
From release 1.3 on, the block compares ``ref_tlast`` on every accepted beat with that length and sets ``STATUS`` bit 1 when ``ref_tlast`` is high on any beat but the last, the first beat included, or low on the last beat (see `STATUS bits`_).
It still counts the beats by the flags, so a wrong ``ref_tlast`` changes no output other than a ``STATUS`` readback.
Release 1.2 does not read ``ref_tlast``.
``ref_tready`` is low while the window store location of the next beat is still to be read by the search in progress, and never longer than the rest of that search.
After the last beat of a block, ``ref_tready`` is low for at least one cycle, until the search has started on that block.
Apart from these cases and reset, ``ref_tready`` is high.
After a block's last beat, it is high again at the latest in the fourth cycle after the later of that beat's cycle and the cycle in which the previous block's motion record leaves.

Statistics stream
-----------------

Each word is one record, with ``stat_tlast`` set, except that a readback reply sets ``stat_tlast`` only on its last word.
Variance records take priority over motion records, and both over readback words.
A variance record leaves 9 cycles after the ingress beat that completes the last octave 1 sample of its block (see `Pyramid stream`_).
The first word of a readback reply leaves 6 cycles after its read command is accepted, and each later word 3 cycles after the one before, while no record holds the reply back.
Bits not listed are 0.

.. list-table:: Variance record (type 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - sum of the 64 samples
   * - 41 to 16
     - sum of their squares
   * - 46 to 42
     - block column, from 0 at the left of the stripe
   * - 54 to 47
     - block row, from 0 at the top of the stripe

.. list-table:: Motion record (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - sum of absolute differences at the best vector
   * - 20 to 16
     - dx, two's complement, -8 to 8
   * - 24 to 21
     - dy, two's complement, -4 to 4
   * - 27 to 25
     - block index in its band, from 0
   * - 33 to 28
     - band index in its stripe, from 0
   * - 34
     - half block

.. list-table:: Readback word (type 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 23 to 0
     - register value
   * - 35 to 24
     - register address

Pyramid stream
--------------

Each octave row leaves as beats of four samples, and the row's last beat carries ``pyr_tlast``.
Every beat has a ``pyr_tkeep`` of ``1111``, except the last beat of an octave 3 chroma row when W is an odd multiple of 32, which holds two samples and has ``0011``.
A beat never holds samples of two rows, and ``pyr_tuser`` is the same on every beat of a row.
Rows of one octave leave in the order in which the octave produces them.
Beats leave as their octaves complete them, and when beats of several octaves are ready in one cycle, octave 1 leaves first, then 2, then 3.

A beat is complete with its last sample, and each octave sample is complete at one ingress beat.
For octaves 1 and 2, the specification gives that beat (section Rendition timing, steps 1 and 2).
Octave 3 row r of a plane comes from the ingress row that emits octave 2 row min(2r + 2, h2 - 1), where h2 is octave 2's plane height, and its sample s is complete at beat 2s + 3 of that row.
Beats past a row's last beat are counted in cycles as there.
An octave 1 beat leaves 5 cycles after the ingress beat that completes it, an octave 2 beat 7 or 8 cycles after, and an octave 3 beat 9 to 12 cycles after.

.. list-table::
   :header-rows: 1

   * - Octave
     - Luma samples a row
     - Luma rows
     - Chroma samples a row
     - Chroma rows
   * - 1
     - W/2
     - H/2
     - W/4
     - H/4
   * - 2
     - W/4
     - H/4
     - W/8
     - H/8
   * - 3
     - W/8
     - H/8
     - W/16
     - H/16

An octave's rows of one plane leave in row order, and the planes of an octave interleave as the ingress sends them.

Rendition streams
-----------------

An enabled trim engine sends its rows of every plane in the order in which they complete.
An engine whose ``CTRL`` bit 0 is clear sends nothing, and its ``renN_tvalid`` stays low.
The cycle of every sample is fixed by the rendition schedule (see the specification, section Rendition timing).
In each cycle a rendition port carries zero, one or two samples of one row, in column order, one sample always in lane 0.
``renN_tuser`` is the same on every beat of a row: bit 2 marks the plane's first output row and bit 3 its last.
``renN_tlast`` marks the beat that carries the row's last sample.

Reset
-----

``core_rst_n`` is sampled on every rising edge, and it must be held low for at least four cycles.
Let edge 0 be an edge that samples it low, and edge R the first edge after it that samples it high.

.. list-table::
   :header-rows: 1

   * - When
     - What happens
   * - cycle after edge 0
     - ``in_tready`` and ``ref_tready`` are low
   * - edges 3 to R + 2
     - all control state is cleared: counters, queues, valid flags, the window store's occupancy and the registers with a reset value; the egress ``tvalid`` outputs are low from the cycle after edge 3
   * - edge R, the first to sample it high
     - the reset begins to release
   * - cycle after edge R + 3
     - the block runs normally, and ``in_tready`` and ``ref_tready`` are high; a reset ends a stripe's gap and a readback reply, whose remaining words are not sent

A beat presented in the cycle that ends with edge 0 may be accepted, and is then lost with the rest of the state.
A configuration command accepted at edge 0 is discarded: it writes nothing and returns no reply.
No beat is accepted from edge 1 to edge R + 3.
Data in flight, the line stores and the window store contents are not cleared, because every row and block starts from its own first row or first band.
The coefficient registers keep their values.
A reset in mid-stripe ends that stripe, and the switch must start the next stripe from its first row and the next motion band from a block that starts a stripe.
After a reset from power-up, no ``tready`` or ``tvalid`` output is unknown from the cycle after edge R + 3, and no ``tlast``, ``tkeep`` or ``tuser`` output is unknown in a cycle in which its ``tvalid`` is high.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SRAM read and write of the same word in one cycle
     - the read returns the old word; the design never does this in operation
   * - configuration beat inside a stripe
     - accepted, discarded, ``STATUS`` bit 0 set; the stripe is unchanged
   * - reference framing error and a ``STATUS`` write that clears bit 1, acting in the same cycle
     - bit 1 is set (release 1.3 on)
   * - configuration write after a read command
     - waits (``in_tready`` low) until the reply's last word has left, so the reply returns the values at the time of the read
   * - read command during a reply
     - waits in the same way, so replies never overlap
   * - readback word against a variance or motion record
     - the record leaves first, and the reply continues after it; no word is lost
   * - variance record against a motion record
     - the variance record leaves first
   * - reference beats for the next block during a search
     - accepted into store locations that the search no longer reads; a first block of a band loads the rows that the search has passed and waits for the rest
   * - pyramid beats of different octaves
     - octave 1 first, then 2, then 3; rows are never mixed within a beat

Scan ports
----------

In the RTL, ``scan_out`` is tied low and ``scan_in`` is not read, because scan flops and chains are inserted by the layout flow.
The netlist replaces every flip-flop with a scan flip-flop whose scan input is taken while ``scan_en`` is 1, and stitches eight chains from ``scan_in[i]`` to ``scan_out[i]``.
There ``scan_out[i]`` follows the inverted state of the last register of chain i, so it toggles in functional mode, and a gate-level simulation differs from the RTL on it.
On every other port the netlist is equivalent to the RTL with ``scan_en`` at 0.
The integration notes (section Scan) give the chains, their lengths and the shift mode.
