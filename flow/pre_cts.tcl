# Before clock tree synthesis

# Take the SRAM clock pins off the clock net, so that the tree builder puts them on no macro tree of their own. They
# join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
    puts "Disconnected [$inst getName]/clk from the clock tree"
}
