check_routability -allow_congestion -report_file $::reports/4_grt_crowding.rpt
