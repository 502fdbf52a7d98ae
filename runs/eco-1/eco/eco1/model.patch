--- a/model/peacock_model.py
+++ b/model/peacock_model.py
@@ -5,21 +5,23 @@
 be edited by hand:
 
     python3 model/peacock_model.py write [--cases DIR] [CASE ...]
-    python3 model/peacock_model.py check [--corrupt WORD] CASE_DIR ...
+    python3 model/peacock_model.py check [--corrupt WORD] [--flag WORD] CASE_DIR ...
 
 A case folder holds job.hex (n, the 64-bit stream seed, the AND mask and the
 XOR mask, one a line), eq_row.hex and eq_col.hex (the 256 raw 32-bit table
 writes), challenge.hex (the n raw challenges) and round.hex (the n + 1
 expected words {g2, g1, g0}, 24 hex digits, rounds 0 to n-1 and then the
-final word). The operand stream is not stored. It comes from xorshift64
-(s ^= s << 13, s ^= s >> 7, s ^= s << 17, output the new s) started at the
-seed and run on through block A and block B. Each beat takes eight steps,
-step i giving element 2i from bits 31:0 and element 2i + 1 from bits 63:32,
-and every element is then ANDed with the AND mask and XORed with the XOR mask.
+final word). The final word carries a flag in bit 31 of g2 (bit 95 of the
+word), which every round word has clear. The operand stream is not stored.
+It comes from xorshift64 (s ^= s << 13, s ^= s >> 7, s ^= s << 17, output
+the new s) started at the seed and run on through block A and block B. Each
+beat takes eight steps, step i giving element 2i from bits 31:0 and element
+2i + 1 from bits 63:32, and every element is then ANDed with the AND mask and
+XORed with the XOR mask.
 
 Every check runs on every job, and any mismatch gives exit status 1. The
-option --corrupt adds 1 to g1 of one word read from round.hex, to show that
-the checks catch a bad word.
+option --corrupt adds 1 to g1 of one word read from round.hex, and --flag
+inverts the final flag of one word, to show that the checks catch a bad word.
 """
 
 import argparse
@@ -39,6 +41,7 @@
 P = (1 << 31) - 1
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
+FINAL_FLAG = 1 << 31    # g2 field of the final word
 INVERSE_TWO = (P + 1) // 2
 TILES = 8
 ROW_ELEMENTS = 256
@@ -147,7 +150,7 @@
         a = [(x0 + rho * (x1 - x0)) % P for x0, x1 in zip(a0, a1)]
         b = [(y0 + rho * (y1 - y0)) % P for y0, y1 in zip(b0, b1)]
 
-    words.append((a[0], b[0], 0))
+    words.append((a[0], b[0], FINAL_FLAG))
     return words
 
 
@@ -232,7 +235,7 @@
     words.append(tile_bind_eval(rf_a[0], rf_b[0], 2, challenges[n - 3]))
     words.append(tile_bind_eval(rf_a[0], rf_b[0], 1, challenges[n - 2]))
     a_final, b_final = tile_bind_last(rf_a[0], rf_b[0], challenges[n - 1])
-    words.append((a_final, b_final, 0))
+    words.append((a_final, b_final, FINAL_FLAG))
     return words
 
 
@@ -255,9 +258,13 @@
     failures = []
     if len(words) != n + 1:
         return [f"{label}: {len(words)} words, expected {n + 1}"]
-    for index, word in enumerate(words):
-        if any(not 0 <= value < P for value in word):
+    for index, word in enumerate(words[:n]):
+        if word[2] & FINAL_FLAG:
+            failures.append(f"{label}: round word {index} carries the final flag")
+        elif any(not 0 <= value < P for value in word):
             failures.append(f"{label}: word {index} is not canonical")
+    if any(not 0 <= value < P for value in words[n][:2]):
+        failures.append(f"{label}: word {n} is not canonical")
 
     claim = sum(map(mul, a, b)) % P
     for r in range(n):
@@ -267,9 +274,9 @@
             failures.append(f"{label}: round {r} g0 + g1 = {(g0 + g1) % P:#x}, {source} = {claim:#x}")
         claim = quadratic_at(*words[r], rho[r])
 
-    a_final, b_final, zero = words[n]
-    if zero != 0:
-        failures.append(f"{label}: final word g2 = {zero:#x}, expected 0")
+    a_final, b_final, flag = words[n]
+    if flag != FINAL_FLAG:
+        failures.append(f"{label}: final word g2 = {flag:#x}, expected the final flag {FINAL_FLAG:#x}")
     if a_final * b_final % P != claim:
         failures.append(f"{label}: a(rho) b(rho) = {a_final * b_final % P:#x}, "
                         f"g_{n - 1}(rho_{n - 1}) = {claim:#x}")
@@ -485,6 +492,11 @@
                     sys.exit(f"--corrupt {arguments.corrupt}: the case has {len(stored)} words")
                 g0, g1, g2 = stored[arguments.corrupt]
                 stored[arguments.corrupt] = (g0, (g1 + 1) % P, g2)
+            if arguments.flag is not None:
+                if not 0 <= arguments.flag < len(stored):
+                    sys.exit(f"--flag {arguments.flag}: the case has {len(stored)} words")
+                g0, g1, g2 = stored[arguments.flag]
+                stored[arguments.flag] = (g0, g1, g2 ^ FINAL_FLAG)
             words, a, b, failures = run_job(job)
             failures += check_words("round.hex", stored, a, b, job.challenges)
             for index in range(max(len(words), len(stored))):
@@ -510,6 +522,8 @@
     check = commands.add_parser("check", help="check written test cases against the model")
     check.add_argument("--corrupt", type=int, metavar="WORD",
                        help="add 1 to g1 of this word of round.hex before checking")
+    check.add_argument("--flag", type=int, metavar="WORD",
+                       help="invert the final flag of this word of round.hex before checking")
     check.add_argument("folders", nargs="+", type=Path, metavar="CASE_DIR")
     check.set_defaults(function=command_check)
 
