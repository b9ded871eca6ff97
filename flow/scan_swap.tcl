source flow/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each flop becomes its scan twin under the same name, with its clock, data
# and output nets and its placement group, and scan enable on SE. SI stays open until the chains are
# stitched by location after the first placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_twins $name]} {
        if {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
            lappend left "[$inst getName] ($name)"
        }
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $left]} {
    error "scan swap: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flops swapped"
global_connect

save_stage scan_swap
