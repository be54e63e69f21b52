# Clock wires are estimated on M5, where the tree runs, and not at the
# platform's mean of all layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM clock pin has a clock gate of its own in the RTL. The tree
# builder would put the gates and SRAMs on a macro tree of their own, far
# from the registers' latency, so the gates' clock pins leave the net here
# and are hung on the register tree once it is built. A clock pin of an
# SRAM that no gate drives stops the flow.
set ::lane_sram_gates {}
set ::lane_clock_root [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts_pre.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts_pre.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set clock [$gate findITerm CLK]
        if {[$clock getNet] ne $::lane_clock_root} {
            error "cts_pre.tcl: clock gate [$gate getName] is not on the clock port's net"
        }
        lappend ::lane_sram_gates $gate
        $clock disconnect
    }
}
puts "Lane clock: [llength $::lane_sram_gates] SRAM clock gates held back from the tree"
