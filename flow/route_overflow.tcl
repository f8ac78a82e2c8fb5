# detailed routing should start from a global route without overflow: the
# gcell edges that the repairs' incremental routes leave over capacity are
# counted here
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set edges 0
if { [file exists $report] } {
  set file [open $report]
  set edges [regexp -all {violation type} [read $file]]
  close $file
}
if { $edges > 0 } {
  utl::warn FLW 850 "global route ends with $edges gcell edges over capacity, see $report"
} else {
  utl::info FLW 851 "global route ends without overflow"
}
