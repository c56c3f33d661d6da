# Failing paths by register, with the share of logic, wire and skew in each
report_failing_paths -format tsv -file $::reports/cts_failing.tsv
