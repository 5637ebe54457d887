source flow/settings.tcl
set out_dir $build_dir/pdn

read_db $build_dir/floorplan/$design.odb

# Supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cells: met1 rails, met4 and met5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply pins join the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply pins at the strap ends
# The chip joins the block's met5 straps where they meet the west and east
# edges, so only those ends are pins. The IR check feeds the grid there too.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * $dbu)}]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape xMin] != [$die xMin] || [$shape xMax] != [$die xMax]} continue
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                  [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$shape getTechLayer] $x0 [$shape yMin] $x1 [$shape yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} { error "$net_name: no met5 strap reaches both die edges" }
    puts "$net_name: $ends pins at the strap ends"
}

# Every supply pin must be on its net.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} { error "$unconnected supply pins unconnected" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $out_dir/$design.odb
