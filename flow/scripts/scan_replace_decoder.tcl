source [file join [file dirname [info script]] scan_replace.tcl]

# Swapping a flop's master drops it from every exception that names it, and
# the exception falls back to its -from clock alone, a blanket bound on the
# whole domain that the flow would write into every later SDC. The
# constraints are cleared and the project's SDC is read again.
sta::clear_sta
read_sdc $::env(LDPC_SDC)
