lassign $argv source copy
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

# the named outputs become plain wires in the copy, so the cells that drive them stay in place
foreach port $ports {
    if {![regsub [format {,\s*%s\s*(?=[,)])} $port] $header "" header]
        && ![regsub [format {\(\s*%s\s*,\s*} $port] $header "(" header]} {
        error "$source: the top module has no port $port"
    }
    if {![regsub [format {\moutput((?:\s*\[[^]]*\])?)\s+%s\s*;} $port] $body "wire\\1 $port;" body]} {
        error "$source: $port is not declared as an output"
    }
}

set channel [open $copy w]
puts -nonewline $channel $header$body
close $channel
