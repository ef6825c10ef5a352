# Late path breakdown at placement

report_failing_paths -format tsv -slack_max 0.6 -scene slow -file $results/failing_slow.tsv
