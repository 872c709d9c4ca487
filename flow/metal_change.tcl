# Metal-only change on a routed database: the netlist edits of a change file, then new guides
# for the nets that it touched and for no other
#
# Directives, one a line, in this order: use SPARE (a spare cell that the change takes), net
# NAME (a new net), disconnect INSTANCE/PIN, connect INSTANCE/PIN NET, expect INSTANCE/PIN NET
# (checked once every edit is made). Names are written as the database prints them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_DB) $::env(METAL_SDC)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc fail {line message} {
    utl::error FLW 980 "$::env(METAL_CHANGES) line $line: $message"
}

proc find_iterm {line spec} {
    set slash [string last / $spec]
    set inst [$::block findInst [string range $spec 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        fail $line "no instance for $spec"
    }
    set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        fail $line "no pin for $spec"
    }
    return $iterm
}

proc find_net {line name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail $line "no net $name"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        dict set ::touched [$net getName] $net
    }
}

# Edits
set phases {use 0 net 0 disconnect 1 connect 2 expect 3}
set phase 0
set touched {}
set edited {}
set expects {}
set used {}
set counts {use 0 net 0 disconnect 0 connect 0 expect 0}
set channel [open $::env(METAL_CHANGES)]
set number 0
foreach text [split [read $channel] "\n"] {
    incr number
    set text [string trim $text]
    if {$text eq "" || [string index $text 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)(?:\s+(\S+))?$} $text -> verb first second] || ![dict exists $phases $verb]} {
        fail $number "cannot read '$text'"
    }
    if {[dict get $phases $verb] < $phase} {
        fail $number "$verb after a later kind of directive"
    }
    set phase [dict get $phases $verb]
    dict incr counts $verb
    switch $verb {
        use {
            set inst [$block findInst $first]
            if {$inst eq "NULL" || ![string match spare_* $first]} {
                fail $number "$first is not a spare cell"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    fail $number "$first is in use already"
                }
            }
            $inst setDoNotTouch 0
            dict set edited $first $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    touch [$iterm getNet]
                }
            }
            lappend used $inst
        }
        net {
            if {[$block findNet $first] ne "NULL"} {
                fail $number "net $first exists already"
            }
            touch [odb::dbNet_create $block $first]
        }
        disconnect {
            set iterm [find_iterm $number $first]
            if {[$iterm getNet] eq "NULL"} {
                fail $number "$first is not connected"
            }
            [$iterm getInst] setDoNotTouch 0
            dict set edited [[$iterm getInst] getName] [$iterm getInst]
            touch [$iterm getNet]
            $iterm disconnect
        }
        connect {
            set iterm [find_iterm $number $first]
            if {[$iterm getNet] ne "NULL"} {
                fail $number "$first is still on [[$iterm getNet] getName]"
            }
            set net [find_net $number $second]
            [$iterm getInst] setDoNotTouch 0
            dict set edited [[$iterm getInst] getName] [$iterm getInst]
            touch $net
            $iterm connect $net
        }
        expect {
            lappend expects $number $first $second
        }
    }
}
close $channel

# Checks
# Every expected connection holds, every touched net has one driver and a load, and no input
# of an edited cell or of a cell on a touched net is left open.
foreach {number spec name} $expects {
    set net [[find_iterm $number $spec] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        fail $number "$spec ends on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $name"
    }
}
set faults {}
dict for {name inst} $edited {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
            lappend faults "$name/[[$pin getMTerm] getName] is open"
        }
    }
}
dict for {name net} $touched {
    set drivers [llength [lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? $port : [continue]} }]]
    set loads [llength [lmap port [$net getBTerms] { expr {[$port getIoType] eq "OUTPUT" ? $port : [continue]} }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
                lappend faults "[[$iterm getInst] getName]/[[$pin getMTerm] getName] is open"
            }
        }
    }
    if {$drivers != 1 || $loads == 0} {
        lappend faults "$name has $drivers drivers and $loads loads"
    }
}
if {[llength $faults]} {
    utl::error FLW 981 "the change leaves [llength $faults] faults: [join [lsort -unique $faults] {; }]"
}

# The used spares stay dont_touch, as every spare is.
foreach inst $used {
    $inst setDoNotTouch 1
}

# Wires
# The touched nets lose their wires and get new guides. So do the clock nets with a non-default
# rule, which are routed again whole as in every ECO pass of the flow: left as they were, 19 of
# them came out of the detailed router's incremental pass in pieces (run 29). Every other wire
# stays as routed.
set opened 0
set wide 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        incr opened
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
        incr wide
    } else {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt
utl::info FLW 982 "[dict get $counts use] spares used, [dict get $counts net] nets made,\
    [dict get $counts disconnect] pins disconnected, [dict get $counts connect] connected,\
    [dict get $counts expect] connections checked; $opened nets rerouted: [join [lsort [dict keys $touched]] {, }];\
    $wide clock nets with a non-default rule routed again whole"

orfs_write_db $::env(RESULTS_DIR)/$::env(METAL_RESULT)
