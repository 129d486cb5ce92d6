+test=closing_hit
+test=closing_new
+test=closing_untracked
+test=closing_expired
+test=closing_scan
+test=closing_aged_out
+test=closing_traffic
