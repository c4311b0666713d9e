set platform $::env(FLOW_HOME)/platforms/asap7
set out [lindex $argv 0]
file mkdir $out/lib

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc unpack {source target} {
    if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $target.tmp
        file rename -force $target.tmp $target
    } else {
        file copy -force $source $target
    }
}

# liberty by corner
set corner_names {ss SS tt TT ff FF}
set vts {RVT LVT SLVT}
# the dates follow the platform's own lists
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set text ""
foreach {corner tag} $corner_names {
    set files {}
    foreach vt $vts {
        foreach {family date} $families {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
            if {[llength $found] != 1} {
                error "expected one $family $vt $tag library, found [llength $found]"
            }
            set source [lindex $found 0]
            set target $out/lib/[file rootname [file tail $source]]
            if {[file extension $source] ne ".gz"} {
                set target $out/lib/[file tail $source]
            }
            unpack $source $target
            lappend files $target
            if {$vt eq "RVT"} {
                lappend rvt_files $target
            }
        }
    }
    append text "set kit_libs($corner) [list $files]\n"
    append text "set kit_rvt_libs($corner) [list $rvt_files]\n"
    unset rvt_files
}

# the memory has a typical view only, so every corner reads it
set macro_lib $out/lib/fakeram_256x64.lib
unpack $platform/lib/NLDM/fakeram_256x64.lib $macro_lib
append text "set kit_macro_libs [list $macro_lib]\n"
append text "set kit_macro_cells [list fakeram_256x64]\n"

# lef
append text "set kit_tech_lef [list $platform/lef/asap7_tech_1x_201209.lef]\n"
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
append text "set kit_cell_lefs [list $cell_lefs]\n"
append text "set kit_macro_lefs [list $platform/lef/fakeram_256x64.lef]\n"
set gds {}
foreach tag {R L SL} {
    lappend gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
append text "set kit_gds [list $gds]\n"
foreach path [concat $cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x64.lef] $gds] {
    if {![file exists $path]} {
        error "missing $path"
    }
}

# cells the flow never picks
# DFFHQx4 has no scan twin, SDF* and ICG* are placed by the flow itself
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
append text "set kit_dont_use [list $dont_use]\n"

# cells by role
append text "set kit_site asap7sc7p5t\n"
append text "set kit_row_height 0.270\n"
append text "set kit_site_width 0.054\n"
append text "set kit_tap_cell TAPCELL_ASAP7_75t_R\n"
append text "set kit_tap_distance 25\n"
append text "set kit_tie_high {TIEHIx1_ASAP7_75t_R H}\n"
append text "set kit_tie_low {TIELOx1_ASAP7_75t_R L}\n"
append text "set kit_buffer {BUFx2_ASAP7_75t_R A Y}\n"
append text "set kit_clock_gate ICGx1_ASAP7_75t_R\n"
append text "set kit_scan_flop SDFHx1_ASAP7_75t_R\n"
append text "set kit_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}\n"

# routing layers of the kit, bottom to top
append text "set kit_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}\n"
append text "set kit_supply {VDD 0.63 VSS 0.0}\n"
write_file $out/kit.tcl $text

# pre-route rc from the platform's correlation, with M8 and M9 added
# the platform gives M8 and M9 no resistance, which stops drop analysis
set channel [open $platform/setRC.tcl]
set rc ""
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(layer|wire)_rc} $line]} {
        append rc $line\n
    }
}
close $channel
append rc "set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01\n"
append rc "set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01\n"
write_file $out/rc.tcl $rc

# tracks
set channel [open $platform/openRoad/make_tracks.tcl]
set tracks ""
foreach line [split [read $channel] \n] {
    if {[regexp {^make_tracks (M[1-9]) } $line]} {
        append tracks $line\n
    }
}
close $channel
write_file $out/tracks.tcl $tracks
puts "kit set-up written to $out"
