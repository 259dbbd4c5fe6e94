# Closing pass of the router

set markers [finish_route]
puts "eco: $markers router markers left after the repair"
