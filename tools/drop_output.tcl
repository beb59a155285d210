# Copy a flat netlist with one output of the top turned into a plain wire
# Usage: tclsh tools/drop_output.tcl IN.v OUT.v PORT

lassign $argv source target port

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the module header
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set rest [string range $text [expr {$header_end + 1}] end]
set names [string map [list PORT $port] {,\s*PORT\y}]
set first [string map [list PORT $port] {\(\s*PORT\s*,\s*}]
if {![regsub $names $header {} header] && ![regsub $first $header {(} header]} {
    puts stderr "drop_output: no port $port in the header of $source"
    exit 1
}

# Its declaration becomes a wire
set declaration [string map [list PORT $port] {\n(\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}]
if {![regsub $declaration $rest "\n\\1wire\\2 $port;" rest]} {
    puts stderr "drop_output: no output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel "$header$rest"
close $channel
