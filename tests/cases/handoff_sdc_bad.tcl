# Usage: tclsh tests/cases/handoff_sdc_bad.tcl RESOLVED_OR_WRITE_SDC BAD_SDC no_reference|no_mask_outputs
# Bad inputs for the read-back of scripts/write_mode_sdc.tcl: write_sdc's own output with
# -reference_pin dropped, as a tool that ignores the option reads it, or a resolved SDC
# without the output delays of the group-mask port.
lassign $argv good bad case
set stream [open $good]
set lines [split [read $stream] \n]
close $stream

switch -- $case {
  no_reference {
    set before [llength [lsearch -all $lines "*-reference_pin*"]]
    set lines [lmap line $lines {regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line ""}]
  }
  no_mask_outputs {
    set before [llength [lsearch -all $lines "set_output_delay*grp_*"]]
    set lines [lsearch -all -inline -not $lines "set_output_delay*grp_*"]
  }
  default {
    error "case $case is not no_reference or no_mask_outputs"
  }
}
if {$before == 0} {
  error "$good has no line that the case $case changes"
}
set stream [open $bad w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "$bad: $case, $before lines changed"
