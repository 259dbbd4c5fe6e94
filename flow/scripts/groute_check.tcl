# Global route check of a placed level

source [file dirname [info script]]/load.tcl

open_stage place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the placed level, keeping a route that still overflows
set reports $::env(RESULTS_DIR)/place
set congestion $reports/congestion.rpt
file delete -force $congestion
puts "groute: routing $::env(DESIGN_NAME) on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
global_route -allow_congestion -congestion_report_file $congestion -verbose

# Count the crowded gcell edges
# The report lists each crowded edge with its nets and its overflow in tracks. It is
# written only when some edge is crowded, so no report means no overflow. On a badly
# crowded die the list stops at 10,000 edges of one direction, and its sums are then
# lower bounds.
set edges 0
set tracks 0
set layers [dict create]
set nets [dict create]
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (\S+) congestion} $line -> direction]} {
      incr edges
      dict incr layers $direction
    } elseif {[regexp {^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage overflow]} {
      incr tracks $overflow
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source [split $sources " "] {
        if {[regexp {^net:(.*?)(\[\d+\])?$} $source -> name]} {
          dict incr nets $name
        }
      }
    } elseif {![regexp {^\s*(bbox = .*)?$} $line]} {
      close $channel
      puts "groute: FAIL, unparsed line in $congestion: $line"
      exit 1
    }
  }
  close $channel
}

# Summarize the crowded edges by direction and by bus
set summary [open $reports/groute.rpt w]
puts $summary "crowded_edges $edges"
puts $summary "listed_overflow_tracks $tracks"
dict for {direction count} $layers {
  puts $summary "crowded_[string tolower $direction] $count"
}
foreach {name count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $nets] 0 39] {
  puts $summary "bus $name $count"
}

# Report the slews on the routes' own layers
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/groute_limits.rpt
set slew_violations [sta::max_slew_violation_count]
puts $summary "slew_violations $slew_violations"
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
close $summary
puts [read [open $reports/groute.rpt]]

if {$edges > 0} {
  puts "groute: FAIL, $edges crowded gcell edges, $tracks tracks of overflow listed in $congestion"
  exit 1
}
puts "groute: PASS, no crowded gcell edge"
