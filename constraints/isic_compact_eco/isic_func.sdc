# Functional mode of isic_compact_eco: the released constraints and the core's sample of the register-port reset
source [file join [file dirname [info script]] .. isic_func.sdc]
source [file join [file dirname [info script]] reg_reset_func.sdc]
