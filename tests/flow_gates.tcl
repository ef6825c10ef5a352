# Flow gates on a patched copy

source flow/setup.tcl

# Apply the case's edit to the loaded copy
if {$::env(CASE_EDIT) ne ""} {
    source $::env(CASE_EDIT)
}

source flow/checks.tcl
