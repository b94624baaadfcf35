# laypnr's own checks of a routed design, for the metal fix's final step

# Router markers (detailed_route -check_only) and opens (check_wiring) of the
# loaded design; either stops the step.
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
    set faults [check_wiring]
    set markers [file size $report]
    puts "ECO final: router marker report of $markers bytes, $faults wiring faults"
    if {$markers || $faults} { error "the fix's routing is not clean: see $report" }
}
