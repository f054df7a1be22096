diff -ru -x __pycache__ -x .pytest_cache a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=resets +axi_phase=1 +verilator+rand+reset+2 +verilator+seed+202 +verilator+error+limit+1000",
       "+test=aborts +verilator+error+limit+1000",
       "+test=gaps +verilator+error+limit+1000",
-      "+test=axi +axi_phase=1 +verilator+error+limit+1000"
+      "+test=axi +axi_phase=1 +verilator+error+limit+1000",
+      "+test=counters +axi_phase=0 +verilator+error+limit+1000"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru -x __pycache__ -x .pytest_cache a/model/acm_model.py b/model/acm_model.py
--- a/model/acm_model.py
+++ b/model/acm_model.py
@@ -27,6 +27,18 @@
 LLR_LIMIT = 31
 DELTA_LIMIT = 1 << 17
 
+# Frame counters, in readback order
+COUNTER_NAMES = ("frames_demapped", "frames_aborted", "header_errors")
+DEMAPPED = 0
+ABORTED = 1
+ERRORS = 2
+COUNTER_MASK = 0xFFFF
+
+# Counter write, in clk edges after the axi_clk edge at which write_accept rises (e0)
+HANDSHAKE_DELAY = 2
+DEDUCTION_DELAY = 3
+RESPONSE_DELAY = 4
+
 
 def _round_half_away(value):
     if value < 0:
@@ -424,6 +436,72 @@
     return [(1, k == 0, k == last, i, q) for k, (i, q) in enumerate(symbols)]
 
 
+# Frame counters
+def report_counter(report):
+    """Counter that a report at the status ports adds one to, or None."""
+    if report["kind"] == "abort":
+        return ABORTED
+    if report["kind"] == "frame":
+        return ERRORS if report["header_error"] else DEMAPPED
+    return None
+
+
+def count_edge(count, event, deduction):
+    """A counter after one clk edge: the edge's event is added and its deduction taken."""
+    return (count + event - deduction) & COUNTER_MASK
+
+
+def count_reports(counts, reports, deductions=(), last=None):
+    """Counters after the reports and deductions of the clk edges up to last (all when None).
+
+    deductions holds (edge, counter, value) with the counter's index."""
+    edges = {}
+
+    def step(edge):
+        return edges.setdefault(edge, [[0, None] for _ in COUNTER_NAMES])
+
+    for report in reports:
+        index = report_counter(report)
+        if index is not None and (last is None or report["cycle"] <= last):
+            step(report["cycle"])[index][0] += 1
+    for edge, index, value in deductions:
+        if last is None or edge <= last:
+            if step(edge)[index][1] is not None:
+                raise ValueError("two deductions from %s at edge %d" % (COUNTER_NAMES[index], edge))
+            step(edge)[index][1] = value & COUNTER_MASK
+
+    counts = list(counts)
+    for edge in sorted(edges):
+        for index, (event, value) in enumerate(edges[edge]):
+            if event > 1:
+                raise ValueError("two events for %s at edge %d" % (COUNTER_NAMES[index], edge))
+            counts[index] = count_edge(counts[index], event, value or 0)
+    return counts
+
+
+def counter_write(accept_edge, axi_reset=None, core_reset_edges=()):
+    """Deduction edge and response edge of a counter write, each None where it does not happen.
+
+    accept_edge is the axi_clk edge e0 at which write_accept rises. axi_reset is the
+    cycle in which axi_rst_n falls, after that cycle's clk edge. core_reset_edges holds
+    the clk edges at which the counters are held in core reset."""
+    handshake = accept_edge + HANDSHAKE_DELAY
+    if axi_reset is not None and axi_reset < handshake:
+        return None, None
+
+    # counter_taken resets high and must sample the request low at the handshake
+    # edge, so a counter still in core reset at that edge ignores the request.
+    deduction = accept_edge + DEDUCTION_DELAY
+    if handshake in core_reset_edges or deduction in core_reset_edges:
+        deduction = None
+
+    # bvalid rises on the next axi_clk edge, unless the AXI reset holds it low
+    response = accept_edge + RESPONSE_DELAY
+    if axi_reset is not None and axi_reset < response:
+        response = None
+    return deduction, response
+
+
 # Receiver
 class RunResult:
     def __init__(self):
@@ -461,12 +539,13 @@
     def _entry(self, modcod):
         return self.table.get(modcod, (0, 0, [0, 0, 0, 0]))
 
-    def run(self, cycles, table_changes=None):
+    def run(self, cycles, table_changes=None, deductions=()):
         """Run input cycles (tvalid, tuser, tlast, i, q), cycle 0 first.
 
         table_changes is a dict {cycle: (modcod, entry)} (or a list of them per
         cycle) committed before the capture edge E of frames with E after that
-        cycle, or a callable f(E, modcod) returning the entry a frame sees."""
+        cycle, or a callable f(E, modcod) returning the entry a frame sees.
+        deductions holds the (edge, counter, value) of counter writes."""
         result = RunResult()
         changes = []
         if isinstance(table_changes, dict):
@@ -532,8 +611,11 @@
         for _, modcod, entry in changes[pending:]:
             self.table[modcod] = entry
 
+        # Count the reports at the status ports, with the deductions
         result.reports = _merge_reports(frame_reports, aborts)
-        self.frames_aborted = (self.frames_aborted + len(aborts)) & 0xFFFF
+        counts = [getattr(self, name) for name in COUNTER_NAMES]
+        counts = count_reports(counts, result.reports, deductions)
+        self.frames_demapped, self.frames_aborted, self.header_errors = counts
         result.factors_after = list(self.tracker.factors)
         result.frames_demapped = self.frames_demapped
         result.frames_aborted = self.frames_aborted
@@ -556,9 +638,6 @@
                 word["cycle"] = cycle + LLR_LATENCY + word.pop("index")
             result.llr_words.extend(words)
             self.tracker.update(code, radii, params.a_g, decisions, True)
-            self.frames_demapped = (self.frames_demapped + 1) & 0xFFFF
-        else:
-            self.header_errors = (self.header_errors + 1) & 0xFFFF
 
         # Report the frame
         report = {
diff -ru -x __pycache__ -x .pytest_cache a/tb/acm_backend_tb.sv b/tb/acm_backend_tb.sv
--- a/tb/acm_backend_tb.sv
+++ b/tb/acm_backend_tb.sv
@@ -34,6 +34,14 @@
   // A ready delay of this value raises bready or rready before the valid
   localparam int READY_EARLY = 15;
 
+  // Outcome bits of a counter write that the AXI reset cuts
+  localparam int OUTCOME_CHECKED   = 0;
+  localparam int OUTCOME_HANDSHAKE = 1;
+  localparam int OUTCOME_RESPONSE  = 2;
+
+  // bvalid of a counter write rises this many clk edges after its handshake
+  localparam int COUNTER_RESPONSE = 2;
+
   // Entries that a table group can still take
   localparam logic [1:0] NEW_ENTRY = 2'b01;
   localparam logic [1:0] OLD_ENTRY = 2'b10;
@@ -179,6 +187,8 @@
   int   write_latency = 4;
   int   read_latency = 4;
   int   timed_accept = 0;
+  int   accept_edge = -1;
+  int   response_edge = -1;
   logic [31:0] junk = 32'h1234_5678;
 
   // Command fields
@@ -226,6 +236,18 @@
     return int'(commands[index][207:200]);
   endfunction
 
+  function automatic int command_handshake(int index);
+    return int'(commands[index][227:208]);
+  endfunction
+
+  function automatic logic command_outcome(int index, int bit_index);
+    return commands[index][228 + bit_index];
+  endfunction
+
+  function automatic logic counter_address(logic [11:0] address);
+    return address[11:2] inside {10'h101, 10'h102, 10'h103};
+  endfunction
+
   function automatic logic command_writes(int index);
     return command_op(index) != OP_READ;
   endfunction
@@ -376,6 +398,12 @@
     case_k = int'(info[5]);
     end_cycle = int'(info[6]);
     check_start = int'(info[7]);
+    if (info[8] != 0 && axi_phase != int'(info[8]) - 1) begin
+      $display("case %s is timed for +axi_phase=%0d", case_dir, int'(info[8]) - 1);
+      $display("BENCH FAIL");
+      $finish;
+      return;
+    end
     if (stim_count == 0 || stim_count > MAX_CYCLES || frame_count > MAX_FRAMES || int'(info[2]) > MAX_WORDS
         || report_count > MAX_REPORTS || command_count > MAX_COMMANDS) begin
       $display("case %s is missing or too large", case_dir);
@@ -740,12 +768,15 @@
 
   // Drop every transfer in the AXI reset
   task automatic axi_master_reset();
+    logic dropped;
     if (active && !command_flag(command, FLAG_CUT)) begin
       fail($sformatf("AXI command %0d cut by the AXI reset", command));
     end
-    if (active) begin
-      command++;
-    end else if (command < command_count && command_flag(command, FLAG_CUT) && command_start(command) <= cycle) begin
+    dropped = active || (command < command_count && command_flag(command, FLAG_CUT) && command_start(command) <= cycle);
+    if (dropped && command_outcome(command, OUTCOME_CHECKED)) begin
+      check_cut_write();
+    end
+    if (dropped) begin
       command++;
     end
     active = 1'b0;
@@ -762,6 +793,47 @@
     s_axi_rready = 1'b0;
   endtask
 
+  // Compare a counter write that the AXI reset cuts with its expected outcome
+  task automatic check_cut_write();
+    logic handshake;
+    logic response;
+    int offset;
+    handshake = active && write_accepted;
+    response = active && response_edge >= 0;
+    offset = cycle - (command_handshake(command) - 2);
+    if (handshake != command_outcome(command, OUTCOME_HANDSHAKE)
+        || response != command_outcome(command, OUTCOME_RESPONSE)) begin
+      fail($sformatf("counter write %0d cut by the AXI reset in cycle e0%s%0d: handshake %b response %b, expected %b %b",
+                     command, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, handshake, response,
+                     command_outcome(command, OUTCOME_HANDSHAKE), command_outcome(command, OUTCOME_RESPONSE)));
+    end else begin
+      $display("counter write %0d cut by the AXI reset in cycle e0%s%0d: handshake %b response %b", command,
+               offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, handshake, response);
+    end
+  endtask
+
+  // Time each write response against its handshake
+  task automatic watch_response();
+    logic [11:0] address;
+    int expected;
+    if (!active || !write_accepted || response_edge >= 0 || !s_axi_bvalid) begin
+      return;
+    end
+    response_edge = clk_edges;
+    address = command_addr(command);
+    if (command_op(command) == OP_TIMED || address[11:10] == 2'b00) begin
+      return;
+    end
+    expected = counter_address(address) ? COUNTER_RESPONSE : 0;
+    if (response_edge != accept_edge + expected) begin
+      fail($sformatf("write %03h: bvalid %0d clk edges after the handshake, expected %0d", address,
+                     response_edge - accept_edge, expected));
+    end else if (counter_address(address)) begin
+      $display("counter write %03h of %04h: handshake at edge %0d, bvalid at edge %0d", address,
+               command_wdata(command) & 32'hFFFF, accept_edge, response_edge);
+    end
+  endtask
+
   // Check and take the handshakes of this axi_clk edge
   task automatic axi_handshakes();
     logic write_taken;
@@ -841,6 +913,11 @@
     // Command progress
     if (write_taken) begin
       write_accepted = 1'b1;
+      accept_edge = clk_edges;
+      if (command_handshake(command) != 0 && clk_edges != command_handshake(command)) begin
+        fail($sformatf("write %0d accepted at clk edge %0d, expected %0d", command, clk_edges,
+                       command_handshake(command)));
+      end
       if (command_flag(command, FLAG_FIRST) && clk_edges != start_edge + 2 + write_latency) begin
         fail($sformatf("first write after the AXI reset accepted %0d clk edges after the start, expected %0d",
                        clk_edges - start_edge, 2 + write_latency));
@@ -955,6 +1032,8 @@
       read_done = 1'b0;
       bvalid_edges = 0;
       rvalid_edges = 0;
+      accept_edge = -1;
+      response_edge = -1;
       if (command_flag(command, FLAG_FIRST) && axi_high_edges != 1) begin
         fail($sformatf("AXI command %0d started %0d edges after the AXI reset", command, axi_high_edges));
       end
@@ -1041,6 +1120,7 @@
       if (axi_edge) begin
         axi_reset_seen = axi_rst_n;
         axi_handshakes();
+        watch_response();
       end
       apply_stimulus(cycle);
       if (axi_edge) begin
diff -ru -x __pycache__ -x .pytest_cache a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -27,6 +27,7 @@
 CORE_REGISTERS = [FRAMES_DEMAPPED, FRAMES_ABORTED, HEADER_ERRORS, LAST_REPORT] + [
     FACTOR + 4 * i for i in range(model.FACTOR_COUNT)
 ]
+COUNTERS = {FRAMES_DEMAPPED: model.DEMAPPED, FRAMES_ABORTED: model.ABORTED, HEADER_ERRORS: model.ERRORS}
 
 # Bench command codes and flags
 OP_WRITE = 1
@@ -39,10 +40,24 @@
 CUT = 8
 READY_EARLY = 15
 
+# Outcome of a counter write that the AXI reset cuts
+OUTCOME_CHECKED = 1
+OUTCOME_HANDSHAKE = 2
+OUTCOME_RESPONSE = 4
+
+# A read that waits behind a counter write takes the count from this many cycles after its start
+WRITE_READ_SAMPLE = 8
+
 # Quiet time before a read of a core register, in clk cycles
 SETTLE_FRAME = 1250
 SETTLE_ABORT = 40
 
+# A command that starts on an axi_clk edge raises write_accept two clk edges later
+ACCEPT_DELAY = 2
+
+# The counters leave core reset this many clk edges after the first cycle with rst_n high
+COUNTER_RELEASE = 4
+
 # A CONTROL write inside a frame starts this many cycles after its tuser, well after the header decision
 LATE_CONTROL = 200
 
@@ -79,6 +94,13 @@
 # Default Es/N0: drawn from the constellation's range
 DRAWN = "drawn"
 
+# A frame whose modcod has no table entry, reported like a header error
+UNLOADED = {"modcod": 0x11, "code": 1, "radii": RADII[1], "snr_db": 20.0}
+
+
+def read_target(command):
+    return command["read_address"] if command["op"] == OP_WRITE_READ else command["address"]
+
 
 def entry_words(code, radii):
     w0 = ((code & 7) << 24) | ((radii[1] & 0xFFF) << 12) | (radii[0] & 0xFFF)
@@ -191,6 +213,9 @@
         self.sent = {}
         self.garbage = True
         self.groups = 0
+        self.axi_phase = None
+        self.counter_writes = []
+        self.intervals = []
 
     # Stimulus
     @property
@@ -283,7 +308,7 @@
 
     # AXI commands
     def command(self, op, address, data=0, expect=0, alt=0, flags=0, aw_delay=0, w_delay=0, ready_delay=0,
-                read_address=0, at=None, capture=0, target=0, group=0, exact=False):
+                read_address=0, at=None, capture=0, target=0, group=0, exact=False, back=None):
         at = self.now if at is None else at
         start = max(at, self.axi_free)
         if exact and start != at:
@@ -299,7 +324,10 @@
             "start": start, "end": start + duration, "op": op, "address": address, "read_address": read_address,
             "data": data & 0xFFFFFFFF, "expect": expect, "alt": alt, "flags": flags, "aw_delay": aw_delay,
             "w_delay": w_delay, "ready_delay": ready_delay, "capture": capture, "target": target, "group": group,
+            "handshake": 0, "outcome": 0, "back": back, "goal": None,
         })
+        if op in (OP_WRITE, OP_WRITE_READ) and address in COUNTERS:
+            self.counter_writes.append(self.commands[-1])
         return self.commands[-1]
 
     def apply_write(self, address, data, start, end, late=False):
@@ -347,6 +375,7 @@
         command = self.command(OP_READ, address, flags=flags, **options)
         value = self.view(address)
         if value is None:
+            command["sample"] = command["start"]
             self.core_reads.append(command)
         else:
             command["expect"] = value
@@ -356,11 +385,32 @@
         command = self.command(OP_WRITE_READ, address, data, read_address=read_address, flags=CHECK, **options)
         self.apply_write(address, data, command["start"], command["end"])
         value = self.view(read_address)
-        if value is None:
+        if value is not None:
+            command["expect"] = value
+        elif read_address in COUNTERS:
+            command["sample"] = command["start"] + WRITE_READ_SAMPLE
+            self.core_reads.append(command)
+        else:
             raise ValueError("write and read of a core register")
-        command["expect"] = value
         return command
 
+    def set_counter(self, address, goal, **options):
+        """Write a counter in quiet time so that it reads goal afterwards; bits 31:16 stay random."""
+        command = self.write(address, self.rng.getrandbits(16) << 16, **options)
+        command["goal"] = goal
+        return command
+
+    def write_back(self, read, deduction, **options):
+        """Write a counter's own read value back, timed to deduct at clk edge deduction."""
+        return self.counter_write(read["address"], 0, deduction, back=read, **options)
+
+    def counter_write(self, address, value, deduction, **options):
+        """Write a counter so that its deduction falls on clk edge deduction."""
+        at = deduction - model.DEDUCTION_DELAY - ACCEPT_DELAY
+        if self.axi_phase is None or (at - self.axi_phase) % 2:
+            raise ValueError("%s: no counter write deducts at edge %d" % (self.name, deduction))
+        return self.write(address, value, at=at, exact=True, **options)
+
     def set_entry(self, modcod, code, radii, **options):
         w0, w1 = entry_words(code, radii)
         self.write(ENTRY_W0 + 8 * modcod, w0, **options)
@@ -392,6 +442,10 @@
         self.read(ENTRY_W0 + 8 * modcod)
         self.read(ENTRY_W1 + 8 * modcod)
 
+    def interval(self, first, second):
+        """Check that second reads the events of its counter since first after a write-back."""
+        self.intervals.append((first, second))
+
     def read_core(self, addresses=None, at=None):
         for address in addresses or CORE_REGISTERS:
             self.read(address, at=at)
@@ -480,8 +534,10 @@
                     if not late or start < f["tuser"] + LATE_CONTROL or cycle > f["last"] - 20:
                         raise ValueError("%s: CONTROL changes at %d inside a frame" % (self.name, cycle))
 
-        # Reads of core registers in quiet time
+        # Reads of core registers in quiet time; a counter read is checked against its own counter only
         for command in self.core_reads:
+            if command["address"] in COUNTERS or command["read_address"] in COUNTERS:
+                continue
             start, end = command["start"], command["end"]
             wiped = max([c for c in self.core_low if c <= start], default=-1)
             for f in frames:
@@ -543,13 +599,17 @@
         uncertain_from = None
         receiver = model.Receiver(self.k)
 
-        # Reads in reset gaps see reset values
+        # Reads in reset gaps see reset values; counter reads are resolved from the reports
         pending_reads = []
+        counter_reads = []
         for command in self.core_reads:
-            if self.taking(command["start"]):
-                pending_reads.append(command)
+            address = read_target(command)
+            if not self.taking(command["start"]):
+                command["expect"] = reset_values[address]
+            elif address in COUNTERS:
+                counter_reads.append(command)
             else:
-                command["expect"] = reset_values[command["address"]]
+                pending_reads.append(command)
 
         for start, end in segments:
             receiver.reset()
@@ -595,6 +655,119 @@
             if key in seen:
                 raise ValueError("%s: two reports in cycle %d" % (self.name, report["cycle"]))
             seen[key] = report
+        self.run_counters(counter_reads, reset_values)
+
+    # Frame counters
+    def accept_edges(self, command):
+        """The clk edges e0 at which write_accept can rise for a write command."""
+        starts = [command["start"], command["start"] + 1]
+        if self.axi_phase is not None:
+            starts = [command["start"] + (command["start"] - self.axi_phase) % 2]
+        delay = 2 * max(command["aw_delay"], command["w_delay"]) + 2
+        return [start + delay for start in starts]
+
+    def core_reset_edges(self):
+        """clk edges at which the counters are held in core reset."""
+        edges = set()
+        for cycle in self.core_low:
+            if cycle - 1 not in self.core_low:
+                release = cycle
+                while release in self.core_low:
+                    release += 1
+                edges.update(range(cycle + 2, release + 4))
+        return edges
+
+    def axi_reset_in(self, command):
+        """Cycle in which an AXI reset is asserted during a command, or None."""
+        asserted = [c for c in self.axi_low if c - 1 not in self.axi_low and command["start"] <= c <= command["end"]]
+        return min(asserted, default=None)
+
+    def segment_of(self, cycle):
+        for start, end in self.segments():
+            if start <= cycle < end:
+                return start, end
+        return None
+
+    def run_counters(self, reads, reset_values):
+        """Resolve counter writes and reads in time order from the reports and the deductions."""
+        reset_edges = self.core_reset_edges()
+        events = [r for r in self.expected_reports if r["variant"] == 0]
+        steps = [(c["start"], 0, c) for c in self.counter_writes] + [(c["sample"], 1, c) for c in reads]
+        deductions = []
+        for _, is_read, command in sorted(steps, key=lambda step: step[:2]):
+            if is_read:
+                self.resolve_counter_read(command, events, deductions, reset_values)
+                continue
+
+            # Take the outcome, which must not depend on the axi_clk phase
+            index = COUNTERS[command["address"]]
+            axi_reset = self.axi_reset_in(command)
+            outcomes = [model.counter_write(edge, axi_reset, reset_edges) for edge in self.accept_edges(command)]
+            if len({(d is None, r is None) for d, r in outcomes}) > 1:
+                raise ValueError("%s: counter write at %d depends on the axi_clk phase" % (self.name, command["start"]))
+            deduction, response = outcomes[0]
+
+            # Fill in the value that a write-back or a write to a goal needs
+            if command["back"] is not None:
+                command["data"] = command["back"]["expect"]
+                if not command["data"]:
+                    raise ValueError("%s: write-back of a zero count at %d" % (self.name, command["start"]))
+            if command["goal"] is not None:
+                if deduction is None:
+                    raise ValueError("%s: counter write to a goal at %d does not deduct" % (self.name, command["start"]))
+                count = self.count_at(index, deduction, events, deductions)
+                command["data"] |= (count - command["goal"]) & model.COUNTER_MASK
+            if deduction is not None:
+                deductions.append((deduction, COUNTERS[command["address"]], command["data"] & model.COUNTER_MASK))
+
+            # Give the bench the exact edges where the phase is known
+            if self.axi_phase is not None:
+                command["handshake"] = self.accept_edges(command)[0] + model.HANDSHAKE_DELAY
+                if command["flags"] & CUT:
+                    command["outcome"] = OUTCOME_CHECKED
+                    if axi_reset is None or axi_reset >= command["handshake"]:
+                        command["outcome"] |= OUTCOME_HANDSHAKE
+                    if response is not None:
+                        command["outcome"] |= OUTCOME_RESPONSE
+
+        # Each write-back leaves the events since its read
+        for first, second in self.intervals:
+            index = COUNTERS[read_target(first)]
+            since = [r for r in events
+                     if model.report_counter(r) == index and first["sample"] < r["cycle"] <= second["sample"]]
+            if second["expect"] != len(since):
+                raise ValueError("%s: read at %d gives %d, but %d events came since the read at %d" % (
+                    self.name, second["start"], second["expect"], len(since), first["start"]))
+
+    def count_at(self, index, edge, events, deductions):
+        """Count of a counter just before clk edge edge, which must see no event of it."""
+        if any(r["cycle"] in (edge, edge + 1) for r in events if model.report_counter(r) == index):
+            raise ValueError("%s: counter write to a goal at edge %d meets an event" % (self.name, edge))
+        start, end = self.segment_of(edge)
+        own = [r for r in events if start <= r["cycle"] < end]
+        taken = [d for d in deductions if start <= d[0] < end]
+        return model.count_reports([0] * len(model.COUNTER_NAMES), own, taken, edge - 1)[index]
+
+    def resolve_counter_read(self, command, events, deductions, reset_values):
+        address = read_target(command)
+        index = COUNTERS[address]
+        sample = command["sample"]
+        start, end = self.segment_of(command["start"])
+        if any(start <= t["capture"] < command["start"] for t in self.timed):
+            raise ValueError("%s: core read at %d after a table variant" % (self.name, command["start"]))
+
+        # Keep the count still while the read can take it
+        edges = [r["cycle"] for r in events if model.report_counter(r) == index]
+        edges += [edge + late for edge, counter, _ in deductions if counter == index for late in (0, 1)]
+        if any(sample <= edge <= command["end"] for edge in edges):
+            raise ValueError("%s: read of %03x at %d while its count changes" % (self.name, address, command["start"]))
+
+        own = [r for r in events if start <= r["cycle"] < end]
+        taken = [d for d in deductions if start <= d[0] < end]
+        command["expect"] = model.count_reports([0] * len(model.COUNTER_NAMES), own, taken, sample)[index]
+        if any(command["start"] <= c <= command["end"] for c in self.core_low):
+            command["flags"] |= ALT
+            command["alt"] = reset_values[address]
 
     def collect(self, result, offset, trim, frames, groups, variant):
         """Take the outputs of one model run, offset to run cycles and cut at trim."""
@@ -660,6 +833,7 @@
             word |= (c["data"] << 52) | ((c["expect"] & 0xFFFFFFFF) << 84) | ((c["alt"] & 0xFFFFFFFF) << 116)
             word |= (c["aw_delay"] << 148) | (c["w_delay"] << 152) | (c["ready_delay"] << 156)
             word |= (c["capture"] << 160) | (c["target"] << 180) | (c["group"] << 200)
+            word |= (c["handshake"] << 208) | (c["outcome"] << 228)
             lines.append("%064x" % word)
         return lines
 
@@ -690,6 +864,8 @@
                          + [r["cycle"] for r in self.expected_reports])
         info = [len(stim_lines), len(frame_lines), len(word_lines), len(report_lines), len(command_lines), self.k,
                 last_event + 100, PRELUDE + 3]
+        if self.axi_phase is not None:
+            info.append(self.axi_phase + 1)
 
         files = {
             "info.hex": ["%08x" % v for v in info],
@@ -1157,6 +1333,125 @@
     return case
 
 
+def counters(k):
+    case = Case("counters", k, 20)
+    case.axi_phase = 0
+    start(case)
+    case.load_table()
+    case.pad_to(case.axi_free + 20)
+
+    # Values that set and clear every bit, with bits 31:16 that the counters ignore
+    values = [0xFFFF, 0x8000, 0x7FFF, 0x0003, 0xA5C3, 0x5A3C]
+    values += [case.rng.randrange(1, 0x10000) for _ in range(50)]
+    values = iter((case.rng.getrandbits(16) << 16) | value for value in values)
+
+    # Write-backs with a frame report in each cycle from e0 to e6
+    # The counts read back have long carry chains for the increment before
+    # the deduction, and long borrow chains for the decrement that an event
+    # on the deduction edge needs.
+    demapped_goals = [0xFFFF, 0x7FFF, 0x0FFF, 0x0001, 0x5555, 0xAAAA, 0x00FF]
+    errors_goals = [0x3FFF, 0x1FFF, 0x03FF, 0x0100, 0xAAAA, 0x5555, 0x8001]
+    modcods = [0x13, 0x26, 0x4B, 0x5A, 0x04, 0x7D, 0x13]
+    for offset, modcod, demapped, errors in zip(range(-3, 4), modcods, demapped_goals, errors_goals):
+        for address, drawing, goal in [(FRAMES_DEMAPPED, {"modcod": modcod}, demapped),
+                                       (HEADER_ERRORS, UNLOADED, errors)]:
+            case.pad_to(case.now + (case.now - offset) % 2)
+            tuser = case.now
+            report = tuser + model.FRAME_LENGTH - 1 + model.REPORT_LATENCY
+            case.frame(**drawing)
+            case.set_counter(address, goal, at=tuser + 100)
+            first = case.read(address, at=tuser + 200)
+            case.write_back(first, report - offset)
+            case.interval(first, case.read(address, at=report + 20))
+
+    # Two reports between a read and its write-back
+    for address, drawing in [(FRAMES_DEMAPPED, {"modcod": 0x26}), (HEADER_ERRORS, UNLOADED)]:
+        first = case.read(address, at=case.now + 100)
+        case.frame(**drawing)
+        case.pad_to(case.now + case.now % 2)
+        tuser = case.now
+        case.frame(**drawing)
+        report = tuser + model.FRAME_LENGTH - 1 + model.REPORT_LATENCY
+        case.write_back(first, report)
+        case.interval(first, case.read(address, at=report + 20))
+    case.pad_to(case.axi_free + 10)
+
+    # Write-backs with an abort report in each cycle from e0 to e6
+    for offset, goal in zip(range(-3, 4), [0x7FFF, 0xFFFF, 0x001F, 0x8000, 0x3333, 0xCCCC, 0x0F0F]):
+        case.set_counter(FRAMES_ABORTED, goal)
+        first = case.read(FRAMES_ABORTED)
+        case.pad_to(case.axi_free + 10)
+        case.pad_to(case.now + (case.now - offset + 1) % 2)
+        tuser = case.now
+        case.frame(0x04, length=2, tlast_at=1)
+        case.write_back(first, tuser + 1 + model.ABORT_LATENCY - offset)
+        case.idle(20)
+        case.interval(first, case.read(FRAMES_ABORTED))
+
+    # A write-back inside a run of aborts, one in every cycle
+    case.set_counter(FRAMES_ABORTED, 0x0010)
+    first = case.read(FRAMES_ABORTED)
+    case.pad_to(case.axi_free + 10)
+    case.pad_to(case.now + case.now % 2)
+    tuser = case.now
+    for _ in range(12):
+        case.frame(0x04, length=1)
+    case.frame(0x04, length=2, tlast_at=1)
+    case.write_back(first, tuser + 11)
+    case.idle(20)
+    case.interval(first, case.read(FRAMES_ABORTED))
+
+    # A read that waits behind a counter write returns the new count
+    for address, ready_delay in [(FRAMES_DEMAPPED, 0), (FRAMES_ABORTED, 3), (HEADER_ERRORS, READY_EARLY)]:
+        case.write_read(address, next(values), address, ready_delay=ready_delay)
+    for aw_delay, w_delay in [(0, 3), (2, 0)]:
+        case.write(FRAMES_ABORTED, next(values), aw_delay=aw_delay, w_delay=w_delay)
+        case.read(FRAMES_ABORTED)
+
+    # Writes next to the counters change no count
+    for address in [LAST_REPORT, 0x414, 0x418, 0x41C, 0x424, 0x444, 0x484, 0x504, 0x604, 0xC04]:
+        case.write(address, next(values))
+    for address in COUNTERS:
+        case.read(address)
+
+    # AXI reset in each cycle of a counter write, from before e0 to after e4
+    for number, offset in enumerate(range(-2, 7)):
+        address = list(COUNTERS)[number % 3]
+        case.pad_to(case.axi_free + 10)
+        case.read(address)
+        at = case.axi_free + 10
+        at += (at - case.axi_phase) % 2
+        case.write(address, next(values), at=at, exact=True, flags=CUT)
+        release = case.axi_reset(at + ACCEPT_DELAY + offset, 8)
+        case.read(address, at=release + 1, exact=True, flags=CHECK | FIRST)
+
+    # A counter write in core reset is answered and changes nothing
+    at = case.axi_free + 10
+    release = case.core_reset(at, 60)
+    case.write(HEADER_ERRORS, next(values), at=at + 10)
+    case.read(HEADER_ERRORS)
+    case.read(HEADER_ERRORS, at=release + 10)
+
+    # Counters that leave core reset from e1 to e5 take the request only up to e2
+    for number, free in enumerate(range(1, 6)):
+        address = list(COUNTERS)[number % 3]
+        at = case.axi_free + 40
+        at += (at - case.axi_phase) % 2
+        release = at + ACCEPT_DELAY + free - COUNTER_RELEASE
+        case.core_reset(release - 30, 30)
+        case.write(address, next(values), at=at, exact=True)
+        case.read(address, at=release + 20)
+
+    # Frames after the resets
+    case.load_table()
+    case.pad_to(case.axi_free + 20)
+    case.frame(0x26, snr_db=24.0)
+    case.frame(**UNLOADED)
+    case.idle(SETTLE_FRAME + 10)
+    case.read_core(at=case.now - 5)
+    return case
+
+
 BUILDERS = {
     "workload": workload,
     "tracker": tracker,
@@ -1166,6 +1461,7 @@
     "aborts": aborts,
     "gaps": gaps,
     "axi": axi,
+    "counters": counters,
 }
 
 
diff -ru -x __pycache__ -x .pytest_cache a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -448,3 +448,87 @@
             for phi in range(4096):
                 found = pairs_found(code, phi, k, bit)
                 assert found[2] or found[1] == found[3], (model.NAMES[code], k, phi)
+
+
+# Frame counters
+def reports_at(edges, kind="frame", header_error=0):
+    return [{"cycle": edge, "kind": kind, "header_error": header_error} for edge in edges]
+
+
+@pytest.mark.parametrize("offset", [-3, -2, -1, 0, 1, 2, 3])
+def test_report_around_deduction_is_counted_once(offset):
+    reports = reports_at([100 + offset])
+    deductions = [(100, model.DEMAPPED, 0x1234)]
+    counts = model.count_reports([0x1234, 0, 0], reports, deductions)
+    assert counts == [1, 0, 0]
+    after = model.count_reports([0x1234, 0, 0], reports, deductions, last=100)
+    assert after[model.DEMAPPED] == (1 if offset <= 0 else 0)
+
+
+@pytest.mark.parametrize("kind, header_error, index", [
+    ("frame", 0, model.DEMAPPED),
+    ("frame", 1, model.ERRORS),
+    ("abort", 0, model.ABORTED),
+    pytest.param("abort", 0, model.DEMAPPED, marks=wrong("an abort counts in FRAMES_ABORTED")),
+])
+def test_each_report_counts_in_its_own_counter(kind, header_error, index):
+    counts = model.count_reports([7, 7, 7], reports_at([5, 6], kind, header_error), [(5, index, 3)])
+    assert counts[index] == 6
+    assert [value for other, value in enumerate(counts) if other != index] == [7, 7]
+
+
+@pytest.mark.parametrize("count, event, value, expected", [
+    (0xFFFF, 1, 0, 0x0000),
+    (0x0000, 0, 1, 0xFFFF),
+    (0x0005, 1, 0xFFFF, 0x0007),
+    (0x8000, 1, 0x8000, 0x0001),
+    pytest.param(0x8000, 1, 0x8000, 0x0000, marks=wrong("the event of the deduction edge is kept")),
+])
+def test_count_edge_wraps(count, event, value, expected):
+    assert model.count_edge(count, event, value) == expected
+
+
+def test_two_deductions_on_one_edge_are_refused():
+    with pytest.raises(ValueError):
+        model.count_reports([0, 0, 0], [], [(9, model.ABORTED, 1), (9, model.ABORTED, 2)])
+
+
+def test_write_back_leaves_the_aborts_since_the_read():
+    # Twelve one-symbol frames in a row: each tuser aborts the frame before it
+    receiver = model.Receiver(4)
+    receiver.frames_aborted = 0x4321
+    cycles = [(0, 0, 0, 0, 0)] * 4 + [(1, 1, 0, 0, 0)] * 12 + [(1, 0, 1, 0, 0)]
+    result = receiver.run(cycles, deductions=[(12, model.ABORTED, 0x4321)])
+    edges = [r["cycle"] for r in result.reports]
+    assert edges == list(range(8, 20))
+    assert result.frames_aborted == len(edges)
+
+
+@pytest.mark.parametrize("reset, expected", [
+    (None, (103, 104)),
+    (98, (None, None)),
+    (100, (None, None)),
+    (101, (None, None)),
+    (102, (103, None)),
+    (103, (103, None)),
+    (104, (103, 104)),
+    (105, (103, 104)),
+    pytest.param(101, (103, None), marks=wrong("an AXI reset before the handshake leaves no request")),
+])
+def test_counter_write_cut_by_axi_reset(reset, expected):
+    assert model.counter_write(100, axi_reset=reset) == expected
+
+
+@pytest.mark.parametrize("free, deducts", [
+    (1, True),
+    (2, True),
+    (3, False),
+    (4, False),
+    (5, False),
+    pytest.param(3, True, marks=wrong("counter_taken resets high, so a request on the release edge is ignored")),
+])
+def test_counter_write_at_core_release(free, deducts):
+    held = set(range(60, 100 + free))
+    deduction, response = model.counter_write(100, core_reset_edges=held)
+    assert (deduction == 100 + model.DEDUCTION_DELAY) is deducts
+    assert response == 100 + model.RESPONSE_DELAY
