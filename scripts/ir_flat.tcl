set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeregfile_128x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]

# SHEET AND CUT RESISTANCE
# The platform's values, with M7's sheet for M8 and M9, which the platform leaves without resistance.
foreach {layer ohms} $::env(IR_OHMS) { [$tech findLayer $layer] setResistance $ohms }

# SUPPLIES
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER
# Register files at their share of the partition's figure, every other cell by its area at its level's rate.
array set macro_watts $::env(IR_MACRO_WATTS)
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists macro_watts($name)]} {
        set watts $macro_watts($name)
    } else {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set rate [expr {[regexp {^u_part\d+/} [$inst getName]] ? $::env(IR_PART_RATE) : $::env(IR_TOP_RATE)}]
        set watts [expr {$rate * $area}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr count
}
puts [format "ir_flat: %.6f W on %d instances" $total $count]

# BUMPS
# A square of the strap's width at each source point on M9 feeds the net.
set port [odb::dbBTerm_create $net ir_source]
set pin [odb::dbBPin_create $port]
set half [expr {[ord::microns_to_dbu $::env(IR_SOURCE_SIZE)] / 2}]
set file [open $::env(IR_SOURCES)]
set points 0
foreach line [split [string trim [read $file]] \n] {
    lassign $line layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr points
}
close $file
$pin setPlacementStatus FIRM
puts "ir_flat: $net_name fed at $points points"

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
