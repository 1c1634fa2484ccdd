# memory bist runs at the functional periods with the test inputs low, so it
# shares the functional constraints
source [file join [file dirname [info script]] func.sdc]
