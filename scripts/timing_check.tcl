# Session of a timing check on a placed or routed database, for the scripts that source it
source flow/common.tcl

proc fail {message} {
    puts "$::check_name: FAIL $message"
    exit 1
}

# Libraries, the mode's constraints and parasitics. Returns 1 with the extracted
# parasitics that SPEF names, 0 with wires estimated from the route or the placement.
proc open_timing_check {name mode} {
    set ::check_name $name
    if {[ord::get_db_block] eq "NULL"} {
        fail "no database was loaded (give it with -db)"
    }
    read_libraries

    # A database with its clock tree (the tree stage's trunk driver clk_trunk_0) is
    # timed with propagated clocks, as sign-off times it. With ideal clocks, run g6's
    # global route read +0.06 ns beyond the sorter loop's reserve where the propagated
    # clock gives -0.02 ns.
    set ::clock_tree_built [expr {[[ord::get_db_block] findInst clk_trunk_0] ne "NULL"}]
    read_constraints $mode

    if {[info exists ::env(SPEF)]} {
        if {![file readable $::env(SPEF)]} {
            fail "no extracted parasitics at $::env(SPEF)"
        }
        read_spef -corner slow $::env(SPEF)
        read_spef -corner fast $::env(SPEF)
        return 1
    }
    set_wire_parasitics
    # Wires from global route where the database has it, else from placement
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } elseif {[catch {estimate_parasitics -placement} message]} {
        fail "no placement to estimate wires from: $message"
    }
    return 0
}
