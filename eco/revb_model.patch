diff -ruN -x __pycache__ pristine/model/psfp_model.py work/model/psfp_model.py
--- pristine/model/psfp_model.py	2026-12-24 14:04:57.903362599 +0000
+++ work/model/psfp_model.py	2026-12-24 14:45:05.239608747 +0000
@@ -5,7 +5,7 @@
 NUM_PORTS = 8
 MAX_FRAME_BYTES = 1536
 MIN_MPACKET_BYTES = 64
-ID_VALUE = 0x50534641
+ID_VALUE = 0x50534642
 
 SMD_E = 0
 SMD_S = (1, 2, 3, 4)
@@ -23,10 +23,14 @@
 EVT_RED = 8
 EVT_VERIFY = 9
 EVT_RESPOND = 10
+EVT_OCTET_LIMIT = 11
 
 ADDR_ID = 0x100
 ADDR_STATUS = 0x101
 ADDR_TIME = 0x102
+ADDR_GATE_LIMIT = 0x120
+ADDR_GATE_LATCHED = 0x140
+ADDR_LIMIT_STATUS = 0x141
 METER_BASE = 0x200
 
 # time from a frame's last word to its slot, and from a request to the
@@ -221,6 +225,19 @@
                 value = gate
         return value
 
+    def opening(self, gate, edge):
+        """Edge of the last opening of `gate` at or before `edge`, counting
+        each core reset as one, or None."""
+        last = None
+        for start, _ in self.gates:
+            if (start <= edge and self.gate_at(start) >> gate & 1
+                    and not self.gate_at(start - 1) >> gate & 1):
+                last = start if last is None else max(last, start)
+        for reset in self.resets:
+            if reset.start <= edge:
+                last = reset.start if last is None else max(last, reset.start)
+        return last
+
 
 # lane reassembly
 
@@ -410,6 +427,14 @@
         self.choices = choices or {}
         self.filters = [None] * 256
         self.meters = [None] * 128
+        self.clear_gates()
+
+    def clear_gates(self):
+        self.limits = [0] * 32
+        self.latched = 0
+        self.counts = [0] * 32
+        self.count_opening = [None] * 32
+        self.limit_status = 1
 
     # register map
 
@@ -425,6 +450,12 @@
             return 1, 0xFFFFFFFF
         if addr == ADDR_TIME:
             return 0, 0xFFFF0000
+        if ADDR_GATE_LIMIT <= addr < ADDR_GATE_LIMIT + 32:
+            return self.limits[addr - ADDR_GATE_LIMIT], 0xFFFFFFFF
+        if addr == ADDR_GATE_LATCHED:
+            return self.latched, 0xFFFFFFFF
+        if addr == ADDR_LIMIT_STATUS:
+            return self.limit_status, 0xFFFFFFFF
         if METER_BASE <= addr < METER_BASE + 512:
             meter = self.meters[(addr - METER_BASE) >> 2]
             if meter is None:
@@ -441,6 +472,12 @@
             if self.meters[index] is None:
                 self.meters[index] = Meter(ts=time)
             self.meters[index].write(addr & 3, data, time)
+        elif ADDR_GATE_LIMIT <= addr < ADDR_GATE_LIMIT + 32:
+            self.limits[addr - ADDR_GATE_LIMIT] = data & 0xC0000FFF
+        elif addr == ADDR_GATE_LATCHED:
+            self.latched &= ~data & 0xFFFFFFFF
+        elif addr == ADDR_LIMIT_STATUS and data & 1:
+            self.limit_status = 0
 
     # run
 
@@ -503,9 +540,14 @@
             if previous is not None and when <= previous:
                 when = previous + 1
             previous = when
-            ops.append((when, 0, "reg", (index, op)))
+            # a latch clear acts before a frame whose check edge it shares
+            order = when
+            if op.write and op.addr == ADDR_GATE_LATCHED:
+                order -= 1
+            ops.append((order, 0, "reg", (index, op)))
 
         for reset in self.stim.resets:
+            ops.append((reset.start, 0, "reset", reset))
             ops.append((self.timing.pick(*reset.window), 0, "pass", reset))
 
         ops.sort(key=lambda item: (item[0], item[1]))
@@ -530,6 +572,8 @@
                     self.write(op.addr, op.data, when)
                 elif op.check:
                     reads[index] = self.read(op.addr)
+            elif kind == "reset":
+                self.clear_gates()
             elif kind == "pass":
                 for meter in self.meters:
                     if meter is not None:
@@ -560,6 +604,29 @@
                              f"{req.handle:#x}")
         return FilterEntry.decode(word)
 
+    def octet_check(self, gate, length, check):
+        """Octet limit of a frame on `gate` at its check edge: compared
+        with, and added to, the count of the last opening at or before two
+        edges earlier."""
+        opening = self.stim.opening(gate, check - 2)
+        if opening != self.count_opening[gate]:
+            self.counts[gate] = 0
+            self.count_opening[gate] = opening
+        setting = self.limits[gate]
+        limit = (setting & 0xFFF) * 64
+        limit_en = setting >> 31 & 1
+        latch_en = setting >> 30 & 1
+        bit = 1 << gate
+        if self.latched & bit:
+            return EVT_OCTET_LIMIT
+        total = self.counts[gate] + length
+        if limit_en and total > limit:
+            if latch_en:
+                self.latched |= bit
+            return EVT_OCTET_LIMIT
+        self.counts[gate] = min(total, 2 ** 18 - 1)
+        return 0
+
     def judge(self, req, slot, table_writes, contexts, events, colors):
         if req.kind == "event":
             events[req.port].append(ExpEvent(req.code, req.handle, req.frame,
@@ -575,6 +642,8 @@
             code = EVT_MAX_SDU
         elif entry.gate_en and not self.stim.gate_at(req.time + 2) >> entry.gate & 1:
             code = EVT_GATE_CLOSED
+        elif entry.gate_en:
+            code = self.octet_check(entry.gate, length, slot + 1)
 
         yellow = False
         if entry.meter_en:
diff -ruN -x __pycache__ pristine/tests/cases/basic.reg.hex work/tests/cases/basic.reg.hex
--- pristine/tests/cases/basic.reg.hex	2026-12-24 14:04:57.908603167 +0000
+++ work/tests/cases/basic.reg.hex	2026-12-24 14:47:49.784913996 +0000
@@ -6,8 +6,8 @@
 0000000000000000000000300000320500000000000000000000000000000000
 00000000000000000000003000003206000000000000000000000000fffff000
 00000000000000000000003000003207000000000000000000000000fffff000
-00000000000005780000103000000100ffffffff000000005053464100000000
+00000000000005780000103000000100ffffffff000000005053464200000000
 00000000000006400000103000000101ffffffff000000000000000100000000
 00000000000007080000103000000011ffffffff0000000002060e0000000000
 0000000000000c0b0000103000000010ffffffff000000000000000000000000
-0000000000000cd30000103000000100ffffffff000000005053464100000000
+0000000000000cd30000103000000100ffffffff000000005053464200000000
diff -ruN -x __pycache__ pristine/tests/cases/registers.reg.hex work/tests/cases/registers.reg.hex
--- pristine/tests/cases/registers.reg.hex	2026-12-24 14:04:57.929860024 +0000
+++ work/tests/cases/registers.reg.hex	2026-12-24 14:47:51.130192532 +0000
@@ -30,13 +30,13 @@
 00000000000009c40000103000000000ffffffff000000000000ffff00000000
 0000000000000a8c00001030000000c1ffffffff00000000fc000ddc00000000
 0000000000000b5400001030000000ffffffffff000000008765432100000000
-0000000000000c1c0000103000000100ffffffff000000005053464100000000
+0000000000000c1c0000103000000100ffffffff000000005053464200000000
 0000000000000ce40000103000000101ffffffff000000000000000100000000
 0000000000000dac0000103000000102ffff0000000000000000000000000000
 0000000000000e740000103000000103ffffffff000000000000000000000000
 0000000000000f3c0000103000000110ffffffff000000000000000000000000
 0000000000001004000010300000011fffffffff000000000000000000000000
-00000000000010cc0000103000000120ffffffff000000000000000000000000
+00000000000010cc0000103000000120ffffffff00000000c0000fff00000000
 0000000000001194000010300000013fffffffff000000000000000000000000
 000000000000125c000010300000015fffffffff000000000000000000000000
 00000000000013240000103000000160ffffffff000000000000000000000000
diff -ruN -x __pycache__ pristine/tests/cases/resets.reg.hex work/tests/cases/resets.reg.hex
--- pristine/tests/cases/resets.reg.hex	2026-12-24 14:04:57.931350950 +0000
+++ work/tests/cases/resets.reg.hex	2026-12-24 14:47:51.501445199 +0000
@@ -21,214 +21,214 @@
 0000000000000000000000300000336900000000000000000000000000000000
 0000000000000000000000300000336a000000000000000000000000ffc00000
 0000000000000000000000300000336b00000000000000000000000000000000
-00000000000005000000103000008100ffffffff000000005053464100000000
+00000000000005000000103000008100ffffffff000000005053464200000000
 0000000000000ee200000030000010400000000000000000000000005a5a0000
 0000000000000faa000080300100104000000000000000000000000000000100
 00000000000013420000103000008040ffffffff000000000000010000000000
 000000000000140a00000030000010400000000000000000000000005a5a0100
 00000000000014d20000103000000040ffffffff000000005a5a010000000000
-000000000000159a0000103000000100ffffffff000000005053464100000000
+000000000000159a0000103000000100ffffffff000000005053464200000000
 0000000000001662000080303100104000000000000000000000000000000101
 00000000000019fa0000103000008040ffffffff000000000000010100000000
 0000000000001ac200000030000010400000000000000000000000005a5a0101
 0000000000001b8a0000103000000040ffffffff000000005a5a010100000000
-0000000000001c520000103000000100ffffffff000000005053464100000000
+0000000000001c520000103000000100ffffffff000000005053464200000000
 0000000000001d1a000080306100104000000000000000000000000000000102
 00000000000020b20000103000008040ffffffff000000000000010200000000
 000000000000217a00000030000010400000000000000000000000005a5a0102
 00000000000022420000103000000040ffffffff000000005a5a010200000000
-000000000000230a0000103000000100ffffffff000000005053464100000000
+000000000000230a0000103000000100ffffffff000000005053464200000000
 00000000000023d2000080309100104000000000000000000000000000000103
 000000000000276a0000103000008040ffffffff000000000000010300000000
 000000000000283200000030000010400000000000000000000000005a5a0103
 00000000000028fa0000103000000040ffffffff000000005a5a010300000000
-00000000000029c20000103000000100ffffffff000000005053464100000000
+00000000000029c20000103000000100ffffffff000000005053464200000000
 0000000000002a8a00008030c100104000000000000000000000000000000104
 0000000000002e220000103000008040ffffffff000000000000010400000000
 0000000000002eea00000030000010400000000000000000000000005a5a0104
 0000000000002fb20000103000000040ffffffff000000005a5a010400000000
-000000000000307a0000103000000100ffffffff000000005053464100000000
+000000000000307a0000103000000100ffffffff000000005053464200000000
 0000000000003142000080310100104000000000000000000000000000000105
 00000000000034da0000103000008040ffffffff000000000000010500000000
 00000000000035a200000030000010400000000000000000000000005a5a0105
 000000000000366a0000103000000040ffffffff000000005a5a010500000000
-00000000000037320000103000000100ffffffff000000005053464100000000
+00000000000037320000103000000100ffffffff000000005053464200000000
 00000000000037fa000080314100104000000000000000000000000000000106
 0000000000003b920000103000008040ffffffff000000000000010600000000
 0000000000003c5a00000030000010400000000000000000000000005a5a0106
 0000000000003d220000103000000040ffffffff000000005a5a010600000000
-0000000000003dea0000103000000100ffffffff000000005053464100000000
+0000000000003dea0000103000000100ffffffff000000005053464200000000
 0000000000003eb200008031a100104000000000000000000000000000000107
 000000000000424a0000103000008040ffffffff000000000000010700000000
 000000000000431200000030000010400000000000000000000000005a5a0107
 00000000000043da0000103000000040ffffffff000000005a5a010700000000
-00000000000044a20000103000000100ffffffff000000005053464100000000
+00000000000044a20000103000000100ffffffff000000005053464200000000
 000000000000456a000080320100104000000000000000000000000000000108
 00000000000049020000103000008040ffffffff000000000000010800000000
 00000000000049ca00000030000010400000000000000000000000005a5a0108
 0000000000004a920000103000000040ffffffff000000005a5a010800000000
-0000000000004b5a0000103000000100ffffffff000000005053464100000000
+0000000000004b5a0000103000000100ffffffff000000005053464200000000
 0000000000004c22000080300500104000000000000000000000000000000109
 0000000000004fba0000103000008040ffffffff000000000000010900000000
 000000000000508200000030000010400000000000000000000000005a5a0109
 000000000000514a0000103000000040ffffffff000000005a5a010900000000
-00000000000052120000103000000100ffffffff000000005053464100000000
+00000000000052120000103000000100ffffffff000000005053464200000000
 00000000000052da00008030450010400000000000000000000000000000010a
 00000000000056720000103000008040ffffffff000000000000010a00000000
 000000000000573a00000030000010400000000000000000000000005a5a010a
 00000000000058020000103000000040ffffffff000000005a5a010a00000000
-00000000000058ca0000103000000100ffffffff000000005053464100000000
+00000000000058ca0000103000000100ffffffff000000005053464200000000
 000000000000599200008030090010400000000000000000000000000000010b
 0000000000005d2a0000103000008040ffffffff000000000000010b00000000
 0000000000005df200000030000010400000000000000000000000005a5a010b
 0000000000005eba0000103000000040ffffffff000000005a5a010b00000000
-0000000000005f820000103000000100ffffffff000000005053464100000000
+0000000000005f820000103000000100ffffffff000000005053464200000000
 000000000000604a00008030690010400000000000000000000000000000010c
 00000000000063e20000103000008040ffffffff000000000000010c00000000
 00000000000064aa00000030000010400000000000000000000000005a5a010c
 00000000000065720000103000000040ffffffff000000005a5a010c00000000
-000000000000663a0000103000000100ffffffff000000005053464100000000
+000000000000663a0000103000000100ffffffff000000005053464200000000
 000000000000670200208030020110400000000000000000000000000000010d
 00000000000067ca000010300001c040ffffffff0000010d5a5a010c00000000
 000000000000689200000030000010400000000000000000000000005a5a010d
 000000000000695a0000103000000040ffffffff000000005a5a010d00000000
-0000000000006a220000103000000100ffffffff000000005053464100000000
+0000000000006a220000103000000100ffffffff000000005053464200000000
 0000000000006aea00208030320210400000000000000000000000000000010e
 0000000000006bb2000010300002c040ffffffff0000010e5a5a010d00000000
 0000000000006c7a00000030000010400000000000000000000000005a5a010e
 0000000000006d420000103000000040ffffffff000000005a5a010e00000000
-0000000000006e0a0000103000000100ffffffff000000005053464100000000
+0000000000006e0a0000103000000100ffffffff000000005053464200000000
 0000000000006ed200208030620310400000000000000000000000000000010f
 0000000000006f9a000010300003c040ffffffff0000010f5a5a010e00000000
 000000000000706200000030000010400000000000000000000000005a5a010f
 000000000000712a0000103000000040ffffffff000000005a5a010f00000000
-00000000000071f20000103000000100ffffffff000000005053464100000000
+00000000000071f20000103000000100ffffffff000000005053464200000000
 00000000000072ba002080309204104000000000000000000000000000000110
 0000000000007382000010300004c040ffffffff000001105a5a010f00000000
 000000000000744a00000030000010400000000000000000000000005a5a0110
 00000000000075120000103000000040ffffffff000000005a5a011000000000
-00000000000075da0000103000000100ffffffff000000005053464100000000
+00000000000075da0000103000000100ffffffff000000005053464200000000
 00000000000076a200208030c205104000000000000000000000000000000111
 000000000000776a000010300005c040ffffffff000001115a5a011000000000
 000000000000783200000030000010400000000000000000000000005a5a0111
 00000000000078fa0000103000000040ffffffff000000005a5a011100000000
-00000000000079c20000103000000100ffffffff000000005053464100000000
+00000000000079c20000103000000100ffffffff000000005053464200000000
 0000000000007a8a002080310206104000000000000000000000000000000112
 0000000000007b52000010300006c040ffffffff000001125a5a011100000000
 0000000000007c1a00000030000010400000000000000000000000005a5a0112
 0000000000007ce20000103000000040ffffffff000000005a5a011200000000
-0000000000007daa0000103000000100ffffffff000000005053464100000000
+0000000000007daa0000103000000100ffffffff000000005053464200000000
 0000000000007e72002080314207104000000000000000000000000000000113
 0000000000007f3a000010300007c040ffffffff000001135a5a011200000000
 000000000000800200000030000010400000000000000000000000005a5a0113
 00000000000080ca0000103000000040ffffffff000000005a5a011300000000
-00000000000081920000103000000100ffffffff000000005053464100000000
+00000000000081920000103000000100ffffffff000000005053464200000000
 000000000000825a00208031a208104000000000000000000000000000000114
 0000000000008322000010300008c040ffffffff000001145a5a011300000000
 00000000000083ea00000030000010400000000000000000000000005a5a0114
 00000000000084b20000103000000040ffffffff000000005a5a011400000000
-000000000000857a0000103000000100ffffffff000000005053464100000000
+000000000000857a0000103000000100ffffffff000000005053464200000000
 0000000000008642002080320209104000000000000000000000000000000115
 000000000000870a000010300009c040ffffffff000001155a5a011400000000
 00000000000087d200000030000010400000000000000000000000005a5a0115
 000000000000889a0000103000000040ffffffff000000005a5a011500000000
-00000000000089620000103000000100ffffffff000000005053464100000000
+00000000000089620000103000000100ffffffff000000005053464200000000
 0000000000008a2a00208030060a104000000000000000000000000000000116
 0000000000008af200001030000ac040ffffffff000001165a5a011500000000
 0000000000008bba00000030000010400000000000000000000000005a5a0116
 0000000000008c820000103000000040ffffffff000000005a5a011600000000
-0000000000008d4a0000103000000100ffffffff000000005053464100000000
+0000000000008d4a0000103000000100ffffffff000000005053464200000000
 0000000000008e1200208030460b104000000000000000000000000000000117
 0000000000008eda00001030000bc040ffffffff000001175a5a011600000000
 0000000000008fa200000030000010400000000000000000000000005a5a0117
 000000000000906a0000103000000040ffffffff000000005a5a011700000000
-00000000000091320000103000000100ffffffff000000005053464100000000
+00000000000091320000103000000100ffffffff000000005053464200000000
 00000000000091fa002080300a0c104000000000000000000000000000000118
 00000000000092c200001030000cc040ffffffff000001185a5a011700000000
 000000000000938a00000030000010400000000000000000000000005a5a0118
 00000000000094520000103000000040ffffffff000000005a5a011800000000
-000000000000951a0000103000000100ffffffff000000005053464100000000
+000000000000951a0000103000000100ffffffff000000005053464200000000
 00000000000095e2002080306a0d104000000000000000000000000000000119
 00000000000096aa00001030000dc040ffffffff000001195a5a011800000000
 000000000000977200000030000010400000000000000000000000005a5a0119
 000000000000983a0000103000000040ffffffff000000005a5a011900000000
-00000000000099020000103000000100ffffffff000000005053464100000000
+00000000000099020000103000000100ffffffff000000005053464200000000
 00000000000099ca00208030030e10400000000000000000000000000000011a
 0000000000009d6200001030000ec040ffffffff0000011a5a5a011900000000
 0000000000009e2a00000030000010400000000000000000000000005a5a011a
 0000000000009ef20000103000000040ffffffff000000005a5a011a00000000
-0000000000009fba0000103000000100ffffffff000000005053464100000000
+0000000000009fba0000103000000100ffffffff000000005053464200000000
 000000000000a08200208030330f10400000000000000000000000000000011b
 000000000000a41a00001030000fc040ffffffff0000011b5a5a011a00000000
 000000000000a4e200000030000010400000000000000000000000005a5a011b
 000000000000a5aa0000103000000040ffffffff000000005a5a011b00000000
-000000000000a6720000103000000100ffffffff000000005053464100000000
+000000000000a6720000103000000100ffffffff000000005053464200000000
 000000000000a73a00208030631010400000000000000000000000000000011c
 000000000000aad2000010300010c040ffffffff0000011c5a5a011b00000000
 000000000000ab9a00000030000010400000000000000000000000005a5a011c
 000000000000ac620000103000000040ffffffff000000005a5a011c00000000
-000000000000ad2a0000103000000100ffffffff000000005053464100000000
+000000000000ad2a0000103000000100ffffffff000000005053464200000000
 000000000000adf200208030931110400000000000000000000000000000011d
 000000000000b18a000010300011c040ffffffff0000011d5a5a011c00000000
 000000000000b25200000030000010400000000000000000000000005a5a011d
 000000000000b31a0000103000000040ffffffff000000005a5a011d00000000
-000000000000b3e20000103000000100ffffffff000000005053464100000000
+000000000000b3e20000103000000100ffffffff000000005053464200000000
 000000000000b4aa00208030c31210400000000000000000000000000000011e
 000000000000b842000010300012c040ffffffff0000011e5a5a011d00000000
 000000000000b90a00000030000010400000000000000000000000005a5a011e
 000000000000b9d20000103000000040ffffffff000000005a5a011e00000000
-000000000000ba9a0000103000000100ffffffff000000005053464100000000
+000000000000ba9a0000103000000100ffffffff000000005053464200000000
 000000000000bb6200208031031310400000000000000000000000000000011f
 000000000000befa000010300013c040ffffffff0000011f5a5a011e00000000
 000000000000bfc200000030000010400000000000000000000000005a5a011f
 000000000000c08a0000103000000040ffffffff000000005a5a011f00000000
-000000000000c1520000103000000100ffffffff000000005053464100000000
+000000000000c1520000103000000100ffffffff000000005053464200000000
 000000000000c21a002080314314104000000000000000000000000000000120
 000000000000c5b2000010300014c040ffffffff000001205a5a011f00000000
 000000000000c67a00000030000010400000000000000000000000005a5a0120
 000000000000c7420000103000000040ffffffff000000005a5a012000000000
-000000000000c80a0000103000000100ffffffff000000005053464100000000
+000000000000c80a0000103000000100ffffffff000000005053464200000000
 000000000000c8d200208031a315104000000000000000000000000000000121
 000000000000cc6a000010300015c040ffffffff000001215a5a012000000000
 000000000000cd3200000030000010400000000000000000000000005a5a0121
 000000000000cdfa0000103000000040ffffffff000000005a5a012100000000
-000000000000cec20000103000000100ffffffff000000005053464100000000
+000000000000cec20000103000000100ffffffff000000005053464200000000
 000000000000cf8a002080320316104000000000000000000000000000000122
 000000000000d322000010300016c040ffffffff000001225a5a012100000000
 000000000000d3ea00000030000010400000000000000000000000005a5a0122
 000000000000d4b20000103000000040ffffffff000000005a5a012200000000
-000000000000d57a0000103000000100ffffffff000000005053464100000000
+000000000000d57a0000103000000100ffffffff000000005053464200000000
 000000000000d642002080300717104000000000000000000000000000000123
 000000000000d9da000010300017c040ffffffff000001235a5a012200000000
 000000000000daa200000030000010400000000000000000000000005a5a0123
 000000000000db6a0000103000000040ffffffff000000005a5a012300000000
-000000000000dc320000103000000100ffffffff000000005053464100000000
+000000000000dc320000103000000100ffffffff000000005053464200000000
 000000000000dcfa002080304718104000000000000000000000000000000124
 000000000000e092000010300018c040ffffffff000001245a5a012300000000
 000000000000e15a00000030000010400000000000000000000000005a5a0124
 000000000000e2220000103000000040ffffffff000000005a5a012400000000
-000000000000e2ea0000103000000100ffffffff000000005053464100000000
+000000000000e2ea0000103000000100ffffffff000000005053464200000000
 000000000000e3b2002080300b19104000000000000000000000000000000125
 000000000000e74a000010300019c040ffffffff000001255a5a012400000000
 000000000000e81200000030000010400000000000000000000000005a5a0125
 000000000000e8da0000103000000040ffffffff000000005a5a012500000000
-000000000000e9a20000103000000100ffffffff000000005053464100000000
+000000000000e9a20000103000000100ffffffff000000005053464200000000
 000000000000ea6a002080306b1a104000000000000000000000000000000126
 000000000000ee0200001030001ac040ffffffff000001265a5a012500000000
 000000000000eeca00000030000010400000000000000000000000005a5a0126
 000000000000ef920000103000000040ffffffff000000005a5a012600000000
-000000000000f05a0000103000000100ffffffff000000005053464100000000
+000000000000f05a0000103000000100ffffffff000000005053464200000000
 000000000000f11f00001030000080d3ffffffff000000000000000000000000
-000000000000f4a60000103000000100ffffffff000000005053464100000000
+000000000000f4a60000103000000100ffffffff000000005053464200000000
 000000000000f5cf00001030000080d3ffffffff000000000000000000000000
-000000000000f9560000103000000100ffffffff000000005053464100000000
+000000000000f9560000103000000100ffffffff000000005053464200000000
 000000000000fa7f00001030000080d3ffffffff000000000000000000000000
-000000000000fe060000103000000100ffffffff000000005053464100000000
+000000000000fe060000103000000100ffffffff000000005053464200000000
 000000000000ff2f00001030000080d6ffffffff000000000000000000000000
-00000000000102b60000103000000100ffffffff000000005053464100000000
+00000000000102b60000103000000100ffffffff000000005053464200000000
 00000000000103df00001030000080d6ffffffff000000000000000000000000
-00000000000107660000103000000100ffffffff000000005053464100000000
+00000000000107660000103000000100ffffffff000000005053464200000000
 00000000000108ba00200031e200036b00000000000000000000000000000000
 000000000001095a00001030000080d5ffffffff000000000000000000000000
-0000000000010c160000103000000100ffffffff000000005053464100000000
+0000000000010c160000103000000100ffffffff000000005053464200000000
 0000000000010d42000000300000136a000000000000000000000000ffc00000
diff -ruN -x __pycache__ pristine/tests/test_model.py work/tests/test_model.py
--- pristine/tests/test_model.py	2026-12-24 14:04:57.933996331 +0000
+++ work/tests/test_model.py	2026-12-24 14:47:48.191990282 +0000
@@ -7,10 +7,10 @@
                                 "..", "model"))
 
 from psfp_model import (  # noqa: E402
-    EVT_ASSEMBLY, EVT_CRC, EVT_GATE_CLOSED, EVT_MAX_SDU, EVT_RED, EVT_RUNT,
-    EVT_RX_ERROR, EVT_TOO_LONG, EVT_VERIFY, ID_VALUE, SMD_C, SMD_E, SMD_S,
-    SMD_V, FilterEntry, LaneReceiver, Meter, Model, MPacket, RegOp,
-    Stimulus, Timing, expect, fcs, filter_entry, mcrc)
+    EVT_ASSEMBLY, EVT_CRC, EVT_GATE_CLOSED, EVT_MAX_SDU, EVT_OCTET_LIMIT,
+    EVT_RED, EVT_RUNT, EVT_RX_ERROR, EVT_TOO_LONG, EVT_VERIFY, ID_VALUE,
+    SMD_C, SMD_E, SMD_S, SMD_V, CoreReset, FilterEntry, LaneReceiver, Meter,
+    Model, MPacket, RegOp, Stimulus, Timing, expect, fcs, filter_entry, mcrc)
 
 
 def payload(length, seed=1):
@@ -229,9 +229,10 @@
 
 # filtering
 
-def run_frames(entry, frames, gates=(), meter=None):
-    stim = Stimulus(slot_window=(4, 4))
+def run_frames(entry, frames, gates=(), meter=None, regs=(), slot=4):
+    stim = Stimulus(slot_window=(slot, slot))
     stim.regs.append(RegOp(True, 0x21, entry, (-10, -10)))
+    stim.regs.extend(regs)
     if meter:
         for word, value in enumerate(meter):
             stim.regs.append(RegOp(True, 0x200 + word, value, (-9, -9)))
@@ -315,14 +316,199 @@
 def test_register_map():
     model = Model(Stimulus(), Timing("early"))
     assert model.read(0x100) == (ID_VALUE, 0xFFFFFFFF)
-    assert ID_VALUE.to_bytes(4, "big") == b"PSFA"
+    assert ID_VALUE.to_bytes(4, "big") == b"PSFB"
     assert model.read(0x101) == (1, 0xFFFFFFFF)
     assert model.read(0x102)[1] == 0xFFFF0000
-    for addr in (0x103, 0x11F, 0x120, 0x15F, 0x160, 0x1FF, 0x400, 0xFFF):
+    for addr in (0x103, 0x11F, 0x142, 0x15F, 0x160, 0x1FF, 0x400, 0xFFF):
         model.write(addr, 0xFFFFFFFF, 0)
         assert model.read(addr) == (0, 0xFFFFFFFF)
 
 
+def test_gate_limit_registers():
+    model = Model(Stimulus(), Timing("early"))
+    model.write(0x120, 0xFFFFFFFF, 0)
+    model.write(0x13F, 0x80000018, 0)
+    assert model.read(0x120) == (0xC0000FFF, 0xFFFFFFFF)
+    assert model.read(0x13F) == (0x80000018, 0xFFFFFFFF)
+    assert model.read(0x121) == (0, 0xFFFFFFFF)
+    model.latched = 0x80000005
+    model.write(0x140, 0x00000004, 0)
+    assert model.read(0x140) == (0x80000001, 0xFFFFFFFF)
+    model.write(0x140, 0, 0)
+    assert model.read(0x140) == (0x80000001, 0xFFFFFFFF)
+
+
+def test_limit_status_is_set_by_a_core_reset():
+    model = Model(Stimulus(), Timing("early"))
+    assert model.read(0x141) == (1, 0xFFFFFFFF)
+    model.write(0x141, 0xFFFFFFFE, 0)
+    assert model.read(0x141) == (1, 0xFFFFFFFF)
+    model.write(0x141, 1, 0)
+    assert model.read(0x141) == (0, 0xFFFFFFFF)
+    model.clear_gates()
+    assert model.read(0x141) == (1, 0xFFFFFFFF)
+
+
+# octet limit
+
+LIMIT_24 = 0x80000018
+LIMIT_24_LATCH = 0xC0000018
+
+
+def octet_frames(setting, lengths, gates=(), regs=(), gate=3, slot=4):
+    """Express frames on `gate` every 2,000 cycles, with the gate's limit
+    register written before them."""
+    entry = filter_entry(gate=gate, gate_en=True)
+    writes = [RegOp(True, 0x120 + gate, setting, (-8, -8))] + list(regs)
+    frames = [(2000 * index, length) for index, length in enumerate(lengths)]
+    result = run_frames(entry, frames, gates=gates, regs=writes, slot=slot)
+    return ([f.passed for f in result.contexts[1]],
+            [e.code for e in result.events[0]])
+
+
+def test_octet_limit_without_latch():
+    # limit 24 is 1,536 octets: 1,000 passes, 537 would make 1,537, 536
+    # makes 1,536 exactly, and 64 more would cross again
+    passed, codes = octet_frames(LIMIT_24, [1000, 537, 536, 64])
+    assert passed == [True, False, True, False]
+    assert codes == [EVT_OCTET_LIMIT, EVT_OCTET_LIMIT]
+
+
+def test_octet_limit_with_latch():
+    passed, codes = octet_frames(LIMIT_24_LATCH, [1000, 537, 536, 64])
+    assert passed == [True, False, False, False]
+    assert codes == [EVT_OCTET_LIMIT] * 3
+
+
+def test_octet_limit_compares_the_low_six_bits():
+    # limit 1 is 64 octets: a first frame of 65 crosses it
+    passed, _ = octet_frames(0x80000001, [65, 64])
+    assert passed == [False, True]
+    passed, _ = octet_frames(0xC0000001, [65, 64])
+    assert passed == [False, False]
+
+
+def test_octet_limit_disabled_counts_but_never_drops():
+    passed, _ = octet_frames(0x40000000, [1500] * 4)
+    assert passed == [True] * 4
+
+
+def test_opening_restarts_the_count():
+    # gate 3 closes at 2,400 and opens at 3,500, between frames 2 and 3
+    closed = 0xFFFFFFF7
+    gates = [(2400, closed), (3500, 0xFFFFFFFF)]
+    passed, _ = octet_frames(LIMIT_24, [1000, 500, 1000, 600], gates=gates)
+    assert passed == [True, True, True, False]
+
+
+def test_opening_two_edges_before_the_check_edge():
+    # frame 2 ends at edge 2,500 and waits for a slot at 2,510, so its check
+    # edge is 2,511; the gate closes after its sample at 2,502, and an
+    # opening at 2,509 starts the count that takes it, one at 2,510 does not
+    closed = 0xFFFFFFF7
+    for opening, expected in ((2509, [True, True]), (2510, [True, False])):
+        gates = [(2505, closed), (opening, 0xFFFFFFFF)]
+        passed, _ = octet_frames(LIMIT_24, [1000, 1000], gates=gates,
+                                 slot=10)
+        assert passed == expected
+
+
+def test_latched_gate_drops_by_gate_rule_while_closed():
+    # latched after frame 2; frame 3 sees its gate closed, frame 4 open
+    closed = 0xFFFFFFF7
+    gates = [(4020, closed), (5500, 0xFFFFFFFF)]
+    passed, codes = octet_frames(LIMIT_24_LATCH, [1000, 600, 100, 100],
+                                 gates=gates)
+    assert passed == [True, False, False, False]
+    assert codes == [EVT_OCTET_LIMIT, EVT_GATE_CLOSED, EVT_OCTET_LIMIT]
+
+
+def test_latch_clear_and_limit_write():
+    clear = RegOp(True, 0x140, 1 << 3, (3000, 3000))
+    passed, codes = octet_frames(LIMIT_24_LATCH, [1000, 600, 500],
+                                 regs=[clear])
+    assert passed == [True, False, True]
+    assert codes == [EVT_OCTET_LIMIT]
+    off = RegOp(True, 0x123, 0, (3000, 3000))
+    passed, _ = octet_frames(LIMIT_24, [1000, 600, 1500], regs=[off])
+    assert passed == [True, False, True]
+
+
+def test_latch_clear_at_the_check_edge_acts_before_the_frame():
+    # frame 2 latches gate 3; frame 3 ends at edge 4,050, takes its slot at
+    # 4,054 and is checked at 4,055, where a clear still comes first
+    for when, length, expected in ((4055, 100, True), (4056, 100, False),
+                                   (4055, 600, False)):
+        clear = RegOp(True, 0x140, 1 << 3, (when, when))
+        passed, _ = octet_frames(LIMIT_24_LATCH, [1000, 600, length],
+                                 regs=[clear])
+        assert passed == [True, False, expected]
+
+
+def test_frame_that_crosses_after_a_clear_latches_again():
+    entry = filter_entry(gate=3, gate_en=True)
+    writes = [RegOp(True, 0x123, LIMIT_24_LATCH, (-8, -8)),
+              RegOp(True, 0x140, 1 << 3, (4055, 4055)),
+              RegOp(False, 0x140, 0, (5000, 5000))]
+    result = run_frames(entry, [(0, 1000), (2000, 600), (4000, 600),
+                                (6000, 64)], regs=writes)
+    assert [f.passed for f in result.contexts[1]] == [True, False, False,
+                                                      False]
+    assert result.reads[3] == (1 << 3, 0xFFFFFFFF)
+
+
+def test_latch_survives_limit_writes_and_openings():
+    closed = 0xFFFFFFF7
+    gates = [(2400, closed), (3500, 0xFFFFFFFF)]
+    off = RegOp(True, 0x123, 0, (3000, 3000))
+    passed, _ = octet_frames(LIMIT_24_LATCH, [1000, 600, 100], gates=gates,
+                             regs=[off])
+    assert passed == [True, False, False]
+
+
+def test_frames_without_gate_en_are_never_counted():
+    entry = filter_entry(gate=3)
+    writes = [RegOp(True, 0x123, LIMIT_24_LATCH, (-8, -8))]
+    result = run_frames(entry, [(0, 1500), (2000, 1500)], regs=writes)
+    assert [f.passed for f in result.contexts[1]] == [True, True]
+
+
+def test_dropped_frames_add_nothing_and_take_no_tokens():
+    # frame 2 fails its max SDU and adds nothing; frame 3, dropped by the
+    # limit, leaves the committed bucket to frame 4
+    entry = filter_entry(max_sdu=1200, sdu_en=True, gate=3, gate_en=True,
+                         meter=0, meter_en=True)
+    words = [0, 0, (100 << 22) | 1600 * 256, 0]
+    writes = [RegOp(True, 0x123, LIMIT_24, (-8, -8))]
+    result = run_frames(entry, [(0, 1000), (2000, 1300), (4000, 600),
+                                (6000, 536)], meter=words, regs=writes)
+    assert [f.passed for f in result.contexts[1]] == [True, False, False,
+                                                      True]
+    assert [e.code for e in result.events[0]] == [EVT_MAX_SDU,
+                                                  EVT_OCTET_LIMIT]
+
+
+def test_core_reset_clears_limits_latches_and_counts():
+    model = Model(Stimulus(), Timing("early"))
+    model.write(0x123, LIMIT_24_LATCH, 0)
+    assert model.octet_check(3, 1000, 100) == 0
+    assert model.octet_check(3, 600, 200) == EVT_OCTET_LIMIT
+    model.stim.resets.append(CoreReset(300, (320, 880), 1))
+    model.clear_gates()
+    assert model.read(0x123) == (0, 0xFFFFFFFF)
+    assert model.read(0x140) == (0, 0xFFFFFFFF)
+    model.write(0x123, LIMIT_24, 900)
+    assert model.octet_check(3, 1536, 1000) == 0
+    assert model.octet_check(3, 1, 1100) == EVT_OCTET_LIMIT
+
+
+def test_count_holds_at_its_largest_value():
+    model = Model(Stimulus(), Timing("early"))
+    for index in range(200):
+        assert model.octet_check(5, 1536, 10 * index) == 0
+    assert model.counts[5] == 2 ** 18 - 1
+
+
 def test_timing_dependent_outcome_is_refused():
     # 1 byte a cycle and a frame whose slot may come before or after the
     # bucket holds enough
