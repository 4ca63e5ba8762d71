# Start database of the change

read_db $::env(ECO_IN_ODB)
write_def $::env(ECO_OUT_DEF)

# Compare its DEF with the release's, byte for byte
set streams {}
foreach file [list $::env(ECO_OUT_DEF) $::env(ECO_RELEASE_DEF)] {
    set stream [open $file rb]
    lappend streams [read $stream]
    close $stream
}
lassign $streams written released
if {$written ne $released} {
    error "start: $::env(ECO_IN_ODB) is not the release's layout: its DEF differs from $::env(ECO_RELEASE_DEF)"
}
puts "start: the DEF of $::env(ECO_IN_ODB) equals $::env(ECO_RELEASE_DEF), [string length $written] bytes"
