# worst slack of each port group of a level at one corner, in functional mode, for the integration notes
# The top is read flat, the lanes from their own netlist and SPEF, with the port budgets of the top's
# sign-off (see read_flat_constraints). Setup is reported at SS and TT, hold at every corner. A group
# whose ports have no constrained path fails the run, since its figure would be missing.
source scripts/timing_load.tcl
set level [setting LEVEL]
set corner [string tolower [setting CORNER]]
set report [setting CHECK_DIR]/port_slack_[string toupper $corner].txt
set start [clock seconds]

if {$level eq "norm_top"} {
    read_flat $corner
    # group, direction, port patterns
    set groups {
        "receive inputs"      in  {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tuser rx*_tvalid}
        "receive ready"       out {rx*_tready}
        "event ready"         in  {ev*_tready}
        "event outputs"       out {ev*_tdata* ev*_tvalid}
        "AHB inputs"          in  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
        "AHB outputs"         out {ahb_hreadyout ahb_hresp ahb_hrdata*}
        "core_rst_n"          in  {core_rst_n}
        "fabric_rst_n"        in  {fabric_rst_n}
    }
    # the resets are released through synchronizers and carry the crossing bound without a hold check
    set setup_only {core_rst_n fabric_rst_n}
    # the scan ports by clock: chains 0 to 37 on core_clk, 38 and 39 on fabric_clk
    set core_in {}
    set core_out {}
    for {set chain 0} {$chain < 38} {incr chain} {
        lappend core_in "scan_in\[$chain\]"
        lappend core_out "scan_out\[$chain\]"
    }
    lappend groups "scan inputs, core_clk" in $core_in "scan outputs, core_clk" out $core_out
    lappend groups "scan inputs, fabric_clk" in {scan_in[38] scan_in[39]} "scan outputs, fabric_clk" out {scan_out[38] scan_out[39]}
} elseif {$level eq "norm_lane"} {
    read_lane $corner
    set groups {
        "receive inputs"      in  {rx_tdata* rx_tkeep* rx_tlast rx_tuser rx_tvalid}
        "receive ready"       out {rx_tready}
        "command inputs"      in  {cmd_valid cmd_op* cmd_data*}
        "command ready"       out {cmd_ready}
        "event ready"         in  {ev_tready}
        "event outputs"       out {ev_tdata* ev_tvalid}
        "counters and busy"   out {stat_* busy}
        "core_rst_n"          in  {core_rst_n}
        "scan inputs"         in  {scan_in*}
        "scan outputs"        out {scan_out*}
    }
    set setup_only {}
} else {
    error "unknown level $level"
}

set sides {max min}
if {$corner eq "ff"} {
    set sides min
}
set lines [list "Worst slack by port group of $level at [string toupper $corner] in functional mode, clocks propagated" ""]
foreach {clock label} $::port_references {
    lappend lines [format "port budgets of %s count from %s" $clock $label]
}
lappend lines ""
lappend lines [format "%-26s %-4s %6s %12s %12s  %s" group dir ports "setup (ps)" "hold (ps)" "worst setup path"]
foreach {name direction patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        fail "$name: no port matches $patterns"
        continue
    }
    set slack(max) "-"
    set slack(min) "-"
    set worst_path "-"
    foreach side $sides {
        if {$side eq "min" && $name in $setup_only} {
            set slack(min) "none"
            continue
        }
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        if {$paths eq ""} {
            fail "$name: no [expr {$side eq "max" ? "setup" : "hold"}] path"
            continue
        }
        set path [lindex $paths 0]
        set slack($side) [format "%.1f" [get_property $path slack]]
        if {$side eq "max"} {
            set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    lappend lines [format "%-26s %-4s %6d %12s %12s  %s" $name $direction [llength $ports] $slack(max) $slack(min) $worst_path]
}
if {$setup_only ne {}} {
    lappend lines "" "none: no hold check, by the constraints ([join $setup_only {, }])"
}
lappend lines "" [format "run time %d s" [expr {[clock seconds] - $start}]]
write_report $report $lines
finish
