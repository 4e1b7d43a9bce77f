# SYSTEM OBSTRUCTIONS
# The L-shaped die gives the database system-reserved obstructions over the
# notch, which the final report's deleteRoutingObstructions tries to destroy
# and stops on (ODB-1111). Once that script is sourced, its procedure is
# replaced by one that leaves them in place.
proc ::keep_system_obstructions {command code result operation} {
  if {![string match *deleteRoutingObstructions.tcl [lindex $command end]]} {
    return
  }
  proc ::deleteRoutingObstructions {} {
    set block [ord::get_db_block]
    set deleted 0
    foreach obstruction [$block getObstructions] {
      if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy $obstruction
        incr deleted
      }
    }
    puts "Deleted $deleted routing obstructions, kept the die outline's own"
  }
}
trace add execution source leave ::keep_system_obstructions
