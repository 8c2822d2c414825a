# Top with a VSS stripe laid over the first VDD stripe on M7

read_db $::env(IN_DB)
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
            continue
        }
        set stripe [odb::dbSWire_create $vss ROUTED]
        odb::dbSBox_create $stripe [$box getTechLayer] [$box xMin] [$box yMin] [expr {[$box xMin] + 500}] \
            [$box yMax] STRIPE
        puts "supply_contact: VSS stripe over the VDD stripe at ([$box xMin], [$box yMin]) on M7"
        write_db $::env(OUT_DB)
        exit
    }
}
error "supply_contact: no VDD stripe on M7"
