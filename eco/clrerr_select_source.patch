diff --git a/model/yaupon_model.py b/model/yaupon_model.py
index ebfbf76..d5058f7 100644
--- a/model/yaupon_model.py
+++ b/model/yaupon_model.py
@@ -119,9 +119,15 @@ def describe(op_data):
     name = OPCODE_NAMES.get(fields['opcode'])
     if name is None:
         return 'illegal opcode 0x%02x' % fields['opcode']
-    if name in ('LDLINE', 'RDLINE'):
-        return '%s %d' % (name, fields['imm'] & 0x1F)
-    if name in TOP_LEVEL or name == 'NOP':
+    if name in TOP_LEVEL:
+        if name in ('LDLINE', 'RDLINE'):
+            text = '%s %d' % (name, fields['imm'] & 0x1F)
+        elif name == 'CLRERR':
+            text = 'CLRERR 0x%04x' % fields['imm']
+        else:
+            text = name
+        return text + (' bsel 11' if fields['bsel'] == BSEL_ILLEGAL else '')
+    if name == 'NOP':
         return name
     operand = ('r%d' % fields['rb'], '#%d' % fields['imm'], 'coef%d' % (fields['imm'] & 7), 'bsel 11')[fields['bsel']]
     if name in ('LD', 'ST'):
@@ -340,12 +346,18 @@ class YauponModel:
             self.settle_messages()
             self.hint = 'low'
         elif name == 'CLRERR':
-            if any(message.slot >= LINE_SLOTS for message in self.phase_messages):
-                raise ModelError('CLRERR while a dropped message may still be in flight')
-            self.error = 0
+            self.clear_errors(fields['imm'] & 7)
         elif name != 'NOP':
             self.pe_instruction(name, fields, idle, hint)
 
+    def clear_errors(self, selected):
+        # Packet and illegal-instruction errors are set by the word at issue,
+        # so they are settled here. A dropped message may set bit 1 before or
+        # after this CLRERR acts, which matters only when the CLRERR clears it.
+        if selected & ERROR_SLOT and any(message.slot >= LINE_SLOTS for message in self.phase_messages):
+            raise ModelError('CLRERR of status_error[1] while a dropped message may still be in flight')
+        self.error &= ~selected
+
     def operand_b(self, pe, fields):
         if fields['bsel'] == BSEL_REG:
             return self.read_reg(pe, fields['rb'])
diff --git a/rtl/op_issue.v b/rtl/op_issue.v
index 36f55de..8c05cd6 100644
--- a/rtl/op_issue.v
+++ b/rtl/op_issue.v
@@ -352,7 +352,8 @@ module op_issue (
     assign cfg_word = head_word;
 
     // Status
-    wire clear_errors = consume & head_decode[DECODE_CLRERR];
+    // CLRERR clears only the bits that imm[2:0] selects
+    wire [2:0] clear_errors = {3{consume & head_decode[DECODE_CLRERR]}} & head_word[2:0];
     wire illegal = consume & head_decode[DECODE_ILLEGAL];
 
     always @(posedge clk) begin
@@ -365,11 +366,11 @@ module op_issue (
                 status_load_count <= status_load_count + 8'd1;
             if (read_line_done)
                 status_read_count <= status_read_count + 8'd1;
-            // A CLRERR that cuts a packet short clears the error it causes,
-            // because the packet is dropped before the CLRERR runs.
-            status_error[0] <= ~clear_errors & (status_error[0] | cfg_error);
-            status_error[1] <= (~clear_errors & status_error[1]) | msg_error;
-            status_error[2] <= ~clear_errors & (status_error[2] | illegal);
+            // A CLRERR that cuts a packet short and selects bit 0 clears the
+            // error it causes, because the packet is dropped before the CLRERR runs.
+            status_error[0] <= ~clear_errors[0] & (status_error[0] | cfg_error);
+            status_error[1] <= (~clear_errors[1] & status_error[1]) | msg_error;
+            status_error[2] <= ~clear_errors[2] & (status_error[2] | illegal);
         end
     end
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 03cd5ab..0f635af 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -408,7 +408,7 @@ def build_messages():
     payload(5, 0xC020)
     case.op('SEND', ra=5, rb=4)
     case.op('SYNC')
-    case.op('CLRERR', idle=8)
+    case.op('CLRERR', imm=7, idle=8)
 
     case.note('same cycle, same slot: PE 4 and PE 6 to PE 5 slot 3, westbound stays')
     case.packet([(0, 6)])
@@ -473,6 +473,21 @@ def build_messages():
     case.op('SEND', ra=6, imm=message_target(1, 25), cond='F')
     case.op('SYNC')
 
+    case.note('a bad CRC and an illegal opcode, then CLRERR of bit 1 alone')
+    case.packet([(1, 0x0101)], crc_flip=0x0010)
+    case.op('NOP', opcode=0x3E)
+    case.op('CLRERR', imm=2)
+
+    # The drop from PE 31 travels 31 hops, so it lands well after this
+    # CLRERR. With imm[1] = 0 bit 1 ends set whichever comes first.
+    case.note('a packet cut short by CLRERR of bit 0 alone, imm[15:3] set, with a drop on the bus')
+    case.op('CMPEQ', ra=1, imm=31)
+    case.op('SEND', ra=6, imm=message_target(0, 26), cond='F')
+    case.word(ym.header_word(2))
+    case.word(ym.data_word(2, 0x0202))
+    case.op('CLRERR', imm=0xFFF9)
+    case.op('SYNC')
+
     case.note('read back every receive pair')
     for line in range(2, 12):
         case.rdline(line)
@@ -613,7 +628,7 @@ def build_config():
     snapshot(case, 6, 0xA6)
 
     case.note('CLRERR, then illegal instructions only')
-    case.op('CLRERR', idle=8)
+    case.op('CLRERR', imm=7, idle=8)
     case.op('MOV', rd=3, imm=0x33)
     case.op('MOV', rd=4, imm=0x44)
     case.op('MOV', rd=5, imm=0x55)
@@ -639,8 +654,20 @@ def build_config():
     case.op('ADD', rd=0, ra=0, imm=0x40)
     case.op('ADD', rd=1, ra=7, imm=15 << 5)
     case.op('SEND', ra=0, rb=1)
+    case.note('PE 12 to PE 28 at slot 23, dropped')
+    case.op('CMPEQ', ra=7, imm=12)
+    case.op('SEND', ra=0, imm=message_target(28, 23), cond='F')
     case.op('SYNC')
 
+    # Bit 1 is cleared, bit 2 stays from the illegal instructions and bit 0
+    # is set by the packet that this CLRERR cuts short
+    case.note('a packet cut short by CLRERR of bit 1 alone')
+    case.word(ym.header_word(3))
+    case.word(ym.data_word(3, 0x0D0D))
+    case.op('CLRERR', imm=2)
+    case.note('CLRERR with bsel 11 is illegal and clears nothing')
+    case.op('CLRERR', imm=7, bsel=ym.BSEL_ILLEGAL)
+
     case.note('read back')
     for line in (0, 1, 2, 3, 4, 5, 6, 7, 20, 21, 24):
         case.rdline(line)
@@ -947,7 +974,7 @@ def build_isa():
         case.op('ST', rd=register, ra=register, imm=address(2, 18))
         case.op('SEND', rd=register, ra=register, imm=message_target(register, 30))
     case.op('SYNC')
-    case.op('CLRERR', idle=8)
+    case.op('CLRERR', imm=7, idle=8)
     isa_dump(case, area)
     case.op('RDACC', rd=0, imm=0)
     area.store_word(0, 1)
@@ -1326,7 +1353,7 @@ def traffic_dropped_under_stall(traffic):
     for hotspot in (0, 31):
         case.note('slot 31 messages three hops from PE 0 to 31 while the bus stalls at PE %d' % hotspot)
         case.op('SYNC')
-        case.op('CLRERR', idle=8)
+        case.op('CLRERR', imm=7, idle=8)
         if hotspot == 0:
             case.op('ADD', rd=2, ra=0, imm=message_target(3, 31))
             case.op('CMPLTU', ra=0, imm=29)
diff --git a/tests/test_model.py b/tests/test_model.py
index dfeca09..596327b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -113,8 +113,8 @@ bench.packet([(1, 0x1234)], crc_flip=1)
 check('bad CRC sets status_error[0]', bench.model.error, ym.ERROR_PACKET)
 bench.op('MOV', rd=5, coef=0)
 check('bad CRC leaves COEF0', bench.reg(0, 5), 0)
-bench.op('CLRERR')
-check('CLRERR', bench.model.error, 0)
+bench.op('CLRERR', imm=7)
+check('CLRERR of all bits', bench.model.error, 0)
 bench.word(ym.instr('ADD', bsel=ym.BSEL_ILLEGAL))
 check('bsel 11 is illegal', bench.model.error, ym.ERROR_ILLEGAL)
 
@@ -154,6 +154,74 @@ bench.op('SYNC')
 bench.model.step(ym.wait_entry(ym.ENTRY_WAIT_READ, 1))
 check('final status', bench.model.finish(), {'error': 0, 'load_count': 1, 'read_count': 1})
 
+# CLRERR clears the bits that imm[2:0] selects
+ALL_ERRORS = ym.ERROR_PACKET | ym.ERROR_SLOT | ym.ERROR_ILLEGAL
+
+
+def error_bench():
+    bench = Bench()
+    bench.op('PEID', rd=0)
+    bench.op('CMPEQ', ra=0, imm=3)
+    return bench
+
+
+def set_all_errors(bench):
+    bench.packet([(1, 0x1234)], crc_flip=1)
+    bench.word(ym.instr('NOP', opcode=0x30))
+    bench.op('SEND', ra=0, imm=7 | (24 << 5), cond=ym.COND_FLAG)
+    bench.op('SYNC')
+
+
+bench = error_bench()
+set_all_errors(bench)
+check('three errors set', bench.model.error, ALL_ERRORS)
+bench.op('CLRERR', imm=0)
+check('CLRERR 0 clears nothing', bench.model.error, ALL_ERRORS)
+bench.op('CLRERR', imm=0xFFF8)
+check('CLRERR ignores imm[15:3]', bench.model.error, ALL_ERRORS)
+for bit in range(3):
+    set_all_errors(bench)
+    bench.op('CLRERR', imm=1 << bit)
+    check('CLRERR of bit %d alone' % bit, bench.model.error, ALL_ERRORS & ~(1 << bit))
+set_all_errors(bench)
+bench.op('CLRERR', imm=0xA5A5)
+check('CLRERR 0xa5a5 clears bits 0 and 2', bench.model.error, ym.ERROR_SLOT)
+bench.word(ym.instr('CLRERR', bsel=ym.BSEL_ILLEGAL, imm=7))
+check('CLRERR with bsel 11 sets bit 2 and clears nothing', bench.model.error, ym.ERROR_SLOT | ym.ERROR_ILLEGAL)
+bench.op('CLRERR', imm=0xFFFF)
+check('CLRERR 0xffff clears all', bench.model.error, 0)
+
+# A packet cut short by CLRERR sets bit 0 at the same edge
+bench = error_bench()
+bench.word(ym.instr('NOP', opcode=0x30))
+bench.word(ym.header_word(2))
+bench.word(ym.data_word(1, 0x1111))
+bench.op('CLRERR', imm=4)
+check('cut short by CLRERR with imm[0] = 0', bench.model.error, ym.ERROR_PACKET)
+bench.word(ym.header_word(2))
+bench.word(ym.data_word(1, 0x1111))
+bench.op('CLRERR', imm=1)
+check('cut short by CLRERR with imm[0] = 1', bench.model.error, 0)
+check('cut-short packet not committed', bench.model.coef[0], 0)
+
+# Dropped messages in flight: only a CLRERR of bit 1 depends on timing
+bench = error_bench()
+bench.word(ym.instr('NOP', opcode=0x30))
+bench.packet([(1, 0x1234)], crc_flip=1)
+bench.op('SEND', ra=0, imm=28 | (21 << 5), cond=ym.COND_FLAG)
+bench.op('CLRERR', imm=5)
+check('CLRERR with imm[1] = 0 and a drop in flight', bench.model.error, ym.ERROR_SLOT)
+raises('CLRERR with imm[1] = 1 and a drop in flight', lambda: bench.op('CLRERR', imm=2))
+raises('CLRERR 7 and a drop in flight', lambda: bench.op('CLRERR', imm=7))
+bench.op('SYNC')
+bench.op('CLRERR', imm=2)
+check('CLRERR of bit 1 once pending is low', bench.model.error, 0)
+bench.op('SEND', ra=0, imm=28 | (5 << 5), cond=ym.COND_FLAG)
+bench.op('CLRERR', imm=7)
+check('CLRERR 7 with only written messages in flight', bench.model.error, 0)
+bench.op('SYNC')
+check('no error after the written message', bench.model.finish()['error'], 0)
+
 for failure in failures:
     print('FAIL ' + failure)
 if failures:
