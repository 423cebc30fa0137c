diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -135,8 +135,9 @@
 ------------
 
 Registers are 32 bits wide and are reached by word accesses only. Bits
-not listed read as zero and ignore writes. Offset 0x003C is reserved: it
-reads as zero and ignores writes.
+not listed read as zero and ignore writes. This is the register map of
+revision 3, which adds ID at offset 0x003C; in revisions 0 to 2 that
+offset is reserved, reads as zero and ignores writes.
 
 =======  =============  ======  ===========================================================
 offset   register       access  fields
@@ -157,6 +158,7 @@
 0x0030   NOISE          RO      26:0 mean window energy N
 0x0034   ACTIVE_CODES   RO      15:0 codes of hypothesis 0, 31:16 codes of hypothesis 1
 0x0038   VERDICT        RO      0 H0_RECEIVED, 1 H0_PASS, 2 H1_RECEIVED, 3 H1_PASS
+0x003C   ID             RO      3:0 REVISION (3)
 =======  =============  ======  ===========================================================
 
 Reset values are in parentheses. All registers return to them on a core
@@ -184,7 +186,16 @@
   hold its results.
 - VERDICT is written by accepted verdicts and cleared when a slot
   starts.
-- Writes to read-only registers complete with OKAY and change nothing.
+- Writes to read-only registers (STATUS, ACTIVE_SHIFTS, ENERGY_MAX,
+  NOISE, ACTIVE_CODES, VERDICT and ID) end with ERROR and change
+  nothing, whether or not a slot is in progress. In revisions 0 to 2
+  they complete with OKAY and change nothing.
+- ID reads the block's revision in REVISION, 3 here, and zero in its
+  other bits. It is a constant: a core reset does not change it.
+  Revision 3 is built on revision 0, so it has neither the rounding
+  quantizers of revision 1 nor the PEAK_RANGE field of revision 2.
+  REVISION names a build, and software must not infer those features
+  from its value.
 
 Memories
 --------
@@ -230,7 +241,8 @@
   - ahb_hsize is 3 or more, or the access is not aligned to its size,
   - a register is accessed with a size other than word,
   - a memory is accessed while a slot is in progress,
-  - an RW* register is written while a slot is in progress.
+  - an RW* register is written while a slot is in progress,
+  - a read-only register is written.
 
 - A read of a register returns its value in the cycle of the response.
 - Order: the slave handles one transfer at a time. A register write
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/jd_model.py b/model/jd_model.py
--- a/model/jd_model.py
+++ b/model/jd_model.py
@@ -29,6 +29,18 @@
 REG_SHIFT_TEST = 0x0010
 REG_SCRAMBLE = 0x0014
 REG_MIDAMBLE = (0x0018, 0x001C, 0x0020, 0x0024)
+REG_STATUS = 0x0004
+REG_FLAGS = 0x0008
+REG_ACTIVE_SHIFTS = 0x0028
+REG_ENERGY_MAX = 0x002C
+REG_NOISE = 0x0030
+REG_ACTIVE_CODES = 0x0034
+REG_VERDICT = 0x0038
+REG_ID = 0x003C
+REVISION = 3
+REG_READ_ONLY = (REG_STATUS, REG_ACTIVE_SHIFTS, REG_ENERGY_MAX, REG_NOISE,
+                 REG_ACTIVE_CODES, REG_VERDICT, REG_ID)
+REG_LOCKED = (REG_CODE_MASK, REG_SHIFT_TEST, REG_SCRAMBLE) + REG_MIDAMBLE
 MEM_BASE = 0x8000
 MEM_STRIDE = 0x800
 
@@ -38,6 +50,22 @@
 QPSK_UNITS = np.array([[1, 0], [0, 1], [-1, 0], [0, -1]], dtype=np.int64)
 
 
+# REGISTER ACCESS
+
+def register_refused(address, write, slot_busy):
+    """True when a word access to a register offset ends with ERROR: a write
+    to a read-only register at any time, or to an RW* register while a slot
+    is in progress. Reads of registers always complete with OKAY."""
+    if not write:
+        return False
+    return address in REG_READ_ONLY or (slot_busy and address in REG_LOCKED)
+
+
+def id_value():
+    """Read value of ID: bits 3:0 REVISION, every other bit 0."""
+    return REVISION & 0xF
+
+
 # INTEGER HELPERS
 # Complex values are int64 arrays whose last axis is (real, imaginary). The
 # widest sum is 37 bits, so int64 is exact throughout.
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/model/test_registers.py b/model/test_registers.py
--- a/model/test_registers.py
+++ b/model/test_registers.py
@@ -0,0 +1,97 @@
+import jd_model as jd
+
+
+# REGISTER MAP OF REVISION 3
+# offset, register, access, write refused while idle, write refused while a slot is in progress
+REGISTERS = [
+    (0x00, "CTRL", "RW", False, False),
+    (0x04, "STATUS", "RO", True, True),
+    (0x08, "FLAGS", "W1C", False, False),
+    (0x0C, "CODE_MASK", "RW*", False, True),
+    (0x10, "SHIFT_TEST", "RW*", False, True),
+    (0x14, "SCRAMBLE", "RW*", False, True),
+    (0x18, "MIDAMBLE0", "RW*", False, True),
+    (0x1C, "MIDAMBLE1", "RW*", False, True),
+    (0x20, "MIDAMBLE2", "RW*", False, True),
+    (0x24, "MIDAMBLE3", "RW*", False, True),
+    (0x28, "ACTIVE_SHIFTS", "RO", True, True),
+    (0x2C, "ENERGY_MAX", "RO", True, True),
+    (0x30, "NOISE", "RO", True, True),
+    (0x34, "ACTIVE_CODES", "RO", True, True),
+    (0x38, "VERDICT", "RO", True, True),
+    (0x3C, "ID", "RO", True, True),
+]
+
+ID_READ = 0x0000_0003
+
+
+def expected_refusal(offset, write, busy):
+    for address, _, _, idle_refused, busy_refused in REGISTERS:
+        if address == offset:
+            if not write:
+                return False
+            return busy_refused if busy else idle_refused
+    raise KeyError(offset)
+
+
+def refusal_mismatches(refused):
+    """Every word access to a register offset whose refusal differs from the table."""
+    return [(offset, write, busy)
+            for offset in range(0x00, 0x40, 4)
+            for write in (False, True)
+            for busy in (False, True)
+            if bool(refused(offset, write, busy)) != expected_refusal(offset, write, busy)]
+
+
+# TABLE
+
+def test_table_covers_every_register_offset():
+    assert [entry[0] for entry in REGISTERS] == list(range(0x00, 0x40, 4))
+
+
+# REFUSAL
+
+def test_register_refusal():
+    assert refusal_mismatches(jd.register_refused) == []
+
+
+def test_read_only_and_locked_sets():
+    read_only = {offset for offset, _, access, _, _ in REGISTERS if access == "RO"}
+    locked = {offset for offset, _, access, _, _ in REGISTERS if access == "RW*"}
+    assert set(jd.REG_READ_ONLY) == read_only
+    assert set(jd.REG_LOCKED) == locked
+    assert jd.REG_ID == 0x3C
+
+
+def test_refusal_check_finds_revision_0_behaviour():
+    def revision_0(offset, write, busy):
+        return write and busy and 0x0C <= offset <= 0x24
+
+    read_only = [offset for offset, _, access, _, _ in REGISTERS if access == "RO"]
+    expected = [(offset, True, busy) for offset in read_only for busy in (False, True)]
+    assert sorted(refusal_mismatches(revision_0)) == sorted(expected)
+
+
+def test_refusal_check_finds_single_faults():
+    def id_read_refused(offset, write, busy):
+        return expected_refusal(offset, write, busy) or offset == 0x3C
+
+    def ctrl_write_refused(offset, write, busy):
+        return expected_refusal(offset, write, busy) or (write and offset == 0x00)
+
+    def id_write_taken_while_idle(offset, write, busy):
+        return expected_refusal(offset, write, busy) and not (offset == 0x3C and not busy)
+
+    assert refusal_mismatches(id_read_refused) == [(0x3C, False, False), (0x3C, False, True)]
+    assert refusal_mismatches(ctrl_write_refused) == [(0x00, True, False), (0x00, True, True)]
+    assert refusal_mismatches(id_write_taken_while_idle) == [(0x3C, True, False)]
+
+
+# ID
+
+def test_id_value():
+    value = jd.id_value()
+    assert value == ID_READ
+    assert value & 0xF == 3
+    assert value & 0xFFFF_FFF0 == 0
+    assert jd.REVISION == 3
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -52,6 +52,10 @@
   localparam logic [3:0] NOISE         = 4'd12;
   localparam logic [3:0] ACTIVE_CODES  = 4'd13;
   localparam logic [3:0] VERDICT       = 4'd14;
+  localparam logic [3:0] ID            = 4'd15;
+
+  // Revision of the block, read from ID
+  localparam logic [3:0] REVISION      = 4'd3;
 
   // DECODE
   // The slave has already refused sizes, alignments and addresses outside the map.
@@ -59,6 +63,7 @@
   logic [3:0] index;
   logic [2:0] memory;
   logic       locked;
+  logic       read_only;
   logic       refuse;
   logic       reg_write;
   logic       mem_access;
@@ -67,8 +72,12 @@
   assign index     = req_addr[5:2];
   assign memory    = req_addr[13:11];
   assign locked    = index >= CODE_MASK && index <= MIDAMBLE3;
+  assign read_only = index == STATUS || index >= ACTIVE_SHIFTS;
 
-  assign refuse     = slot_busy & (is_memory | (req_write & locked));
+  // A write to a read-only register is refused at any time, one to an RW*
+  // register or any memory access while a slot is in progress.
+  assign refuse     = (slot_busy & (is_memory | (req_write & locked)))
+                    | (req_write & ~is_memory & read_only);
   assign reg_write  = req_valid & req_write & ~is_memory & ~refuse;
   assign mem_access = req_valid & is_memory & ~slot_busy;
 
@@ -170,7 +179,7 @@
       NOISE:         read_value = {5'd0, noise};
       ACTIVE_CODES:  read_value = {codes_h1, codes_h0};
       VERDICT:       read_value = {28'd0, verdict_status};
-      default:       read_value = 32'd0;
+      ID:            read_value = {28'd0, REVISION};
     endcase
   end
 
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/tb/bauchi_jd_tb.sv b/tb/bauchi_jd_tb.sv
--- a/tb/bauchi_jd_tb.sv
+++ b/tb/bauchi_jd_tb.sv
@@ -27,6 +27,9 @@
   localparam logic [15:0] A_NOISE         = 16'h0030;
   localparam logic [15:0] A_ACTIVE_CODES  = 16'h0034;
   localparam logic [15:0] A_VERDICT       = 16'h0038;
+  localparam logic [15:0] A_ID            = 16'h003C;
+  localparam logic [31:0] ID_VALUE        = 32'h0000_0003;   // REVISION 3
+  localparam logic [15:0] READ_ONLY [0:6] = '{A_STATUS, A_ACTIVE_SHIFTS, A_ENERGY_MAX, A_NOISE, A_ACTIVE_CODES, A_VERDICT, A_ID};
 
   localparam int M_SMP0 = 0;
   localparam int M_SMP1 = 1;
@@ -1070,6 +1073,7 @@
     rd_check(A_ACTIVE_SHIFTS, 32'h0, 32'hFFFF_0000, "ACTIVE_SHIFTS spare bits");
     rd_check(A_ENERGY_MAX, 32'h0, 32'hF800_0000, "ENERGY_MAX spare bits");
     rd_check(A_NOISE, 32'h0, 32'hF800_0000, "NOISE spare bits");
+    rd_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
   endtask
 
   task automatic clear_flags();
@@ -1514,23 +1518,26 @@
     clear_flags();
   endtask
 
+  // A write of the inverted value ends with ERROR and leaves the register as it was.
+  task automatic refuse_read_only(input string when);
+    logic [31:0] value;
+    for (int i = 0; i < 7; i++) begin
+      rd(READ_ONLY[i], value);
+      wr(READ_ONLY[i], ~value, R_ERROR, {"read-only register ", when});
+      rd_check(READ_ONLY[i], value, 32'hFFFF_FFFF, {"read-only register after a refused write ", when});
+    end
+    rd_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", when});
+  endtask
+
   task automatic test_ahb();
     logic [31:0] data;
     logic [31:0] word;
     logic [31:0] value;
-    logic [31:0] saved [0:5];
     logic [31:0] burst [0:3];
     logic [15:0] base;
-    logic [15:0] ro_regs [0:5];
     int          last;
     int          started;
     ahb_noise = 1'b1;
-    ro_regs[0] = A_STATUS;
-    ro_regs[1] = A_ACTIVE_SHIFTS;
-    ro_regs[2] = A_ENERGY_MAX;
-    ro_regs[3] = A_NOISE;
-    ro_regs[4] = A_ACTIVE_CODES;
-    ro_regs[5] = A_VERDICT;
 
     // reset values
     check_reset_values();
@@ -1557,12 +1564,12 @@
     wr(A_FLAGS, 32'hFFFF_FFFF);
     check_flags();
 
-    // read-only registers
-    for (int i = 0; i < 6; i++) begin
-      rd(ro_regs[i], saved[i]);
-      wr(ro_regs[i], ~saved[i], R_OKAY, "read-only register");
-      rd_check(ro_regs[i], saved[i], 32'hFFFF_FFFF, "read-only register after a write");
-    end
+    // read-only registers refuse writes
+    refuse_read_only("with no slot");
+    check_status();
+    check_flags();
+    check_verdict_reg();
+    check_shadow();
 
     // registers take word accesses only
     for (int s = 0; s < 2; s++) begin
@@ -1649,7 +1656,7 @@
     ahb_wait(last);
     check_shadow();
 
-    // a slot in progress: memories and RW* registers refuse, CTRL and FLAGS do not
+    // a slot in progress: memories, RW* and read-only registers refuse, CTRL and FLAGS do not
     wr(mem_addr(M_SMP0, 510), 32'hC0FF_EE01);
     setup_case();
     start_slot();
@@ -1661,10 +1668,27 @@
     for (int a = 3; a < 10; a++) wr(16'(4 * a), ~shadow[a], R_ERROR, "RW* register while a slot is in progress");
     check_shadow();
     wr(A_CTRL, 32'h2, R_OKAY, "CTRL, clearing ENABLE while a slot is in progress");
-    for (int i = 0; i < 6; i++) wr(ro_regs[i], 32'hFFFF_FFFF, R_OKAY, "read-only register while a slot is in progress");
+    wr(A_FLAGS, 32'h4, R_OKAY, "FLAGS while a slot is in progress");
+    check_flags();
+    vd_send(1, 0, WHEN_NOW, VD_DROPPED, "stray verdict after FLAGS was cleared");
+    check_flags();
+    for (int i = 0; i < 7; i++) wr(READ_ONLY[i], 32'hFFFF_FFFF, R_ERROR, "read-only register while a slot is in progress");
+    rd_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while a slot is in progress");
     check_status();
+    check_verdict_reg();
+    check_shadow();
     wait_capture_done();
     send_stray_sof();
+
+    // read-only registers with the slot held in progress by the decoder
+    wait_hyp_sent(0);
+    ready_block = 1'b1;
+    check_results();
+    refuse_read_only("while a slot is in progress");
+    check_results();
+    check_shadow();
+    if (!slot_active) fail("slot ended while the decoder held sb_ready low");
+    ready_block = 1'b0;
     wait_slot_end(200000);
     core_wait(4);
     check_results();
@@ -1676,10 +1700,8 @@
     check_flags();
     wr(A_CTRL, 32'h3);
     rd_check(mem_addr(M_SMP0, 510), 32'hC0FF_EE01, 32'hFFFF_FFFF, "smp0 word 510 after a refused write");
-    for (int i = 1; i < 5; i++) begin
-      wr(ro_regs[i], 32'h0, R_OKAY, "result register");
-      rd_check(ro_regs[i], case_status[i - 1], 32'hFFFF_FFFF, "result register after a write");
-    end
+    refuse_read_only("after a slot");
+    check_results();
     check_shadow();
 
     // write-one-to-clear flags and irq
diff -ruN -x '*.hex' -x info.txt -x __pycache__ -x .pytest_cache a/tb/unit/control_tb.sv b/tb/unit/control_tb.sv
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -500,6 +500,8 @@
   localparam logic [15:0] A_NOISE         = 16'h0030;
   localparam logic [15:0] A_ACTIVE_CODES  = 16'h0034;
   localparam logic [15:0] A_VERDICT       = 16'h0038;
+  localparam logic [15:0] A_ID            = 16'h003C;
+  localparam logic [31:0] ID_VALUE        = 32'h00000003;   // REVISION 3
 
   function automatic logic [15:0] mem_addr(input int m, input int word, input int byte_offset = 0);
     return 16'(32'h8000 + 32'h800 * m + 4 * word + byte_offset);
@@ -520,11 +522,33 @@
     read_expect(A_NOISE, 32'h00123456);
     read_expect(A_ACTIVE_CODES, 32'hCAFEBEEF);
     read_expect(A_VERDICT, 32'h0);
-    read_expect(16'h003C, 32'h0);
+    read_expect(A_ID, ID_VALUE);
     check(cfg_enable == 1'b0 && cfg_code_mask == 16'hFFFF && cfg_scale == 8'h08 && cfg_scramble == 16'h0 && cfg_midamble == 128'd0,
           "configuration outputs at reset values");
   endtask
 
+  // Read-only values with no verdict
+  task automatic read_only_expect(input logic [31:0] status);
+    read_expect(A_STATUS, status);
+    read_expect(A_ACTIVE_SHIFTS, 32'h00001234);
+    read_expect(A_ENERGY_MAX, 32'h05ABCDEF);
+    read_expect(A_NOISE, 32'h00123456);
+    read_expect(A_ACTIVE_CODES, 32'hCAFEBEEF);
+    read_expect(A_VERDICT, 32'h0);
+    read_expect(A_ID, ID_VALUE);
+  endtask
+
+  task automatic write_read_only(input logic [31:0] data, input logic [31:0] status = 32'h0);
+    write_error(A_STATUS, data);
+    write_error(A_ACTIVE_SHIFTS, data);
+    write_error(A_ENERGY_MAX, data);
+    write_error(A_NOISE, data);
+    write_error(A_ACTIVE_CODES, data);
+    write_error(A_VERDICT, data);
+    write_error(A_ID, data);
+    read_only_expect(status);
+  endtask
+
   task automatic test_registers();
     write_ok(A_CTRL, 32'hFFFFFFFF);
     read_expect(A_CTRL, 32'h00000003);
@@ -547,14 +571,14 @@
     check(cfg_midamble == 128'h44444444_33333333_22222222_11111111 && cfg_code_mask == 16'h1234 && cfg_scale == 8'h5A
           && cfg_scramble == 16'hA5C3, "configuration outputs follow the registers");
 
-    // Read-only registers ignore writes with OKAY.
-    write_ok(A_STATUS, 32'hFFFFFFFF);
-    write_ok(A_ACTIVE_SHIFTS, 32'hFFFFFFFF);
-    write_ok(A_VERDICT, 32'hFFFFFFFF);
-    write_ok(16'h003C, 32'hFFFFFFFF);
-    read_expect(A_ACTIVE_SHIFTS, 32'h00001234);
-    read_expect(A_STATUS, 32'h0);
-    read_expect(16'h003C, 32'h0);
+    // Read-only registers refuse writes with ERROR.
+    write_read_only(32'hFFFFFFFF);
+    write_read_only(32'h00000000);
+    read_expect(A_CTRL, 32'h0);
+    read_expect(A_FLAGS, 32'h0);
+    write_ok(A_FLAGS, 32'h7);
+    check(cfg_midamble == 128'h44444444_33333333_22222222_11111111 && cfg_code_mask == 16'h1234 && cfg_scale == 8'h5A
+          && cfg_scramble == 16'hA5C3 && cfg_enable == 1'b0, "configuration outputs unchanged by refused writes");
 
     begin
       int          status;
@@ -694,12 +718,19 @@
     write_ok(A_CTRL, 32'h1);
     read_expect(A_CTRL, 32'h1);
     write_ok(A_CTRL, 32'h0);
+    write_ok(A_FLAGS, 32'h7);
+    write_read_only(32'hFFFFFFFF, 32'h1);
+    write_read_only(32'h00000000, 32'h1);
+    read_expect(A_FLAGS, 32'h0);
+    read_expect(A_CTRL, 32'h0);
+    read_expect(A_CODE_MASK, 32'h0000FFFF);
     read_error(mem_addr(0, 0));
     write_error(mem_addr(6, 37), 32'h0);
     read_error(mem_addr(7, 37, 1), 3'd0);
     slot_end();
     read_expect(mem_addr(6, 37), 32'hBEEFC0DE);
     read_expect(A_STATUS, 32'h00000002);
+    write_read_only(32'h00000000, 32'h2);
     read_expect(A_FLAGS, 32'h00000001);
     write_ok(A_FLAGS, 32'h1);
     read_expect(A_FLAGS, 32'h0);
@@ -801,6 +832,10 @@
     check(kept_valid == 1'b1 && kept_hyp == 1'b0, "kept_valid high with hypothesis 0 in cycle c + 3");
     read_expect(A_VERDICT, 32'h3);
     read_expect(A_STATUS, 32'h00000015);
+    write_error(A_VERDICT, 32'h0);
+    write_error(A_STATUS, 32'h0);
+    read_expect(A_VERDICT, 32'h3);
+    read_expect(A_STATUS, 32'h00000015);
 
     // Once a hypothesis is kept, a verdict for the other one is dropped even when eligible.
     pulse_hyp_sent(2'b10);
@@ -1065,6 +1100,7 @@
     end
     $display("INFO after a core reset, %0d refused reads before the first OKAY", errors);
     check(status == ST_OKAY && rdata == 32'h8, "register back at its reset value after a core reset");
+    read_expect(A_ID, ID_VALUE);
     write_ok(A_SHIFT_TEST, 32'h44);
     read_expect(A_SHIFT_TEST, 32'h44);
     write_ok(A_SHIFT_TEST, 32'h8);
