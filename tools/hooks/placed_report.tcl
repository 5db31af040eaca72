# Late paths by register, with the share of logic, wire and skew
report_failing_paths -format tsv -slack_max 0 -scene slow -file $::env(REPORT_DIR)/failing_paths.tsv
