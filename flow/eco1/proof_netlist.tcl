set ::flow_sdc_later 1
source flow/open.tcl

# The RTL ties the scan outputs low, so they leave the copy that is compared
# with it. The new clock sinks wait on a leaf buffer that layout adds, and in
# this copy take the clock port's net. Scan inputs that wait on stitching
# take scan_en, which the check holds low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach {leaf port} {eco1_clk_leaf clk eco1_axi_clk_leaf axi_clk} {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} {
        continue
    }
    set clock [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $clock
    }
}
# Registers whose synthesized name changed with their cell type keep the
# frozen name in the layout, and take the new one here, so that the checker
# pairs every register by name.
if {[info exists ::env(ECO_RENAMES)]} {
    set handle [open $::env(ECO_RENAMES)]
    while {[gets $handle line] >= 0} {
        if {![string match #* $line]} {
            lassign [split $line "\t"] old new
            [$block findInst $old] rename $new
        }
    }
    close $handle
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
        $scan_in connect $scan_enable
    }
}
write_verilog $::env(FLOW_OUT)/$::env(FLOW_DESIGN).v
