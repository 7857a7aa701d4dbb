# Vanth-STB final report

# Time the macro clock gates' enables on the extracted layout
source [file join [file dirname [info script]] macro_gates.tcl]
report_macro_gates "the final layout"
