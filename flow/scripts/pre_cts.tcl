# Clock tree, before the tree is built

# The tree builder puts every SRAM on a macro tree of its own, which clocks them well
# ahead of the flops beside them. Their clock pins are taken off core_clk here and hung
# on the nearest register leaf in post_cts.tcl.
set ::tct_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::tct_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "pre_cts: [llength $::tct_sram_clocks] SRAM clock pins taken off the tree"
