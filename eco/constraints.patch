--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -10,8 +10,10 @@
 # Scan mode: the reset synchronizers are bypassed and the macro outputs blocked.
 set_case_analysis 1 [get_ports scan_mode]
 
-# Scan shift: every scan flop takes its chain input.
-set_case_analysis 1 [get_ports scan_en]
+# SCAN ENABLE
+# scan_en is left free, so that its change between shift and capture is timed as data into every SE pin and
+# clock gate test enable, within the tester's budget on the scan ports. The functional and scan data paths are
+# then timed at the shift clocks as well.
 
 # PORT BUDGETS
 # Every port faces the tester, which drives and samples at 40% of the shift period.
