diff --git a/model/kalman.py b/model/kalman.py
index 431fa41..fbcdc96 100644
--- a/model/kalman.py
+++ b/model/kalman.py
@@ -348,8 +348,11 @@ class Engine:
         self.config = {name: config[name] & 0xFFFF for name in CONFIG_NAMES}
 
     def write_descriptor(self, user, descriptor):
+        """A descriptor written with its valid bit clear ends the user's track."""
         state = unpack(STATE_FIELDS, self.state_words[user])
         state["descriptor"] = descriptor & ((1 << DESC_W) - 1)
+        if not (descriptor >> DESC_VALID_BIT) & 1:
+            state["tracked"] = 0
         self.state_words[user] = pack(STATE_FIELDS, state)
 
     def load_descriptors(self, descriptors):
diff --git a/model/tororo.py b/model/tororo.py
index 034f1d1..8e03ef5 100644
--- a/model/tororo.py
+++ b/model/tororo.py
@@ -137,11 +137,12 @@ class Block:
         self.registers = {name: reset for name, (_, reset) in REGISTERS.items()}
         self.descriptors = [0] * USERS
         self.engine = kalman.Engine()
-        self.front = pilot.Stream(lambda user: self.descriptors[user])
+        self.front = pilot.Stream(lambda user: self.engine.descriptor(user))
         self.pending_config = None
         self.fifo = []
         self.sweeps = []
         self.coefficients = {}
+        self.held_writes = []
 
     # Configuration
 
@@ -158,6 +159,9 @@ class Block:
             for index, data_name in enumerate(DESC_DATA_NAMES):
                 descriptor |= self.registers[data_name] << (16 * index)
             self.descriptors[value & 0xFF] = descriptor & ((1 << DESC_W) - 1)
+            self.held_writes.append((value & 0xFF, self.descriptors[value & 0xFF]))
+            if not self.fifo:
+                self._merge_descriptors()
         elif name in CONFIG_NAMES:
             self.pending_config = self.config()
 
@@ -170,6 +174,13 @@ class Block:
         self.front.reset()
         self.fifo = []
         self.engine.reset()
+        self._merge_descriptors()
+
+    # A write that arrives while a sweep is open is merged after it closes.
+    def _merge_descriptors(self):
+        for user, descriptor in self.held_writes:
+            self.engine.write_descriptor(user, descriptor)
+        self.held_writes = []
 
     # Sweeps
 
@@ -177,7 +188,7 @@ class Block:
         if self.pending_config is not None or not self.sweeps:
             self.engine.configure(self.pending_config or self.config())
             self.pending_config = None
-        result = self.engine.sweep(entries, self.descriptors)
+        result = self.engine.sweep(entries)
         coefficients = {}
         for user, slot, symbol, phase in result.smoothed:
             coefficients[user] = coefficient(phase)
@@ -195,6 +206,7 @@ class Block:
                 symbol_entries = self.fifo
                 self.fifo = []
                 self._run_sweep(symbol_entries)
+                self._merge_descriptors()
 
     def event(self, event):
         if isinstance(event, Beat):
diff --git a/model/pilot.py b/model/pilot.py
index 65c57ee..3118169 100644
--- a/model/pilot.py
+++ b/model/pilot.py
@@ -390,6 +390,7 @@ class Stream:
         self.opened_since_strobe = False
         self.group_user = None
         self.group_tag = None
+        self.group_descriptor = 0
         self.group_beats = []
         self.dropping = False
         self.flags = {name: False for name in STATUS_FLAGS}
@@ -398,7 +399,7 @@ class Stream:
     def _close_group(self):
         entries = []
         if self.group_beats:
-            result = measure(self.descriptor_of(self.group_user), self.group_tag[0],
+            result = measure(self.group_descriptor, self.group_tag[0],
                              self.group_tag[1], self.group_beats)
             if result is None:
                 self.flags["no_reference"] = True
@@ -445,6 +446,7 @@ class Stream:
             entries += self._close_group()
             self.group_user = user
             self.group_tag = tag
+            self.group_descriptor = self.descriptor_of(user)
             if self.last_user is not None and user <= self.last_user:
                 self.flags["out_of_order"] = True
                 self.dropping = True
