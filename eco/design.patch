--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "hondara_mtx",
   "files": [
-    "rtl/mtx_pkg.sv",
-    "rtl/mtx_sync.sv",
-    "rtl/mtx_clock_gate.sv",
-    "rtl/mtx_sram_256x64.sv",
-    "rtl/mtx_obs_fifo.sv",
-    "rtl/mtx_timebase.sv",
-    "rtl/mtx_config.sv",
-    "rtl/mtx_dispatch.sv",
-    "rtl/mtx_crossbar.sv",
-    "rtl/mtx_shadow_bank.sv",
-    "rtl/mtx_verdict.sv",
-    "rtl/mtx_log.sv",
-    "rtl/mtx_agent.sv",
-    "rtl/mtx_generator.sv",
-    "rtl/hondara_mtx.sv"
+    "build/eco/src/rtl/mtx_pkg.sv",
+    "build/eco/src/rtl/mtx_sync.sv",
+    "build/eco/src/rtl/mtx_clock_gate.sv",
+    "build/eco/src/rtl/mtx_sram_256x64.sv",
+    "build/eco/src/rtl/mtx_obs_fifo.sv",
+    "build/eco/src/rtl/mtx_timebase.sv",
+    "build/eco/src/rtl/mtx_config.sv",
+    "build/eco/src/rtl/mtx_dispatch.sv",
+    "build/eco/src/rtl/mtx_crossbar.sv",
+    "build/eco/src/rtl/mtx_shadow_bank.sv",
+    "build/eco/src/rtl/mtx_verdict.sv",
+    "build/eco/src/rtl/mtx_log.sv",
+    "build/eco/src/rtl/mtx_agent.sv",
+    "build/eco/src/rtl/mtx_generator.sv",
+    "build/eco/src/rtl/hondara_mtx.sv"
   ],
   "inc": [],
   "clocks": [
@@ -26,7 +26,7 @@
   "more_resets": [{"port": "trace_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "hondara_mtx_tb",
-    "files": ["tb/mtx_tb_pkg.sv", "tb/hondara_mtx_tb.sv"],
+    "files": ["build/eco/src/tb/mtx_tb_pkg.sv", "build/eco/src/tb/hondara_mtx_tb.sv"],
     "inc": [],
     "data": ["tests/cases/verdict_vectors.hex"],
     "seconds": 40,
@@ -36,7 +36,7 @@
                  "+test=reset_both", "+test=wrap", "+test=pause", "+test=stall"]
   },
   "spec": "doc/spec.rst",
-  "model": "model/mtx_model.py",
+  "model": "build/eco/src/model/mtx_model.py",
   "macros": ["fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/hondara_mtx.func.sdc"]},
