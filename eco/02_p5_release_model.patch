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
