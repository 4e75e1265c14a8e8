# =============================================================================
# scan_chains.tcl
# Scan chains of a gate-level netlist for simulation
# =============================================================================

# Chains are traced through buffers, inverters and the blocks whose netlists
# follow the level's own. A chain that breaks, forks or ends on another
# port, and a scan flip-flop on no chain, stop the script with exit code 1.

proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

# -top MODULE -root SCOPE -table FILE -package FILE [-members FILE] NETLIST...
# -top MODULE -fault KIND -faulty FILE NETLIST...

array set option {-top "" -root "" -table "" -package "" -members "" -fault "" -faulty ""}
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {[info exists option($word)]} {
        set option($word) [lindex $argv [incr i]]
    } elseif {[string match -* $word]} {
        fail "unknown option $word"
    } else {
        lappend netlists $word
    }
}
set required {-top -root -table -package}
if {$option(-fault) ni {"" length}} {
    set required {-top -faulty}
}
foreach name $required {
    if {$option($name) eq ""} {
        fail "$name is not given"
    }
}
if {![llength $netlists]} {
    fail "no netlist given"
}

# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

# Modules are kept as arrays keyed by module name:
#   ranges(M,NET)       {msb lsb} of a bus
#   direction(M,PORT)   input, output or inout
#   instances(M)        list of {cell name connections}, connections a dict
#                       from pin to its list of bits, most significant first
#   assigns(M)          list of {to from} bit pairs
set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|[^\s]}

proc plain_name {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    return $token
}

proc bus_bits {module name} {
    if {![info exists ::ranges($module,$name)]} {
        return [list $name]
    }
    lassign $::ranges($module,$name) msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc constant_bits {token} {
    regexp {^([0-9]+)'} $token -> width
    return [lrepeat $width "constant"]
}

# Parses an expression from tokens starting at index; returns {bits next}
proc expression {module tokens index} {
    set token [lindex $tokens $index]
    if {$token eq "\{"} {
        set bits {}
        incr index
        while {[lindex $tokens $index] ne "\}"} {
            lassign [expression $module $tokens $index] part index
            lappend bits {*}$part
            if {[lindex $tokens $index] eq ","} {
                incr index
            }
        }
        return [list $bits [expr {$index + 1}]]
    }
    if {[string match {[0-9]*'*} $token]} {
        return [list [constant_bits $token] [expr {$index + 1}]]
    }
    set name [plain_name $token]
    incr index
    if {[lindex $tokens $index] ne "\["} {
        return [list [bus_bits $module $name] $index]
    }
    set high [lindex $tokens [expr {$index + 1}]]
    if {[lindex $tokens [expr {$index + 2}]] eq ":"} {
        set low [lindex $tokens [expr {$index + 3}]]
        set step [expr {$high >= $low ? -1 : 1}]
        set bits {}
        for {set i $high} {$i != $low + $step} {incr i $step} {
            lappend bits "$name\[$i\]"
        }
        return [list $bits [expr {$index + 5}]]
    }
    return [list [list "$name\[$high\]"] [expr {$index + 3}]]
}

proc declaration {module tokens} {
    set kind [lindex $tokens 0]
    set index 1
    while {[lindex $tokens $index] in {wire reg logic signed}} {
        incr index
    }
    set range {}
    if {[lindex $tokens $index] eq "\["} {
        set range [list [lindex $tokens [expr {$index + 1}]] [lindex $tokens [expr {$index + 3}]]]
        incr index 5
    }
    foreach token [lrange $tokens $index end] {
        if {$token eq ","} {
            continue
        }
        set name [plain_name $token]
        if {[llength $range]} {
            set ::ranges($module,$name) $range
        }
        if {$kind ne "wire"} {
            set ::direction($module,$name) $kind
        }
    }
}

proc instance {module tokens} {
    set cell [plain_name [lindex $tokens 0]]
    set index 1
    if {[lindex $tokens $index] eq "#"} {
        set depth 0
        incr index
        while {1} {
            set token [lindex $tokens $index]
            incr index
            if {$token eq "("} { incr depth }
            if {$token eq ")"} { incr depth -1; if {$depth == 0} break }
        }
    }
    set name [plain_name [lindex $tokens $index]]
    incr index 2
    set connections {}
    while {$index < [llength $tokens]} {
        if {[lindex $tokens $index] ne "."} {
            incr index
            continue
        }
        set pin [plain_name [lindex $tokens [expr {$index + 1}]]]
        set index [expr {$index + 3}]
        if {[lindex $tokens $index] eq ")"} {
            incr index
            continue
        }
        lassign [expression $module $tokens $index] bits index
        dict set connections $pin $bits
        incr index
    }
    lappend ::instances($module) [list $cell $name $connections]
}

proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {\(\*.*?\*\)} $text "" text

    set module ""
    foreach statement [split $text ";"] {
        set tokens [regexp -all -inline $::token_pattern $statement]
        while {[lindex $tokens 0] eq "endmodule"} {
            set module ""
            set tokens [lrange $tokens 1 end]
        }
        if {![llength $tokens]} {
            continue
        }
        switch -- [lindex $tokens 0] {
            module {
                set module [plain_name [lindex $tokens 1]]
                lappend ::modules $module
                set ::instances($module) {}
                set ::assigns($module) {}
            }
            input - output - inout - wire {
                declaration $module $tokens
            }
            supply0 - supply1 - tri0 - tri1 - timescale {
            }
            assign {
                set equal [lsearch -exact $tokens "="]
                set to   [lindex [expression $module $tokens 1] 0]
                set from [lindex [expression $module $tokens [expr {$equal + 1}]] 0]
                foreach a $to b $from {
                    lappend ::assigns($module) [list $a $b]
                }
            }
            default {
                if {$module ne ""} {
                    instance $module $tokens
                }
            }
        }
    }
}

set modules {}
foreach path $netlists {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    read_netlist $path
}
set top $option(-top)
if {$top ni $modules} {
    fail "module $top is not in [join $netlists {, }]"
}

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

# Kit cells that a chain may pass: scan flip-flops (SCD to Q or Q_N),
# buffers and delay cells (A to X), inverters (A to Y)
proc cell_kind {cell} {
    if {[string match sg13g2_sdf* $cell]} { return scan_flop }
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} { return buffer }
    if {[string match sg13g2_inv_* $cell]} { return inverter }
    return other
}

# Loads of every bit of a module: {kind instance-index pin bit-position}
proc index_loads {module} {
    if {[info exists ::indexed($module)]} {
        return
    }
    set ::indexed($module) 1
    set position 0
    foreach entry $::instances($module) {
        lassign $entry cell name connections
        set kind [cell_kind $cell]
        if {$cell in $::modules} {
            # Functional inputs of a block are ordinary loads
            dict for {pin bits} $connections {
                if {$pin eq "scan_in" && [info exists ::direction($cell,$pin)]
                    && $::direction($cell,$pin) eq "input"} {
                    set count [llength $bits]
                    for {set j 0} {$j < $count} {incr j} {
                        lappend ::loads($module,[lindex $bits $j]) [list block $position $pin $j]
                    }
                }
            }
        } elseif {$kind eq "scan_flop" && [dict exists $connections SCD]} {
            lappend ::loads($module,[lindex [dict get $connections SCD] 0]) [list scan_flop $position SCD 0]
        } elseif {$kind in {buffer inverter} && [dict exists $connections A]} {
            lappend ::loads($module,[lindex [dict get $connections A] 0]) [list $kind $position A 0]
        }
        incr position
    }
    foreach pair $::assigns($module) {
        lassign $pair to from
        lappend ::loads($module,$from) [list assign $to "" 0]
    }
}

# The bit of a port inside its module, for position j of a connection list
proc port_bit {module port j} {
    set bits [bus_bits $module $port]
    return [lindex $bits $j]
}

# Functional outputs are ordinary loads; only scan_out ends a chain
proc scan_output {module bit} {
    regexp {^([^\[]+)} $bit -> name
    return [expr {$name eq "scan_out" && [info exists ::direction($module,$name)]
                  && $::direction($module,$name) eq "output"}]
}

# Scan elements reached from a bit through buffers and inverters:
# list of {kind data inversion}
proc reach {module bit inversion {visited {}}} {
    index_loads $module
    set found {}
    if {[scan_output $module $bit]} {
        lappend found [list port $bit $inversion]
    }
    if {![info exists ::loads($module,$bit)]} {
        return $found
    }
    foreach load $::loads($module,$bit) {
        lassign $load kind position pin j
        switch -- $kind {
            assign {
                if {$position ni $visited} {
                    lappend found {*}[reach $module $position $inversion [concat $visited [list $position]]]
                }
            }
            buffer - inverter {
                set connections [lindex $::instances($module) $position 2]
                set output [expr {$kind eq "buffer" ? "X" : "Y"}]
                if {![dict exists $connections $output]} {
                    continue
                }
                set next [lindex [dict get $connections $output] 0]
                if {$next ni $visited} {
                    set flip [expr {$inversion ^ ($kind eq "inverter")}]
                    lappend found {*}[reach $module $next $flip [concat $visited [list $next]]]
                }
            }
            scan_flop {
                lappend found [list scan_flop $position $inversion]
            }
            block {
                lappend found [list block [list $position $pin $j] $inversion]
            }
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# A scope path as a SystemVerilog hierarchical name
proc scope_name {names} {
    set parts {}
    foreach name $names {
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            lappend parts $name
        } else {
            lappend parts "\\$name "
        }
    }
    return [join $parts .]
}

# Follows the chain from scan_in[chain]. Returns a list of members, each
# {path cell inversion}, where inversion is that of the path from scan_in to
# the member's stored value, and the chain's own inversion.
proc trace_chain {chain} {
    set start "scan_in\[$chain\]"
    set stack [list [list $::top {} {}]]
    set frontier [list [list $start 0]]
    set members {}
    set last $start
    set seen {}

    while {1} {
        lassign [lindex $stack end] module path parent
        set ends {}
        foreach pair $frontier {
            lassign $pair bit inversion
            lappend ends {*}[reach $module $bit $inversion]
        }
        if {[llength $ends] == 0} {
            fail "chain $chain breaks after $last"
        }
        if {[llength $ends] > 1} {
            fail "chain $chain forks after $last"
        }
        lassign [lindex $ends 0] kind data inversion

        switch -- $kind {
            scan_flop {
                lassign [lindex $::instances($module) $data] cell name connections
                set member [concat $path [list $name]]
                if {$member in $seen} {
                    fail "chain $chain runs in a loop at [join $member /]"
                }
                lappend seen $member
                lappend members [list $member $cell $inversion]
                set last [join $member /]
                set frontier {}
                if {[dict exists $connections Q]} {
                    lappend frontier [list [lindex [dict get $connections Q] 0] $inversion]
                }
                if {[dict exists $connections Q_N]} {
                    lappend frontier [list [lindex [dict get $connections Q_N] 0] [expr {!$inversion}]]
                }
            }
            block {
                lassign $data position pin j
                lassign [lindex $::instances($module) $position] cell name connections
                lappend stack [list $cell [concat $path [list $name]] [list $position]]
                set frontier [list [list [port_bit $cell $pin $j] $inversion]]
            }
            port {
                if {[llength $stack] == 1} {
                    if {$data ne "scan_out\[$chain\]"} {
                        fail "chain $chain ends on $data"
                    }
                    return [list $members $inversion]
                }
                regexp {^([^\[]+)} $data -> port
                set j [lsearch -exact [bus_bits $module $port] $data]
                set stack [lrange $stack 0 end-1]
                lassign [lindex $stack end] outer
                set connections [lindex $::instances($outer) [lindex $parent 0] 2]
                if {![dict exists $connections $port]} {
                    fail "chain $chain leaves [join $path /] on the unconnected $data"
                }
                set frontier [list [list [lindex [dict get $connections $port] $j] $inversion]]
            }
        }
    }
}

set chain_count [llength [bus_bits $top scan_in]]
if {$chain_count != [llength [bus_bits $top scan_out]]} {
    fail "$top has [llength [bus_bits $top scan_in]] scan inputs and [llength [bus_bits $top scan_out]] outputs"
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [trace_chain $chain]
}

# Every scan flip-flop of the level, blocks included, lies on a chain
proc scan_flops {module path} {
    set found {}
    foreach entry $::instances($module) {
        lassign $entry cell name
        if {$cell in $::modules} {
            lappend found {*}[scan_flops $cell [concat $path [list $name]]]
        } elseif {[cell_kind $cell] eq "scan_flop"} {
            lappend found [concat $path [list $name]]
        }
    }
    return $found
}
foreach chain $chains {
    foreach member [lindex $chain 0] {
        set on_chain([lindex $member 0]) 1
    }
}
# Spare flops, whose names start with spare_, stay off every chain unless
# a fix has put them to use, judged without their scan pins by the rule that
# the layout checks share. A used spare is an ordinary scan flop.
source [file join [file dirname [file normalize [info script]]] .. flow common spare_rule.tcl]

proc used_spares {module path} {
    if {![info exists ::spare_names($module)]} {
        set ports {}
        foreach key [array names ::direction $module,*] {
            lappend ports {*}[bus_bits $module [string range $key [string length $module,] end]]
        }
        set ::spare_names($module) [spare_used_in_module $::instances($module) $ports $::assigns($module) 1]
    }
    set found [lmap name $::spare_names($module) {concat $path [list $name]}]
    foreach entry $::instances($module) {
        lassign $entry cell name
        if {$cell in $::modules} {
            lappend found {*}[used_spares $cell [concat $path [list $name]]]
        }
    }
    return $found
}
foreach flop [used_spares $top {}] {
    set used_spare($flop) 1
}

set missing {}
set spares_on_chain {}
foreach flop [scan_flops $top {}] {
    set spare [expr {[string match spare_* [lindex $flop end]] && ![info exists used_spare($flop)]}]
    if {$spare && [info exists on_chain($flop)]} {
        lappend spares_on_chain [join $flop /]
    } elseif {!$spare && ![info exists on_chain($flop)]} {
        lappend missing [join $flop /]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] scan flip-flops on no chain, first [lindex $missing 0]"
}
if {[llength $spares_on_chain]} {
    fail "[llength $spares_on_chain] unused spare flip-flops on a chain, first [lindex $spares_on_chain 0]"
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# A copy of the level's netlist with one fault, for the runs that must fail:
#   scan_enable        last flip-flop of chain 1 never shifts
#   chain_break        first flip-flop of chain 2 cut from scan_in[2]
#   root_swap          clocks of u_part1 and u_part2 exchanged
#   registered_enable  root gate enables taken from registers, so that the
#                      capture after a pulse-free frame keeps the shift
#                      stagger (design review, finding S2)
#   spare_chain        first unused spare flip-flop by name stitched into
#                      the middle of the first shortest chain by its scan
#                      pins alone, its clock, reset and data left on ties
# The kind spare_chain_used writes the same stitch with the clock, reset and
# scan enable of the flip-flop after the spare and its shift input as data,
# as a fix would use the spare, and that netlist must pass.
# The kind length instead writes the package with chain 0 one flip-flop short.

# An escaped name as the netlist needs it, ended by a space
proc net_text {net} {
    return [expr {[string index $net 0] eq "\\" ? "$net " : $net}]
}

# The text of one instance statement in the netlist, as {start end}
proc statement_range {text name} {
    set token [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}]
    set at [regexp -inline -indices -- "\\s[regsub -all {[][\\$.*+?(){}^|]} $token {\\&}]\\s*\\(" $text]
    if {![llength $at]} {
        fail "instance $name not found in the netlist text"
    }
    set start [lindex $at 0 0]
    return [list $start [string first ";" $text $start]]
}

proc pin_net {text range pin} {
    lassign $range start end
    if {![regexp -- "\\.$pin\\s*\\(\\s*(\[^()\]*?)\\s*\\)" [string range $text $start $end] -> net]} {
        fail "pin $pin not found"
    }
    return $net
}

proc set_pin {text name pin net} {
    set range [statement_range $text $name]
    lassign $range start end
    set statement [string range $text $start $end]
    regsub -- "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement
    return [string replace $text $start $end $statement]
}

proc write_fault {kind path chains} {
    set file [open [lindex $::netlists 0]]
    set text [read $file]
    close $file

    switch -- $kind {
        scan_enable {
            set member [lindex $chains 1 0 end 0]
            set text [set_pin $text [lindex $member end] SCE "1'b0"]
        }
        chain_break {
            set member [lindex $chains 2 0 0 0]
            set text [set_pin $text [lindex $member end] SCD "1'b0"]
        }
        root_swap {
            set one [pin_net $text [statement_range $text u_part1] clk]
            set two [pin_net $text [statement_range $text u_part2] clk]
            set text [set_pin $text u_part1 clk $two]
            set text [set_pin $text u_part2 clk $one]
        }
        registered_enable {
            set gates [list u_scan_phase.u_gate_top.u_cell]
            for {set k 0} {$k < 4} {incr k} {
                lappend gates "u_scan_phase.g_part_gate\[$k\].u_gate.u_cell"
            }
            set bit 0
            foreach gate $gates {
                set text [set_pin $text $gate GATE "fault_enable\[$bit\]"]
                incr bit
            }
            set logic {
  reg [1:0] fault_phase;
  reg [4:0] fault_enable;
  wire [1:0] fault_next = fault_phase + 2'd1;
  initial begin
    fault_phase = 2'd0;
    fault_enable = 5'b11111;
  end
  always @(posedge core_clk or negedge test_mode)
    if (!test_mode) begin
      fault_phase <= 2'd0;
      fault_enable <= 5'b11111;
    end else begin
      fault_phase <= fault_next;
      fault_enable[0] <= (fault_next == 2'd0);
      fault_enable[1] <= (fault_next == 2'd0);
      fault_enable[2] <= scan_en ? (fault_next == 2'd1) : (fault_next == 2'd0);
      fault_enable[3] <= scan_en ? (fault_next == 2'd2) : (fault_next == 2'd0);
      fault_enable[4] <= scan_en ? (fault_next == 2'd3) : (fault_next == 2'd0);
    end
}
            set end [string last "endmodule" $text]
            set text [string replace $text $end [expr {$end + 8}] "${logic}endmodule"]
        }
        spare_chain - spare_chain_used {
            set lengths [lmap chain $chains {llength [lindex $chain 0]}]
            set members [lindex $chains [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]] 0]
            set next ""
            foreach member [lrange $members [expr {[llength $members] / 2}] end] {
                if {[llength [lindex $member 0]] == 1 && [string match sg13g2_sdfrb* [lindex $member 1]]} {
                    set next [lindex $member 0 0]
                    break
                }
            }
            set spares [lsort [lmap entry $::instances($::top) {
                expr {[string match spare_* [lindex $entry 1]] && [cell_kind [lindex $entry 0]] eq "scan_flop"
                      && ![info exists ::used_spare([list [lindex $entry 1]])] ? [lindex $entry 1] : [continue]}
            }]]
            if {$next eq "" || ![llength $spares]} {
                fail "$kind needs a flip-flop with reset in the second half of a chain and an unused spare flip-flop"
            }
            set spare [lindex $spares 0]

            set range [statement_range $text $next]
            set shift [pin_net $text $range SCD]
            set pins [dict create SCD $shift SCE [pin_net $text $range SCE]]
            if {$kind eq "spare_chain_used"} {
                dict set pins D $shift
                dict set pins CLK [pin_net $text $range CLK]
                dict set pins RESET_B [pin_net $text $range RESET_B]
            }
            set text [set_pin $text $next SCD spare_chain_q]

            lassign [statement_range $text $spare] start end
            foreach pin {CLK RESET_B D} {
                if {![dict exists $pins $pin]} {
                    dict set pins $pin [pin_net $text [list $start $end] $pin]
                }
            }
            dict set pins Q spare_chain_q
            set connections [lmap {pin net} $pins {string cat ".$pin\([net_text $net]\)"}]
            set text [string replace $text $start $end " $spare ([join $connections {, }]);"]

            set header [string first ";" $text [string first "module $::top " $text]]
            set text [string replace $text $header $header ";\n wire spare_chain_q;"]
        }
        default {
            fail "unknown fault $kind"
        }
    }

    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "scan_chains: $kind written to $path"
}

if {$option(-fault) ni {"" length}} {
    write_fault $option(-fault) $option(-faulty) $chains
    exit 0
}

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------

set generated "Generated by tests/scan_chains.tcl from [join [lmap path $netlists {file tail $path}] {, }]"
if {$option(-fault) eq "length"} {
    append generated ", chain 0 one flip-flop short"
}

set file [open $option(-table) w]
puts $file "# $generated"
puts $file [format "# %-5s %-7s %-9s %s" chain length inverted "first and last flip-flop"]
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] members inversion
    set length [llength $members]
    set longest [expr {max($longest, $length)}]
    puts $file [format "  %-5d %-7d %-9d %s %s" $chain $length $inversion \
        [join [lindex $members 0 0] /] [join [lindex $members end 0] /]]
}
close $file

# Every flip-flop by chain and position, position 0 next to scan_in
if {$option(-members) ne ""} {
    set file [open $option(-members) w]
    puts $file "# $generated"
    puts $file [format "# %-5s %-8s %s" chain position flip-flop]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set position 0
        foreach member [lindex $chains $chain 0] {
            puts $file [format "  %-5d %-8d %s" $chain $position [join [lindex $member 0] /]]
            incr position
        }
    }
    close $file
}

# -----------------------------------------------------------------------------
# Package and probes
# -----------------------------------------------------------------------------

# The package gives the sizes; the probe module samples the data, clock and
# output pins of every member, position 0 next to scan_in.
proc vector {bits} {
    set ones [lsearch -all -exact $bits 1]
    if {![llength $ones]} {
        return "'0"
    }
    set value 0
    foreach position $ones {
        set value [expr {$value | (1 << $position)}]
    }
    return [format "%d'h%llx" [llength $bits] $value]
}

set file [open $option(-package) w]
puts $file "// $generated"
puts $file "`define SCAN_LEVEL_[string toupper $top]"
puts $file ""
puts $file "package scan_chain_pkg;"
puts $file "  localparam int PORTS = $chain_count;"
puts $file "  localparam int MAX_LENGTH = $longest;"
set lengths {}
set inversions {}
set flop_inversions {}
foreach chain $chains {
    lassign $chain members inversion
    lappend lengths [llength $members]
    if {$option(-fault) eq "length" && [llength $lengths] == 1} {
        lset lengths 0 [expr {[llength $members] - 1}]
    }
    lappend inversions $inversion
    set bits [lmap member $members {lindex $member 2}]
    lappend flop_inversions [vector [concat $bits [lrepeat [expr {$longest - [llength $bits]}] 0]]]
}
puts $file "  localparam int LENGTH \[PORTS\] = '{[join $lengths {, }]};"
puts $file "  localparam bit CHAIN_INVERTED \[PORTS\] = '{[join $inversions {, }]};"
puts $file "  localparam logic \[MAX_LENGTH-1:0\] FLOP_INVERTED \[PORTS\] = '{"
puts $file "    [join $flop_inversions ",\n    "]"
puts $file "  };"
puts $file "endpackage"
puts $file ""
puts $file "module scan_chain_probe;"
puts $file "  import scan_chain_pkg::*;"
puts $file ""
puts $file "  logic \[MAX_LENGTH-1:0\] data \[PORTS\];"
puts $file "  logic \[MAX_LENGTH-1:0\] clock \[PORTS\];"
puts $file "  logic \[MAX_LENGTH-1:0\] state \[PORTS\];"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file ""
    puts $file "  task automatic sample_$chain ();"
    set position 0
    foreach member [lindex $chains $chain 0] {
        set scope "$option(-root).[scope_name [lindex $member 0]]"
        puts $file "    data\[$chain\]\[$position\] = $scope.D;"
        puts $file "    clock\[$chain\]\[$position\] = $scope.CLK;"
        puts $file "    state\[$chain\]\[$position\] = $scope.Q;"
        incr position
    }
    puts $file "  endtask"
}
puts $file ""
puts $file "  task automatic sample ();"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file "    sample_$chain ();"
}
puts $file "  endtask"
puts $file "endmodule"
close $file

puts [format "scan_chains: %d chains of %s flip-flops in %s (%s)" $chain_count [join $lengths /] $top [join $netlists {, }]]
