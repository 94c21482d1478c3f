diff --git a/design.json b/design.json
index 95fc772..a73e5cc 100644
--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/lock_detect.sv",
     "rtl/tracker.sv",
     "rtl/rotator.sv",
+    "rtl/sat_count.sv",
     "rtl/vsync.sv"
   ],
   "inc": [],
@@ -58,7 +59,6 @@
     "plusargs": [
       "+test=workload",
       "+test=halfload",
-      "+test=idle",
       "+test=combs",
       "+test=modes",
       "+test=maps",
@@ -67,7 +67,8 @@
       "+test=lock",
       "+test=lock_modes",
       "+test=lock_events",
-      "+test=lock_resets"
+      "+test=lock_resets",
+      "+test=sat_count"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 38973d7..4592e22 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import dataclasses
 import filecmp
 import os
 import sys
@@ -219,6 +220,7 @@ class Run:
         self.maps = []
         self.out = []
         self.all = (1 << num_tx) - 1
+        self.timings = (model.EARLY, model.LATE)
 
     def add(self, cycle, op, a=0, b=0, c=0, mask=None):
         line = Line(model.Command(int(cycle), op, int(a), int(b), int(c)), mask)
@@ -332,8 +334,7 @@ def finish(run):
     order = sorted(range(len(run.lines)), key=lambda index: run.lines[index].command.cycle)
     lines = [run.lines[index] for index in order]
     commands = [line.command for line in lines]
-    results = [model.simulate(run.num_tx, commands, run.fft, run.maps, timing)
-               for timing in (model.EARLY, model.LATE)]
+    results = [model.simulate(run.num_tx, commands, run.fft, run.maps, timing) for timing in run.timings]
     problems = []
     for result in results:
         problems += [f"cycle {cycle}: {text}" for cycle, text in result.hazards]
@@ -1668,6 +1669,243 @@ def build_long_drop_maps(name, num_tx, seed):
     run.end(disable_and_flush(run, begin - PERIOD, run.all))
     return run
 
+# saturation count: counts from 0 to 512, the rounding edges, products that would saturate on subcarriers that form
+# no quotient, a drop, each reset, and reads swept across the write of a new count
+
+# rounded parts at each end of the 16-bit range: the last that fits, and the first beyond it
+EDGES_INSIDE = (32767 * 1024 + 511, -32768 * 1024 - 511)
+EDGES_BEYOND = (32767 * 1024 + 512, -32768 * 1024 - 512)
+
+# received value and reciprocal (xi, xq, ri, rq) saturating the real part, the imaginary part and both, at each sign
+SATURATING = (
+    (32767, 0, 2047, 0),
+    (-32768, 0, 2047, 0),
+    (32767, 0, 0, 2047),
+    (-32768, 0, 0, 2047),
+    (32767, 0, 2047, 2047),
+    (32767, 0, 2047, -2048),
+    (-32768, 0, 2047, -2048),
+    (-32768, 0, 2047, 2047),
+)
+
+# the register file performs a read in cycle H + 3, H being the cycle that ends with the edge of the address
+# handshake: the slave raises the request at the next cfg_clk edge, and the register file performs it in the first
+# cycle in which it sees it
+REGISTER_READ = 3
+
+# window reads performed from 6 cycles before the SYMBOL cycle to 6 after it
+SAT_WINDOW = range(-6, 7)
+
+# two counts whose bits differ in every place, so that a read that mixes them shows
+SAT_PAIR = (512, 511)
+
+
+# A read that meets the write of a new count is judged by the cycle in which the register file reads, which the
+# model otherwise leaves open, as it does the SYMBOL cycle. This run closes both, SYMBOL in gap cycle
+# 20 + 13 x NUM_TX and the read in H + 3, so that every window read has one expected value: the old count up to
+# and including the SYMBOL cycle and the new count after it. The other open delays keep both bounds.
+def exact_timings(num_tx):
+    return tuple(dataclasses.replace(timing, symbol=20 + 13 * num_tx, read=REGISTER_READ)
+                 for timing in (model.EARLY, model.LATE))
+
+
+def counting_layout(num_tx, full):
+    layout = Layout(num_tx)
+    positions = [k for k in range(model.SUBCARRIERS) if full or k % 16 not in (5, 11)]
+    for tx in range(num_tx):
+        layout.assign(tx, [k for k in positions if k % num_tx == tx], num_tx)
+    if not full:
+        for number, k in enumerate(range(11, model.SUBCARRIERS, 16)):
+            layout.kind[k] = Layout.ILLEGAL
+            layout.index[k] = num_tx if number % 2 == 0 else 7
+    return layout
+
+
+# operands whose real or imaginary product is exactly the given value, with the other part far from saturation
+def edge_operands(product, imaginary):
+    x = int(round(product / 2047))
+    rest = product - 2047 * x
+    if imaginary:
+        return x, -rest, -1, 2047
+    return x, rest, 2047, -1
+
+
+def quiet_operands(rng):
+    xi, xq = (int(v) for v in rng.integers(-8192, 8192, 2))
+    ri, rq = (int(v) for v in rng.integers(-1024, 1024, 2))
+    return xi, xq, ri, rq
+
+
+class CountStream:
+    def __init__(self, run, layout, active):
+        self.run = run
+        self.layout = layout
+        self.active = active
+        self.symbol = None
+        self.begin = None
+
+    def counted(self):
+        return [k for k in range(model.SUBCARRIERS)
+                if self.layout.kind[k] == Layout.OWNED and self.active >> self.layout.index[k] & 1]
+
+    # every subcarrier that is not counted gets a product that would saturate
+    def prepare(self, count, forced=None, within=model.SUBCARRIERS):
+        rng = self.run.rng
+        forced = forced or {}
+        counted = self.counted()
+        operands = {k: SATURATING[k % len(SATURATING)] for k in range(model.SUBCARRIERS) if k not in counted}
+        operands.update(forced)
+        free = [k for k in counted if k not in forced and k < within]
+        for number, k in enumerate(sorted(int(k) for k in rng.choice(free, count, replace=False))):
+            operands[k] = SATURATING[number % len(SATURATING)]
+        map_words = []
+        fft_words = []
+        for k in range(model.SUBCARRIERS):
+            xi, xq, ri, rq = operands.get(k) or quiet_operands(rng)
+            map_words.append(model.map_word(ri, rq, self.layout.index[k], self.layout.kind[k] == Layout.NULL))
+            fft_words.append(model.fft_word(xi, xq))
+        self.run.maps.append(map_words)
+        self.symbol = (len(self.run.maps) - 1, fft_words)
+
+    def send_map(self, cycle):
+        self.run.add(cycle, "REF", self.symbol[0], model.SUBCARRIERS, model.SUBCARRIERS - 1)
+
+    # the first symbol after an enable, from its map on
+    def start(self, cycle, irq_enable):
+        run = self.run
+        self.send_map(cycle)
+        run.write(cycle + STEP, model.IRQ_ENABLE, irq_enable)
+        run.write(cycle + 2 * STEP, model.CTRL, 1 | self.active << 8)
+        stub = max(cycle + 4 * STEP, cycle + MAP_CYCLES + MARGIN + 8 - model.MAP_TAKE_GAP)
+        run.add(stub, "FFT", 0, 1, 0)
+        self.begin = stub + 1 + GAP
+
+    # the prepared symbol, and the next one prepared and its map sent in this one
+    def send(self, following=None, beats=model.SUBCARRIERS, window=None):
+        run = self.run
+
+        # a read starts on a cfg_clk edge, so the symbol moves by a cycle where the window needs the other phase
+        read = beats + run.timings[0].symbol + window - REGISTER_READ if window is not None else 0
+        self.begin += (self.begin + read) % 2
+        begin = self.begin
+        run.fft.append(self.symbol[1])
+        run.add(begin, "FFT", len(run.fft) - 1, beats, beats - 1)
+        end = begin + beats - 1
+        if following is not None:
+            self.prepare(*following)
+            self.send_map(begin + MAP_DELAY)
+        if window is not None:
+            run.read(begin + read, model.SAT_COUNT)
+        run.read(end + 1 + 200, model.SAT_COUNT)
+        run.write(end + 1 + 300, model.IRQ_STATUS, event_mask("SYMBOL"))
+        self.begin += PERIOD
+        return begin, end
+
+
+def build_sat_count(name, num_tx, seed):
+    run = Run(name, num_tx, seed)
+    run.timings = exact_timings(num_tx)
+    symbol_bit = event_mask("SYMBOL")
+
+    # the alignment stubs take block 0
+    run.fft.append([0] * model.SUBCARRIERS)
+    layout = counting_layout(num_tx, False)
+    scene = Scene(num_tx, run.rng, layout, [])
+    stream = CountStream(run, layout, run.all)
+    tx_positions = [[k for k in stream.counted() if layout.index[k] == tx] for tx in range(num_tx)]
+
+    # each edge on both parts, at the upper end on transmitter 0 and at the lower end on transmitter 1
+    def edges(products, first):
+        placed = {}
+        for number, product in enumerate(products):
+            for imaginary in (False, True):
+                position = tx_positions[number % num_tx][first + 2 * number + imaginary]
+                placed[position] = edge_operands(product, imaginary)
+        return placed
+
+    inside = edges(EDGES_INSIDE, 8)
+    beyond = edges(EDGES_BEYOND, 40)
+
+    # reset value, then counts of 0 and 1, the edges, each way of saturating and large counts
+    run.read(40, model.SAT_COUNT)
+    stream.prepare(0, inside)
+    cycle = configure(run, scene, 64, symbol_bit, lock=(0, 0))
+    stream.start(cycle, symbol_bit)
+    stream.send((1, inside))
+    stream.send((0, {**inside, **beyond}))
+    stream.send((len(SATURATING),))
+    stream.send((341,))
+    _, end = stream.send((170,))
+    run.write(end + 1 + 240, model.SAT_COUNT, FULL)
+    run.read(end + 1 + 270, model.SAT_COUNT)
+
+    # a symbol dropped for its length after many saturated quotients, then a count from zero again
+    stream.send((256, None, 300))
+    stream.send((3,), beats=300)
+
+    # transmitter 1 inactive with saturated products on its subcarriers, then a disable with its flush
+    stream.active = 1
+    _, end = stream.send((5,))
+    run.write(end + 1 + 40, model.CTRL, 1 | 1 << 8)
+    stream.send((9,))
+    last, _ = stream.send()
+    cycle = disable_and_flush(run, last, 1)
+
+    # every subcarrier counted, after an enable, and reads swept across the writes of 512 and 511
+    run.read(cycle, model.SAT_COUNT)
+    layout = counting_layout(num_tx, True)
+    stream.layout = layout
+    stream.active = run.all
+    for tx in range(num_tx):
+        run.write(cycle + (1 + tx) * STEP, tx_address(tx, model.TX_COMB), layout.comb_word(tx))
+    cycle += (2 + num_tx) * STEP
+    stream.prepare(SAT_PAIR[0])
+    stream.start(cycle, symbol_bit)
+    run.read(stream.begin - 64, model.SAT_COUNT)
+    stream.send((SAT_PAIR[1],))
+    for number, window in enumerate(SAT_WINDOW):
+        stream.send((SAT_PAIR[number % 2],), window=window)
+
+    # core reset in mid-symbol, with a read as the port reopens
+    run.add(stream.begin - PERIOD + 586, "SKP")
+    begin, _ = stream.send()
+    reset = begin + 300
+    run.reset(reset, 1, 8)
+    run.read(reset + 16, model.SAT_COUNT)
+    scene.layout = layout
+    cycle = configure(run, scene, reset + 16 + STEP, symbol_bit, lock=(0, 0))
+    stream.prepare(77)
+    stream.start(cycle, symbol_bit)
+    run.add(stream.begin + 586, "CMP")
+
+    # core reset after the last beat and before SYMBOL, so that count is never written
+    _, end = stream.send((200,))
+    run.read(end + 1 + 40, model.SAT_COUNT)
+    begin, end = stream.send()
+    reset = end + 1 + 12
+    run.reset(reset, 1, 8)
+    run.read(reset + 16, model.SAT_COUNT)
+    cycle = configure(run, scene, reset + 16 + STEP, symbol_bit, lock=(0, 0))
+    stream.prepare(33)
+    stream.start(cycle, symbol_bit)
+
+    # configuration reset in mid-symbol and over the SYMBOL cycle, each with a read as the port reopens
+    stream.send((12,))
+    stream.send((45,))
+    begin, _ = stream.send((100,))
+    run.reset(begin + 300, 2, 4)
+    run.read(begin + 308, model.SAT_COUNT)
+    run.write(begin + 308 + STEP, model.IRQ_ENABLE, symbol_bit)
+    _, end = stream.send((0,))
+    reset = end + 1 + run.timings[0].symbol - 8
+    run.reset(reset, 2, 4)
+    run.read(reset + 8, model.SAT_COUNT)
+    run.write(reset + 8 + STEP, model.IRQ_ENABLE, symbol_bit)
+    last, _ = stream.send()
+    run.end(disable_and_flush(run, last, run.all))
+    return run
+
+
 RUNS = (
     ("workload", build_workload),
     ("halfload", build_halfload),
@@ -1694,6 +1932,7 @@ def generate(num_tx, seed, folder, only=None):
     plan += [("held_boundary", build_held_boundary, num_tx), ("slot_activation", build_slot_activation, num_tx),
              ("slot_activation_tx6", build_slot_activation, 6), ("event_crossing", build_event_crossing, num_tx),
              ("long_drop_maps", build_long_drop_maps, num_tx)]
+    plan += [("sat_count", build_sat_count, num_tx)]
     plan += [("last_beat_writes", build_last_beat_writes, num_tx)]
     for number, (name, builder, count) in enumerate(plan):
         if only and name not in only:
diff --git a/model/vsync_model.py b/model/vsync_model.py
index 145a37a..ab977c9 100644
--- a/model/vsync_model.py
+++ b/model/vsync_model.py
@@ -46,6 +46,7 @@ PARAMS = 0x014
 LOCK_LIMIT = 0x018
 LOCK_CTRL = 0x01C
 LOCK_STATUS = 0x020
+SAT_COUNT = 0x024
 TX_BASE = 0x100
 TX_STRIDE = 0x20
 TX_COMB = 0x00
@@ -105,6 +106,12 @@ def quotient(xi, xq, ri, rq):
     return sat(rnd(pi, 10), 16), sat(rnd(pq, 10), 16)
 
 
+# a part saturates when its rounded value needs more than 16 bits, whatever its unrounded value
+def quotient_saturates(xi, xq, ri, rq):
+    rounded = (rnd(xi * ri - xq * rq, 10), rnd(xi * rq + xq * ri, 10))
+    return any(part != sat(part, 16) for part in rounded)
+
+
 def narrow12(value):
     return sat(rnd(value, 4), 12)
 
@@ -336,6 +343,7 @@ class Reception:
     drift: list = None
     bad_index: bool = False
     cancelled: int = 0
+    saturated: int = 0
 
 
 @dataclass
@@ -428,6 +436,7 @@ class Engine:
         self.lock_count = 0
         self.runs = [0] * n
         self.lock_previous = 0
+        self.sat_count = 0
         beats = self.result.beats
         while beats and beats[-1][0] >= cycle:
             beats.pop()
@@ -494,6 +503,8 @@ class Engine:
             return self.lock_count
         if address == LOCK_STATUS:
             return self.lock_status()
+        if address == SAT_COUNT:
+            return self.sat_count
         tx, offset = tx_register(address)
         if tx is None or tx >= n:
             return 0
@@ -755,6 +766,7 @@ class Engine:
         xi, xq = split_fft(word)
         qi, qq = quotient(xi, xq, ri, rq)
         rx.quotients[position] = (qi, qq)
+        rx.saturated += quotient_saturates(xi, xq, ri, rq)
         ci, cq = narrow12(qi), narrow12(qq)
         neighbour = rx.neighbours[index]
         if neighbour is not None and position - neighbour[0] == rx.spacing[index]:
@@ -819,6 +831,12 @@ class Engine:
         self.received += 1
         self.raise_event(cycle, "SYMBOL")
 
+        # the count is taken at the edge that ends the SYMBOL cycle, so a read in that cycle still sees the old one
+        self.schedule(cycle + 1, 0, self.write_sat_count, rx.saturated)
+
+    def write_sat_count(self, cycle, count):
+        self.sat_count = count
+
     # lock detection
 
     def lock_status(self):
diff --git a/rtl/csr.sv b/rtl/csr.sv
index dc48cde..16d0df5 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -47,7 +47,8 @@ module csr #(
   input  logic [24*NUM_TX-1:0]  freq,
   input  logic [16*NUM_TX-1:0]  slope_angle,
   input  logic [16*NUM_TX-1:0]  drift_angle,
-  input  logic [NUM_TX-1:0]     lock_status
+  input  logic [NUM_TX-1:0]     lock_status,
+  input  logic [9:0]            sat_count
 );
 
   // held write copy. A gain or lock rule write that stalls is copied here and performed from the
@@ -451,6 +452,56 @@ module csr #(
     end
   end
 
+  // ECO 2: SAT_COUNT (address 0x024) is read beside the multiplexer of
+  // release 2.0, which returns zero at that address, and its bits join the
+  // response by an AND-OR. A held copy is always a write, so a read acts only
+  // with held clear, and its address is then the request's. With held and
+  // request_write clear no stall applies, so act is incoming, and the select
+  // is formed from registers alone, off the decode paths of writes. The AND-OR is
+  // written as cells, because synthesis otherwise folds it into the
+  // multiplexer, whose paths from the request have the least slack here, and
+  // as two kinds of cell, because the spare island beside the register file
+  // holds five and-or-inverts and six of each plain gate.
+  logic        sat_read;
+  logic [31:0] response_base;
+  logic [31:0] response_next;
+
+  assign sat_read = incoming & ~held & ~request_write & (request_address == 8'h09);
+  assign response_base = act_read ? read_value : 32'd0;
+  assign response_next[31:10] = response_base[31:10];
+
+  for (genvar i = 0; i < 5; i++) begin : g_sat_read_low
+    logic merged_n;
+
+    sg13g2_a21oi_1 u_merge (
+      .A1 (sat_read),
+      .A2 (sat_count[i]),
+      .B1 (response_base[i]),
+      .Y  (merged_n)
+    );
+
+    sg13g2_inv_1 u_invert (
+      .A (merged_n),
+      .Y (response_next[i])
+    );
+  end
+
+  for (genvar i = 5; i < 10; i++) begin : g_sat_read_high
+    logic selected;
+
+    sg13g2_and2_1 u_select (
+      .A (sat_read),
+      .B (sat_count[i]),
+      .X (selected)
+    );
+
+    sg13g2_or2_1 u_merge (
+      .A (response_base[i]),
+      .B (selected),
+      .X (response_next[i])
+    );
+  end
+
   clock_gate u_response_gate (
     .clk         (clk),
     .enable      (act),
@@ -463,7 +514,7 @@ module csr #(
       response_data <= '0;
       response_error <= 1'b0;
     end else begin
-      response_data <= act_read ? read_value : 32'd0;
+      response_data <= response_next;
       response_error <= act_write & refused;
     end
   end
diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
index feb5d34..8e380cc 100644
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -6,7 +6,9 @@ module input_stage (
   input  logic [31:0] in_data,
   input  logic [23:0] in_recip,
   output logic        out_valid,
-  output logic [31:0] out_quotient
+  output logic [31:0] out_quotient,
+  // ECO 2: the product registers hold a quotient that saturates
+  output logic        out_saturated
 );
 
   // Products are written out as radix-4 Booth rows, because the synthesis
@@ -87,6 +89,26 @@ module input_stage (
     end
   endfunction
 
+  // ECO 2: rnd(value, 10) lies outside -32768..32767, so that sat16 changes
+  // it. Without a carry into bit 15 the rounded value's bits 18:15 are those
+  // of upper, which lie in range when all equal. With the carry (bits 14:0
+  // of upper all set and a round up) they become upper[18:15] + 1, which are
+  // all equal only for upper[18:16] = 111.
+  function automatic logic saturates(input logic [28:0] value);
+    logic        round_up;
+    logic [18:0] upper;
+    logic        carry;
+
+    round_up = value[9] & (~value[28] | (|value[8:0]));
+    upper = value[28:10];
+    carry = round_up & (&upper[14:0]);
+    if (carry) begin
+      saturates = ~(&upper[18:16]);
+    end else begin
+      saturates = (upper[18:15] != 4'b0000) & (upper[18:15] != 4'b1111);
+    end
+  endfunction
+
   logic operand_valid;
   logic product_valid;
 
@@ -156,6 +178,8 @@ module input_stage (
     end
   end
 
+  assign out_saturated = product_valid & (saturates(sum_i) | saturates(sum_q));
+
   // round and saturate
   clock_gate u_result_gate (
     .clk         (clk),
diff --git a/rtl/sat_count.sv b/rtl/sat_count.sv
new file mode 100644
index 0000000..7cd14d6
--- /dev/null
+++ b/rtl/sat_count.sv
@@ -0,0 +1,51 @@
+// ECO 2 (release 2.1): the count of saturated quotients of each received
+// symbol, and SAT_COUNT, which takes the count when SYMBOL is raised. The unit
+// runs on clk itself, with a gate for the count and one for SAT_COUNT, as
+// the spare clock gates and flops that carry it in the layout do.
+module sat_count (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       test_mode,
+  input  logic       saturated,
+  input  logic       symbol_start,
+  input  logic       symbol_done,
+  output logic [9:0] sat_count
+);
+
+  logic       count_clk;
+  logic       value_clk;
+  logic [9:0] count;
+
+  // the count restarts with each symbol whose reception starts, before its
+  // first quotient reaches the product registers, and reaches at most 512
+  clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (symbol_start | saturated),
+    .test_enable (test_mode),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else begin
+      count <= symbol_start ? 10'd0 : count + 10'd1;
+    end
+  end
+
+  clock_gate u_value_gate (
+    .clk         (clk),
+    .enable      (symbol_done),
+    .test_enable (test_mode),
+    .gated_clk   (value_clk)
+  );
+
+  always_ff @(posedge value_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_count <= '0;
+    end else begin
+      sat_count <= count;
+    end
+  end
+
+endmodule
diff --git a/rtl/vsync.sv b/rtl/vsync.sv
index 5e83a08..fdeaa00 100644
--- a/rtl/vsync.sv
+++ b/rtl/vsync.sv
@@ -153,6 +153,7 @@ module vsync #(
   logic [31:0]           lock_limit;
   logic [3:0]            lock_count;
   logic [NUM_TX-1:0]     lock_status;
+  logic [9:0]            sat_count;
   logic                  lock_changed;
   logic                  lock_clock_request;
   logic                  gap_clk;
@@ -203,7 +204,8 @@ module vsync #(
     .freq            (freq),
     .slope_angle     (slope_angle),
     .drift_angle     (drift_angle),
-    .lock_status     (lock_status)
+    .lock_status     (lock_status),
+    .sat_count       (sat_count)
   );
 
   // sequencer
@@ -430,18 +432,31 @@ module vsync #(
   logic              in_enable;
   logic              quotient_valid;
   logic [31:0]       quotient;
+  logic              saturated;
 
   assign in_enable = head_write & receive_window;
 
   input_stage u_input_stage (
-    .clk          (front_clk),
-    .rst_n        (core_reset_n),
-    .test_mode    (test_mode),
-    .in_enable    (in_enable),
-    .in_data      (s_axis_fft_tdata),
-    .in_recip     (head_recip),
-    .out_valid    (quotient_valid),
-    .out_quotient (quotient)
+    .clk           (front_clk),
+    .rst_n         (core_reset_n),
+    .test_mode     (test_mode),
+    .in_enable     (in_enable),
+    .in_data       (s_axis_fft_tdata),
+    .in_recip      (head_recip),
+    .out_valid     (quotient_valid),
+    .out_quotient  (quotient),
+    .out_saturated (saturated)
+  );
+
+  // ECO 2: the saturation count of each received symbol, on clk itself
+  sat_count u_sat_count (
+    .clk           (clk),
+    .rst_n         (core_reset_n),
+    .test_mode     (test_mode),
+    .saturated     (saturated),
+    .symbol_start  (symbol_start),
+    .symbol_done   (tracker_done),
+    .sat_count     (sat_count)
   );
 
   logic              qbuf0_enable;
diff --git a/scripts/properties.mk b/scripts/properties.mk
index c10df65..1828dcc 100644
--- a/scripts/properties.mk
+++ b/scripts/properties.mk
@@ -109,6 +109,14 @@ sim-repair-runs: $(SIM_BUILD)/rtl/Vvsync_tb $(SIM_BUILD)/tx6/Vvsync_tb
 	$(call sim_run,$(SIM_BUILD)/tx6/Vvsync_tb,+test=slot_activation_tx6); \
 	exit $$failed
 
+# the engine enabled without symbols, outside the sign-off bench
+.PHONY: sim-idle
+
+sim-idle: $(SIM_BUILD)/rtl/Vvsync_tb
+	@failed=0; \
+	$(call sim_run,$<,+test=idle); \
+	exit $$failed
+
 # spoiled copies of one RTL file each. Sed expressions that hold a comma are passed by variable name.
 SPOILED_RTL_DIR = $(SIM_BUILD)/spoiled_rtl
 SPOIL_COPY_ACKNOWLEDGED = s/end else if (act \&\& (held_live || !held)) begin/end else if (act) begin/
@@ -182,3 +190,24 @@ sim-repair-runs-bad: $(SPOILED_RTL_DIR)/last_beat_free/Vvsync_tb $(SPOILED_RTL_D
 	$(call spoiled_run,$(SPOILED_RTL_DIR)/fresh_cleared/Vvsync_tb,event_crossing,irq 0. expected 1|read of 008); \
 	$(call spoiled_run,$(SPOILED_RTL_DIR)/discard_kept/Vvsync_tb,long_drop_maps,mismatch on out.hex|read of 010); \
 	exit $$failed
+
+# the sat_count run on an input stage that also forms the quotients of null subcarriers, on a SAT_COUNT that takes
+# the count one cycle after the SYMBOL cycle, and on a count unit that the configuration reset clears. Each must
+# fail on its SAT_COUNT reads.
+SPOIL_SAT_NULLS = s/assign in_enable = head_write \& receive_window;/assign in_enable = (head_write | head_null) \& receive_window;/
+SPOIL_SAT_LATE = s/(symbol_done)/(symbol_done_late)/; s/^  logic \[9:0\] count;/&\n  logic       symbol_done_late;\n\n  always_ff @(posedge clk) symbol_done_late <= symbol_done;/
+SPOIL_SAT_CFG_RESET = /u_sat_count (/,/);/s/(core_reset_n)/(core_reset_n \& cfg_reset_n)/
+
+$(eval $(call spoiled_bench,sat_nulls,vsync.sv,SPOIL_SAT_NULLS))
+$(eval $(call spoiled_bench,sat_late,sat_count.sv,SPOIL_SAT_LATE))
+$(eval $(call spoiled_bench,sat_cfg_reset,vsync.sv,SPOIL_SAT_CFG_RESET))
+
+.PHONY: sim-sat-count-bad
+
+sim-sat-count-bad: $(SPOILED_RTL_DIR)/sat_nulls/Vvsync_tb $(SPOILED_RTL_DIR)/sat_late/Vvsync_tb \
+                   $(SPOILED_RTL_DIR)/sat_cfg_reset/Vvsync_tb
+	@failed=0; \
+	$(call spoiled_run,$(SPOILED_RTL_DIR)/sat_nulls/Vvsync_tb,sat_count,read of 024); \
+	$(call spoiled_run,$(SPOILED_RTL_DIR)/sat_late/Vvsync_tb,sat_count,read of 024); \
+	$(call spoiled_run,$(SPOILED_RTL_DIR)/sat_cfg_reset/Vvsync_tb,sat_count,read of 024); \
+	exit $$failed
diff --git a/tb/models/sg13g2_a21oi_1.v b/tb/models/sg13g2_a21oi_1.v
new file mode 100644
index 0000000..a0d5c45
--- /dev/null
+++ b/tb/models/sg13g2_a21oi_1.v
@@ -0,0 +1,10 @@
+module sg13g2_a21oi_1 (
+  output Y,
+  input  A1,
+  input  A2,
+  input  B1
+);
+
+  assign Y = ~((A1 & A2) | B1);
+
+endmodule
diff --git a/tb/models/sg13g2_and2_1.v b/tb/models/sg13g2_and2_1.v
new file mode 100644
index 0000000..b1d54cf
--- /dev/null
+++ b/tb/models/sg13g2_and2_1.v
@@ -0,0 +1,9 @@
+module sg13g2_and2_1 (
+  output X,
+  input  A,
+  input  B
+);
+
+  assign X = A & B;
+
+endmodule
diff --git a/tb/models/sg13g2_inv_1.v b/tb/models/sg13g2_inv_1.v
new file mode 100644
index 0000000..ffa1bbf
--- /dev/null
+++ b/tb/models/sg13g2_inv_1.v
@@ -0,0 +1,8 @@
+module sg13g2_inv_1 (
+  output Y,
+  input  A
+);
+
+  assign Y = ~A;
+
+endmodule
diff --git a/tb/models/sg13g2_or2_1.v b/tb/models/sg13g2_or2_1.v
new file mode 100644
index 0000000..fa77942
--- /dev/null
+++ b/tb/models/sg13g2_or2_1.v
@@ -0,0 +1,9 @@
+module sg13g2_or2_1 (
+  output X,
+  input  A,
+  input  B
+);
+
+  assign X = A | B;
+
+endmodule
diff --git a/tb/sim.mk b/tb/sim.mk
index c6527c6..821d35c 100644
--- a/tb/sim.mk
+++ b/tb/sim.mk
@@ -3,7 +3,8 @@ SIM_DESIGN ?= design.json
 SIM_JOBS ?= 2
 
 sram_model_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-SIM_MODELS ?= tb/models/sg13g2_slgcp_1.v \
+SIM_MODELS ?= tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_a21oi_1.v tb/models/sg13g2_and2_1.v tb/models/sg13g2_inv_1.v \
+              tb/models/sg13g2_or2_1.v \
               $(sram_model_dir)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(sram_model_dir)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 
diff --git a/tests/model/test_sat_count.py b/tests/model/test_sat_count.py
new file mode 100644
index 0000000..f896b67
--- /dev/null
+++ b/tests/model/test_sat_count.py
@@ -0,0 +1,100 @@
+import os
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
+
+import vsync_model as model  # noqa: E402
+
+LARGEST_INSIDE = 32767 * 1024 + 511
+FIRST_ABOVE = 32767 * 1024 + 512
+SMALLEST_INSIDE = -32768 * 1024 - 511
+FIRST_BELOW = -32768 * 1024 - 512
+
+
+# operands whose real or imaginary product is the given value, the other part far from saturation
+def operands(product, imaginary):
+    x = round(product / 2047)
+    rest = product - 2047 * x
+    xi, xq, ri, rq = (x, -rest, -1, 2047) if imaginary else (x, rest, 2047, -1)
+    products = (xi * ri - xq * rq, xi * rq + xq * ri)
+    assert products[imaginary] == product and abs(products[not imaginary]) < 1 << 22
+    return xi, xq, ri, rq
+
+
+def test_part_that_rounds_to_the_range_end_does_not_saturate():
+    for imaginary in (False, True):
+        for product, rounded in ((LARGEST_INSIDE, 32767), (SMALLEST_INSIDE, -32768)):
+            values = operands(product, imaginary)
+            assert model.quotient(*values)[imaginary] == rounded
+            assert not model.quotient_saturates(*values)
+
+
+def test_part_just_beyond_the_range_saturates():
+    for imaginary in (False, True):
+        for product, clamped in ((FIRST_ABOVE, 32767), (FIRST_BELOW, -32768)):
+            values = operands(product, imaginary)
+            assert model.rnd(product, 10) == clamped + (1 if clamped > 0 else -1)
+            assert model.quotient(*values)[imaginary] == clamped
+            assert model.quotient_saturates(*values)
+
+
+def test_each_part_and_both_saturate_at_each_sign():
+    assert model.quotient_saturates(32767, 0, 2047, 0)
+    assert model.quotient_saturates(-32768, 0, 2047, 0)
+    assert model.quotient_saturates(32767, 0, 0, 2047)
+    assert model.quotient_saturates(-32768, 0, 0, 2047)
+    assert model.quotient(32767, 0, 2047, -2048) == (32767, -32768)
+    assert model.quotient_saturates(32767, 0, 2047, -2048)
+    assert model.quotient(16384, -16384, 1024, 1024) == (32767, 0)
+    assert model.quotient_saturates(16384, -16384, 1024, 1024)
+    assert not model.quotient_saturates(16384, -16383, 1024, 1024)
+    assert not model.quotient_saturates(0, 0, 2047, 2047)
+
+
+def reception(words, mask):
+    rx = model.Reception(start=0, receiving=True, words=words, mask=mask)
+    rx.previous_valid = [False, False]
+    rx.spacing = [1, 1]
+    rx.quotients = [None] * model.SUBCARRIERS
+    rx.neighbours = [None, None]
+    rx.slope = [[0, 0], [0, 0]]
+    rx.drift = [[0, 0], [0, 0]]
+    return rx
+
+
+def test_only_formed_quotients_count():
+    engine = model.Engine(2)
+    full_scale = model.fft_word(32767, 0)
+    entries = [(0, False), (0, True), (2, False), (7, False), (1, False), (0, False)]
+    words = [model.map_word(2047, 2047, index, null) for index, null in entries]
+    rx = reception(words + [0] * (model.SUBCARRIERS - len(words)), 0b01)
+    for position in range(len(entries)):
+        engine.process_beat(rx, position, full_scale)
+    assert rx.saturated == 2
+    assert rx.bad_index
+
+
+def test_count_is_written_at_the_edge_that_ends_the_symbol_cycle():
+    engine = model.Engine(2)
+    rx = reception([0] * model.SUBCARRIERS, 0b11)
+    rx.saturated = 512
+    engine.track(700, rx, [(0, 0), (0, 0)])
+    assert engine.read_register(model.SAT_COUNT) == 0
+    (cycle, _, _, epoch, action, arguments), = [entry for entry in engine.heap if entry[4] == engine.write_sat_count]
+    assert cycle == 701 and epoch == engine.epoch
+    action(cycle, *arguments)
+    assert engine.read_register(model.SAT_COUNT) == 512
+    assert engine.write_register(702, model.SAT_COUNT, 0xFFFFFFFF, 0xF) == model.OKAY
+    assert engine.read_register(model.SAT_COUNT) == 512
+
+
+def test_core_reset_clears_the_count_and_a_write_in_flight():
+    engine = model.Engine(2)
+    engine.sat_count = 300
+    rx = reception([0] * model.SUBCARRIERS, 0b11)
+    rx.saturated = 5
+    engine.track(700, rx, [(0, 0), (0, 0)])
+    engine.reset_core(701)
+    assert engine.read_register(model.SAT_COUNT) == 0
+    stale = [entry for entry in engine.heap if entry[4] == engine.write_sat_count]
+    assert stale and stale[0][3] != engine.epoch
