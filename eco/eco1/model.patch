--- a/model/ccpe_ref.py
+++ b/model/ccpe_ref.py
@@ -183,6 +183,150 @@
 
 
 # ----------------------------------------------------------------------------
+# Receive row pools and credits
+# ----------------------------------------------------------------------------
+class Receive:
+    """Receive unit of pools 0 to 2. One call to step is one cycle."""
+
+    def __init__(self):
+        self.free = [set(range(first, first + size)) for first, size in POOLS[:3]]
+        self.free_count = [size for _, size in POOLS[:3]]
+        self.freed = [0, 0, 0]
+        self.link_ok = False
+        self.link_was_ok = False
+        self.owed = [0, 0, 0]
+        self.in_packet = False
+        self.packet_drop = False
+        self.packet_vc = 0
+        self.packet_count = 0
+        self.packet_hrow = 0
+        self.packet_drow = 0
+        self.events = []
+        self.acks = []
+        self.configs = []
+        self.writes = []
+        self.returned = [0, 0, 0]
+        self.at_link_up = [0, 0, 0]
+        self.released = [0, 0, 0]
+        self.messages = [0, 0, 0]
+
+    def set_link(self, up):
+        self.link_ok = up
+        return self.step()
+
+    def _take(self, pool):
+        if pool == 3 or not self.free[pool]:
+            return None
+        row = min(self.free[pool])
+        self.free[pool].discard(row)
+        self.free_count[pool] -= 1
+        return row
+
+    def _flit(self, vc, flit, releases, instant):
+        kind = flit & 0x1F
+        if not self.in_packet:
+            if kind in (TYPES["CFG_WR"], TYPES["CFG_RD"]):
+                self.configs.append((vc, flit))
+                if vc != 3:
+                    instant[vc] += 1
+                return
+            if kind == TYPES["ACK"]:
+                self.acks.append(((flit >> 26) & 0x3F, (flit >> 32) & 0xF))
+                if vc != 3:
+                    instant[vc] += 1
+                return
+            row = self._take(vc)
+            data = bool((flit >> 5) & 1)
+            self.in_packet = data
+            self.packet_drop = row is None
+            self.packet_vc = vc
+            self.packet_count = 0
+            self.packet_hrow = row
+            if row is None:
+                return
+            self.writes.append((row, 0, flit))
+            if not data:
+                self.events.append((vc, row, 0, False))
+            return
+
+        count = self.packet_count
+        self.packet_count += 1
+        self.in_packet = self.packet_count < 4
+        if self.packet_drop:
+            return
+        if count == 0:
+            row = self._take(self.packet_vc)
+            # The header row of a packet refused its data row goes back at
+            # once. Release 1.3 kept it until reset.
+            if row is None:
+                self.packet_drop = True
+                releases.append(self.packet_hrow)
+                return
+            self.packet_drow = row
+        self.writes.append((self.packet_drow, count, flit))
+        if count == 3:
+            self.events.append((self.packet_vc, self.packet_hrow, self.packet_drow, True))
+
+    def step(self, vc=0, flit=None, releases=()):
+        """Run one cycle with an optional flit and engine releases, and return the credit pulses."""
+        releases = list(releases)
+        instant = [0, 0, 0]
+        rise = self.link_ok and not self.link_was_ok
+        fall = self.link_was_ok and not self.link_ok
+        self.link_was_ok = self.link_ok
+
+        # link drop
+        if fall and self.in_packet and not self.packet_drop:
+            releases.append(self.packet_hrow)
+            if self.packet_count:
+                releases.append(self.packet_drow)
+        if not self.link_ok:
+            self.in_packet = False
+
+        # flit
+        if flit is not None and self.link_ok and not rise:
+            self._flit(vc, flit, releases, instant)
+        elif flit is not None:
+            raise ValueError("flit offered while the link is not up")
+
+        # credits
+        pulses = [0, 0, 0]
+        for c in range(3):
+            if not self.link_ok:
+                self.owed[c] = 0
+            elif rise:
+                self.owed[c] = self.free_count[c] + self.freed[c]
+                self.at_link_up[c] = self.owed[c]
+                self.returned[c] = 0
+                self.released[c] = 0
+                self.messages[c] = 0
+            else:
+                pulses[c] = int(self.owed[c] > 0)
+                self.owed[c] += self.freed[c] + instant[c] - pulses[c]
+                self.returned[c] += pulses[c]
+                self.messages[c] += instant[c]
+
+        # Releases reach the bitmap at once but the counts a cycle later.
+        for c in range(3):
+            self.free_count[c] += self.freed[c]
+        self.freed = [0, 0, 0]
+        for row in releases:
+            pool = pool_of_row(row)
+            if pool < 3 and row not in self.free[pool]:
+                self.free[pool].add(row)
+                self.freed[pool] += 1
+                self.released[pool] += 1
+        return pulses
+
+    def drain(self, limit=1000):
+        for _ in range(limit):
+            if not any(self.owed) and not any(self.freed):
+                return
+            self.step()
+        raise TimeoutError("credits did not drain")
+
+
+# ----------------------------------------------------------------------------
 # Engine
 # ----------------------------------------------------------------------------
 def sext(value, bits):
@@ -408,7 +552,71 @@
     return words
 
 
+def receive_check():
+    """Overrun each channel and check that every row and credit comes back."""
+    data_kinds = {0: "PUTM", 1: "FWD_GETM", 2: "DATA_E"}
+    plain_kinds = {0: "GETS", 1: "INV", 2: "WB_ACK"}
+    failures = []
+    for channel in range(3):
+        size = POOLS[channel][1]
+        unit = Receive()
+        unit.set_link(True)
+        unit.drain()
+        if unit.returned[channel] != size:
+            failures.append(f"channel {channel}: {unit.returned[channel]} credits at link-up, not {size}")
+
+        # fill all but one row
+        for _ in range(size - 1):
+            unit.step(channel, header(type=TYPES[plain_kinds[channel]]))
+
+        # Two refused packets back to back, then a refusal just before a
+        # link drop. The second header gets the row that the first returned.
+        data_head = header(type=TYPES[data_kinds[channel]], data=1)
+        for _ in range(2):
+            unit.step(channel, data_head)
+            for index in range(4):
+                unit.step(channel, index)
+        unit.step(channel, data_head)
+        unit.step(channel, 0)
+        unit.set_link(False)
+        unit.set_link(True)
+
+        # messages and one more row
+        if channel == 0:
+            unit.step(0, cfg_packet("CFG_WR", 0x10, 1))
+        if channel == 2:
+            unit.step(2, header(type=TYPES["ACK"], tag=3))
+        unit.step(channel, header(type=TYPES[plain_kinds[channel]]))
+
+        # engine returns every announced row
+        held = [event[1] for event in unit.events]
+        for first in range(0, len(held), 3):
+            unit.step(releases=held[first:first + 3])
+        unit.drain()
+
+        for pool, (_, pool_size) in enumerate(POOLS[:3]):
+            if len(unit.free[pool]) != pool_size or unit.free_count[pool] != pool_size:
+                failures.append(f"channel {channel}: pool {pool} holds {len(unit.free[pool])} of {pool_size} rows"
+                                f" (count {unit.free_count[pool]})")
+        for c in range(3):
+            expected = unit.at_link_up[c] + unit.released[c] + unit.messages[c]
+            if unit.returned[c] != expected:
+                failures.append(f"channel {channel}: {unit.returned[c]} credits returned on channel {c},"
+                                f" expected {expected}")
+        if len(unit.events) != size or any(event[3] for event in unit.events):
+            failures.append(f"channel {channel}: {len(unit.events)} events, expected {size} without data")
+
+    for line in failures:
+        print("FAIL", line)
+    if failures:
+        return 1
+    print("receive check: pools 0 to 2 overrun, every row and credit returned")
+    return 0
+
+
 def main(argv):
+    if argv[1:] == ["--receive-check"]:
+        return receive_check()
     if len(argv) != 2:
         print("usage: ccpe_ref.py MONITOR.hex", file=sys.stderr)
         return 2
