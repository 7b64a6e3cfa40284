# Spare buffers added to the first floorplan until it is 8% fuller
# Expect: FAIL utilization: [0-9.]+% at the floorplan
if {$stage eq "floorplan"} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set core [$block getCoreArea]
    set count [expr {int(0.08 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master case_spare_$index
    }
    puts "case: $count spare buffers added to the floorplan"
}
