# Memory BIST mode

# BIST is started by an SPI write, so no pin selects it, and the macros'
# timing arcs do not depend on BIST_EN: the collars and both macro ports
# are timed alike in operation and in BIST. This mode therefore holds the
# functional constraints under its own name, with the same port budgets.
source [file join [file dirname [info script]] func.sdc]
