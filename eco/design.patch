--- a/design.json
+++ b/design.json
@@ -83,15 +83,15 @@
     "plusargs": [
       "+test=workload",
       "+test=ranges,host_descriptors",
-      "+test=victim,victim_busy",
+      "+test=victim,victim_busy,duplicate_behind_drain",
       "+test=spill",
       "+test=pages,gates_open",
-      "+test=errors,write_errors",
-      "+test=resets",
-      "+test=reset_spill_fill",
+      "+test=errors,write_errors,clear_error",
+      "+test=resets,clear_reset,first_access,id_reset,read_across_reset",
+      "+test=reset_spill_fill,record_read_reset,reset_pulse",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=modes",
+      "+test=modes,clears,clear_events",
       "+test=limits"
     ]
   },
