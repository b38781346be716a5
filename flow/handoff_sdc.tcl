# The constraints' own statements run at the global level, so this script
# keeps its state in the namespace handoff and its work in procedures, where
# no variable of the constraints can reach it.
namespace eval handoff {
    variable level $::env(HANDOFF_LEVEL)
    variable mode $::env(HANDOFF_MODE)
    variable corner $::env(HANDOFF_CORNER)
    variable source_sdc $::env(HANDOFF_SDC)
    variable issued {}
    variable queries [dict create]
    variable arrival_procs {at_mean_arrival mean_clock_arrival}
    array set query_of_class {
        Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells LibertyPort get_lib_pins
    }
}

# one corner, with the extracted wires
define_corners $handoff::corner
foreach handoff::library $::env(HANDOFF_LIBERTY) {
    read_liberty $handoff::library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Constraint commands are recorded as the file's own statements issue them.
# The mean-arrival procedures run theirs inside their own bodies, below
# level 1, and those are not recorded. Queries are noted with their words,
# so that an object list is written back as the query that made it.
proc handoff::record_commands {} {
    set constraints {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_timing_derate
        set_input_delay set_output_delay set_driving_cell set_input_transition set_load set_max_delay
        set_min_delay set_false_path set_multicycle_path group_path set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout set_sense set_ideal_network set_dont_touch
    }
    set queries {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_inputs all_outputs all_clocks all_registers
    }
    namespace eval ::recorded {}
    foreach name $constraints {
        if {[info commands ::$name] eq ""} {
            continue
        }
        rename ::$name ::recorded::$name
        proc ::$name {args} [format {
            if {[info level] == 1} {
                lappend ::handoff::issued [list %1$s {*}$args]
            }
            uplevel 1 [list ::recorded::%1$s {*}$args]
        } $name]
    }
    foreach name $queries {
        rename ::$name ::recorded::$name
        proc ::$name {args} [format {
            set result [uplevel 1 [list ::recorded::%1$s {*}$args]]
            if {[info level] == 1 && ![regexp {_p_[A-Za-z]+\M} $args]} {
                dict set ::handoff::queries $result [list %1$s {*}$args]
            }
            return $result
        } $name]
    }
}

proc handoff::object_class {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return ""
    }
    set classes {}
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $element -> class]} {
            return ""
        }
        dict set classes $class 1
    }
    if {[dict size $classes] != 1} {
        error "mixed objects in one argument: [dict keys $classes]"
    }
    return [lindex [dict keys $classes] 0]
}

proc handoff::object_names {objects} {
    lmap object $objects {get_full_name $object}
}

# names in one pair of braces, where none of them needs quoting
proc handoff::name_list {names} {
    if {[llength $names] == 1} {
        return [list [lindex $names 0]]
    }
    foreach name $names {
        if {![regexp {^[^\s{}\\"]+$} $name]} {
            return [list $names]
        }
    }
    return "{[join $names]}"
}

# a name is written only where it finds exactly the same objects again
proc handoff::query_text {class objects} {
    variable queries
    variable query_of_class
    if {[dict exists $queries $objects]} {
        set query [dict get $queries $objects]
        set words [list [lindex $query 0]]
        foreach word [lrange $query 1 end] {
            lappend words [expr {[catch {llength $word} count] || $count < 2 ? [list $word] : [name_list $word]}]
        }
        return "\[[join $words]\]"
    }
    set command $query_of_class($class)
    set names [object_names $objects]
    set found [::recorded::$command -quiet $names]
    if {[lsort $found] ne [lsort $objects]} {
        error "$command {$names} does not find the objects that it names"
    }
    return "\[$command [name_list $names]\]"
}

proc handoff::sdc_line {command} {
    set words [list [lindex $command 0]]
    foreach word [lrange $command 1 end] {
        set class [object_class $word]
        if {$class eq ""} {
            lappend words [list $word]
        } else {
            lappend words [query_text $class $word]
        }
    }
    join $words " "
}

proc handoff::joined_ports {parts} {
    variable queries
    set patterns {}
    foreach part $parts {
        set query [expr {[dict exists $queries $part] ? [dict get $queries $part] : ""}]
        if {[lindex $query 0] eq "get_ports" && [llength $query] == 2 && ![string match -* [lindex $query 1]]} {
            lappend patterns {*}[lindex $query 1]
        } else {
            lappend patterns {*}[object_names $part]
        }
    }
    return "\[get_ports [name_list $patterns]\]"
}

# Port delays that differ only in their ports are joined, so that a loop
# over the scan chains becomes one command for each clock and bound.
proc handoff::merged_lines {commands} {
    set order {}
    set targets [dict create]
    foreach command $commands {
        set last [lindex $command end]
        if {[lindex $command 0] in {set_input_delay set_output_delay} && "-add_delay" ni $command
                && [object_class $last] eq "Port"} {
            set key [lrange $command 0 end-1]
        } else {
            set key [list $command]
            set last ""
        }
        if {![dict exists $targets $key]} {
            lappend order $key
            dict set targets $key {}
        }
        if {$last ne ""} {
            dict lappend targets $key $last
        }
    }
    set lines {}
    foreach key $order {
        set parts [dict get $targets $key]
        switch [llength $parts] {
            0 {lappend lines [sdc_line [lindex $key 0]]}
            1 {lappend lines [sdc_line [concat $key [list [lindex $parts 0]]]]}
            default {lappend lines "[sdc_line $key] [joined_ports $parts]"}
        }
    }
    return $lines
}

proc handoff::propagated_clocks {} {
    set names {}
    foreach clock [::recorded::all_clocks] {
        if {[$clock is_propagated]} {
            lappend names [get_name $clock]
        }
    }
    return $names
}

proc handoff::global_values {} {
    set values [dict create]
    foreach name [info globals] {
        if {[info exists ::$name] && ![array exists ::$name]} {
            dict set values $name [set ::$name]
        }
    }
    return $values
}

# statements of the constraints, with the comments and blank lines between
# them as they stand
proc handoff::read_items {} {
    variable source_sdc
    set file [open $source_sdc]
    set text [read $file]
    close $file
    set items {}
    set statement ""
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {$statement eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend items [dict create kind text body $line]
            continue
        }
        append statement $line "\n"
        if {[info complete $statement]} {
            lappend items [dict create kind statement body [string trimright $statement "\n"]]
            set statement ""
        }
    }
    if {$statement ne ""} {
        error "$source_sdc ends inside a command"
    }
    return $items
}

# Each statement is run as read_sdc runs it. A statement that sources a file,
# calls a mean-arrival procedure or reads a variable set from one is written
# out as the commands that it issued.
proc handoff::run_items {items} {
    variable issued
    variable arrival_procs
    set arrival_variables {}
    set done {}
    foreach item $items {
        if {[dict get $item kind] eq "text"} {
            lappend done $item
            continue
        }
        set body [dict get $item body]
        set before [global_values]
        set clocks_before [propagated_clocks]
        set issued {}
        uplevel #0 $body
        set written {}
        dict for {name value} [global_values] {
            if {![dict exists $before $name] || [dict get $before $name] ne $value} {
                lappend written $name
            }
        }
        set propagated [lmap name [propagated_clocks] {
            expr {$name in $clocks_before ? [continue] : $name}
        }]
        set calls_arrival [regexp "\\m([join $arrival_procs |])\\M" $body]
        set rewritten [expr {$calls_arrival || [regexp {^\s*source\s} $body]}]
        foreach {match name} [regexp -all -inline {\$\{?(\w+)} $body] {
            if {$name in $arrival_variables} {
                set rewritten 1
            }
        }
        if {$rewritten} {
            lappend arrival_variables {*}$written
        }
        lappend done [dict merge $item [dict create issued $issued written $written rewritten $rewritten \
            calls_arrival $calls_arrival propagated $propagated]]
    }
    return $done
}

# Statements that only set variables which no other kept statement reads
# are left out, once the statements that read them are written out in full.
proc handoff::drop_unread {items} {
    set keep [lmap item $items {expr {1}}]
    set changed 1
    while {$changed} {
        set changed 0
        set index -1
        foreach item $items kept $keep {
            incr index
            if {!$kept || [dict get $item kind] ne "statement" || [dict get $item rewritten]
                    || [llength [dict get $item issued]] || ![llength [dict get $item written]]} {
                continue
            }
            if {![read_elsewhere $items $keep $index [dict get $item written]]} {
                lset keep $index 0
                set changed 1
            }
        }
    }
    set kept_items {}
    foreach item $items kept $keep {
        if {$kept} {
            lappend kept_items $item
        }
    }
    return $kept_items
}

proc handoff::read_elsewhere {items keep index names} {
    set other -1
    foreach item $items kept $keep {
        incr other
        if {$other == $index || !$kept || [dict get $item kind] ne "statement" || [dict get $item rewritten]} {
            continue
        }
        foreach {match name} [regexp -all -inline {\$\{?(\w+)} [dict get $item body]] {
            if {$name in $names} {
                return 1
            }
        }
    }
    return 0
}

proc handoff::reference_note {value} {
    set clock_at [lsearch -exact $value -clock]
    set pin_at [lsearch -exact $value -reference_pin]
    if {$clock_at < 0 || $pin_at < 0} {
        return ""
    }
    set pin [lindex $value $pin_at+1]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    format "# %s counts from %s, clocked %.1f ps after its edge" [lindex $value $clock_at+1] \
        [get_full_name $pin] $arrival
}

proc handoff::written_lines {items} {
    variable level
    variable mode
    variable corner
    variable source_sdc
    set lines [list \
        "# $level constraints of the $mode mode at $corner, written by flow/handoff_sdc.tcl from" \
        "# [file tail $source_sdc] on the final layout and its extraction, for a timer without the" \
        "# mean-arrival procedures. Each port delay counts from the clock at the register named," \
        "# which lies nearest the mean register clock arrival at this corner." \
        ""]
    set block_end -2
    foreach item $items {
        if {[dict get $item kind] eq "text" || ![dict get $item rewritten]} {
            lappend lines [dict get $item body]
            continue
        }
        # the clocks and reference pins go above the comment that labels
        # the statement
        set block {}
        set propagated [dict get $item propagated]
        if {[llength $propagated]} {
            lappend block "# clocks propagated through the routed tree"
            lappend block "set_propagated_clock \[get_clocks [name_list $propagated]\]"
        }
        if {[dict get $item calls_arrival]} {
            foreach name [dict get $item written] {
                set note [reference_note [set ::$name]]
                if {$note ne ""} {
                    lappend block $note
                }
            }
        }
        if {[llength $block]} {
            set label [llength $lines]
            while {$label > 0 && [string match "#*" [lindex $lines $label-1]]} {
                incr label -1
            }
            # a block right after the last one joins it
            if {$label == $block_end + 1} {
                set label $block_end
            }
            set lines [linsert $lines $label {*}$block ""]
            set block_end [expr {$label + [llength $block]}]
        }
        foreach command [dict get $item issued] {
            if {[lindex $command 0] in {set_input_delay set_output_delay} && "-reference_pin" ni $command} {
                error "[lindex $command 0] has no reference pin where the mean-arrival procedures set its clock:\n[dict get $item body]"
            }
        }
        lappend lines {*}[merged_lines [dict get $item issued]]
    }

    # one blank line at most, where dropped statements leave several
    set output {}
    set blank 1
    foreach line $lines {
        set is_blank [expr {[string trim $line] eq ""}]
        if {!($is_blank && $blank)} {
            lappend output $line
        }
        set blank $is_blank
    }
    while {[llength $output] && [string trim [lindex $output end]] eq ""} {
        set output [lrange $output 0 end-1]
    }
    return $output
}

handoff::record_commands
set handoff::items [handoff::drop_unread [handoff::run_items [handoff::read_items]]]
set_cmd_units -time ps
set handoff::file [open $::env(HANDOFF_OUTPUT) w]
puts $handoff::file [join [handoff::written_lines $handoff::items] "\n"]
close $handoff::file
puts "handoff sdc: wrote $::env(HANDOFF_OUTPUT)"
