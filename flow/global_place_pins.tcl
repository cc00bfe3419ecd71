# Spares, scan chains and reference pins

# Place the spares and stitch the chains as the steppings do
source [file join [file dirname [info script]] spares_and_chains.tcl]

# Fix the signal pins where the reference layout has them
source [file join [file dirname [info script]] pins_from_def.tcl]
