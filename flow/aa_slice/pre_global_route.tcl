# Slice steps before global routing

source $::env(FLOW_DIR)/common/fastroute.tcl

# Price wires as sign-off's slow corner does
# Sign-off extracts the slow corner at 1.12 times the kit's nominal capacitance, while the flow's
# estimates use the platform's nominal figures. The repair after global routing then left paths
# that met in the flow and missed in sign-off, so the estimates take the same factor here.
set scale $::env(WIRE_CAP_SCALE)
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> head resistance capacitance]} {
        {*}$head -resistance $resistance -capacitance [expr {$scale * $capacitance}]
        incr scaled
    }
}
close $stream
if {![info exists scaled] || $scaled < 5} {
    error "wire rc: found no layer capacitance to scale in the platform's setRC.tcl"
}
puts "wire rc: $scaled wire and layer capacitances scaled by $scale"
