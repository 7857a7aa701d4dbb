# Vanth-STB global route report

# Count the hold buffers by class after the repairs on global routing, so that a tree that costs
# more of them shows before detailed routing, and time the macro clock gates' enables again
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes $::env(HOLD_SLACK_MARGIN)
report_hold_buffer_classes
source [file join [file dirname [info script]] macro_gates.tcl]
report_macro_gates "global route"
