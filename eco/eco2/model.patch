--- a/model/ccpe_ref.py
+++ b/model/ccpe_ref.py
@@ -327,6 +327,149 @@
 
 
 # ----------------------------------------------------------------------------
+# Engine start and stop, drop counters
+# ----------------------------------------------------------------------------
+CONTROL, START_PC, DROPPED = 0x00, 0x0C, 0x14
+
+
+class Control:
+    """CONTROL, START_PC and DROPPED with the engine's start and stop. One
+    call to step is one cycle. The caller says whether ID, EX or MEM still
+    hold an instruction (busy) and whether HALT or a fatal error stops the
+    engine (kill)."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.fetching = False
+        self.pending = False
+        self.start = False
+        self.stop = False
+        self.start_pc = 0
+        self.acks = 0
+        self.reads = 0
+        self.cycle = 0
+        self.started = []
+
+    def step(self, write=None, busy=False, kill=False, ack=False, read=False, reply=False):
+        running = self.fetching or busy
+        accept = (self.start or (self.pending and not self.stop)) and not running
+
+        # A start taken while the engine drains waits for running to fall.
+        # A start written to an engine that runs normally is not kept.
+        if self.stop or accept:
+            self.pending = False
+        elif self.start and running and not self.fetching:
+            self.pending = True
+        if accept:
+            self.fetching = True
+            self.started.append((self.cycle, self.start_pc))
+        elif self.stop or kill:
+            self.fetching = False
+
+        # a DROPPED write keeps the drops of its own cycle
+        if write is not None and write[0] == DROPPED:
+            self.acks = int(ack)
+            self.reads = int(read) + int(reply)
+        else:
+            self.acks = min(self.acks + int(ack), 0xFFFF)
+            self.reads = min(self.reads + int(read) + int(reply), 0xFFFF)
+
+        self.start = write is not None and write[0] == CONTROL and bool(write[1] & 1)
+        self.stop = write is not None and write[0] == CONTROL and not write[1] & 1
+        if write is not None and write[0] == START_PC:
+            self.start_pc = write[1] & 0x1FFF
+        self.cycle += 1
+        return running
+
+
+def control_run(control, writes, drain, hold=0, kill_at=None, cycles=60):
+    """Writes by cycle; the pipeline empties drain cycles after fetching
+    falls, or after hold cycles when MEM holds longer."""
+    stopped_at = None
+    fall = None
+    for cycle in range(cycles):
+        if not control.fetching and stopped_at is None:
+            stopped_at = cycle
+        if control.fetching:
+            stopped_at = None
+        busy = stopped_at is not None and cycle < stopped_at + max(drain, hold) and control.cycle > 0
+        running = control.step(writes.get(cycle), busy=busy, kill=(cycle == kill_at))
+        if fall is None and not running and cycle > 0:
+            fall = cycle
+    return fall
+
+
+def control_check():
+    """Starts and stops written around a drain, and the DROPPED clear."""
+    failures = []
+
+    def engine(start_pc=0x40):
+        control = Control()
+        control.step((START_PC, start_pc))
+        control.step((CONTROL, 1))
+        control.step()
+        for _ in range(4):
+            control.step(busy=True)
+        control.started.clear()
+        return control
+
+    # reload while the pipeline drains
+    for hold in range(0, 12):
+        control = engine()
+        base = control.cycle
+        control_run(control, {0: (CONTROL, 0), 2: (START_PC, 0x200), 4: (CONTROL, 1)}, drain=3, hold=hold)
+        if [pc for _, pc in control.started] != [0x200]:
+            failures.append(f"reload with a hold of {hold}: starts {control.started} from cycle {base}")
+
+    # CONTROL = 0, 1, 0, the last one in every cycle of the drain and after
+    for last in range(5, 20):
+        control = engine()
+        control_run(control, {0: (CONTROL, 0), 2: (START_PC, 0x200), 3: (CONTROL, 1), last: (CONTROL, 0)},
+                    drain=3, hold=10)
+        if control.fetching:
+            failures.append(f"CONTROL = 0, 1, 0 with the last at {last}: engine left running")
+
+    # a start written while the engine runs normally, then a HALT
+    control = engine()
+    control_run(control, {0: (CONTROL, 1)}, drain=3, kill_at=6)
+    if control.started or control.fetching:
+        failures.append(f"start written while running, then HALT: starts {control.started}")
+
+    # a reset with a start pending
+    control = engine()
+    control_run(control, {0: (CONTROL, 0), 1: (CONTROL, 1)}, drain=3, hold=20, cycles=10)
+    if not control.pending:
+        failures.append("no start pending inside a hold")
+    control.reset()
+    control.step((CONTROL, 1))
+    for _ in range(3):
+        control.step()
+    if control.started != [(1, 0)]:
+        failures.append(f"start after a reset with a start pending: {control.started}")
+
+    # DROPPED written with drops before, in and after its cycle
+    for when, acks, reads in ((-1, 0, 0), (0, 1, 2), (1, 1, 2)):
+        control = Control()
+        for _ in range(5):
+            control.step(ack=True, read=True)
+        for cycle in (-1, 0, 1):
+            control.step((DROPPED, 0) if cycle == 0 else None, ack=cycle == when, read=cycle == when,
+                         reply=cycle == when)
+        if (control.acks, control.reads) != (acks, reads):
+            failures.append(f"DROPPED with drops at {when}: {control.acks} acks, {control.reads} reads,"
+                            f" expected {acks} and {reads}")
+
+    for line in failures:
+        print("FAIL", line)
+    if failures:
+        return 1
+    print("control check: starts kept across a drain, the last write decides, drops of the clear's cycle kept")
+    return 0
+
+
+# ----------------------------------------------------------------------------
 # Engine
 # ----------------------------------------------------------------------------
 def sext(value, bits):
@@ -617,6 +760,8 @@
 def main(argv):
     if argv[1:] == ["--receive-check"]:
         return receive_check()
+    if argv[1:] == ["--control-check"]:
+        return control_check()
     if len(argv) != 2:
         print("usage: ccpe_ref.py MONITOR.hex", file=sys.stderr)
         return 2
