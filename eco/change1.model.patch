--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -132,6 +132,10 @@
         self.words = {}  # quad position -> four pixel words
 
     def apply(self, quad):
+        # A1 (Change 1): a quad with no covered sample issues no operation and
+        # writes no word, though it still joins or closes its pass.
+        if quad.coverage == 0:
+            return
         # the first write of a position starts from zero whatever the memory holds
         words = self.words.setdefault(quad.position, [0, 0, 0, 0])
         for pixel in range(4):
