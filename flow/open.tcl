# LIBRARIES
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(FLOW_DONT_USE)

# DESIGN
if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_DESIGN)
} else {
    read_db $::env(FLOW_IN)
}
if {![info exists ::flow_sdc_later]} {
    read_sdc $::env(FLOW_SDC)
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl

proc save_stage {name} {
    write_db $::env(FLOW_OUT)/$::env(FLOW_DESIGN).odb
    write_def $::env(FLOW_OUT)/$::env(FLOW_DESIGN).def
    write_verilog $::env(FLOW_OUT)/$::env(FLOW_DESIGN).v
    puts "saved stage $name"
}
