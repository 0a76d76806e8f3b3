set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Every flip-flop of the kit has a twin with a scan mux (SCD, SCE) and otherwise the same pins.
set twins [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} {
            set twin [$db findMaster sky130_fd_sc_hd__s$base]
            if {$twin ne "NULL"} {
                dict set twins $name $twin
            }
        }
    }
}

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: the design has no port scan_en"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# SWAP
# The plain flop is taken out and its twin put in under the same name and nets. SCD stays open
# until the chains are stitched after global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $twins $name]} {
        if {[regexp {^sky130_fd_sc_hd__(df|edf|dl)} $name] && ![regexp {dlclkp|dlygate|dlymetal} $name]} {
            lappend plain "[$inst getName] ($name)"
        }
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $twins $name] $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $plain] > 0} {
    error "scan_swap: no scan twin for [llength $plain] registers, such as [lindex $plain 0]"
}
puts "scan_swap: $swapped flops replaced by their scan twins"
