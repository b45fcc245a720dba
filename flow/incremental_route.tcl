# ----------------------------------------------------------------------------
# incremental_route.tcl  End of an incremental global route, with fallback
# ----------------------------------------------------------------------------

# An incremental global route reroutes only the changed nets and runs no
# congestion iterations, so a small change in the placement can leave a
# gcell one track over capacity (GRT-0116). In run R's rebuild on another
# machine the incremental route after repair_design stopped so, one track
# over in a few gcells, where the whole route of the same stage had none.
#
# finish_incremental_route ends the incremental route. When it ends over
# capacity, the block is routed again whole with up to 100 congestion
# iterations (30 left 24 gcell edges over after global route repair on the
# current RTL);
# when that route still overflows, the database is written beside the
# stage's results and the stage stops with the congestion report.
#
# The incremental route is given no report file: the installed global
# router writes an incremental route's congestion report under a name
# made of the control character 0x04 in the working folder instead of
# the name given (run M, section 2). The whole route writes it under the
# name given.
#
# Returns 0 when the incremental route ended within capacity and 1 when
# the block was routed again whole.
proc finish_incremental_route {stage report} {
    if {![catch {global_route -end_incremental} message]} {
        return 0
    }
    puts "$stage: incremental global route ends over capacity ([lindex [split $message \n] 0]),\
          routed again whole"
    if {[catch {global_route -congestion_iterations 100 -congestion_report_file $report -verbose} message]} {
        set failed $::env(FLOW_DIR)/${stage}_groute_failed.odb
        puts "$stage: whole global route still overflows, see $report; database in $failed"
        write_db $failed
        error $message
    }
    puts "$stage: whole global route within capacity"
    return 1
}
