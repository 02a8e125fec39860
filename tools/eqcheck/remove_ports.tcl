lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

foreach port $ports {
    if {![regexp -indices "\\mmodule \[^;\]*\\m$port\\M" $text]} {
        error "$port is not a port of the netlist in $source"
    }
    regsub "(\\mmodule \[^;(\]*\\(\[^;\]*?)(,\\s*$port\\M|\\m$port\\M\\s*,)" $text {\1} text
    if {![regsub -line "^(\\s*)output(\\s+\[^;\]*\\m$port\\s*;)" $text {\1wire\2} text]} {
        error "$port is not declared as an output in $source"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
