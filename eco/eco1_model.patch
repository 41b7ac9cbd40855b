diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -21,6 +21,8 @@
      - 8x8 block sums, the window store view and the full search with its tie order
    * - ``registers.py``
      - register map, reset values, step clamping, readback values
+   * - ``framing.py``
+     - the reference stream's framing by its flags, the accepting cycles of both streams around each meeting, and ``STATUS`` bit 1 at every read
    * - ``streams.py``, ``content.py``
      - stimulus items, configuration packets, reference blocks, test pictures and coefficient tables
    * - ``gen_cases.py``
@@ -31,5 +33,13 @@
 
    python3 -m pytest tests/model
 
+``STATUS`` bit 1 depends on the cycle of a bad reference beat against the cycle of a ``STATUS`` read or write, and the two streams run independently in the bench.
+A meeting item on the ingress and a held beat on the reference stream start both streams in the same cycle, and from there the model counts the cycles of each beat while its stream is known not to stall.
+It stops with an error when a read or write of ``STATUS`` and a bad beat have no fixed order, and it marks the beats whose cycle it relies on, so that the bench fails a run in which one of them waits.
+A ``STATUS`` word that is not the first of its reply, as in a read that wraps from 0xFFF, is fetched three cycles per word after the first at the earliest and later while records hold the reply back.
+The model bounds its cycle from above only by the next ingress beat, which waits for the reply to leave.
+A reset item may come with a reference stream when every reference beat before it is surely accepted before the reset and a meeting follows it.
+Readback words from before a reset stay in the expected output, and a reset that may cut a reply stops the generator.
+
 While it processes a run, the model checks the rendition schedule against the port rules: at most two samples of one row in a cycle, rows that never interleave, and an order that no idle gap on the ingress can change.
 A stimulus that breaks the ingress format, or reads a coefficient that was never written, stops the generator with an error.
diff -ruN a/model/framing.py b/model/framing.py
--- a/model/framing.py
+++ b/model/framing.py
@@ -0,0 +1,243 @@
+# Reference framing error
+
+from dataclasses import dataclass
+
+from . import motion
+
+# Edges from the accepting edge to the edge at which a bad beat or a STATUS write acts on bit 1
+SET_DELAY = 1
+CLEAR_DELAY = 1
+# A STATUS read returns the bit as it stands after this many edges
+READ_DELAY = 2
+# Each later word of a reply is fetched this many edges after the one before, or later when records hold it back
+WORD_DELAY = 3
+# A reset item fetched at edge e and held low for n cycles clears last at e + n + 3 and resumes at e + n + 4
+RESET_DELAY = 3
+RESET_RESUME = 4
+
+# Allowance for a readback reply to leave and in_tready to rise again
+REPLY_CYCLES = 32
+REPLY_CYCLES_PER_WORD = 4
+
+
+class OrderUnknown(ValueError):
+    pass
+
+
+@dataclass
+class Span:
+    low: int
+    high: int | None
+
+    @property
+    def exact(self):
+        return self.high == self.low
+
+    def plus(self, cycles):
+        return Span(self.low + cycles, None if self.high is None else self.high + cycles)
+
+
+def latest(first, second):
+    if first is None:
+        return second
+    high = None if first.high is None or second.high is None else max(first.high, second.high)
+    return Span(max(first.low, second.low), high)
+
+
+@dataclass
+class Event:
+    kind: str
+    stream: str
+    position: int
+    epoch: int
+    edge: Span
+    floor: int
+    delay: int
+    # A later word of a reply acts at its delay or later, until a beat after the reply bounds it
+    unbounded: bool = False
+    settled: int | None = None
+
+
+class Stream:
+    # Accepting edges of one stream's items, counted from the latest meeting
+    def __init__(self, name):
+        self.name = name
+        self.epoch = 0
+        self.clock = Span(0, 0)
+        # Cycles that the stream has surely spent, for ordering across a meeting
+        self.floor = 0
+        self.arrivals = []
+        self.timed = set()
+
+    def advance(self, cycles):
+        self.clock = self.clock.plus(cycles)
+        self.floor += cycles
+
+    def accept(self, position, gap, ready=None, ready_floor=0):
+        presented = self.clock.plus(gap + 1)
+        accepted = latest(ready, presented)
+        if accepted.exact and accepted == presented:
+            self.timed.add(position)
+        self.clock = accepted
+        self.floor = max(self.floor + gap + 1, ready_floor)
+        return accepted
+
+    def unknown(self):
+        self.clock = Span(self.clock.low, None)
+
+    def meet(self):
+        self.arrivals.append(self.floor)
+        self.epoch += 1
+        self.clock = Span(0, 0)
+
+
+class Status:
+    # STATUS bit 1 from the events of both streams
+    def __init__(self):
+        self.ingress = Stream("ingress")
+        self.reference = Stream("reference")
+        self.events = []
+        self.resets = []
+
+    def event(self, kind, stream, position, accepted, delay):
+        event = Event(kind, stream.name, position, stream.epoch, accepted.plus(delay), stream.floor, delay)
+        self.events.append(event)
+        return event
+
+    def read(self, stream, position, accepted, word):
+        # Only the first word's fetch edge is fixed
+        delay = READ_DELAY + WORD_DELAY * word
+        edge = accepted.plus(delay)
+        if word:
+            edge = Span(edge.low, None)
+        event = Event("read", stream.name, position, stream.epoch, edge, stream.floor, delay, word > 0)
+        self.events.append(event)
+        return event
+
+    def settle(self, stream, accepted):
+        # A beat after a reply waits for its last word, so the reply's reads act before the beat
+        for event in self.events:
+            if event.unbounded and event.settled is None and (event.stream, event.epoch) == (stream.name, stream.epoch):
+                event.edge = Span(event.edge.low, accepted.high)
+                event.settled = stream.floor
+
+    def reset(self, position, cycles):
+        stream = self.ingress
+        low_cycles = max(cycles, 1)
+        fetch = stream.clock
+        event = Event("reset", stream.name, position, stream.epoch, fetch.plus(low_cycles + RESET_DELAY),
+                      stream.floor, low_cycles + RESET_DELAY)
+        self.events.append(event)
+        self.resets.append((stream.epoch, fetch))
+        stream.advance(low_cycles + RESET_RESUME)
+        return event
+
+    def reach(self, event):
+        # Latest edge past the next meeting at which the event can act
+        stream = self.ingress if event.stream == "ingress" else self.reference
+        if event.epoch >= len(stream.arrivals):
+            return None
+        if event.unbounded:
+            return None if event.settled is None else event.settled - stream.arrivals[event.epoch]
+        return event.delay - (stream.arrivals[event.epoch] - event.floor)
+
+    def difference(self, first, second):
+        # Bounds of second's edge less first's, None where unbounded
+        if first.epoch > second.epoch:
+            low, high = self.difference(second, first)
+            return (None if high is None else -high), (None if low is None else -low)
+        if first.epoch < second.epoch:
+            reach = self.reach(first)
+            return (None if reach is None else second.edge.low - reach), None
+        low = None if first.edge.high is None else second.edge.low - first.edge.high
+        high = None if second.edge.high is None else second.edge.high - first.edge.low
+        # Use the order of items within one stream
+        if first.stream == second.stream:
+            ordered = second.floor - first.floor + second.delay - first.delay
+            if second.position > first.position:
+                low = ordered if low is None else max(low, ordered)
+            else:
+                high = ordered if high is None else min(high, ordered)
+        return low, high
+
+    def acts_before(self, event, read):
+        low, high = self.difference(event, read)
+        if low is not None and low >= 0:
+            return True
+        if high is not None and high < 0:
+            return False
+        raise OrderUnknown(f"{event.stream} item {event.position} ({event.kind}) and the read at ingress item "
+                           f"{read.position} have no fixed order")
+
+    def set_survives(self, bit_set, other):
+        # True when the set acts after the clear or reset, or with a clear in the same cycle
+        low, high = self.difference(other, bit_set)
+        if low is not None and low > 0:
+            return True
+        if low == 0 and high == 0:
+            return other.kind == "clear"
+        if high is not None and high < 0:
+            return False
+        return None
+
+    def bit(self, read):
+        if not any(event.kind == "set" for event in self.events):
+            return False
+        sets = []
+        others = []
+        for event in self.events:
+            if event.kind != "read" and self.acts_before(event, read):
+                (sets if event.kind == "set" else others).append(event)
+        outcomes = []
+        for bit_set in sets:
+            survives = [self.set_survives(bit_set, other) for other in others]
+            if False in survives:
+                outcomes.append(False)
+            elif None in survives:
+                outcomes.append(None)
+            else:
+                outcomes.append(True)
+        if True in outcomes:
+            return True
+        if None in outcomes:
+            raise OrderUnknown(f"the read at ingress item {read.position} meets a set and a clear of no fixed order")
+        return False
+
+
+def reference_timeline(items, status, meetings):
+    # Epoch of every reference beat, and a set event for each wrongly framed beat
+    stream = status.reference
+    held = 0
+    epochs = []
+    position_in_block = 0
+    block_beats = 0
+    for position, item in enumerate(items):
+        if item.hold:
+            if held >= meetings:
+                raise ValueError(f"reference beat {position} waits for a meeting that the ingress never holds")
+            held += 1
+            stream.meet()
+        if position_in_block == 0:
+            block_beats = motion.block_beat_count(item.tuser)
+        last = position_in_block == block_beats - 1
+        accepted = stream.accept(position, item.gap)
+        epochs.append(stream.epoch)
+        for epoch, fetch in status.resets:
+            if epoch == stream.epoch and (accepted.high is None or accepted.high >= fetch.low):
+                raise ValueError(f"reference beat {position} is not surely accepted before the reset")
+
+        # Compare ref_tlast with the block length from the flags
+        if item.tlast != last:
+            status.event("set", stream, position, accepted, SET_DELAY)
+        position_in_block = 0 if last else position_in_block + 1
+        if last:
+            # the search starts on the block, and ref_tready falls for at least a cycle
+            stream.advance(1)
+            stream.unknown()
+        elif position + 1 < len(items) and items[position + 1].hold:
+            raise ValueError(f"reference beat {position + 1} waits for a meeting inside a block")
+    if position_in_block:
+        raise ValueError("reference stream ends inside a block")
+    if held != meetings:
+        raise ValueError(f"{meetings} meetings on the ingress and {held} held reference beats")
+    return epochs
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,8 @@
 FULL_BLOCK_CYCLES = 1296
 HALF_BLOCK_CYCLES = 720
 READBACK_CYCLES_PER_WORD = 4
+SEARCH_SETTLE_CYCLES = 1800
+SAME_STIMULUS_SETTLE_CYCLES = 4200
 
 
 class Case:
@@ -315,8 +317,144 @@
     return case
 
 
+def framing_block(case, rows, early=(), late=False, gap=0):
+    # One-block reference stripe with ref_tlast high on the early beats and low on the last beat if late
+    picture = case.motion_picture(rows, 16)
+    vectors = random_vectors(case.generator)
+    items = streams.reference_stripe(picture, shifted_block(picture, case.generator, vectors, 2))
+    for beat in early:
+        items[beat].tlast = True
+    if late:
+        items[-1].tlast = False
+    items[0].gap = gap
+    return items
+
+
+def settle(cycles=SEARCH_SETTLE_CYCLES):
+    # Idle items that let the last block's search end
+    items = []
+    while cycles > 0:
+        items += streams.idle(min(cycles, streams.MAXIMUM_GAP))
+        cycles -= streams.MAXIMUM_GAP
+    return items
+
+
+def status_read(gap=0):
+    return streams.packet([streams.read(0x000, 1)], lambda: gap)
+
+
+def status_write(data, gap=0):
+    return streams.packet([streams.write(0x000, data)], lambda: gap)
+
+
+def wrapped_read(gap=0):
+    # two words from 0xFFF, which reads 0, the second one STATUS
+    return streams.packet([streams.read(0xFFF, 2)], lambda: gap)
+
+
+def stray_stripe(case):
+    # A stripe with a discarded write of 3 to STATUS in its third row, which sets bit 0
+    items = streams.stripe_items(case.texture(16, 64))
+    middle = 2 * 16 + 5
+    return items[:middle] + status_write(0x3) + items[middle:]
+
+
+def ref_framing(phases):
+    case = Case("ref_framing", 12)
+
+    def meeting(ingress, reference):
+        reference[0].hold = True
+        case.ingress += streams.meet() + ingress
+        case.reference += reference
+
+    # read at c = 1, first beat high at t = 2, then a stray beat sets bit 0
+    case.ingress += status_read()
+    case.reference += framing_block(case, 4, early=[0], gap=1)
+    case.ingress += streams.idle(8) + stray_stripe(case) + status_read() + settle()
+
+    # reset in mid-stripe, with a late block in its search
+    cut = streams.stripe_items(case.texture(16, 64))[:150]
+    meeting(cut + streams.reset(4), framing_block(case, 8, early=[5], late=True))
+
+    # read in the first cycle after reset at c = 1, bad beat at t = 3
+    meeting(status_read() + streams.idle(16) + status_read() + settle(),
+            framing_block(case, 4, early=[2]))
+
+    # clear bit 1 alone, then a beat high inside a block
+    meeting(status_write(0x2) + status_read() + streams.idle(150) + status_read() + settle(),
+            framing_block(case, 12, early=[40]))
+
+    # clear and late last beat in the same cycle, w = t = 56
+    meeting(status_write(0x2, 55) + status_read() + streams.idle(16) + status_read() + settle(),
+            framing_block(case, 4, late=True))
+
+    # clear a cycle after the set, w = 11, t = 10
+    meeting(status_write(0x2, 10) + status_read() + streams.idle(16) + status_read() + settle(),
+            framing_block(case, 4, early=[9]))
+
+    # clear a cycle before the set, w = 9, t = 10, read at c = t
+    meeting(status_write(0x2, 8) + status_read() + streams.idle(16) + status_read() + settle(),
+            framing_block(case, 4, early=[9]))
+
+    # well-framed block, then each clear alone
+    clears = streams.idle(200) + status_read()
+    clears += stray_stripe(case) + status_read() + status_write(0x1) + status_read()
+    clears += stray_stripe(case) + status_read() + status_write(0x2) + status_read()
+    clears += status_write(0x0) + status_read() + settle()
+    meeting(clears, framing_block(case, 16))
+
+    # first beat high with bit 0 set, then both cleared at once
+    meeting(streams.idle(100) + status_read() + status_write(0x3) + status_read() + settle(),
+            framing_block(case, 4, early=[0]))
+
+    # first beat high held with ref_tready low after a last beat at t = 56, read at c = 56
+    meeting(status_read(55) + settle(), framing_block(case, 4) + framing_block(case, 4, early=[0]))
+
+    # the held beat's error, then bad beats at c + 1 and c + 2 for a read at c = 50
+    reads = status_read() + status_write(0x2, 40) + status_read(7) + streams.idle(16)
+    # three words from STATUS, whose count field has bit 1 set
+    reads += streams.packet([streams.read(0x000, 3)]) + status_read() + status_write(0x2) + status_read() + settle()
+    meeting(reads, framing_block(case, 4, early=[50, 51]))
+
+    # reads that wrap from 0xFFF, a bad first beat at c + 4 for word 1 of the first, then a clear.
+    # A read of STATUS follows the last one, because a beat after a reply bounds its later words
+    # for the meetings that come after.
+    reads = wrapped_read() + wrapped_read(48) + status_write(0x2, 48) + wrapped_read(7) + status_read() + settle()
+    meeting(reads, framing_block(case, 4, early=[0], gap=4))
+
+    # same stimulus with right and wrong framing
+    hcoef, vcoef = smooth(phases, 0.75)
+    case.ingress += streams.meet() + streams.packet(
+        streams.engine_commands(0, source=1, step_x=STEP_THREE_QUARTERS, step_y=STEP_THREE_QUARTERS)
+        + streams.coefficient_commands(0, hcoef, vcoef)
+        + streams.engine_commands(1, source=2, step_x=STEP_UNITY, step_y=STEP_UNITY)
+        + streams.coefficient_commands(1, *smooth(phases, 1.0)))
+    planes = case.texture(16, 96)
+    picture = case.motion_picture(12, 40)
+    vectors = random_vectors(case.generator)
+    current = shifted_block(picture, case.generator, vectors, 2)
+    right = streams.reference_stripe(picture, current)
+    right[0].hold = True
+    case.reference += right
+    case.ingress += streams.stripe_items(planes) + settle(SAME_STIMULUS_SETTLE_CYCLES)
+    wrong = [streams.ReferenceItem(item.gap, item.tlast, item.tuser, item.tdata) for item in right]
+    wrong[0].hold = True
+    blocks = [0] + [index + 1 for index, item in enumerate(right) if item.tlast][:-1]
+    wrong[blocks[0]].tlast = True
+    wrong[blocks[1] - 1].tlast = False
+    wrong[blocks[1] + 20].tlast = True
+    wrong[-1].tlast = False
+    case.ingress += streams.meet() + streams.stripe_items(planes) + settle(SAME_STIMULUS_SETTLE_CYCLES)
+    case.reference += wrong
+
+    # the errors of the wrong copy, read after a last block
+    meeting(streams.idle(100) + status_read() + status_write(0x2) + status_read(),
+            framing_block(case, 4))
+    return case
+
+
 CASES = (workload, widths, ratios_octave1, ratios_octave2, same_output, reset_mid_stripe, stray_config,
-         motion_shapes, bottom_rows, gaps, pyramid_framing)
+         motion_shapes, bottom_rows, gaps, pyramid_framing, ref_framing)
 
 
 # File writer
@@ -325,16 +463,18 @@
     path.write_text("\n".join(hex_lines(words, digits)) + "\n")
 
 
-def ingress_word(item):
+def ingress_word(item, timed=False):
     if not 0 <= item.gap <= streams.MAXIMUM_GAP:
         raise ValueError(f"gap {item.gap} does not fit 8 bits")
-    return (item.kind << 60) | (item.gap << 52) | (int(item.tlast) << 45) | (item.tuser << 40) | item.tdata
+    return ((item.kind << 60) | (item.gap << 52) | (int(timed) << 46) | (int(item.tlast) << 45) | (item.tuser << 40)
+            | item.tdata)
 
 
-def reference_word(item):
+def reference_word(item, timed=False):
     if not 0 <= item.gap <= streams.MAXIMUM_GAP:
         raise ValueError(f"gap {item.gap} does not fit 8 bits")
-    return (item.gap << 72) | (int(item.tlast) << 69) | (item.tuser << 64) | item.tdata
+    return ((item.gap << 72) | (int(timed) << 71) | (int(item.hold) << 70) | (int(item.tlast) << 69)
+            | (item.tuser << 64) | item.tdata)
 
 
 def estimated_cycles(case, expected):
@@ -343,16 +483,23 @@
     ingress += sum(stripe.width + 32 for stripe in expected.stripes)
     ingress += READBACK_CYCLES_PER_WORD * len(expected.readback)
     reference = sum(item.gap + 1 for item in case.reference)
-    blocks = [item.tuser for item, previous in zip(case.reference, [None] + case.reference[:-1])
-              if previous is None or previous.tlast]
+    blocks = []
+    left = 0
+    for item in case.reference:
+        if left == 0:
+            blocks.append(item.tuser)
+            left = motion.block_beat_count(item.tuser)
+        left -= 1
     search = sum(HALF_BLOCK_CYCLES if tuser & motion.HALF_BLOCK else FULL_BLOCK_CYCLES for tuser in blocks)
     return max(ingress, reference, search)
 
 
 def case_files(case, expected):
     return {
-        "ingress.hex": ([ingress_word(item) for item in case.ingress], 16),
-        "reference.hex": ([reference_word(item) for item in case.reference], 20),
+        "ingress.hex": ([ingress_word(item, index in expected.timed_ingress)
+                         for index, item in enumerate(case.ingress)], 16),
+        "reference.hex": ([reference_word(item, index in expected.timed_reference)
+                           for index, item in enumerate(case.reference)], 20),
         "pyr1.hex": (expected.pyramid[0], 13),
         "pyr2.hex": (expected.pyramid[1], 13),
         "pyr3.hex": (expected.pyramid[2], 13),
diff -ruN a/model/pyramid_model.py b/model/pyramid_model.py
--- a/model/pyramid_model.py
+++ b/model/pyramid_model.py
@@ -6,11 +6,12 @@
 
 import numpy as np
 
-from . import motion, octave, registers, schedule, trim, variance
+from . import framing, motion, octave, registers, schedule, trim, variance
 
 KIND_BEAT = 0
 KIND_RESET = 1
 KIND_IDLE = 2
+KIND_MEET = 3
 
 TUSER_CONFIG = 0x01
 TUSER_FIRST_ROW = 0x02
@@ -45,6 +46,7 @@
     tlast: bool
     tuser: int
     tdata: int
+    hold: bool = False
 
 
 @dataclass
@@ -68,6 +70,8 @@
     motion: list = field(default_factory=list)
     readback: list = field(default_factory=list)
     stripes: list = field(default_factory=list)
+    timed_ingress: set = field(default_factory=set)
+    timed_reference: set = field(default_factory=set)
 
 
 def unpack_beat(data):
@@ -166,17 +170,26 @@
         self.expected = Expected()
         self.rendition_samples = [[], []]
         self.earliest_cycle = []
+        self.status = framing.Status()
+        self.status_reads = []
 
     def run(self, ingress_items, reference_items):
-        resets = any(item.kind == KIND_RESET for item in ingress_items)
-        if resets and reference_items:
-            raise ValueError("a reset item would cut the reference stream at an unknown block")
         self.run_ingress(ingress_items)
         for engine in range(2):
             schedule.check_port_order(self.rendition_samples[engine], self.earliest_cycle)
             self.expected.rendition[engine] = [schedule.encode_rendition_sample(sample)
                                                for sample in self.rendition_samples[engine]]
         self.run_reference(reference_items)
+
+        # Add STATUS bit 1 to the replies
+        for word, read in self.status_reads:
+            if self.status.bit(read):
+                self.expected.readback[word] |= 0x2
+
+        # Mark the beats whose cycle the model relies on, when the case pins the streams together
+        if any(item.kind == KIND_MEET for item in ingress_items):
+            self.expected.timed_ingress = self.status.ingress.timed
+            self.expected.timed_reference = self.status.reference.timed
         return self.expected
 
     def run_ingress(self, items):
@@ -185,14 +198,36 @@
         in_stripe = False
         stripe_count = 0
         assembler = None
-        for item in items:
+        timeline = self.status.ingress
+        ready = None
+        ready_floor = 0
+        reply = None
+        for position, item in enumerate(items):
             cycle += item.gap
             if item.kind == KIND_IDLE:
+                timeline.advance(item.gap)
+                continue
+            if item.kind == KIND_MEET:
+                # A reply or stripe gap that may not have ended leaves in_tready unknown after the meeting
+                if ready is not None and (ready.high is None or ready.high > timeline.clock.low + 1):
+                    ready = framing.Span(1, None)
+                else:
+                    ready = None
+                reply = None
+                timeline.meet()
                 continue
             if item.kind == KIND_RESET:
-                # Only what follows a reset is expected
+                if reply is not None and (reply.high is None or reply.high > timeline.clock.low):
+                    raise ValueError(f"the reset at ingress item {position} may cut a readback reply")
+                self.status.reset(position, item.gap)
+                ready = None
+                reply = None
+
+                # Only what follows a reset is expected, but for replies that have left
+                readback = self.expected.readback
                 self.registers.reset()
                 self.expected = Expected()
+                self.expected.readback = readback
                 self.rendition_samples = [[], []]
                 in_stripe = False
                 assembler = None
@@ -202,11 +237,33 @@
             cycle += 1
             index = beat_index
             beat_index += 1
+            accepted = timeline.accept(position, item.gap, ready, ready_floor)
+            self.status.settle(timeline, accepted)
+            ready = None
+            ready_floor = 0
+            reply = None
             if item.tuser & TUSER_CONFIG:
                 if in_stripe:
                     self.registers.set_error()
                 else:
-                    self.command(item.tdata)
+                    words = self.command(item.tdata)
+                    if words:
+                        # in_tready stays low until the reply has left
+                        settle = framing.REPLY_CYCLES + framing.REPLY_CYCLES_PER_WORD * words
+                        high = None if accepted.high is None else accepted.high + settle
+                        ready = framing.Span(accepted.low + 2, high)
+                        ready_floor = timeline.floor + 2
+                        reply = ready
+
+                        # Every STATUS word of the reply, a wrapped one included
+                        address = (item.tdata >> 24) & 0xFFF
+                        first = len(self.expected.readback) - words
+                        for word in range(words):
+                            if (address + word) & 0xFFF == registers.STATUS:
+                                read = self.status.read(timeline, position, accepted, word)
+                                self.status_reads.append((first + word, read))
+                    elif self.clears_framing(item.tdata):
+                        self.status.event("clear", timeline, position, accepted, framing.CLEAR_DELAY)
                 continue
 
             if not in_stripe:
@@ -219,6 +276,8 @@
                 self.stripe_done(stripe, configs)
                 in_stripe = False
                 cycle += stripe.width + INGRESS_BUSY_AFTER_STRIPE
+                ready = accepted.plus(stripe.width + INGRESS_BUSY_AFTER_STRIPE + 1)
+                ready_floor = timeline.floor + stripe.width + INGRESS_BUSY_AFTER_STRIPE + 1
 
     def command(self, data):
         opcode = (data >> 36) & 0xF
@@ -228,12 +287,19 @@
             self.registers.write(address, value)
         elif opcode == registers.OPCODE_READ:
             count = (value & 0xFF) + 1
-            if address + count > 0x1000:
-                raise ValueError("readback runs past the address space")
             for offset in range(count):
-                word = ((address + offset) << 24) | self.registers.read(address + offset)
+                word_address = (address + offset) & 0xFFF
+                word = (word_address << 24) | self.registers.read(word_address)
                 last = offset == count - 1
                 self.expected.readback.append((int(last) << 64) | word)
+            return count
+        return 0
+
+    @staticmethod
+    def clears_framing(data):
+        opcode = (data >> 36) & 0xF
+        address = (data >> 24) & 0xFFF
+        return opcode == registers.OPCODE_WRITE and address == registers.STATUS and bool(data & 0x2)
 
     def stripe_done(self, stripe, configs):
         levels = pyramid_beats(stripe, self.expected)
@@ -245,16 +311,23 @@
         self.expected.stripes.append(stripe)
 
     def run_reference(self, items):
+        meetings = self.status.ingress.epoch
+        epochs = framing.reference_timeline(items, self.status, meetings)
+
+        # Search only the blocks after the last reset, framed by their flags
+        last_reset = max((epoch for epoch, _ in self.status.resets), default=-1)
         search = motion.MotionSearch()
         beats = []
         tuser = 0
-        for item in items:
+        for item, epoch in zip(items, epochs):
+            if epoch <= last_reset:
+                continue
             if not beats:
                 tuser = item.tuser
+                if not self.expected.motion and last_reset >= 0 and not tuser & motion.FIRST_OF_STRIPE:
+                    raise ValueError("the first reference block after a reset does not start a stripe")
             beats.append(item.tdata)
-            if item.tlast:
+            if len(beats) == motion.block_beat_count(tuser):
                 record = search.block_arrived(tuser, beats)
                 self.expected.motion.append(motion.encode_motion_record(record))
                 beats = []
-        if beats:
-            raise ValueError("reference stream ends inside a block")
diff -ruN a/model/streams.py b/model/streams.py
--- a/model/streams.py
+++ b/model/streams.py
@@ -3,8 +3,8 @@
 import numpy as np
 
 from . import motion, registers
-from .pyramid_model import (IngressItem, KIND_BEAT, KIND_IDLE, KIND_RESET, ReferenceItem, TUSER_CONFIG,
-                            TUSER_FIRST_ROW, TUSER_LAST_ROW, TUSER_PLANE_SHIFT)
+from .pyramid_model import (IngressItem, KIND_BEAT, KIND_IDLE, KIND_MEET, KIND_RESET, ReferenceItem,
+                            TUSER_CONFIG, TUSER_FIRST_ROW, TUSER_LAST_ROW, TUSER_PLANE_SHIFT)
 
 ROWS_CODE = {16: 0, 4: 1, 8: 2, 12: 3}
 MAXIMUM_GAP = 255
@@ -74,6 +74,10 @@
     return [IngressItem(KIND_IDLE, cycles)]
 
 
+def meet():
+    return [IngressItem(KIND_MEET)]
+
+
 def engine_commands(engine, enable=True, source=1, step_x=0x1000, step_y=0x1000,
                     origin_x=(0, 0), origin_y=(0, 0)):
     base = registers.ENGINE_BASE[engine]
diff -ruN a/tests/model/test_framing.py b/tests/model/test_framing.py
--- a/tests/model/test_framing.py
+++ b/tests/model/test_framing.py
@@ -0,0 +1,169 @@
+# Reference framing error tests
+
+import numpy as np
+import pytest
+
+from model import framing, gen_cases, streams
+from model.pyramid_model import PyramidModel, ReferenceItem
+
+PHASES = 8
+
+
+def block(early=(), late=False, gap=0, seed=1):
+    generator = np.random.default_rng(seed)
+    picture = generator.integers(0, 256, (4, 16))
+    items = streams.reference_stripe(picture, lambda x0, y0, rows, columns: picture[:rows, :columns])
+    for beat in early:
+        items[beat].tlast = True
+    if late:
+        items[-1].tlast = False
+    items[0].gap = gap
+    return items
+
+
+def status_reads(ingress, reference):
+    expected = PyramidModel(PHASES).run(ingress, reference)
+    return [word & 0xFFFFFF for word in expected.readback]
+
+
+def read(gap=0):
+    return streams.packet([streams.read(0x000, 1)], lambda: gap)
+
+
+def clear(gap=0):
+    return streams.packet([streams.write(0x000, 0x2)], lambda: gap)
+
+
+@pytest.mark.parametrize("offset, seen", [(-1, True), (0, True), (1, True), (2, False), (3, False)])
+def test_read_returns_a_set_up_to_one_cycle_after_it(offset, seen):
+    # read accepted at edge c, bad first beat at edge c + offset
+    read_gap = max(-offset, 0)
+    reads = status_reads(read(read_gap) + streams.idle(64) + read(), block(early=[0], gap=read_gap + offset))
+    assert reads == [2 if seen else 0, 2]
+
+
+@pytest.mark.parametrize("offset, value", [(-1, 2), (0, 2), (1, 0)])
+def test_set_wins_over_a_clear_in_the_same_cycle(offset, value):
+    # bad beat at edge 10, clear at edge 10 + offset
+    reads = status_reads(clear(9 + offset) + streams.idle(64) + read(), block(early=[9]))
+    assert reads == [value]
+
+
+def test_late_last_beat_sets_the_bit():
+    assert status_reads(streams.idle(200) + read(), block(late=True)) == [2]
+    assert status_reads(streams.idle(200) + read(), block()) == [0]
+
+
+def test_clears_act_on_their_own_bit():
+    ingress = streams.idle(200) + streams.packet([streams.write(0x000, 0x1), streams.read(0x000, 1),
+                                                  streams.write(0x000, 0x0), streams.read(0x000, 1),
+                                                  streams.write(0x000, 0x2), streams.read(0x000, 1)])
+    assert status_reads(ingress, block(early=[3])) == [2, 2, 0]
+
+
+def test_framing_comes_from_the_flags():
+    right = block(seed=2) + block(seed=3)
+    wrong = [ReferenceItem(item.gap, item.tlast, item.tuser, item.tdata) for item in right]
+    wrong[0].tlast = True
+    wrong[55].tlast = False
+    wrong[70].tlast = True
+    assert PyramidModel(PHASES).run([], wrong).motion == PyramidModel(PHASES).run([], right).motion
+
+
+def test_order_without_a_meeting_is_refused():
+    # the second block waits for the first one's search, so its cycle is unknown
+    with pytest.raises(framing.OrderUnknown):
+        status_reads(streams.idle(200) + read(), block() + block(early=[4]))
+
+
+def test_meeting_orders_the_streams():
+    second = block(early=[4])
+    second[0].hold = True
+    ingress = read() + streams.idle(64) + streams.meet() + streams.idle(100) + read()
+    assert status_reads(ingress, block() + second) == [0, 2]
+
+
+def test_read_of_three_words_from_status():
+    # the count field of a three-word read has bit 1 set, and only the STATUS word carries the bit
+    ingress = streams.idle(200) + streams.packet([streams.read(0x000, 3)]) + streams.idle(64) + read()
+    assert status_reads(ingress, block(early=[3])) == [2, PHASES, 0, 2]
+
+
+def wrapped_read(gap=0):
+    return streams.packet([streams.read(0xFFF, 2)], lambda: gap)
+
+
+def test_read_that_wraps_to_status():
+    # 0xFFF is unmapped and reads 0, and the STATUS word carries the bit
+    ingress = streams.idle(200) + wrapped_read()
+    assert status_reads(ingress, block(early=[3])) == [0, 2]
+    assert status_reads(ingress, block()) == [0, 0]
+    assert status_reads(streams.idle(200) + clear() + wrapped_read(), block(early=[3])) == [0, 0]
+
+
+def test_wrapped_read_returns_a_set_up_to_four_cycles_after_it():
+    # read accepted at edge c = 1, whose word 1 is fetched at c + 6 or later, bad first beat at c + 4
+    assert status_reads(wrapped_read(), block(early=[0], gap=4)) == [0, 2]
+
+    # a cycle later the outcome depends on the records ahead of the reply
+    with pytest.raises(framing.OrderUnknown):
+        status_reads(wrapped_read(), block(early=[0], gap=5))
+
+
+def test_later_word_has_no_order_across_a_meeting():
+    # records can hold a reply back past the meeting, unlike its first word
+    after = block(early=[0], gap=20, seed=2)
+    after[0].hold = True
+    assert status_reads(read() + streams.meet(), block() + after) == [0]
+    with pytest.raises(framing.OrderUnknown):
+        status_reads(wrapped_read() + streams.meet(), block() + after)
+
+    # a beat after the reply bounds it again
+    assert status_reads(wrapped_read() + read() + streams.meet(), block() + after) == [0, 0, 0]
+
+
+def test_first_beat_held_after_a_last_beat():
+    # read at the edge of a last beat, t = 56, and the next block's bad first beat waits at least a cycle
+    after = block(seed=2)
+    after[0].hold = True
+    ingress = read(55) + streams.idle(64) + streams.meet() + read()
+    assert status_reads(ingress, block() + block(early=[0], seed=3) + after) == [0, 2]
+
+    # a cycle later the order is unknown
+    with pytest.raises(framing.OrderUnknown):
+        status_reads(read(56), block() + block(early=[0], seed=3))
+
+
+def test_reset_with_reference_needs_a_meeting():
+    with pytest.raises(ValueError):
+        PyramidModel(PHASES).run(streams.idle(20) + streams.reset(4) + read(), block() + block())
+
+
+def test_reset_clears_and_keeps_earlier_replies():
+    after = block(early=[2])
+    after[0].hold = True
+    ingress = streams.idle(8) + read() + streams.idle(200) + streams.reset(4) + streams.meet() + read()
+    ingress += streams.idle(64) + read()
+    assert status_reads(ingress, block(early=[0]) + after) == [2, 0, 2]
+
+
+def test_reply_cut_by_a_reset_is_refused():
+    with pytest.raises(ValueError):
+        PyramidModel(PHASES).run(read() + streams.reset(4), [])
+
+
+def test_same_stimulus_with_right_and_wrong_framing():
+    case = gen_cases.ref_framing(PHASES)
+    expected = PyramidModel(PHASES).run(case.ingress, case.reference)
+    assert expected.motion[-7:-4] == expected.motion[-4:-1]
+
+    # the case ends with two equal 96 x 16 stripes
+    flat = [np.zeros((16, 96), dtype=np.int64), np.zeros((8, 48), dtype=np.int64), np.zeros((8, 48), dtype=np.int64)]
+    alone = PyramidModel(PHASES).run(streams.stripe_items(flat), [])
+    for words, stripe in zip(expected.pyramid + [expected.variance], alone.pyramid + [alone.variance]):
+        count = len(stripe)
+        assert words[-2 * count:-count] == words[-count:]
+    for samples in expected.rendition:
+        half = len(samples) // 2
+        position = (1 << 44) - 1
+        assert samples and [word & position for word in samples[:half]] == [word & position for word in samples[half:]]
