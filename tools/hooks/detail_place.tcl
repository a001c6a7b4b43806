# registers and ports within 50 ps of missing, by where their time goes
report_failing_paths -format tsv -slack_max 50 -file [report_file 6_detail_place.near_misses.tsv]
