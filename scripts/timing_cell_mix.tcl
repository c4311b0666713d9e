source scripts/timing_common.tcl
set level [setting LEVEL]
set max_slvt [setting MAX_SLVT_PCT]
set database [input_file DATABASE]
set report [setting CHECK_DIR]/cell_mix.txt

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# cells by kind, area in um2
foreach kind {logic tap fill macro} {
    set count($kind) 0
    set area($kind) 0.0
}
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } else {
        set kind logic
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            error "$name is no cell of the kit"
        }
        dict incr flavours $flavour
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$count(logic) == 0} {
    error "$database holds no standard cell"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used [expr {$area(logic) + $area(tap) + $area(macro)}]
set slvt [expr {100.0 * [dict get $flavours SL] / $count(logic)}]

set lines [list "Cell mix and utilization of $level from $database" ""]
lappend lines [format "%-28s %8s %12s" kind cells "area (um2)"]
foreach {kind label} {logic "standard cells" tap "tap cells" fill "fill and decap cells" macro macros} {
    lappend lines [format "%-28s %8d %12.1f" $label $count($kind) $area($kind)]
}
lappend lines "" [format "%-10s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
    lappend lines [format "%-10s %8d %7.1f%%" $label [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $count(logic)}]]
}
lappend lines "" [format "core area %.1f um2, utilization %.1f%% (standard cells, taps and macros)" $core_area [expr {100.0 * $used / $core_area}]]
lappend lines "Shares count standard cells, without taps, fill and decap."
if {$slvt > $max_slvt} {
    fail [format "SLVT share %.1f%% over %s%%" $slvt $max_slvt]
}
write_report $report $lines
finish
