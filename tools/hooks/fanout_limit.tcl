# Fanout limit of the repairs

if {[info exists ::env(MAX_FANOUT)] && $::env(MAX_FANOUT) ne ""} {
  set_opt_config -default_max_fanout $::env(MAX_FANOUT)
  puts "fanout limit: repairs keep at most $::env(MAX_FANOUT) loads a net"
}
