# The register gate copy with the most clock pins swapped for the weakest clock gate
# Expect: clock pins over the 60.0 ps clock slew limit at TT
set weakest ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$loads > $most} {
        set most $loads
        set weakest $inst
    }
}
puts "case: [$weakest getName] drives [expr {$most - 1}] pins, swapped to ICGx1_ASAP7_75t_R"
$weakest setDoNotTouch 0
$weakest swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
