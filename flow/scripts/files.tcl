package require json

proc design_files {json_path} {
    set channel [open $json_path]
    set design [json::json2dict [read $channel]]
    close $channel
    return [dict get $design files]
}

# run from make, it prints the list
if {[info exists argv0] && [file tail $argv0] eq "files.tcl"} {
    puts [join [design_files [lindex $argv 0]] \n]
}
