# ---------------------------------------------------------------------------
# 6_model.tcl : measurements for the timing models of one mode at one corner
# ---------------------------------------------------------------------------
# The models are written by flow/scripts/write_model.py from two tables that this script makes, one
# session each (flow.mk runs them in order):
#
#   MODEL_STEP=block  the routed block with its SPEF and the mode's sign-off SDC, at MODEL_CORNER alone:
#                     the required time at each input, the arrival and transition at each output for a
#                     range of loads, the capacitance of each port's net, the reference registers; the
#                     clocked times once for each cell of pin_drivers on the clock pins.
#   MODEL_STEP=pins   a chip of one instance that holds a stub of the model (pins and capacitances, no
#                     arcs): the arrival and transition at each of the instance's input pins behind each
#                     cell of pin_drivers, with the specification's derates.
#
# Why the second session: a chip timer sees each pin of the model as a lumped capacitance, while the
# block's port nets have resistance. The clk net runs from its pin to two buffers, one about 150 um away, so
# behind the BUFx2_ASAP7_75t_R driver of the specification the block's own clock arrives 16 ps later
# (late) and 7 ps earlier (early) than a timer computes into the lumped load (run R16 at SS). The
# model's arcs count from the pin's arrival as the chip computes it, so they take that difference in.
#
# Each arc related to a clock pin is a table over the transition at that pin. The root buffer beside
# each clock pin follows the transition that the chip's driver gives it: with BUFx12f_ASAP7_75t_R in
# place of the specification's driver on every pin, the scalar arcs of release 1.2 were 3.1 ps
# optimistic at func slow (output hold at reg_ack, Willet-FEC Integration, section 12.5). Both steps
# therefore time the clock pins behind each cell of pin_drivers, the specification's driver first, with
# the specification's driver on every other input, and the model takes the transition that the chip
# computes at its clock pin behind each cell as the tables' index. At the specification's driver the
# arcs are the block's own times, as before; elsewhere the chip interpolates. The probe cells of the
# integration notes (BUFx4f, BUFx6f, BUFx8 and BUFx12f) are deliberately not among pin_drivers, so that
# the probe measures the interpolation.
#
# The inputs' own driver is not an index. The data pins' nets are long, and what a driver changes there
# is mostly its delay into the net's resistance against the lumped load the chip sees, not the
# transition: timed the same way behind each cell of pin_drivers, two cells gave in_data[25] transitions
# 0.0007 ps apart and setup times 0.09 ps apart, and the interpolated constraints were up to 13 ps
# optimistic and 388 ps pessimistic with BUFx12f_ASAP7_75t_R (trial on R24's views, run record R25).
#
# Both sessions run one corner alone: with two corners loaded, a model of the fast corner took the slow
# corner's clock-to-output (seen with write_timing_model in R09).
source flow/scripts/util.tcl

set step      $::env(MODEL_STEP)
set mode      $::env(MODEL_MODE)
set corner    $::env(MODEL_CORNER)
set model_dir $::env(MODEL_DIR)
set table     $model_dir/${mode}_${corner}_$step.tsv

# The block by default; the view check's own small case names its database, parasitics ("none" for
# none), sign-off SDC, abstract and top.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set top      [setting MODEL_TOP willet_fec]
set database [setting MODEL_DB $build_dir/6_final.odb]
set spef     [setting MODEL_SPEF $build_dir/6_final_func.spef]
set sdc      [setting MODEL_SDC flow/constraints/$mode.sdc]
set lef      [setting MODEL_LEF $build_dir/$top.lef]

# External loads at which each output is timed, in fF. The specification's 4 fF is one of them, so a
# chip that loads an output with it reads the block's own timing without interpolation.
set loads {1 2 4 8 16 32 64}
set specification_load 4

# Drivers at which the pins are timed, weakest first; the first is the specification's.
set pin_drivers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set specification_driver [lindex $pin_drivers 0]

proc fail {message} {
    puts "MODEL FAIL: $message"
    exit 1
}

proc emit {file args} {
    puts $file [join $args \t]
}

proc ps {value} {
    if {[string match -nocase *inf* $value]} { fail "unbounded time where a path was expected" }
    return [format %.4f $value]
}

# Lowest and highest total capacitance of a net (pins and wires), in fF, as report_net gives it: a range
# where the pins' rise and fall capacitances differ, one value where they do not.
proc net_capacitance {net} {
    utl::redirectStringBegin
    report_net -digits 6 $net
    set text [utl::redirectStringEnd]
    if {[regexp {Total capacitance:\s*([\d.eE+]+)-([\d.eE+]+)\s} $text -> low high]} {
        return [list $low $high]
    }
    if {[regexp {Total capacitance:\s*([\d.eE+]+)\s} $text -> value]} {
        return [list $value $value]
    }
    fail "report_net gave no total capacitance for $net:\n$text"
}

proc port_pin {name} {
    return [sta::get_port_pin [get_ports $name]]
}

# ===========================================================================
# Block: the routed layout with the sign-off SDC
# ===========================================================================
if {$step eq "block"} {
    file mkdir $model_dir
    open_stage $database [list $corner]
    if {$spef ne "none"} { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_sdc_checked $sdc

    # In func, clk and reg_clk have no common period. The register port crossing is their only path, and
    # set_max_delay bounds it, so the timer's warning at each path search (STA-1010) says nothing here.
    suppress_message STA 1010

    # The chip's SDC carries the clock uncertainty, so the model's constraints leave it out.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    sta::worst_slack_cmd max

    set file [open $table w]
    emit $file corner $corner
    emit $file mode $mode

    # Clocks, their periods and the reference registers that the budgets of this corner name. The
    # reference registers' arrivals from the clock source give the insertion delay in the model.
    set clock_ports {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} { fail "clock $name has [llength $sources] sources" }
        set port [get_full_name [lindex $sources 0]]
        dict set clock_ports $port $name
        emit $file clock $name $port [ps [get_property $clock period]]
    }
    set clock_port_objects [get_ports [dict keys $clock_ports]]
    set index 0
    foreach driver $pin_drivers {
        emit $file driver $index $driver
        incr index
    }

    set inputs {}
    set outputs {}
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set pin [port_pin $port]
        set direction [get_property $object direction]
        if {[[[block] findBTerm $port] getSigType] in {POWER GROUND}} continue
        set db_net [[[block] findBTerm $port] getNet]
        if {$db_net eq "NULL"} { fail "port $port has no net" }
        set net [$db_net getName]
        emit $file cap $port $direction {*}[net_capacitance $net]
        if {[dict exists $clock_ports $port]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            emit $file none $port constant [sta::pin_sim_logic_value $pin]
            continue
        }
        if {$direction eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }

    # Inputs. The required time at the port is the latest (setup) or earliest (hold) arrival that the
    # block accepts before its port net and driver, taken from the worst clocked path of each transition
    # into each capture clock (scan_enable reaches the flops of both clocks in shift). Every capture is on
    # a rising edge. Paths bounded by set_max_delay alone (the asynchronous resets) are left to the chip's
    # SDC: the model has no arc for them, and the table lists their worst slack.
    proc required_times {port clock} {
        set pin [port_pin $port]
        set required {}
        foreach side {max min} {
            foreach rf {rise fall} {
                set worst {}
                foreach end [sta::find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {[$end is_path_delay] || [get_name [$end target_clk]] ne $clock} continue
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                if {$worst eq ""} { fail "input $port has no clocked $side path into $clock from a $rf transition" }
                set arrival [get_property $pin arrival_${side}_$rf]
                lappend required [ps [expr {$side eq "max" ? $arrival + $worst : $arrival - $worst}]]
            }
        }
        return $required
    }

    # Classification with the specification's driver on every pin.
    set_driving_cell -lib_cell $specification_driver -pin Y $clock_port_objects
    set clocked_inputs {}
    set first_required {}
    foreach port $inputs {
        set pin [port_pin $port]
        set captures {}
        set required {}
        set bounded {}
        foreach side {max min} {
            foreach rf {rise fall} {
                foreach end [sta::find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set slack [sta::time_sta_ui [$end slack]]
                    if {[$end is_path_delay]} {
                        if {![dict exists $bounded $side] || $slack < [dict get $bounded $side]} { dict set bounded $side $slack }
                        continue
                    }
                    if {![$end is_check]} { fail "input $port: path end at [get_full_name [$end pin]] is not a register check" }
                    set clock [get_name [$end target_clk]]
                    set edge [$end target_clk_edge]
                    if {([$edge transition] ne "^" && [$edge transition] ne "rise") || [$edge time] != 0} {
                        fail "input $port is captured on an edge other than the rising one of $clock"
                    }
                    dict set captures $clock 1
                    if {![dict exists $required $clock $side $rf] || $slack < [dict get $required $clock $side $rf]} {
                        dict set required $clock $side $rf $slack
                    }
                }
            }
        }
        dict for {side slack} $bounded { emit $file bounded $port $side [ps $slack] }
        if {![dict size $captures]} {
            emit $file none $port [expr {[dict size $bounded] ? "bounded" : "unconstrained"}] -
            continue
        }
        foreach clock [lsort [dict keys $captures]] {
            set times {}
            foreach side {max max min min} rf {rise fall rise fall} {
                if {![dict exists $required $clock $side $rf]} {
                    fail "input $port has no clocked $side path into $clock from a $rf transition"
                }
                set arrival [get_property $pin arrival_${side}_$rf]
                set worst [dict get $required $clock $side $rf]
                lappend times [ps [expr {$side eq "max" ? $arrival + $worst : $arrival - $worst}]]
            }
            dict lappend clocked_inputs $port $clock
            dict set first_required $port,$clock $times
        }
    }

    # Outputs: the launching clock, then arrival and transition at each load, late and early.
    set launches {}
    foreach port $outputs {
        set clocks {}
        foreach side {max min} {
            foreach end [sta::find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 100000 \
                             -endpoint_path_count 1] {
                if {![$end is_output_delay]} { fail "output $port: path end is not an output delay" }
                set path [$end path]
                set start [get_property $end startpoint_clock]
                if {$start eq "" || $start eq "NULL"} { fail "output $port has a path with no launching clock" }
                dict set clocks [get_name $start] 1
            }
        }
        if {![dict size $clocks]} { emit $file none $port unconstrained -; continue }
        if {[dict size $clocks] != 1} { fail "output $port is launched by more than one clock: [dict keys $clocks]" }
        dict set launches $port [lindex [dict keys $clocks] 0]
    }
    set timed_outputs [dict keys $launches]

    # The clocked times behind each driver of the clock pins, the inputs behind the specification's:
    # reference registers, required times at the inputs (launch and capture on the rising edge: setup is
    # checked one period after the launch), and the outputs at each load. Rows name the clock pins'
    # driver.
    set index 0
    foreach driver $pin_drivers {
        set_driving_cell -lib_cell $driver -pin Y $clock_port_objects
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $key ,] clock label
            set pin $::clock_arrival::chosen($key)
            emit $file reference $clock $label $index [ps [get_property $pin arrival_max_rise]] \
                [ps [get_property $pin arrival_min_rise]]
        }
        dict for {port clocks} $clocked_inputs {
            foreach clock $clocks {
                set required [expr {$index ? [required_times $port $clock] : [dict get $first_required $port,$clock]}]
                emit $file input $port $clock [ps [get_property [get_clocks $clock] period]] $index {*}$required
            }
        }
        foreach load $loads {
            if {[llength $timed_outputs]} { set_load -pin_load $load [get_ports $timed_outputs] }
            foreach port $timed_outputs {
                set pin [port_pin $port]
                set row [list output $port [dict get $launches $port] $index $load]
                foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                                  slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
                    lappend row [ps [get_property $pin $property]]
                }
                emit $file {*}$row
            }
        }
        if {[llength $timed_outputs]} { set_load -pin_load $specification_load [get_ports $timed_outputs] }
        incr index
    }
    set_driving_cell -lib_cell $specification_driver -pin Y $clock_port_objects

    close $file
    puts "block measurements of $mode at $corner in $table"
    exit 0
}

# ===========================================================================
# Pins: a chip of one instance holding the stub model
# ===========================================================================
if {$step eq "pins"} {
    set block_table $model_dir/${mode}_${corner}_block.tsv
    foreach file [list $block_table $lef $model_dir/${mode}_${corner}_stub_early.lib $model_dir/${mode}_${corner}_stub_late.lib] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    set clocks {}
    set capture {}
    set input_ports {}
    set source [open $block_table]
    foreach line [split [string trim [read $source]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            clock { dict set clocks [lindex $fields 2] [list [lindex $fields 1] [lindex $fields 3]] }
            input { if {![dict exists $capture [lindex $fields 1]]} { dict set capture [lindex $fields 1] [lindex $fields 2] } }
            cap   { if {[lindex $fields 2] eq "input"} { lappend input_ports [lindex $fields 1] } }
        }
    }
    close $source

    source $orfs_vars
    set_thread_count $thread_count
    read_lef $::env(TECH_LEF)
    foreach file $::env(SC_LEF) { read_lef $file }
    read_lef $lef
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        if {![string match *fakeram* $file]} { read_liberty $file }
    }
    read_liberty -min $model_dir/${mode}_${corner}_stub_early.lib
    read_liberty -max $model_dir/${mode}_${corner}_stub_late.lib

    # The top's ports are the model's own, buses as buses.
    set library [sta::find_liberty ${top}_${mode}_${corner}_stub_early]
    if {$library eq "NULL" || $library eq ""} { fail "the stub model holds no library ${top}_${mode}_${corner}_stub_early" }
    set cell [$library find_liberty_cell $top]
    if {$cell eq "NULL" || $cell eq ""} { fail "the stub model holds no cell $top" }
    set wrapper $model_dir/${mode}_${corner}_top.v
    write_chip_of_one $cell $top $wrapper
    read_verilog $wrapper
    link_design ${top}_top

    dict for {port item} $clocks {
        lassign $item name period
        create_clock -name $name -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell $specification_driver -pin Y [all_inputs]
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late  1.05 -cell_delay -net_delay
    dict for {port clock} $capture { set_input_delay 0 -clock $clock [get_ports $port] }
    # Builds the timing graph; a property read before it crashes the timer.
    sta::worst_slack_cmd max

    # Arrival and transition at each input pin behind each driver: late rise and fall, early rise and
    # fall, for each. The clock pins and the other inputs take the driver in turn; the model reads the
    # other inputs behind the specification's driver only, and the rest is kept for the run records.
    set file [open $table w]
    set data_ports [lmap port $input_ports { expr {[dict exists $clocks $port] ? [continue] : $port} }]
    set index 0
    foreach driver $pin_drivers {
        foreach {kind ports} [list clock_pin [dict keys $clocks] pin $data_ports] {
            if {![llength $ports]} continue
            set_driving_cell -lib_cell $driver -pin Y [get_ports $ports]
            foreach port $ports {
                set pin [get_pins "u_block/$port"]
                set row [list $kind $port $index]
                foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                                  slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
                    lappend row [ps [get_property $pin $property]]
                }
                emit $file {*}$row
            }
            set_driving_cell -lib_cell $specification_driver -pin Y [get_ports $ports]
        }
        incr index
    }
    close $file
    puts "pin arrivals of the stub model of $mode at $corner in $table"
    exit 0
}

fail "MODEL_STEP must be block or pins, not '$step'"
