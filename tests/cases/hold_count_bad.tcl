# Routed tct layout with one hold buffer's output left unconnected
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        [$inst findITerm Y] disconnect
        puts "disconnected [$inst getName]/Y"
        break
    }
}

write_db $::env(CASE_OUTPUT)
