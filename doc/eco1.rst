ECO 1: reference framing error
==============================

Release 1.2 does not read ``ref_tlast``. The reference stream's block length comes from the first beat's flags (``ref_tuser`` bits 4 to 2) and the block height, and an assertion in the RTL compares ``ref_tlast`` with them in simulation only.
A switch that frames a reference block wrongly therefore goes unseen in silicon.
ECO 1 adds a sticky reference framing error to ``STATUS`` bit 1, as a functional change on release 1.2's routed database.
Release 1.2's RTL, flow scripts and settings stay as they are, so ``make`` still rebuilds its database, and the change is a scripted stage on that database.

Behaviour at the ports
----------------------

``STATUS`` bit 1 is set when a reference beat is accepted whose ``ref_tlast`` differs from whether that beat is the last of its block by the first beat's flags and height.
That is ``ref_tlast`` high on any beat but the last, the first beat included, or low on the last beat.

.. list-table::
   :header-rows: 1

   * - Event
     - ``STATUS`` bit 1
   * - reference beat accepted with a wrong ``ref_tlast``
     - set
   * - ``STATUS`` write with data bit 1 set
     - cleared; bit 0 keeps its value unless data bit 0 is also set
   * - both of the above acting in the same cycle
     - set, as for bit 0
   * - ``core_rst_n`` low
     - 0

The block still counts reference beats by the flags, so every output other than a ``STATUS`` readback is the same as release 1.2's for the same inputs, a wrong ``ref_tlast`` included.
The RTL assertion on ``ref_tlast`` is removed, since a wrong one is now defined input.

The bit sees two kinds of fault differently.
A wrong ``ref_tlast`` on a block that has the right number of beats sets the bit and changes nothing else, so the next block is loaded as usual.
A block with a wrong number of beats leaves the loader out of step with the switch, as in release 1.2: the loader takes the next block's beats as the rest of the short block, or the long block's extra beats as a new block with their flags.
The bit is then set at the first beat whose ``ref_tlast`` disagrees, and later blocks can set it again after a clear.
Only ``core_rst_n`` brings the loader back in step, and after it the switch must start with the first beat of a block.

Timing of a readback
--------------------

Cycle numbers below are those of the clock edges that accept a beat or load a register.
Every configuration beat is one command, and the ingress registers it once, so a command whose beat is accepted at edge c reaches the configuration registers at edge c + 1.
A read command accepted at edge c selects its first word at edge c + 2 and takes that word's value at edge f0 = c + 3.
Each later word k is taken two edges after word k - 1 has been loaded for the statistics stream, which is f(k) = c + 3 + 3k while the stream accepts every word at once, and later while it holds the reply back.

A bad reference beat accepted at edge t is registered at edge t by the port register, and sets ``STATUS`` bit 1 at edge t + 1.
A ``STATUS`` word taken at edge f therefore returns bit 1 set when t <= f - 2.
For word k of a read accepted at edge c, that is t <= c + 1 + 3k while no record holds the reply back; the interface specification (section STATUS bits) gives the outcome at the ports.
A ``STATUS`` write accepted at edge w acts at edge w + 1, so a write accepted at the same edge as the bad beat (w = t) meets the set, and the set wins.
A write cannot meet a read in flight, because ``in_tready`` stays low from the cycle after a read command until its reply has left.

The bench run ``ref_framing`` places bad beats at t = c + 1 and t = c + 2 around a read that starts at ``STATUS``.
It also places a bad beat at t = c + 4 for a read of two words from 0xFFF, whose word 1 is ``STATUS``, which is the latest beat that word 1 returns set whatever the records do.
A bad beat at t = c + 5 is not placed, because records may hold that reply back, and the model refuses a case whose outcome is not fixed.

RTL change
----------

The change is a patch in ``eco/`` applied to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``window_loader``
     - new port register and output ``framing_error``, clocked by the ungated core clock, reset by the core reset, loaded every cycle with ``accept & (ref_tlast != block_done)``; the ``ref_tlast`` assertion is removed
   * - ``motion_search``, ``pyramid_scaler``
     - pass ``framing_error`` from the loader to the configuration unit
   * - ``config_regs``
     - new sticky register ``framing_q`` (set by ``framing_error``, cleared by a ``STATUS`` write with data bit 1, set first, reset to 0); new register ``fetched_framing_q``, loaded at the fetch step with ``framing_q`` when the read address ``read_addr_q`` is ``STATUS`` (0x000) and 0 otherwise; bit 1 of the reply word ``rb_word_q`` becomes ``fetched_value_q[1] | fetched_framing_q``

``block_done`` already exists in the loader and depends only on registers (the first beat's flags, the row and beat counters and the phase), and ``ref_tready`` is a register too, so the new port register's input is ``ref_tlast`` and ``ref_tvalid`` through a few gates.
On the first beat after a reset ``expect_first`` is 1, so ``block_done`` is 0 whatever the other registers hold.

Bit 1 is joined to the reply after the fetch step rather than in the 24-bit read multiplexer ahead of it.
In the frozen netlist that multiplexer feeds ``fetched_value_q[1]`` through about 150 gates (every coefficient word of both engines), and changing its input would replace that whole cone in the layout.
The patch instead changes the input of ``rb_word_q[1]`` by one OR gate and adds two small cones.
The reply is the same as with bit 1 in the multiplexer, because ``fetched_framing_q`` decodes the same ``read_addr_q`` at the same fetch edge as the multiplexer's ``STATUS`` decode, ``fetched_value_q[1]`` is 0 for ``STATUS``, and ``fetched_framing_q`` is 0 for every other address.
``read_addr_q`` moves on only when a word is loaded for sending, after its fetch, so a read that starts below ``STATUS`` or wraps from 0xFFF returns bit 1 in the ``STATUS`` word alone.

Registers whose next state changes, which the ECO stage copies from the resynthesized netlist:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Cone
   * - ``u_motion.u_loader.framing_error``
     - window loader
     - ungated core clock, leaf of the reference port registers
     - ``ref_tlast``, ``ref_tvalid``, ``ref_tready`` and the loader's block counters
   * - ``u_config.framing_q``
     - configuration
     - ungated core clock, nearest leaf
     - ``framing_error``, the command registers of the ingress, reset
   * - ``u_config.fetched_framing_q``
     - configuration
     - ungated core clock, nearest leaf
     - ``framing_q``, ``read_addr_q``, the read step
   * - ``u_config.rb_word_q[1]``
     - configuration
     - unchanged
     - ``fetched_value_q[1]``, ``fetched_framing_q``, the send step

Placement and timing
--------------------

In run full7 the loader's registers sit at x = 55 to 64 um, y = 35 to 60 um, the ``STATUS`` error register at (92.5, 52.4) um and the reply registers around (72.5, 66.6) um, on a die of 200.88 x 102.624 um.
The set pulse from ``framing_error`` to ``framing_q`` therefore crosses about 40 um of the die.
At 943 ps a register-to-register path of that length needs no stage of its own, so the port register is the pulse's only stage, and the pulse is not left to repair buffers.

``ref_tlast`` is on the north edge at x = 66.5 um, beside ``ref_tvalid`` (67.0 um) and ``ref_tuser`` (64 to 66 um), about 60 um from the loader.
The specification gives every input 380 ps of the period after the mean clock arrival at the port registers.
The new port register is clocked from the leaf that clocks ``u_motion.u_loader.expect_first``, which takes the first beat's flags, so that its clock arrival is within the 30 ps band around the mean that sign-off allows at port registers.
The stage finds that leaf from the register's clock pin (``clkbuf_leaf_13_clock_root_regs`` in run full7, 24 sinks).
The other new registers take the nearest leaf whose tree reaches ``core_clk`` through buffers alone, never one behind a clock gate, so no gate can drop the one-cycle set pulse.
The pin gets an input buffer like every other input.

Routing a new sink onto a leaf reroutes the leaf's net, which moves the clock arrival at its other sinks by a few picoseconds.
``make clock-report`` and ``make eco1-clock-report`` give every port register's arrival before and after, and sign-off judges the port band, hold and slew at every register.

Scan and reset
--------------

The three new registers are scan flip-flops (``SDFHx1``), as every register of the block is.
Each is stitched in after the nearest register on its own clock leaf that already shifts into another register, so the chain's shift paths stay on one leaf, and its scan enable is taken from that register's.
``SDFHx1`` has only an inverting output, so each added register inverts the rest of its chain once more.
The scan flush traces the chains and their polarity from the final netlist, so it follows the new order, and sign-off checks hold in the shift mode on every scan input.
``framing_error`` and ``framing_q`` have a synchronous reset from the core reset and are 0 after it, so the four-state reset check covers them.
``fetched_framing_q`` has no reset, like ``fetched_value_q``, and is read only after a fetch has loaded it.

Layout stage
------------

The ECO stage starts from release 1.2's final database as ``make`` builds it, and changes nothing but the cones above.

1. Read the resynthesized netlist's cones of the four registers (register names match; gate and net names do not).
2. Remove the fillers, and start an incremental global route from the routed database.
3. Create the cones' gates and the three new registers (as scan flip-flops) in the database, connect the cones' inputs to the nets of the matching registers and ports, and buffer the ``ref_tlast`` input.
4. Remove the gates of ``rb_word_q[1]``'s old cone that no longer drive anything, and list them.
5. Place the new cells near their connections, with every start cell locked, and legalize only the new cells.
6. Connect the clocks as above, and stitch the scan chains.
7. Destroy the wires of every net whose pins changed, finish the incremental global route, and route in detail.
   The router keeps every other wire where it is, and can neither move a kept wire nor always reach a pin beside one.
   A round that stops on a pin without an access point (DRT-1231), or ends with violations, frees the nets on that pin's cell or the nets that the violations name, and the next round routes them as well.
8. Fill and write the final database, netlist and parasitics with release 1.2's own finish script, then time the paths through the new cells at both corners and stop on any miss.

Sign-off
--------

The ECO has its own configuration, ``signoff/pyramid_scaler_eco1.toml``, with the same locked limits, the patched RTL and bench, the resynthesized netlist and the ECO's database.
Its ``[frozen]`` table starts from release 1.2's final database and keeps the ports, pins, pin order, outline and placement, except the old cone cells that the stage removes (listed by name) and the new registers on the clock tree; its ``layers`` keep every layer that the change does not need, M8 and M9 at least.
Its own goals bound the cells added, removed, moved and resized and the nets rerouted, set from the resynthesized patch's size.

Tests
-----

The bench gains one run, ``ref_framing`` (the twelfth of the twelve allowed), whose vectors come from the patched reference model.
It covers ``ref_tlast`` early and late (with the right number of beats), a well-framed block after an error, each clear alone, a set and a clear in the same cycle, ``core_rst_n`` in mid-traffic with the bit set followed by a ``STATUS`` read in the first cycle after reset and a bad beat soon after, and the same stimulus with right and wrong ``ref_tlast`` giving the same pyramid, rendition, variance and motion output.
It also reads other addresses while the bit is set, and reads two words from 0xFFF, so that the reply wraps to ``STATUS`` as its second word, once with the bad beat at the limit above, once with bit 1 set long before and once after a clear.
It drives ``ref_tlast`` with a changing pattern while ``ref_tvalid`` is low, so that a lost address decode or a lost ``accept`` fails it.
The eleven release 1.2 runs pass unchanged on the patched RTL, its netlist and the ECO's netlist.
