# Port leaf feeds resized on the routed wires
#
# The long repeaters that feed the north-west transmit port leaf and the core reset
# synchronizer's leaf are BUFx12, and on the routed wires of route-w3-14 those registers came
# 52 to 54 ps after the core_clk mean at the slow corner, against 47.05 ps allowed. BUFx12f
# has the same input pin and a stronger output, and on the extracted wires of that layout
# it took them to 36 ps or less at every corner. BUFx24 on the same repeaters made them
# later, because its input loads the long wire ahead of it. The names are those of the
# tree that the flow builds, so a buffer that is missing stops the run.

namespace eval port_feed_resize {
    variable feeds {
        clock_refeed_410805 BUFx12f_ASAP7_75t_SL
        clock_late_feed_510815 BUFx12f_ASAP7_75t_SL
        clock_far_late_010809 BUFx16f_ASAP7_75t_SL
        clock_refeed_310804 BUFx12f_ASAP7_75t_SL
        clock_late_feed_110811 BUFx12f_ASAP7_75t_SL
    }

    # The nets on the resized pins lose their wires here, since extraction writes the old
    # wires with no connection to the new pins and the timer then rejects the SPEF. Returns
    # those nets for routing.
    proc apply {} {
        variable feeds
        set block [ord::get_db_block]

        set resized {}
        foreach {name master_name} $feeds {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 980 "port_feed_resize: clock buffer $name not found"
            }
            utl::info FLW 985 "port_feed_resize: $name [[$inst getMaster] getName] to $master_name"
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            lappend resized $inst
        }

        # legalised with every other cell locked
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }

        set nets {}
        foreach inst $resized {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                lappend nets $net
            }
        }
        return $nets
    }
}
