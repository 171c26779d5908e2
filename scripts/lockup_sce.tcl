# Scan enable of the flops behind the chip's lockup-latch setup exception
#   [DATABASE=build/chip/6_final.odb] [SDC=constraints/chip/func.sdc]

set started [clock milliseconds]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/chip/6_final.odb"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/chip/func.sdc"}]

set failures 0

proc report {ok item figure} {
    global failures
    if {$ok eq "info"} {
        set word INFO
    } elseif {$ok} {
        set word PASS
    } else {
        set word FAIL
        incr failures
    }
    puts [format "%-4s  %-24s %s" $word $item $figure]
}

proc finish {} {
    global failures started
    set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {$failures} {
        puts "lockup sce: $failures failed ($seconds s)"
        exit 1
    }
    puts "lockup sce: all passed ($seconds s)"
    exit 0
}

proc fail_input {message} {
    report 0 input $message
    finish
}

# Inputs
# The Liberty of every corner is read as the layout flow reads it.
set ::env(LEVEL) chip
source layout/common/kit.tcl

set liberty_files {}
dict for {corner names} $corners {
    lassign $names cells srams pads
    dict set liberty_files $corner [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
        $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
}
foreach file [list $database $constraints build/quad/views/evcat_quad_slow.lib {*}[concat {*}[dict values $liberty_files]]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail_input "$file is missing or empty"
    }
}

if {[catch {
    read_kit_liberty slow
    read_db $database
    read_sdc $constraints
} message]} {
    fail_input "reading $database with $constraints: $message"
}
set block [ord::get_db_block]
puts "database $database, constraints $constraints"

# Liberty expressions
# Function strings are compiled to Tcl expressions over v(0), v(1), ...,
# one index a variable. Inversion binds first, then XOR, AND and OR, and
# two operands side by side are ANDed.
proc expression_tokens {text} {
    set tokens {}
    set position 0
    foreach range [regexp -all -indices -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\s+} $text] {
        lassign $range first last
        if {$first != $position} {
            error "unparsed expression \"$text\" at \"[string range $text $position end]\""
        }
        set position [expr {$last + 1}]
        set token [string range $text $first $last]
        if {![string is space $token]} {
            lappend tokens $token
        }
    }
    if {$position != [string length $text]} {
        error "unparsed expression \"$text\" at \"[string range $text $position end]\""
    }
    return $tokens
}

proc compile_expression {text} {
    global expression
    set expression(tokens) [expression_tokens $text]
    set expression(next) 0
    set expression(variables) {}
    set code [expression_or]
    if {$expression(next) < [llength $expression(tokens)]} {
        error "unparsed expression \"$text\" at \"[lindex $expression(tokens) $expression(next)]\""
    }
    if {$code eq ""} {
        error "empty expression"
    }
    list $code $expression(variables)
}

proc expression_peek {} {
    global expression
    lindex $expression(tokens) $expression(next)
}

proc expression_take {} {
    global expression
    set token [lindex $expression(tokens) $expression(next)]
    incr expression(next)
    return $token
}

proc expression_or {} {
    set code [expression_and]
    while {[expression_peek] in {+ |}} {
        expression_take
        set code "($code || [expression_and])"
    }
    return $code
}

proc expression_and {} {
    set code [expression_xor]
    while 1 {
        set token [expression_peek]
        if {$token in {* &}} {
            expression_take
        } elseif {$token eq "" || $token in {+ | ^ ) '}} {
            break
        }
        set code "($code && [expression_xor])"
    }
    return $code
}

proc expression_xor {} {
    set code [expression_unary]
    while {[expression_peek] eq "^"} {
        expression_take
        set code "($code != [expression_unary])"
    }
    return $code
}

proc expression_unary {} {
    global expression
    set token [expression_take]
    if {$token eq "!"} {
        set code "(![expression_unary])"
    } elseif {$token eq "("} {
        set code [expression_or]
        if {[expression_take] ne ")"} {
            error "unbalanced parenthesis"
        }
    } elseif {$token in {0 1}} {
        set code $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set index [lsearch -exact $expression(variables) $token]
        if {$index < 0} {
            set index [llength $expression(variables)]
            lappend expression(variables) $token
        }
        set code "\$v($index)"
    } else {
        error "unexpected \"$token\""
    }
    while {[expression_peek] eq "'"} {
        expression_take
        set code "(!$code)"
    }
    return $code
}

proc expression_value {code values} {
    set index 0
    foreach value $values {
        set v($index) $value
        incr index
    }
    expr $code
}

# Assignments of the function's other variables, with some held fixed,
# under which changing one variable changes the value: {count of all}
proc sensitive_assignments {compiled name fixed} {
    lassign $compiled code variables
    if {$name ni $variables} {
        return {0 1}
    }
    set free {}
    foreach variable $variables {
        if {$variable ne $name && ![dict exists $fixed $variable]} {
            lappend free $variable
        }
    }
    set count 0
    for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
        set outcomes {}
        foreach level {0 1} {
            set values {}
            foreach variable $variables {
                if {$variable eq $name} {
                    lappend values $level
                } elseif {[dict exists $fixed $variable]} {
                    lappend values [dict get $fixed $variable]
                } else {
                    lappend values [expr {($pattern >> [lsearch -exact $free $variable]) & 1}]
                }
            }
            lappend outcomes [expression_value $code $values]
        }
        if {[lindex $outcomes 0] != [lindex $outcomes 1]} {
            incr count
        }
    }
    list $count $pattern
}

# One-input cells
# A function of a single input is a buffer when it copies it and an
# inverter when it negates it. Anything else, constants included, is
# neither.
proc one_input_kind {function input} {
    set compiled [compile_expression $function]
    lassign $compiled code variables
    if {$variables ne [list $input]} {
        return other
    }
    set table [list [expression_value $code 0] [expression_value $code 1]]
    if {$table eq {0 1}} {
        return buffer
    }
    if {$table eq {1 0}} {
        return inverter
    }
    return other
}

# Cells in the timer's Liberty, as loaded: {kind input output function}
# with kind buffer, inverter, constant or other.
proc timer_cell_kind {master} {
    global cell_kinds
    if {[info exists cell_kinds($master)]} {
        return $cell_kinds($master)
    }
    set inputs {}
    set outputs {}
    set lib_cells [get_lib_cells -quiet */$master]
    foreach lib_pin [get_lib_pins -quiet -of_objects [lindex $lib_cells 0]] {
        set direction [get_property $lib_pin direction]
        if {$direction eq "input"} {
            lappend inputs [get_name $lib_pin]
        } elseif {$direction eq "output"} {
            lappend outputs [list [get_name $lib_pin] [get_property $lib_pin function]]
        } elseif {$direction ne "internal"} {
            lappend outputs [list [get_name $lib_pin] {}]
        }
    }
    set result [list other {} {} {}]
    if {![llength $lib_cells]} {
        set result [list other {} {} "no Liberty cell"]
    } elseif {[llength $outputs] == 1 && [llength $inputs] <= 1} {
        lassign [lindex $outputs 0] output function
        if {$function ne "" && ![llength $inputs]} {
            set result [list constant {} $output $function]
        } elseif {$function ne ""} {
            set input [lindex $inputs 0]
            if {[catch {one_input_kind $function $input} kind]} {
                set kind other
            }
            set result [list $kind $input $output $function]
        }
    } elseif {[llength $outputs] == 1} {
        set result [list other {} [lindex $outputs 0 0] [lindex $outputs 0 1]]
    }
    set cell_kinds($master) $result
    return $result
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk from an input pin back to the port that drives it. Returns
# {ok message cells inverters pad port}: the masters passed, pad last.
proc trace_to_port {iterm} {
    set cells {}
    set inverters 0
    set pad ""
    set entered $iterm
    set seen {}
    while 1 {
        set net [$entered getNet]
        if {$net eq "NULL"} {
            return [list 0 "[iterm_name $entered] is unconnected" $cells $inverters $pad {}]
        }
        set net_name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} {
            return [list 0 "net $net_name is a [string tolower [$net getSigType]] net" $cells $inverters $pad {}]
        }
        if {$net_name in $seen} {
            return [list 0 "net $net_name closes a loop" $cells $inverters $pad {}]
        }
        lappend seen $net_name

        set drivers {}
        foreach other [$net getITerms] {
            if {$other ne $entered && [$other getIoType] in {OUTPUT INOUT}} {
                lappend drivers [list iterm $other]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] in {INPUT INOUT}} {
                lappend drivers [list port $port]
            }
        }
        if {[llength $drivers] != 1} {
            return [list 0 "net $net_name has [llength $drivers] drivers" $cells $inverters $pad {}]
        }
        lassign [lindex $drivers 0] type driver

        # The scan_en port, behind its pad
        if {$type eq "port"} {
            set port [$driver getName]
            if {[llength [$net getBTerms]] != 1} {
                return [list 0 "net $net_name joins [llength [$net getBTerms]] ports" $cells $inverters $pad $port]
            }
            if {$pad eq ""} {
                return [list 0 "port $port reaches the core without a pad" $cells $inverters $pad $port]
            }
            if {$port ne "scan_en"} {
                return [list 0 "pad $pad is driven by port $port, not scan_en" $cells $inverters $pad $port]
            }
            if {$inverters % 2} {
                return [list 0 "$inverters inverters on the way, an odd number" $cells $inverters $pad $port]
            }
            return [list 1 "" $cells $inverters $pad $port]
        }

        # A pad or a core cell
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$pad ne ""} {
            return [list 0 "pad $pad is driven by [$inst getName] ($master), not a port" $cells $inverters $pad {}]
        }
        lassign [timer_cell_kind $master] kind input output function
        set where "[iterm_name $driver] ($master"
        if {$function ne ""} {
            append where ", function $function"
        }
        append where ")"
        if {[[$driver getMTerm] getName] ne $output} {
            return [list 0 "driven by $where, not a one-output cell" $cells $inverters $pad {}]
        }
        if {$kind eq "constant"} {
            return [list 0 "driven by the tie cell $where" $cells $inverters $pad {}]
        }
        if {$kind eq "other"} {
            return [list 0 "driven by $where, not a buffer, delay cell or inverter" $cells $inverters $pad {}]
        }
        if {[string match PAD* [[$inst getMaster] getType]]} {
            if {$kind ne "buffer"} {
                return [list 0 "pad [$inst getName] ($master) inverts" $cells $inverters $pad {}]
            }
            set pad [$inst getName]
        } elseif {$kind eq "inverter"} {
            incr inverters
        }
        lappend cells $master
        set entered [$inst findITerm $input]
        if {$entered eq "NULL"} {
            return [list 0 "[$inst getName] has no pin $input" $cells $inverters $pad {}]
        }
        if {[llength $cells] > 200} {
            return [list 0 "no port within 200 cells" $cells $inverters $pad {}]
        }
    }
}

# Excepted pins, as the func constraints collect them
if {![info exists lockup_scan_inputs]} {
    fail_input "$constraints does not define lockup_scan_inputs"
}
set scan_inputs {}
foreach pin $lockup_scan_inputs {
    lappend scan_inputs [list [get_full_name $pin] $pin]
}
set scan_inputs [lsort -index 0 $scan_inputs]
report [expr {[llength $scan_inputs] > 0}] "excepted pins" \
    "[llength $scan_inputs] SCD pins in lockup_scan_inputs"
if {![llength $scan_inputs]} {
    finish
}

# Each flop's SCE back to the scan_en port
# Only buffers, delay cells and an even number of inverters may stand
# between the pad and SCE.
set flop_masters {}
set path_masters {}
set pad_masters {}
set lengths {}
set rows {}
foreach entry $scan_inputs {
    lassign $entry name pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SCD"} {
        report 0 "scan data pin" "$name is not an SCD pin"
        continue
    }
    set inst [$iterm getInst]
    set flop [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    dict lappend flop_masters $master $flop
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        report 0 "scan enable" "$flop ($master) has no SCE pin"
        continue
    }
    lassign [trace_to_port $enable] ok message cells inverters pad port
    set value [sta::pin_sim_logic_value [sta::db_to_sta_pin $enable]]
    if {!$ok} {
        report 0 "scan enable" "$flop: $message"
        lappend rows [list $flop $master - - $value]
        continue
    }
    set stages [expr {[llength $cells] - 1}]
    lappend lengths $stages
    foreach cell [lrange $cells 0 end-1] {
        dict incr path_masters $cell
    }
    dict incr pad_masters [lindex $cells end]
    lappend rows [list $flop $master $stages $inverters $value]
    report 1 "scan enable" "$flop: port $port, pad $pad, $stages cells with $inverters inverters"
}

puts ""
puts [format "%-48s %-17s %6s %9s %4s" flop master cells inverters SCE]
puts [string repeat - 88]
foreach row $rows {
    puts [format "%-48s %-17s %6s %9s %4s" {*}$row]
}
puts ""

# scan_en held at 0
# The case value is read from the timer as the constraints left it. Its
# constants at each SCE must agree.
set port [get_ports -quiet scan_en]
if {$port eq ""} {
    report 0 "case analysis" "no port scan_en"
} else {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    report [expr {$value eq "0"}] "case analysis" "scan_en held at '$value' by $constraints"
}
set unheld {}
foreach row $rows {
    if {[lindex $row 4] ne "0"} {
        lappend unheld [lindex $row 0]
    }
}
report [expr {![llength $unheld]}] "timer constants" \
    [expr {[llength $unheld] ? "SCE not at 0 on [join $unheld {, }]" : "SCE at 0 on all [llength $rows] flops"}]

# Liberty groups
# Reads the named cells out of a Liberty file into nested lists:
# {attribute NAME VALUE}, {complex NAME ARGUMENTS} and
# {group NAME ARGUMENTS ITEMS}. Any text that fits none of these fails.
proc liberty_cell_text {text name file} {
    set pattern "\\ycell\\s*\\(\\s*\"?[string map {. \\.} $name]\"?\\s*\\)\\s*\\x7b"
    set starts [regexp -all -indices -inline $pattern $text]
    if {[llength $starts] != 1} {
        error "[llength $starts] cells $name in $file"
    }
    set open [lindex $starts 0 1]
    set depth 1
    set position [expr {$open + 1}]
    while {$depth > 0} {
        if {![regexp -start $position -indices {[{}"]|/\*} $text found]} {
            error "cell $name is not closed in $file"
        }
        set at [lindex $found 0]
        set mark [string index $text $at]
        if {$mark eq "\""} {
            set position [string first "\"" $text [expr {$at + 1}]]
        } elseif {$mark eq "/"} {
            set position [string first "*/" $text [expr {$at + 2}]]
        } else {
            incr depth [expr {$mark eq "\{" ? 1 : -1}]
            set position $at
        }
        if {$position < 0} {
            error "cell $name ends inside a string or comment in $file"
        }
        incr position
    }
    string range $text [expr {$open + 1}] [expr {$position - 2}]
}

proc liberty_tokens {text} {
    set text [regsub -all {/\*.*?\*/} $text " "]
    set text [regsub -all {\\\n} $text " "]
    set tokens {}
    set position 0
    foreach range [regexp -all -indices -inline {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+|\s+} $text] {
        lassign $range first last
        if {$first != $position} {
            break
        }
        set position [expr {$last + 1}]
        set token [string range $text $first $last]
        if {![string is space $token]} {
            lappend tokens $token
        }
    }
    if {$position != [string length $text]} {
        error "unparsed Liberty text \"[string range $text $position [expr {$position + 40}]]\""
    }
    return $tokens
}

proc liberty_word {token} {
    if {[string index $token 0] eq "\""} {
        return [string range $token 1 end-1]
    }
    if {$token in {( ) \{ \} : ; ,}} {
        error "unexpected \"$token\""
    }
    return $token
}

proc liberty_items {tokensVar indexVar} {
    upvar 1 $tokensVar tokens $indexVar index
    set items {}
    while {$index < [llength $tokens] && [lindex $tokens $index] ne "\}"} {
        set name [liberty_word [lindex $tokens $index]]
        set mark [lindex $tokens [incr index]]
        incr index
        if {$mark eq ":"} {
            set value [liberty_word [lindex $tokens $index]]
            if {[lindex $tokens [incr index]] ne ";"} {
                error "no ; after $name : $value"
            }
            incr index
            lappend items [list attribute $name $value]
        } elseif {$mark eq "("} {
            set arguments {}
            while {[lindex $tokens $index] ne ")"} {
                if {$index >= [llength $tokens]} {
                    error "no ) after $name"
                }
                set token [lindex $tokens $index]
                if {$token ne ","} {
                    lappend arguments [liberty_word $token]
                }
                incr index
            }
            set mark [lindex $tokens [incr index]]
            incr index
            if {$mark eq ";"} {
                lappend items [list complex $name $arguments]
            } elseif {$mark eq "\{"} {
                set body [liberty_items tokens index]
                if {[lindex $tokens $index] ne "\}"} {
                    error "group $name ($arguments) is not closed"
                }
                incr index
                lappend items [list group $name $arguments $body]
            } else {
                error "unexpected \"$mark\" after $name ($arguments)"
            }
        } else {
            error "unexpected \"$mark\" after $name"
        }
    }
    return $items
}

proc liberty_cells {file names} {
    global liberty_text
    if {![info exists liberty_text($file)]} {
        set handle [open $file]
        set liberty_text($file) [read $handle]
        close $handle
    }
    set cells {}
    foreach name $names {
        set text [liberty_cell_text $liberty_text($file) $name $file]
        if {[catch {
            set tokens [liberty_tokens $text]
            set index 0
            set items [liberty_items tokens index]
            if {$index != [llength $tokens]} {
                error "unparsed text at \"[lindex $tokens $index]\""
            }
        } message]} {
            error "cell $name in $file: $message"
        }
        dict set cells $name $items
    }
    return $cells
}

proc groups_of {items type} {
    set found {}
    foreach item $items {
        if {[lindex $item 0] eq "group" && [lindex $item 1] eq $type} {
            lappend found [lrange $item 2 3]
        }
    }
    return $found
}

proc attribute_of {items name} {
    foreach item $items {
        if {[lindex $item 0] eq "attribute" && [lindex $item 1] eq $name} {
            return [lindex $item 2]
        }
    }
    return ""
}

proc pin_attribute {items pin name} {
    foreach group [groups_of $items pin] {
        lassign $group arguments body
        if {$pin in $arguments} {
            return [attribute_of $body $name]
        }
    }
    return ""
}

# Next state of each flop master at every corner
# The cell must be a scan flop (a test cell naming SCD and SCE as scan in
# and scan enable) with one ff group. With SCE at 0 no ff expression may
# depend on SCD, for any value of the others; with SCE at 1 the next state
# must follow SCD, so that a misread expression cannot pass unnoticed.
foreach master [lsort [dict keys $flop_masters]] {
    set notes {}
    set problem ""
    dict for {corner files} $liberty_files {
        set file [lindex $files 0]
        if {[catch {dict get [liberty_cells $file $master] $master} items]} {
            set problem "$corner: $items"
            break
        }
        set test_cells [groups_of $items test_cell]
        if {[llength $test_cells] != 1
                || [pin_attribute [lindex $test_cells 0 1] SCD signal_type] ne "test_scan_in"
                || [pin_attribute [lindex $test_cells 0 1] SCE signal_type] ne "test_scan_enable"} {
            set problem "$corner: no test cell with SCD as scan in and SCE as scan enable"
            break
        }
        set sequentials {}
        foreach item $items {
            if {[lindex $item 0] eq "group" && [lindex $item 1] in {ff ff_bank latch latch_bank statetable}} {
                lappend sequentials [lindex $item 1]
            }
        }
        if {$sequentials ne "ff"} {
            set problem "$corner: sequential groups {$sequentials}, not one ff"
            break
        }
        set ff_items [lindex [groups_of $items ff] 0 1]
        set next_state [attribute_of $ff_items next_state]
        if {$next_state eq ""} {
            set problem "$corner: the ff group has no next_state"
            break
        }
        foreach attribute {next_state clocked_on clocked_on_also clear preset} {
            set text [attribute_of $ff_items $attribute]
            if {$text eq ""} continue
            if {[catch {compile_expression $text} compiled]} {
                set problem "$corner: $attribute: $compiled"
                break
            }
            lassign [sensitive_assignments $compiled SCD {SCE 0}] hits total
            if {$hits} {
                set problem "$corner: $attribute \"$text\" depends on SCD with SCE = 0 (in $hits of $total assignments of the other inputs)"
                break
            }
            if {$attribute eq "next_state"} {
                if {![lindex [sensitive_assignments $compiled SCD {SCE 1}] 0]} {
                    set problem "$corner: next_state \"$text\" does not follow SCD with SCE = 1"
                    break
                }
                set others [lsearch -all -inline -not -regexp [lindex $compiled 1] {^SC[DE]$}]
                lappend notes "$corner \"$text\""
            }
        }
        if {$problem ne ""} break
    }
    set flops [llength [dict get $flop_masters $master]]
    set flops [expr {$flops == 1 ? "1 flop" : "$flops flops"}]
    if {$problem ne ""} {
        report 0 "next state" "$master ($flops), $problem"
    } else {
        set forms [lsort -unique [lmap note $notes { lindex $note 1 }]]
        report 1 "next state" "$master ($flops): [join $forms {, }] ignores SCD with SCE = 0 for every value of [join $others {, }] at [join [dict keys $liberty_files] {, }]"
    }
}

# Pad and buffers at every corner
# The timer's Liberty gave each cell's kind above. The same function must
# hold in every corner's file.
proc corner_kinds {masters file_index label} {
    global liberty_files
    foreach master $masters {
        lassign [timer_cell_kind $master] kind input output
        set problem ""
        set functions {}
        dict for {corner files} $liberty_files {
            set file [lindex $files $file_index]
            if {[catch {dict get [liberty_cells $file $master] $master} items]} {
                set problem "$corner: $items"
                break
            }
            set function [pin_attribute $items $output function]
            if {[catch {one_input_kind $function $input} corner_kind]} {
                set problem "$corner: $output: $corner_kind"
                break
            }
            if {$corner_kind ne $kind} {
                set problem "$corner: $output = \"$function\" is not a $kind"
                break
            }
            lappend functions $function
        }
        if {$problem ne ""} {
            report 0 $label "$master, $problem"
        } else {
            report 1 $label "$master: $output = [join [lsort -unique $functions] {, }], [expr {$kind eq "buffer" ? "a buffer" : "an inverter"}] at [join [dict keys $liberty_files] {, }]"
        }
    }
}
corner_kinds [lsort [dict keys $pad_masters]] 1 "pad function"
corner_kinds [lsort [dict keys $path_masters]] 0 "cell function"

if {[llength $lengths]} {
    report info "enable chains" [format "%d to %d cells after the pad, of %s" \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [join [lsort [dict keys $path_masters]] {, }]]
}
finish
