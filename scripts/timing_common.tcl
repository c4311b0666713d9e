set failures {}
set annotation "not read"

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "$name: $path is missing"
    }
    return $path
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# runs a command and fails on every warning or error it prints
proc quiet {label script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    foreach line [split $log \n] {
        # cells without liberty are only allowed for fill, decap and tap cells, which carry no timing
        if {[regexp {module (FILLER|DECAP|TAPCELL)\S*_ASAP7_75t_(R|L|SL) not found} $line]} {
            continue
        }
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$label: $line"
        }
    }
    if {$code} {
        error "$label: $result"
    }
    return $result
}

# loads reached over wires from a driver pin or input port
proc wire_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin $name"
    }
    set loads 0
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

# every driver with a load must carry parasitics. Extraction leaves out nets without loads, such as
# the tree's dummy loads and unread memory outputs.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set log [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $log -> count names partial]} {
        fail "no parasitic annotation summary"
        return
    }
    set loaded {}
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        if {$name ne "" && [wire_loads $name] > 0} {
            lappend loaded $name
        }
    }
    set ::annotation "$count drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"
    puts "parasitics: $::annotation"
    if {$loaded ne {}} {
        fail "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
    if {$partial > 0} {
        fail "$partial drivers partly annotated"
    }
    return [list $count [llength $loaded]]
}

proc write_report {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [join $lines \n]
    if {$::failures eq {}} {
        puts $channel "\nPASS"
    } else {
        puts $channel "\nFAIL"
        foreach failure $::failures {
            puts $channel "  $failure"
        }
    }
    close $channel
    puts "report: $path"
}

proc finish {} {
    if {$::failures ne {}} {
        puts "[llength $::failures] failures"
        exit 1
    }
    puts PASS
    exit 0
}
