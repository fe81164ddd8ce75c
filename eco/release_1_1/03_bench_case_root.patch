diff --git a/tb/tororo_cpt_tb.sv b/tb/tororo_cpt_tb.sv
index de1e74f..585409f 100644
--- a/tb/tororo_cpt_tb.sv
+++ b/tb/tororo_cpt_tb.sv
@@ -181,7 +181,11 @@ module tororo_cpt_tb;
     string folder;
 
     case_name = name;
+`ifdef CASE_ROOT
+    folder = {`CASE_ROOT, name};
+`else
     folder = {"tests/cases/", name};
+`endif
     for (int i = 0; i < PILOT_DEPTH; i++)
       pilot_file[i] = '1;
     for (int i = 0; i < CONFIG_DEPTH; i++)
