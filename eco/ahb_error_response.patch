diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7a1ca90..fe70daf 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -538,6 +538,23 @@ def givens_table():
     print(f"givens.hex         entries {sum(1 for line in lines if not line.startswith('//'))}")
 
 
+# RESPONSE TABLE
+#
+# One line a word from 0x00 to 0xFC: the address, then the write and the read
+# response in a digit each (0 OKAY, 1 ERROR).
+
+def response_table():
+    lines = ["// address, write response, read response"]
+    for address in range(0, 0x100, 4):
+        write = model.response(address, True)
+        read = model.response(address, False)
+        name = model.register_name(address) or "unmapped"
+        lines.append(f"{address:02x}{write:x}{read:x}  // {name}")
+    write_lines("responses.hex", lines)
+    errors = sum(model.response(address, write) for address in range(0, 0x100, 4) for write in (False, True))
+    print(f"responses.hex      words 64  refused accesses {errors}")
+
+
 def main():
     os.makedirs(CASES_DIR, exist_ok=True)
     case_workload()
@@ -551,6 +568,7 @@ def main():
     case_duplicates("duplicates_size1", 0)
     case_duplicates("duplicates_size2", 1)
     givens_table()
+    response_table()
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
index 4dae55b..0f2f41c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,9 +1,9 @@
 #!/usr/bin/env python3
 # Usage: python3 model/test_model.py [--self-check-bad]
 #
-# --self-check-bad expects S[0] = 7 instead of 6. The run must then end with
-# "1 failed" and exit status 1, which shows that a wrong expectation is caught
-# and not passed over.
+# --self-check-bad expects S[0] = 7 instead of 6 and an OKAY read of the
+# unmapped word 0x34. The run must then end with "2 failed" and exit status 1,
+# which shows that a wrong expectation is caught and not passed over.
 
 import math
 import os
@@ -441,6 +441,114 @@ def settings_reset_values():
     assert model.priority_registers(list(range(16))) == (0x76543210, 0xFEDCBA98)
 
 
+# REGISTER MAP
+
+UNMAPPED = [0x34, 0x38, 0x3C, 0x50, 0x54, 0x58, 0x5C] + list(range(0x80, 0x100, 4))
+READ_ONLY = list(range(0x20, 0x34, 4)) + list(range(0x40, 0x50, 4)) + list(range(0x60, 0x80, 4))
+WRITABLE = list(range(0x00, 0x20, 4))
+
+
+@test
+def responses_at_region_edges():
+    assert model.response(0x34, False) == (model.OKAY if BAD else model.ERROR)
+    for address in (0x34, 0x3C, 0x50, 0x5C, 0x80, 0xFC):
+        assert model.response(address, False) == model.ERROR, hex(address)
+        assert model.response(address, True) == model.ERROR, hex(address)
+    for address in (0x30, 0x40, 0x4C, 0x60, 0x7C):
+        assert model.response(address, False) == model.OKAY, hex(address)
+        assert model.response(address, True) == model.ERROR, hex(address)
+    for address in (0x00, 0x04, 0x1C):
+        assert model.response(address, False) == model.OKAY, hex(address)
+        assert model.response(address, True) == model.OKAY, hex(address)
+
+
+@test
+def responses_of_every_word():
+    assert sorted(UNMAPPED + READ_ONLY + WRITABLE) == list(range(0, 0x100, 4))
+    for address in range(0, 0x100, 4):
+        read = model.response(address, False)
+        write = model.response(address, True)
+        if address in UNMAPPED:
+            assert (read, write) == (model.ERROR, model.ERROR), hex(address)
+            assert model.register_name(address) is None
+        elif address in READ_ONLY:
+            assert (read, write) == (model.OKAY, model.ERROR), hex(address)
+        else:
+            assert (read, write) == (model.OKAY, model.OKAY), hex(address)
+    assert [model.register_name(a) for a in (0x20, 0x30, 0x4C, 0x7C)] == ["REFUSED_STARTS", "SWEEPS", "ORTH3", "NORM7"]
+
+
+@test
+def byte_offset_ignored():
+    for address in range(0x100):
+        for write in (False, True):
+            assert model.response(address, write) == model.response(address & 0xFC, write), hex(address)
+    assert model.response(0x37, False) == model.ERROR
+    assert model.response(0x0B, True) == model.OKAY
+    assert model.response(0x23, True) == model.ERROR
+
+
+@test
+def error_data_phase():
+    assert model.data_phase(0xFC, False) == ((0, 1), (1, 1))
+    assert model.data_phase(0x20, True) == ((0, 1), (1, 1))
+    assert model.data_phase(0x20, False) == ((1, 0),)
+    assert model.data_phase(0x08, True) == ((1, 0),)
+
+
+@test
+def refused_reads_return_zero():
+    core = core_with(model.pack_report(0, records(5)) + [model.Beat(0, 0, 1)])
+    core.sweep(model.RESET_SETTINGS._replace(enable=1))
+    registers = model.RegisterFile(core)
+    for address in UNMAPPED:
+        assert registers.read(address) == (model.ERROR, 0), hex(address)
+    assert registers.read(0x2C) == (model.OKAY, 1)
+    assert registers.read(0x30) == (model.OKAY, 1)
+    assert registers.read(0x60) == (model.OKAY, core.norm[0]) and core.norm[0] != 0
+    assert registers.read(0x10) == (model.OKAY, 0x1000)
+
+
+@test
+def refused_writes_change_nothing():
+    core = core_with(model.pack_report(3, records(9)))
+    core.sweep(model.RESET_SETTINGS._replace(enable=0x8))
+    registers = model.RegisterFile(core)
+    registers.start_cancelled = True
+    before = [registers.read(address) for address in range(0, 0x100, 4)]
+    for address in UNMAPPED + READ_ONLY:
+        for byte in range(4):
+            assert registers.write(address + byte, 0xFFFFFFFF) == model.ERROR, hex(address + byte)
+    assert [registers.read(address) for address in range(0, 0x100, 4)] == before
+    assert registers.starts == [] and registers.settings == model.RESET_SETTINGS
+
+
+@test
+def writable_registers_take_writes():
+    registers = model.RegisterFile()
+    values = {0x08: 0x1234, 0x0C: 1, 0x10: 0x2345, 0x14: 5, 0x18: 0x01234567, 0x1C: 0x89ABCDEF}
+    for address, value in values.items():
+        assert registers.write(address, value) == model.OKAY
+        assert registers.read(address) == (model.OKAY, value)
+    assert registers.write(0x00, 1) == model.OKAY
+    assert registers.starts == [model.Settings(0x1234, 1, 0x2345, 5, 0x01234567, 0x89ABCDEF)]
+    assert registers.read(0x00) == (model.OKAY, 0)
+    registers.reset()
+    assert registers.settings == model.RESET_SETTINGS and registers.starts == []
+
+
+@test
+def read_only_fields_of_ctrl_and_status():
+    registers = model.RegisterFile()
+    registers.start_cancelled = True
+    assert registers.write(0x00, 0xFFFFFFFE) == model.OKAY
+    assert registers.starts == []
+    assert registers.write(0x04, 0xFFFFFEFF) == model.OKAY
+    assert registers.read(0x04) == (model.OKAY, model.START_CANCELLED)
+    assert registers.write(0x04, model.START_CANCELLED) == model.OKAY
+    assert registers.read(0x04) == (model.OKAY, 0)
+
+
 # COMMITTED CASE FILES
 
 def read_hex(name, width=None):
@@ -494,6 +602,17 @@ def committed_decompressor_table():
         assert seen[field] == set(range(1 << width))
 
 
+@test
+def committed_response_table():
+    entries = read_hex("responses.hex", 4)
+    assert len(entries) == 64
+    for index, entry in enumerate(entries):
+        address = entry >> 8
+        assert address == 4 * index, hex(entry)
+        assert (entry >> 4) & 0xF == model.response(address, True), hex(entry)
+        assert entry & 0xF == model.response(address, False), hex(entry)
+
+
 def main():
     passed = 0
     failed = 0
diff --git a/model/uge_model.py b/model/uge_model.py
index 76b7a7c..8b49cad 100644
--- a/model/uge_model.py
+++ b/model/uge_model.py
@@ -309,7 +309,11 @@ def sweep(vectors, settings):
 # CORE STATE
 
 class Core:
-    """Stored vectors, report parser and status counters of the core domain."""
+    """Stored vectors, report parser and status counters of the core domain.
+
+    REFUSED_STARTS is kept here because core_rst_n clears it, but the model has
+    no sweep timing, so its caller counts the refused starts.
+    """
 
     def __init__(self):
         self.reset()
@@ -323,6 +327,7 @@ class Core:
         self.orth = [0] * 4
         self.norm = [0] * 8
         self.sweeps = 0
+        self.refused_starts = 0
         self._open = None
         self._dropping = False
 
@@ -390,3 +395,124 @@ class Core:
         self.norm = result.norm
         self.sweeps = min(self.sweeps + 1, COUNTER_MAX)
         return result
+
+
+# REGISTER MAP
+
+OKAY = 0
+ERROR = 1
+
+REGISTERS = {
+    0x00: ("CTRL", "W"),
+    0x04: ("STATUS", "R/W"),
+    0x08: ("ENABLE", "R/W"),
+    0x0C: ("GROUP_SIZE", "R/W"),
+    0x10: ("THRESHOLD", "R/W"),
+    0x14: ("WINDOW", "R/W"),
+    0x18: ("PRIORITY_LO", "R/W"),
+    0x1C: ("PRIORITY_HI", "R/W"),
+    0x20: ("REFUSED_STARTS", "R"),
+    0x24: ("SHORT_REPORTS", "R"),
+    0x28: ("LONG_REPORTS", "R"),
+    0x2C: ("ORPHAN_BEATS", "R"),
+    0x30: ("SWEEPS", "R"),
+}
+REGISTERS.update({0x40 + 4 * k: (f"ORTH{k}", "R") for k in range(4)})
+REGISTERS.update({0x60 + 4 * k: (f"NORM{k}", "R") for k in range(8)})
+
+SETTING_FIELDS = {
+    0x08: ("enable", 0xFFFF),
+    0x0C: ("group_size", 0x3),
+    0x10: ("threshold", 0xFFFF),
+    0x14: ("window", 0xF),
+    0x18: ("priority_lo", 0xFFFFFFFF),
+    0x1C: ("priority_hi", 0xFFFFFFFF),
+}
+
+START = 1 << 0
+START_CANCELLED = 1 << 8
+
+# (hreadyout, hresp) in each cycle of a data phase that does not wait on a start
+OKAY_PHASE = ((1, OKAY),)
+ERROR_PHASE = ((0, ERROR), (1, ERROR))
+
+
+def word_address(address):
+    """haddr[1:0] are ignored, so every byte address selects its whole word."""
+    return address & 0xFC
+
+
+def register_name(address):
+    entry = REGISTERS.get(word_address(address))
+    return entry[0] if entry else None
+
+
+def response(address, write):
+    """OKAY or ERROR for a transfer: unmapped words and writes to read-only registers are refused."""
+    entry = REGISTERS.get(word_address(address))
+    if entry is None:
+        return ERROR
+    if write and entry[1] == "R":
+        return ERROR
+    return OKAY
+
+
+def data_phase(address, write):
+    return ERROR_PHASE if response(address, write) == ERROR else OKAY_PHASE
+
+
+class RegisterFile:
+    """hclk side of the register map, without the timing of the start and status handshakes.
+
+    STATUS bits 0 to 3 follow the core's timing and read zero here, as for an
+    idle core. Settings read back their fields only, because the other bits
+    are not defined.
+    """
+
+    def __init__(self, core=None):
+        self.core = core if core is not None else Core()
+        self.reset()
+
+    def reset(self):
+        """hresetn: settings to their reset values, START_CANCELLED cleared."""
+        self.settings = RESET_SETTINGS
+        self.start_cancelled = False
+        self.starts = []
+
+    def write(self, address, data):
+        """Return the response; a refused write changes nothing."""
+        result = response(address, True)
+        if result == ERROR:
+            return result
+        word = word_address(address)
+        if word == 0x00:
+            if data & START:
+                self.starts.append(self.settings)
+        elif word == 0x04:
+            if data & START_CANCELLED:
+                self.start_cancelled = False
+        else:
+            name, _ = SETTING_FIELDS[word]
+            self.settings = self.settings._replace(**{name: data & 0xFFFFFFFF})
+        return OKAY
+
+    def read(self, address):
+        """Return (response, data); a refused read returns zero."""
+        result = response(address, False)
+        if result == ERROR:
+            return result, 0
+        word = word_address(address)
+        if word == 0x00:
+            return OKAY, 0
+        if word == 0x04:
+            return OKAY, START_CANCELLED if self.start_cancelled else 0
+        if word in SETTING_FIELDS:
+            name, mask = SETTING_FIELDS[word]
+            return OKAY, getattr(self.settings, name) & mask
+        counters = {0x20: self.core.refused_starts, 0x24: self.core.short_reports,
+                    0x28: self.core.long_reports, 0x2C: self.core.orphan_beats, 0x30: self.core.sweeps}
+        if word in counters:
+            return OKAY, counters[word]
+        if word < 0x60:
+            return OKAY, self.core.orth[(word - 0x40) // 4]
+        return OKAY, self.core.norm[(word - 0x60) // 4]
diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 8a0a5ed..9e630e2 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -118,6 +118,9 @@ module ahb_regs (
   // Read data is registered at the address phase, so a read sees the next value of a register
   // that the preceding write changes at the same edge.
   logic        hreadyout_q;
+  logic        hresp_q;
+  logic        error_address;
+  logic        error_taken;
   logic [31:0] hrdata_q;
   logic        write_pending_q;
   logic [5:0]  write_address_q;
@@ -135,6 +138,16 @@ module ahb_regs (
   logic [31:0] read_value;
 
   assign taken = hsel & htrans[1] & hready;
+
+  // ERROR RESPONSE
+  // Unmapped words (0x34 to 0x3C, 0x50 to 0x5C, 0x80 and up) refuse every access, and the
+  // read-only words from 0x20 to 0x7C refuse writes. The first ERROR cycle is the one with
+  // hresp_q high and hreadyout_q low.
+  assign error_address = haddr[7]
+                         | (hwrite & (haddr[6] | haddr[5]))
+                         | (!haddr[6] & haddr[5] & haddr[4] & (haddr[3] | haddr[2]))
+                         | (haddr[6] & !haddr[5] & haddr[4]);
+  assign error_taken = taken & error_address;
   assign write_done = write_pending_q & hreadyout_q;
   assign start_now = write_done & (write_address_q == ADDR_CTRL) & hwdata[0];
 
@@ -186,7 +199,9 @@ module ahb_regs (
         write_address_q <= haddr[7:2];
         hrdata_q <= (taken && !hwrite) ? read_value : 32'd0;
       end
-      if (taken && hwrite) begin
+      if (error_taken) begin
+        hreadyout_q <= 1'b0;
+      end else if (taken && hwrite) begin
         hreadyout_q <= !new_write_waits;
       end else if (write_pending_q && !hreadyout_q) begin
         hreadyout_q <= !pending_write_waits;
@@ -196,9 +211,17 @@ module ahb_regs (
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      hresp_q <= 1'b0;
+    end else begin
+      hresp_q <= error_taken | (hresp_q & !hreadyout_q);
+    end
+  end
+
   assign hreadyout = hreadyout_q;
   assign hrdata = hrdata_q;
-  assign hresp = 1'b0;
+  assign hresp = hresp_q;
 
   // SETTINGS
   logic [15:0] enable_q;
diff --git a/tb/barometer_uge_tb.sv b/tb/barometer_uge_tb.sv
index f7ccd0e..5f2beb1 100644
--- a/tb/barometer_uge_tb.sv
+++ b/tb/barometer_uge_tb.sv
@@ -154,18 +154,57 @@ module barometer_uge_tb;
     previous_last <= grp_last;
   end
 
+  // RESPONSE TABLE
+  // One entry a word: {address, 3'b0, write ERROR, 3'b0, read ERROR}, from the model
+  logic [15:0] responses [64];
+
+  task automatic load_responses();
+    bit readable;
+    foreach (responses[k])
+      responses[k] = '1;
+    $readmemh("tests/cases/responses.hex", responses);
+    readable = 1'b1;
+    foreach (responses[k])
+      if ($isunknown(responses[k]) || responses[k][15:8] != 8'(4 * k) || (responses[k][7:0] & 8'hEE) != 0)
+        readable = 1'b0;
+    if (!readable)
+      fail("case responses missing or unreadable");
+  endtask
+
+  function automatic bit refused(logic [7:0] address, bit write);
+    return write ? responses[address[7:2]][4] : responses[address[7:2]][0];
+  endfunction
+
   // AHB PROTOCOL CHECKS
+  // error_cycle is the cycle of an ERROR data phase that ends at the next edge, 0 outside one.
   logic previous_hresetn;
+  int error_cycle;
 
   always @(posedge hclk) begin
     if (checks_on) begin
       if ($isunknown({ahb.hreadyout, ahb.hrdata, ahb.hresp}))
         fail("CHECK PROTOCOL AHB outputs unknown after reset");
-      if (ahb.hresp !== 1'b0)
-        fail("CHECK PROTOCOL hresp not OKAY");
+      if (error_cycle == 0 && ahb.hresp !== 1'b0)
+        fail("CHECK PROTOCOL hresp high outside an ERROR response");
+      if (error_cycle == 1 && (ahb.hreadyout !== 1'b0 || ahb.hresp !== 1'b1))
+        fail("CHECK PROTOCOL first cycle of an ERROR response without hreadyout low and hresp high");
+      if (error_cycle == 2 && (ahb.hreadyout !== 1'b1 || ahb.hresp !== 1'b1))
+        fail("CHECK PROTOCOL second cycle of an ERROR response without hreadyout and hresp high");
+      if (error_cycle != 0 && ahb.hrdata !== 32'h0)
+        fail("CHECK PROTOCOL hrdata not zero in an ERROR response");
       if (!previous_hresetn && (ahb.hreadyout !== 1'b1 || ahb.hrdata !== 32'h0))
         fail("CHECK RESET hreadyout low or hrdata not zero during hresetn");
     end
+
+    // A write held by the start handshake keeps error_cycle at 0
+    if (!hresetn)
+      error_cycle <= 0;
+    else if (error_cycle == 1)
+      error_cycle <= 2;
+    else if (ahb.hreadyout && ahb.hsel && ahb.htrans[1])
+      error_cycle <= refused(ahb.haddr, ahb.hwrite) ? 1 : 0;
+    else if (ahb.hreadyout)
+      error_cycle <= 0;
     previous_hresetn <= hresetn;
   end
 
@@ -886,6 +925,306 @@ module barometer_uge_tb;
     check_counters("SETTINGS", 0, 1);
   endtask
 
+  // ERROR RESPONSES
+  localparam int REGIONS = 7;
+  logic [7:0] region_first [REGIONS] = '{8'h00, 8'h20, 8'h34, 8'h40, 8'h50, 8'h60, 8'h80};
+  logic [7:0] region_last [REGIONS] = '{8'h1C, 8'h30, 8'h3C, 8'h4C, 8'h5C, 8'h7C, 8'hFC};
+  logic [31:0] register_image [64];              // each readable word as it should read
+
+  function automatic int region_of(logic [7:0] address);
+    for (int r = REGIONS - 1; r > 0; r--)
+      if (address >= region_first[r])
+        return r;
+    return 0;
+  endfunction
+
+  function automatic string phase_text(transfer_t op);
+    string text;
+    text = op.write ? "write" : "read";
+    text = {text, $sformatf(" 0x%02h: %0d cycles, hreadyout %b, hresp %b, hrdata %h then %h, response %0d",
+                            op.address, op.cycles, op.ready_trace[3:0], op.response_trace[3:0],
+                            op.rdata_trace[0], op.rdata_trace[1], op.response)};
+    if (!op.done)
+      text = {text, ", not completed"};
+    if (op.cancelled)
+      text = {text, ", cancelled"};
+    return text;
+  endfunction
+
+  function automatic bit error_phase(transfer_t op);
+    bit good;
+    good = op.done && op.response == ERROR && op.cycles == 2 && op.ready_trace[1:0] == 2'b10
+           && op.response_trace[1:0] == 2'b11 && op.rdata_trace[0] == '0 && op.rdata_trace[1] == '0
+           && (op.write || op.data == '0);
+    if (!good)
+      $display("  expected a two-cycle ERROR, %s", phase_text(op));
+    return good;
+  endfunction
+
+  function automatic bit okay_phase(transfer_t op);
+    bit good;
+    good = op.done && op.response == OKAY && op.cycles == 1 && op.ready_trace[0] && !op.response_trace[0];
+    if (!good)
+      $display("  expected OKAY with no wait state, %s", phase_text(op));
+    return good;
+  endfunction
+
+  function automatic bit expected_phase(transfer_t op);
+    return refused(op.address, op.write) ? error_phase(op) : okay_phase(op);
+  endfunction
+
+  task automatic read_image(output logic [31:0] image [64]);
+    transfer_t list [$];
+    foreach (image[k])
+      image[k] = '0;
+    for (int k = 0; k < 64; k++)
+      if (!refused(8'(4 * k), 1'b0))
+        list.push_back(read_op(8'(4 * k)));
+    ahb.run(list);
+    foreach (list[k])
+      image[list[k].address[7:2]] = list[k].data;
+  endtask
+
+  task automatic image_unchanged(output bit same);
+    logic [31:0] image [64];
+    read_image(image);
+    same = 1'b1;
+    foreach (image[k])
+      if (image[k] != register_image[k]) begin
+        same = 1'b0;
+        $display("  register 0x%02h reads 0x%08h, expected 0x%08h", 4 * k, image[k], register_image[k]);
+      end
+  endtask
+
+  // Bit k holds the bus at the k-th edge from now, the next edge being edge 0
+  task automatic watch_bus(int edges, output logic [15:0] ready, output logic [15:0] response,
+                           output logic [15:0] data_zero);
+    ready = '0;
+    response = '0;
+    data_zero = '0;
+    for (int k = 0; k < edges; k++) begin
+      @(posedge hclk);
+      ready[k] = ahb.hreadyout;
+      response[k] = ahb.hresp;
+      data_zero[k] = ahb.hrdata == 32'h0;
+    end
+  endtask
+
+  task automatic test_errors();
+    settings_t marker;
+    settings_t image;
+    sweep_result expected;
+    sweep_result observed;
+    sweep_result candidates [$];
+    transfer_t list [$];
+    transfer_t after [$];
+    logic [7:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [15:0] ready;
+    logic [15:0] response;
+    logic [15:0] data_zero;
+    int read_faults [REGIONS];
+    int write_faults [REGIONS];
+    string outcome;
+    bit same;
+    bit good;
+
+    // Settings that a refused write of all ones would visibly change
+    marker.enable = 32'h1234;
+    marker.group_size = 32'h1;
+    marker.threshold = 32'h2345;
+    marker.window = 32'h5;
+    marker.priority_lo = 32'h01234567;
+    marker.priority_hi = 32'h89ABCDEF;
+    write_settings(marker);
+    wait_fabric(STATUS_DELAY);
+    read_image(register_image);
+    foreach (read_faults[r]) begin
+      read_faults[r] = 0;
+      write_faults[r] = 0;
+    end
+
+    // Every word read
+    for (int k = 0; k < 64; k++) begin
+      address = 8'(4 * k);
+      list = {read_op(address)};
+      ahb.run(list);
+      if (!expected_phase(list[0]) || (!refused(address, 1'b0) && list[0].data != register_image[k]))
+        read_faults[region_of(address)]++;
+    end
+
+    // Every word written
+    // Settings take the inverse of their value and get it back. CTRL and STATUS take ones in
+    // their read-only bits only, which is not refused.
+    for (int k = 0; k < 64; k++) begin
+      address = 8'(4 * k);
+      if (address == CTRL)
+        value = 32'hFFFF_FFFE;
+      else if (address == STATUS)
+        value = 32'hFFFF_FEFF;
+      else if (refused(address, 1'b1))
+        value = 32'hFFFF_FFFF;
+      else
+        value = ~register_image[k];
+      list = {write_op(address, value)};
+      ahb.run(list);
+      good = expected_phase(list[0]);
+      if (field_mask(address) != 0) begin
+        ahb.read(address, data);
+        if (((data ^ value) & field_mask(address)) != 0) begin
+          good = 1'b0;
+          $display("  register 0x%02h reads 0x%08h after a write of 0x%08h", address, data, value);
+        end
+        ahb.write(address, register_image[k]);
+      end else begin
+        image_unchanged(same);
+        good &= same;
+      end
+      if (!good)
+        write_faults[region_of(address)]++;
+    end
+
+    for (int r = 0; r < REGIONS; r++) begin
+      if (refused(region_first[r], 1'b0))
+        outcome = "two-cycle ERROR response with hrdata zero";
+      else
+        outcome = "OKAY with no wait state, hresp low and the register's value";
+      check(read_faults[r] == 0, "ERROR", $sformatf("reads of every word from 0x%02h to 0x%02h: %s", region_first[r],
+            region_last[r], outcome));
+      if (refused(region_first[r], 1'b1))
+        outcome = "two-cycle ERROR response and no register changed";
+      else
+        outcome = "OKAY with no wait state and hresp low, written fields taken";
+      check(write_faults[r] == 0, "ERROR", $sformatf("writes to every word from 0x%02h to 0x%02h: %s", region_first[r],
+            region_last[r], outcome));
+    end
+    wait_fabric(STATUS_DELAY);
+    image_unchanged(same);
+    check(same, "ERROR", "every readable word unchanged after the refused writes, STATUS and counters included");
+
+    // Byte offsets
+    list = {read_op(8'h37), write_op(8'h3E, '1), write_op(8'h23, '1), read_op(8'h82), read_op(8'h0B),
+            write_op(8'h19, marker.priority_lo), read_op(8'h7E), write_op(8'h5D, '1)};
+    ahb.run(list);
+    good = 1'b1;
+    foreach (list[k])
+      good &= expected_phase(list[k]);
+    good &= list[4].data == register_image[ENABLE >> 2] && list[6].data == register_image[8'h7C >> 2];
+    image_unchanged(same);
+    check(good && same, "ERROR", "haddr[1:0] ignored: each byte address gets the response of its word");
+
+    // A transfer in the address phase of the second ERROR cycle
+    list = {read_op(8'h3C), read_op(ENABLE), write_op(8'h5C, '1), write_op(THRESHOLD, 32'h3456),
+            read_op(THRESHOLD), write_op(8'h4C, '1), read_op(GROUP_SIZE)};
+    ahb.run(list);
+    good = error_phase(list[0]) && okay_phase(list[1]) && list[1].data[15:0] == marker.enable[15:0]
+           && error_phase(list[2]) && okay_phase(list[3]) && okay_phase(list[4]) && list[4].data[15:0] == 16'h3456
+           && error_phase(list[5]) && okay_phase(list[6]) && list[6].data[1:0] == marker.group_size[1:0];
+    check(good, "ERROR", "read and write in the second cycle of an ERROR taken, each with the response of its own address");
+    settings.threshold = 32'h3456;
+    register_image[THRESHOLD >> 2] = 32'h3456;
+
+    // IDLE in the second ERROR cycle
+    list = {read_op(8'h54)};
+    ahb.run(list);
+    @(posedge hclk);
+    check(error_phase(list[0]) && ahb.hresp === 1'b0 && ahb.hreadyout === 1'b1, "ERROR",
+          "ERROR followed by IDLE: hresp low and hreadyout high in the cycle after the second");
+    list = {write_op(8'h80, '1), write_op(ENABLE, 32'h0000_0F0F), read_op(ENABLE)};
+    list[1].cancel = 1'b1;
+    ahb.run(list);
+    good = error_phase(list[0]) && list[1].cancelled && !list[1].done && okay_phase(list[2])
+           && list[2].data[15:0] == marker.enable[15:0];
+    if (!list[1].cancelled)
+      $display("  %s", phase_text(list[1]));
+    check(good, "ERROR", "write cancelled by IDLE in the second cycle of an ERROR not taken, then a read OKAY");
+
+    // Back-to-back ERRORs
+    read_image(register_image);
+    list = {read_op(8'h34), write_op(8'h3C, '1), read_op(8'h50), write_op(SWEEPS, '1), read_op(8'hFC),
+            write_op(8'h7C, '1), read_op(8'h80), write_op(8'h40, '1), read_op(SWEEPS)};
+    ahb.run(list);
+    good = 1'b1;
+    for (int k = 0; k < 8; k++)
+      good &= error_phase(list[k]);
+    good &= okay_phase(list[8]) && list[8].data == register_image[SWEEPS >> 2];
+    check(good, "ERROR", "eight ERROR responses back to back keep hresp high throughout, then a read OKAY");
+    image_unchanged(same);
+    check(same, "ERROR", "no register changed by back-to-back refused writes");
+
+    // hresetn in the first and in the second ERROR cycle, then an access in the first cycle after release
+    for (int cycle = 1; cycle <= 2; cycle++) begin
+      if (cycle == 1) begin
+        list = {read_op(8'h58), write_op(ENABLE, 32'h0000_00FF)};
+        after = {read_op(8'h3C), read_op(ENABLE)};
+      end else begin
+        list = {write_op(8'h88, '1), read_op(8'hF0)};
+        after = {write_op(ENABLE, 32'h0000_C3C3), read_op(ENABLE)};
+      end
+      @(posedge hclk);
+      fork
+        ahb.run(list);
+        watch_bus(cycle + 6, ready, response, data_zero);
+        begin
+          wait_fabric(cycle - 1);
+          fabric_reset(4);
+          ahb.run(after);
+        end
+      join
+      good = 1'b1;
+      for (int k = 1; k <= cycle + 4; k++)
+        if (k <= cycle)
+          good &= ready[k] == (k == 2) && response[k] && data_zero[k];
+        else
+          good &= ready[k] && !response[k] && data_zero[k];
+      if (!good)
+        $display("  edges 0 to 7 from the one that takes the ERROR: hreadyout %b, hresp %b, hrdata zero %b",
+                 ready[7:0], response[7:0], data_zero[7:0]);
+      if (cycle == 1)
+        outcome = "first";
+      else
+        outcome = "second";
+      check(good, "ERROR", $sformatf("hresetn in the %s ERROR cycle: response abandoned, hresp low and hreadyout high from the first edge in reset",
+            outcome));
+      if (cycle == 1)
+        check(error_phase(after[0]) && okay_phase(after[1]) && after[1].data[15:0] == 16'h0, "ERROR",
+              "unmapped read in the first cycle after hresetn gets a two-cycle ERROR, then ENABLE reads its reset value");
+      else
+        check(okay_phase(after[0]) && okay_phase(after[1]) && after[1].data[15:0] == 16'hC3C3, "ERROR",
+              "ENABLE write in the first cycle after hresetn taken with OKAY");
+    end
+    settings.enable = 32'h0000_C3C3;
+
+    // ERROR transfers around a start handshake
+    image = random_settings();
+    write_settings(image);
+    list = {write_op(CTRL, 32'h1), write_op(ENABLE, 32'h0000_FFFF), read_op(8'h84), read_op(ENABLE),
+            write_op(8'h64, '1)};
+    ahb.run(list);
+    good = okay_phase(list[0]) && list[1].done && list[1].response == OKAY && list[1].wait_cycles >= 1
+           && list[1].wait_cycles <= SETTINGS_WAIT_LIMIT && list[1].response_trace == '0 && error_phase(list[2])
+           && okay_phase(list[3]) && list[3].data[15:0] == 16'hFFFF && error_phase(list[4]);
+    if (!good)
+      $display("  %s", phase_text(list[1]));
+    check(good, "ERROR", $sformatf(
+          "ERROR read behind a settings write held %0d hclk cycles by the start gets its two cycles when the write completes",
+          list[1].wait_cycles));
+    list = {write_op(CTRL, 32'h1), write_op(REFUSED_STARTS, '1), write_op(ENABLE, image.enable)};
+    ahb.run(list);
+    good = okay_phase(list[0]) && error_phase(list[1]) && list[2].done && list[2].response == OKAY
+           && list[2].response_trace == '0;
+    check(good, "ERROR", "ERROR write right behind a start write gets its two cycles without waiting on the handshake");
+    settings = image;
+    expected = model.sweep(image);
+    collect_sweep(observed);
+    candidates = {expected};
+    void'(match_sweep("ERROR", "sweep with ERROR transfers around its start handshake uses the image from before the start",
+                      observed, candidates));
+    check_counters("ERROR", 1, 2);
+    check_idle_status("ERROR");
+  endtask
+
   // RANDOM TRAFFIC
   bit traffic_stop;
 
@@ -1238,8 +1577,10 @@ module barometer_uge_tb;
     grp_ready = 1'b0;
     core_clk = 1'b0;
     hclk = 1'b0;
+    error_cycle = 0;
     model.reset();
     settings = reset_settings();
+    load_responses();
 
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -1278,7 +1619,10 @@ module barometer_uge_tb;
       "codes": test_codes();
       "groups": test_groups();
       "ordering": test_ordering();
-      "settings": test_settings();
+      "settings": begin
+        test_settings();
+        test_errors();
+      end
       "resets": test_resets();
       "random": test_random();
       "handshake": test_handshake();
diff --git a/tb/uge_ahb_master.sv b/tb/uge_ahb_master.sv
index af12153..773592c 100644
--- a/tb/uge_ahb_master.sv
+++ b/tb/uge_ahb_master.sv
@@ -63,6 +63,9 @@ interface uge_ahb_master (
   // design at that same edge. The task returns right after the edge that ends
   // the last data phase, or after the first edge with hresetn low, which loses
   // every transfer still in flight.
+  // A transfer marked cancel is replaced by IDLE when the first cycle of an
+  // ERROR response ends while it waits in the address phase, as an AHB-Lite
+  // master may do, and the list goes on after it.
   task automatic run(ref transfer_t list [$], input int limit = 64);
     int issue;
     int address_index;
@@ -89,6 +92,15 @@ interface uge_ahb_master (
         return;
       end
 
+      if (data_index >= 0) begin
+        list[data_index].cycles = waiting + 1;
+        if (waiting < TRACE_CYCLES) begin
+          list[data_index].ready_trace[waiting] = hreadyout;
+          list[data_index].response_trace[waiting] = hresp;
+          list[data_index].rdata_trace[waiting] = hrdata;
+        end
+      end
+
       if (!hreadyout) begin
         waiting++;
         if (waiting > limit) begin
@@ -100,12 +112,19 @@ interface uge_ahb_master (
           drive_idle();
           return;
         end
+        if (hresp && address_index >= 0 && list[address_index].cancel) begin
+          list[address_index].cancelled = 1'b1;
+          address_index = -1;
+          #0.1;
+          drive_idle();
+        end
         continue;
       end
 
       if (data_index >= 0) begin
         list[data_index].done = 1'b1;
         list[data_index].wait_cycles = waiting;
+        list[data_index].response = hresp;
         if (!list[data_index].write)
           list[data_index].data = hrdata;
       end
diff --git a/tb/uge_ref_pkg.sv b/tb/uge_ref_pkg.sv
index 80621bb..14b1668 100644
--- a/tb/uge_ref_pkg.sv
+++ b/tb/uge_ref_pkg.sv
@@ -30,6 +30,10 @@ package uge_ref_pkg;
   localparam int START_CANCELLED = 8;
 
   // AHB TRANSFER
+  localparam bit OKAY = 1'b0;
+  localparam bit ERROR = 1'b1;
+  localparam int TRACE_CYCLES = 8;
+
   typedef struct {
     bit          write;
     logic [7:0]  address;
@@ -37,6 +41,13 @@ package uge_ref_pkg;
     bit          done;
     bit          aborted;
     int          wait_cycles;
+    bit          cancel;                          // withdrawn if the transfer before it gets ERROR
+    bit          cancelled;
+    bit          response;
+    int          cycles;                          // data phase length in hclk cycles
+    logic [TRACE_CYCLES-1:0] ready_trace;         // hreadyout in each data phase cycle, first in bit 0
+    logic [TRACE_CYCLES-1:0] response_trace;
+    logic [TRACE_CYCLES-1:0][31:0] rdata_trace;
   } transfer_t;
 
   function automatic transfer_t write_op(logic [7:0] address, logic [31:0] data);
@@ -47,6 +58,13 @@ package uge_ref_pkg;
     op.done = 1'b0;
     op.aborted = 1'b0;
     op.wait_cycles = 0;
+    op.cancel = 1'b0;
+    op.cancelled = 1'b0;
+    op.response = OKAY;
+    op.cycles = 0;
+    op.ready_trace = '0;
+    op.response_trace = '0;
+    op.rdata_trace = '0;
     return op;
   endfunction
 
diff --git a/tests/cases/responses.hex b/tests/cases/responses.hex
new file mode 100644
index 0000000..6ac9732
--- /dev/null
+++ b/tests/cases/responses.hex
@@ -0,0 +1,66 @@
+// Generated by model/gen_cases.py. Regenerate with: python3 model/gen_cases.py
+// address, write response, read response
+0000  // CTRL
+0400  // STATUS
+0800  // ENABLE
+0c00  // GROUP_SIZE
+1000  // THRESHOLD
+1400  // WINDOW
+1800  // PRIORITY_LO
+1c00  // PRIORITY_HI
+2010  // REFUSED_STARTS
+2410  // SHORT_REPORTS
+2810  // LONG_REPORTS
+2c10  // ORPHAN_BEATS
+3010  // SWEEPS
+3411  // unmapped
+3811  // unmapped
+3c11  // unmapped
+4010  // ORTH0
+4410  // ORTH1
+4810  // ORTH2
+4c10  // ORTH3
+5011  // unmapped
+5411  // unmapped
+5811  // unmapped
+5c11  // unmapped
+6010  // NORM0
+6410  // NORM1
+6810  // NORM2
+6c10  // NORM3
+7010  // NORM4
+7410  // NORM5
+7810  // NORM6
+7c10  // NORM7
+8011  // unmapped
+8411  // unmapped
+8811  // unmapped
+8c11  // unmapped
+9011  // unmapped
+9411  // unmapped
+9811  // unmapped
+9c11  // unmapped
+a011  // unmapped
+a411  // unmapped
+a811  // unmapped
+ac11  // unmapped
+b011  // unmapped
+b411  // unmapped
+b811  // unmapped
+bc11  // unmapped
+c011  // unmapped
+c411  // unmapped
+c811  // unmapped
+cc11  // unmapped
+d011  // unmapped
+d411  // unmapped
+d811  // unmapped
+dc11  // unmapped
+e011  // unmapped
+e411  // unmapped
+e811  // unmapped
+ec11  // unmapped
+f011  // unmapped
+f411  // unmapped
+f811  // unmapped
+fc11  // unmapped
diff --git a/tests/run_error_mutants.sh b/tests/run_error_mutants.sh
new file mode 100755
index 0000000..eaf7a46
--- /dev/null
+++ b/tests/run_error_mutants.sh
@@ -0,0 +1,182 @@
+#!/usr/bin/env bash
+# Usage: tests/run_error_mutants.sh [-j JOBS] [MUTANT...]
+set -uo pipefail
+cd "$(dirname "$0")/.."
+
+jobs=4
+if [ "${1:-}" = "-j" ]; then
+  jobs=${2:?give the number of jobs}
+  shift 2
+fi
+for tool in verilator make python3 timeout; do
+  command -v $tool > /dev/null || { echo "ERROR MUTANTS FAIL $tool not found"; exit 1; }
+done
+flow_home=${FLOW_HOME:-/opt/orfs/flow}
+cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x128.v
+for file in "$cell_models" "$sram_model" rtl/ahb_regs.sv design.json; do
+  [ -f "$file" ] || { echo "ERROR MUTANTS FAIL missing $file"; exit 1; }
+done
+
+out=build/error_mutants
+rm -rf "$out"
+mkdir -p "$out"
+
+# MODELS
+# The kit's SRAM model ORs each write into the old word, so the run uses a copy that writes.
+sed -e "s/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/" -e "/specify/,/endspecify/d" "$sram_model" > "$out/fakeram_256x128.v"
+grep -q '<= wd_in;' "$out/fakeram_256x128.v" || { echo "ERROR MUTANTS FAIL SRAM model not corrected"; exit 1; }
+
+# MUTANTS
+# Each mutant changes one place of the ERROR logic in a copy of rtl/. The text to replace must
+# occur exactly once, so a change to the RTL stops the script instead of testing nothing.
+python3 - "$out" "$@" << 'EOF' || { echo "ERROR MUTANTS FAIL mutants not made"; exit 1; }
+import os
+import shutil
+import sys
+
+out = sys.argv[1]
+chosen = sys.argv[2:]
+decode_high = "assign error_address = haddr[7]\n"
+read_only = "(hwrite & (haddr[6] | haddr[5]))"
+low_gap = "(!haddr[6] & haddr[5] & haddr[4] & (haddr[3] | haddr[2]))"
+middle_gap = "(haddr[6] & !haddr[5] & haddr[4])"
+hold = "hresp_q <= error_taken | (hresp_q & !hreadyout_q);"
+first_cycle = """      if (error_taken) begin
+        hreadyout_q <= 1'b0;
+      end else if (taken && hwrite) begin"""
+hresp_reset = """    if (!hresetn) begin
+      hresp_q <= 1'b0;
+    end else begin
+      hresp_q <= error_taken | (hresp_q & !hreadyout_q);
+    end"""
+
+MUTANTS = {
+    "none": [],
+    "decode_no_high_words": [(decode_high, "assign error_address = 1'b0\n")],
+    "decode_high_words_inverted": [(decode_high, "assign error_address = !haddr[7]\n")],
+    "decode_no_read_only": [("| " + read_only, "| 1'b0")],
+    "decode_read_only_on_reads": [(read_only, read_only.replace("(hwrite", "(!hwrite"))],
+    "decode_no_0x34_gap": [("| " + low_gap, "| 1'b0")],
+    "decode_0x34_gap_inverted": [(low_gap, low_gap.replace("| haddr[2]", "| !haddr[2]"))],
+    "decode_no_0x50_gap": [("| " + middle_gap, "| 1'b0")],
+    "decode_0x50_gap_inverted": [(middle_gap, middle_gap.replace("!haddr[5]", "haddr[5]"))],
+    "error_without_hready": [("assign error_taken = taken & error_address;",
+                              "assign error_taken = hsel & htrans[1] & error_address;")],
+    "hresp_stuck_low": [(hold, "hresp_q <= 1'b0;")],
+    "hresp_stuck_high": [(hold, "hresp_q <= 1'b1;")],
+    "hresp_without_reset": [(hresp_reset, "    " + hold)],
+    "first_cycle_ready_kept_high": [(first_cycle, "      if (taken && hwrite) begin")],
+    "second_cycle_dropped": [(hold, "hresp_q <= error_taken;")],
+}
+
+unknown = [name for name in chosen if name not in MUTANTS]
+if unknown:
+    sys.exit(f"unknown mutants: {' '.join(unknown)}")
+names = ["none"] + [name for name in MUTANTS if name != "none" and (not chosen or name in chosen)]
+with open("rtl/ahb_regs.sv") as handle:
+    original = handle.read()
+for name in names:
+    text = original
+    for old, new in MUTANTS[name]:
+        if text.count(old) != 1:
+            sys.exit(f"{name}: the text to replace occurs {text.count(old)} times in rtl/ahb_regs.sv")
+        text = text.replace(old, new)
+    folder = os.path.join(out, name)
+    shutil.copytree("rtl", os.path.join(folder, "rtl"))
+    with open(os.path.join(folder, "rtl", "ahb_regs.sv"), "w") as handle:
+        handle.write(text)
+with open(os.path.join(out, "names"), "w") as handle:
+    handle.write("\n".join(names) + "\n")
+EOF
+
+# BENCH
+# The settings run holds the ERROR tests. The bench is built as for sign-off, but its root
+# function is so long that optimising it takes minutes, so it is compiled without optimisation.
+read -r design_files bench_files bench_top plusargs period < <(python3 - << 'EOF'
+import json
+design = json.load(open("design.json"))
+runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=settings"]
+if len(runs) != 1:
+    raise SystemExit("no single settings run in design.json")
+print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["bench"]["top"],
+      runs[0].replace(" ", ","), design["clocks"][0]["period_ns"])
+EOF
+)
+if [ -z "${period:-}" ]; then
+  echo "ERROR MUTANTS FAIL design.json has no settings run"
+  exit 1
+fi
+
+mutant_job() {
+  local name=$1
+  local folder=$out/$name
+  local rtl_files
+  rtl_files=$(echo "$design_files" | tr ',' '\n' | sed "s#^rtl/#$folder/rtl/#")
+  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
+    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
+    --Mdir "$folder/obj" --prefix Vbench --top-module "$bench_top" -o bench \
+    "$out/fakeram_256x128.v" "$cell_models" $rtl_files $(echo "$bench_files" | tr ',' ' ') \
+    > "$folder/build.log" 2>&1 \
+    && make -s -C "$folder/obj" -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1
+  if [ $? -ne 0 ]; then
+    echo "$name: build failed" > "$folder/verdict"
+    return
+  fi
+
+  timeout 600 "$folder/obj/bench" +verilator+seed+1 $(echo "$plusargs" | tr ',' ' ') +period_ns=$period \
+    > "$folder/run.log" 2>&1
+  local status=$?
+  local last
+  last=$(grep -v '^- ' "$folder/run.log" | grep -v '^$' | tail -1)
+  local failures
+  failures=$(grep -c 'BENCH FAIL\|%Error' "$folder/run.log")
+  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
+    echo "$name: passes" > "$folder/verdict"
+  elif [ $status -eq 124 ]; then
+    echo "$name: hangs" > "$folder/verdict"
+  else
+    echo "$name: fails ($failures failure lines, first: $(grep -m1 'BENCH FAIL\|%Error' "$folder/run.log" | cut -c1-120))" \
+      > "$folder/verdict"
+  fi
+}
+
+# RUN
+running=0
+while read -r name; do
+  mutant_job "$name" &
+  running=$((running + 1))
+  if [ $running -ge "$jobs" ]; then
+    wait -n
+    running=$((running - 1))
+  fi
+done < "$out/names"
+wait
+
+# VERDICT
+caught=0
+total=0
+result=0
+while read -r name; do
+  verdict=$(cat "$out/$name/verdict" 2>/dev/null || echo "$name: no verdict")
+  if [ "$name" = "none" ]; then
+    case "$verdict" in
+      *": passes") echo "unmutated RTL passes" ;;
+      *) echo "UNMUTATED RTL DOES NOT PASS, $verdict"; result=1 ;;
+    esac
+    continue
+  fi
+  total=$((total + 1))
+  case "$verdict" in
+    *": fails"* | *": hangs") echo "caught    $verdict"; caught=$((caught + 1)) ;;
+    *": passes") echo "SURVIVED  $verdict"; result=1 ;;
+    *) echo "NOT RUN   $verdict"; result=1 ;;
+  esac
+done < "$out/names"
+
+if [ $result -eq 0 ] && [ $total -gt 0 ]; then
+  echo "ERROR MUTANTS PASS: $caught of $total caught, logs in $out"
+  exit 0
+fi
+echo "ERROR MUTANTS FAIL: $caught of $total caught, logs in $out"
+exit 1
