# Scan swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} { error "scan swap: no scan_en port" }
set scan_enable [$scan_port getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive tag]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend kept $name }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    if {$twin eq "NULL"} { error "scan swap: no SDFHx$drive for $name" }

    # Rebuild the flop under its own name, since swapMaster refuses a master
    # with other pins. Until the chains are stitched, SI takes the flop's own
    # QN, so shift timing sees a short path at every flop.
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block ${inst_name}_qn]
    }
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Report what was swapped and what has no scan twin
set handle [open $reports/scan_swap.rpt w]
puts $handle "swapped $swapped"
puts $handle "without_twin [llength $kept]"
foreach name [lsort -unique $kept] { puts $handle "  $name [llength [lsearch -all $kept $name]]" }
close $handle
puts "scan swap: $swapped flops now SDFH, [llength $kept] sequential cells without a scan twin"
