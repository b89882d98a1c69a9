# Global-route segments of a placed or routed database, for the usage per tile (scripts/route_usage.py)
#
# ODB  database to read; OUT  segment file to write. The router runs as the flow's global route stage sets it.

source flow/settings.tcl
source flow/views.tcl
source flow/layout_settings.tcl
set_thread_count $threads
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "Route usage: FAIL cannot read the database"
    exit 1
}
read_db $::env(ODB)
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations $congestion_iterations -allow_congestion
grt::write_segments $::env(OUT)
puts "Route usage: wrote segments of [file tail $::env(ODB)]"
