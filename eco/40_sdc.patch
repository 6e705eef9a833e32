diff -ruN a/sdc/rcmp_func.sdc b/sdc/rcmp_func.sdc
--- a/sdc/rcmp_func.sdc	2026-12-25 03:16:14.853543306 +0000
+++ b/sdc/rcmp_func.sdc	2026-12-25 03:16:14.855887912 +0000
@@ -165,6 +165,22 @@
 # The clocks are unrelated, so the synchroniser has no hold relation.
 set_false_path -hold -from [get_clocks ring_clk] -to $status_acknowledge_first
 
+set clear_request_first [get_pins u_ring.u_clear_mirror.u_request_sync.first*/D]
+set clear_data_capture  [get_pins u_ring.u_clear_mirror.receive_data*/D]
+
+# The clear request enters the first flop of a two-flop synchroniser, so
+# only its wire is bounded, to one clk period.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clear_request_first
+# The clocks are unrelated, so the synchroniser has no hold relation.
+set_false_path -hold -from [get_clocks ring_clk] -to $clear_request_first
+
+# The clear counts are held while request or acknowledge is high and are
+# captured only after the synchronised request, so their wire is bounded to
+# one clk period, less than the synchroniser's two clk periods.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clear_data_capture
+# The held data is stable around every capture edge, so it has no hold check.
+set_false_path -hold -from [get_clocks ring_clk] -to $clear_data_capture
+
 # ============================================================================
 # clk to ring_clk: mirrors
 # ============================================================================
@@ -191,3 +207,11 @@
 set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $config_acknowledge_first
 # The clocks are unrelated, so the synchroniser has no hold relation.
 set_false_path -hold -from [get_clocks clk] -to $config_acknowledge_first
+
+set clear_acknowledge_first [get_pins u_ring.u_clear_mirror.u_acknowledge_sync.first*/D]
+
+# The clear acknowledge enters the first flop of a two-flop synchroniser,
+# so only its wire is bounded, to one clk period.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $clear_acknowledge_first
+# The clocks are unrelated, so the synchroniser has no hold relation.
+set_false_path -hold -from [get_clocks clk] -to $clear_acknowledge_first
diff -ruN a/sdc/rcmp_shift.sdc b/sdc/rcmp_shift.sdc
--- a/sdc/rcmp_shift.sdc	2026-12-25 03:16:14.853636080 +0000
+++ b/sdc/rcmp_shift.sdc	2026-12-25 03:16:14.855969926 +0000
@@ -145,6 +145,22 @@
 # The clocks are unrelated, so the synchroniser has no hold relation.
 set_false_path -hold -from [get_clocks ring_clk] -to $status_acknowledge_first
 
+set clear_request_first [get_pins u_ring.u_clear_mirror.u_request_sync.first*/D]
+set clear_data_capture  [get_pins u_ring.u_clear_mirror.receive_data*/D]
+
+# The clear request enters the first flop of a two-flop synchroniser, so
+# only its wire is bounded, to one clk period.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clear_request_first
+# The clocks are unrelated, so the synchroniser has no hold relation.
+set_false_path -hold -from [get_clocks ring_clk] -to $clear_request_first
+
+# The clear counts are held while request or acknowledge is high and are
+# captured only after the synchronised request, so their wire is bounded to
+# one clk period, less than the synchroniser's two clk periods.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clear_data_capture
+# The held data is stable around every capture edge, so it has no hold check.
+set_false_path -hold -from [get_clocks ring_clk] -to $clear_data_capture
+
 # ============================================================================
 # clk to ring_clk: mirrors
 # ============================================================================
@@ -171,3 +187,11 @@
 set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $config_acknowledge_first
 # The clocks are unrelated, so the synchroniser has no hold relation.
 set_false_path -hold -from [get_clocks clk] -to $config_acknowledge_first
+
+set clear_acknowledge_first [get_pins u_ring.u_clear_mirror.u_acknowledge_sync.first*/D]
+
+# The clear acknowledge enters the first flop of a two-flop synchroniser,
+# so only its wire is bounded, to one clk period.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $clear_acknowledge_first
+# The clocks are unrelated, so the synchroniser has no hold relation.
+set_false_path -hold -from [get_clocks clk] -to $clear_acknowledge_first
