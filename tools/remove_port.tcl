lassign $argv top port source target
set handle [open $source]
set text [read $handle]
close $handle

# Port list of the top module
set start [string first "module $top" $text]
if {$start < 0} { error "no module $top in $source" }
set close [string first ");" $text $start]
set header [string range $text $start $close]
set names [split [string range $header [expr {[string first ( $header] + 1}] end-1] ,]
set kept [lmap name $names { expr {[string trim $name] eq $port ? [continue] : [string trim $name]} }]
if {[llength $kept] == [llength $names]} { error "$top has no port $port" }
set header "module ${top}([join $kept {, }]"
set text [string replace $text $start [expr {$close - 1}] $header]

# The output becomes a plain wire of the same width
set body_start [expr {$start + [string length $header]}]
set body_end [string first endmodule $text $body_start]
set body [string range $text $body_start $body_end]
if {![regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)\\\\?$port\\s*;" $body "\\1wire\\2$port;" body]} {
    error "no output declaration of $port in $top"
}
set text [string replace $text $body_start $body_end $body]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
