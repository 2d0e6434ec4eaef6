# ---------------------------------------------------------------------------
# check_views.tcl : hand-off views read back against the routed layout
# ---------------------------------------------------------------------------
# Run from the project root by openroad, one step a session (make check-views):
#   VIEWS_STEP=pins                 abstract LEF pins against the layout's pins
#   VIEWS_STEP=routed  MODE CORNER  port slacks of the routed block with its SPEF and the sign-off SDC
#   VIEWS_STEP=sdc     MODE CORNER  the same with the hand-off SDC, compared with the routed table
#   VIEWS_STEP=model   MODE CORNER  the timing models in a chip of one instance, compared with the routed table
# VIEWS_MODE and VIEWS_CORNER name the mode and corner. VIEWS_DIR holds the views, VIEWS_OUT the tables
# (VIEWS_TABLES the routed tables, if they lie elsewhere). VIEWS_DB, VIEWS_SPEF ("none" for no
# parasitics), VIEWS_SDC (sign-off SDC; "MODE" stands for the mode) and VIEWS_TOP name the block.
# scripts/check_abstract.py judges the abstract's obstructions.
source flow/scripts/util.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
    puts "CHECK VIEWS FAIL: $message"
    exit 1
}

set step        [setting VIEWS_STEP ""]
set mode        [setting VIEWS_MODE func]
set corner      [setting VIEWS_CORNER slow]
set top         [setting VIEWS_TOP willet_fec]
set views_dir   [setting VIEWS_DIR $build_dir]
set out_dir     [setting VIEWS_OUT build/check_views]
set database    [setting VIEWS_DB $build_dir/6_final.odb]
set spef        [setting VIEWS_SPEF $build_dir/6_final_func.spef]
set signoff_sdc [string map [list MODE $mode] [setting VIEWS_SDC flow/constraints/MODE.sdc]]
set tables_dir  [setting VIEWS_TABLES $out_dir]

set view         ${mode}_$corner
set lef          $views_dir/$top.lef
set early_lib    $views_dir/${top}_${view}_early.lib
set late_lib     $views_dir/${top}_${view}_late.lib
set handoff_sdc  $views_dir/${top}_$view.sdc
set routed_table $tables_dir/routed_$view.tsv

# A model may be at most this much optimistic (its slack above the block's) or pessimistic (below), in
# ps, on any arc. The hand-off SDC must give the sign-off SDC's slack to within rounding.
set optimism_limit   1.0
set pessimism_limit 15.0
set sdc_limit        0.01

file mkdir $out_dir

# ===========================================================================
# Hand-off SDC
# ===========================================================================
# Commands of the written SDC joined across continuation lines. A command outside the list below is a
# line the check does not understand, and stops it, as does a file path of the machine that wrote it.
set known_commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_max_delay
    set_false_path set_load set_driving_cell set_input_delay set_output_delay set_case_analysis
    set_timing_derate}

proc first_word {command} {
    regexp {^\S+} $command word
    return $word
}

proc sdc_commands {path} {
    if {![file readable $path]} { fail "$path is missing" }
    set file [open $path]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    set commands {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[first_word $line] ni $::known_commands} { fail "$path: unparsed line: $line" }
        if {[regexp {(^|[\s\{"])/(opt|work|var|tmp|home|root|usr)/} $line]} { fail "$path names a path of this machine: $line" }
        lappend commands $line
    }
    return $commands
}

# ===========================================================================
# Port slacks
# ===========================================================================
# One row a data port: the worst setup and hold slack of the clocked paths from a rising and a falling
# transition at an input (checked inside the block) or into an output (checked at the output delay), in
# ps; "-" where no clocked path is timed. Paths bounded by set_max_delay alone (the asynchronous resets)
# have no arc in the model: their worst slack is a row of its own, compared between the two SDCs only. Clock ports, supplies and ports held constant are left
# out.
proc value_or_dash {value} {
    if {[string match -nocase *inf* $value] || $value eq ""} { return - }
    return [format %.4f $value]
}

proc port_rows {skip} {
    # In func, clk and reg_clk have no common period. The register port crossing is their only path, and
    # set_max_delay bounds it, so the timer's warning at each path search (STA-1010) says nothing here.
    suppress_message STA 1010
    set rows {}
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        if {$port in $skip} continue
        set object [get_ports $port]
        set pin [sta::get_port_pin $object]
        if {[sta::is_clock_src $pin]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set direction [get_property $object direction]
        set option [expr {$direction eq "input" ? "from" : "to"}]
        set row [list port $port $direction]
        set bounded {}
        foreach side {max min} {
            foreach rf {rise fall} {
                set worst ""
                foreach end [sta::find_timing_paths -${rf}_$option $object -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set slack [sta::time_sta_ui [$end slack]]
                    if {[$end is_path_delay]} {
                        if {![dict exists $bounded $side] || $slack < [dict get $bounded $side]} { dict set bounded $side $slack }
                    } elseif {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend row [value_or_dash $worst]
            }
        }
        lappend rows $row
        dict for {side slack} $bounded { lappend rows [list bounded $port $side [value_or_dash $slack]] }
    }
    return $rows
}

proc write_table {path rows} {
    set file [open $path w]
    puts $file [join {kind name direction setup_rise setup_fall hold_rise hold_fall} \t]
    foreach row $rows { puts $file [join $row \t] }
    close $file
}

proc read_table {path} {
    if {![file readable $path]} { fail "$path is missing" }
    set file [open $path]
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    return [lmap line $lines { split $line \t }]
}

proc rows_of {table kind} {
    set found {}
    foreach row $table {
        if {[lindex $row 0] eq $kind} { dict set found [lindex $row 1] $row }
    }
    return $found
}

# Worst slacks, the reference registers of the budgets with their clock arrivals, and the ports.
proc block_rows {skip} {
    sta::worst_slack_cmd max
    set rows [list [list worst setup - [value_or_dash [sta::time_sta_ui [sta::worst_slack_cmd max]]]] \
                   [list worst hold - [value_or_dash [sta::time_sta_ui [sta::worst_slack_cmd min]]]]]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set pin $::clock_arrival::chosen($key)
        lappend rows [list reference $clock $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return [concat $rows [port_rows $skip]]
}

# Stops on any warning or error that a command prints, such as an SDC object that matches nothing or
# a LEF statement the reader skips.
proc quietly {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::redirectStringEnd]
    if {$failed} { fail "$script: $message" }
    set faults [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
    set faults [lsearch -all -inline -not -regexp $faults {STA-1212}]
    if {[llength $faults]} { fail "[string range [string trim $script] 0 150]:\n[join $faults \n]" }
}

# Compares the port rows of two tables arc by arc. Returns the faults and prints the worst difference of
# each arc kind; a difference is the other table's slack minus the reference's, so above zero is
# optimism. Limits: {optimism pessimism}.
set arc_columns {3 "setup rise" 4 "setup fall" 5 "hold rise" 6 "hold fall"}
proc compare_ports {reference other limits label summary} {
    lassign $limits optimism pessimism
    set reference_ports [rows_of $reference port]
    set other_ports [rows_of $other port]
    set faults 0
    set compared 0
    set worst {}
    dict for {port row} $reference_ports {
        if {![dict exists $other_ports $port]} { puts "port $port: no row in the $label table"; incr faults; continue }
        set other_row [dict get $other_ports $port]
        set direction [lindex $row 2]
        foreach {column arc} $::arc_columns {
            set expected [lindex $row $column]
            set found [lindex $other_row $column]
            if {$expected eq "-" && $found eq "-"} continue
            if {$expected eq "-" || $found eq "-"} {
                puts "port $port $arc: sign-off $expected, $label $found"
                incr faults
                continue
            }
            incr compared
            set difference [expr {$found - $expected}]
            set kind "$direction [lindex $arc 0]"
            foreach {side test} {optimism {$difference > [dict get $worst $kind optimism value]} pessimism {$difference < [dict get $worst $kind pessimism value]}} {
                if {![dict exists $worst $kind $side] || [expr $test]} {
                    dict set worst $kind $side [dict create value $difference port $port arc $arc]
                }
            }
            if {$difference > $optimism || $difference < -$pessimism} {
                puts [format "port %s %s: sign-off %.2f ps, %s %.2f ps, difference %+.3f ps (limits +%.2f / -%.2f ps)" \
                    $port $arc $expected $label $found $difference $optimism $pessimism]
                incr faults
            }
        }
    }
    dict for {port row} $other_ports {
        if {![dict exists $reference_ports $port]} { puts "port $port: in the $label table only"; incr faults }
    }
    if {!$compared} { puts "$label: no port timed on both sides"; incr faults }
    set file [open $summary w]
    puts $file [join {mode corner kind side difference port arc} \t]
    foreach kind [lsort [dict keys $worst]] {
        foreach side {optimism pessimism} {
            set item [dict get $worst $kind $side]
            puts [format "%s %s: %-13s most %-10s %+8.3f ps at %s (%s)" $::view $label $kind $side \
                [dict get $item value] [dict get $item port] [dict get $item arc]]
            puts $file [join [list $::mode $::corner $kind $side [format %.3f [dict get $item value]] [dict get $item port] [dict get $item arc]] \t]
        }
    }
    close $file
    puts "$label at $::view: $compared arcs compared, $faults faults"
    return $faults
}

# ===========================================================================
# Pins: abstract LEF against the layout
# ===========================================================================
# Name, direction, layer and rectangle of every signal pin, exactly to the database unit; the edge
# that each pin touches and the order along that edge follow from the rectangles and are compared too.
proc edge_of {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    if {$x0 == $dx0} { return W }
    if {$x1 == $dx1} { return E }
    if {$y0 == $dy0} { return S }
    if {$y1 == $dy1} { return N }
    return inside
}
proc edge_orders {pins die} {
    set orders {}
    dict for {name pin} $pins {
        lassign $pin direction layer box
        set edge [edge_of $box $die]
        set along [expr {$edge in {W E} ? [lindex $box 1] : [lindex $box 0]}]
        dict lappend orders $edge [list $along $name]
    }
    return [dict map {edge items} $orders { lmap item [lsort -integer -index 0 $items] { lindex $item 1 } }]
}

if {$step eq "pins"} {
    foreach file [list $database $lef] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    read_db $database
    set die [[block] getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    set layout_pins {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $boxes] != 1} { fail "layout pin [$bterm getName] has [llength $boxes] shapes, one expected" }
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        dict set layout_pins [$bterm getName] [list [$bterm getIoType] $layer [list $x0 $y0 $x1 $y1]]
    }

    quietly { read_lef $lef }
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { fail "$lef has no macro $top" }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $boxes] != 1} { fail "LEF pin [$mterm getName] has [llength $boxes] shapes, one expected" }
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        dict set lef_pins [$mterm getName] [list [$mterm getIoType] $layer [list $x0 $y0 $x1 $y1]]
    }

    set faults 0
    set size [list [$master getWidth] [$master getHeight]]
    set outline [list [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]
    if {$size ne $outline} {
        puts "size: LEF [lmap value $size { microns $value }] um, layout [lmap value $outline { microns $value }] um"
        incr faults
    }
    # The LEF counts from its own origin, the layout from the die's lower left corner.
    set origin [lrange $die_box 0 1]
    dict for {name pin} $layout_pins {
        lassign $pin direction layer box
        dict set layout_pins $name [list $direction $layer [lmap value $box offset {0 1 0 1} { expr {$value - [lindex $origin $offset]} }]]
    }
    set outline_box [list 0 0 {*}$outline]
    foreach name [lsort -dictionary [lsort -unique [concat [dict keys $layout_pins] [dict keys $lef_pins]]]] {
        if {![dict exists $lef_pins $name]} { puts "pin $name: in the layout, not in the LEF"; incr faults; continue }
        if {![dict exists $layout_pins $name]} { puts "pin $name: in the LEF, not in the layout"; incr faults; continue }
        lassign [dict get $layout_pins $name] layout_direction layout_layer layout_box
        lassign [dict get $lef_pins $name] lef_direction lef_layer lef_box
        foreach what {direction layer box} {
            if {[set layout_$what] ne [set lef_$what]} {
                set shown [expr {$what eq "box" ? "[lmap v $lef_box { microns $v }] um against [lmap v $layout_box { microns $v }] um" : "[set lef_$what] against [set layout_$what]"}]
                puts "pin $name: LEF $what $shown"
                incr faults
            }
        }
        if {[edge_of $lef_box $outline_box] ne [edge_of $layout_box $outline_box]} {
            puts "pin $name: LEF edge [edge_of $lef_box $outline_box], layout edge [edge_of $layout_box $outline_box]"
            incr faults
        }
    }
    set layout_orders [edge_orders $layout_pins $outline_box]
    set lef_orders    [edge_orders $lef_pins $outline_box]
    foreach edge [lsort -unique [concat [dict keys $layout_orders] [dict keys $lef_orders]]] {
        set layout_order [expr {[dict exists $layout_orders $edge] ? [dict get $layout_orders $edge] : {}}]
        set lef_order    [expr {[dict exists $lef_orders $edge] ? [dict get $lef_orders $edge] : {}}]
        if {$layout_order ne $lef_order} {
            puts "edge $edge: pin order differs"
            incr faults
        }
        set layers [lsort -unique [lmap name $layout_order { lindex [dict get $layout_pins $name] 1 }]]
        puts [format "edge %-6s %3d pins on %s, first %s, last %s" $edge [llength $layout_order] [join $layers ,] \
            [lindex $layout_order 0] [lindex $layout_order end]]
    }

    puts "pins: [dict size $layout_pins] in the layout, [dict size $lef_pins] in the LEF, $faults faults"
    if {$faults} { fail "$lef differs from $database in $faults items" }
    puts "CHECK VIEWS PASS: pins of $lef"
    exit 0
}

# ===========================================================================
# Routed and sdc: port slacks of the block at one corner
# ===========================================================================
# Both read the routed block with its SPEF at one corner alone, as sign-off does: routed with the
# sign-off SDC, sdc with the hand-off SDC of that mode and corner, whose table must equal the routed one.
proc open_block {} {
    foreach file [list $::database $::orfs_vars] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    if {$::spef ne "none" && ![file readable $::spef]} { fail "$::spef is missing" }
    open_stage $::database [list $::corner]
    if {$::spef ne "none"} { read_spef -corner $::corner $::spef }
    set ::clock_tree_built 1
    set supplies [lmap bterm [[block] getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getName] : [continue]} }]
    return $supplies
}

if {$step eq "routed"} {
    if {![file readable $signoff_sdc]} { fail "$signoff_sdc is missing" }
    set supplies [open_block]
    quietly { read_sdc $signoff_sdc }
    write_table $routed_table [block_rows $supplies]
    puts "routed port slacks of $view in $routed_table"
    exit 0
}

if {$step eq "sdc"} {
    set commands [sdc_commands $handoff_sdc]
    set supplies [open_block]
    quietly { read_sdc $handoff_sdc }
    # The hand-off SDC names its reference registers; their arrivals are compared with sign-off's.
    namespace eval ::clock_arrival {}
    foreach command $commands {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
            set ::clock_arrival::chosen($clock,$pin) [get_pins $pin]
        }
    }
    set rows [block_rows $supplies]
    write_table $out_dir/sdc_$view.tsv $rows
    set routed [read_table $routed_table]

    set faults 0
    set expected [rows_of $routed worst]
    set found [rows_of $rows worst]
    foreach what {setup hold} {
        set a [lindex [dict get $expected $what] 3]
        set b [lindex [dict get $found $what] 3]
        puts [format "%s worst %s slack: sign-off SDC %s ps, hand-off SDC %s ps" $view $what $a $b]
        if {$a eq "-" || $b eq "-" || abs($a - $b) > $sdc_limit} { incr faults }
    }
    set expected [rows_of $routed reference]
    set found [rows_of $rows reference]
    if {[dict keys $expected] ne [dict keys $found]} { puts "reference clocks differ"; incr faults }
    dict for {clock row} $expected {
        if {[dict exists $found $clock] && [lindex [dict get $found $clock] 2] ne [lindex $row 2]} {
            puts "$clock: sign-off SDC refers to [lindex $row 2], hand-off SDC to [lindex [dict get $found $clock] 2]"
            incr faults
        }
    }
    set expected [rows_of $routed bounded]
    set found [rows_of $rows bounded]
    if {[lsort [dict keys $expected]] ne [lsort [dict keys $found]]} { puts "ports bounded by set_max_delay differ"; incr faults }
    foreach row [lsearch -all -inline -index 0 $routed bounded] {
        lassign $row kind port side slack
        set match [lsearch -inline -all -index 1 [lsearch -all -inline -index 0 $rows bounded] $port]
        set other [lindex [lsearch -inline -index 2 $match $side] 3]
        if {$other eq "" || $slack eq "-" || $other eq "-" || abs($other - $slack) > $sdc_limit} {
            puts "port $port bounded $side slack: sign-off SDC $slack ps, hand-off SDC $other ps"
            incr faults
        }
    }
    incr faults [compare_ports $routed $rows [list $sdc_limit $sdc_limit] "hand-off SDC" $out_dir/sdc_${view}_worst.tsv]
    if {$faults} { fail "$handoff_sdc times the block unlike the sign-off SDC at $view in $faults items" }
    puts "CHECK VIEWS PASS: $handoff_sdc"
    exit 0
}

# ===========================================================================
# Model: the timing models in a chip of one instance
# ===========================================================================
# The chip reads the models as the integration notes prescribe: at each corner, the cells' Liberty, the
# early model with read_liberty -min and the late one with -max; the hand-off SDC of the mode and corner
# with each budget moved from its reference register to the block's clock pin (the register's late
# arrival added to a -max input delay and taken from a -max output delay, the early one for -min); the
# chip's derates on its own cells and nets but not on the model (set_timing_derate 1.0 on its cell),
# whose arcs already hold the block's; and no SRAM derates, whose cells the model does not have. The
# register port's crossing exceptions name registers inside the block, which the model does not have,
# so they are left out too.
if {$step eq "model"} {
    foreach file [list $orfs_vars $lef $early_lib $late_lib $handoff_sdc $routed_table] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    set commands [sdc_commands $handoff_sdc]

    # Supply pins: VDD and VSS are pg_pins of the right type, and every signal pin names both.
    foreach lib_file [list $early_lib $late_lib] {
        set file [open $lib_file]
        set text [read $file]
        close $file
        foreach {name type} {VDD primary_power VSS primary_ground} {
            set pattern [format {pg_pin \(%s\) \{[^\}]*pg_type : %s;} $name $type]
            if {![regexp $pattern $text]} { fail "$lib_file has no pg_pin $name of type $type" }
        }
        set pins [regexp -all {\n\s*pin\(} $text]
        foreach supply {power ground} {
            set related [regexp -all "related_${supply}_pin : V(DD|SS);" $text]
            if {$related != $pins} { fail "$lib_file: $related of $pins pins name a related $supply pin" }
        }
    }

    source $orfs_vars
    quietly { read_lef $::env(TECH_LEF) }
    foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        if {![string match *fakeram* $file]} { read_lef $file }
    }
    quietly { read_lef $lef }
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        if {![string match *fakeram* $file]} { read_liberty $file }
    }
    quietly { read_liberty -min $early_lib }
    quietly { read_liberty -max $late_lib }
    set library [sta::find_liberty ${top}_${view}_early]
    if {$library eq "NULL" || $library eq ""} { fail "$early_lib holds no library ${top}_${view}_early" }
    set cell [$library find_liberty_cell $top]
    if {$cell eq "NULL" || $cell eq ""} { fail "$early_lib holds no cell $top" }
    foreach supply {VDD VSS} {
        set port [$cell find_liberty_port $supply]
        if {$port eq "NULL" || ![$port is_pwr_gnd]} { fail "$early_lib: $supply is not a supply pin" }
    }

    set wrapper $out_dir/${top}_top_$view.v
    write_chip_of_one $cell $top $wrapper
    quietly { read_verilog $wrapper }
    link_design ${top}_top

    set routed [read_table $routed_table]
    set references [rows_of $routed reference]
    set budgets 0
    foreach command $commands {
        set name [first_word $command]
        if {$name eq "current_design"} continue
        if {$name eq "set_timing_derate" && [string match {*get_lib_cells*fakeram*} $command]} continue
        if {$name in {set_max_delay set_false_path} && [regexp {get_(cells|pins)} $command]} continue
        if {$name in {set_input_delay set_output_delay} && [string match *-reference_pin* $command]} {
            if {![regexp {^(\S+) (\S+) (.*)-clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                      $command -> name delay before clock between pin target]} {
                fail "$handoff_sdc: unparsed line: $command"
            }
            set matched {}
            dict for {reference_clock row} $references {
                if {[lindex $row 2] eq $pin} { set matched $row }
            }
            if {$matched eq ""} { fail "no routed arrival for the reference register $pin" }
            lassign [lrange $matched 3 4] late early
            set arrival [expr {[string match *-min* "$before$between"] ? $early : $late}]
            set delay [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            quietly "$name $delay $before-clock \[get_clocks {$clock}\] $between$target"
            incr budgets
            continue
        }
        quietly $command
    }
    if {!$budgets} { fail "$handoff_sdc has no budget with a reference register" }
    foreach side {early late} {
        foreach model_side {early late} {
            quietly { set_timing_derate -$side -cell_delay 1.0 [get_lib_cells ${top}_${view}_$model_side/$top] }
        }
    }

    set master [[ord::get_db] findMaster $top]
    set supplies [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]} }]
    set rows [block_rows $supplies]
    write_table $out_dir/model_$view.tsv $rows
    set faults [compare_ports $routed $rows [list $optimism_limit $pessimism_limit] "model" $out_dir/model_${view}_worst.tsv]
    if {$faults} { fail "the models of $view differ from the routed block in $faults items" }
    puts "CHECK VIEWS PASS: models of $view"
    exit 0
}

fail "VIEWS_STEP must be pins, routed, sdc or model, not '$step'"
