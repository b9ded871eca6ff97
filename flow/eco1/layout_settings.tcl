# ECO ROWS
# New cells go into the spine rows nearest to where they connect, beside the
# units that the change touches: the map in the work queue and page
# requests, the new register's decode in the register file, and the offset
# fetcher's walk, whose cones synthesis built anew. A row is taken while its
# frozen and new cells stay under the row density, and a row with little
# room is passed over.
set eco_units {u_work_queue u_page_req u_axi_regs_file u_offset_fetch}
set eco_row_density 0.75
set eco_row_least_room 0.10
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set seed_rounds 40
set seed_fanout 24                  ;# larger nets pull no seed

# CLOCK
# New sinks hang on new leaves only, and each new leaf buffer on a net of the
# frozen tree chosen by arrival and distance.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set max_clock_slew 25               ;# ps in the builder's estimate, as the frozen tree
set leaf_loads 24                   ;# the frozen leaves drive 8 to 23 pins in most cases
set leaf_span 40                    ;# um, width and height of a leaf's flops together
set talk_depth 12                   ;# cells searched for the frozen flops that new ones talk to
set feeder_weight 0.25              ;# ps of latency error worth one um of clock wire
set feeder_new_loads 4              ;# new leaf buffers on one frozen tree net at most
set feeder_reach 40                 ;# um from a leaf buffer to the driver of its net at most
set feeder_wire_delay 0.1           ;# ps for each um from that driver, in the estimate
set latency_rounds 6                ;# nets tried for each leaf, best foretold first
set latency_tolerance 20            ;# ps off the frozen flops beyond which a leaf tries all nets in reach
set leaf_input_slew 45              ;# ps at SS at a new leaf buffer's input, within the 60 ps that the tree must keep
set feeder_wire_slew 0.5            ;# ps for each um from the driver, in the estimate
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
                ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}

# REPAIR
# The frozen flow's margins: 8 ps of hold on placement wires, then 5 ps of
# setup and 11 ps of hold on routed wires, so that sign-off reads at least
# 5 ps at FF.
set placed_hold_margin 8
set setup_margin 5
set hold_margin 11
set port_hold_extra 8
set slew_target 270                 ;# ps at SS on any signal net, under the 320 ps limit
set slew_rounds 2                   ;# rounds of buffering, each on newly extracted wires
set slew_near 10                    ;# um from the driver within which loads stay on its net
set slew_reach 6                    ;# um above and below the driver searched for filler to take out
set slew_buffer BUFx2_ASAP7_75t_L   ;# the smallest buffer finds filler nearest to the drivers

# ROUTE
set route_calls 4
set incremental_iterations 2
set incremental_markers 1000        ;# markers after the incremental route above which all nets are routed again
