--- a/model/az_model.py
+++ b/model/az_model.py
@@ -376,6 +376,48 @@
 
 
 # ----------------------------------------------------------------------------
+# Sticky flags of STATUS
+# ----------------------------------------------------------------------------
+
+STRIP_DONE = 0x100
+OVERRUN = 0x200
+TLAST_ERROR = 0x400
+DONE_LOST = 0x800
+
+
+def sticky_flags(cycles):
+    """STATUS flag bits after each core cycle.
+
+    Each cycle is a dict with the events of that core edge: 'done' (the last
+    beat of a strip is transferred), 'overrun', 'tlast_error', 'clear' (the
+    STATUS bits whose clear arrives in the core on this edge) and 'reset'
+    (the core reset holds the flags at 0). A flag raised on the edge of its
+    own clear stays set. DONE_LOST is raised by a completion while
+    STRIP_DONE is set and not cleared on that edge.
+    """
+    flags = 0
+    history = []
+    for cycle in cycles:
+        if cycle.get("reset"):
+            flags = 0
+            history.append(flags)
+            continue
+        clear = cycle.get("clear", 0)
+        raised = 0
+        if cycle.get("done"):
+            raised |= STRIP_DONE
+            if flags & STRIP_DONE and not clear & STRIP_DONE:
+                raised |= DONE_LOST
+        if cycle.get("overrun"):
+            raised |= OVERRUN
+        if cycle.get("tlast_error"):
+            raised |= TLAST_ERROR
+        flags = raised | (flags & ~clear)
+        history.append(flags)
+    return history
+
+
+# ----------------------------------------------------------------------------
 # Strips and TLAST handling
 # ----------------------------------------------------------------------------
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -338,6 +338,30 @@
     assert result.tlast_errors == [True, True], result.tlast_errors
 
 
+@test
+def done_lost_on_merged_completions():
+    done = {"done": True}
+    quiet = {}
+    # Two completions with no read between them
+    flags = model.sticky_flags([done, quiet, done])
+    assert flags[-1] == model.STRIP_DONE | model.DONE_LOST, hex(flags[-1])
+    # Second completion on the edge of the STRIP_DONE clear, before and after it
+    same = model.sticky_flags([done, {"done": True, "clear": model.STRIP_DONE}])
+    assert same[-1] == model.STRIP_DONE, hex(same[-1])
+    before = model.sticky_flags([done, {"clear": model.STRIP_DONE}, done])
+    assert before[-1] == model.STRIP_DONE, hex(before[-1])
+    after = model.sticky_flags([done, done, {"clear": model.STRIP_DONE}])
+    assert after[-1] == model.DONE_LOST, hex(after[-1])
+    # DONE_LOST cleared on the edge where it is set stays set
+    kept = model.sticky_flags([done, {"done": True, "clear": model.DONE_LOST}])
+    assert kept[-1] == model.STRIP_DONE | model.DONE_LOST, hex(kept[-1])
+    # Both bits cleared together, then the core reset
+    both = model.sticky_flags([done, done, {"clear": model.STRIP_DONE | model.DONE_LOST}])
+    assert both[-1] == 0, hex(both[-1])
+    reset = model.sticky_flags([done, done, {"reset": True}])
+    assert reset[-1] == 0, hex(reset[-1])
+
+
 # ----------------------------------------------------------------------------
 # Comparison and cases
 # ----------------------------------------------------------------------------
