set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(IR_PART_LEF)
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]

# SHEET AND CUT RESISTANCE
# The platform's wire values per micron at each layer's minimum width, its cut values, and M7's sheet
# for M8 and M9, which the platform leaves without resistance.
foreach {layer ohms} $::env(IR_OHMS) { [$tech findLayer $layer] setResistance $ohms }

# SUPPLIES
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# POWER
# Each partition copy draws its own run's power; the top's own logic is spread over its cells by area.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "pdcch_part"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_PART_MW) * 1e-3}]
        incr partitions
    } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    } else {
        set share [expr {[$master getWidth] * [$master getHeight] / $cell_area}]
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_TOP_MW) * 1e-3 * $share}]
    }
}
puts "ir_top: $partitions partitions at $::env(IR_PART_MW) mW, top cells $::env(IR_TOP_MW) mW"

# BUMPS
# A square of the strap's width at each source point on M9 feeds the net.
foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
set half [expr {[ord::microns_to_dbu $::env(IR_SOURCE_SIZE)] / 2}]
set file [open $::env(IR_SOURCES)]
set count 0
foreach line [split [string trim [read $file]] \n] {
    lassign $line layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
}
close $file
$pin setPlacementStatus FIRM
puts "ir_top: $net_name fed at $count points"

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
