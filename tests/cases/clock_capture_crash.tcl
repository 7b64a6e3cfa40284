# Capture session ended by a segmentation fault, as the timer once ended on a routed layout
# Expect: FAIL session capture: ended with -11
if {$stage eq "capture"} {
    puts "case: capture session killed"
    exec kill -SEGV [pid]
}
